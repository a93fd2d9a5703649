"""Writes simulation models of the cells in every threshold flavour, from the kit's RVT models."""

import glob
import os
import re
import sys

platform, output = sys.argv[1], sys.argv[2]
sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
if not sources:
    sys.exit(f"sim_cells: no cell models under {platform}")

block = re.compile(r"^(module|primitive)\s+(\w+).*?^end(?:module|primitive)\b", re.S | re.M)
modules = {}
primitives = {}
for path in sources:
    with open(path) as source:
        for match in block.finditer(source.read()):
            kind, name = match.group(1), match.group(2)
            target = modules if kind == "module" else primitives
            target.setdefault(name, match.group(0))

# the kit names each RVT cell *_ASAP7_75t_R; the layout also uses the L and SL flavours
lines = ["`timescale 1ns/10ps"]
lines.extend(primitives.values())
for flavour in ("R", "L", "SL"):
    for name, text in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            sys.exit(f"sim_cells: unexpected model {name}")
        renamed = name[: -len("R")] + flavour
        lines.append(re.sub(rf"\b{name}\b", renamed, text, count=1))
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
with open(output, "w") as models:
    models.write("\n".join(lines) + "\n")
print(f"sim_cells: {len(modules)} cells in 3 flavours, {len(primitives)} primitives")
