#!/usr/bin/env python3
"""Merge the finished DEF with the cells' own GDS into one stream: gds.py FINISH.def OUT.gds"""
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macros = ["fakeram7_2048x39", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64"]
# the memories of the kit ship no layout, so they stay as empty cells, as in the platform's own merge
empty_allowed = re.compile(r"^fake(ram|regfile)")

source, target = sys.argv[1], sys.argv[2]

tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
# the technology file names its LEF relative to the flow's folder, so every LEF is given here in full
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", name)
    for name in ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
    + [f"{macro}.lef" for macro in macros]
]

layout = db.Layout()
layout.read(source, options)
top = layout.cell("cfr")
if top is None:
    sys.exit("no cell cfr in the DEF")

# cells keep only what their GDS gives; the vias that the DEF made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ["L", "R", "SL"]:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell("cfr").copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"empty cell {cell.name}: the kit has no layout for it")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    elif cell.name != "cfr" and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is placed nowhere")
        errors += 1

merged.write(target)
print(f"wrote {target}: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
