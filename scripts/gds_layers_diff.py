"""Compares two GDS files of one block layer by layer and lists the masks
that differ.

usage: gds_layers_diff.py BEFORE AFTER LAYER_PROPERTIES ALLOWED...

LAYER_PROPERTIES is the kit's KLayout layer table, which names each
layer/datatype. ALLOWED are kit layer names (Metal2, Via1). A layer/datatype
differs when its flattened geometry or its labels differ, and the comparison
fails when one of a layer outside ALLOWED differs.
"""

import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


class Side:
    def __init__(self, path):
        self.path = path
        self.layout, self.top, self.layers = read(path)
        self.index_of = {value: key for key, value in self.layers.items()}
        self.signatures = {}

    def cell(self, name):
        cell = self.layout.cell(name)
        if cell is None:
            raise ValueError(f"{self.path} has no cell {name}")
        return cell

    # shapes and labels of a cell, by layer, as hashable keys
    def shapes(self, cell):
        shapes = {}
        for key, index in self.layers.items():
            counts = collections.Counter()
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    counts[("text", str(shape.text))] += 1
                elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                    counts[("polygon", str(shape.polygon))] += 1
            if counts:
                shapes[key] = counts
        return shapes

    # an instance by its child's name and its placement, since cell indexes
    # differ between files
    def placement(self, instance):
        array = instance.cell_inst
        return (self.layout.cell(instance.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b),
                array.na, array.nb)

    def instances(self, cell):
        return collections.Counter(self.placement(instance) for instance in cell.each_inst())

    # Each cell gets a signature of its own content and its children's, so
    # that equal subtrees are skipped without flattening them.
    def signature(self, cell):
        name = cell.name
        if name not in self.signatures:
            children = sorted((key, count, self.signature(self.cell(key[0])))
                              for key, count in self.instances(cell).items())
            own = sorted((layer, sorted(counts.items())) for layer, counts in self.shapes(cell).items())
            self.signatures[name] = hash((repr(own), repr(children)))
        return self.signatures[name]

    # every shape and label of a subtree, placed by a transformation
    def flatten(self, cell, transformation, regions, labels):
        for key, index in self.layers.items():
            iterator = cell.begin_shapes_rec(index)
            region = db.Region(iterator).transformed(transformation)
            if not region.is_empty():
                regions[key].insert(region)
            texts = db.Texts(cell.begin_shapes_rec(index)).transformed(transformation)
            for text in texts.each():
                labels[key].append(str(text))


def differences(before, after, cell_before, cell_after, transformation, removed, added):
    shapes_before = before.shapes(cell_before)
    shapes_after = after.shapes(cell_after)
    for key in set(shapes_before) | set(shapes_after):
        old = shapes_before.get(key, collections.Counter())
        new = shapes_after.get(key, collections.Counter())
        for side, extra, layout_side, cell in ((removed, old - new, before, cell_before), (added, new - old, after, cell_after)):
            if not extra:
                continue
            shapes = cell.shapes(layout_side.layers[key])
            regions, labels = side
            for shape in shapes.each():
                if shape.is_text():
                    item = ("text", str(shape.text))
                    if extra[item] > 0:
                        extra[item] -= 1
                        labels[key].append(str(shape.text.transformed(transformation)))
                elif shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
                    item = ("polygon", str(shape.polygon))
                    if extra[item] > 0:
                        extra[item] -= 1
                        regions[key].insert(shape.polygon.transformed(transformation))

    # instances by child name and placement
    groups_before = collections.defaultdict(list)
    groups_after = collections.defaultdict(list)
    for side, cell, groups in ((before, cell_before, groups_before), (after, cell_after, groups_after)):
        for instance in cell.each_inst():
            groups[side.placement(instance)].append(instance)
    for key in set(groups_before) | set(groups_after):
        old = groups_before.get(key, [])
        new = groups_after.get(key, [])
        child = key[0]
        paired = min(len(old), len(new))
        for instance in old[paired:]:
            for member in instance.cell_inst.each_cplx_trans():
                before.flatten(before.cell(child), transformation * member, *removed)
        for instance in new[paired:]:
            for member in instance.cell_inst.each_cplx_trans():
                after.flatten(after.cell(child), transformation * member, *added)
        if paired and before.signature(before.cell(child)) != after.signature(after.cell(child)):
            for instance in old[:paired]:
                for member in instance.cell_inst.each_cplx_trans():
                    differences(before, after, before.cell(child), after.cell(child), transformation * member,
                                removed, added)


# The removed and added shapes can cover each other or shapes that stay,
# so the masks are compared again around what changed.
def changed_area(before, after, key, removed, added):
    change = removed ^ added
    if change.is_empty():
        return 0.0
    box = change.bbox()
    masks = []
    for side in (before, after):
        region = db.Region()
        if key in side.layers:
            region = db.Region(side.top.begin_shapes_rec_touching(side.layers[key], box)) & db.Region(box)
        masks.append(region)
    return (masks[0] ^ masks[1]).area() * before.layout.dbu ** 2


def main():
    if len(sys.argv) < 5:
        print(__doc__)
        return 2
    before_path, after_path, properties = sys.argv[1:4]
    allowed_names = sys.argv[4:]
    try:
        names = layer_names(properties)
        before = Side(before_path)
        after = Side(after_path)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL  cannot compare: {error}")
        return 2

    allowed = {layer for (layer, _), name in names.items() if name.split(".")[0] in allowed_names}
    unknown = [name for name in allowed_names if not any(kit.split(".")[0] == name for kit in names.values())]
    if unknown:
        print(f"FAIL  cannot compare: the kit has no layer {', '.join(unknown)}")
        return 2

    keys = sorted(set(before.layers) | set(after.layers))
    removed = ({key: db.Region() for key in keys}, {key: [] for key in keys})
    added = ({key: db.Region() for key in keys}, {key: [] for key in keys})
    try:
        if before.top.name != after.top.name:
            raise ValueError(f"top cells {before.top.name} and {after.top.name}")
        if before.layout.dbu != after.layout.dbu:
            raise ValueError(f"database units {before.layout.dbu} and {after.layout.dbu}")
        if before.signature(before.top) != after.signature(after.top):
            differences(before, after, before.top, after.top, db.ICplxTrans(), removed, added)
    except (RuntimeError, ValueError) as error:
        print(f"FAIL  cannot compare: {error}")
        return 2

    print(f"{before.top.name}: {before_path} against {after_path}, {len(keys)} layers")
    print(f"{'layer':>8}  {'kit name':<20} {'removed':>8} {'added':>8} {'labels':>7} {'area um2':>11}  mask")
    changed = []
    forbidden = []
    for key in keys:
        regions_removed, labels_removed = removed[0][key], removed[1][key]
        regions_added, labels_added = added[0][key], added[1][key]
        counts_removed = collections.Counter(labels_removed)
        counts_added = collections.Counter(labels_added)
        label_changes = sum(((counts_removed - counts_added) + (counts_added - counts_removed)).values())
        if regions_removed.is_empty() and regions_added.is_empty() and not label_changes:
            continue
        area = changed_area(before, after, key, regions_removed, regions_added)
        differs = area > 0 or label_changes > 0
        name = names.get(key, "not in the kit")
        verdict = "equal" if not differs else ("allowed" if key[0] in allowed else "NOT ALLOWED")
        print(f"{key[0]:>5}/{key[1]:<2}  {name:<20} {regions_removed.count():>8} {regions_added.count():>8} "
              f"{label_changes:>7} {area:>11.3f}  {verdict}")
        if differs:
            changed.append(f"{key[0]}/{key[1]} {name}")
            if key[0] not in allowed:
                forbidden.append(f"{key[0]}/{key[1]} {name}")

    print(f"masks that differ: {len(changed)} ({', '.join(changed) or 'none'})")
    allowed_text = ", ".join(allowed_names)
    if forbidden:
        print(f"FAIL  masks outside {allowed_text} differ: {len(forbidden)} ({', '.join(forbidden)})")
        return 1
    print(f"PASS  only masks of {allowed_text} differ")
    return 0


try:
    sys.exit(main())
except Exception as error:
    print(f"FAIL  cannot compare: {type(error).__name__}: {error}")
    sys.exit(2)
