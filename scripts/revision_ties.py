"""Puts a pair of tie cells in place of each revision bit in a synthesized netlist.

Synthesis keeps iq_revision as a black box, so that the read logic takes each revision bit from a
net of its own. Each bit then gets a high and a low tie cell, and its net is joined to the one that
gives the bit's value. The other cell's output stays open, so that a change of wires alone can
change the bit.

    revision_ties.py BOXED.v OUT.v
"""

import re
import sys

HIGH = ("TIEHIx1_ASAP7_75t_L", "H")
LOW = ("TIELOx1_ASAP7_75t_L", "L")

source, target = sys.argv[1:3]
text = open(source).read()

pattern = re.compile(
    r"^  iq_revision #\(\.VALUE\(8'h([0-9a-fA-F]{2})\)\) (\\\S+|\w+)\s*\(\s*"
    r"\.value\(\{([^}]*)\}\)\s*\);\n", re.M)
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"revision ties: expected one iq_revision instance in {source}, found {len(found)}")

value, instance, bits = found[0]
value = int(value, 16)
nets = [net.strip() for net in bits.split(",")]
if len(nets) != 8 or not all(nets):
    sys.exit(f"revision ties: {instance} has {len(nets)} bit nets, expected 8")

prefix = instance.lstrip("\\")
cells = []
for bit, net in enumerate(reversed(nets)):
    for (master, pin), kind in ((HIGH, "hi"), (LOW, "lo")):
        joined = net + " " if ((value >> bit) & 1) == (kind == "hi") else ""
        cells.append(f"  {master} \\{prefix}.tie_{kind}_{bit} (\n    .{pin}({joined})\n  );\n")
text = pattern.sub(lambda match: "".join(cells), text)

with open(target, "w") as out:
    out.write(text)
print(f"revision ties: {prefix} = 0x{value:02x}, {len(cells)} tie cells")
