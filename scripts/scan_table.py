#!/usr/bin/env python3
"""Write the scan bench's chain table from the flow's chain list: a hex word a chain, its flop count
times two, plus one where the chain inverts from scan_in to scan_out.

usage: scan_table.py SCAN_CHAINS.txt OUT.hex
"""
import sys

chains = []
for number, line in enumerate(open(sys.argv[1]), 1):
    words = line.split()
    if not words:
        continue
    if words[0] == "chain":
        chains.append({"index": int(words[1]), "flops": 0, "inverters": 0, "lockups": 0})
    elif words[0] == "flop" and chains:
        chains[-1]["flops"] += 1
    elif words[0] == "inverter" and chains:
        chains[-1]["inverters"] += 1
    elif words[0] == "lockup" and chains:
        chains[-1]["lockups"] += 1
    else:
        sys.exit(f"{sys.argv[1]}:{number}: unread line: {line.strip()}")
if [chain["index"] for chain in chains] != list(range(24)):
    sys.exit(f"{sys.argv[1]}: expected chains 0 to 23, found {[chain['index'] for chain in chains]}")

# every scan flop drives the chain from QN, so each one inverts, as does each end inverter
with open(sys.argv[2], "w") as out:
    for chain in chains:
        inverts = (chain["flops"] + chain["inverters"]) % 2
        out.write(f"{chain['flops'] * 2 + inverts:08x}\n")
lengths = [chain["flops"] for chain in chains]
print(f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
      f"{sum(c['inverters'] for c in chains)} end inverters, {sum(c['lockups'] for c in chains)} lockup latches, "
      f"{sum((c['flops'] + c['inverters']) % 2 for c in chains)} chains inverting end to end")
