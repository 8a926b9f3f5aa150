#!/usr/bin/env python3
"""Activity of a netlist over one window of a testbench run, as pin activity for the power analysis.

usage: power_run.py --test idle|workload --netlist NETLIST --cells CELLS --simulate "COMMAND"
                    --window "OPTIONS" --out DIR

OPTIONS are the simulator's own for writing activity from a start time to a file and ending the run at
an end time, with {saif}, {start} and {end} in place of the file and the times in ps.

The window comes from a run of the RTL with the window monitor beside the bench: for idle, the stretch
before the first symbol in which no stream moves and no register is written; for workload, the first
symbol from its first grid beat to its last output beat. The netlist then runs to the window's end with
the simulator writing activity from its start. The netlist run must show the same window and nothing
else, and it stops at the window's end, so the bench's closing verdict is not reached there.
"""
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys

WINDOWS = {"idle": "idle", "workload": "symbol"}
PERIOD_NS = "0.678168"
KIT_SEQ = "${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

parser = argparse.ArgumentParser()
parser.add_argument("--test", choices=sorted(WINDOWS), required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--simulate", required=True)
parser.add_argument("--window", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--design", default="design.json")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)


def fail(message):
    sys.exit(f"ERROR power run {args.test}: {message}")


# file lists
design = json.load(open(args.design))
bench = design["bench"]["files"] + ["scripts/power_window.sv"]
macros = sorted(glob.glob("models/*.v"))
rtl = [f"+incdir+{folder}" for folder in design.get("inc") or []]
for pattern in design["files"]:
    rtl += sorted(glob.glob(pattern))
rtl_list = os.path.join(args.out, "rtl.f")
open(rtl_list, "w").write("\n".join(rtl + bench + ["-v " + KIT_SEQ]) + "\n")
netlist_list = os.path.join(args.out, "netlist.f")
open(netlist_list, "w").write("\n".join([args.netlist, args.cells] + macros + bench) + "\n")
plusargs = ["--top", "cfr_tb", "--top", "cfr_power_window", "--seed", "1", f"+test={args.test}", f"+period_ns={PERIOD_NS}"]


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def window(log):
    lines = open(log).read().splitlines()
    found = [line.split()[2:] for line in lines if line.startswith(f"WINDOW {WINDOWS[args.test]} ")]
    if len(found) != 1:
        fail(f"{log}: {len(found)} windows of kind {WINDOWS[args.test]}")
    return [int(v) for v in found[0]], lines


# the window from the RTL
rtl_log = os.path.join(args.out, f"{args.test}_rtl.log")
if run(shlex.split(args.simulate) + ["-f", rtl_list] + plusargs, rtl_log) != 0:
    fail(f"the RTL run failed, see {rtl_log}")
(start, end, cycles), lines = window(rtl_log)
if lines[-1] != "BENCH PASS":
    fail(f"the RTL run did not pass, see {rtl_log}")

# the netlist up to the window's end, where the monitor prints the window; the run ends there on the
# window option, so its exit status is not read
saif = os.path.join(args.out, f"{args.test}.saif")
log = os.path.join(args.out, f"{args.test}_netlist.log")
if os.path.exists(saif):
    os.remove(saif)
window_options = args.window.format(saif=saif, start=start, end=end)
run(shlex.split(args.simulate) + ["-f", netlist_list] + plusargs + shlex.split(window_options), log)
(net_start, net_end, net_cycles), lines = window(log)
if (net_start, net_end, net_cycles) != (start, end, cycles):
    fail(f"the netlist's window {net_start} to {net_end} differs from the RTL's {start} to {end}")
unexpected = [line for line in lines if not re.match(r"(test |case |WINDOW )", line)]
if unexpected:
    fail(f"the netlist run printed {unexpected[0]!r}, see {log}")
if not os.path.exists(saif):
    fail(f"no activity file {saif}, see {log}")
print(f"{args.test}: window {start} to {end} ps, {cycles} cycles, same in the RTL and the netlist")

result = subprocess.run([sys.executable, "scripts/saif_window.py", args.netlist, saif,
                         os.path.join(args.out, f"{args.test}_pins.saif"), str(end - start)])
sys.exit(result.returncode)
