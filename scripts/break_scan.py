#!/usr/bin/env python3
"""Copy a netlist with the scan input of one chain's first flop tied low, for the scan bench's own
failure run.

usage: break_scan.py NETLIST SCAN_CHAINS.txt CHAIN OUT.v
"""
import re
import sys

netlist, chains, chain, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
first = None
current = None
for line in open(chains):
    words = line.split()
    if words[0] == "chain":
        current = int(words[1])
    elif current == chain and words[0] == "flop":
        first = words[1]
        break
if first is None:
    sys.exit(f"chain {chain} has no flop in {chains}")

text = open(netlist).read()
name = first if re.fullmatch(r"[A-Za-z_]\w*", first) else "\\" + first + " "
start = text.find(" " + name)
if start < 0:
    sys.exit(f"{first} not found in {netlist}")
end = text.index(";", start)
cell, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{first}: {count} SI pins in {netlist}")
open(out, "w").write(text[:start] + cell + text[end:])
print(f"chain {chain}: SI of {first} tied low in {out}")
