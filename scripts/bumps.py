#!/usr/bin/env python3
"""Write the bump array into the [power] sources of a sign-off configuration (signoff/cfr_common.toml), from the M9 straps of a power grid report.

Bumps sit on a square grid, VDD and VSS alternating like a checkerboard. Each bump feeds the M9 straps of its
own net that run under its pad, at three points along each strap. With --check the file is only compared.
"""
import sys

PITCH = 40.0
PAD = 16.0

report, config = sys.argv[1], sys.argv[2]
straps = {"VDD": [], "VSS": []}
for line in open(report):
    words = line.split()
    if words[0] == "strap":
        straps[words[1]].append((float(words[2]), float(words[3]), float(words[4])))
    elif words[0] == "die":
        width, height = float(words[1]), float(words[2])
if not straps["VDD"] or not straps["VSS"]:
    sys.exit(f"{report}: no M9 straps")

points = {"VDD": [], "VSS": []}
columns = int(width // PITCH)
rows = int(height // PITCH)
for column in range(columns):
    for row in range(rows):
        x = (width - (columns - 1) * PITCH) / 2 + column * PITCH
        y = (height - (rows - 1) * PITCH) / 2 + row * PITCH
        net = "VDD" if (column + row) % 2 == 0 else "VSS"
        under = [strap for strap in straps[net] if abs(strap[0] - x) <= PAD / 2]
        if not under:
            sys.exit(f"bump at {x:.1f} {y:.1f} has no {net} strap under its pad")
        for sx, low, high in under:
            for dy in (-PAD / 3, 0.0, PAD / 3):
                if low <= y + dy <= high:
                    points[net].append((sx, y + dy))

lines = ["# bumps: written by scripts/bumps.py from the power grid, do not edit by hand"]
for net in ("VDD", "VSS"):
    body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
    lines.append(f"sources.{net} = [{body}]")
lines.append("# end of bumps")
block = "\n".join(lines)

text = open(config).read()
start = text.index("# bumps:")
end = text.index("# end of bumps") + len("# end of bumps")
if "--check" in sys.argv:
    if text[start:end] != block:
        sys.exit(f"{config}: the bump array does not match the power grid; run scripts/bumps.py")
    print(f"bumps: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points match the grid")
else:
    open(config, "w").write(text[:start] + block + text[end:])
    print(f"bumps: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points written")
