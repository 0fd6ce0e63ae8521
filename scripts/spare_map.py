"""Reads the spare map of a metal-only change and writes the connections
that it makes, one pin a line: instance, master, pin and net, separated by
tabs.

usage: spare_map.py MAP > USED

The map is a table with a header line, separated by tabs. One column holds
the instance (a header with "instance" or "spare"), a spare cell or a cell
of the logic whose pin the change moves, and one may hold its master
("master", "cell" or "type"). The pins are either one a row, in columns
"pin" and "net", or all in one column ("pins") as PIN=NET pairs separated
by spaces or commas. Other columns are left aside, and lines that begin
with # are comments. The map must name at least one spare.
"""

import re
import sys

SPARE = re.compile(r"spare_\d+_[a-z0-9]+(_[0-9]+)?_\d+")
NAME = re.compile(r"\S+")
PAIR = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s*(?:=|:|->)\s*([^\s,;]+)")


def column(header, *words, exclude=()):
    found = [index for index, name in enumerate(header)
             if any(word in name for word in words) and not any(word in name for word in exclude)]
    if len(found) > 1:
        raise ValueError(f"the header names {len(found)} columns for {' or '.join(words)}")
    return found[0] if found else None


def read_map(path):
    lines = [(number, line.rstrip("\n")) for number, line in enumerate(open(path), start=1)]
    lines = [(number, line) for number, line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not lines:
        raise ValueError(f"{path} is empty")
    header = [name.strip().lower() for name in lines[0][1].split("\t")]
    instance = column(header, "instance", "spare")
    master = column(header, "master", "cell", "type", exclude=("instance", "spare"))
    pin = column(header, "pin", exclude=("pins",))
    net = column(header, "net", exclude=("nets",))
    pins = column(header, "pins")
    if instance is None:
        raise ValueError(f"the header of {path} has no instance column")
    if pins is None and (pin is None or net is None):
        raise ValueError(f"the header of {path} has neither pin and net columns nor a pins column")

    rows = []
    for number, line in lines[1:]:
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != len(header):
            raise ValueError(f"line {number} of {path} has {len(fields)} fields, not {len(header)}")
        name = fields[instance]
        if not NAME.fullmatch(name):
            raise ValueError(f"line {number} of {path} names no instance")
        kind = fields[master] if master is not None else ""
        if pins is not None:
            pairs = PAIR.findall(fields[pins])
            if not pairs or PAIR.sub("", fields[pins]).strip(" ,;"):
                raise ValueError(f"cannot read the pins of line {number} of {path}")
        else:
            if not fields[pin] or not fields[net]:
                raise ValueError(f"line {number} of {path} gives no pin or net")
            pairs = [(fields[pin], fields[net])]
        for pin_name, net_name in pairs:
            rows.append((name, kind, pin_name, net_name.replace("\\", "")))
    if not any(SPARE.fullmatch(row[0]) for row in rows):
        raise ValueError(f"{path} lists no spare")

    seen = {}
    for name, kind, pin_name, net_name in rows:
        if (name, pin_name) in seen and seen[(name, pin_name)] != net_name:
            raise ValueError(f"{path} puts {name}/{pin_name} on {seen[(name, pin_name)]} and on {net_name}")
        seen[(name, pin_name)] = net_name
    masters = {}
    for name, kind, _, _ in rows:
        if kind and masters.setdefault(name, kind) != kind:
            raise ValueError(f"{path} gives {name} two masters")
    return sorted(set(rows))


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        rows = read_map(sys.argv[1])
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL  cannot read the spare map: {error}", file=sys.stderr)
        return 2
    for row in rows:
        print("\t".join(row))
    return 0


sys.exit(main())
