"""Places the SRAMs in their rows and island, with halos and soft blockages at the channel mouths."""

import json
import math
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import plan  # noqa: E402

odb_in, odb_out, record_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(odb_in)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
grid = block.getTech().getManufacturingGrid() or 1


def to_dbu(value):
    return int(round(value * dbu / grid)) * grid


core_box = block.getCoreArea()
core = tuple(value / dbu for value in (core_box.xMin(), core_box.yMin(), core_box.xMax(), core_box.yMax()))
found = plan.macros(block)
spots = plan.places(block, found, core)

# MACROS
record = {"core": core, "macros": {}, "channels": []}
for name, inst in found.items():
    x, y = spots[name]
    inst.setOrient(plan.ORIENT[name])
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(to_dbu(x) - box.xMin(), to_dbu(y) - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    record["macros"][name] = {"instance": inst.getName(), "orient": plan.ORIENT[name],
                              "box": [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]}

# HALOS
# A hard blockage of one halo round each macro; the row cutter keeps the same distance.
halo = to_dbu(plan.HALO)
for name, inst in found.items():
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

# CHANNEL MOUTHS
# Logic in a narrow channel between row macros overflows the router at its mouth, so only buffers may go there.
for left, right, x0, y0, x1, y1 in plan.channels(block, found, spots):
    blockage = odb.dbBlockage_create(block, to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
    blockage.setSoft()
    record["channels"].append({"between": [left, right], "box": [x0, y0, x1, y1], "width_um": round(x1 - x0, 3)})

# CLOCK MUX
# The mux's named cells (its kit cells and flops) are held next to the two sample clock pins through global
# placement, so that both sources reach it by short and matched routes and its glue logic follows. The kit
# cells go nearest the pins, and half the area is left free for the glue and for legalization.
mux = sorted((inst for inst in block.getInsts() if inst.getName().startswith("u_clock_mux.")),
             key=lambda inst: (not re.match(r"u_clock_mux\.u_[a-z_]+$", inst.getName()), inst.getName()))
mux_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in mux)
side = max(to_dbu(plan.MUX_SIDE), int(math.sqrt(mux_area / plan.MUX_DENSITY)))
row = block.getRows()[0]
row_height = row.getSite().getHeight()
die_box = block.getDieArea()
x0 = core_box.xMin()
x, y = x0, (die_box.yMin() + die_box.yMax()) // 2 - side // 2
y = core_box.yMin() + (y - core_box.yMin()) // row_height * row_height
for inst in mux:
    width = inst.getMaster().getWidth()
    if x + width > x0 + side:
        x, y = x0, y + row_height
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    x += 2 * width + (-2 * width) % row.getSite().getWidth()
record["clock_mux"] = {"cells": len(mux), "box": [x0 / dbu, (y + row_height - side) / dbu, (x0 + side) / dbu, (y + row_height) / dbu]}

design.writeDb(odb_out)
with open(record_file, "w") as out:
    json.dump(record, out, indent=2)
print(json.dumps(record, indent=2))
