"""Holds the touched paths of a metal-only change to non-negative slack.

Each argument is a file of lines 'CORNER MODE KIND NAME SETUP HOLD' as flow/eco2_timing.tcl prints them,
with '-' where a net has no timed driver. A changed register input (KIND pin) must have both slacks,
and no slack may be negative.
"""

import sys

if len(sys.argv) < 2:
    sys.exit("FAIL touched paths: no timing file given")
bad = []
lines = 0
for path in sys.argv[1:]:
    try:
        with open(path) as source:
            rows = [line.split() for line in source if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL touched paths: {error}")
    for row in rows:
        if len(row) != 6:
            sys.exit(f"FAIL touched paths: unread line in {path}: {' '.join(row)}")
        corner, mode, kind, name, setup, hold = row
        lines += 1
        for label, value in (("setup", setup), ("hold", hold)):
            if value == "-":
                if kind == "pin":
                    bad.append(f"{corner} {mode} {name}: no {label} slack")
                continue
            if float(value) < 0:
                bad.append(f"{corner} {mode} {name}: {label} {value} ps")
if lines == 0:
    sys.exit("FAIL touched paths: the timing files hold no line")
for line in bad[:10]:
    print(f"  {line}")
if bad:
    print(f"FAIL touched paths: {len(bad)} negative or missing slacks")
    sys.exit(1)
print(f"PASS touched paths: no negative slack at SS or FF in either mode, {lines} lines")
