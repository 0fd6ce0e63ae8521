"""Reads a level's spare-cell list back against its hand-off netlist and
the DEF of its final layout.

usage: handoff_spares.py LIST NETLIST DEF
"""

import csv
import re
import sys

HEADER = ["instance", "group", "type", "x", "y", "orientation"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW", "R0", "R90", "R180", "R270", "MX", "MY", "MXR90", "MYR90"}

# DEF names orientations by compass, the database by rotation
DEF_ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def some(items):
    shown = list(items)[:8]
    if len(items) > 8:
        shown.append(f"and {len(items) - 8} more")
    return ", ".join(shown)


def read_list(path):
    spares = {}
    with open(path, newline="") as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != HEADER:
        raise ValueError(f"{path} does not begin with {','.join(HEADER)}")
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise ValueError(f"cannot read line {line} of {path}")
        name, group, kind, x, y, orientation = row
        try:
            x, y = float(x), float(y)
        except ValueError:
            raise ValueError(f"cannot read line {line} of {path}") from None
        if not re.fullmatch(rf"spare_{re.escape(group)}_\S+", name) or not group.isdigit() \
                or orientation not in ORIENTATIONS:
            raise ValueError(f"cannot read line {line} of {path}")
        if name in spares:
            raise ValueError(f"{name} is listed twice in {path}")
        spares[name] = (kind, x, y, orientation)
    if not spares:
        raise ValueError(f"{path} lists no spare cell")
    return spares


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for kind, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if kind not in KEYWORDS:
            cells[name.lstrip("\\")] = kind
    if not cells:
        raise ValueError(f"{path} holds no cell")
    return cells


def read_def(path):
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    components = {}
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"{path} lists {len(statements)} components, not {section.group(1)}")
    for statement in statements:
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not head:
            raise ValueError(f"cannot read the component '{statement[:60]}' of {path}")
        name = head.group(1).replace("\\", "")
        if not name.startswith("spare_"):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            components[name] = (head.group(2), None, None, None)
            continue
        components[name] = (head.group(2), int(place.group(1)) / scale, int(place.group(2)) / scale,
                            DEF_ORIENTATION.get(place.group(3), place.group(3)))
    return components


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    list_path, netlist_path, def_path = sys.argv[1:]
    try:
        listed = read_list(list_path)
        cells = read_netlist(netlist_path)
        placed = read_def(def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot check: {error}")
        return 2

    misses = 0

    def verdict(faults, passed, failed):
        nonlocal misses
        if faults:
            print(f"FAIL  {failed}: {len(faults)} ({some(faults)})")
            misses += 1
        else:
            print(f"PASS  {passed}")

    name = list_path.split("/")[-1]
    print(f"{name}: {len(listed)} spare cells in {len(set(row[0] for row in listed.values()))} types, "
          f"{len(placed)} in the layout")

    netlist_faults = []
    for instance, (kind, _, _, _) in sorted(listed.items()):
        if instance not in cells:
            netlist_faults.append(f"{instance} is not in the netlist")
        elif cells[instance] != kind:
            netlist_faults.append(f"{instance} is {cells[instance]} in the netlist, {kind} in the list")
    verdict(netlist_faults, "every listed spare stands in the netlist with its type",
            "listed spares not in the netlist with their type")

    missing = [instance for instance in sorted(placed) if instance not in listed]
    verdict(missing, "the list holds every spare of the layout", "spares of the layout not in the list")
    extra = [instance for instance in sorted(listed) if instance not in placed]
    verdict(extra, "every listed spare is in the layout", "listed spares not in the layout")

    moved = []
    for instance in sorted(set(listed) & set(placed)):
        kind, x, y, orientation = listed[instance]
        master, def_x, def_y, def_orientation = placed[instance]
        orientation = DEF_ORIENTATION.get(orientation, orientation)
        if master != kind:
            moved.append(f"{instance} is {master} in the layout")
        elif def_x is None:
            moved.append(f"{instance} is not placed in the layout")
        elif abs(def_x - x) > 0.0015 or abs(def_y - y) > 0.0015 or def_orientation != orientation:
            moved.append(f"{instance} stands at {def_x:.3f} {def_y:.3f} {def_orientation} in the layout")
    verdict(moved, "every listed spare has the type, origin and orientation of the layout",
            "listed spares that differ from the layout")
    return 1 if misses else 0


sys.exit(main())
