#!/usr/bin/env python3
"""Shrink a layout picture to a small palette PNG for the run records: thumbnail.py FULL.png SMALL.png [WIDTH]"""
import sys

from PIL import Image

image = Image.open(sys.argv[1])
image.thumbnail((int(sys.argv[3]) if len(sys.argv) > 3 else 900,) * 2, Image.LANCZOS)
image.convert("P", palette=Image.ADAPTIVE, colors=32).save(sys.argv[2], optimize=True)
