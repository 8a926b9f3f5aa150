#!/usr/bin/env python3
"""Placement of the coefficient register file and the length of its read nets, from a stage's DEF.

usage: coef_rf.py DEF [LIMIT_UM]

Every cell of u_macs.u_coef_rf must lie in its fence region, each MAC lane must have cells within the
limit of that region, and no read net may be longer than the limit (100 um by default). Read nets are
the nets on the paths from the storage flops (u_coef_rf.entry) to the MAC operand registers
(u_mac[N].coef_q). A routed net is measured along its wires, an unrouted one by the half-perimeter of
its pins. Exits 1 on a miss.
"""
import collections
import re
import sys

import layout

path = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 100.0
cells = layout.kit_cells()
design = layout.Layout(path, nets=True)
misses = []


def judge(name, value, ok, target):
    print(f"{'ok  ' if ok else 'MISS'} {name}: {value} ({target})")
    if not ok:
        misses.append(name)


def box_of(names):
    boxes = []
    for name in names:
        master, x, y, _ = design.components[name]
        width, height = cells[master]["size"]
        boxes.append((x, y, x + width, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def sequential(master):
    return master in layout.MACROS or re.match(r"(SDF|DFF|DHL|DLL|ICG)", master) is not None


# the register file's cells and its region
rf = [n for n, c in design.components.items() if n.startswith("u_macs.u_coef_rf.") and cells[c[0]]["class"] == "CORE"]
if not rf:
    layout.fail("no cell of u_macs.u_coef_rf in the layout")
unplaced = [n for n in rf if design.components[n][1] is None]
if unplaced:
    layout.fail(f"{len(unplaced)} register file cells unplaced, {unplaced[0]} first")
rf_box = box_of(rf)
print(f"info register file: {len(rf)} cells in {rf_box[2] - rf_box[0]:.1f} x {rf_box[3] - rf_box[1]:.1f} um "
      f"at ({rf_box[0]:.1f}, {rf_box[1]:.1f})")
groups = [g for g, (members, _) in design.groups.items() if set(members) & set(rf)]
judge("fence group", groups or "none", len(groups) == 1 and set(rf) <= set(design.groups[groups[0]][0]),
      "every register file cell in one group")
region_box = rf_box
if len(groups) == 1 and design.groups[groups[0]][1] in design.regions:
    rects, kind = design.regions[design.groups[groups[0]][1]]
    region_box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    outside = []
    for name in rf:
        box = box_of([name])
        if not any(box[0] >= r[0] - 1e-3 and box[1] >= r[1] - 1e-3 and box[2] <= r[2] + 1e-3 and box[3] <= r[3] + 1e-3
                   for r in rects):
            outside.append(name)
    judge("fence region", f"{kind} {region_box[2] - region_box[0]:.1f} x {region_box[3] - region_box[1]:.1f} um, "
          f"{len(outside)} cells outside{', ' + outside[0] + ' first' if outside else ''}", kind == "FENCE" and not outside,
          "all inside one fence")
    others = [n for n in design.groups[groups[0]][0] if n not in rf]
    print(f"info fence group also holds {len(others)} cells that repair added on the register file's nets")
else:
    judge("fence region", "none", False, "a fence region for the group")

# distance to the MAC lanes
for lane in range(4):
    members = [n for n in design.components if n.startswith(f"u_macs.u_mac[{lane}].")]
    if not members:
        layout.fail(f"no cell of u_macs.u_mac[{lane}] in the layout")
    nearest = min(gap(region_box, box_of([n])) for n in members)
    lane_box = box_of(members)
    judge(f"u_mac[{lane}] beside the register file", f"nearest cell {nearest:.1f} um, lane box centre "
          f"({(lane_box[0] + lane_box[2]) / 2:.0f}, {(lane_box[1] + lane_box[3]) / 2:.0f})", nearest <= limit,
          f"within {limit:g} um")

# read nets: forward from the storage flops, backward from the operand registers
drivers = {}
loads = collections.defaultdict(list)
pins_of = collections.defaultdict(list)
for net, connections in design.nets.items():
    for inst, pin in connections:
        if inst == "PIN":
            continue
        master = design.components[inst][0]
        pins_of[inst].append((pin, net))
        if cells[master]["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
            drivers[net] = inst
        else:
            loads[net].append((inst, pin))
storage = [n for n in rf if n.startswith("u_macs.u_coef_rf.entry[") and sequential(design.components[n][0])]
operands = [n for n in design.components if re.match(r"u_macs\.u_mac\[\d\]\.coef_q\[", n)]
if len(storage) != 2304 or len(operands) != 96:
    layout.fail(f"{len(storage)} storage flops and {len(operands)} operand registers, expected 2304 and 96")

forward = set()
todo = [net for inst in storage for pin, net in pins_of[inst] if cells[design.components[inst][0]]["pins"][pin][0] == "OUTPUT"]
while todo:
    net = todo.pop()
    if net in forward:
        continue
    forward.add(net)
    for inst, pin in loads[net]:
        if not sequential(design.components[inst][0]):
            todo += [n for p, n in pins_of[inst] if cells[design.components[inst][0]]["pins"][p][0] == "OUTPUT"]
backward = set()
todo = [net for inst in operands for pin, net in pins_of[inst] if pin == "D"]
while todo:
    net = todo.pop()
    if net in backward:
        continue
    backward.add(net)
    inst = drivers.get(net)
    if inst and not sequential(design.components[inst][0]):
        todo += [n for p, n in pins_of[inst] if cells[design.components[inst][0]]["pins"][p][0] != "OUTPUT"]
read_nets = sorted(forward & backward)
if not read_nets:
    layout.fail("no path from the storage flops to the operand registers")

routed = bool(design.wire)
lengths = {}
for net in read_nets:
    if routed:
        if net not in design.wire:
            layout.fail(f"read net {net} has no routed wires in a routed layout")
        lengths[net] = design.wire[net]
    else:
        points = [design.pin_position(inst, pin, cells) for inst, pin in design.nets[net] if inst != "PIN"]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        lengths[net] = max(xs) - min(xs) + max(ys) - min(ys)
ordered = sorted(lengths.items(), key=lambda item: -item[1])
method = "routed length" if routed else "half-perimeter of the pins"
print(f"info {len(read_nets)} read nets by {method}: median {ordered[len(ordered) // 2][1]:.1f} um")
for net, length in ordered[:5]:
    print(f"info   {length:6.1f} um  {net}")
longest = ordered[0][1]
over = sum(1 for _, length in ordered if length > limit)
judge("read nets", f"longest {longest:.1f} um, {over} over the limit", over == 0, f"at most {limit:g} um, {method}")
print(f"{len(misses)} misses" if misses else "register file targets met")
sys.exit(1 if misses else 0)
