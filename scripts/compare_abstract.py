"""Compares a block's LEF abstract with an earlier release's.

Size, pins (name, direction, use, layers and shapes) must be equal, or the comparison fails. Any
other difference, such as the obstructions, is listed.

    compare_abstract.py NEW.lef REFERENCE.lef
"""

import sys


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL abstract: cannot read {path} ({error})")
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        sys.exit(f"FAIL abstract: {path} holds {len(macros)} macros, expected one")
    size = None
    pins = {}
    other = []
    pin = None
    for line in lines:
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "SIZE":
            size = " ".join(words[1:])
        elif words[0] == "PIN" and pin is None:
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif pin is not None:
            pins[pin].append(" ".join(words))
        else:
            other.append(" ".join(words))
    if size is None or not pins:
        sys.exit(f"FAIL abstract: no size or no pins in {path}")
    return size, pins, other


new_path, reference_path = sys.argv[1:3]
size, pins, other = read_abstract(new_path)
reference_size, reference_pins, reference_other = read_abstract(reference_path)

faults = []
if size != reference_size:
    faults.append(f"size {size} against {reference_size}")
for name in sorted(set(pins) | set(reference_pins)):
    if name not in pins:
        faults.append(f"pin {name} missing")
    elif name not in reference_pins:
        faults.append(f"pin {name} added")
    elif pins[name] != reference_pins[name]:
        faults.append(f"pin {name} differs")
print(f"size {size}, {len(pins)} pins against {len(reference_pins)}")

added = [line for line in other if line not in reference_other]
removed = [line for line in reference_other if line not in other]
if added or removed:
    print(f"other lines differ: {len(added)} only here, {len(removed)} only in the reference")
    for line in added[:20]:
        print(f"  + {line}")
    for line in removed[:20]:
        print(f"  - {line}")
else:
    print("other lines equal")

if faults:
    print(f"FAIL abstract: {len(faults)} differences in size or pins: " + "; ".join(faults[:10]))
    sys.exit(1)
print("PASS abstract: size and pins equal")
