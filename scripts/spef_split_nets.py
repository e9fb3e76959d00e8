#!/usr/bin/env python3
"""Nets whose extracted RC network falls apart: pins of one net on more than one connected group of resistors.

Usage: spef_split_nets.py SPEF [--out FILE]  Prints each such net with its groups of pins, writes their names one
a line to FILE (empty when there is none), and reports the count. A net that the extraction split reads, in STA,
as partly unconnected: its sinks beyond the first group get no wire delay. The routed repair writes such nets'
wires again in another order (flow/eco.sh, scripts/reorder_wires.py; runs/layout_1_1.rst, split-1 and split-2).

Exit status 0 whatever the count; 2 when the SPEF cannot be read in full (no D_NET, a D_NET without its END, an
unparsed line in a section that this reads).
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("--out")
arguments = parser.parse_args()


def fail(message):
    print(f"spef_split_nets: {message}", file=sys.stderr)
    sys.exit(2)


names = {}
nets = []
section = None
current = None
with open(arguments.spef) as spef:
    for number, line in enumerate(spef, 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if text.startswith("*NAME_MAP"):
            section = "map"
            continue
        if text.startswith("*D_NET"):
            if current is not None:
                fail(f"line {number}: D_NET inside the D_NET of {current['name']}")
            parts = text.split()
            if len(parts) < 2:
                fail(f"line {number}: unparsed D_NET line")
            current = {"name": parts[1], "pins": [], "resistors": []}
            section = "net"
            continue
        if section == "map":
            match = re.fullmatch(r"\*(\d+)\s+(\S+)", text)
            if match:
                names["*" + match.group(1)] = match.group(2)
                continue
            section = None
        if current is None:
            continue
        if text.startswith("*CONN"):
            section = "conn"
        elif text.startswith("*CAP"):
            section = "cap"
        elif text.startswith("*RES"):
            section = "res"
        elif text.startswith("*END"):
            nets.append(current)
            current = None
            section = None
        elif section == "conn":
            parts = text.split()
            if parts[0] in ("*I", "*P") and len(parts) >= 3:
                current["pins"].append(parts[1])
            elif parts[0] not in ("*N",):
                fail(f"line {number}: unparsed CONN line: {text}")
        elif section == "res":
            parts = text.split()
            if len(parts) < 4:
                fail(f"line {number}: unparsed RES line: {text}")
            current["resistors"].append((parts[1], parts[2]))
if current is not None:
    fail(f"the D_NET of {current['name']} has no END")
if not nets:
    fail("no D_NET in the SPEF")


def display(name):
    head, _, tail = name.partition(":")
    head = names.get(head, head)
    return f"{head}:{tail}" if tail else head


split = []
for net in nets:
    if len(net["pins"]) < 2:
        continue
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for one, other in net["resistors"]:
        parent[find(one)] = find(other)
    groups = {}
    for pin in net["pins"]:
        groups.setdefault(find(pin), []).append(pin)
    if len(groups) > 1:
        split.append(display(net["name"]))
        print(f"split {display(net['name'])}: {len(groups)} groups: "
              + " | ".join(" ".join(display(pin) for pin in group) for group in groups.values()))
if arguments.out:
    with open(arguments.out, "w") as out:
        out.writelines(name + "\n" for name in split)
print(f"spef_split_nets: {len(split)} of {len(nets)} nets split")
