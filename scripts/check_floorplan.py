#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py BUILD [DEF]
Reads BUILD/8_place.def (or DEF), the floorplan, macro and scan reports in BUILD/reports and flow/settings.tcl,
prints each figure and exits 1 on any miss.
"""
import collections
import glob
import os
import re
import sys

build = sys.argv[1]
def_path = sys.argv[2] if len(sys.argv) > 2 else f"{build}/8_place.def"
misses = []


def judge(name, value, ok, target):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {value} ({target})")
    if not ok:
        misses.append(name)


def report(name):
    path = f"{build}/reports/{name}"
    if not os.path.exists(path):
        sys.exit(f"missing report {path}")
    return open(path).read()


# kit sizes
sizes = {}
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
for path in glob.glob(f"{platform}/*.lef"):
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO (\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE (\S+) BY (\S+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# the layout
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = {}
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for entry in section.split(";"):
    found = re.search(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", entry, re.S)
    if found:
        name, master, status, x, y, orient = found.groups()
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", entry)
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient,
                                              [float(v) / units for v in halo.groups()] if halo else None)
    elif entry.strip().startswith("-"):
        misses.append("unplaced " + entry.split()[1])
pins = {}
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
for entry in section.split(";\n"):
    found = re.search(r"- (\S+) .*?LAYER (\S+) .*?(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry, re.S)
    if found:
        pins[found.group(1).replace("\\", "")] = (found.group(2), float(found.group(3)) / units, float(found.group(4)) / units)

# utilization and outline
floorplan = dict(line.split()[:2] for line in report("floorplan.txt").splitlines())
settings = open("flow/settings.tcl").read()
setting = lambda name: re.search(rf"^set {name} (.+)$", settings, re.M).group(1).strip()
margin = float(setting("core_margin"))
core = [die[0] + margin, die[1] + margin]
width, height = float(floorplan["core_width_um"]), float(floorplan["core_height_um"])
utilization = (float(floorplan["cell_area_um2"]) + float(floorplan["macro_area_um2"])) / (width * height)
judge("utilization", f"{utilization:.3f}", abs(utilization - float(setting("utilization"))) < 0.01, f"target {setting('utilization')}")
judge("aspect", f"{width / height:.3f}", abs(width / height - float(setting("aspect"))) < 0.02, f"target {setting('aspect')}")
judge("core", f"{width:.2f} x {height:.2f} um", die[2] >= width and die[3] >= height, "inside the die")
placed_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if m in sizes)
print(f"info placed utilization {placed_area / (width * height):.3f} (cells, buffers, taps and macros over the core)")

# macros
macro_masters = {"fakeram7_2048x39": 6, "fakeram_256x128": 5, "fakeregfile_128x64": 2, "fakeregfile_64x64": 2}
macros = {n: c for n, c in components.items() if c[0] in macro_masters}
counts = collections.Counter(c[0] for c in macros.values())
judge("macros", dict(counts), counts == collections.Counter(macro_masters), "6, 5, 2 and 2")
boxes = {}
halo_pin, halo_back, channel_min = float(setting("halo_pin")), float(setting("halo_back")), float(setting("channel_min"))
for name, (master, x, y, orient, halo) in sorted(macros.items()):
    w, h = sizes[master]
    boxes[name] = (x, y, x + w, y + h, orient)
    judge(f"orientation {name}", orient, orient in ("N", "FN"), "R0 or MY")
    inside = x >= core[0] - 1e-6 and y >= core[1] - 1e-6 and x + w <= core[0] + width + 1e-3 and y + h <= core[1] + height + 1e-3
    judge(f"inside core {name}", f"{x:.3f} {y:.3f}", inside, "within the rows' area")
    # pins are on the west edge in R0 and on the east edge in MY
    pin_side = (halo[0] if orient == "N" else halo[2]) if halo else 0
    judge(f"halo {name}", halo, halo is not None and pin_side >= halo_pin - 1e-6 and min(halo) >= halo_back - 1e-6,
          f"{halo_pin} um on the pin edge, {halo_back} elsewhere")
names = sorted(boxes)
for i, a in enumerate(names):
    for b in names[i + 1:]:
        ax0, ay0, ax1, ay1, ao = boxes[a]
        bx0, by0, bx1, by1, bo = boxes[b]
        overlap = min(ax1, bx1) - max(ax0, bx0) > 1e-6 and min(ay1, by1) - max(ay0, by0) > 1e-6
        if overlap:
            judge(f"overlap {a} {b}", "overlap", False, "none")
        # facing pin edges need a tapped channel between them
        if min(ay1, by1) - max(ay0, by0) > 1e-6:
            left, right = (boxes[a], boxes[b]) if ax0 < bx0 else (boxes[b], boxes[a])
            gap = right[0] - left[2]
            facing = left[4] == "FN" or right[4] == "N"
            if facing and gap > -1e-6 and gap < 50:
                judge(f"channel {a} {b}", f"{gap:.2f} um", gap >= channel_min + 2 * halo_back - 1e-6, f"at least {channel_min} um of rows")

# pins by interface
sides = {"west": lambda x, y: abs(x - die[0]) < 0.5, "east": lambda x, y: abs(x - die[2]) < 0.5,
         "north": lambda x, y: abs(y - die[3]) < 0.5, "south": lambda x, y: abs(y - die[1]) < 0.5}
interfaces = [(r"grid_", "west"), (r"coef_|cfg_", "north"), (r"out_", "east"), (r"scan_", "south"),
              (r"(clk|clk_cfg|rst_n|rst_cfg_n)$", "north")]
for pattern, side in interfaces:
    ports = [p for p in pins if re.match(pattern, p)]
    wrong = [p for p in ports if not sides[side](*pins[p][1:])]
    judge(f"pins {pattern.rstrip('$')}", f"{len(ports)} ports, {len(wrong)} off the {side} edge", ports and not wrong, side)
centre = (die[0] + die[2]) / 2
far = max(abs(pins[p][1] - centre) for p in ("clk", "clk_cfg", "rst_n", "rst_cfg_n"))
judge("clock pins from the centre", f"{far:.2f} um", far < 0.05 * (die[2] - die[0]), "within 5% of the width")
layers = collections.Counter(pins[p][0] for p in pins if p not in ("VDD", "VSS"))
judge("pin layers", dict(layers), set(layers) <= {"M4", "M5"}, "M4 on the side edges, M5 on the top and bottom")

# supplies
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
for net in ("VDD", "VSS"):
    block = re.search(rf"- {net} (.*?);", special, re.S).group(1)
    connected = set(n.replace("\\", "") for n in re.findall(r"\( (\S+) " + net + r" \)", block))
    # "( * VDD )" joins the pin of that name on every component
    missing = [] if "*" in connected else [n for n in components if n not in connected]
    judge(f"supply {net}", f"{len(missing)} instances unconnected", not missing, "every instance")
    mesh = set(re.findall(r"(?:ROUTED|NEW) (M\d)", block))
    judge(f"mesh {net}", sorted(mesh), {"M8", "M9"} <= mesh, "straps on M8 and M9")

# routing layers
signal = setting("signal_layers")
low, high = (int(v) for v in re.match(r"M(\d)-M(\d)", signal).groups())
judge("signal layers", signal, 1 <= low and high == 7, "M1 to M7 at most")
judge("power layers", setting("power_layers"), setting("power_layers").strip("{}").split() == ["M8", "M9"], "M8 and M9")

# scan chains, traced through the nets of the layout
nets = {}
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for entry in section.split(";\n"):
    found = re.match(r"\s*- (\S+)", entry)
    if not found:
        continue
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
        nets[(inst.replace("\\", ""), pin)] = found.group(1)
chains = []
for line in report("scan_chains.txt").splitlines():
    words = line.split()
    if words[0] == "chain":
        chains.append({"in": words[2], "out": words[3], "cells": []})
    else:
        chains[-1]["cells"].append((words[0], words[1]))
scan_flops = {n for n, c in components.items() if c[0].startswith("SDF")}
listed = [name for chain in chains for kind, name in chain["cells"] if kind == "flop"]
lengths = [sum(kind == "flop" for kind, _ in chain["cells"]) for chain in chains]
judge("scan chains", len(chains), len(chains) == int(setting("scan_chains")), setting("scan_chains"))
judge("chain lengths", f"{min(lengths)} to {max(lengths)}", max(lengths) - min(lengths) <= 1, "balanced within one flop")
judge("scan flops in chains", f"{len(set(listed))} of {len(scan_flops)}", set(listed) == scan_flops and len(listed) == len(set(listed)),
      "each exactly once")
members = collections.defaultdict(list)
for key, net in nets.items():
    members[net].append(key)
outputs = {"Y", "QN", "Q"}


def source(net):
    """The scan element or port that drives a net, through buffers and inverters, and the inverters passed."""
    inversions = 0
    for _ in range(64):
        drivers = [(i, p) for i, p in members.get(net, []) if p in outputs or (i == "PIN" and p.startswith("scan_in"))]
        if len(drivers) != 1:
            return None, 0
        inst, pin = drivers[0]
        master = components.get(inst, ("",))[0]
        if inst != "PIN" and re.match(r"(BUF|INV|CKINV|CKBUF|HB)", master):
            inversions += "INV" in master
            net = nets.get((inst, "A"))
            continue
        return (inst, pin), inversions
    return None, 0


broken = 0
lockups = 0
for chain in chains:
    previous = ("PIN", chain["in"])
    parity = 0
    for kind, name in chain["cells"]:
        if kind == "inverter":
            continue
        found, inversions = source(nets.get((name, "SI" if kind == "flop" else "D")))
        if found != previous:
            broken += 1
            print(f"info broken link into {name}: from {found}, expected {previous}")
        parity += inversions + (kind == "flop")
        previous = (name, "QN" if kind == "flop" else "Q")
        lockups += kind == "lockup"
    out_net = next((net for (inst, pin), net in nets.items() if inst == "PIN" and pin == chain["out"]), None)
    found, inversions = source(out_net)
    if found != previous:
        broken += 1
        print(f"info broken link into {chain['out']}: from {found}, expected {previous}")
    parity += inversions
    if parity % 2:
        broken += 1
        print(f"info chain to {chain['out']} inverts")
judge("chain links", f"{broken} broken", broken == 0, "scan_in to scan_out through every flop, even inversions")
last_flops = [[name for kind, name in chain["cells"] if kind == "flop"][-1] for chain in chains]
on_reset = [n for n in last_flops if re.search(r"(^|\.)u_rst_", n)]
judge("chain ends", f"{len(on_reset)} on a reset synchronizer", not on_reset, "none")
print(f"info lockup latches {lockups}")

print(f"{len(misses)} misses" if misses else "floorplan and scan targets met")
sys.exit(1 if misses else 0)
