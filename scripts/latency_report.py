#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import subprocess
import sys

MODES = {"func_a": "smp_a", "func_b": "smp_b", "scan_shift": "scan_clk"}
APB_SOURCE = {"func_a": "pclk", "func_b": "pclk", "scan_shift": "scan_clk"}
CORNERS = ("slow", "fast")

# LIMITS AT THE SLOW CORNER
INSERTION = 2.7
SKEW = 0.6
A_TO_B = 0.15
SRAM_LEAD = 0.3

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

parser = argparse.ArgumentParser(description="Clock latency report of core_clk and the APB clock in every mode.")
parser.add_argument("--work", required=True, help="folder of the session logs")
parser.add_argument("--odb", help="database to measure; without it the logs already in --work are read")
parser.add_argument("--spef", default="", help="parasitics, with {corner} for a file of each corner; without it they are "
                    "estimated from placement")
parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
args = parser.parse_args()

failures = []


def verdict(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


# SESSIONS
# One corner a session, so that report_arrival needs no scene.
exits = {}
if args.odb:
    os.makedirs(args.work, exist_ok=True)
    for mode in MODES:
        for corner in CORNERS:
            log = os.path.join(args.work, f"{mode}_{corner}.log")
            env = dict(os.environ, LATENCY_ODB=os.path.abspath(args.odb), LATENCY_SPEF=os.path.abspath(args.spef.format(corner=corner)) if args.spef else "",
                       LATENCY_MODE=mode, LATENCY_CORNER=corner, COWLITZ_ROOT=ROOT,
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
            command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", "-threads", "4",
                       os.path.join(ROOT, "scripts", "latency_report.tcl")]
            with open(log, "w") as out:
                try:
                    exits[mode, corner] = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT,
                                                         timeout=args.timeout).returncode
                except (OSError, subprocess.TimeoutExpired) as error:
                    exits[mode, corner] = str(error)

# LOGS
latency = {}      # (mode, corner) -> {(domain, kind, pin): seconds}
parasitics = set()
for mode in MODES:
    for corner in CORNERS:
        log = os.path.join(args.work, f"{mode}_{corner}.log")
        if not os.path.exists(log):
            verdict(False, f"session_{mode}_{corner}", f"no log {log}")
            continue
        text = open(log, errors="replace").read()
        sinks = {}
        for line in text.splitlines():
            if line.startswith("SINK "):
                fields = line.split()
                if len(fields) != 8 or fields[1:3] != [mode, corner]:
                    verdict(False, f"parse_{mode}_{corner}", f"unexpected line: {line}")
                    continue
                sinks[fields[3], fields[4], fields[5]] = float(fields[7])
            elif line.startswith("PARASITICS "):
                parasitics.add(line.split(None, 1)[1])
        unparsed = re.findall(r"^UNPARSED .*$", text, re.M)
        other = re.findall(r"^OTHER \S+ \S+ \S+ other (\S+)", text, re.M)
        latches = re.findall(r"^OTHER \S+ \S+ \S+ latch (\S+)", text, re.M)
        done = re.search(rf"^LATENCY DONE {mode} {corner} (\d+)$", text, re.M)
        status = exits.get((mode, corner), 0)
        problems = []
        if status != 0:
            problems.append(f"openroad ended with {status}")
        if not done:
            problems.append("the session did not finish")
        if unparsed:
            problems.append(f"{len(unparsed)} arrivals unparsed, first: {unparsed[0]}")
        if other:
            problems.append(f"{len(other)} clock pins of unknown kind: {', '.join(other[:5])}")
        for domain, kind in (("core", "flop"), ("core", "sram"), ("apb", "flop")):
            if not any(key[:2] == (domain, kind) for key in sinks):
                problems.append(f"no {domain} {kind} sinks")
        verdict(not problems, f"session_{mode}_{corner}", "; ".join(problems) or
                f"{len(sinks)} sinks timed" + (f", {len(latches)} lockup latches left out" if latches else ""))
        if not problems:
            latency[mode, corner] = sinks


def group(sinks, domain, kind=None):
    return {key[2]: value for key, value in sinks.items() if key[0] == domain and (kind is None or key[1] == kind)}


# TABLES
print()
print(f"Parasitics: {', '.join(sorted(parasitics)) or 'unknown'}. Each sink's latency is its late rising arrival from the")
print("clock source pin with the derates taken off. Times in ns.")
for mode, source in MODES.items():
    print()
    print(f"{mode}: core_clk tree from {source}, APB clock tree from {APB_SOURCE[mode]}")
    print(f"  {'sinks':<12} {'count':>6} {'slow min':>9} {'slow max':>9} {'fast min':>9} {'fast max':>9}")
    for label, domain, kind in (("core flops", "core", "flop"), ("core SRAMs", "core", "sram"),
                                ("core all", "core", None), ("APB flops", "apb", "flop")):
        cells = []
        count = ""
        for corner in CORNERS:
            values = list(group(latency[mode, corner], domain, kind).values()) if (mode, corner) in latency else []
            count = count or len(values)
            cells += [f"{min(values):9.3f}", f"{max(values):9.3f}"] if values else [f"{'-':>9}"] * 2
        print(f"  {label:<12} {count or 0:>6} {' '.join(cells)}")
print()

# CHECKS
for mode, source in MODES.items():
    if (mode, "slow") not in latency:
        verdict(False, f"insertion_{mode}", "no slow-corner measurement")
        continue
    core = group(latency[mode, "slow"], "core")
    latest = max(core, key=core.get)
    earliest = min(core, key=core.get)
    detail = f"{core[latest]:.3f} ns from {source} to {latest} (at most {INSERTION:g})"
    if source.startswith("smp_"):
        verdict(core[latest] <= INSERTION, f"insertion_{mode}", detail)
    else:
        # The cap runs from a sample-clock pin, and in shift the test mux passes only scan_clk.
        print(f"INFO insertion_{mode}: {detail}")
    skew = core[latest] - core[earliest]
    verdict(skew <= SKEW, f"skew_{mode}", f"{skew:.3f} ns over {len(core)} core_clk sinks, {earliest} earliest (at most {SKEW:g})")

    flops = group(latency[mode, "slow"], "core", "flop")
    srams = group(latency[mode, "slow"], "core", "sram")
    mean = statistics.fmean(flops.values())
    lead = {pin: mean - value for pin, value in srams.items()}
    first = max(lead, key=lead.get)
    verdict(lead[first] <= SRAM_LEAD, f"sram_lead_{mode}",
            f"SRAM clock pins {min(lead.values()):.3f} to {lead[first]:.3f} ns ahead of the flops' mean {mean:.3f} ns, "
            f"most at {first} (at most {SRAM_LEAD:g})")

for corner in CORNERS:
    if ("func_a", corner) not in latency or ("func_b", corner) not in latency:
        if corner == "slow":
            verdict(False, "a_to_b", "mode A or B was not measured")
        continue
    side_a = group(latency["func_a", corner], "core")
    side_b = group(latency["func_b", corner], "core")
    unmatched = sorted(set(side_a) ^ set(side_b))
    shared = set(side_a) & set(side_b)
    difference = {pin: abs(side_a[pin] - side_b[pin]) for pin in sorted(shared)}
    worst = max(difference, key=difference.get) if difference else None
    detail = (f"{difference[worst] * 1000:.0f} ps at {worst} ({side_a[worst]:.3f} in A, {side_b[worst]:.3f} in B)"
              if worst else "no sink in both modes")
    if corner == "slow":
        verdict(worst is not None and difference[worst] <= A_TO_B and not unmatched, "a_to_b",
                detail + (f"; {len(unmatched)} sinks in one mode only: {', '.join(unmatched[:3])}" if unmatched else "")
                + f" (at most {A_TO_B * 1000:.0f})")
    else:
        print(f"INFO a_to_b_{corner}: {detail}")

print(f"{len(failures)} failed: {', '.join(failures)}" if failures else "clock latency targets met")
sys.exit(1 if failures else 0)
