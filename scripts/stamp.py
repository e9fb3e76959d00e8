#!/usr/bin/env python3
"""Writes the content hash of a stage's input files and settings to STAMP, touching it only when the hash changes.

Usage: stamp.py STAMP STAGE FILE...  A setting given on make's command line counts for the stages that the
flow's variables.yaml names for it, and for every stage when it names none.
"""

import hashlib
import os
import shlex
import sys

import yaml

stamp, stage, *files = sys.argv[1:]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
with open(os.path.join(flow_home, "scripts", "variables.yaml")) as source:
    known = yaml.safe_load(source)

settings = [flow_home]
for word in shlex.split(os.environ.get("STAMP_SETTINGS", "")):
    name = word.split("=", 1)[0]
    if name in ("WORK", "STAGE", "MODE", "ODB", "SPEF", "NETLIST", "SDF_SLOW", "SDF_FAST", "REPORTS",
                "SIGNOFF_CORES", "SIGNOFF_FLAGS", "HANDOFF_JOBS", "HANDOFF_THREADS", "GDS", "ANTENNA_THREADS"):
        continue  # where results go, what a report or a check looks at, how it is judged, or how many run at once
    stages = (known.get(name) or {}).get("stages") or [stage]
    if stage in stages or "All stages" in stages:
        settings.append(word)

digest = hashlib.sha256("\n".join(sorted(settings)).encode())
for name in sorted(set(files)):
    digest.update(name.encode() + b"\0")
    content = hashlib.sha256()
    with open(name, "rb") as source:
        for block in iter(lambda: source.read(1 << 24), b""):
            content.update(block)
    digest.update(content.digest())
value = digest.hexdigest() + "\n"

try:
    with open(stamp) as old:
        if old.read() == value:
            sys.exit(0)
except FileNotFoundError:
    pass
os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
with open(stamp, "w") as new:
    new.write(value)
print(f"{stamp}: inputs changed")
