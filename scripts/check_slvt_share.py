"""SLVT cells as a share of all standard cells."""

import argparse
import sys

from layout_cells import CheckError, standard_cells

LIMIT_PCT = 32.0

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--platform", required=True)
arguments = parser.parse_args()

try:
    cells = standard_cells(arguments.def_path, arguments.platform)
except CheckError as error:
    print(f"FAIL SLVT share: {error}")
    sys.exit(1)

flavours = {"L": 0, "R": 0, "SL": 0}
for name, master, _ in cells:
    flavour = master.rsplit("_", 1)[-1]
    if flavour not in flavours:
        print(f"FAIL SLVT share: {name} has master {master} of no known threshold")
        sys.exit(1)
    flavours[flavour] += 1
share = 100.0 * flavours["SL"] / len(cells)
print(f"standard cells {len(cells)}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
print(f"SLVT {share:.2f} % of the cells (limit {LIMIT_PCT:.0f} %)")
if share > LIMIT_PCT:
    print(f"FAIL SLVT share: {share:.2f} % over {LIMIT_PCT:.0f} %")
    sys.exit(1)
print("PASS SLVT share")
