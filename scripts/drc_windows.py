"""Counts the distinct DRC windows that sign-off runs checked, from the window clips each run leaves.

Each argument is the output folder of one run (its drc/window*.gds), whose report.json must give the
drc check a pass, since a draw that stopped or failed checked nothing that can be counted. The die is cut into windows of
about 10 um, as many as fit each way. With --need FILE (a column and a row a line), each window that
the file names must have been checked, or the script fails. A clip holds every shape that touches its window, so it is placed
by the centre of the widest layer that still lies within 15 um each way.
"""

import glob
import json
import math
import sys

import klayout.db as db

arguments = sys.argv[1:]
needed = None
if arguments[:1] == ["--need"]:
    with open(arguments[1]) as listing:
        needed = {tuple(int(word) for word in line.split()) for line in listing if line.strip()}
    if not needed:
        sys.exit(f"FAIL drc windows: {arguments[1]} names no window")
    arguments = arguments[2:]
if not arguments:
    sys.exit("FAIL drc windows: no run folder given")
runs = {}
for folder in arguments:
    try:
        with open(folder + "/report.json") as report:
            verdict = json.load(report)["checks"]["drc"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"FAIL drc windows: no drc verdict in {folder}/report.json ({error})")
    if verdict != "pass":
        sys.exit(f"FAIL drc windows: the drc check of {folder} ended in {verdict}")
    clips = sorted(glob.glob(folder + "/drc/window*.gds"))
    if not clips:
        sys.exit(f"FAIL drc windows: no window clips in {folder}/drc")
    windows = set()
    for path in clips:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        columns = math.ceil(die.width() / 10.0 - 1e-6)
        rows = math.ceil(die.height() / 10.0 - 1e-6)
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty() and box.width() <= 15 and box.height() <= 15]
        if not boxes:
            sys.exit(f"FAIL drc windows: no layer of {path} lies within a window")
        centre = max(boxes, key=lambda box: box.area()).center()
        windows.add((int(centre.x // (die.width() / columns)), int(centre.y // (die.height() / rows))))
    runs[folder] = windows
    print(f"{folder}: {len(windows)} windows")
union = set().union(*runs.values())
print(f"distinct windows {len(union)} of {columns * rows}")
unchecked = sorted(set((column, row) for column in range(columns) for row in range(rows)) - union)
if unchecked:
    print("not checked: " + ", ".join(f"{column} {row}" for column, row in unchecked))
if needed is not None:
    missing = sorted(needed - union)
    print(f"needed windows checked {len(needed) - len(missing)} of {len(needed)}")
    if missing:
        sys.exit("FAIL drc windows: never checked " + ", ".join(f"{column} {row}" for column, row in missing))
    print("PASS drc windows")
