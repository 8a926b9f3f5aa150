#!/usr/bin/env python3
"""Cells, flops and cell area of a flat netlist by unit, from instance names and the kit's LEF sizes."""
import glob
import os
import re
import sys

UNITS = [
    ("u_lane[0]", r"(^|\.)u_lane\[0\]\."),
    ("u_lane[1]", r"(^|\.)u_lane\[1\]\."),
    ("u_seq", r"^u_seq\."),
    ("u_macs.u_coef_rf", r"^u_macs\.u_coef_rf\."),
    ("u_macs", r"^u_macs\."),
    ("u_budget", r"^u_budget\."),
    ("u_coef", r"^u_coef\."),
    ("u_csr", r"^u_csr\."),
    ("u_status", r"^u_status\."),
    ("resets and gates", r"^u_(rst|cg)_"),
    ("top", r""),
]

sizes = {}
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
for name in glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_*.lef"):
    master = None
    for line in open(name):
        found = re.match(r"\s*MACRO (\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE (\S+) BY (\S+)", line)
        if found and master:
            sizes[master] = float(found.group(1)) * float(found.group(2))

counts = {unit: [0, 0, 0.0] for unit, _ in UNITS}
macros = 0
for line in open(sys.argv[1]):
    found = re.match(r"\s*(\w+) +(\\\S+|\w+) *\($", line)
    if not found:
        continue
    master, name = found.group(1), found.group(2).lstrip("\\")
    if master not in sizes:
        macros += 1
        continue
    unit = next(unit for unit, pattern in UNITS if re.search(pattern, name))
    counts[unit][0] += 1
    counts[unit][1] += bool(re.match(r"(DFF|SDF|ICG|DLL|DHL)", master))
    counts[unit][2] += sizes[master]

print(f"{'unit':<20} {'cells':>8} {'seq':>7} {'area_um2':>10}")
for unit, (cells, flops, area) in counts.items():
    print(f"{unit:<20} {cells:>8} {flops:>7} {area:>10.1f}")
total = [sum(values) for values in zip(*counts.values())]
print(f"{'total':<20} {total[0]:>8} {total[1]:>7} {total[2]:>10.1f}")
print(f"macros {macros}")
