#!/usr/bin/env python3
"""Latency probe taps on the flops of a routed netlist.

Usage: latency_taps.py NETLIST OUTPUT.svh
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
netlist, output = sys.argv[1:]

# Each tap is the Q pin of the flop that holds the register, named after it by synthesis
widths = {"link_up": 1, "rx_valid": 1, "rx_data": 32, "rx_k": 4}
signals = {"link_up": "link_up", "rx_valid": "word_valid", "rx_data": "word_data", "rx_k": "word_k"}
pattern = re.compile(r"^\s*(\w+)\s+\\(g_link\[([01])\]\.u_multilane\.(link_up|rx_valid|rx_data|rx_k)(?:\[(\d+)\])?\$\S*)\s+\(")
found = {}
cell = None
for line in open(netlist):
    match = pattern.match(line)
    if match:
        kind, name, link, register, bit = match.groups()
        key = (int(link), register, int(bit or 0))
        if key in found:
            sys.exit("latency_taps: two flops for %s in %s" % (name, netlist))
        cell = [key, name, kind, False]
        found[key] = cell
        if ".Q(" in line:
            cell[3] = True
    elif cell is not None:
        if ".Q(" in line:
            cell[3] = True
        if ");" in line:
            cell = None

lines = []
for link in (0, 1):
    for register, width in widths.items():
        for bit in range(width):
            key = (link, register, bit)
            if key not in found:
                sys.exit("latency_taps: no flop for link %d %s bit %d in %s" % (link, register, bit, netlist))
            name, kind, has_q = found[key][1:]
            if not has_q:
                sys.exit("latency_taps: %s (%s) has no Q pin" % (name, kind))
            index = "[%d]" % link + ("[%d]" % bit if width > 1 else "")
            lines.append("assign %s%s = dut.\\%s .Q;" % (signals[register], index, name))

with open(output, "w") as out:
    out.write("// Written by scripts/latency_taps.py from %s\n" % netlist)
    out.write("\n".join(lines) + "\n")
print("latency_taps: %d taps" % len(lines))
