"""Draw three gates with long wires for the antenna check.

usage: antenna_long_wire.py OUT.gds

The gate in cell "bare" has a 300 um Metal1 wire and no diffusion on its net.
In cell "late" the net reaches a diffusion only through Metal3, so the kit's
deck counts it as protected while the stricter deck counts the Metal1 and
Metal2 area below that joint. In cell "guarded" a diffusion joins the net on
Metal1, which both decks pass. Each gate is 0.13 x 1.0 um.
"""

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def gate(cell, layout):
    # transistor with its poly contact on Metal1 at x = 0 .. 0.5
    box(cell, layout, ACTIV, -1.0, -0.5, 1.0, 0.5)
    box(cell, layout, GATPOLY, -0.065, -0.8, 0.065, 1.2)
    box(cell, layout, GATPOLY, -0.2, 1.0, 0.2, 1.4)
    box(cell, layout, CONT, -0.08, 1.12, 0.08, 1.28)
    box(cell, layout, METAL1, -0.2, 1.0, 0.5, 1.4)


def diffusion(cell, layout, x):
    # 1 x 1 um n diffusion with a contact, under a Metal1 pad at x
    box(cell, layout, ACTIV, x - 0.5, 0.7, x + 0.5, 1.7)
    box(cell, layout, CONT, x - 0.08, 1.12, x + 0.08, 1.28)
    box(cell, layout, METAL1, x - 0.2, 1.0, x + 0.2, 1.4)


def via(cell, layout, layer, x):
    box(cell, layout, layer, x - 0.095, 1.105, x + 0.095, 1.295)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")

    bare = layout.create_cell("bare")
    gate(bare, layout)
    box(bare, layout, METAL1, 0.0, 1.12, 300.0, 1.28)

    late = layout.create_cell("late")
    gate(late, layout)
    box(late, layout, METAL1, 0.0, 1.12, 150.0, 1.28)
    via(late, layout, VIA1, 149.8)
    box(late, layout, METAL2, 0.0, 1.0, 150.0, 1.4)
    via(late, layout, VIA2, 149.8)
    box(late, layout, METAL3, 149.6, 1.0, 160.2, 1.4)
    via(late, layout, VIA2, 160.0)
    box(late, layout, METAL2, 159.8, 1.0, 160.2, 1.4)
    via(late, layout, VIA1, 160.0)
    box(late, layout, METAL1, 159.8, 1.0, 160.2, 1.4)
    diffusion(late, layout, 160.0)

    guarded = layout.create_cell("guarded")
    gate(guarded, layout)
    box(guarded, layout, METAL1, 0.0, 1.12, 300.0, 1.28)
    diffusion(guarded, layout, 300.0)

    for row, cell in enumerate((bare, late, guarded)):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(10.0, 10.0 + 20.0 * row)))

    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
