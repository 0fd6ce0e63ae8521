#!/usr/bin/env python3
"""Tie the reset of the flop behind one output port inactive, in a copy of a
netlist.

usage: reset_x_untied.py NETLIST OUT PORT

The flop is found from the port back through buffers. Its register holds its
value until a request comes, so it stays unknown after reset and the reset
simulation must fail on PORT.
"""

import re
import sys

OUTPUT_PINS = ("X", "Y", "Q")
INSTANCE = re.compile(r"(?ms)^ (sg13g2_\w+) (\\\S+ |\w+) ?\((.*?)\);$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    netlist_path, out_path, port = sys.argv[1:4]
    text = open(netlist_path).read()

    drivers = {}
    for instance in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(instance.group(3))}
        for name in OUTPUT_PINS:
            if name in pins:
                drivers[pins[name]] = (instance, pins)

    net = port
    for _ in range(20):
        if net not in drivers:
            sys.exit(f"no cell drives {net} in {netlist_path}")
        instance, pins = drivers[net]
        cell = instance.group(1)
        if cell.startswith("sg13g2_sdfrbpq"):
            break
        if not re.match(r"sg13g2_(buf|dlygate)", cell):
            sys.exit(f"{port} is driven through {cell}, not a buffer")
        net = pins["A"]
    else:
        sys.exit(f"no flop found behind {port}")

    body = instance.group(0)
    tied = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", body)
    if tied == body:
        sys.exit(f"{instance.group(2).strip()} has no RESET_B connection")
    with open(out_path, "w") as out_file:
        out_file.write(text[:instance.start()] + tied + text[instance.end():])
    print(f"{port}: RESET_B of {instance.group(2).strip()} tied high")


main()
