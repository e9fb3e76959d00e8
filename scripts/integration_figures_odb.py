import json
import re
import sys

from openroad import Design, Tech

odb_file, out_file = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return round(value / dbu, 4)


def box(rect):
    return [um(rect.xMin()), um(rect.yMin()), um(rect.xMax()), um(rect.yMax())]


found = {"odb": odb_file, "die": box(block.getDieArea()), "core": box(block.getCoreArea())}

# PINS
found["pins"] = {}
found["supply_pins"] = {}
for port in block.getBTerms():
    shapes = [[shape.getTechLayer().getName()] + box(shape) for pin in port.getBPins() for shape in pin.getBoxes()]
    kind = port.getSigType()
    if kind in ("POWER", "GROUND"):
        found["supply_pins"][port.getName()] = {"net": port.getNet().getName(), "kind": kind, "shapes": shapes}
    else:
        found["pins"][port.getName()] = {"direction": port.getIoType(), "shapes": shapes}

# MACROS
found["macros"] = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    pins = {}
    for term in inst.getITerms():
        net = term.getNet()
        entry = {"net": net.getName() if net else None, "kind": net.getSigType() if net else None,
                 "direction": term.getIoType(), "drivers": []}
        if net and net.getSigType() not in ("POWER", "GROUND"):
            for other in net.getITerms():
                if other.isOutputSignal():
                    entry["drivers"].append([other.getInst().getName(), other.getInst().getMaster().getName()])
            for port in net.getBTerms():
                entry["drivers"].append([port.getName(), "port"])
        pins[term.getMTerm().getName()] = entry
    found["macros"].append({"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                            "status": inst.getPlacementStatus(), "box": box(inst.getBBox()), "pins": pins})

# CLOCK MUX, HOLD CELLS AND CLOCK TREE
mux = []
hold = {}
delay_cells = {}
tree = {}
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster().getName()
    if name.startswith("u_clock_mux."):
        mux.append(box(inst.getBBox()))
    if name.startswith("hold"):
        hold[master] = hold.get(master, 0) + 1
    if master.startswith("sg13g2_dlygate"):
        prefix = re.sub(r"[\d_]*$", "", re.sub(r"\d.*$", "", name)) or "(numbered)"
        delay_cells.setdefault(master, {})
        delay_cells[master][prefix] = delay_cells[master].get(prefix, 0) + 1
    kind = re.match(r"sg13g2_(buf|inv|dlygate)", master)
    if not kind:
        continue
    inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
    outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
    if not inputs or inputs[0].getSigType() != "CLOCK":
        continue
    role = "drives" if outputs else "load"
    key = f"{kind.group(1)} {role}"
    tree.setdefault(key, {})
    tree[key][master] = tree[key].get(master, 0) + 1
found["clock_mux"] = {"cells": len(mux),
                      "box": [min(b[0] for b in mux), min(b[1] for b in mux), max(b[2] for b in mux),
                              max(b[3] for b in mux)] if mux else None}
found["hold_cells"] = hold
found["delay_cells"] = delay_cells
found["clock_tree_cells"] = tree

with open(out_file, "w") as stream:
    json.dump(found, stream, indent=1)
print(f"ODB FIGURES DONE {out_file}")
