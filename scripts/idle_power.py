#!/usr/bin/env python3
"""Idle standard-cell power as a share of the workload's, from the power analysis of the two windows.

usage: idle_power.py IDLE_POWER.txt WORKLOAD_POWER.txt [LIMIT_PCT]

Standard-cell power is the sum of the sequential, combinational and clock groups; macros and pads are
left out. Exits 1 when idle power exceeds the limit (15% by default) of the workload's.
"""
import os
import re
import sys

import layout

idle_path, workload_path = sys.argv[1:3]
limit = float(sys.argv[3]) if len(sys.argv) > 3 else 15.0


def read(path):
    if not os.path.exists(path):
        layout.fail(f"missing power report {path}")
    text = open(path).read()
    header = dict(line.split(" ", 1) for line in text.splitlines()[:4] if " " in line)
    groups = {}
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        found = re.search(rf"^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            layout.fail(f"{path}: no group {name}")
        groups[name] = {"total": float(found.group(4))}
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        layout.fail(f"{path}: no activity annotation counts")
    share = int(annotated.group(1)) / (int(annotated.group(1)) + int(unannotated.group(1)))
    # the same share of pins with activity of their own that sign-off asks of its power check
    if share < 0.95:
        layout.fail(f"{path}: only {100 * share:.1f}% of pins have activity from the run")
    cells = sum(groups[name]["total"] for name in ("Sequential", "Combinational", "Clock")) * 1e3
    macros = groups["Macro"]["total"] * 1e3
    header["pins"] = f"{100 * share:.2f}%"
    return header, groups, cells, macros


idle_header, idle, idle_cells, idle_macros = read(idle_path)
work_header, work, work_cells, work_macros = read(workload_path)
if idle_header.get("stage") != work_header.get("stage") or idle_header.get("parasitics") != work_header.get("parasitics"):
    layout.fail("the two reports come from different stages or parasitics")
if work_cells <= 0:
    layout.fail("no workload power")
print(f"stage {idle_header['stage']}, TT 0.70 V 25 C, clocks {idle_header.get('clocks', '?')}, parasitics {idle_header['parasitics']}, "
      f"pins with activity {idle_header['pins']} idle and {work_header['pins']} workload")
print(f"{'window':10} {'sequential':>11} {'combinational':>14} {'clock':>8} {'cells':>8} {'macros':>8}  (mW)")
for name, groups, cells, macros in (("idle", idle, idle_cells, idle_macros), ("workload", work, work_cells, work_macros)):
    print(f"{name:10} {groups['Sequential']['total'] * 1e3:11.3f} {groups['Combinational']['total'] * 1e3:14.3f} "
          f"{groups['Clock']['total'] * 1e3:8.3f} {cells:8.3f} {macros:8.3f}")
share = 100.0 * idle_cells / work_cells
print(f"info with macros: idle {idle_cells + idle_macros:.3f} mW, {100.0 * (idle_cells + idle_macros) / (work_cells + work_macros):.1f}% of the workload")
ok = share <= limit
print(f"{'ok  ' if ok else 'MISS'} idle_power: standard cells {share:.1f}% of the workload (at most {limit:g}%)")
sys.exit(0 if ok else 1)
