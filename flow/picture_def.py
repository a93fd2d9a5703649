"""Copies a DEF without its supply nets and supply pins, for a picture of the cells and signal wires."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as def_file:
    text = def_file.read()

text = re.sub(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS\n", "", text, flags=re.S | re.M)
pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", text, re.S | re.M)
if pins is None:
    sys.exit(f"picture_def: no PINS section in {source}")
kept = [pin for pin in re.split(r"(?<=;)\n(?=\s*- )", pins.group(2).strip("\n"))
        if not re.search(r"\+ USE (POWER|GROUND)", pin)]
body = "".join(pin.rstrip("\n") + "\n" for pin in kept)
text = text[:pins.start()] + f"PINS {len(kept)} ;\n" + body + "END PINS\n" + text[pins.end():]
with open(target, "w") as def_file:
    def_file.write(text)
