"""Cells of a placed DEF with their library sizes, for the cell-share checks."""

import glob
import os
import re


class CheckError(Exception):
    pass


def lef_masters(platform):
    """Map each LEF macro to (class, area in um2)."""
    masters = {}
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths.append(os.path.join(platform, "lef", "fakeregfile_32x46.lef"))
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no LEF {path}")
        name = kind = area = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind, area = words[1], None, None
                elif name and words[0] == "CLASS" and kind is None:
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    area = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if kind is None or area is None:
                        raise CheckError(f"macro {name} in {path} has no class or size")
                    masters[name] = (kind, area)
                    name = None
    if not masters:
        raise CheckError("no macros read from the LEF files")
    return masters


def def_components(path):
    """List (instance, master) of the COMPONENTS section of a DEF."""
    if not os.path.exists(path):
        raise CheckError(f"no DEF {path}")
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"no COMPONENTS section in {path}")
    expected = int(match.group(1))
    components = []
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"unread component line: {statement.strip()[:80]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != expected:
        raise CheckError(f"{path} declares {expected} components, {len(components)} read")
    return components


def standard_cells(def_path, platform):
    """(instance, master, area) of every standard cell that is not a filler, tap or macro."""
    masters = lef_masters(platform)
    cells = []
    for instance, master in def_components(def_path):
        if master not in masters:
            raise CheckError(f"{instance}: master {master} is in no LEF")
        kind, area = masters[master]
        if kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP"):
            continue
        cells.append((instance, master, area))
    if not cells:
        raise CheckError(f"no standard cells in {def_path}")
    return cells
