#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path("/opt/pdk/ihp-sg13g2/libs.ref")
CELL_MODELS = [PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = PDK / "sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
BENCH = ROOT / "tb/switch_over_tb.sv"
MIN_PHASE_NS = 4.3
MIN_INSERTION_NS = 0.05  # an annotated mux path is never faster than this
STOPPED_CASES = 4


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd):
    with open(log, "w") as out:
        out.write(" ".join(str(word) for word in command) + "\n")
        out.flush()
        try:
            result = subprocess.run([str(word) for word in command], stdout=out, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"time-out after {timeout} s, see {log}")
    return result.returncode


# MODELS
# The cell models round every delay to their 10 ps precision, which is a quarter of the duty-cycle
# budget, so the gate-level runs use a copy at 1 ps.
def fine_cell_models(folder):
    copies = []
    for path in CELL_MODELS:
        if not path.is_file():
            raise CheckError(f"no model {path}")
        text, count = re.subn(r"`timescale\s+1ns\s*/\s*10ps", "`timescale 1ns/1ps", path.read_text())
        if count == 0 or re.search(r"`timescale\s+\S+\s*/\s*10ps", text):
            raise CheckError(f"{path}: timescale not changed to 1 ps")
        copy = folder / path.name
        copy.write_text(text)
        copies.append(copy)
    return copies


def sram_models(sources):
    names = set()
    for source in sources:
        names.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", Path(source).read_text(), re.M))
    files = [SRAM_MODELS / f"{name}.v" for name in sorted(names)] + [SRAM_MODELS / core for core in SRAM_CORES]
    for path in CELL_MODELS + files:
        if not path.is_file():
            raise CheckError(f"no model {path}")
    return files


# NETLIST
# The simulator finds an SDF instance with an escaped flat name only now and then, so every escaped
# instance name becomes a plain one (u_clock_mux.u_test_out is u_clock_mux_u_test_out), in the netlist
# here and in the SDF later. An instance and a net of one name are legal for the flow but not for the
# simulator, so such a net gets a suffix. Both changes go to a scratch copy.
# Each instance's connected pins are kept too: a spare cell has its inputs on one tie net and its output
# open, and the simulator matches a delay path by the net of its input pin, so the second input on the tie
# net gets "Unable to match ModPath". An arc into an open output (a spare's, a clock tree's dummy load's)
# delays nothing, so the SDF conversion leaves such arcs out and counts them; every other SDF message still
# fails the run (tests/cases/switch_over, bad_arc.sdf).
NAME = r"(\\\S+ |[A-Za-z_][\w$]*)"
KEYWORDS = ("module", "wire", "input", "output", "inout", "assign")


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def prepare_netlist(source, target):
    text = Path(source).read_text()
    wires = {m.group(2).strip() for m in re.finditer(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + NAME + r"\s*;", text, re.M)}
    header = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)" + NAME + r"(\s*\()", re.M)
    instances = [m.group(4).strip() for m in header.finditer(text) if m.group(2) not in KEYWORDS]
    used = set(wires) | {name for name in instances if not name.startswith("\\")}
    names = {}
    for name in instances:
        if name.startswith("\\"):
            new = plain(name[1:])
            while new in used:
                new += "_i"
            used.add(new)
            names[name] = new
    if names.get("\\u_clock_mux.u_test_out") != "u_clock_mux_u_test_out":
        raise CheckError(f"{source} has no instance u_clock_mux.u_test_out to probe")

    def rename(match):
        if match.group(2) in KEYWORDS:
            return match.group(0)
        name = match.group(4).strip()
        return match.group(1) + match.group(2) + match.group(3) + names.get(name, name) + " " + match.group(5).lstrip()

    connected = {}
    for match in header.finditer(text):
        if match.group(2) in KEYWORDS:
            continue
        end = text.find(");", match.end())
        body = text[match.end():end if end >= 0 else len(text)]
        connected[match.group(4).strip()] = {pin for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body) if net}
    text = header.sub(rename, text)
    plain_instances = {names.get(name, name) for name in instances}
    clashes = sorted(wires & plain_instances)
    for name in clashes:
        if name.startswith("\\"):
            pattern = re.escape(name + " ")
            renamed = name + "_net "
        else:
            pattern = r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])"
            renamed = name + "_net"
        text, connections = re.subn(r"(\.\w+\(\s*)" + pattern + r"(\s*\))", lambda m: m.group(1) + renamed + m.group(2), text)
        text, declarations = re.subn(r"(^\s*wire\s+)" + pattern + r"(\s*;)", lambda m: m.group(1) + renamed + m.group(2),
                                     text, flags=re.M)
        if declarations != 1 or len(re.findall(pattern, text)) != 1:
            raise CheckError(f"net {name} of {source} is used outside port connections")
    Path(target).write_text(text)
    return len(instances), names, clashes, connected


# SDF
# The simulator cannot annotate INTERCONNECT between escaped flat names, so every wire delay is
# added to the delay arcs of the cell that it drives, with the unateness of that arc from the liberty.
def arc_senses(liberty):
    senses = {}
    cell = pin = related = sense = kind = None

    def flush():
        if cell and pin and related:
            for one in related.split():
                key = (cell, one, pin)
                value = kind if kind in ("rising_edge", "falling_edge") else sense
                if key in senses and senses[key] != value:
                    value = "non_unate"
                senses[key] = value

    for line in Path(liberty).read_text().splitlines():
        match = re.match(r"\s*(cell|pin|timing)\s*\(\s*\"?([^\")]*)\"?\s*\)", line)
        if match:
            flush()
            related = sense = kind = None
            if match.group(1) == "cell":
                cell, pin = match.group(2), None
            elif match.group(1) == "pin":
                pin = match.group(2)
            continue
        match = re.match(r"\s*(related_pin|timing_sense|timing_type)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if match:
            if match.group(1) == "related_pin":
                related = match.group(2)
            elif match.group(1) == "timing_sense":
                sense = match.group(2).strip()
            else:
                kind = match.group(2).strip()
    flush()
    if not senses:
        raise CheckError(f"no timing arcs read from {liberty}")
    return senses


def pick(value, choice):
    if value.strip() == "":
        return None
    parts = value.split(":")
    if len(parts) == 1:
        return float(parts[0])
    numbers = [float(part) for part in parts if part.strip() != ""]
    if not numbers:
        return None
    return max(numbers) if choice == "max" else min(numbers)


def sdf_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(path):
    match = re.match(r"^(.*[^\\])\.([^.]+)$", path)
    if not match:
        return "", path
    return sdf_unescape(match.group(1)), match.group(2)


def convert_sdf(source, target, choice, senses, names, connected):
    wires = {}
    cells = []
    header = []
    current = None
    in_check = False
    skipped_conditions = 0
    lines = Path(source).read_text().splitlines()
    if not lines or not lines[0].startswith("(DELAYFILE"):
        raise CheckError(f"{source} is not an SDF file")
    triple = r"\(([^()]*)\)"
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text == "(CELL":
            current = {"type": None, "instance": None, "arcs": []}
            in_check = False
            continue
        if current is None:
            header.append(line)
            continue
        match = re.match(r"\(CELLTYPE \"([^\"]+)\"\)$", text)
        if match:
            current["type"] = match.group(1)
            continue
        match = re.match(r"\(INSTANCE\s*([^)]*)\)$", text)
        if match:
            current["instance"] = match.group(1).strip()
            continue
        match = re.match(r"\(INTERCONNECT (\S+) (\S+) " + triple + r"(?: " + triple + r")?\)$", text)
        if match:
            if current["instance"]:
                raise CheckError(f"{source}:{number}: INTERCONNECT inside a cell")
            rise = pick(match.group(3), choice)
            fall = rise if match.group(4) is None else pick(match.group(4), choice)
            wires[split_pin(match.group(2))] = (rise or 0.0, fall or 0.0)
            continue
        if text.startswith("(TIMINGCHECK"):
            in_check = True
            continue
        if in_check:
            if text == ")":
                in_check = False
            continue
        if text.startswith("(COND"):
            skipped_conditions += 1
            continue
        match = re.match(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) " + triple + r"(?: " + triple + r")?\)(\)?)$", text)
        if match:
            if match.group(5):
                continue  # the arc of a COND line
            rise = pick(match.group(3), choice)
            fall = rise if match.group(4) is None else pick(match.group(4), choice)
            current["arcs"].append((match.group(1), match.group(2), rise, fall))
            continue
        if text in ("(DELAY", "(ABSOLUTE"):
            continue
        if text == ")":
            cells.append(current)
            continue
        raise CheckError(f"{source}:{number}: unparsed line {text[:60]}")

    # The parse above keeps a cell at each closing line of its blocks, so keep the last copy.
    unique = {}
    for cell in cells:
        if cell["instance"]:
            unique[cell["instance"]] = cell
    folded = 0
    arc_pins = set()
    out = [re.sub(r"([-\d.]*:[-\d.]*:[-\d.]*)", lambda m: f"{pick(m.group(1), choice):.4f}", line)
           if re.match(r"\s*\((VOLTAGE|TEMPERATURE)", line) and ":" in line else line for line in header]
    macros = 0
    open_arcs = 0
    open_cells = 0
    for instance, cell in unique.items():
        if not cell["arcs"]:
            continue

        # The simulator's SDF reader takes no bus bits in IOPATH, and the SRAM models have no delay arcs.
        if any("[" in arc[0] + arc[1] for arc in cell["arcs"]):
            macros += 1
            continue
        pins = connected.get("\\" + sdf_unescape(instance), connected.get(instance))
        if pins is not None:
            kept = [arc for arc in cell["arcs"] if arc[1] in pins]
            open_arcs += len(cell["arcs"]) - len(kept)
            if not kept:
                open_cells += 1
                continue
            cell = dict(cell, arcs=kept)
        name = sdf_unescape(instance)
        escaped = "\\" + name
        out.append(" (CELL")
        out.append(f"  (CELLTYPE \"{cell['type']}\")")
        out.append(f"  (INSTANCE {names.get(escaped, instance)})")
        out.append("  (DELAY")
        out.append("   (ABSOLUTE")
        for input_pin, output_pin, rise, fall in cell["arcs"]:
            pin = re.sub(r"^\((posedge|negedge) (\S+)\)$", r"\2", input_pin)
            arc_pins.add((name, pin))
            wire = wires.get((name, pin))
            if wire and rise is not None and fall is not None:
                wire_rise, wire_fall = wire
                sense = senses.get((cell["type"], pin, output_pin), "non_unate")
                if sense == "positive_unate":
                    rise, fall = rise + wire_rise, fall + wire_fall
                elif sense == "negative_unate":
                    rise, fall = rise + wire_fall, fall + wire_rise
                elif sense == "rising_edge":
                    rise, fall = rise + wire_rise, fall + wire_rise
                elif sense == "falling_edge":
                    rise, fall = rise + wire_fall, fall + wire_fall
                else:
                    rise, fall = rise + max(wire), fall + max(wire)
                folded += 1
            rise_text = "" if rise is None else f"{rise:.4f}"
            fall_text = "" if fall is None else f"{fall:.4f}"
            out.append(f"    (IOPATH {input_pin} {output_pin} ({rise_text}) ({fall_text}))")
        out.append("   )")
        out.append("  )")
        out.append(" )")
    out.append(")")
    Path(target).write_text("\n".join(out) + "\n")
    on_arcs = sum(1 for key in wires if key in arc_pins)
    return {"cells": sum(1 for cell in unique.values() if cell["arcs"]) - macros - open_cells, "macros": macros,
            "open_arcs": open_arcs, "open_cells": open_cells, "wires": len(wires),
            "wires_on_arcs": on_arcs, "arcs_folded": folded, "conditions": skipped_conditions}


# LOG
def parse_log(log, switches, gate):
    text = Path(log).read_text(errors="replace")
    figures = {}
    patterns = {
        "switches": r"SWITCH_OVER switches a_to_b (\d+) b_to_a (\d+) stopped (\d+) returns (\d+)",
        "phases": r"SWITCH_OVER phases (\d+) shortest_high (\S+) shortest_low (\S+) short (\d+) unknown (\d+)",
        "periods": r"SWITCH_OVER source_periods (\d+)",
        "insertion": r"SWITCH_OVER insertion a_rise (\S+) (\S+) a_fall (\S+) (\S+) b_rise (\S+) (\S+) b_fall (\S+) (\S+)",
        "bins": r"SWITCH_OVER phase_bins a_to_b (\d+) b_to_a (\d+) of (\d+)",
    }
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    sdf_errors = re.findall(r"^.*SDF (?:ERROR|WARNING).*$", text, re.M)
    for key, pattern in patterns.items():
        match = re.search(pattern, text)
        if match:
            figures[key] = match.groups()
    problems = []
    if sdf_errors:
        not_found = sum(1 for line in sdf_errors if "find" in line and "scope" in line)
        problems.append(f"{len(sdf_errors)} SDF messages ({not_found} instances not found), first: {sdf_errors[0].strip()[:160]}")
    if gate and not re.search(r"^SDF \S+ annotated$", text, re.M):
        problems.append("no SDF annotation in the log")
    if failures:
        problems.append(f"{len(failures)} bench failures, first: {failures[0][:200]}")
    if not re.search(r"^BENCH PASS$", text, re.M) and not failures:
        problems.append("the bench gave no verdict")
    missing = [key for key in patterns if key not in figures]
    if missing:
        problems.append("no " + ", ".join(missing) + " line in the log")
        return figures, problems
    a_to_b, b_to_a, stopped, _ = (int(value) for value in figures["switches"])
    high, low = float(figures["phases"][1]), float(figures["phases"][2])
    if a_to_b < switches or b_to_a < switches:
        problems.append(f"{a_to_b} A-to-B and {b_to_a} B-to-A switches done, {switches} each way asked")
    if stopped != STOPPED_CASES:
        problems.append(f"{stopped} of {STOPPED_CASES} switches away from a stopped source done")
    if high < MIN_PHASE_NS or low < MIN_PHASE_NS:
        problems.append(f"shortest phase high {high:.4f} ns, low {low:.4f} ns, under {MIN_PHASE_NS} ns")
    if int(figures["phases"][4]) != 0:
        problems.append(f"core_clk unknown {figures['phases'][4]} times")
    insertion = [float(value) for value in figures["insertion"]]
    if gate and min(insertion) < MIN_INSERTION_NS:
        problems.append(f"pin to test-mux delay {min(insertion):.4f} ns, so the SDF did not reach the mux")
    return figures, problems


def summary(figures):
    a_to_b, b_to_a, stopped, returns = figures["switches"]
    _, high, low, _, _ = figures["phases"]
    insertion = [float(value) for value in figures["insertion"]]
    return (f"{a_to_b} A-to-B and {b_to_a} B-to-A switches, {stopped} from a stopped source (+{returns} returns), "
            f"shortest high {float(high):.3f} ns, low {float(low):.3f} ns, pin to mux "
            f"{min(insertion):.3f}..{max(insertion):.3f} ns, phase bins {figures['bins'][0]}/{figures['bins'][1]} "
            f"of {figures['bins'][2]}")


# RUNS
def rtl_run(args, out):
    folder = out / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    if args.mux_patch:
        mux = folder / "pna_clock_mux.sv"
        if run(["patch", "-s", "-o", mux, ROOT / "rtl/pna_clock_mux.sv", Path(args.mux_patch).resolve()],
               folder / "patch.log", 60, folder) != 0:
            raise CheckError(f"patch {args.mux_patch} does not apply, see {folder / 'patch.log'}")
        sources = [mux if source.name == "pna_clock_mux.sv" else source for source in sources]
    models = sram_models(sources)
    start = time.time()
    command = ["iverilog", "-g2012", "-s", "switch_over_tb", "-o", folder / "sim.vvp"] + CELL_MODELS + models + sources + [BENCH]
    if run(command, folder / "compile.log", 600, folder) != 0:
        raise CheckError(f"RTL compile failed, see {folder / 'compile.log'}")
    command = ["vvp", "-n", folder / "sim.vvp", f"+seed={args.seed}", f"+switches={args.switches}"]
    rc = run(command, folder / "sim.log", args.timeout, folder)
    figures, problems = parse_log(folder / "sim.log", args.switches, False)
    if rc != 0:
        problems.append(f"simulator exit code {rc}")
    return figures, problems, time.time() - start, ""


def gate_compile(args, out):
    folder = out / "gate"
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    instances, names, clashes, connected = prepare_netlist(args.netlist, netlist)
    models = sram_models([netlist])
    command = ["iverilog", "-g2012", "-gspecify", "-DGATE_LEVEL", "-s", "switch_over_tb", "-o", folder / "sim.vvp"]
    command += fine_cell_models(folder) + models + [netlist, BENCH]
    start = time.time()
    if run(command, folder / "compile.log", 1800, folder) != 0:
        raise CheckError(f"netlist compile failed, see {folder / 'compile.log'}")
    return instances, names, clashes, connected, time.time() - start


def gate_run(args, out, corner, sdf, choice, senses, compiled):
    folder = out / "gate"
    converted = folder / f"{corner}.sdf"
    instances, names, clashes, connected, compile_seconds = compiled.result()
    stats = convert_sdf(sdf, converted, choice, senses, names, connected)
    if stats["cells"] == 0:
        raise CheckError(f"{sdf} has no cell delays")
    start = time.time()
    log = folder / f"sim_{corner}.log"
    command = ["vvp", "-n", folder / "sim.vvp", f"+seed={args.seed}", f"+switches={args.switches}", f"+sdf={converted}"]
    rc = run(command, log, args.timeout, folder)
    figures, problems = parse_log(log, args.switches, True)
    if rc != 0:
        problems.append(f"simulator exit code {rc}")
    detail = (f"SDF {stats['cells']} of {instances} instances annotated ({choice} of each triple), "
              f"{stats['macros']} SRAM macros left out, {stats['open_arcs']} arcs into open outputs left out "
              f"({stats['open_cells']} cells with no other arc), "
              f"{stats['arcs_folded']} wire delays added to arcs, {stats['wires'] - stats['wires_on_arcs']} wires "
              f"end on pins without delay arcs, {len(clashes)} nets renamed")
    return figures, problems, time.time() - start, detail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--netlist")
    parser.add_argument("--sdf-slow")
    parser.add_argument("--sdf-fast")
    parser.add_argument("--mux-patch")
    parser.add_argument("--switches", type=int, default=50)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--out", default=str(ROOT / "build/sim_switch"))
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    runs = []
    if args.rtl:
        runs.append("rtl")
    if args.netlist or args.sdf_slow or args.sdf_fast:
        runs += ["gate-slow", "gate-fast"]
    if not runs:
        print("FAIL switch-over: nothing to run (give --rtl and/or --netlist, --sdf-slow, --sdf-fast)")
        return 1

    failed = False
    for tool in ("iverilog", "vvp", "patch"):
        if shutil.which(tool) is None:
            print(f"FAIL switch-over: {tool} not found")
            failed = True
    if "gate-slow" in runs:
        for option, value in (("--netlist", args.netlist), ("--sdf-slow", args.sdf_slow), ("--sdf-fast", args.sdf_fast)):
            if not value or not Path(value).is_file():
                print(f"FAIL switch-over: {option} {value} is not a file")
                failed = True
    if failed:
        return 1

    # The RTL, the netlist compile and the two corners use at most three cores at a time.
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        if "rtl" in runs:
            jobs["rtl"] = pool.submit(rtl_run, args, out)
        if "gate-slow" in runs:
            compiled = pool.submit(gate_compile, args, out)
            senses = arc_senses(LIBERTY)
            jobs["gate-slow"] = pool.submit(gate_run, args, out, "slow", args.sdf_slow, "max", senses, compiled)
            jobs["gate-fast"] = pool.submit(gate_run, args, out, "fast", args.sdf_fast, "min", senses, compiled)
        for name in runs:
            try:
                figures, problems, seconds, detail = jobs[name].result()
            except CheckError as error:
                print(f"FAIL switch-over {name}: {error}")
                failed = True
                continue
            except Exception as error:
                print(f"FAIL switch-over {name}: {type(error).__name__}: {error}")
                failed = True
                continue
            note = f", {detail}" if detail else ""
            if problems:
                figure_text = f" ({summary(figures)})" if len(figures) == 5 else ""
                print(f"FAIL switch-over {name}: {'; '.join(problems)}{figure_text}, {seconds:.0f} s")
                failed = True
            else:
                print(f"PASS switch-over {name}: {summary(figures)}, {seconds:.0f} s{note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
