"""Write a copy of a merged GDS without the top-level cells that a DEF names.

usage: gds_without_cells.py LAYOUT.gds LAYOUT.def LEF PATTERN OUT.gds

Each DEF component whose name matches the regular expression PATTERN is
found in the GDS top cell as the instance of its master whose bounding box
has its centre within 0.3 um of the component's, and is deleted. Every
match must be found exactly once. The masters' sizes come from the DEF's
LEF, given as LEF.
"""
import re
import sys

import klayout.db as kdb


def components(def_path, pattern):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = []
    for match in re.finditer(r"- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body):
        name, master, x, y, orient = match.groups()
        if re.fullmatch(pattern, name):
            found.append((name, master, int(x) / units, int(y) / units))
    return found


def sizes(lef_path):
    text = open(lef_path).read()
    return {name: (float(width), float(height))
            for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)}


def main():
    gds_path, def_path, lef_path, pattern, out_path = sys.argv[1:6]
    size = sizes(lef_path)
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    wanted = components(def_path, pattern)
    if not wanted:
        sys.exit(f"FAIL  no component of {def_path} matches {pattern}")

    masters = {master for _, master, _, _ in wanted}
    centres = []
    for instance in top.each_inst():
        if instance.cell.name in masters:
            centres.append((instance.cell.name, instance.dbbox().center(), instance))

    removed = 0
    for name, master, x, y in wanted:
        width, height = size[master]
        centre = kdb.DPoint(x + width / 2, y + height / 2)
        instances = [instance for cell, point, instance in centres
                     if cell == master and point.distance(centre) < 0.3]
        if len(instances) != 1:
            sys.exit(f"FAIL  {name} ({master}) at ({x}, {y}) found {len(instances)} times in {gds_path}")
        instances[0].delete()
        removed += 1

    layout.write(out_path)
    print(f"removed {removed} instances matching {pattern}, wrote {out_path}")


main()
