#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser(description="Router violations and slack after routing, against the open items.")
parser.add_argument("reports", help="the flow's report folder, such as build/flow/reports")
parser.add_argument("--pending", default="signoff/pending", help="open items, a key and a reason on each row")
args = parser.parse_args()


def fail(message):
    sys.exit(f"ERROR route-check: {message}")


def report(name):
    path = os.path.join(args.reports, name)
    if not os.path.isfile(path):
        fail(f"missing report {path}")
    return path, open(path).read().splitlines()


# router violations, three lines each
drc_path, lines = report("eco_drc.rpt")
types = collections.Counter()
layers = collections.Counter()
boxes = 0
for number, line in enumerate(lines, 1):
    found = re.fullmatch(r"violation type: (.+)", line)
    if found:
        types[found.group(1).strip()] += 1
        continue
    found = re.fullmatch(r"\s+bbox = \(\S+, \S+\) - \(\S+, \S+\) on Layer (\S+)", line)
    if found:
        boxes += 1
        layers[found.group(1)] += 1
        continue
    if re.fullmatch(r"\s+srcs:.*", line) or not line.strip():
        continue
    fail(f"{drc_path}:{number}: unparsed line: {line}")
violations = sum(types.values())
if boxes != violations:
    fail(f"{drc_path}: {violations} violations but {boxes} boxes")

# antenna count and slack after the repair on the routed database, on extracted wires
detail_path, lines = report("eco_summary.txt")
antennas = [line.split() for line in lines if line.startswith("antenna_violations")]
if len(antennas) != 1 or len(antennas[0]) != 2 or not antennas[0][1].isdigit():
    fail(f"{detail_path}: no single line 'antenna_violations N'")
antennas = int(antennas[0][1])

summary_path = detail_path
repaired = [line.split() for line in lines if line.split()[:1] == ["repaired"]]
if len(repaired) != 1:
    fail(f"{summary_path}: {len(repaired)} lines start with 'repaired', one expected")
fields = repaired[0][1:]
names = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
if len(fields) != 2 * len(names) or tuple(fields[0::2]) != names:
    fail(f"{summary_path}: unparsed line: {' '.join(repaired[0])}")
try:
    slack = dict(zip(names, (float(value) for value in fields[1::2])))
except ValueError:
    fail(f"{summary_path}: unparsed line: {' '.join(repaired[0])}")

# the worst path of each kind in the timing report of the same step names its corner and ends
timing_path, lines = report("eco_timing.txt")
paths = []
path = {}
for line in lines:
    for key, pattern in (("start", r"Startpoint: (\S+)"), ("end", r"Endpoint: (\S+)"),
                         ("kind", r"Path Type: (max|min)"), ("corner", r"Corner: (\S+)")):
        found = re.match(pattern, line)
        if found:
            path[key] = found.group(1)
    found = re.fullmatch(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
    if found:
        if set(path) != {"start", "end", "kind", "corner"}:
            fail(f"{timing_path}: a slack line without its path's start, end, type and corner")
        path["slack"] = float(found.group(1))
        paths.append(path)
        path = {}
worst = {}
for kind, figure in (("max", "setup_wns_ps"), ("min", "hold_wns_ps")):
    listed = [path for path in paths if path["kind"] == kind]
    if not listed:
        fail(f"{timing_path}: no {kind} path")
    worst[kind] = min(listed, key=lambda path: path["slack"])
    if abs(worst[kind]["slack"] - slack[figure]) > 0.11:
        fail(f"{timing_path}: worst {kind} path {worst[kind]['slack']} ps against {figure} {slack[figure]} in {summary_path}")

# open items of the project, a key and its reason on each row
if not os.path.exists(args.pending):
    fail(f"missing pending list {args.pending}")
rows = []
for line in open(args.pending):
    if line.strip() and not line.lstrip().startswith("#"):
        key, _, reason = line.strip().partition(" ")
        rows.append((key, reason.strip()))

# figures with their sources
def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


drc_figure = plural(violations, "violation")
if violations:
    drc_figure += (f" ({', '.join(f'{count} {name}' for name, count in types.most_common())};"
                   f" {', '.join(f'{count} on {layer}' for layer, count in layers.most_common())})")
results = [("flow:route_drc", violations == 0, drc_figure, drc_path),
           ("flow:route_drc", antennas == 0, plural(antennas, "antenna violation"), detail_path)]
for key, kind, wns, tns in (("flow:setup", "max", "setup_wns_ps", "setup_tns_ps"),
                            ("flow:hold", "min", "hold_wns_ps", "hold_tns_ps")):
    path = worst[kind]
    results.append((key, slack[wns] >= 0,
                    f"WNS {slack[wns]:+.1f} ps, TNS {slack[tns]:.1f} ps; worst at {path['corner']}, {path['start']} to {path['end']}",
                    f"{summary_path} (repaired), {timing_path}"))

failed = 0
keys = sorted({key for key, *_ in results})
for key, ok, figure, source in results:
    matched = [reason for pattern, reason in rows if fnmatch.fnmatchcase(key, pattern)]
    if ok:
        print(f"ok   {key}: {figure} [{source}]")
    elif matched:
        print(f"open {key}: {figure} [{source}]; pending: {matched[0]}")
    else:
        print(f"MISS {key}: {figure} [{source}]")
        failed += 1

# a row under which nothing fails must go
for pattern, reason in rows:
    covered = [key for key in keys if fnmatch.fnmatchcase(key, pattern)]
    if covered and all(ok for key, ok, *_ in results if key in covered):
        print(f"MISS {pattern}: pending row with nothing failing under it, remove it from {args.pending}")
        failed += 1

print(f"route-check: {failed} {'miss' if failed == 1 else 'misses'}")
sys.exit(1 if failed else 0)
