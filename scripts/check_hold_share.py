"""Hold-repair cells as a share of the standard-cell area."""

import argparse
import re
import sys

from layout_cells import CheckError, standard_cells

LIMIT_PCT = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("lists", nargs="+", help="files that name the cells each hold repair inserted")
arguments = parser.parse_args()

try:
    listed = set()
    for path in arguments.lists:
        try:
            with open(path) as names:
                listed.update(line.strip() for line in names if line.strip())
        except OSError as error:
            raise CheckError(f"hold list {path}: {error.strerror}")
    cells = standard_cells(arguments.def_path, arguments.platform)
except CheckError as error:
    print(f"FAIL hold share: {error}")
    sys.exit(1)

# the repair names its cells holdN, so cells of a repair that wrote no list are counted too
total = sum(area for _, _, area in cells)
hold = [(name, master, area) for name, master, area in cells
        if name in listed or re.fullmatch(r"hold\d+", name)]
hold_area = sum(area for _, _, area in hold)
share = 100.0 * hold_area / total
print(f"standard cells {len(cells)}, {total:.1f} um2")
print(f"hold cells {len(hold)}, {hold_area:.1f} um2, {share:.2f} % of the standard-cell area (limit {LIMIT_PCT:.0f} %)")
if share > LIMIT_PCT:
    print(f"FAIL hold share: {share:.2f} % over {LIMIT_PCT:.0f} %")
    sys.exit(1)
print("PASS hold share")
