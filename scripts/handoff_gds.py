"""Reads a level's GDS back and holds it to the level's LEF abstract.

usage: python handoff_gds.py GDS LEF ALLOW_EMPTY CELL...

The GDS must have one top cell, named as the LEF's macro and as large as
its SIZE, and each CELL (the macros that the level places) must be in it
with shapes. Cells without shapes are listed, and only those whose names
match the regular expression ALLOW_EMPTY may stand.
"""

import re
import sys

import klayout.db


def lef_macro(path):
    text = open(path).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ValueError(f"{path} gives no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    return macros[0], float(size.group(1)), float(size.group(2)), offset


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    gds, lef, allow_empty = sys.argv[1:4]
    cells = sys.argv[4:]
    try:
        name, width, height, offset = lef_macro(lef)
        layout = klayout.db.Layout()
        layout.read(gds)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL  cannot check: {error}")
        return 2

    misses = 0

    def verdict(ok, text):
        nonlocal misses
        print(("PASS  " if ok else "FAIL  ") + text)
        misses += 0 if ok else 1

    tops = [cell.name for cell in layout.top_cells()]
    verdict(tops == [name], f"{gds.split('/')[-1]}: top cell {', '.join(tops) or 'none'}, LEF macro {name}")
    if not tops:
        return 1
    top = layout.top_cells()[0]
    box = top.dbbox()
    tolerance = layout.dbu
    expected = (-offset[0], -offset[1], width - offset[0], height - offset[1])
    found = (box.left, box.bottom, box.right, box.top)
    verdict(all(abs(a - b) <= tolerance for a, b in zip(found, expected)),
            "extent ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um, LEF {:.3f} x {:.3f} um".format(*found, width, height))

    for cell_name in cells:
        cell = layout.cell(cell_name)
        verdict(cell is not None and not cell.is_empty(), f"cell {cell_name} is in the GDS with its shapes")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    stray = [cell for cell in empty if not re.fullmatch(allow_empty, cell)]
    verdict(not stray, f"{len(empty)} cells without shapes, all of them the kit's own empty cells"
            + (f", but not {', '.join(stray[:8])}" if stray else ""))
    return 1 if misses else 0


sys.exit(main())
