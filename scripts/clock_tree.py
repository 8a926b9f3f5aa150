#!/usr/bin/env python3
"""Insertion delay and skew of the clk and clk_cfg trees at SS, TT and FF, from a layout stage's database.

Fails when a figure misses its limit, and also when a corner gives no figures or a line can't be read.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys

CLOCK_LINE = re.compile(
    r"^clock (\S+) sinks (\d+) insertion_late_ps (\S+) insertion_early_ps (\S+) skew_ps (\S+)$"
)
PAIR_LINE = re.compile(r"^pair (\S+) (\S+) paths (\d+) skew_ps (\S+)$")


def measure(args, corner):
    out = os.path.join(args.build, "reports", f"clock_tree_{args.stage}_{corner}.txt")
    os.makedirs(os.path.dirname(out), exist_ok=True)
    if os.path.exists(out):
        os.remove(out)
    env = dict(
        os.environ,
        CFR_BUILD=args.build,
        CLOCK_CHECK_STAGE=args.stage,
        CLOCK_CHECK_CORNER=corner,
        CLOCK_CHECK_PARASITICS=args.parasitics,
        CLOCK_CHECK_OUT=out,
    )
    log = os.path.join(args.build, f"clock_tree_{args.stage}_{corner}.log")
    with open(log, "w") as handle:
        result = subprocess.run(
            shlex.split(args.layout) + ["scripts/clock_tree.tcl"], env=env, stdout=handle, stderr=subprocess.STDOUT
        )
    if result.returncode != 0 or not os.path.exists(out):
        sys.exit(f"FAIL {corner}: the timing session ended with {result.returncode}, see {log}")
    clocks, pairs = {}, {}
    with open(out) as handle:
        for line in handle:
            line = line.strip()
            if match := CLOCK_LINE.match(line):
                name, sinks, late, early, skew = match.groups()
                clocks[name] = (int(sinks), float(late), float(early), float(skew))
            elif match := PAIR_LINE.match(line):
                source, target, paths, skew = match.groups()
                pairs[(source, target)] = (int(paths), float(skew))
            elif line:
                sys.exit(f"FAIL {corner}: unread line in {out}: {line}")
    return clocks, pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="9_cts")
    parser.add_argument("--parasitics", choices=["placement", "extracted"], default="placement")
    parser.add_argument("--corners", default="ss tt ff")
    parser.add_argument("--build", default=os.environ.get("CFR_BUILD", "build/flow"))
    parser.add_argument("--layout", required=True, help="command of the layout tool, as make passes it")
    parser.add_argument("--insertion-clk", type=float, default=380.0, help="ps")
    parser.add_argument("--insertion-cfg", type=float, default=450.0, help="ps")
    parser.add_argument("--skew", type=float, default=60.0, help="ps, within each clock")
    parser.add_argument("--pair-skew", type=float, default=60.0, help="ps, between clk and clk_cfg")
    args = parser.parse_args()

    insertion_limit = {"clk": args.insertion_clk, "clk_cfg": args.insertion_cfg}
    misses = 0
    print(f"{'corner':6} {'item':22} {'figure':>9} {'limit':>7}  result")

    def judge(corner, item, figure, limit, note=""):
        nonlocal misses
        ok = abs(figure) <= limit
        misses += not ok
        print(f"{corner:6} {item:22} {figure:9.1f} {limit:7.1f}  {'pass' if ok else 'MISS'}{note}")

    for corner in args.corners.split():
        clocks, pairs = measure(args, corner)
        for name in ("clk", "clk_cfg"):
            if name not in clocks or clocks[name][0] == 0:
                sys.exit(f"FAIL {corner}: no sinks measured on {name}")
            sinks, late, early, skew = clocks[name]
            judge(corner, f"{name} insertion", late, insertion_limit[name], f"  ({sinks} sinks, earliest {early:.1f})")
            judge(corner, f"{name} skew", skew, args.skew)
        for pair in (("clk", "clk_cfg"), ("clk_cfg", "clk")):
            if pair not in pairs or pairs[pair][0] == 0:
                sys.exit(f"FAIL {corner}: no paths found from {pair[0]} to {pair[1]}")
            paths, skew = pairs[pair]
            judge(corner, f"{pair[0]} -> {pair[1]} skew", skew, args.pair_skew, f"  ({paths} paths)")

    print(f"clock-check: {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
