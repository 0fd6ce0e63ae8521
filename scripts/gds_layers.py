"""python gds_layers.py CELL BASE.gds CHANGED.gds [MERGED.gds]

Lists every layer of CELL with the area of the XOR between BASE and CHANGED,
and with MERGED the area of the XOR between CHANGED and CELL as placed in
MERGED's hierarchy.
"""
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None or not layout.has_cell(cell):
        return db.Region()
    return db.Region(layout.cell(cell).begin_shapes_rec(index))


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    cell, base_path, changed_path = sys.argv[1:4]
    base = load(base_path)
    changed = load(changed_path)
    merged = load(sys.argv[4]) if len(sys.argv) == 5 else None
    if not base.has_cell(cell) or not changed.has_cell(cell) or (merged and not merged.has_cell(cell)):
        sys.exit(f"no cell {cell} in every layout")

    dbu = changed.dbu
    header = "layer\tdatatype\tchanged_um2"
    if merged:
        header += "\tmerged_um2"
    print(header)
    for layer, datatype in sorted(layers(base) | layers(changed)):
        changed_region = region(changed, cell, layer, datatype)
        row = [layer, datatype, (region(base, cell, layer, datatype) ^ changed_region).area() * dbu * dbu]
        if merged:
            row.append((region(merged, cell, layer, datatype) ^ changed_region).area() * dbu * dbu)
        print("\t".join(str(value) if isinstance(value, int) else f"{value:.4f}" for value in row))


if __name__ == "__main__":
    main()
