#!/usr/bin/env python3
"""Threshold-voltage mix of the placed standard cells, from a stage's DEF.

usage: vt_mix.py DEF [LIMIT_PCT]

Fill, decaps, taps and macros are left out. Exits 1 when SLVT cells exceed the limit (35% by default).
"""
import collections
import sys

import layout

path = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 35.0
cells = layout.kit_cells()
design = layout.Layout(path)

counts = collections.Counter()
left_out = collections.Counter()
for name, (master, *_) in design.components.items():
    if master not in cells:
        layout.fail(f"{name}: master {master} is in no LEF")
    kind = cells[master]["class"]
    if kind.startswith("BLOCK"):
        left_out["macros"] += 1
    elif kind in ("CORE SPACER", "CORE WELLTAP"):
        left_out["fill and taps"] += 1
    else:
        found = layout.flavour(master)
        if not found:
            layout.fail(f"{name}: no threshold flavour in {master}")
        counts[found] += 1

total = sum(counts.values())
if total == 0:
    layout.fail(f"{path}: no standard cells")
for found, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"{label:5} {counts[found]:7d}  {100.0 * counts[found] / total:5.1f}%")
print(f"cells {total:7d}  ({left_out['fill and taps']} fill and taps, {left_out['macros']} macros left out)")
share = 100.0 * counts["SL"] / total
ok = share <= limit
print(f"{'ok  ' if ok else 'MISS'} vt_mix: SLVT {share:.1f}% of placed cells (at most {limit:g}%)")
sys.exit(0 if ok else 1)
