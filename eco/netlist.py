#!/usr/bin/env python3
"""Write the ECO netlist: release 1.0's synthesized netlist with the patch that eco/cones.py writes.

usage: netlist.py OLD_NETLIST PATCH OUT

The ECO layout is release 1.0's layout with this patch, so its reference netlist is release 1.0's
synthesized netlist with the same patch: the new cells and their nets, each boundary net joined to the
old net that the boundary names (a new register's output stays a new net), each clock pin joined to its peer's clock net, each reconnected pin
moved to its new net, and the logic that the moves leave unread swept, as the ECO sweeps it in the
layout. A new clock gate's test enable takes the test enable of the gate whose clock it shares.
Everything else is the old netlist's text, unchanged.
"""
import re
import sys
from collections import defaultdict

old_file, patch_file, out_file = sys.argv[1:]

# output pins of the standard cells; a macro is never swept, and each of its pins counts as a load
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def escaped(name):
    if name in port_bits:
        return name
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


text = open(old_file).read()
end = text.rindex("endmodule")
instance = re.compile(r"^  (\w+) (\\\S+|[\w$]+)\s*\(\s*\n((?:\s*\.\w+\((?:[^()]|\([^()]*\))*\),?\n)*)\s*\);\n", re.M)
pin_pattern = re.compile(r"\.(\w+)\((\\\S+ |[^(){},]*?|\{[^}]*\})\)")
cells = {}
spans = {}
for match in instance.finditer(text, 0, end):
    master, name = match.group(1), plain(match.group(2))
    if master in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net for pin, net in pin_pattern.findall(match.group(3))}
    cells[name] = (master, pins)
    spans[name] = match.span()
if not cells:
    sys.exit(f"{old_file}: no cell read")

net_of = {}
loads = defaultdict(set)
driver = {}
for name, (master, pins) in cells.items():
    standard = master.endswith(tuple(f"_ASAP7_75t_{flavour}" for flavour in ("R", "L", "SL")))
    for pin, net in pins.items():
        if net.startswith("{"):
            for bit in net.strip("{} ").split(","):
                loads[plain(bit)].add((name, pin))
            continue
        net = plain(net)
        net_of[(name, pin)] = net
        if standard and pin in OUTPUTS:
            driver[net] = name
        else:
            loads[net].add((name, pin))
ports = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)", text, re.M))


def old_net(name, pin, line):
    if (name, pin) not in net_of:
        sys.exit(f"{patch_file}: {line}: the old netlist has no {name} {pin}")
    return net_of[(name, pin)]


port_bits = set()
new_cells = {}
new_pins = defaultdict(dict)
boundary = {}
clocks = {}
reconnects = []
for line in open(patch_file):
    words = line.split()
    if not words or words[0] in ("#", "changed", "added"):
        continue
    kind = words[0]
    if kind == "cell":
        new_cells[words[1]] = words[2]
    elif kind == "pin":
        new_pins[words[1]][words[2]] = words[3]
    elif kind == "clock":
        clocks[(words[1], words[2])] = words[3]
        new_pins[words[1]][words[2]] = ("clock", words[3], words[4])
    elif kind == "boundary":
        if words[2] == "inst" and words[3] in new_cells:
            continue
        if words[2] == "inst":
            boundary[words[1]] = old_net(words[3], words[4], line.strip())
        elif words[2] == "port":
            boundary[words[1]] = words[3]
            port_bits.add(words[3])
        else:
            sys.exit(f"{patch_file}: {line.strip()}: a boundary of this kind is not handled")
    elif kind == "reconnect":
        reconnects.append(words[1:4])
    else:
        sys.exit(f"{patch_file}: {line.strip()}: not read")
if not new_cells or not reconnects:
    sys.exit(f"{patch_file}: no cell or no reconnect read")
clash = [name for name in new_cells if name in cells]
if clash:
    sys.exit(f"cells of the patch that the old netlist has already: {' '.join(clash[:5])}")


def resolve(cell, pin, net):
    if isinstance(net, tuple):
        return old_net(net[1], net[2], f"clock {cell} {pin}")
    if net == "scan_en":
        # a new clock gate's test enable: that of the gate whose clock it shares
        peer = clocks.get((cell, "CLK"))
        if peer is None or not cells[peer][0].startswith("ICG"):
            sys.exit(f"{cell}: no clock gate of the old netlist shares its clock, to take the test enable from")
        return old_net(peer, "SE", f"pin {cell} SE")
    return boundary.get(net, net)


wires = set()
written = []
for cell, master in sorted(new_cells.items()):
    pins = {pin: resolve(cell, pin, net) for pin, net in sorted(new_pins[cell].items())}
    wires.update(net for net in pins.values() if net.startswith("eco_"))
    body = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in pins.items())
    written.append(f"  {master} {escaped(cell)} (\n{body}\n  );\n")

# reconnected pins, then the sweep of what they leave unread
edits = {}
freed = []
for name, pin, net in reconnects:
    target = boundary.get(net, net)
    if name not in cells or pin not in cells[name][1]:
        sys.exit(f"reconnect: the old netlist has no {name} {pin}")
    before = plain(cells[name][1][pin])
    edits.setdefault(name, {})[pin] = target
    loads[before].discard((name, pin))
    freed.append(before)
swept = set()
while freed:
    net = freed.pop()
    if loads[net] or net in ports or net not in driver:
        continue
    name = driver.pop(net)
    if name in swept:
        continue
    master, pins = cells[name]
    if master.startswith(("ICG", "DFF", "SDF", "DHL", "DLL", "ASYNC")):
        continue
    if any(driver.get(plain(other)) == name for pin, other in pins.items() if pin in OUTPUTS and plain(other) != net):
        continue
    swept.add(name)
    for pin, other in pins.items():
        if pin not in OUTPUTS:
            loads[plain(other)].discard((name, pin))
            freed.append(plain(other))

# the old text, with reconnected pins rewritten, swept cells dropped, and the new wires and cells added
pieces = []
position = 0
for name in sorted(set(edits) | swept, key=lambda name: spans[name][0]):
    start, stop = spans[name]
    pieces.append(text[position:start])
    block = text[start:stop]
    if name not in swept:
        for pin, net in edits[name].items():
            block, count = re.subn(rf"\.{pin}\((\\\S+ |[^(),]*?)\)", lambda _: f".{pin}({escaped(net)})", block, count=1)
            if count != 1:
                sys.exit(f"{name} {pin}: pin not rewritten")
        pieces.append(block)
    position = stop
body = "".join(pieces) + text[position:end]
declarations = "".join(f"  wire {escaped(net)};\n" for net in sorted(wires))
first_cell = min(start for start, _ in spans.values())
if first_cell >= len(body):
    sys.exit("no cell left in the netlist")
first_line = body.index("\n") + 1
header = f"/* generated by eco/netlist.py from {old_file} and {patch_file}: do not edit */\n"
with open(out_file, "w") as out:
    out.write(body[:first_line] + header + body[first_line:first_cell] + declarations + body[first_cell:] + "".join(written) + text[end:])
print(f"ECO netlist: {len(new_cells)} cells added, {len(reconnects)} pins reconnected, {len(swept)} cells swept, {len(wires)} nets added")
