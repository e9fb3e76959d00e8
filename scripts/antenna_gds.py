"""Antenna check of the GDS with the SRAMs' own metal and gates (specification, Antennas at the SRAMs).

Usage: openroad -python scripts/antenna_gds.py GDS ODB WORK [THREADS]

The kit's antenna deck counts a net as protected on every metal once a diffusion joins it anywhere, so a
gate whose wire reaches its driver only over a higher metal passes it. This check runs a copy of that deck,
written to WORK at run time, that counts a diffusion on a metal only where the metal up to that one joins
it, and holds every gate to the kit's ratio for a gate without a diode (Ant.b, cumulative metal; Ant.d,
cumulative via), on every metal. Three lines of the kit's deck are changed, each of which must be found
exactly once, or the check fails:
  - the diode flag of a net is 0 (so the limits without a diode hold),
  - each metal's ratio is evaluated with the net's diffusion up to that metal,
  - a metal whose net up to it has more than 0.16 um2 of diffusion adds nothing to the ratio.
The deck's own rule files are read from the kit, where the copy is told to look. Every marker of a rule
Ant.* fails the check and is printed with the cell or SRAM under it, read from the database. A deck that
ends without its report, or a report that holds no Ant.* category, fails.
"""

import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

if len(sys.argv) not in (4, 5):
    raise SystemExit("usage: antenna_gds.py GDS ODB WORK [THREADS]")
gds, odb_file, work = sys.argv[1:4]
threads = sys.argv[4] if len(sys.argv) == 5 else "4"

pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
decks = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
kit_deck = os.path.join(decks, "antenna.drc")
for path in (gds, odb_file, kit_deck):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL antenna_gds: {path} is missing")

# THE DECK
with open(kit_deck) as source:
    text = source.read()
changes = [
    ("diode flag", r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
    ("diffusion by metal", r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
    ("ratio without a joined diffusion", r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
    ("rule files", r"(?m)^ *script_dir = .*$", lambda match: f"  script_dir = '{decks}'"),
]
for name, pattern, replace in changes:
    text, count = re.subn(pattern, replace, text)
    if count != 1:
        raise SystemExit(f"FAIL antenna_gds: the kit's antenna deck has {count} places for the change "
                         f"'{name}', not one")
os.makedirs(work, exist_ok=True)
deck = os.path.join(work, "antenna_strict.drc")
with open(deck, "w") as out:
    out.write(text)

# THE RUN
report = os.path.join(work, "antenna_strict.lyrdb")
if os.path.exists(report):
    os.remove(report)
start = time.time()
command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", "topcell=cowlitz_pna",
           "-rd", f"report={report}", "-rd", f"threads={threads}"]
with open(os.path.join(work, "antenna_strict.log"), "w") as log:
    code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
seconds = time.time() - start
if code != 0 or not os.path.isfile(report):
    raise SystemExit(f"FAIL antenna_gds: klayout exit {code}, report {'written' if os.path.isfile(report) else 'missing'}"
                     f" (log {os.path.join(work, 'antenna_strict.log')})")

# THE REPORT
root = ElementTree.parse(report).getroot()
categories = [category.findtext("name") for category in root.iter("category")]
rules = [name for name in categories if name and name.startswith("Ant.")]
if not rules:
    raise SystemExit("FAIL antenna_gds: the report holds no Ant.* category")
markers = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    if not category.startswith("Ant."):
        continue
    values = [value.text or "" for value in item.iter("value")]
    shapes = [value for value in values if value.startswith(("polygon:", "box:"))]
    numbers = [float(number) for value in shapes for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[1])]
    if len(numbers) < 4:
        raise SystemExit(f"FAIL antenna_gds: a marker of {category} has no polygon: {values}")
    xs, ys = numbers[0::2], numbers[1::2]
    markers.append((category, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2,
                    [value for value in values if value not in shapes]))

# Where each marker lies: the SRAM or cell whose outline holds it
from openroad import Design, Tech  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
boxes = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    box = inst.getBBox()
    boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu, inst.getName(),
                  master.getName()))


def under(x, y):
    return [f"{name} ({master})" for x0, y0, x1, y1, name, master in boxes if x0 <= x <= x1 and y0 <= y <= y1]


# The cumulative ratio that each rule holds, among the values that the deck gives a marker
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def summary(category, notes):
    values = dict(re.findall(r"\[#(\w+)\] float: (-?[0-9.e+-]+)", "; ".join(notes)))
    layer = category.split("_", 1)[1] if "_" in category else ""
    ratio = values.get(CUMULATIVE.get(layer, ""))
    layers = ", ".join(f"{name[:-6]} {float(value):.1f}" for name, value in sorted(values.items())
                       if name.endswith("_ratio") and float(value) >= 1.0)
    if ratio is not None:
        return f"cumulative ratio {float(ratio):.1f} (by layer: {layers})"
    return "; ".join(notes)


for category, x, y, notes in sorted(markers):
    print(f"MARKER {category} at ({x:.2f}, {y:.2f}) um in {', '.join(under(x, y)) or 'no cell'}"
          + (f": {summary(category, notes)}" if notes else ""))
by_rule = {}
for category, *_ in markers:
    by_rule[category] = by_rule.get(category, 0) + 1
detail = (f"{len(markers)} markers of {len(rules)} antenna rules on {os.path.basename(gds)}"
          + (" (" + ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())) + ")" if markers else "")
          + f", {seconds / 60:.0f} min")
print(f"{'PASS' if not markers else 'FAIL'} antenna_gds: {detail}")
if markers:
    sys.exit(1)
