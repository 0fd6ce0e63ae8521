"""Draw pairs of TopMetal2 lines for the check of the kit's recommended rules.

usage: topmetal2_lines.py OUT.gds

The kit's recommended rule TM2.bR asks for 5.0 um of space beside a
TopMetal2 line wider than 5.0 um where two lines run side by side for more
than 50.0 um. Four pairs of lines stand in cell "topmetal2_cases", each line
100 um long unless said otherwise:

- "close": 6.0 um wide, 2.0 um apart (breaks TM2.bR, the power grid's pair of
  release 2.3);
- "spaced": 6.0 um wide, 5.0 um apart (keeps it);
- "narrow": 5.0 um wide, 2.0 um apart (keeps it: neither line is wider);
- "short": 6.0 um wide, 2.0 um apart, beside each other for 40 um only
  (keeps it).

Exactly one marker, between the lines of "close" at (50.0, 7.0), must come.
"""

import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def line(cell, layout, x1, y1, x2, y2):
    cell.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(x1, y1, x2, y2))


def pair(cell, layout, y, width, space, length=100.0, shift=0.0):
    line(cell, layout, 0.0, y, length, y + width)
    line(cell, layout, shift, y + width + space, shift + length, y + 2 * width + space)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_cases")
    # pairs 40 um apart from each other, far beyond the rule's reach
    pair(top, layout, 0.0, 6.0, 2.0)                 # close: lines at y 0-6 and 8-14
    pair(top, layout, 40.0, 6.0, 5.0)                # spaced
    pair(top, layout, 80.0, 5.0, 2.0)                # narrow
    pair(top, layout, 120.0, 6.0, 2.0, shift=60.0)   # short: 40 um side by side
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
