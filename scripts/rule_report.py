"""List the markers in the report of one of the project's own layout rules.

usage: rule_report.py REPORT TOP

The rules run flat or deep on the top cell. Each marker is listed with its
rule and the centre of its shape in the top cell. The exit status is 1 on a
marker, or on a report that cannot be read.
"""

import sys

import klayout.db as db  # noqa: F401  (binds the shape types that the report returns)
import klayout.rdb as rdb


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def placements(report, cell_id, top_id):
    """Transformations of a report cell into the top cell, one a placement."""
    if cell_id == top_id:
        return [None]
    result = []
    for reference in report.cell_by_id(cell_id).each_reference():
        for outer in placements(report, reference.parent_cell_id, top_id):
            result.append(reference.trans if outer is None else outer * reference.trans)
    return result


def shape_box(value, rule, top_name):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    fail(f"own rules of {top_name}: a marker of {rule} holds '{value}', which this check does not read")


def main():
    report_path, top_name = sys.argv[1:3]
    report = rdb.ReportDatabase("")
    try:
        report.load(report_path)
    except Exception as error:
        fail(f"own rules of {top_name}: {report_path} cannot be read ({error})")
    if report.top_cell_name != top_name:
        fail(f"own rules of {top_name}: the report is of cell {report.top_cell_name}")
    top_ids = [cell.rdb_id() for cell in report.each_cell() if cell.name() == top_name]
    if len(top_ids) != 1:
        fail(f"own rules of {top_name}: the report has {len(top_ids)} top cells")
    categories = {category.rdb_id(): category for category in report.each_category()}

    markers = {}
    for item in report.each_item():
        category = categories[item.category_id()]
        rule = category.name()
        boxes = [shape_box(value, rule, top_name) for value in item.each_value()]
        if len(boxes) != 1:
            fail(f"own rules of {top_name}: a marker of {rule} holds {len(boxes)} shapes")
        for trans in placements(report, item.cell_id(), top_ids[0]):
            box = boxes[0] if trans is None else boxes[0].transformed(trans)
            key = (rule, " ".join(category.description.split()))
            markers.setdefault(key, []).append(box.center())

    if not markers:
        print(f"PASS  own rules of {top_name}: no marker of {', '.join(sorted(c.name() for c in categories.values())) or 'any rule'}")
        return
    total = 0
    for (rule, description), points in sorted(markers.items()):
        points.sort(key=lambda point: (point.x, point.y))
        total += len(points)
        print(f"{rule}: {len(points)} marker{'s' if len(points) > 1 else ''} of '{description}'")
        for point in points:
            print(f"  at ({point.x:.2f}, {point.y:.2f})")
    print(f"FAIL  own rules of {top_name}: {total} markers")
    sys.exit(1)


if __name__ == "__main__":
    main()
