#!/usr/bin/env python3
"""Lists the ports of a module in a structural netlist, one bit a line.

usage: verilog_ports.py NETLIST MODULE PORTS [CHIP COPIES]

Each line of PORTS holds the bit's name, its direction and whether the
module's own logic reads or drives it (used or unused). With CHIP, a
netlist is also written that places COPIES instances of MODULE, each pin
tied to a port of its own, as chip integration would.
"""

import re
import sys


def module_text(netlist, module):
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"{netlist}: no module {module}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"{netlist}: module {module} has no end")
    return text[start.end():end]


def ports(body):
    found = []
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;", re.M)
    for match in pattern.finditer(body):
        direction, _, high, low, name = match.groups()
        if high is None:
            found.append((name, direction, None))
            continue
        step = 1 if int(low) <= int(high) else -1
        for index in range(int(high), int(low) - step, -step):
            found.append((name, direction, index))
    return found


def used_bits(body):
    # connections and assignments, after the port list and the declarations
    statements = [s for s in body.split(";")[1:] if not re.match(r"\s*(input|output|inout|wire)\b", s)]
    text = ";".join(statements)
    bits = set(re.findall(r"\\?([A-Za-z_][\w.$]*)\s*\[(\d+)\]", text))
    whole = set(re.findall(r"(?<![\w\\.$])([A-Za-z_][\w$]*)(?![\w$]*\s*\[)", text))
    return bits, whole


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def write_chip(path, module, found, copies):
    widths = {}
    for name, direction, index in found:
        entry = widths.setdefault(name, [direction, None, None])
        if index is not None:
            entry[1] = index if entry[1] is None else max(entry[1], index)
            entry[2] = index if entry[2] is None else min(entry[2], index)
    lines = []
    names = []
    declarations = []
    for copy in range(copies):
        for name, (direction, high, low) in widths.items():
            port = f"bank{copy}_{name}"
            names.append(port)
            span = "" if high is None else f"[{high}:{low}] "
            declarations.append(f"  {direction} {span}{port};")
    lines.append(f"module {module}_chip ({', '.join(names)});")
    lines.extend(declarations)
    for copy in range(copies):
        pins = [f"    .{name}(bank{copy}_{name})" for name in widths]
        lines.append(f"  {module} u_bank{copy} (")
        lines.append(",\n".join(pins))
        lines.append("  );")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit(__doc__)
    netlist, module, output = sys.argv[1:4]
    body = module_text(netlist, module)
    found = ports(body)
    if not found:
        sys.exit(f"{netlist}: module {module} declares no port")
    bits, whole = used_bits(body)
    with open(output, "w") as listing:
        for name, direction, index in found:
            used = name in whole if index is None else ((name, str(index)) in bits or name in whole)
            listing.write(f"{bit_name(name, index)} {direction} {'used' if used else 'unused'}\n")
    if len(sys.argv) == 6:
        write_chip(sys.argv[4], module, found, int(sys.argv[5]))


main()
