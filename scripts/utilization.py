#!/usr/bin/env python3
"""Utilization of a stage's layout: standard cells, taps and macros over the core, from its DEF.

usage: utilization.py DEF [START]

Fill and decaps are left out. The figure is printed against the floorplan's start (0.63). Exits 1 when
an instance is unplaced, a cell lies outside the core, or the figure is below the start, which only a
layout that lost cells or a core larger than the floorplan's can give.
"""
import sys

import layout

path = sys.argv[1]
start = float(sys.argv[2]) if len(sys.argv) > 2 else 0.63
cells = layout.kit_cells()
design = layout.Layout(path)
x0, y0, x1, y1 = design.core(cells)
core_area = (x1 - x0) * (y1 - y0)

areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
outside = []
for name, (master, x, y, _) in design.components.items():
    if master not in cells:
        layout.fail(f"{name}: master {master} is in no LEF")
    width, height = cells[master]["size"]
    kind = cells[master]["class"]
    group = "macros" if kind.startswith("BLOCK") else "taps" if kind == "CORE WELLTAP" else "fill" if kind == "CORE SPACER" else "cells"
    areas[group] += width * height
    if x is not None and (x < x0 - 1e-3 or y < y0 - 1e-3 or x + width > x1 + 1e-3 or y + height > y1 + 1e-3):
        outside.append(name)

used = areas["cells"] + areas["taps"] + areas["macros"]
utilization = used / core_area
print(f"core {x1 - x0:.3f} x {y1 - y0:.3f} um ({core_area:,.0f} um2)")
print(f"cells {areas['cells']:,.0f} um2, taps {areas['taps']:,.0f} um2, macros {areas['macros']:,.0f} um2, "
      f"fill and decaps {areas['fill']:,.0f} um2 (left out)")
misses = []
if design.unplaced:
    misses.append(f"{len(design.unplaced)} unplaced, {design.unplaced[0]} first")
if outside:
    misses.append(f"{len(outside)} outside the core, {outside[0]} first")
if utilization < start - 0.005:
    misses.append(f"below the floorplan's start")
print(f"{'ok  ' if not misses else 'MISS'} utilization: {100 * utilization:.1f}% against the start of {100 * start:.0f}% "
      f"({100 * (utilization - start):+.1f} points){'; ' + '; '.join(misses) if misses else ''}")
sys.exit(1 if misses else 0)
