"""Writes the outline and pin sides of a LEF abstract as a reStructuredText table.

usage: lef_pins.py LEF GROUP... > TABLE

Each GROUP is a glob over pin names (ser0_*, port_clk*) and gives one row
with its pin count, edge, layers and extent along the edge. A signal pin
that no group matches gets a row of its own, and the supply pins come last.
"""

import fnmatch
import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    if not size or not macro:
        sys.exit(f"{path}: no macro with a SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins


def edge(shape, width, height):
    _, x0, y0, x1, y1 = shape
    gaps = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] < 1.0 else "inside"


def along(shape, side):
    _, x0, y0, x1, y1 = shape
    return ((x0 + x1) / 2) if side in ("south", "north") else ((y0 + y1) / 2)


def describe(names, pins, width, height):
    sides = set()
    layers = set()
    positions = []
    for name in names:
        for shape in pins[name][1]:
            side = edge(shape, width, height)
            sides.add(side)
            layers.add(shape[0])
            positions.append(along(shape, side))
    if not positions:
        extent = "no shape"
    elif max(positions) - min(positions) < 0.01:
        extent = f"{min(positions):.2f}"
    else:
        extent = f"{min(positions):.2f} to {max(positions):.2f}"
    return ", ".join(sorted(sides)), ", ".join(sorted(layers)), extent


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    macro, width, height, pins = read_lef(sys.argv[1])
    signals = [name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")]
    rows = []
    taken = set()
    for group in sys.argv[2:]:
        names = [name for name in signals if fnmatch.fnmatchcase(name, group) and name not in taken]
        if names:
            taken.update(names)
            rows.append((f"``{group}``", len(names), *describe(names, pins, width, height)))
    for name in signals:
        if name not in taken:
            rows.append((f"``{name}``", 1, *describe([name], pins, width, height)))
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            layers = ", ".join(sorted({shape[0] for shape in shapes}))
            widths = sorted({round(min(s[3] - s[1], s[4] - s[2]), 2) for s in shapes})
            upright = sum(1 for s in shapes if s[4] - s[2] > s[3] - s[1])
            course = "north-south" if upright * 2 > len(shapes) else "east-west"
            rows.append((f"``{name}`` ({use.lower()})", len(shapes), f"{course} straps over the core",
                         layers, f"{len(shapes)} straps, {', '.join(f'{w:g}' for w in widths)} um wide"))

    print(f"``{macro}``: {width:g} x {height:g} um, origin at the lower left corner.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ("Pins", "Count", "Edge", "Layer", "Position along the edge (um)")
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


main()
