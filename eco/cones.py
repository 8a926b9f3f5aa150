#!/usr/bin/env python3
"""Write the patch that takes a layout's netlist to a resynthesized one.

usage: cones.py OLD_NETLIST NEW_NETLIST LIBERTY_DIR PATCH [--prefix eco_]

Both netlists come from the same synthesis script, so registers, macros and ports keep their names
while gates and nets are numbered afresh. Every net is simulated on the same random words in both
netlists, with each register output, macro output and input port given a word drawn from its name.
A register whose data, or whose clock gate's enable, differs between the two is changed, and one
that only the new netlist has is new. The patch brings in the fan-in cones of both from the new
netlist, up to register, macro and port boundaries, and names the old data and enable nets that they
replace; a changed enable goes to the layout's clock gate of the same registers.
"""
import gzip
import glob
import random
import re
import sys
from collections import defaultdict

WORD = 8192
MASK = (1 << WORD) - 1

arguments = [word for word in sys.argv[1:] if not word.startswith("--")]
options = dict(word[2:].split("=", 1) for word in sys.argv[1:] if word.startswith("--") and "=" in word)
old_file, new_file, lib_dir, patch_file = arguments
prefix = options.get("prefix", "eco_")


def block(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


# cell functions and pin directions from the slow corner's Liberty, one flavour standing for all three
def read_liberty():
    cells = {}
    files = glob.glob(f"{lib_dir}/asap7sc7p5t_*_LVT_SS_nldm_*.lib*")
    for name in sorted(files):
        opener = gzip.open if name.endswith(".gz") else open
        text = opener(name, "rt").read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            body = block(text, match.end())
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = block(body, pin.end())
                # the pin's own attributes come before its first group
                head = segment.split("{")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", segment)
                direction = direction.group(1) if direction else "internal"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction, function.group(1) if function else None)
            stem = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            cells[stem] = (sequential, pins)
    return cells


def stem(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def read_netlist(file_name):
    text = open(file_name).read()
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output)\s+([^;]*);", text, re.M):
        width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(low, high + 1):
                    ports[f"{name.strip()}[{bit}]"] = direction
        else:
            for name in body.split(","):
                ports[name.strip()] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*((?:\.\w+\([^;]*?\)\s*,?\s*)*)\);", re.M)
    for master, name, pins in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                # a bus of a macro, most significant bit first
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit[1:] if bit.startswith("\\") else bit
                continue
            net = net[1:] if net.startswith("\\") else net
            if net:
                connections[pin] = net
        instances[name] = (master, connections)
    return ports, instances


compiled = {}
macros = {}


def macro_pins(master):
    """Pin directions of a memory macro, from its LEF beside the Liberty folder."""
    if master not in macros:
        lef = open(f"{lib_dir}/../../lef/{master}.lef").read()
        pins = {}
        for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)END\s+\1", lef, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            pins[name] = ((direction.group(1).lower() if direction else "input"), None)
        macros[master] = pins
    return macros[master]


def word_for(name):
    return random.Random(name).getrandbits(WORD)


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = expression.replace("v['1']", "MASK").replace("v['0']", "0")
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


class Netlist:
    def __init__(self, file_name, cells):
        self.ports, self.instances = read_netlist(file_name)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            sequential, pins = self.cell(master)
            for pin, net in connections.items():
                direction = pins[pin][0] if pin in pins else "input"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.values = {}

    def cell(self, master):
        key = stem(master)
        if key in self.cells:
            return self.cells[key]
        # macros: no function, every output a boundary
        return (True, macro_pins(master))

    def boundary(self, net):
        """The name that a net has at a boundary, or None inside logic."""
        if net in self.ports and self.ports[net] == "input":
            return f"port {net}"
        if net not in self.driver:
            return f"undriven {net}"
        name, pin = self.driver[net]
        master = self.instances[name][0]
        sequential, pins = self.cell(master)
        if sequential:
            return f"inst {name} {pin}"
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                self.values[current] = MASK
                stack.pop()
                continue
            edge = self.boundary(current)
            if edge is not None:
                self.values[current] = word_for(edge)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.instances[name]
            sequential, pins = self.cell(master)
            inputs = [connections[p] for p, (direction, _) in pins.items() if direction == "input" and p in connections]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (stem(master), pin)
            if key not in compiled:
                compiled[key] = compile_function(pins[pin][1])
            function = compiled[key]
            variables = {p: self.values[connections[p]] for p, (direction, _) in pins.items() if direction == "input" and p in connections}
            self.values[current] = function(variables)
            stack.pop()
        return self.values[net]

    def registers(self):
        found = {}
        for name, (master, connections) in self.instances.items():
            sequential, pins = self.cell(master)
            if sequential and stem(master) in self.cells and not master.startswith("ICG"):
                found[name] = (master, connections)
        return found

    def gate_enable(self, net):
        """The enable of the clock gate that drives a clock net, if one does."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master, connections = self.instances[name]
        if master.startswith("ICG"):
            return connections.get("ENA")
        return None


cells = read_liberty()
old = Netlist(old_file, cells)
new = Netlist(new_file, cells)

# registers: new ones, and those whose data or clock gate enable differs
old_registers = old.registers()
new_registers = new.registers()
added = sorted(set(new_registers) - set(old_registers))
removed = sorted(set(old_registers) - set(new_registers))
changed = []


def reads_new(net):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'"):
            continue
        seen.add(current)
        edge = new.boundary(current)
        if edge is not None:
            if edge.startswith("inst ") and edge.split()[1] in added_set:
                return True
            continue
        name, pin = new.driver[current]
        master, connections = new.instances[name]
        for load_pin, load_net in connections.items():
            if new.cell(master)[1].get(load_pin, ("input", None))[0] == "input":
                stack.append(load_net)
    return False


added_set = set(added)
for name in sorted(set(new_registers) & set(old_registers)):
    old_pins = old_registers[name][1]
    new_pins = new_registers[name][1]
    differs = []
    for pin in sorted(set(old_pins) | set(new_pins)):
        if pin in ("QN", "Q", "CLK"):
            continue
        if pin not in old_pins or pin not in new_pins or old.value(old_pins[pin]) != new.value(new_pins[pin]):
            differs.append(pin)
    old_enable = old.gate_enable(old_pins.get("CLK"))
    new_enable = new.gate_enable(new_pins.get("CLK"))
    if (old_enable is None) != (new_enable is None):
        differs.append("CLK")
    elif old_enable is not None and old.value(old_enable) != new.value(new_enable):
        differs.append("CLK")
    if differs:
        changed.append((name, differs))
        continue
    # a decoder that random words seldom hit: a cone that reads a new register has changed
    for pin in ("D",):
        if pin in new_pins and reads_new(new_pins[pin]):
            changed.append((name, [pin]))
if removed:
    sys.exit(f"registers that the new netlist drops: {' '.join(removed)}")

# fan-in cones in the new netlist, from the pins that change
cone_cells = set()
cone_nets = set()
boundaries = {}
clock_nets = set()


def collect(net):
    stack = [net]
    while stack:
        current = stack.pop()
        if current in cone_nets or current in boundaries:
            continue
        if current.startswith("1'"):
            continue
        edge = new.boundary(current)
        if edge is not None:
            boundaries[current] = edge
            continue
        cone_nets.add(current)
        name, pin = new.driver[current]
        cone_cells.add(name)
        master, connections = new.instances[name]
        for load_pin, load_net in connections.items():
            direction = new.cell(master)[1].get(load_pin, ("input", None))[0]
            if direction == "input":
                stack.append(load_net)


def gate_sinks(netlist, gate):
    return {load for load, pin in netlist.loads[netlist.instances[gate][1]["GCLK"]]}


# a changed clock gate enable: the layout's gate keeps its place and takes the new enable, which needs
# the same registers behind the gate in both netlists
roots = []
changed_gates = set()
for name, pins in changed:
    connections = new_registers[name][1]
    for pin in pins:
        if pin == "CLK":
            old_net = old_registers[name][1].get("CLK")
            new_net = connections.get("CLK")
            if old.gate_enable(old_net) is None or new.gate_enable(new_net) is None:
                sys.exit(f"{name}: a clock gate is added or removed in front of it, which this patch does not handle")
            old_gate = old.driver[old_net][0]
            new_gate = new.driver[new_net][0]
            if old_gate in changed_gates:
                continue
            if gate_sinks(old, old_gate) != gate_sinks(new, new_gate):
                sys.exit(f"{name}: its clock gates {old_gate} and {new_gate} serve different registers")
            changed_gates.add(old_gate)
            roots.append((old_gate, "ENA", new.instances[new_gate][1]["ENA"]))
            collect(new.instances[new_gate][1]["ENA"])
            continue
        roots.append((name, pin, connections[pin]))
        collect(connections[pin])
for name in added:
    master, connections = new_registers[name]
    for pin, net in connections.items():
        direction = new.cell(master)[1].get(pin, ("input", None))[0]
        if direction != "input":
            continue
        if pin == "CLK":
            clock_nets.add(net)
            continue
        collect(net)

# clock gates that only new registers use come in with their enables; the rest are joined as they stand
gates = set()
for net in sorted(clock_nets):
    if net in new.driver and new.instances[new.driver[net][0]][0].startswith("ICG"):
        gate = new.driver[net][0]
        sinks = [load for load, pin in new.loads[net]]
        if all(sink in added for sink in sinks):
            gates.add(gate)
            collect(new.instances[gate][1]["ENA"])
new_cells = cone_cells | set(added) | gates

# the patch: cells, their nets, where each boundary net stands in the layout, and the pins that move
with open(patch_file, "w") as patch:
    patch.write(f"# generated by eco/cones.py from {old_file} and {new_file}\n")
    for name, pins in changed:
        patch.write(f"changed {name} {' '.join(pins)}\n")
    for name in added:
        patch.write(f"added {name}\n")
    for name in sorted(new_cells):
        master, connections = new.instances[name]
        if name in added:
            cell_name = name
        elif "." in name:
            module, _, leaf = name.rpartition(".")
            cell_name = f"{module}.{prefix}{leaf}"
        else:
            cell_name = prefix + name
        patch.write(f"cell {cell_name} {master}\n")
        for pin, net in sorted(connections.items()):
            if master.startswith("ICG") and pin == "SE":
                patch.write(f"pin {cell_name} {pin} scan_en\n")
                continue
            if master.startswith("ICG") and pin == "CLK" or pin == "CLK" and name in added and net not in {new.instances[g][1]["GCLK"] for g in gates}:
                # a clock pin joins the layout's net that serves the same clock pin of a cell kept from the old netlist
                peers = [load for load, load_pin in new.loads[net] if load not in new_cells and load_pin == "CLK"]
                if not peers:
                    peers = [load for load, load_pin in new.loads[net] if load not in new_cells]
                if not peers:
                    sys.exit(f"{name}: no cell of the layout shares its clock {net}")
                # a kept cell of the same unit and kind: the tree's leaf nets, sized for flops within the clock
                # slew limit, serve flops, and its upper nets serve clock gates (three flops on a gate's net
                # read 75 ps at TT, against 60)
                module = name.rsplit(".", 1)[0]
                gate = master.startswith("ICG")
                peers.sort(key=lambda load: (not load.startswith(module), new.instances[load][0].startswith("ICG") != gate, load))
                patch.write(f"clock {cell_name} {pin} {peers[0]} CLK\n")
                continue
            if net.startswith("1'"):
                sys.exit(f"{name}: pin {pin} is tied to {net}, which takes a tie cell")
            patch.write(f"pin {cell_name} {pin} {prefix}{net}\n")
    for net, edge in sorted(boundaries.items()):
        patch.write(f"boundary {prefix}{net} {edge}\n")
    for name, pin, net in roots:
        patch.write(f"reconnect {name} {pin} {prefix}{net}\n")

print(f"cones: {len(added)} new registers, {len(changed)} changed registers, {len(new_cells)} cells to bring in, "
      f"{len(boundaries)} boundary nets")
for name, pins in changed:
    print(f"changed {name} {' '.join(pins)}")
