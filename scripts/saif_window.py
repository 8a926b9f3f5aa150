#!/usr/bin/env python3
"""Give the simulator's activity of the design's nets to every cell and macro pin on each net, since the
power analysis reads pins.

usage: saif_window.py NETLIST IN.saif OUT.saif [DURATION_PS]

With a duration, the file must cover exactly that long.
"""
import collections
import re
import sys

import layout

if len(sys.argv) not in (4, 5):
    sys.exit(__doc__)
netlist, activity, out = sys.argv[1:4]
SCOPE = ["cfr_tb", "dut"]
entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read(path):
    """The duration and the nets at the design's own level."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        layout.fail(str(error))
    duration = None
    scope = []
    nets = {}
    for line in lines:
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE"):
            scope.append(line.split()[1])
        elif line == ")" and scope and scope[-1] == "NET":
            scope.pop()
        elif line == "(NET":
            scope.append("NET")
        elif line == ")" and scope:
            scope.pop()
        elif scope == SCOPE + ["NET"]:
            found = entry.match(line)
            if not found:
                layout.fail(f"{path}: unread line {line}")
            nets[unescape(found.group(1))] = [int(v) for v in found.groups()[1:]]
    if duration is None or not nets:
        layout.fail(f"{path}: no duration or no nets under {'/'.join(SCOPE)}")
    uneven = [net for net, values in nets.items() if sum(values[:3]) != duration]
    if uneven:
        layout.fail(f"{path}: {len(uneven)} nets whose times do not add up to the duration, {uneven[0]} first")
    return duration, nets


duration, nets = read(activity)
if duration <= 0 or (len(sys.argv) == 5 and duration != int(sys.argv[4])):
    layout.fail(f"{activity} covers {duration} ps, not the window's {sys.argv[4] if len(sys.argv) == 5 else 'length'}")

cells = layout.kit_cells()
instances = layout.read_netlist(netlist, cells)


def output(master, pin):
    return cells[master]["pins"].get(pin, ("INPUT",))[0] == "OUTPUT"


def function(master):
    return re.sub(r"(x\d\w*)?_ASAP7_75t_\w+$", "", master)


# The simulator leaves out nets that it has merged with others: buffer and inverter outputs and copies
# of a gate on the same inputs. Each of those takes the activity of its partner, inverted through an
# inverter.
driver = {}
for name, (master, connections) in instances.items():
    for pin, net in connections.items():
        if output(master, pin):
            driver[net] = name
alias = {net: (net, False) for net in nets}
for net in ("1'b0", "1'b1"):
    alias[net] = (net, False)
nets["1'b0"] = [duration, 0, 0, 0]
nets["1'b1"] = [0, duration, 0, 0]


def follow(net, depth=0):
    if net in alias or depth > 64:
        return alias.get(net)
    inst = driver.get(net)
    if inst is None:
        return None
    master, connections = instances[inst]
    kind = function(master)
    if kind in ("BUF", "HB1", "HB2", "HB3", "HB4", "INV") and "A" in connections:
        found = follow(connections["A"], depth + 1)
        if found:
            alias[net] = (found[0], found[1] ^ (kind == "INV"))
        return alias.get(net)
    return None


def signature(name):
    """A key that two gates of the same function on the same inputs share, and the inversion that the
    key leaves over. Inputs of one group (A1 and A2, or the single-letter pins of a symmetric gate) may
    come in any order, and XNOR is XOR with its output inverted."""
    master, connections = instances[name]
    kind = function(master)
    groups = collections.defaultdict(list)
    parity = kind == "XNOR2"
    for pin, net in connections.items():
        if output(master, pin):
            continue
        found = follow(net)
        if found is None:
            return None, False
        if kind in ("XOR2", "XNOR2"):
            parity ^= found[1]
            found = (found[0], False)
        group = "" if re.fullmatch(r"[A-E]", pin) and re.match(r"(AND|NAND|OR|NOR|XOR|XNOR|MAJ)", kind) else pin.rstrip("0123456789")
        groups[group].append(found)
    key = tuple((group, tuple(sorted(members))) for group, members in sorted(groups.items()))
    return ("XOR" if kind in ("XOR2", "XNOR2") else kind, key), parity


gates = {name for name, (master, _) in instances.items() if master not in layout.MACROS
         and sum(output(master, pin) for pin in instances[name][1]) == 1}
outputs = {name: next(net for pin, net in instances[name][1].items() if output(instances[name][0], pin)) for name in gates}
for _ in range(16):
    known = {}
    for name in gates:
        found = follow(outputs[name])
        if found:
            key, parity = signature(name)
            if key:
                known.setdefault(key, (found[0], found[1] ^ parity))
    added = 0
    for name in gates:
        if not follow(outputs[name]):
            key, parity = signature(name)
            if key in known:
                partner, inverted = known[key]
                alias[outputs[name]] = (partner, inverted ^ parity)
                added += 1
    if not added:
        break

used = {net for _, connections in instances.values() for net in connections.values()}
direct = sum(1 for net in used if net in nets)
merged = sum(1 for net in used if net not in nets and follow(net))
missing = sorted(net for net in used if not follow(net))

pins = 0
left = 0
with open(out, "w") as saif:
    saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(PROGRAM_NAME "saif_window.py")\n'
               f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
    saif.write("".join(f"(INSTANCE {name}\n" for name in SCOPE))
    for name, (master, connections) in sorted(instances.items()):
        ports = []
        for pin, net in sorted(connections.items()):
            found = follow(net)
            if found is None:
                left += 1
                continue
            t0, t1, tx, tc = nets[found[0]]
            if found[1]:
                t0, t1 = t1, t0
            ports.append(f"({escape(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
        if ports:
            pins += len(ports)
            saif.write(f"(INSTANCE {escape(name)}\n(PORT\n" + "\n".join(ports) + "\n)\n)\n")
    saif.write(")\n" * len(SCOPE) + ")\n")
print(f"window {duration} ps, {len(used)} nets: {direct} from the simulator, {merged} from a merged partner, "
      f"{len(missing)} left to the power analysis{', ' + missing[0] + ' first' if missing else ''}")
print(f"pins {pins} with activity, {left} without, to {out}")
