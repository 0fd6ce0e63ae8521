#!/usr/bin/env python3
"""Swap the scan inputs of two flops of one chain in a copy of a netlist.

usage: scan_chain_swap.py MEMBERS NETLIST OUT CHAIN FIRST SECOND

MEMBERS is the member list of the chain trace (chain and instance per line),
and FIRST and SECOND are positions in the chain, counted from scan_in. The
chain then skips the flops between them and loops through them, so the shift
simulation must fail on that chain alone.
"""

import re
import sys


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


def main():
    members_path, netlist_path, out_path, chain, first, second = sys.argv[1:7]
    chain, first, second = int(chain), int(first), int(second)

    members = []
    with open(members_path) as members_file:
        for line in members_file:
            fields = line.split()
            if len(fields) == 2 and int(fields[0]) == chain:
                members.append(fields[1])
    if max(first, second) >= len(members):
        sys.exit(f"chain {chain} has {len(members)} members, fewer than position {max(first, second) + 1}")

    text = open(netlist_path).read()
    spans = []
    nets = []
    for position in (first, second):
        name = verilog_name(members[position])
        start = text.find(" " + name + " (")
        if start < 0:
            start = text.find(" " + name + "(")
        if start < 0:
            sys.exit(f"{members[position]} is not in {netlist_path}")
        end = text.index(");", start)
        pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, end)
        if pin is None:
            sys.exit(f"{members[position]} has no SCD connection")
        spans.append(pin.span(1))
        nets.append(pin.group(1))

    # the later span first, so the earlier offsets still hold
    edits = sorted(zip(spans, reversed(nets)), reverse=True)
    for (begin, finish), net in edits:
        text = text[:begin] + net + text[finish:]
    with open(out_path, "w") as out_file:
        out_file.write(text)
    print(f"chain {chain}: SCD of {members[first]} and {members[second]} swapped ({nets[0]}, {nets[1]})")


main()
