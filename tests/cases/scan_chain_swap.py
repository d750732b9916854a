#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "scan_shift"))
import scan_netlist

# The flops at one position of two chains trade scan inputs, so each chain
# runs on into the other with every length unchanged
FIRST_CHAIN = 2
SECOND_CHAIN = 5
POSITION = 800

if len(sys.argv) != 3:
    sys.exit("usage: scan_chain_swap.py TILE_NETLIST COPY")
source, copy = sys.argv[1:]
netlist = scan_netlist.Netlist(source, "tse_tile")
flops = []
for chain in (FIRST_CHAIN, SECOND_CHAIN):
    trace = scan_netlist.trace_chain(netlist, chain)
    if trace["error"] or len(trace["members"]) <= POSITION:
        sys.exit("scan_chain_swap: chain %d of %s is not whole" % (chain, source))
    flops.append(trace["members"][POSITION])

with open(source) as handle:
    text = handle.read()
spans = []
for flop in flops:
    statement = re.search(re.escape(flop) + r"\s*\((.*?)\);", text, re.S)
    scan_input = re.search(r"\.SI\(([^()]*)\)", statement.group(1)) if statement else None
    if not scan_input:
        sys.exit("scan_chain_swap: no SI connection of %s" % flop)
    spans.append((statement.start(1) + scan_input.start(1), statement.start(1) + scan_input.end(1)))

(first_start, first_end), (second_start, second_end) = sorted(spans)
first_net = text[first_start:first_end]
second_net = text[second_start:second_end]
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
with open(copy, "w") as handle:
    handle.write(text)
print("scan_chain_swap: flop %d of chains %d and %d trade SI (%s, %s)"
      % (POSITION, FIRST_CHAIN, SECOND_CHAIN, scan_netlist.bare(flops[0]), scan_netlist.bare(flops[1])))
