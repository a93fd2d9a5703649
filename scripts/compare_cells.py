"""Compares the cells of two DEF files: each instance's cell, place and orientation.

Usage: compare_cells.py START.def FINAL.def. Prints the counts of cells added, removed, moved (place or
orientation) and resized (another cell of the kit), with up to ten names of each, and fails when any
count is not 0. Every instance counts, whether its pins are connected or not.
"""

import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"FAIL cells: {error}")
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL cells: no COMPONENTS section in {path}")
    declared = int(text[start:].split()[1])
    cells = {}
    for match in COMPONENT.finditer(text[text.index("\n", start + 1):end]):
        place = PLACE.search(match.group(3))
        if place is None:
            sys.exit(f"FAIL cells: {match.group(1)} in {path} is not placed")
        cells[match.group(1)] = (match.group(2), place.groups())
    if len(cells) != declared:
        sys.exit(f"FAIL cells: {path} declares {declared} components and {len(cells)} were read")
    return cells


if len(sys.argv) != 3:
    sys.exit("usage: compare_cells.py START.def FINAL.def")
start = components(sys.argv[1])
final = components(sys.argv[2])
changes = {
    "added": sorted(set(final) - set(start)),
    "removed": sorted(set(start) - set(final)),
    "moved": sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1]),
    "resized": sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0]),
}
for kind, names in changes.items():
    print(f"cells {kind}: {len(names)}" + (f" ({', '.join(names[:10])}{', ...' if len(names) > 10 else ''})" if names else ""))
if any(changes.values()):
    print(f"FAIL cells: {sys.argv[2]} changes cells of {sys.argv[1]}")
    sys.exit(1)
print(f"PASS cells: the {len(final)} cells of {sys.argv[2]} are those of {sys.argv[1]}, in the same places")
