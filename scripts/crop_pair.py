#!/usr/bin/env python3
"""Put the same window of two full-die pictures side by side for a run record.

usage: crop_pair.py BEFORE.png AFTER.png DIE_X_UM DIE_Y_UM X0 Y0 X1 Y1 OUT.png

The window runs from (X0, Y0) to (X1, Y1) in um of the die, whose picture spans DIE_X_UM by
DIE_Y_UM with its north edge at the top.
"""
import sys

from PIL import Image


def window(path, die_x, die_y, box):
    image = Image.open(path).convert("RGB")
    scale_x, scale_y = image.width / die_x, image.height / die_y
    x0, y0, x1, y1 = box
    return image.crop((round(x0 * scale_x), round((die_y - y1) * scale_y), round(x1 * scale_x), round((die_y - y0) * scale_y)))


def main():
    before, after, out = sys.argv[1], sys.argv[2], sys.argv[9]
    die_x, die_y = float(sys.argv[3]), float(sys.argv[4])
    box = [float(value) for value in sys.argv[5:9]]
    left, right = (window(path, die_x, die_y, box) for path in (before, after))
    gap = 12
    pair = Image.new("RGB", (left.width + gap + right.width, max(left.height, right.height)), "white")
    pair.paste(left, (0, 0))
    pair.paste(right, (left.width + gap, 0))
    pair.thumbnail((1200, 1200), Image.LANCZOS)
    pair.convert("P", palette=Image.ADAPTIVE, colors=64).save(out, optimize=True)


if __name__ == "__main__":
    main()
