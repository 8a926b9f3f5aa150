#!/usr/bin/env python3
"""Print the simulator file list of the scan bench: the bench, a netlist of cfr, the cell models and the
project's macro models.

usage: files.py NETLIST CELLS
"""
import glob
import os
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
netlist, cells = sys.argv[1:]
for path in (netlist, cells):
    if not os.path.exists(path):
        sys.exit(f"missing {path}")
macros = sorted(glob.glob("models/*.v"))
if len(macros) != 4:
    sys.exit(f"expected four macro models in models/, found {len(macros)}")
print(os.path.join(os.path.dirname(sys.argv[0]), "cfr_scan_tb.sv"))
print(netlist)
print(cells)
print("\n".join(macros))
