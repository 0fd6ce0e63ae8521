"""List the violations in a report of the stricter antenna deck.

usage: antenna_report.py REPORT LOG LAYOUT TOP

Every marker of the report is a violation, since the deck applies the rule's
own limits. The gate inputs are listed with their rules, their ratio, their
place in the top cell and the instance that holds them, which the layout
names in each instance's GDS property 1 where it has one. The exit status is
1 on a violation or on a report that is incomplete or cannot be read.
"""

import sys

import klayout.db as db
import klayout.rdb as rdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# the rule that each marker breaks, and the value that holds its ratio
RATIOS = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for metal, ratio in zip(METALS, METAL_SUMS):
    RATIOS["Ant.b_" + metal] = ratio
    RATIOS["Ant.e_" + metal] = ratio
for via, ratio in zip(VIAS, VIA_SUMS):
    RATIOS["Ant.d_" + via] = ratio
    RATIOS["Ant.f_" + via] = ratio

# the deck's last step, which its log names when the run has come through
LAST_STEP = "Executing rule Ant.i"
INSTANCE_NAME = 1


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def placements(report, cell_id, top_id):
    """Transformations of a report cell into the top cell, one a placement."""
    if cell_id == top_id:
        return [db.DCplxTrans()]
    result = []
    for reference in report.cell_by_id(cell_id).each_reference():
        for outer in placements(report, reference.parent_cell_id, top_id):
            result.append(outer * reference.trans)
    return result


def instance_at(layout, top, point):
    """Names the deepest instance under a point, with its cell."""
    probe = db.DBox(point, point).enlarged(0.001, 0.001).to_itype(layout.dbu)
    best = None
    iterator = db.RecursiveInstanceIterator(layout, top, probe, True)
    while not iterator.at_end():
        path = iterator.path() + [iterator.current_inst_element()]
        cell = iterator.inst_cell()
        if not cell.name.startswith("VIA") and (best is None or len(path) > len(best[0])):
            best = (path, cell.name)
        iterator.next()
    if best is None:
        return "no instance"
    names = [element.inst().property(INSTANCE_NAME) for element in best[0]]
    return f"{'/'.join(str(name) for name in names if name is not None) or 'unnamed'} ({best[1]})"


def main():
    report_path, log_path, layout_path, top_name = sys.argv[1:5]

    report = rdb.ReportDatabase("")
    try:
        report.load(report_path)
    except Exception as error:
        fail(f"strict antennas of {top_name}: {report_path} cannot be read ({error})")
    if report.top_cell_name != top_name:
        fail(f"strict antennas of {top_name}: the report is of cell {report.top_cell_name}")
    try:
        log = open(log_path).read()
    except OSError as error:
        fail(f"strict antennas of {top_name}: {error}")
    if LAST_STEP not in log:
        fail(f"strict antennas of {top_name}: the deck's log does not reach its last step")

    categories = {category.rdb_id(): category.name() for category in report.each_category()}
    missing = sorted(set(RATIOS) - set(categories.values()))
    if missing:
        fail(f"strict antennas of {top_name}: the report has no {', '.join(missing)}")
    unknown = sorted(set(categories.values()) - set(RATIOS))
    if unknown:
        fail(f"strict antennas of {top_name}: the report has rules {', '.join(unknown)}, which this check does not know")
    top_ids = [cell.rdb_id() for cell in report.each_cell() if cell.name() == top_name]
    if len(top_ids) != 1:
        fail(f"strict antennas of {top_name}: the report has {len(top_ids)} top cells")

    # markers by gate
    gates = {}
    for item in report.each_item():
        rule = categories[item.category_id()]
        polygons = []
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                polygons.append(value.polygon())
            elif value.is_box():
                polygons.append(db.DPolygon(value.box()))
            elif value.is_float() and value.tag_id:
                values[report.tag_name(value.tag_id)] = value.float()
            else:
                fail(f"strict antennas of {top_name}: a marker of {rule} holds '{value}', which this check does not read")
        if len(polygons) != 1:
            fail(f"strict antennas of {top_name}: a marker of {rule} holds {len(polygons)} shapes")
        ratio = values.get(RATIOS[rule]) if RATIOS[rule] else None
        if RATIOS[rule] and ratio is None:
            fail(f"strict antennas of {top_name}: a marker of {rule} gives no {RATIOS[rule]}")
        gate = gates.setdefault((item.cell_id(), str(polygons[0])), {"polygon": polygons[0], "rules": [], "ratio": None})
        gate["rules"].append(rule)
        if ratio is not None and (gate["ratio"] is None or ratio > gate["ratio"]):
            gate["ratio"] = ratio

    if not gates:
        print(f"PASS  strict antennas of {top_name}: no violation of the {len(RATIOS)} rules")
        return

    layout = db.Layout()
    layout.read(layout_path)
    top = layout.cell(top_name)
    if top is None:
        fail(f"strict antennas of {top_name}: {layout_path} has no cell {top_name}")

    # The n and p gates of one input carry the same net and ratio, so they
    # are listed once, at the first of their shapes.
    inputs = {}
    shape_count = 0
    for (cell_id, _), gate in gates.items():
        for trans in placements(report, cell_id, top_ids[0]):
            center = (trans * gate["polygon"]).bbox().center()
            where = instance_at(layout, top, center)
            key = (where, tuple(gate["rules"]), None if gate["ratio"] is None else round(gate["ratio"], 3))
            inputs.setdefault(key, []).append(center)
            shape_count += 1
    violations = sorted(((key[2] or 0.0, min(centers, key=lambda point: (point.x, point.y)), key)
                         for key, centers in inputs.items()), key=lambda violation: (-violation[0], violation[1].x, violation[1].y))

    for ratio, center, (where, rules, exact) in violations:
        figure = f"ratio {ratio:.1f}" if exact is not None else "no ratio"
        print(f"{', '.join(rules)}  {figure}  at ({center.x:.3f}, {center.y:.3f}) in {where}")
    worst = violations[0]
    print(f"FAIL  strict antennas of {top_name}: {len(violations)} gate inputs ({shape_count} gate shapes) in the top cell; "
          f"worst ratio {worst[0]:.1f} at ({worst[1].x:.3f}, {worst[1].y:.3f}) in {worst[2][0]}")
    sys.exit(1)

if __name__ == "__main__":
    main()
