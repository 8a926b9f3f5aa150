"""Readers for the kit's LEF views, a stage's DEF and a flat netlist, shared by the checks."""
import glob
import os
import re
import sys

MACROS = ("fakeram7_2048x39", "fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")


def fail(message):
    sys.exit(f"ERROR {message}")


def kit_cells():
    """Size, class and signal pins (direction and centre of the first shape) of every kit cell and macro."""
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef")
    paths = sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_*.lef")) + [f"{platform}/{name}.lef" for name in MACROS]
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing LEF {path}")
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE (\S+) BY (\S+)", body)
            kind = re.search(r"CLASS (\w+)(?: (\w+))?", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rect = re.search(r"RECT (\S+) (\S+) (\S+) (\S+)", pin_body)
                polygon = re.search(r"POLYGON ([^;]+);", pin_body)
                if rect:
                    x0, y0, x1, y1 = (float(v) for v in rect.groups())
                    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif polygon:
                    values = [float(v) for v in polygon.group(1).split()]
                    centre = (sum(values[0::2]) / len(values[0::2]), sum(values[1::2]) / len(values[1::2]))
                else:
                    centre = None
                pins[pin] = (direction.group(1) if direction else "INPUT", centre)
            cells[name] = {"size": (float(size.group(1)), float(size.group(2))),
                           "class": " ".join(v for v in kind.groups() if v) if kind else "",
                           "pins": pins}
    return cells


def flavour(master):
    found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return found.group(1) if found else None


def plain(name):
    return name.replace("\\", "")


class Layout:
    """The parts of a DEF that the checks read. Coordinates are in um."""

    def __init__(self, path, nets=False):
        if not os.path.exists(path):
            fail(f"missing DEF {path}")
        self.path = path
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
        if not units or not die:
            fail(f"{path}: no units or die area")
        self.units = float(units.group(1))
        self.die = [float(v) / self.units for v in die.groups()]

        self.rows = []
        for x, y, orient, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            self.rows.append((float(x) / self.units, float(y) / self.units, (float(x) + int(count) * int(step)) / self.units))
        if not self.rows:
            fail(f"{path}: no rows")

        self.components = {}
        self.unplaced = []
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
            if place:
                self.components[plain(name)] = (master, float(place.group(2)) / self.units,
                                                float(place.group(3)) / self.units, place.group(4))
            else:
                self.unplaced.append(plain(name))
                self.components[plain(name)] = (master, None, None, None)

        self.regions = {}
        for name, rects, kind in re.findall(r"^\s*- (\S+) ((?:\( \S+ \S+ \) \( \S+ \S+ \) )+)\+ TYPE (\w+)",
                                            self.section(text, "REGIONS", required=False), re.M):
            values = [float(v) / self.units for v in re.findall(r"-?\d+", rects)]
            self.regions[name] = ([tuple(values[i:i + 4]) for i in range(0, len(values), 4)], kind)
        self.groups = {}
        for entry in self.section(text, "GROUPS", required=False).split(";"):
            words = entry.split()
            if len(words) >= 2 and words[0] == "-":
                region = words[words.index("REGION") + 1] if "REGION" in words else None
                members = [plain(w) for w in words[2:words.index("+")]] if "+" in words else [plain(w) for w in words[2:]]
                self.groups[words[1]] = (members, region)

        self.nets = {}
        self.wire = {}
        if nets:
            for entry in self.section(text, "NETS").split(";\n"):
                found = re.match(r"\s*- (\S+)(.*)", entry, re.S)
                if not found:
                    continue
                name, body = found.groups()
                head, _, routing = body.partition("+ ROUTED")
                self.nets[plain(name)] = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                if routing:
                    self.wire[plain(name)] = self.routed_length(routing)

    @staticmethod
    def section(text, name, required=True):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            if required:
                fail(f"no {name} section")
            return ""
        return found.group(1)

    def routed_length(self, routing):
        """Length of a net's routed wires: the sum of its segments, vias and patches counted as nothing."""
        total = 0.0
        for piece in re.split(r"\bNEW\b", routing):
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                total += abs(x1 - x0) + abs(y1 - y0)
        return total / self.units

    def core(self, cells):
        """The core as the rows' extent with the macros inside it, since rows are cut around the macros."""
        x0 = min(r[0] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        x1 = max(r[2] for r in self.rows)
        y1 = max(r[1] for r in self.rows) + min(c["size"][1] for c in cells.values() if c["class"] == "CORE")
        for master, x, y, _ in self.components.values():
            if master in MACROS and x is not None:
                width, height = cells[master]["size"]
                x0, y0, x1, y1 = min(x0, x), min(y0, y), max(x1, x + width), max(y1, y + height)
        return x0, y0, x1, y1

    def pin_position(self, inst, pin, cells):
        master, x, y, orient = self.components[inst]
        width, height = cells[master]["size"]
        offset = cells[master]["pins"].get(pin, (None, None))[1] or (width / 2, height / 2)
        px, py = offset
        if orient in ("S", "FN"):
            px = width - px
        if orient in ("S", "FS"):
            py = height - py
        return x + px, y + py


def read_netlist(path, cells):
    """Kit cells and macros of a flat netlist: name -> (master, {pin: net}), with plain names."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}]*?)\s*\)")
    instances = {}
    for body in text.split(";"):
        found = statement.match(body)
        if not found or found.group(1) not in cells:
            continue
        master, name, ports = found.groups()
        pins = {}
        for pin, net in connection.findall(ports):
            if net.startswith("{"):
                # a bus in concatenation order, most significant bit first
                bits = [plain(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            else:
                pins[pin] = plain(net.strip())
        instances[plain(name)] = (master, pins)
    if not instances:
        fail(f"{path}: no kit cells read")
    return instances
