#!/usr/bin/env python3
import argparse
import re
import sys

HIST_ORDER = ["hist_ready", "hist_valid", "hist_sof"] + [f"hist_data[{index}]" for index in range(64)]
SIDES = [
    (re.compile(r"^hist_"), "notch"),
    (re.compile(r"^(ring_|scan_)"), "left"),
    (re.compile(r"^(depth_|core_clk$|core_rst_n$)"), "bottom"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
TOLERANCE = 0.0005


class CheckError(Exception):
    pass


def outline(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*);$", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise CheckError(f"{def_path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3 or (xs[1], ys[1]) not in points:
        raise CheckError(f"{def_path}: the die is not an L with its notch at the upper right: {points}")
    names = set(re.findall(r"^\s*- (\S+) \+ NET", pins.group(1), re.M))
    return xs, ys, names


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = []
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            if macro:
                raise CheckError(f"{path}:{number}: a second MACRO {words[1]}")
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = pins.setdefault(words[1], {"use": None, "rects": []})
        elif words[0] == "OBS":
            section = obstructions
        elif words[0] == "USE" and isinstance(section, dict):
            section["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = (layer, *(float(value) for value in words[1:5]))
            if isinstance(section, dict):
                section["rects"].append(rect)
            elif section is obstructions:
                obstructions.append(rect)
            else:
                raise CheckError(f"{path}:{number}: a RECT outside any PIN or OBS")
        elif words[0] == "END" and len(words) == 1 and section is obstructions:
            section = None
    if not macro or not size or not pins or not obstructions:
        raise CheckError(f"{path}: no MACRO, SIZE, PIN or OBS section")
    return macro, size, pins, obstructions


def overlaps(rect, box):
    return rect[1] < box[2] - TOLERANCE and box[0] < rect[3] - TOLERANCE and \
        rect[2] < box[3] - TOLERANCE and box[1] < rect[4] - TOLERANCE


def near(a, b):
    return abs(a - b) <= TOLERANCE


def on_side(rect, side, xs, ys):
    _, x0, y0, x1, y1 = rect
    if side == "left":
        return near(x0, xs[0]) and y0 >= ys[0] - TOLERANCE and y1 <= ys[2] + TOLERANCE
    if side == "bottom":
        return near(y0, ys[0]) and x0 >= xs[0] - TOLERANCE and x1 <= xs[2] + TOLERANCE
    if side == "right":
        return near(x1, xs[2]) and y0 >= ys[0] - TOLERANCE and y1 <= ys[1] + TOLERANCE
    if side == "notch floor":
        return near(y1, ys[1]) and x0 >= xs[1] - TOLERANCE and x1 <= xs[2] + TOLERANCE
    if side == "notch":
        return near(x1, xs[1]) and y0 >= ys[1] - TOLERANCE and y1 <= ys[2] + TOLERANCE
    if side == "top":
        return near(y1, ys[2]) and x0 >= xs[0] - TOLERANCE and x1 <= xs[1] + TOLERANCE
    raise ValueError(side)


def check(lef_path, def_path):
    xs, ys, def_pins = outline(def_path)
    macro, size, pins, obstructions = read_lef(lef_path)
    notch = (xs[1], ys[1], xs[2], ys[2])
    box = (xs[0], ys[0], xs[2], ys[2])
    faults = []

    if not (near(size[0], xs[2] - xs[0]) and near(size[1], ys[2] - ys[0])):
        faults.append(f"SIZE {size[0]:g} BY {size[1]:g} is not the die box {xs[2] - xs[0]:g} by {ys[2] - ys[0]:g}")
    for name in sorted(def_pins - set(pins)):
        faults.append(f"pin {name} of the DEF is missing")
    for name in sorted(set(pins) - def_pins):
        faults.append(f"pin {name} is not in the DEF")

    # pins on their edges
    for name, pin in pins.items():
        if not pin["rects"]:
            faults.append(f"pin {name} has no shape")
        for rect in pin["rects"]:
            if overlaps(rect, notch):
                faults.append(f"pin {name} lies in the notch: {rect}")
        # The supply straps end a few nanometres past the box, as drawn.
        if name in SUPPLIES:
            continue
        for rect in pin["rects"]:
            if not (box[0] - TOLERANCE <= rect[1] and rect[3] <= box[2] + TOLERANCE
                    and box[1] - TOLERANCE <= rect[2] and rect[4] <= box[3] + TOLERANCE):
                faults.append(f"pin {name} leaves the outline: {rect}")
        sides = [side for pattern, side in SIDES if pattern.match(name)]
        allowed = sides or ["left", "bottom", "right", "notch floor", "notch", "top"]
        for rect in pin["rects"]:
            if not any(on_side(rect, side, xs, ys) for side in allowed):
                faults.append(f"pin {name} is off its edge ({' or '.join(allowed)}): {rect}")

    # stream pins upward from the inner corner
    previous = ys[1]
    for name in HIST_ORDER:
        if name not in pins or not pins[name]["rects"]:
            faults.append(f"stream pin {name} is missing")
            continue
        rects = pins[name]["rects"]
        centre = sum(rect[2] + rect[4] for rect in rects) / (2 * len(rects))
        if centre <= previous:
            faults.append(f"stream pin {name} at y {centre:g} is out of order, not above {previous:g}")
        previous = centre

    # supplies
    straps = {}
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if not pin:
            continue
        if pin["use"] != use:
            faults.append(f"pin {name} has USE {pin['use']}, not {use}")
        straps[name] = [rect for rect in pin["rects"] if rect[0] == SUPPLY_LAYER]
        if not straps[name]:
            faults.append(f"pin {name} has no shape on {SUPPLY_LAYER}")

    for rect in obstructions:
        if overlaps(rect, notch):
            faults.append(f"obstruction on {rect[0]} lies in the notch: {rect}")

    summary = (f"{macro}: {len(pins) - len(SUPPLIES)} signal pins on their edges, {len(HIST_ORDER)} stream pins "
               f"in readout order, " + ", ".join(f"{name} {len(rects)} {SUPPLY_LAYER} straps" for name, rects in straps.items())
               + f", {len(obstructions)} obstructions clear of the notch {notch}")
    return faults, summary


def compare(lef_path, other_path):
    """Faults where the abstract's size and pins differ from another abstract's, and its pin count."""
    macro, size, pins, _ = read_lef(lef_path)
    other_macro, other_size, other_pins, _ = read_lef(other_path)
    faults = []
    if macro != other_macro:
        faults.append(f"MACRO {macro} is not {other_macro} of {other_path}")
    if not (near(size[0], other_size[0]) and near(size[1], other_size[1])):
        faults.append(f"SIZE {size[0]:g} BY {size[1]:g} is not {other_size[0]:g} BY {other_size[1]:g} of {other_path}")
    for name in sorted(set(pins) ^ set(other_pins)):
        faults.append(f"pin {name} is in only one of the abstracts")
    for name in sorted(set(pins) & set(other_pins)):
        shapes = sorted(pins[name]["rects"])
        other_shapes = sorted(other_pins[name]["rects"])
        if pins[name]["use"] != other_pins[name]["use"] or len(shapes) != len(other_shapes) or any(
                a[0] != b[0] or not all(near(x, y) for x, y in zip(a[1:], b[1:])) for a, b in zip(shapes, other_shapes)):
            faults.append(f"pin {name} differs from {other_path}")
    return faults, len(pins)


def main():
    parser = argparse.ArgumentParser(description="Holds the abstract LEF to the L outline, pin edges and pin order of the DEF.")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_path", required=True, help="signed DEF whose outline and pins the abstract must show")
    parser.add_argument("--same-as", help="another abstract whose size and pins this one must equal")
    args = parser.parse_args()
    try:
        faults, summary = check(args.lef, args.def_path)
        if args.same_as:
            differences, pin_count = compare(args.lef, args.same_as)
            faults += differences
            summary += f"; size and {pin_count} pins equal to {args.same_as}"
    except (OSError, CheckError) as error:
        print(f"lef pins: FAIL cannot check {error}")
        return 1
    for fault in faults[:20]:
        print(f"lef pins: FAIL {fault}")
    if len(faults) > 20:
        print(f"lef pins: FAIL and {len(faults) - 20} more")
    if faults:
        return 1
    print(f"lef pins: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
