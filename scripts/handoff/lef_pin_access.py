"""Cuts the pins out of the whole-layer obstructions of an abstract LEF.

write_abstract_lef -bloat_occupied_layers obstructs each occupied layer over the whole block, pins included, and a
router at the top then finds no access to a pin under the obstruction. Each signal pin is cut out with one routing
pitch around it, each supply pin by its own shape, since the top meets the straps with straps of its own.

lef_pin_access.py RAW_LEF TECH_LEF OUT_LEF
"""

import re
import sys

import geometry

if len(sys.argv) != 4:
    raise SystemExit("usage: lef_pin_access.py RAW_LEF TECH_LEF OUT_LEF")
raw_file, tech_file, out_file = sys.argv[1:4]
text = open(raw_file).read()

# PITCHES
pitch = {}
for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(tech_file).read(), re.M | re.S):
    found = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
    if found:
        pitch[name] = float(found.group(1))

# MACRO
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if not size:
    raise SystemExit(f"lef_pin_access: no SIZE in {raw_file}")
box = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

cuts = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    supply = re.search(r"^\s*USE (POWER|GROUND) ;", body, re.M) is not None
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            if layer not in pitch:
                raise SystemExit(f"lef_pin_access: pin {name} on {layer}, which has no pitch in {tech_file}")
            rect = tuple(float(value) for value in found.groups())
            cuts.setdefault(layer, []).append(rect if supply else geometry.bloat(rect, pitch[layer]))

# OBSTRUCTIONS
block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not block:
    raise SystemExit(f"lef_pin_access: no OBS in {raw_file}")
layers = []
for layer, rects in re.findall(r"^\s*LAYER (\S+) ;\n((?:\s*RECT .*\n)+)", block.group(1), re.M):
    whole = [tuple(float(value) for value in rect) for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects)]
    if whole != [box]:
        raise SystemExit(f"lef_pin_access: the {layer} obstruction is not the whole block; write the LEF with -bloat_occupied_layers")
    layers.append(layer)

lines = ["  OBS"]
for layer in layers:
    lines.append(f"    LAYER {layer} ;")
    for rect in geometry.subtract(box, cuts.get(layer, [])):
        lines.append("      RECT  " + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in rect) + " ;")
lines.append("  END")
open(out_file, "w").write(text[:block.start()] + "\n".join(lines) + "\n" + text[block.end():])
print(f"lef_pin_access: {sum(len(rects) for rects in cuts.values())} pin shapes cut from {len(layers)} layers, wrote {out_file}")
