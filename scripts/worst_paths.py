"""Classify the worst setup paths of a full timing report by unit, memory and wire share.

usage: worst_paths.py REPORT COUNT MACRO_MASTER... > table

The COUNT worst paths of the report are listed, worst first.

The report comes from scripts/worst_paths.tcl (times in ps). Each path's data part runs from the
launch register's clock pin to the capture pin. A row whose instance differs from the row before
it is an input pin, and its delay is the wire's from the driving pin; every other row is a cell
delay. A path goes through a memory when a pin of a memory master lies on it. The unit is the
instance path up to its third level (u_lane[1].u_core.u_fft).
"""
import re
import sys

ROW = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def instance(pin):
    return pin.rsplit("/", 1)[0]


def unit(pin, port):
    """The register's module path, up to three levels; a port's name where the path meets a port."""
    parts = re.split(r"\.(?![^\[]*\])", instance(pin))
    return ".".join(parts[:-1][:3]) if len(parts) > 1 else port


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        start = re.match(r"Startpoint: (\S+)", block).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        rows = [m.groups() for m in map(ROW.match, block.split("data arrival time")[0].splitlines()) if m]
        rows = [row for row in rows if "/" in row[2]]
        if slack is None or end is None or len(rows) < 2:
            raise SystemExit("unparsed path:\n" + block[:600])
        yield float(slack.group(1)), start, end.group(1), rows


def main():
    report, count, masters = sys.argv[1], int(sys.argv[2]), set(sys.argv[3:])
    found = sorted(paths(open(report).read()), key=lambda path: path[0])[:count]
    if not found:
        raise SystemExit("no path in the report")
    print("slack_ps cells wire_ps data_ps wire_share memory start_unit end_unit")
    for slack, start, end, rows in found:
        wire = cell = 0.0
        for before, row in zip(rows, rows[1:]):
            if instance(row[2]) != instance(before[2]):
                wire += float(row[0])
            else:
                cell += float(row[0])
        memory = "yes" if any(row[3] in masters for row in rows) else "no"
        cells = len({instance(row[2]) for row in rows})
        total = wire + cell
        print(f"{slack:.1f} {cells} {wire:.1f} {total:.1f} {100 * wire / total:.1f}% {memory} "
              f"{unit(rows[0][2], start)} {unit(rows[-1][2], end)}")


if __name__ == "__main__":
    main()
