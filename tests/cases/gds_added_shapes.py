"""Copies a GDS with a 2 um square added on each given layer/datatype, in
the top cell, where that layer has no shape.

usage: gds_added_shapes.py INPUT OUTPUT LAYER/DATATYPE...
"""

import sys

import klayout.db as db

SIZE_UM = 2.0
STEP_UM = 25.0


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    size = int(SIZE_UM / layout.dbu)
    step = int(STEP_UM / layout.dbu)
    outline = top.bbox()
    for name in sys.argv[3:]:
        layer, datatype = (int(part) for part in name.split("/"))
        index = layout.layer(layer, datatype)
        placed = False
        for y in range(outline.bottom + step, outline.top - step, step):
            for x in range(outline.left + step, outline.right - step, step):
                box = db.Box(x, y, x + size, y + size)
                if db.Region(top.begin_shapes_rec_touching(index, box)).is_empty():
                    top.shapes(index).insert(box)
                    print(f"added: {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f})")
                    placed = True
                    break
            if placed:
                break
        if not placed:
            print(f"no free place on {name}")
            return 3
    layout.write(target)
    return 0


sys.exit(main())
