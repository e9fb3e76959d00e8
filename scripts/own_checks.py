#!/usr/bin/env python3
"""Runs the project's own sign-off checks as make targets and holds their verdicts to signoff/pending.

Usage: own_checks.py SUMMARY NAME=TARGET...  A check fails when its target exits non-zero or runs past its
time limit. A failing check must stand in signoff/pending as own:NAME, and a row whose check passes must go.
The first check runs beside the others, which run one after another: it is the longest (the GDS antenna
check, about 50 minutes), and the others share no files with it.
"""

import concurrent.futures
import os
import subprocess
import sys
import time

LIMIT_S = 4 * 3600

summary_file, *pairs = sys.argv[1:]
if not pairs:
    sys.exit("own_checks: no checks given")

pending = {}
if os.path.exists("signoff/pending"):
    with open("signoff/pending") as source:
        for line in source:
            words = line.split(None, 1)
            if words and words[0].startswith("own:"):
                pending[words[0][4:]] = words[1].strip() if len(words) > 1 else ""

def run_check(pair):
    name, _, target = pair.partition("=")
    start = time.time()
    log_name = os.path.join(os.path.dirname(summary_file), f"{name}.log")
    with open(log_name, "w") as log:
        try:
            code = subprocess.run(["make", "--no-print-directory", target], stdout=log, stderr=subprocess.STDOUT,
                                  timeout=LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    passed = code == 0
    with open(log_name) as log:
        verdicts = [line.rstrip() for line in log if line.startswith(("PASS ", "FAIL "))]
    return (name, target, passed, code, round(time.time() - start), verdicts)


for pair in pairs:
    if not pair.partition("=")[2]:
        sys.exit(f"own_checks: '{pair}' is not NAME=TARGET")
with concurrent.futures.ThreadPoolExecutor(max_workers=1) as beside:
    first = beside.submit(run_check, pairs[0])
    rest = [run_check(pair) for pair in pairs[1:]]
    rows = [first.result()] + rest

failures = 0
lines = []
for name, target, passed, code, seconds, verdicts in rows:
    if passed and name in pending:
        state = "FAIL (passes, but signoff/pending still lists it)"
        failures += 1
    elif passed:
        state = "PASS"
    elif name in pending:
        state = f"OPEN (exit {code}; pending: {pending[name]})"
    else:
        state = f"FAIL (exit {code})"
        failures += 1
    lines.append(f"{name:16s} make {target:16s} {seconds:6d} s  {state}")
    lines.extend(f"    {verdict}" for verdict in verdicts)
for name in sorted(set(pending) - {row[0] for row in rows}):
    lines.append(f"{name:16s} listed in signoff/pending but not run")
    failures += 1
lines.append(f"OWN CHECKS {'FAIL' if failures else 'PASS'}: {len(rows)} run, {failures} failing")
with open(summary_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
