#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 1.0
ABUT_TOLERANCE = 0.06
CHAINS = 16
HIST_ORDER = ["hist_ready", "hist_valid", "hist_sof"] + [f"hist_data[{i}]" for i in range(64)]
LEFT_PORTS = re.compile(r"^(ring_|scan_)")
BOTTOM_PORTS = re.compile(r"^(depth_|core_clk$|core_rst_n$)")
POWER_ONLY_LAYERS = {"M8", "M9", "Pad"}
ORIENT_SIZE_SWAP = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def tcl_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set (\w+) (.+)$", line.strip())
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(section):
    text = " ".join(section)
    return [part.strip() for part in text.split(" ;") if part.strip()]


def read_def(path):
    lines = Path(path).read_text().splitlines()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special": [], "die": None, "units": None}
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        if not words:
            index += 1
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            points = [float(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = list(zip(points[0::2], points[1::2]))
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            end = index + 1
            while not lines[end].startswith("END " + words[0]):
                end += 1
            design[words[0]] = lines[index + 1:end]
            index = end
        index += 1
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = [(x / scale, y / scale) for x, y in design["die"]]

    for item in statements(design.get("COMPONENTS", [])):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if not match:
            match_unplaced = re.match(r"- (\S+) (\S+)", item)
            if not match_unplaced:
                raise CheckError(f"{path}: unread component line {item[:80]}")
            design["components"][match_unplaced.group(1)] = {"master": match_unplaced.group(2), "status": "UNPLACED"}
            continue
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = {"master": master, "status": status, "x": int(x) / scale,
                                      "y": int(y) / scale, "orient": orient}

    for item in statements(design.get("PINS", [])):
        name = item.split()[1]
        shapes = []
        for port in re.split(r"\+ PORT", item):
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layers:
                continue
            if len(place) != 1 or place[0][2] != "N":
                raise CheckError(f"{path}: pin {name} is not placed upright")
            px, py, _ = place[0]
            for layer, x0, y0, x1, y1 in layers:
                shapes.append((layer, (int(px) + int(x0)) / scale, (int(py) + int(y0)) / scale,
                               (int(px) + int(x1)) / scale, (int(py) + int(y1)) / scale))
        design["pins"].setdefault(name, []).extend(shapes)

    for item in statements(design.get("NETS", [])):
        name = item.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", item.split(" + ")[0])
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (\S+)", item))
        design["nets"][name] = {"pins": pins, "layers": layers}

    for line in design.get("SPECIALNETS", []):
        match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if match:
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            xs = sorted((int(x0), int(x1)))
            ys = sorted((int(y0), int(y1)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            design["special"].append((layer, *[value / scale for value in box]))
            continue
        match = re.search(r"(?:ROUTED|NEW) (\S+) \d+ .*?\( (-?\d+) (-?\d+) \) (\S+)", line)
        if match:
            layer, x, y, _ = match.groups()
            design["special"].append((layer, int(x) / scale, int(y) / scale, int(x) / scale, int(y) / scale))
    return design


def notch_of(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        raise CheckError(f"the die is not an L: {die}")
    width, height = xs[2], ys[2]
    if (xs[1], ys[2]) not in die or (xs[2], ys[1]) not in die or (xs[1], ys[1]) not in die:
        raise CheckError("the notch is not at the upper-right corner")
    return xs[1], ys[1], width, height


def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def macro_boxes(design, sizes):
    boxes = {}
    for name, component in design["components"].items():
        master = component["master"]
        if not master.startswith("fakeram"):
            continue
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        width, height = sizes[master]
        if component.get("orient") in ORIENT_SIZE_SWAP:
            width, height = height, width
        x, y = component.get("x", 0.0), component.get("y", 0.0)
        boxes[name] = (component, (x, y, x + width, y + height))
    return boxes


def utilization_of(design, sizes, skip=None, skip_names=None):
    x_notch, y_notch, width, height = notch_of(design["die"])
    area = width * height - (width - x_notch) * (height - y_notch)
    used = 0.0
    for name, component in design["components"].items():
        if skip and skip.match(component["master"]):
            continue
        if skip_names and skip_names.match(name):
            continue
        if component["master"] not in sizes:
            raise CheckError(f"no LEF size for {component['master']}")
        cell_width, cell_height = sizes[component["master"]]
        used += cell_width * cell_height
    return 100.0 * used / area, area


def check_utilization(design, sizes, target):
    utilization, area = utilization_of(design, sizes)
    ok = abs(utilization - target) <= UTILIZATION_TOLERANCE
    return ok, f"{utilization:.2f} % of the L ({area:.0f} um2), target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f}"


def check_notch(design, sizes):
    x_notch, y_notch, width, height = notch_of(design["die"])
    notch = (x_notch, y_notch, width, height)
    faults = []
    width_share = (width - x_notch) / width
    height_share = (height - y_notch) / height
    if abs(width_share - 1 / 3) > 0.01 or abs(height_share - 0.4) > 0.01:
        faults.append(f"notch is {width_share:.3f} of the width and {height_share:.3f} of the height")
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        cell_width, cell_height = sizes[component["master"]]
        box = (component["x"], component["y"], component["x"] + cell_width, component["y"] + cell_height)
        if overlaps(box, notch):
            faults.append(f"cell {name} in the notch")
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if overlaps(shape[1:], notch):
                faults.append(f"pin {name} in the notch")
    for shape in design["special"]:
        if overlaps(shape[1:], notch) or (shape[1] == shape[3] and notch[0] < shape[1] < notch[2]
                                          and notch[1] < shape[2] < notch[3]):
            faults.append(f"{shape[0]} supply shape at {shape[1]:.2f} {shape[2]:.2f} in the notch")
    scale = design["units"]
    for row in design["rows"]:
        x, y, count, step = float(row[3]) / scale, float(row[4]) / scale, int(row[7]), float(row[11]) / scale
        if overlaps((x, y, x + count * step, y + 0.01), notch):
            faults.append(f"row {row[1]} enters the notch")
    return not faults, faults[:10] or [f"notch {width - x_notch:.2f} x {height - y_notch:.2f} um is empty"]


def check_macros(design, sizes, halo, channel, min_row, stack_gap):
    boxes = macro_boxes(design, sizes)
    x_notch, y_notch, width, height = notch_of(design["die"])
    faults = []
    if stack_gap >= 2 * halo:
        faults.append(f"a stack gap of {stack_gap:.2f} um leaves room for a row")
    if len(boxes) != 17:
        faults.append(f"{len(boxes)} macros instead of 17")
    for name, (component, box) in boxes.items():
        if component.get("orient") not in ("N", "FN"):
            faults.append(f"{name} is turned {component.get('orient')}")
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is not fixed")
        right_edge = x_notch if box[3] > y_notch else width
        for edge_gap in (box[0], right_edge - box[2]):
            if ABUT_TOLERANCE < edge_gap < halo + min_row:
                faults.append(f"{name} leaves {edge_gap:.2f} um of row to a core edge")
    names = sorted(boxes)
    for first_index, first in enumerate(names):
        for second in names[first_index + 1:]:
            a, b = boxes[first][1], boxes[second][1]
            if overlaps(a, b):
                faults.append(f"{first} overlaps {second}")
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            # side by side: flush or a channel; stacked: flush, the stack
            # gap (under two halos, so no row between) or a channel
            facing_x = gap_y < 0 and ABUT_TOLERANCE < gap_x < channel
            facing_y = gap_x < 0 and ABUT_TOLERANCE < gap_y < channel and abs(gap_y - stack_gap) > ABUT_TOLERANCE
            if facing_x or facing_y:
                faults.append(f"{first} and {second} are {max(gap_x, gap_y):.2f} um apart")
    scale = design["units"]
    for row in design["rows"]:
        x, y, count, step = float(row[3]) / scale, float(row[4]) / scale, int(row[7]), float(row[11]) / scale
        length = count * step
        if length < min_row:
            faults.append(f"row {row[1]} is {length:.2f} um long")
        box = (x, y, x + length, y + 0.27)
        for name, (_, macro) in boxes.items():
            grown = (macro[0] - halo + 0.001, macro[1] - halo + 0.001, macro[2] + halo - 0.001, macro[3] + halo - 0.001)
            if overlaps(box, grown):
                faults.append(f"row {row[1]} within the halo of {name}")
                break
    return not faults, faults[:10] or [f"{len(boxes)} macros R0 or MY, abutting, stacked {stack_gap:.2f} um apart or {channel:.0f} um apart, rows clear of {halo:.0f} um halos"]


def pin_center(shapes):
    layer, x0, y0, x1, y1 = shapes[0]
    return layer, (x0 + x1) / 2, (y0 + y1) / 2, (x0, y0, x1, y1)


def check_pins(design):
    x_notch, y_notch, width, height = notch_of(design["die"])
    faults = []
    previous = y_notch
    for name in HIST_ORDER:
        if name not in design["pins"]:
            faults.append(f"no pin {name}")
            continue
        _, _, y, box = pin_center(design["pins"][name])
        if abs(box[2] - x_notch) > 0.001 or not (y_notch < y < height):
            faults.append(f"{name} is not on the notch's inner edge")
        if y <= previous:
            faults.append(f"{name} is out of order")
        previous = y
    for name, shapes in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        layer, x, y, box = pin_center(shapes)
        if layer in POWER_ONLY_LAYERS:
            faults.append(f"{name} is on {layer}")
        if LEFT_PORTS.match(name) and abs(box[0]) > 0.001:
            faults.append(f"{name} is not on the left edge")
        if BOTTOM_PORTS.match(name) and abs(box[1]) > 0.001:
            faults.append(f"{name} is not on the bottom edge")
    return not faults, faults[:10] or [f"{len(design['pins'])} pins on their edges, stream pins in the readout order"]


def check_layers(design, settings):
    faults = []
    signal = settings.get("signal_layers", "")
    match = re.fullmatch(r"M(\d+)-M(\d+)", signal)
    if not match or int(match.group(2)) > 7:
        faults.append(f"the flow routes signals on {signal or 'unset layers'}")
    for name, net in design["nets"].items():
        if net["layers"] & POWER_ONLY_LAYERS:
            faults.append(f"net {name} uses {sorted(net['layers'] & POWER_ONLY_LAYERS)}")
    return not faults, faults[:10] or [f"signals on {signal}, nothing of theirs on M8 or M9"]


def check_chains(design, first_stage):
    net_of = {}
    loads_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
            loads_of.setdefault(name, []).append((inst, pin))

    def driver(net):
        port = None
        for inst, pin in loads_of.get(net, []):
            if inst == "PIN":
                port = pin
            elif pin in ("GCLK", "Y"):
                return inst, pin
        return ("PIN", port) if port else None

    def clock_root(inst):
        seen = 0
        net = net_of.get((inst, "CLK"))
        while net is not None and seen < 50:
            source_pin = driver(net)
            if source_pin is None:
                return None
            source, pin = source_pin
            if source == "PIN":
                return pin
            master = design["components"][source]["master"]
            net = net_of.get((source, "CLK" if master.startswith("ICG") else "A"))
            seen += 1
        return None

    def through_buffers(net):
        """Loads of a net, seen through the buffers and inverters that repair put on it."""
        found = []
        for inst, pin in loads_of.get(net, []):
            master = design["components"].get(inst, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                found.extend(through_buffers(net_of.get((inst, "Y"))))
            elif inst != "PIN" or pin.startswith("scan_out"):
                found.append((inst, pin))
        return found

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    on_chain = set()
    lengths = {}
    faults = []
    for chain in range(CHAINS):
        loads = through_buffers(net_of.get(("PIN", f"scan_in[{chain}]")))
        flops = []
        while True:
            next_flops = [inst for inst, pin in loads if pin == "SI"]
            if not next_flops:
                break
            if len(next_flops) > 1:
                faults.append(f"chain {chain} forks after {flops[-1] if flops else 'its input'}")
                break
            flop = next_flops[0]
            if flop in on_chain:
                faults.append(f"chain {chain} loops at {flop}")
                break
            flops.append(flop)
            on_chain.add(flop)
            loads = through_buffers(net_of.get((flop, "QN")))
        if not flops or ("PIN", f"scan_out[{chain}]") not in loads:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
            continue
        if re.fullmatch(first_stage, flops[-1]):
            faults.append(f"chain {chain} ends on {flops[-1]}")
        roots = {clock_root(flop) for flop in flops}
        if len(roots) != 1 or None in roots:
            faults.append(f"chain {chain} is clocked from {sorted(str(root) for root in roots)}")
            continue
        lengths[chain] = (roots.pop(), len(flops))
    missing = scan_flops - on_chain
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    ring = [length for root, length in lengths.values() if root.startswith("ring")]
    core = [length for root, length in lengths.values() if root.startswith("core")]
    if len(ring) != 1 or len(core) != CHAINS - 1:
        faults.append(f"{len(ring)} ring and {len(core)} core chains")
    elif max(core) - min(core) > 1:
        faults.append(f"core chains hold {min(core)} to {max(core)} flops")
    summary = f"{len(lengths)} chains, ring {ring}, core {min(core) if core else 0} to {max(core) if core else 0} flops"
    return not faults, faults[:10] or [summary]


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of a placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the first floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="the flow's settings.tcl, then any grade's settings that override it")
    parser.add_argument("--final", help="DEF of the final layout, whose utilization is printed as a figure")
    parser.add_argument("--kit", required=True, help="the kit's platform.tcl, which names the LEFs")
    args = parser.parse_args()

    results = []
    try:
        settings = {}
        for path in args.settings:
            settings.update(tcl_settings(path))
        lefs = re.findall(r"\S+\.lef\b", Path(args.kit).read_text())
        if not lefs:
            raise CheckError(f"{args.kit} names no LEF")
        sizes = lef_sizes(lefs)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        target = 100.0 * float(settings["target_utilization"])
        halo = float(settings["macro_halo"])
        channel = float(settings["macro_channel"])
        stack_gap = float(settings["macro_stack_gap"])
        min_row = float(settings["min_row_width"])
        first_stage = settings["sync_first_stage"].strip("{}").replace("*", ".*")
        results.append(("utilization", *check_utilization(floorplan, sizes, target)))
        results.append(("notch", *check_notch(placed, sizes)))
        results.append(("macros", *check_macros(placed, sizes, halo, channel, min_row, stack_gap)))
        results.append(("pins", *check_pins(placed)))
        results.append(("layers", *check_layers(placed, settings)))
        results.append(("chains", *check_chains(placed, first_stage)))
        if args.final:
            # filler cells take every free site of a final layout and count as free
            final = read_def(args.final)
            utilization, area = utilization_of(final, sizes, re.compile(r"^FILLER"))
            final_utilization = f"{utilization:.2f} % of the L ({area:.0f} um2)"
            spares = sum(name.startswith("spare_") for name in final["components"])
            if spares:
                without, _ = utilization_of(final, sizes, re.compile(r"^FILLER"), re.compile(r"^spare_"))
                final_utilization += f", {without:.2f} % without its {spares} spare cells"
    except (CheckError, KeyError, ValueError, OSError, IndexError) as error:
        results.append(("input", False, f"cannot check: {error!r}"))

    failed = 0
    for name, ok, detail in results:
        details = detail if isinstance(detail, list) else [detail]
        print(f"{'PASS' if ok else 'FAIL'} {name}: {details[0]}")
        for line in details[1:]:
            print(f"     {line}")
        failed += not ok
    if args.final and not failed:
        print(f"figure final utilization: {final_utilization}")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or len(results) < 6 else 0


if __name__ == "__main__":
    sys.exit(main())
