# Counts the block's signal pins by direction, and the input pins whose net has an antenna diode
# (sg13g2_antennanp) inside the block. A reading for the integration notes, not a check.
# Usage: openroad -python scripts/input_diodes.py DATABASE.odb
import sys
from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python scripts/input_diodes.py DATABASE.odb")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
inputs = with_diode = others = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    if net is None:
        sys.exit(f"pin {bterm.getName()} has no net")
    diode = any(it.getInst().getMaster().getName() == "sg13g2_antennanp" for it in net.getITerms())
    if bterm.getIoType() == "INPUT":
        inputs += 1
        with_diode += diode
    else:
        others += 1
print(f"input pins {inputs}, with an antenna diode on their net {with_diode}, other signal pins {others}")
