#!/usr/bin/env python3
"""Mark the ECO's cells on a picture of the whole die: overlay.py DEF PATCH_REPORT FULL.png OUT.png [WIDTH]"""
import re
import sys

from PIL import Image, ImageDraw

def_file, report, full, out = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 900
new = {line.split()[1] for line in open(report) if line.startswith("new ")}
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
places = []
for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    if name.replace("\\", "") in new:
        places.append((int(x), int(y)))
if len(places) != len(new):
    sys.exit(f"{def_file}: {len(places)} of the {len(new)} new cells found")

image = Image.open(full).convert("RGB")
scale_x = image.width / (die[2] - die[0])
scale_y = image.height / (die[3] - die[1])
draw = ImageDraw.Draw(image)
radius = max(3, image.width // 400)
for x, y in places:
    px = (x - die[0]) * scale_x
    py = image.height - (y - die[1]) * scale_y
    draw.rectangle([px - radius, py - radius, px + radius, py + radius], outline=(220, 0, 0), width=2)
image = image.resize((width, round(image.height * width / image.width)))
image.quantize(colors=64).save(out, optimize=True)
print(f"{len(places)} new cells marked on {out}")
