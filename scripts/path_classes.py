#!/usr/bin/env python3
"""Group the endpoints of a path_classes.tcl report by start and end register."""
import argparse
import collections
import re
import sys


def register(name):
    name = re.sub(r"/[A-Z0-9]+$", "", name)
    name = re.sub(r"\$_[A-Z0-9_]+$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\.g_row\.", ".", name)
    name = re.sub(r"u_(select|bank)\d", r"u_\1N", name)
    name = re.sub(r"g_bank\.", "", name)
    if "." not in name:
        name = re.sub(r"^(dp|is|ld)\d", r"\1N", name)
        return "port " + name
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--failing", type=float, default=0.0, help="slack below which an endpoint fails, in ps")
    args = parser.parse_args()
    classes = collections.defaultdict(list)
    with open(args.report) as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["slack_ps", "start", "end", "cells", "wire_um"]:
            sys.exit(f"{args.report}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{args.report}:{number}: cannot parse {line!r}")
            slack, start, end, cells, wire = fields
            classes[(register(start), register(end))].append((float(slack), int(cells), float(wire)))
    print(f"{'start':38} {'end':38} {'ends':>5} {'fail':>5} {'worst':>7} {'depth':>6} {'wire':>6}")
    for (start, end), items in sorted(classes.items(), key=lambda entry: min(item[0] for item in entry[1])):
        worst = min(items)
        failing = sum(1 for item in items if item[0] < args.failing)
        print(f"{start:38} {end:38} {len(items):5d} {failing:5d} {worst[0]:7.1f} {worst[1]:6d} {worst[2]:6.0f}")


if __name__ == "__main__":
    main()
