"""Holds the placed design and the flow's settings to the floorplan and scan targets of the specification.

check_floorplan.py ODB OUTLINE_JSON judges the placed database and the settings, as in CI.
check_floorplan.py --final ODB OUTLINE_JSON SCAN_EXCLUDED judges any later database by itself. It leaves the settings
to CI, counts utilization from the cells in the database and holds the non-scan flops to the list. It takes the spare
grid and mix and the decap target from flow/config.mk and holds the spare cells, input diodes, SRAM diodes and decaps
to them.
"""

import collections
import json
import math
import os
import re
import sys

import numpy

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan"))
import plan  # noqa: E402

# TARGETS
UTILIZATION = 52.0          # percent of the core, cells after tree and repair with the macros
UTILIZATION_SPAN = 2.0
ASPECT = 1.5
LEAST_HALO = 20.0
LEAST_CHANNEL = 40.0
BUTTERFLY = (180.0, 220.0)
LEAST_CORRIDOR = 200.0
CHAINS = 8
ROUTING_LAYERS = ("Metal2", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal2"
SIDES = [  # port pattern, edge, field
    (r"smp_[ab]$", "left", "middle"),
    (r"(sample_valid|sample_data\[\d+\]|pulse_present|rst_n)$", "left", "middle"),
    (r"m_axis_\w+(\[\d+\])?$", "right", "middle"),
    (r"(pclk|presetn|apb_\w+(\[\d+\])?)$", "top", ("u_twiddle", "u_cross_spectrum")),
    (r"scan_\w+(\[\d+\])?$", "bottom", ("u_record_b", "u_gain")),
]
MIDDLE_SPAN = 200.0         # um either side of mid-height
MUX_REACH = 150.0           # um from the sample clock pins to any cell of the clock mux
SPARE_REACH = 160.0         # um from any row point to the nearest spare cluster's centre
DIODE_REACH = 50.0          # um from an input pin to its diode's centre

final = sys.argv[1:2] == ["--final"]
if final:
    if len(sys.argv) != 5:
        raise SystemExit("usage: check_floorplan.py --final ODB OUTLINE_JSON SCAN_EXCLUDED")
    odb_file, outline_file, excluded_file = sys.argv[2:5]
else:
    odb_file, outline_file = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
outline = json.load(open(outline_file))
failures = []


def check(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def um(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


die, core = um(block.getDieArea()), um(block.getCoreArea())
core_width, core_height = core[2] - core[0], core[3] - core[1]
core_area = core_width * core_height

# SETTINGS
# A later database is judged by itself, since CI judged the settings that built it.
if not final:
    setting = {name: os.environ.get(name, "") for name in
               ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "COWLITZ_SCAN_CHAINS", "COWLITZ_HALO", "COWLITZ_CHANNEL", "COWLITZ_UTILIZATION")}
    check((setting["MIN_ROUTING_LAYER"], setting["MAX_ROUTING_LAYER"]) == ROUTING_LAYERS, "routing_layers",
          f"signals on {setting['MIN_ROUTING_LAYER']}..{setting['MAX_ROUTING_LAYER']} (target {ROUTING_LAYERS[0]}..{ROUTING_LAYERS[1]})")
    check(setting["COWLITZ_SCAN_CHAINS"] == str(CHAINS), "scan_setting", f"{setting['COWLITZ_SCAN_CHAINS']} chains set (target {CHAINS})")
    check(float(setting["COWLITZ_HALO"] or 0) >= LEAST_HALO, "halo_setting", f"halo {setting['COWLITZ_HALO']} um (at least {LEAST_HALO:g})")
    check(float(setting["COWLITZ_CHANNEL"] or 0) >= LEAST_CHANNEL, "channel_setting",
          f"row channel {setting['COWLITZ_CHANNEL']} um (at least {LEAST_CHANNEL:g})")
    check(abs(float(setting["COWLITZ_UTILIZATION"] or 0) - UTILIZATION) <= 1e-6, "utilization_setting",
          f"{setting['COWLITZ_UTILIZATION']}% set (target {UTILIZATION:g}%)")

# OUTLINE
aspect = core_width / core_height
check(abs(aspect - ASPECT) <= 0.01 * ASPECT, "outline", f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.4f}:1 (target {ASPECT}:1)")
if final:
    moved = max(abs(a - b) for a, b in zip(core + die, outline["core"] + outline["die"]))
    check(moved <= 0.01, "outline_kept", f"core and die {moved:.2f} um at most from the floorplan's outline")

# UTILIZATION
macros = plan.macros(block)
macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in (um(inst.getBBox()) for inst in macros.values()))
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock()) / dbu**2
planned = 100 * (outline["planned_cell_area_um2"] + macro_area) / core_area
placed = 100 * (cell_area + macro_area) / core_area
if not final:
    check(abs(planned - UTILIZATION) <= UTILIZATION_SPAN, "utilization",
          f"{planned:.1f}% planned after tree and repair, {placed:.1f}% placed (target {UTILIZATION:g} +- {UTILIZATION_SPAN:g})")
    check(placed <= UTILIZATION + UTILIZATION_SPAN, "utilization_placed", f"{placed:.1f}% placed, below the final {UTILIZATION + UTILIZATION_SPAN:g}%")
else:
    # Fill, decap, tap and end cells carry no function and are left out. Spare cells, antenna diodes, ties,
    # clock buffers and repair and hold cells count like any logic cell.
    physical = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
                "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT", "COVER", "COVER_BUMP"}
    counted = physical_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.getType() in physical or re.match(r"sg13g2_(fill|decap)_", master.getName()):
            physical_area += area
        else:
            counted += area
    used = 100 * (counted + macro_area) / core_area
    check(abs(used - UTILIZATION) <= UTILIZATION_SPAN, "utilization_final",
          f"{used:.1f}% of the core: {counted / 1e6:.3f} mm2 of cells and {macro_area / 1e6:.3f} mm2 of macros over "
          f"{core_area / 1e6:.3f} mm2, {physical_area / 1e6:.3f} mm2 of fill and decap left out (target {UTILIZATION:g} +- {UTILIZATION_SPAN:g})")

# MACROS
boxes = {name: um(inst.getBBox()) for name, inst in macros.items()}
wrong = [f"{name} {inst.getOrient()}" for name, inst in macros.items() if inst.getOrient() != plan.ORIENT[name]]
check(not wrong, "orientation", ", ".join(wrong) or "north row and bank0 R0, south row and bank1 MX")
flush = [name for name in plan.NORTH_ROW if abs(boxes[name][3] - core[3]) > 0.01]
flush += [name for name in plan.SOUTH_ROW if abs(boxes[name][1] - core[1]) > 0.01]
check(not flush, "rows_flush", ", ".join(flush) or "north row on the north core edge, south row on the south edge")
order = [row for row in (plan.NORTH_ROW, plan.SOUTH_ROW) if [boxes[name][0] for name in row] != sorted(boxes[name][0] for name in row)]
check(not order, "row_order", "rows run west to east as planned" if not order else f"out of order: {order}")
gaps = [(left, right, boxes[right][0] - boxes[left][2]) for row in (plan.NORTH_ROW, plan.SOUTH_ROW) for left, right in zip(row, row[1:])]
narrow = [f"{left}-{right} {gap:.1f}" for left, right, gap in gaps if gap < LEAST_CHANNEL]
check(not narrow, "channels", ", ".join(narrow) or ", ".join(f"{left}-{right} {gap:.1f} um" for left, right, gap in gaps))
butterfly = boxes["u_fft_bank0"][1] - boxes["u_fft_bank1"][3]
island_middle = (boxes["u_fft_bank0"][1] + boxes["u_fft_bank1"][3]) / 2
check(BUTTERFLY[0] <= butterfly <= BUTTERFLY[1] and abs(island_middle - (core[1] + core[3]) / 2) < 0.05 * core_height, "island",
      f"butterfly channel {butterfly:.1f} um at {island_middle:.1f} um, core middle {(core[1] + core[3]) / 2:.1f} um")
above = min(boxes[name][1] for name in plan.NORTH_ROW) - boxes["u_fft_bank0"][3]
below = boxes["u_fft_bank1"][1] - max(boxes[name][3] for name in plan.SOUTH_ROW)
check(min(above, below) >= LEAST_CORRIDOR, "corridors", f"{above:.1f} um above and {below:.1f} um below the island (at least {LEAST_CORRIDOR:g})")

# HALOS AND BLOCKAGES
halo = LEAST_HALO
keep_out = {name: [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for name, box in boxes.items()}
intruders = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()
             and any(overlaps(um(inst.getBBox()), area) for area in keep_out.values())]
rows = [row.getName() for row in block.getRows() if any(overlaps(um(row.getBBox()), area) for area in keep_out.values())]
check(not intruders and not rows, "halos",
      f"{len(intruders)} cells and {len(rows)} rows within {halo:g} um of a macro" + (f": {intruders[:5]}" if intruders else ""))
soft = [um(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
open_mouths = [f"{left}-{right}" for left, right, gap in gaps if gap < 2 * plan.CHANNEL
               and not any(box[0] <= boxes[left][2] + 0.01 and box[2] >= boxes[right][0] - 0.01 for box in soft)]
check(not open_mouths, "channel_mouths", ", ".join(open_mouths) or f"{len(soft)} soft blockages cover the row channels")

# PINS
wrong = []
placed_pins = 0
for bterm in block.getBTerms():
    name = bterm.getName()
    shapes = [(box.getTechLayer().getName(), um(box)) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        wrong += [f"{name} on {layer}" for layer, _ in shapes if layer != SUPPLY_PIN_LAYER]
        continue
    rule = next(((edge, field) for pattern, edge, field in SIDES if re.match(pattern, name)), None)
    if rule is None or not shapes:
        wrong.append(f"{name} has no rule or no shape")
        continue
    layer, box = shapes[0]
    placed_pins += 1
    edge, field = rule
    on_edge = {"left": box[0] <= die[0] + 0.01, "right": box[2] >= die[2] - 0.01,
               "top": box[3] >= die[3] - 0.01, "bottom": box[1] <= die[1] + 0.01}[edge]
    if field == "middle":
        inside = abs((box[1] + box[3]) / 2 - (die[1] + die[3]) / 2) <= MIDDLE_SPAN
    else:
        inside = boxes[field[0]][2] <= (box[0] + box[2]) / 2 <= boxes[field[1]][0]
    if not (on_edge and inside):
        wrong.append(f"{name} at {box[0]:.1f},{box[1]:.1f}")
    if int(re.sub(r"\D", "", layer) or 0) > int(ROUTING_LAYERS[1][-1]) or layer.startswith("Top"):
        wrong.append(f"{name} on {layer}")
clocks = {name: um(block.findBTerm(name).getBPins()[0].getBoxes()[0]) for name in ("smp_a", "smp_b")}
clock_layers = {block.findBTerm(name).getBPins()[0].getBoxes()[0].getTechLayer().getName() for name in clocks}
distance = abs(clocks["smp_a"][1] - clocks["smp_b"][1])
if clock_layers != {"Metal4"} or distance > 10:
    wrong.append(f"sample clocks on {sorted(clock_layers)}, {distance:.1f} um apart")
check(not wrong, "pins", ", ".join(wrong[:8]) or f"{placed_pins} signal pins on their edges, sample clocks adjacent on Metal4")

# CLOCK MUX
pin_x = (clocks["smp_a"][0] + clocks["smp_b"][2]) / 2
pin_y = (clocks["smp_a"][1] + clocks["smp_b"][3]) / 2
far = []
for inst in block.getInsts():
    if re.match(r"u_clock_mux\.u_[a-z_]+$", inst.getName()):
        box = um(inst.getBBox())
        distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
        if distance > MUX_REACH:
            far.append(f"{inst.getName()} {distance:.0f} um")
check(not far, "clock_mux", ", ".join(far[:6]) or f"the mux cells lie within {MUX_REACH:g} um of the sample clock pins")

# SCAN CHAINS
def loads(net, seen=None):
    """Input pins reached from a net through buffers and delay cells, and the ports it drives; antenna diodes are no load."""
    found, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst = iterm.getInst()
        if inst.getMaster().getType() == "CORE_ANTENNACELL":
            continue
        if re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", inst.getMaster().getName()):
            out = next(term for term in inst.getITerms() if term.getIoType() == "OUTPUT")
            if out.getNet():
                more, more_ports = loads(out.getNet())
                found += more
                ports += more_ports
        else:
            found.append(iterm)
    return found, ports


def spare_tie(net):
    """The spare tie cell that alone drives a net, or None."""
    if net is None or net.getBTerms():
        return None
    drivers = [term.getInst() for term in net.getITerms() if term.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getName().startswith("spare_") \
            or drivers[0].getMaster().getName() not in ("sg13g2_tielo", "sg13g2_tiehi"):
        return None
    return drivers[0]


def tied_low(term):
    tie = spare_tie(term.getNet())
    return tie is not None and tie.getMaster().getName() == "sg13g2_tielo"


lengths, ends, problems = [], [], []
# Spare flops stay out of the chains, their SCE and SCD tied low.
spare_flops = {inst.getName(): inst for inst in block.getInsts()
               if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("sg13g2_sdfrbp")}
flops = {inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith("sg13g2_sdfrbp") and inst.getName() not in spare_flops}
reached, spares_reached = set(), set()
for index in range(CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    count, last = 0, None
    while net is not None:
        terms, ports = loads(net)
        step = [term for term in terms if term.getMTerm().getName() == "SCD" or term.getInst().getName().startswith("scan_lockup")
                and term.getMTerm().getName() == "D"]
        if f"scan_out[{index}]" in ports:
            break
        if len(step) != 1:
            problems.append(f"chain {index} stops after {count} flops")
            break
        inst = step[0].getInst()
        if inst.getName() in reached or inst.getName() in spares_reached:
            problems.append(f"chain {index} comes back to {inst.getName()}")
            break
        if inst.getName() in flops:
            count += 1
            reached.add(inst.getName())
            last = inst
        elif inst.getName() in spare_flops:
            spares_reached.add(inst.getName())
        net = inst.findITerm("Q").getNet()
    lengths.append(count)
    ends.append(last)
check(not problems and len(lengths) == CHAINS, "scan_chains", ", ".join(problems) or f"{len(lengths)} chains of {lengths} flops")
check(len(reached) == len(flops), "scan_coverage", f"{len(reached)} of {len(flops)} scan flops in the chains")
spread = max(lengths) - min(lengths) if lengths else 0
check(spread <= max(2, 0.01 * max(lengths or [0])), "scan_balance", f"lengths differ by {spread} flops")
first_stages = []
for inst in ends:
    if inst is None:
        continue
    terms, _ = loads(inst.findITerm("Q").getNet())
    functional = [term for term in terms if term.getMTerm().getName() != "SCD"]
    if len(functional) == 1 and functional[0].getMTerm().getName() == "D" and "sync" in inst.getName() \
            and inst.getName().rsplit(".", 1)[0] == functional[0].getInst().getName().rsplit(".", 1)[0]:
        first_stages.append(inst.getName())
check(not first_stages, "scan_ends", ", ".join(first_stages) or "no chain ends on a synchronizer's first stage")
untied = sorted(name for name, inst in spare_flops.items() if not all(tied_low(inst.findITerm(pin)) for pin in ("SCE", "SCD")))
check(bool(spare_flops) and not spares_reached and not untied, "spare_scan",
      f"{len(spare_flops) - len(spares_reached)} of {len(spare_flops)} spare flops left out of the chains"
      + (f"; in a chain: {sorted(spares_reached)[:4]}" if spares_reached else "")
      + (f"; SCE or SCD not tied low: {untied[:4]}" if untied else ", their SCE and SCD tied low" if spare_flops else ""))

if final:
    plain = {inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_dfrbpq?_\d+$", inst.getMaster().getName())}
    listed = {line.strip() for line in open(excluded_file) if line.strip() and not line.startswith("#")}
    unlisted, absent = sorted(plain - listed), sorted(listed - plain)
    check(bool(plain) and plain == listed, "scan_excluded",
          f"{len(plain)} flops out of scan, {len(listed)} listed" + (f"; not listed: {unlisted[:4]}" if unlisted else "")
          + (f"; listed but scanned or gone: {absent[:4]}" if absent else ""))

# FLOW SETTINGS
def flow_setting(name):
    """Like plan.setting, with the whole value, lists and lines continued by a backslash included."""
    if name in os.environ:
        return os.environ[name]
    value = None
    for line in open(plan.CONFIG).read().replace("\\\n", " ").splitlines():
        match = re.match(rf"export {name}\s*=(.*)$", line)
        if match:
            value = " ".join(match.group(1).split("#")[0].split())
    return value


def number_setting(name, kind, lacking):
    value = flow_setting(name)
    try:
        number = kind(value)
    except (TypeError, ValueError):
        lacking.append(f"{name} = {value!r}" if value is not None else f"no {name} in flow/config.mk")
        return None
    if number <= 0:
        lacking.append(f"{name} = {value!r}")
        return None
    return number


def list_setting(name, kind, lacking):
    """MASTER:FIGURE items, each master in the libraries."""
    value = flow_setting(name)
    if not value:
        lacking.append(f"no {name} in flow/config.mk")
        return None
    items = {}
    for item in value.split():
        master, _, figure = item.partition(":")
        try:
            number = kind(figure)
        except ValueError:
            number = 0
        if number <= 0 or master in items or block.getDataBase().findMaster(master) is None:
            lacking.append(f"{name} item {item!r}")
            return None
        items[master] = number
    return items


def merged_rows():
    """Row spans by band of height, overlaps merged."""
    bands = collections.defaultdict(list)
    for row in block.getRows():
        box = um(row.getBBox())
        bands[(box[1], box[3])].append((box[0], box[2]))
    for spans in bands.values():
        spans.sort()
        merged = []
        for x0, x1 in spans:
            if merged and x0 <= merged[-1][1]:
                merged[-1] = (merged[-1][0], max(merged[-1][1], x1))
            else:
                merged.append((x0, x1))
        spans[:] = merged
    return bands


def row_area(box):
    return sum(max(0.0, min(x1, box[2]) - max(x0, box[0])) * max(0.0, min(y1, box[3]) - max(y0, box[1]))
               for (y0, y1), spans in row_spans.items() for x0, x1 in spans)


def centre(inst):
    box = um(inst.getBBox())
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def on_clock_tree(net):
    """Traces a clock pin's net back through buffers, inverters and clock gates to core_clk."""
    for _ in range(64):
        if net is None:
            return False
        if net.getName() == "core_clk":
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or net.getBTerms():
            return False
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_slgcp_\d+$", master):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|dlygate)\w*$", master):
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        else:
            return False
    return False


if final:
    row_spans = merged_rows()
    spare_lacking, decap_lacking = [], []
    columns = number_setting("COWLITZ_SPARE_COLUMNS", int, spare_lacking)
    grid_rows = number_setting("COWLITZ_SPARE_ROWS", int, spare_lacking)
    min_free = number_setting("COWLITZ_SPARE_MIN_FREE", float, spare_lacking)
    mix = list_setting("COWLITZ_SPARE_MIX", int, spare_lacking)
    target_pf = number_setting("COWLITZ_DECAP_TARGET_PF", float, decap_lacking)
    decap_pf = list_setting("COWLITZ_DECAP_CELLS", float, decap_lacking)
    if min_free is not None and min_free > 1:
        spare_lacking.append(f"COWLITZ_SPARE_MIN_FREE = {min_free}")

    # SPARE CELLS
    spare_checks = ("spare_clusters", "spare_mix", "spare_dont_touch", "spare_supplies", "spare_ties", "spare_reach")
    if spare_lacking:
        for name in spare_checks:
            check(False, name, "no spare plan: " + ", ".join(spare_lacking))
    else:
        pitch_x, pitch_y = core_width / columns, core_height / grid_rows

        def label(cell):
            return f"c{cell[0]:02d}_r{cell[1]:02d}"

        def grid_box(column, row):
            return [core[0] + column * pitch_x, core[1] + row * pitch_y, core[0] + (column + 1) * pitch_x,
                    core[1] + (row + 1) * pitch_y]

        planned = {(column, row) for column in range(columns) for row in range(grid_rows)
                   if row_area(grid_box(column, row)) >= min_free * pitch_x * pitch_y}

        # Clusters by name
        clusters = collections.defaultdict(list)
        unnamed, misnamed = [], []
        for inst in block.getInsts():
            name = inst.getName()
            if not name.startswith("spare_"):
                continue
            match = re.match(r"spare_c(\d\d)_r(\d\d)_(?:(tiehi)|(\w+)_\d+)$", name)
            if not match:
                unnamed.append(name)
                continue
            if inst.getMaster().getName() != "sg13g2_" + (match.group(3) or match.group(4)):
                misnamed.append(f"{name} is {inst.getMaster().getName()}")
            clusters[(int(match.group(1)), int(match.group(2)))].append(inst)
        tie_names = {inst.getName() for members in clusters.values() for inst in members
                     if inst.getMaster().getName() in ("sg13g2_tiehi", "sg13g2_tielo")}
        ties = [inst for members in clusters.values() for inst in members if inst.getName() in tie_names]
        spares = [inst for members in clusters.values() for inst in members if inst.getName() not in tie_names]

        missing = sorted(planned - set(clusters))
        unplanned = sorted(set(clusters) - planned)
        outside = []
        for (column, row), members in clusters.items():
            box = grid_box(column, row)
            for inst in members:
                x, y = centre(inst)
                if not inst.isPlaced() or not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                    outside.append(inst.getName())
        check(not missing and not unplanned and not outside and not unnamed, "spare_clusters",
              f"{len(planned) - len(missing)} of {len(planned)} planned grid cells of {columns} x {grid_rows} hold a "
              f"cluster, {columns * grid_rows - len(planned)} with less than {min_free:g} of their area in rows get none"
              + (f"; missing: {[label(cell) for cell in missing][:6]}" if missing else "")
              + (f"; in unplanned grid cells: {[label(cell) for cell in unplanned][:6]}" if unplanned else "")
              + (f"; outside their grid cell or unplaced: {sorted(outside)[:4]}" if outside else "")
              + (f"; names out of the pattern: {sorted(unnamed)[:4]}" if unnamed else ""))

        short = []
        for cell in sorted(planned):
            have = collections.Counter(inst.getMaster().getName() for inst in clusters.get(cell, [])
                                       if inst.getName() not in tie_names)
            wrong = {master: (have[master], mix.get(master, 0)) for master in set(have) | set(mix)
                     if have[master] != mix.get(master, 0)}
            short += [f"{label(cell)} {master} {count} of {want}" for master, (count, want) in sorted(wrong.items())]
        spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in spares + ties) / dbu**2
        check(not short and not misnamed, "spare_mix",
              f"{len(spares)} spare cells ({sum(mix.values())} a cluster) and {len(ties)} ties in {len(clusters)} clusters, "
              f"{spare_area:.0f} um2, {100 * spare_area / counted:.2f}% of the standard-cell area"
              + (f"; counts off the mix: {short[:6]}" if short else "")
              + (f"; name and master differ: {misnamed[:4]}" if misnamed else ""))

        loose = sorted(inst.getName() for inst in spares + ties
                       if not inst.getMaster().isSequential() and not inst.isDoNotTouch())
        check(bool(spares) and not loose, "spare_dont_touch",
              f"{len(loose)} combinational spares and ties not dont_touch" + (f": {loose[:4]}" if loose else "")
              if spares else "no spare cells")

        # global_connect skips dont_touch cells (ODB-0383), so the supplies are held here too.
        floating = sorted(f"{inst.getName()}/{term.getMTerm().getName()}" for inst in spares + ties for term in inst.getITerms()
                          if term.getSigType() in ("POWER", "GROUND")
                          and (term.getNet() is None or term.getNet().getSigType() != term.getSigType()))
        check(bool(spares) and not floating, "spare_supplies",
              f"{len(floating)} supply pins of spares and ties off VDD and VSS" + (f": {floating[:4]}" if floating else "")
              if spares else "no spare cells")

        loose_pins = []
        for inst in spares:
            cluster = inst.getName()[:len("spare_c00_r00_")]
            for term in inst.getITerms():
                pin = term.getMTerm().getName()
                if term.getSigType() in ("POWER", "GROUND"):
                    continue
                if term.isOutputSignal():
                    net = term.getNet()
                    if net is not None and (net.getBTerms() or len(net.getITerms()) > 1):
                        loose_pins.append(f"{inst.getName()}/{pin} drives {net.getName()}")
                    continue
                if pin == "CLK" and inst.getMaster().isSequential():
                    if not on_clock_tree(term.getNet()):
                        loose_pins.append(f"{inst.getName()}/CLK off the clock tree")
                    continue
                tie = spare_tie(term.getNet())
                level = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
                if tie is None or not tie.getName().startswith(cluster) or tie.getMaster().getName() != level:
                    loose_pins.append(f"{inst.getName()}/{pin} on {term.getNet().getName() if term.getNet() else 'no net'}")
        check(bool(spares) and not loose_pins, "spare_ties",
              f"{len(loose_pins)} spare pins off their ties or the clock tree, or outputs connected"
              + (f": {loose_pins[:4]}" if loose_pins else "; inputs on their cluster's ties, RESET_B high, CLK on core_clk's tree")
              if spares else "no spare cells")

        # Reach from row points
        # Points every 2 um along each row, at its foot, middle and top, so the figure is within about 1 um.
        points = []
        for (y0, y1), spans in row_spans.items():
            for x0, x1 in spans:
                xs = numpy.append(numpy.arange(x0, x1, 2.0), x1)
                for y in (y0, (y0 + y1) / 2, y1):
                    points.append(numpy.column_stack((xs, numpy.full(len(xs), y))))
        centres = numpy.array([numpy.mean([centre(inst) for inst in members], axis=0) for members in clusters.values()])
        if len(centres) and points:
            points = numpy.concatenate(points)
            nearest = numpy.concatenate([numpy.sqrt(((chunk[:, None, :] - centres[None, :, :])**2).sum(axis=2)).min(axis=1)
                                         for chunk in numpy.array_split(points, max(1, len(points) // 20000))])
            far_point = points[nearest.argmax()]
            reach = float(nearest.max())
            column = min(columns - 1, int((far_point[0] - core[0]) // pitch_x))
            row = min(grid_rows - 1, int((far_point[1] - core[1]) // pitch_y))
            # The bar holds outside the channels' soft blockages, where global placement puts no logic and the
            # plan gives no cluster. The reach over every row is given too.
            open_rows = numpy.ones(len(points), dtype=bool)
            for box in soft:
                open_rows &= ~((points[:, 0] >= box[0]) & (points[:, 0] <= box[2])
                               & (points[:, 1] >= box[1]) & (points[:, 1] <= box[3]))
            open_reach = float(nearest[open_rows].max()) if open_rows.any() else numpy.inf
            open_point = points[numpy.where(open_rows, nearest, -1).argmax()]
            check(open_reach <= SPARE_REACH, "spare_reach",
                  f"spare reach {open_reach:.1f} um outside the soft blockages, from row point ({open_point[0]:.1f}, "
                  f"{open_point[1]:.1f}) to the nearest of {len(centres)} cluster centres (at most {SPARE_REACH:g}); "
                  f"{reach:.1f} um over every row, at ({far_point[0]:.1f}, {far_point[1]:.1f}) in grid cell "
                  f"{label((column, row))}")
        else:
            check(False, "spare_reach", f"{len(centres)} clusters, {len(points)} row spans: no reach to measure")

    # INPUT DIODES
    ports = [bterm for bterm in block.getBTerms()
             if bterm.getIoType() == "INPUT" and bterm.getSigType() not in ("POWER", "GROUND")]
    expected = {"input_diode_" + port.getName().replace("[", "_").replace("]", ""): port for port in ports}
    wrong, farthest = [], (0.0, None)
    if len(expected) != len(ports):
        wrong.append("two ports map to one diode name")
    for name, port in sorted(expected.items()):
        inst = block.findInst(name)
        pin = um(port.getBBox())
        if inst is None or inst.getMaster().getName() != "sg13g2_antennanp" or not inst.isPlaced():
            wrong.append(f"{port.getName()} has no placed sg13g2_antennanp {name}")
            continue
        net = inst.findITerm("A").getNet()
        if port.getNet() is None or net is None or net.getId() != port.getNet().getId():
            wrong.append(f"{name} is off {port.getName()}'s net")
            continue
        x, y = centre(inst)
        distance = math.hypot(x - (pin[0] + pin[2]) / 2, y - (pin[1] + pin[3]) / 2)
        if distance > DIODE_REACH:
            wrong.append(f"{name} {distance:.1f} um from its pin")
        farthest = max(farthest, (distance, port.getName()))
    stray = sorted(inst.getName() for inst in block.getInsts() if inst.getName().startswith("input_diode_")
                   and inst.getName() not in expected)
    wrong += [f"{name} has no input port" for name in stray]
    check(bool(ports) and not wrong, "input_diodes",
          f"{len(ports) - len([line for line in wrong if 'no placed' in line])} of {len(ports)} input ports with their diode"
          + (f", farthest {farthest[0]:.1f} um from its pin ({farthest[1]}, at most {DIODE_REACH:g})" if farthest[1] else "")
          + (f"; {len(wrong)} wrong: {wrong[:3]}" if wrong else ""))

    # SRAM DIODES
    # Every SRAM input pin, and every standard-cell input that an SRAM output drives, has a diode on its net
    # within the reach of the pin (specification, Antennas at the SRAMs).
    macro_pins, load_pins = [], []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.getIoType() == "INPUT":
                macro_pins.append(iterm)
            elif iterm.getIoType() == "OUTPUT":
                load_pins += [other for other in net.getITerms() if other.getIoType() == "INPUT"
                              and not other.getInst().getMaster().isBlock()
                              and other.getInst().getMaster().getName() != "sg13g2_antennanp"]
    sram_wrong, sram_far = [], {"SRAM input": (0.0, None), "load": (0.0, None)}
    for kind, pins in (("SRAM input", macro_pins), ("load", load_pins)):
        for iterm in pins:
            label = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            pin = um(iterm.getBBox())
            px, py = (pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2
            diodes = [centre(other.getInst()) for other in iterm.getNet().getITerms()
                      if other.getInst().getMaster().getName() == "sg13g2_antennanp" and other.getInst().isPlaced()]
            if not diodes:
                sram_wrong.append(f"{label} has no diode on its net")
                continue
            distance = min(math.hypot(x - px, y - py) for x, y in diodes)
            if distance > DIODE_REACH:
                sram_wrong.append(f"{label}'s nearest diode {distance:.1f} um away")
            sram_far[kind] = max(sram_far[kind], (distance, label))
    named = sum(inst.getName().startswith(("macro_diode_", "load_diode_")) for inst in block.getInsts())
    check(bool(macro_pins) and not sram_wrong, "sram_diodes",
          f"{len(macro_pins)} SRAM input pins and {len(load_pins)} loads of SRAM outputs, "
          f"{len(macro_pins) + len(load_pins) - len(sram_wrong)} with a diode within {DIODE_REACH:g} um "
          f"({named} macro_diode/load_diode cells); farthest "
          + ", ".join(f"{kind} {far[0]:.1f} um ({far[1]})" for kind, far in sram_far.items() if far[1])
          + (f"; {len(sram_wrong)} wrong: {sram_wrong[:3]}" if sram_wrong else ""))

    # DIODES AT INPUT PORTS' LOADS
    # Every standard-cell input on an input port's net has a diode on that net within the reach of its pin, the
    # port's own or one of its own (specification, Antennas at the block's edge).
    port_loads = []
    for port in ports:
        if port.getNet() is None:
            continue
        port_loads += [(port.getName(), iterm) for iterm in port.getNet().getITerms() if iterm.getIoType() == "INPUT"
                       and not iterm.getInst().getMaster().isBlock()
                       and iterm.getInst().getMaster().getName() != "sg13g2_antennanp"]
    load_wrong, load_far = [], (0.0, None)
    for port_name, iterm in port_loads:
        label = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} on {port_name}"
        pin = um(iterm.getBBox())
        px, py = (pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2
        diodes = [centre(other.getInst()) for other in iterm.getNet().getITerms()
                  if other.getInst().getMaster().getName() == "sg13g2_antennanp" and other.getInst().isPlaced()]
        if not diodes:
            load_wrong.append(f"{label} has no diode on its net")
            continue
        distance = min(math.hypot(x - px, y - py) for x, y in diodes)
        if distance > DIODE_REACH:
            load_wrong.append(f"{label}'s nearest diode {distance:.1f} um away")
        load_far = max(load_far, (distance, label))
    named = sum(inst.getName().startswith("port_diode_") for inst in block.getInsts())
    check(bool(port_loads) and not load_wrong, "port_load_diodes",
          f"{len(port_loads)} cell inputs on input ports' nets, {len(port_loads) - len(load_wrong)} with a diode "
          f"within {DIODE_REACH:g} um ({named} port_diode cells)"
          + (f"; farthest {load_far[0]:.1f} um ({load_far[1]})" if load_far[1] else "")
          + (f"; {len(load_wrong)} wrong: {load_wrong[:3]}" if load_wrong else ""))

    # DECOUPLING
    if decap_lacking:
        check(False, "decap", "no decap target: " + ", ".join(decap_lacking))
    else:
        decaps = [inst for inst in block.getInsts() if inst.getMaster().getName() in decap_pf]
        counts = collections.Counter(inst.getMaster().getName() for inst in decaps)
        capacitance = sum(count * decap_pf[master] for master, count in counts.items())
        least = target_pf - max(decap_pf.values())
        check(capacitance >= least, "decap",
              f"{capacitance:.1f} pF in " + ", ".join(f"{counts[master]} {master}" for master in decap_pf)
              + f" (target {target_pf:g} pF, at least {least:.2f})")
        if spare_lacking:
            print("FIGURE decap_spread: no row bands without the spare grid's settings")
        else:
            # Spread by row band of the spare grid
            by_band = collections.Counter()
            for inst in decaps:
                band = min(grid_rows - 1, max(0, int((centre(inst)[1] - core[1]) // pitch_y)))
                by_band[band] += decap_pf[inst.getMaster().getName()]
            bands = []
            for band in range(grid_rows):
                area = row_area([core[0], core[1] + band * pitch_y, core[2], core[1] + (band + 1) * pitch_y]) / 1e6
                density = f"{by_band[band] / area:.0f} pF/mm2" if area else "no rows"
                bands.append(f"r{band:02d} {by_band[band]:.1f} pF {density}")
            print("FIGURE decap_spread: by row band from the south, " + ", ".join(bands))

print(f"{len(failures)} failed: {', '.join(failures)}" if failures else "floorplan and scan targets met")
# openroad -python ends with status 1 on any SystemExit, so only a failure raises one.
if failures:
    sys.exit(1)
