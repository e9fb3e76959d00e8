#!/usr/bin/env python3
"""Cell count and area by unit of cowlitz_pna, from yosys 'stat -json' of a hierarchical synthesis."""

import json
import re
import sys

stat = {name.lstrip("\\"): module for name, module in json.load(open(sys.argv[1]))["modules"].items()}
top = next(name for name in stat if name.lstrip("\\") == "cowlitz_pna")
SKIPPED = re.compile(r"sg13g2_(buf_\d+|tie(hi|lo))$")


def totals(module):
    """Logic cells (buffers and ties aside), flops and area of a module with all below it."""
    cells = flops = 0
    area = stat[module].get("area", 0.0)
    for kind, count in stat[module]["num_cells_by_type"].items():
        if kind in stat:
            below = totals(kind)
            cells, flops, area = cells + count * below[0], flops + count * below[1], area + count * below[2]
        elif not SKIPPED.match(kind) and not kind.startswith("RM_IHPSG13"):
            cells += count
            flops += count if kind.startswith("sg13g2_dfrbp") else 0
    return cells, flops, area


rows = []
for kind, count in sorted(stat[top]["num_cells_by_type"].items()):
    if kind in stat:
        cells, flops, area = totals(kind)
        plain = kind.lstrip("\\")
        unit = plain.split("$cowlitz_pna.")[-1] if "$cowlitz_pna." in plain else plain
        rows.append((unit, re.sub(r"\$.*", "", plain), count, cells * count, flops * count))
own = sum(count for kind, count in stat[top]["num_cells_by_type"].items()
          if kind not in stat and not SKIPPED.match(kind) and not kind.startswith("RM_IHPSG13"))
print(f"{'unit':24} {'module':22} {'logic cells':>11} {'flops':>7}")
for unit, module, count, cells, flops in sorted(rows, key=lambda row: -row[3]):
    print(f"{unit:24} {module:22} {cells:11d} {flops:7d}")
total = totals(top)
print(f"{'(top level)':24} {'':22} {own:11d}")
print(f"{'total':24} {'':22} {total[0]:11d} {total[1]:7d}")
