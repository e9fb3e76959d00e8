#!/usr/bin/env python3
"""Fails unless every mode's check ran to its end with no CHECK FAIL line, and each endpoint is timed in some mode."""

import re
import sys

text = "".join(open(name).read() for name in sys.argv[1:])
failed = re.findall(r"^CHECK FAIL .*$", text, re.M)
done = re.findall(r"^CHECKS DONE (\S+) (\d+)$", text, re.M)
passed = len(re.findall(r"^CHECK PASS ", text, re.M))
for line in failed:
    print(line)

# ENDPOINTS
# An endpoint is unconstrained when none of the sign-off modes times it.
by_mode = {}
for mode, pin in re.findall(r"^UNCONSTRAINED (\S+) (\S+)$", text, re.M):
    by_mode.setdefault(mode, set()).add(pin)
signed = ["func_a", "func_b", "scan_shift"]
untimed = set.intersection(*(by_mode.get(mode, set()) for mode in signed))
if untimed:
    failed.append("endpoints")
    print(f"CHECK FAIL endpoints: {len(untimed)} timed in no mode: {', '.join(sorted(untimed)[:10])}")
else:
    passed += 1
    print("CHECK PASS endpoints: every endpoint is timed in some mode")
modes = {mode for mode, _ in done}
expected = {"func_a", "func_b", "scan_shift", "flow"}
if modes != expected:
    print(f"checks did not finish for {sorted(expected - modes)}")
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed or modes != expected else 0)
