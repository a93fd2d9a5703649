"""Compares a block's LEF abstract with an earlier release's.

By default the size and the pins (name, direction, use, layers and shapes) must be equal. With
--outline the size must be the outline given, and the pins must match the reference in name,
direction, use, layer, shape size, die side and order along each side on each layer, while their
positions may differ. Any other difference, such as the obstructions, is listed without failing.

    compare_abstract.py [--outline WIDTH HEIGHT] NEW.lef REFERENCE.lef
"""

import argparse
import sys

GRID = 0.0005
SIDES = {"N": "north", "S": "south", "E": "east", "W": "west", "inside": "inside"}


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


def list_other(other, reference_other):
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


def outline_of(size, path):
    words = size.replace(";", " ").split()
    try:
        if len(words) != 3 or words[1] != "BY":
            raise ValueError
        return float(words[0]), float(words[2])
    except ValueError:
        sys.exit(f"FAIL abstract: unread size '{size}' in {path}")


def read_pin(name, lines, width, height, path):
    """Direction, use and shapes of a pin, with the die side that each shape touches."""
    direction = use = layer = None
    shapes = []
    for line in lines:
        words = line.rstrip(" ;").split()
        if words[0] == "DIRECTION":
            direction = " ".join(words[1:])
        elif words[0] == "USE":
            use = " ".join(words[1:])
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer is not None:
            try:
                left, bottom, right, top = (float(word) for word in words[1:])
            except ValueError:
                sys.exit(f"FAIL abstract: unread line '{line}' of pin {name} in {path}")
            sides = []
            if top >= height - GRID:
                sides.append("N")
            if bottom <= GRID:
                sides.append("S")
            if left <= GRID:
                sides.append("W")
            if right >= width - GRID:
                sides.append("E")
            shapes.append((layer, left, bottom, right, top, sides))
        elif words[0] in ("PORT", "END", "SHAPE"):
            continue
        else:
            sys.exit(f"FAIL abstract: unread line '{line}' of pin {name} in {path}")
    if not shapes:
        sys.exit(f"FAIL abstract: pin {name} has no shape in {path}")

    # An edge pin is summed up by its shapes' sizes, across and into the edge. A pin whose shapes
    # touch no edge (the supply straps) is summed up by its strap widths, since their number and
    # length follow the outline.
    sides = sorted({side for shape in shapes for side in shape[5]})
    if not sides:
        side = "inside"
        sizes = sorted({(layer, round(min(right - left, top - bottom), 3))
                        for layer, left, bottom, right, top, _ in shapes})
        along = layer = None
    else:
        side = ",".join(sides)
        sizes = []
        for layer, left, bottom, right, top, _ in shapes:
            if sides[0] in ("N", "S"):
                sizes.append((layer, round(right - left, 3), round(top - bottom, 3)))
            else:
                sizes.append((layer, round(top - bottom, 3), round(right - left, 3)))
        sizes.sort()
        edge = [shape for shape in shapes if sides[0] in shape[5]][0]
        layer = edge[0]
        if sides[0] in ("N", "S"):
            along = (edge[1] + edge[3]) / 2
        else:
            along = (edge[2] + edge[4]) / 2
    return {"direction": direction, "use": use, "side": side, "sizes": sizes, "along": along,
            "layer": layer, "shapes": len(shapes)}


def compare_equal(size, pins, reference_size, reference_pins):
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
    return faults


def compare_outline(outline, new_path, size, pins, reference_path, reference_size, reference_pins):
    faults = []
    width, height = outline_of(size, new_path)
    if abs(width - outline[0]) > GRID or abs(height - outline[1]) > GRID:
        faults.append(f"size {width:g} x {height:g} um against the outline {outline[0]:g} x {outline[1]:g} um")
    reference_width, reference_height = outline_of(reference_size, reference_path)
    print(f"size {width:g} x {height:g} um (outline {outline[0]:g} x {outline[1]:g}, "
          f"reference {reference_width:g} x {reference_height:g}), {len(pins)} pins against {len(reference_pins)}")

    # The new pins are placed against the outline, so that a wrong size is not read as moved pins.
    new = {name: read_pin(name, lines, *outline, new_path) for name, lines in pins.items()}
    old = {name: read_pin(name, lines, reference_width, reference_height, reference_path)
           for name, lines in reference_pins.items()}

    for name in sorted(set(new) | set(old)):
        if name not in new:
            faults.append(f"pin {name} missing")
            continue
        if name not in old:
            faults.append(f"pin {name} added")
            continue
        for key in ("direction", "use", "side"):
            if new[name][key] != old[name][key]:
                faults.append(f"pin {name} {key} {new[name][key]} against {old[name][key]}")
        if new[name]["side"] == old[name]["side"] and new[name]["sizes"] != old[name]["sizes"]:
            faults.append(f"pin {name} shapes {new[name]['sizes']} against {old[name]['sizes']}")

    # order along each side and layer, over the pins that stand there in both
    # Pins on different layers of one edge are spread independently (the register port on M4 and scan
    # on M6 share the east edge), so their interleaving follows the edge's length and is only listed.
    def order(pins, side, layer, common):
        return [name for _, name in sorted((pin["along"], name) for name, pin in pins.items()
                                           if pin["side"] == side and (layer is None or pin["layer"] == layer)
                                           and name in common)]

    for side in ("N", "S", "E", "W"):
        here = [pin["along"] for pin in new.values() if pin["side"] == side]
        there = [pin["along"] for pin in old.values() if pin["side"] == side]
        if not here and not there:
            continue
        common = {name for name in new if new[name]["side"] == side and name in old
                  and old[name]["side"] == side and old[name]["layer"] == new[name]["layer"]}
        layers = sorted({new[name]["layer"] for name in common})
        for layer in layers:
            sequence = order(new, side, layer, common)
            reference_sequence = order(old, side, layer, common)
            moved = [index for index, (a, b) in enumerate(zip(sequence, reference_sequence)) if a != b]
            if moved:
                first = moved[0]
                faults.append(f"{SIDES[side]} order on {layer} differs at {len(moved)} of {len(sequence)} places, "
                              f"first at place {first + 1}: {sequence[first]} against {reference_sequence[first]}")
        span = f"{min(here):.3f} to {max(here):.3f} um" if here else "none"
        reference_span = f"{min(there):.3f} to {max(there):.3f} um" if there else "none"
        print(f"{SIDES[side]}: {len(here)} pins on {', '.join(layers) or 'no common layer'} from {span}, "
              f"reference {len(there)} from {reference_span}")
        if len(layers) > 1:
            sequence = order(new, side, None, common)
            reference_sequence = order(old, side, None, common)
            moved = sum(a != b for a, b in zip(sequence, reference_sequence))
            if moved:
                print(f"{SIDES[side]}: order across layers differs at {moved} of {len(sequence)} places, "
                      f"each layer's order compared alone")
            else:
                print(f"{SIDES[side]}: order across layers equal")
    for name in sorted(name for name, pin in new.items() if pin["side"] == "inside" and name in old
                       and old[name]["side"] == "inside"):
        widths = ", ".join(f"{layer} {size:g}" for layer, size in new[name]["sizes"])
        print(f"inside: {name} {new[name]['shapes']} straps ({widths} um), reference {old[name]['shapes']}")
    return faults


parser = argparse.ArgumentParser(description="Compares a block's LEF abstract with an earlier release's.")
parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                    help="size that the new abstract must have, in um; pins are then compared by side and order")
parser.add_argument("new")
parser.add_argument("reference")
arguments = parser.parse_args()

size, pins, other = read_abstract(arguments.new)
reference_size, reference_pins, reference_other = read_abstract(arguments.reference)
if arguments.outline:
    faults = compare_outline(arguments.outline, arguments.new, size, pins,
                             arguments.reference, reference_size, reference_pins)
else:
    faults = compare_equal(size, pins, reference_size, reference_pins)
list_other(other, reference_other)

if faults and arguments.outline:
    for fault in faults[:50]:
        print(f"  ! {fault}")
if faults:
    subject = "size, pins or pin order" if arguments.outline else "size or pins"
    print(f"FAIL abstract: {len(faults)} differences in {subject}: " + "; ".join(faults[:10]))
    sys.exit(1)
if arguments.outline:
    print("PASS abstract: size as outlined, pins with the reference's sides, layers, shapes and order along each side and layer")
else:
    print("PASS abstract: size and pins equal")
