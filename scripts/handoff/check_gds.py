"""Reads the hand-off GDS back with KLayout and holds its top cell and macros to the final database.

openroad -python -exit check_gds.py ODB GDS
"""

import os
import sys

from openroad import Design, Tech

failures = []


def check(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def finish():
    print(f"{len(failures)} failed: {', '.join(failures)}" if failures else "GDS read-back passed")
    sys.exit(1 if failures else 0)


if len(sys.argv) != 3:
    raise SystemExit("usage: check_gds.py ODB GDS")
odb_file, gds_file = sys.argv[1:3]
for path in (odb_file, gds_file):
    if not os.path.exists(path):
        check(False, "inputs", f"no file {path}")
        finish()
try:
    import klayout.db as kdb
except ImportError as error:
    check(False, "klayout", f"the klayout Python module is missing: {error}")
    finish()

tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layout = kdb.Layout()
layout.read(gds_file)
scale = round(1 / layout.dbu / dbu, 6)
if scale != 1:
    check(False, "gds_units", f"GDS unit {layout.dbu} um against {1 / dbu} um in the database")
    finish()


def microns(box):
    return "(" + ", ".join(f"{value / dbu:.3f}" for value in box) + ")"


# TOP CELL
tops = [cell.name for cell in layout.top_cells()]
check(tops == [block.getName()], "gds_top", f"top cells {', '.join(tops) or 'none'} (expected {block.getName()})")
top = layout.cell(block.getName())
if top is None:
    finish()

# OUTLINE
die = block.getDieArea()
die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
extent = top.bbox()
extent = (extent.left, extent.bottom, extent.right, extent.top)
check(extent == die, "gds_bbox", f"top cell {microns(extent)} um, die {microns(die)} um")

# MACROS
# Each SRAM of the database is placed in the GDS by a cell of its master's name, at the same origin and in the
# same orientation, and that cell holds the macro's own layout rather than an empty stub.
ORIENTATIONS = {"R0": "r0", "R90": "r90", "R180": "r180", "R270": "r270", "MX": "m0", "MY": "m90",
                "MXR90": "m45", "MYR90": "m135"}
placed = {}
for instance in top.each_inst():
    trans = instance.trans
    placed.setdefault(instance.cell.name, []).append((trans.disp.x, trans.disp.y, str(trans).split()[0]))
problems = []
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    origin = inst.getOrigin()
    where = (origin[0], origin[1], ORIENTATIONS.get(inst.getOrient(), inst.getOrient()))
    name = inst.getMaster().getName()
    if where not in placed.get(name, []):
        others = ", ".join(f"{x / dbu:.3f} {y / dbu:.3f} {code}" for x, y, code in placed.get(name, [])[:3]) or "none"
        problems.append(f"{inst.getName()} ({name}) at {where[0] / dbu:.3f} {where[1] / dbu:.3f} {inst.getOrient()} "
                        f"has no GDS instance there (its cell is placed at: {others})")
masters = sorted({inst.getMaster().getName() for inst in macros})
for name in masters:
    cell = layout.cell(name)
    if cell is None or cell.bbox().empty():
        problems.append(f"{name} is not in the GDS")
        continue
    count = 0
    for index in layout.layer_indexes():
        iterator = cell.begin_shapes_rec(index)
        while not iterator.at_end() and count < 1000:
            count += 1
            iterator.next()
    if count < 1000:
        problems.append(f"{name} holds only {count} shapes, a stub rather than the macro")
extra = sum(len(boxes) for name, boxes in placed.items() if name in masters) - len(macros)
if extra:
    problems.append(f"{extra} more SRAM instances in the GDS than in the database")
check(not problems, "gds_macros",
      "; ".join(problems) if problems else f"{len(macros)} SRAMs of {len(masters)} masters, each at its database place with its layout")
finish()
