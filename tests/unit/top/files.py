#!/usr/bin/env python3
"""Print a simulator file list for a bench of the top: the design's files from design.json, the kit's
cell models that the RTL instantiates, then the bench files given on the command line.

usage: files.py [--design FILE] [--replace DIR] [--own-cells] BENCH.sv ...
--design FILE reads another design description, such as the ECO's, in place of design.json.
--replace DIR puts DIR/NAME in place of every design file of the same NAME (a changed copy under test).
--own-cells takes the behavioural cell models beside this script in place of the kit's, for two-state
simulators, in which the kit's sequential primitives race.
"""
import glob
import json
import os
import sys

arguments = sys.argv[1:]
design_file = "design.json"
if arguments[:1] == ["--design"]:
    design_file = arguments[1]
    arguments = arguments[2:]
replace = None
if arguments[:1] == ["--replace"]:
    replace = arguments[1]
    arguments = arguments[2:]
own_cells = "--own-cells" in arguments
arguments = [name for name in arguments if name != "--own-cells"]

design = json.load(open(design_file))
files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"{design_file} names {pattern}, which matches no file")
    files += matches
rtl_folder = os.path.dirname(next(name for name in files if name.endswith("/cfr.v") or name == "rtl/cfr.v"))
unlisted = sorted(set(glob.glob(os.path.join(rtl_folder, "*.v"))) - set(files))
if unlisted:
    sys.exit(f"{design_file} leaves out {', '.join(unlisted)}")
if len(set(files)) != len(files):
    sys.exit(f"{design_file} names a file twice")
if replace:
    files = [os.path.join(replace, os.path.basename(name)) if os.path.exists(os.path.join(replace, os.path.basename(name))) else name
             for name in files]

for folder in design.get("inc") or []:
    print(f"+incdir+{folder}")
print("\n".join(files))
print("\n".join(arguments))
if own_cells:
    print(os.path.join(os.path.dirname(sys.argv[0]), "asap7_cells.v"))
else:
    print("-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
