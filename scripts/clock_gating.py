#!/usr/bin/env python3
"""Share of flops whose clock passes a clock gate (ICG cell), from a netlist.

usage: clock_gating.py NETLIST [LIMIT_PCT]

Each flop's clock is traced back through buffers, inverters and gates to a port. A flop counts as gated
when a gate on that path has an enable that can fall; a gate whose enable is tied high (TIEHI) gates
nothing. Exits 1 when fewer than the limit (90% by default) are gated.
"""
import collections
import re
import sys

import layout

path = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 90.0
cells = layout.kit_cells()
instances = layout.read_netlist(path, cells)
driver = {}
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        if cells[master]["pins"].get(pin, ("INPUT",))[0] == "OUTPUT":
            driver[net] = name

flops = {n: i for n, i in instances.items() if re.match(r"(SDF|DFF)", i[0])}
if not flops:
    layout.fail(f"{path}: no flops")


def tied_high(net):
    inst = driver.get(net)
    return net == "1'b1" or (inst is not None and instances[inst][0].startswith("TIEHI"))


def clock_path(net):
    """The gates on a clock net's path, with the port or cell where it starts."""
    gates = []
    for _ in range(100):
        inst = driver.get(net)
        if inst is None:
            return gates, f"port {net}"
        master, pins = instances[inst]
        if master.startswith("ICG"):
            gates.append(inst)
            net = pins["CLK"]
        elif re.match(r"(BUF|INV|CKINV|CKBUF|HB)", master):
            net = pins["A"]
        else:
            return gates, f"logic {inst}"
    return gates, "a loop"


gated = 0
behind_any = 0
ungated = collections.Counter()
examples = {}
live_gates = set()
for name, (master, pins) in flops.items():
    if "CLK" not in pins:
        layout.fail(f"{name}: no clock pin")
    gates, start = clock_path(pins["CLK"])
    behind_any += bool(gates)
    live = [g for g in gates if not tied_high(instances[g][1]["ENA"])]
    if live:
        gated += 1
        live_gates.update(live)
    else:
        unit = re.match(r"(u_lane\[\d\]\.\w+|u_\w+(?:\[\d\])?)", name)
        key = f"{unit.group(1) if unit else 'top'} ({'gates tied open, ' if gates else ''}{start})"
        ungated[key] += 1
        examples.setdefault(key, name)

share = 100.0 * gated / len(flops)
print(f"flops {len(flops)}, {behind_any} behind a gate, {gated} behind {len(live_gates)} gates with a live enable, "
      f"ungated {len(flops) - gated}")
for key, count in ungated.most_common(12):
    print(f"  ungated {count:6d}  {key}, e.g. {examples[key]}")
ok = share >= limit
print(f"{'ok  ' if ok else 'MISS'} clock_gating: {share:.1f}% of flops behind a clock gate (at least {limit:g}%)")
sys.exit(0 if ok else 1)
