"""Reads the hand-off LEF back with OpenROAD and holds it to the final database.

openroad -python -exit check_lef.py ODB LEF
"""

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import geometry  # noqa: E402

if len(sys.argv) != 3:
    raise SystemExit("usage: check_lef.py ODB LEF")
odb_file, lef_file = sys.argv[1:3]
failures = []


def check(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def finish():
    print(f"{len(failures)} failed: {', '.join(failures)}" if failures else "LEF read-back passed")
    sys.exit(1 if failures else 0)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def microns(value):
    return f"{value / dbu:.3f}"


for path in (odb_file, lef_file):
    if not os.path.exists(path):
        check(False, "inputs", f"no file {path}")
        finish()

tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
die = rect(block.getDieArea())
library = odb.read_lef(db, lef_file)
master = db.findMaster(block.getName())
if library is None or master is None:
    check(False, "lef_read", f"no macro {block.getName()} read from {lef_file}")
    finish()

# SIZE
size = (master.getWidth(), master.getHeight())
check(master.getType() == "BLOCK" and size == (die[2] - die[0], die[3] - die[1]), "lef_size",
      f"CLASS {master.getType()}, {microns(size[0])} x {microns(size[1])} um "
      f"(die {microns(die[2] - die[0])} x {microns(die[3] - die[1])} um)")

# PINS
expected = {}
for bterm in block.getBTerms():
    shapes = set()
    for bpin in bterm.getBPins():
        shapes |= {(box.getTechLayer().getName(), rect(box)) for box in bpin.getBoxes()}
    expected[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)
found = {}
for mterm in master.getMTerms():
    shapes = set()
    for mpin in mterm.getMPins():
        shapes |= {(box.getTechLayer().getName(), rect(box)) for box in mpin.getGeometry()}
    found[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)

missing = sorted(set(expected) - set(found))
extra = sorted(set(found) - set(expected))
differ = []
for name in sorted(set(expected) & set(found)):
    (io, use, shapes), (lef_io, lef_use, lef_shapes) = expected[name], found[name]
    if (io, use) != (lef_io, lef_use):
        differ.append(f"{name} is {lef_io} {lef_use}, not {io} {use}")
    elif shapes != lef_shapes:
        moved = sorted(lef_shapes - shapes) or sorted(shapes - lef_shapes)
        layer, box = moved[0]
        differ.append(f"{name} has {len(lef_shapes)} shapes against {len(shapes)}, first apart {layer} "
                      f"({', '.join(microns(value) for value in box)})")
signals = [name for name in expected if expected[name][1] not in ("POWER", "GROUND")]
check(not missing and not extra and not differ, "lef_pins",
      f"{len(signals)} signal pins, every one on the database's layer and shapes" if not (missing or extra or differ) else
      "; ".join(filter(None, [missing and f"missing {', '.join(missing[:5])}", extra and f"extra {', '.join(extra[:5])}",
                              differ and f"{len(differ)} differ, first: {differ[0]}"])))
layers = {}
for name in signals:
    for layer, _ in expected[name][2]:
        layers[layer] = layers.get(layer, 0) + 1
print(f"INFO pin layers: {', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")

# SUPPLY PINS
supplies = {name: found.get(name) for name, (_, use, _) in expected.items() if use in ("POWER", "GROUND")}
detail = []
for name, value in sorted(supplies.items()):
    if value:
        detail.append(f"{name} {value[1]} {len(value[2])} shapes on {', '.join(sorted({layer for layer, _ in value[2]}))}")
check(len(supplies) >= 2 and all(value and value[2] for value in supplies.values()), "lef_supply",
      "; ".join(detail) or "no supply pin")

# OBSTRUCTIONS
# Every routing layer that holds a shape of the block is obstructed, except at the pins.
used = set()
for net in block.getNets():
    for swire in net.getSWires():
        used |= {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()}
routing = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if used >= routing:
        break
    wire = net.getWire()
    if wire is None:
        continue
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            used.add(decoder.getLayer().getName())
        operation = decoder.next()
used |= {layer for name in expected for layer, _ in expected[name][2]}

obstructions = {}
for box in master.getObstructions():
    obstructions.setdefault(box.getTechLayer().getName(), []).append(rect(box))
unobstructed = sorted(used - set(obstructions))
check(not unobstructed, "lef_obstructions",
      f"{len(used)} layers used, obstructed: {', '.join(sorted(obstructions))}" +
      (f"; not obstructed: {', '.join(unobstructed)}" if unobstructed else ""))

# PIN ACCESS
covered = []
gaps = []
for layer, boxes in sorted(obstructions.items()):
    pitch = db.getTech().findLayer(layer).getPitch()
    pins = [box for name in expected for pin_layer, box in expected[name][2] if pin_layer == layer]
    hit = [name for name in expected for pin_layer, box in expected[name][2]
           if pin_layer == layer and any(geometry.overlaps(box, obstruction) for obstruction in boxes)]
    if hit:
        covered.append(f"{layer}: {len(set(hit))} pins under the obstruction, first {sorted(hit)[0]}")
    open_area = geometry.area([geometry.clip(box, die) for box in boxes] +
                              [geometry.clip(geometry.bloat(box, 2 * pitch), die) for box in pins])
    whole = (die[2] - die[0]) * (die[3] - die[1])
    if open_area < whole:
        gaps.append(f"{layer}: {(whole - open_area) / dbu ** 2:.1f} um2 open beyond two pitches of a pin")
check(not covered, "lef_pin_access", "; ".join(covered) or "no obstruction overlaps a pin shape of its layer")
check(not gaps, "lef_cover", "; ".join(gaps) or "each obstructed layer is closed everywhere but within two pitches of a pin")
finish()
