#!/usr/bin/env python3
"""Sign-off's per-instance power summed by group: spare field, hold buffers and clock-tree cells.

Usage: power_groups.py INSTANCES_TSV   (sign-off's power/instances.tsv)
"""

import sys

groups = {"spare field": 0.0, "hold buffers": 0.0, "clock-tree cells": 0.0}
counts = dict.fromkeys(groups, 0)
with open(sys.argv[1]) as table:
    header = next(table).rstrip("\n").split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        sys.exit(f"unexpected header: {header}")
    for line in table:
        name, _, *_, total = line.rstrip("\n").split("\t")
        if name.startswith("spare_"):
            group = "spare field"
        elif name.startswith("hold"):
            group = "hold buffers"
        elif name.startswith(("clkbuf", "clkload", "sram_clock_buffer")):
            group = "clock-tree cells"
        else:
            continue
        groups[group] += float(total)
        counts[group] += 1
for group, watts in groups.items():
    print(f"{group:18s} {watts * 1e3:8.4f} mW  {counts[group]:6d} cells")
