"""Writes a run folder with one window clip of the die's corner window and a passing drc verdict, for
the DRC window count to refuse a list that names another window."""

import json
import os
import sys

import klayout.db as db

folder = sys.argv[1]
os.makedirs(folder + "/drc", exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("motala_iq")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 158.4, 105.6))
top.shapes(layout.layer(19, 0)).insert(db.DBox(2.0, 2.0, 6.0, 6.0))
layout.write(folder + "/drc/window0.gds")
with open(folder + "/report.json", "w") as report:
    json.dump({"verdict": "PARTIAL", "checks": {"drc": {"status": "pass", "items": []}}}, report)
with open(folder + "/need.txt", "w") as need:
    need.write("0 0\n5 5\n")
