"""Writes the manifest of the hand-off folder and fails on a file that is
missing or that it cannot name.

usage: handoff_manifest.py FOLDER LEVEL... > FOLDER/manifest.csv
"""

import csv
import hashlib
import os
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
GRADES = ("115", "125")


def expected(level):
    files = {
        f"{level}.gds": ("GDS", "", "", ""),
        f"{level}.lef": ("LEF abstract", "", "", ""),
        f"{level}.v": ("netlist without physical-only cells", "", "", ""),
        f"{level}_physical.v": ("netlist with physical-only cells", "", "", ""),
        f"{level}_pins.rst": ("outline and pin table", "", "", ""),
        f"{level}_spares.csv": ("spare-cell list", "", "", ""),
    }
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = ("Liberty", corner, "", "")
        files[f"{level}_{corner}.spef"] = ("SPEF", corner, "", "")
    for grade in GRADES:
        for mode in MODES:
            files[f"{level}_{mode}_{grade}.sdc"] = ("SDC", "", mode, grade)
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder, levels = sys.argv[1], sys.argv[2:]
    rows = []
    faults = []
    for level in levels:
        files = expected(level)
        present = set(os.listdir(os.path.join(folder, level))) if os.path.isdir(os.path.join(folder, level)) else set()
        for name in sorted(present - set(files)):
            faults.append(f"{level}/{name} is not a hand-off view")
        for name, (kind, corner, mode, grade) in sorted(files.items()):
            path = os.path.join(folder, level, name)
            if name not in present or os.path.getsize(path) == 0:
                faults.append(f"{level}/{name} is missing or empty")
                continue
            rows.append([f"{level}/{name}", level, kind, corner, mode, grade, os.path.getsize(path), digest(path)])
    others = set(os.listdir(folder)) - set(levels) - {"manifest.csv"}
    faults.extend(f"{name} is not a hand-off view" for name in sorted(others))
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}", file=sys.stderr)
        return 1
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["file", "level", "kind", "corner", "mode", "grade (MHz)", "bytes", "sha256"])
    writer.writerows(rows)
    return 0


sys.exit(main())
