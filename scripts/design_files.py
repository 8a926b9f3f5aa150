#!/usr/bin/env python3
"""Print the top and the RTL sources that design.json (or the file given) names, one a line, for synthesis.

Macro models are left out, because synthesis takes the macros from their Liberty views.
With --deps only the file names are printed, space-separated, for make.
"""
import glob
import json
import sys

arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
design_file = arguments[0] if arguments else "design.json"
design = json.load(open(design_file))
files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"{design_file} names {pattern}, which matches no file")
    files += [name for name in matches if not name.startswith("models/")]
if "--deps" in sys.argv:
    includes = [name for folder in design.get("inc") or [] for name in sorted(glob.glob(f"{folder}/*.vh"))]
    print(" ".join([design_file] + files + includes))
else:
    print(design["top"])
    for folder in design.get("inc") or []:
        print(f"+incdir+{folder}")
    for name in design.get("defines") or []:
        print(f"+define+{name}")
    print("\n".join(files))
