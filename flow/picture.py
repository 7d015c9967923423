#!/usr/bin/env python3
import argparse
import re
import subprocess
import tempfile
import tkinter
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

MACRO_GROUPS = {
    "layer1_rows": ("L1", "layer 1 rows"),
    "layer2_rows": ("L2", "layer 2 rows"),
    "input_rows": ("IN", "input rows"),
    "model_store": ("M", "model banks"),
}
UNIT_COLOURS = {
    "mac_array": "#0067a5",
    "tap_select": "#a1caf1",
    "requant": "#f38400",
    "argmax_head": "#be0032",
    "sequencer": "#f3c300",
    "stream_in": "#882d17",
    "model_store": "#e68fac",
    "ring_node": "#8db600",
    "input_rows": "#008856",
    "layer1_rows": "#875692",
    "layer2_rows": "#009c9c",
}
NEUTRAL = "#909090"
NOTCH = "#ececec"
PIN_COLOUR = "#d00000"
SPARE_COLOUR = "#000000"
SPARE_NAME = re.compile(r"^spare_(r\d+c\d+)_[a-z0-9]+_\d+$")
RING_CLOCK = "ring_clk"
NUMBER_WORDS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten", "eleven", "twelve"]

# row fill, and the pins and nets that join every unit
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_INSTANCE = re.compile(r"^(PHY_EDGE_ROW|FILLER|TAP_)")
SYNTHESIZED_NAME = re.compile(r"^_\d+_$")
SKIPPED_PINS = {"CLK", "SE", "SI", "GCLK", "ENA"}
MAX_NET_PINS = 24

parser = argparse.ArgumentParser(description="Draws the final layout for the documents.")
parser.add_argument("--platform", default="build/kit/platform.tcl")
parser.add_argument("--def", dest="def_file", default="build/layout/6_eco.def")
parser.add_argument("--scale", type=float, default=1.8, help="pixels per micron")
parser.add_argument("--out", default="doc/layout.png")
parser.add_argument("--spares", action="store_true", help="mark the spare islands")
args = parser.parse_args()


def blend(colour, share):
    rgb = np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)
    return rgb * share + 255.0 * (1.0 - share)


def hex_colour(rgb):
    return "#%02x%02x%02x" % tuple(int(round(v)) for v in rgb)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                directions[macro][pin] = words[1]
    return directions


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)
    return head[0] if len(head) > 1 else None


def footprint(cell, orient):
    width, height = sizes.get(cell, (0.0, 0.0))
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


# kit views
kit = tkinter.Tcl()
kit.eval(f"source {{{args.platform}}}")
macro_lefs = list(kit.splitlist(kit.getvar("kit_macro_lefs")))
sizes = lef_sizes(list(kit.splitlist(kit.getvar("kit_cell_lefs"))) + macro_lefs)
macro_cells = set(lef_sizes(macro_lefs))

# design from the DEF
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
component = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
pin_place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
dbu = 1000.0
outline = []
components = []
pins = []
nets = []
section = None
statement = ""
with open(args.def_file) as design:
    for line in design:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = [(int(x) / dbu, int(y) / dbu) for x, y in point.findall(line)]
            elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        stripped = line.strip()

        # a net keeps its connections, and its wiring is skipped
        if section == "NETS":
            if stripped.startswith("- "):
                statement = stripped
            elif statement:
                statement += " " + stripped
            else:
                continue
            if " + " in statement or statement.endswith(";"):
                nets.append((statement.split(" + ")[0].rstrip(" ;"), "+ USE CLOCK" in statement))
                statement = ""
            continue

        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        if section == "COMPONENTS":
            match = component.search(statement)
            if match:
                name, cell, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), cell, int(x) / dbu, int(y) / dbu, orient))
        elif section == "PINS" and not re.search(r"\+ (SPECIAL|USE POWER|USE GROUND)", statement):
            place = pin_place.search(statement)
            if place:
                pins.append((statement.split()[1], int(place.group(1)) / dbu, int(place.group(2)) / dbu))
        statement = ""

if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
edges = list(zip(outline, outline[1:] + outline[:1]))
die_left = min(x for x, _ in outline)
die_right = max(x for x, _ in outline)
die_bottom = min(y for _, y in outline)
die_top = max(y for _, y in outline)

# units of the logic cells
macros = []
cells = []
spare_cells = []
for name, cell, x, y, orient in components:
    if cell in macro_cells:
        macros.append((name, cell, x, y, orient))
    elif args.spares and SPARE_NAME.match(name):
        spare_cells.append((name, cell, x, y, orient))
    elif not PHYSICAL_CELL.match(cell) and not PHYSICAL_INSTANCE.match(name):
        cells.append((name, cell, x, y, orient))
index = {name: i for i, (name, *_) in enumerate(cells)}
units = [unit_of(name) if unit_of(name) in UNIT_COLOURS else None for name, *_ in cells]

# Synthesis left most gates with a bare number as their name. Such a gate
# takes the unit that most of its neighbours have, through nets of a few pins
# and never through clock or scan pins, which join every unit.
neighbours = defaultdict(list)
for head, is_clock in nets:
    if is_clock:
        continue
    members = []
    for instance, pin in connection.findall(head):
        instance = instance.replace("\\", "")
        if pin not in SKIPPED_PINS and instance in index:
            members.append(index[instance])
    if 1 < len(members) <= MAX_NET_PINS:
        for member in members:
            neighbours[member].extend(m for m in members if m != member)

unit_order = {unit: n for n, unit in enumerate(UNIT_COLOURS)}
open_cells = [i for i, unit in enumerate(units) if unit is None]
while open_cells:
    found = {}
    for i in open_cells:
        votes = Counter(units[n] for n in neighbours[i] if units[n] is not None)
        if votes:
            found[i] = min(votes, key=lambda unit: (-votes[unit], unit_order[unit]))
    if not found:
        break
    for i, unit in found.items():
        units[i] = unit
    open_cells = [i for i in open_cells if i not in found]

# Buffers from the tree builder, hold fixing and repair stay neutral even where
# a unit was found for them.
labels = list(UNIT_COLOURS) + [None]
cell_label = []
for (name, *_), unit in zip(cells, units):
    own = unit_of(name) in UNIT_COLOURS or SYNTHESIZED_NAME.match(name)
    cell_label.append(labels.index(unit if own else None))

# spare islands at the centre of their cells
islands = {}
ring_islands = set()
if args.spares:
    for name, cell, x, y, orient in spare_cells:
        island = SPARE_NAME.match(name).group(1)
        cell_width, cell_height = footprint(cell, orient)
        left, bottom, right, top = islands.get(island, (x, y, x, y))
        islands[island] = (min(left, x), min(bottom, y), max(right, x + cell_width), max(top, y + cell_height))
    if not islands:
        raise SystemExit(f"picture: --spares given, but {args.def_file} holds no spare_rRcC cells")

    # The clock of each spare flop is traced up through the tree buffers and
    # clock gates to its port, because after tree building the leaf net no
    # longer carries the clock's name.
    directions = lef_directions(kit.splitlist(kit.getvar("kit_cell_lefs")))
    cell_of = {name: cell for name, cell, *_ in components}
    net_of = {}
    members_of = {}
    for head, _ in nets:
        net = head.split()[1].replace("\\", "")
        members_of[net] = [(instance.replace("\\", ""), pin) for instance, pin in connection.findall(head)]
        for member in members_of[net]:
            net_of[member] = net

    def clock_root(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = []
            for instance, pin in members_of.get(net, []):
                if instance == "PIN":
                    return pin
                if directions.get(cell_of.get(instance), {}).get(pin) == "OUTPUT":
                    drivers.append(instance)
            if len(drivers) != 1:
                break
            inputs = [pin for pin, direction in directions[cell_of[drivers[0]]].items() if direction == "INPUT"]
            follow = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
            if (drivers[0], follow) not in net_of:
                break
            net = net_of[(drivers[0], follow)]
        raise SystemExit(f"picture: clock net {net} of a spare flop does not lead to a port")

    for name, *_ in spare_cells:
        if "_flop_" in name and clock_root(net_of[(name, "CLK")]) == RING_CLOCK:
            ring_islands.add(SPARE_NAME.match(name).group(1))

# picture frame
scale = args.scale
margin_left, margin_top, margin_bottom, legend_width = 56, 14, 44, 262
die_width = int(round((die_right - die_left) * scale))
die_height = int(round((die_top - die_bottom) * scale))
width = margin_left + die_width + legend_width
height = margin_top + die_height + margin_bottom


def px(x, y):
    return margin_left + (x - die_left) * scale, margin_top + (die_top - y) * scale


# cell raster
# Each cell is binned at its centre and the bins are summed over three by
# three pixels, so that a unit shows as a patch rather than as scattered dots.
# A pixel takes the unit with the most cell area and a shade by how much of
# it the cells cover.
area = np.zeros((len(labels), die_height + 2, die_width + 2))
for (name, cell, x, y, orient), label in zip(cells, cell_label):
    cell_width, cell_height = footprint(cell, orient)
    column = min(int((x + cell_width / 2 - die_left) * scale), die_width - 1)
    row = min(int((die_top - y - cell_height / 2) * scale), die_height - 1)
    area[label, row + 1, column + 1] += cell_width * cell_height
area = sum(area[:, 1 + dy:1 + dy + die_height, 1 + dx:1 + dx + die_width] for dy in (-1, 0, 1) for dx in (-1, 0, 1))
cover = area.sum(axis=0) * scale * scale / 9.0
shade = np.clip(np.ceil(cover / 0.2) / 4.0, 0.0, 1.0)[..., None]
palette = np.array([blend(UNIT_COLOURS[unit] if unit else NEUTRAL, 1.0) for unit in labels])
raster = palette[area.argmax(axis=0)] * shade + 255.0 * (1.0 - shade)

# the notch, as the part of the bounding box outside the outline
grid_x, grid_y = np.meshgrid(die_left + (np.arange(die_width) + 0.5) / scale,
                             die_top - (np.arange(die_height) + 0.5) / scale)
crossings = np.zeros(grid_x.shape, dtype=int)
for (ax, ay), (bx, by) in edges:
    if ay != by:
        crossings += ((ay > grid_y) != (by > grid_y)) & (grid_x < ax + (grid_y - ay) * (bx - ax) / (by - ay))
raster[crossings % 2 == 0] = blend(NOTCH, 1.0)

# vector layers
draw = ["font 'DejaVu-Sans'"]


def rectangle(x0, y0, x1, y1, fill, stroke="none"):
    left, top = px(x0, y1)
    right, bottom = px(x1, y0)
    draw.append(f"fill '{fill}' stroke '{stroke}' stroke-width 1 "
                f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")


def segment(x0, y0, x1, y1, colour):
    draw.append(f"fill 'none' stroke '{colour}' stroke-width 1 line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")


def text(x, y, words, size=11, anchor="start", colour="#000000", weight="normal"):
    draw.append(f"stroke 'none' fill '{colour}' font-size {size} font-weight {weight} "
                f"text-anchor {anchor} text {x:.1f},{y:.1f} '{words}'")


def inside(x, y):
    crossings = 0
    for (ax, ay), (bx, by) in edges:
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def nearest_edge(x, y):
    best = None
    for (ax, ay), (bx, by) in edges:
        if ax == bx and min(ay, by) <= y <= max(ay, by):
            distance, side = abs(x - ax), ("right" if not inside(ax + 0.5, y) else "left")
        elif ay == by and min(ax, bx) <= x <= max(ax, bx):
            distance, side = abs(y - ay), ("top" if not inside(x, ay + 0.5) else "bottom")
        else:
            continue
        if best is None or distance < best[0]:
            best = (distance, side, ax if ax == bx else ay)
    return best[1:]


# macros by group
groups = defaultdict(list)
for name, cell, x, y, orient in macros:
    groups[unit_of(name)].append((cell, x, y, orient))
for group, members in groups.items():
    tag = MACRO_GROUPS.get(group, (group, group))[0]
    colour = UNIT_COLOURS.get(group, NEUTRAL)
    for cell, x, y, orient in members:
        macro_width, macro_height = footprint(cell, orient)
        rectangle(x, y, x + macro_width, y + macro_height, hex_colour(blend(colour, 0.3)),
                  hex_colour(blend(colour, 0.8)))
        centre_x, centre_y = px(x + macro_width / 2, y + macro_height / 2)
        text(centre_x, centre_y + 5, tag, size=13 if macro_width * scale > 24 else 10, anchor="middle",
             colour=hex_colour(blend(colour, 1.0) * 0.6), weight="bold")

corners = " ".join("%.1f,%.1f" % px(x, y) for x, y in outline)
draw.append(f"fill 'none' stroke '#202020' stroke-width 1.5 polygon {corners}")


def island_marker(x, y, ring):
    if ring:
        draw.append(f"fill 'white' stroke '{SPARE_COLOUR}' stroke-width 1.5 "
                    f"circle {x:.1f},{y:.1f} {x + 4.5:.1f},{y:.1f}")
        draw.append(f"fill '{SPARE_COLOUR}' stroke 'none' circle {x:.1f},{y:.1f} {x + 1.5:.1f},{y:.1f}")
    else:
        draw.append(f"fill 'white' stroke '{SPARE_COLOUR}' stroke-width 1.5 "
                    f"rectangle {x - 3.5:.1f},{y - 3.5:.1f} {x + 3.5:.1f},{y + 3.5:.1f}")


# spare islands
for island, (left, bottom, right, top) in sorted(islands.items()):
    centre_x, centre_y = px((left + right) / 2, (bottom + top) / 2)
    island_marker(centre_x, centre_y, island in ring_islands)
    if island in ring_islands:
        text(centre_x + 7, centre_y - 5, island, size=9, colour=SPARE_COLOUR, weight="bold")

# pins as ticks across the nearest edge, labelled by group
pin_groups = defaultdict(list)
for name, x, y in pins:
    side, edge = nearest_edge(x, y)
    pin_groups[(name.split("_")[0] + "_", side, edge)].append((name, x, y))

tick = 6
for (prefix, side, edge), members in sorted(pin_groups.items()):
    names = sorted(name for name, *_ in members)
    label = ", ".join(names) if len(names) <= 2 else prefix
    if side in ("left", "right"):
        outward = tick if side == "right" else -tick
        for _, _, y in members:
            edge_x, pin_y = px(edge, y)
            segment(edge_x - outward / 2, pin_y, edge_x + outward, pin_y, PIN_COLOUR)
        low, high = min(y for *_, y in members), max(y for *_, y in members)
        edge_x, middle_y = px(edge, (low + high) / 2)
        text(edge_x + outward * 1.5, middle_y + 4, label, anchor="start" if side == "right" else "end",
             colour=PIN_COLOUR)
    else:
        outward = tick if side == "bottom" else -tick
        for _, x, _ in members:
            pin_x, edge_y = px(x, edge)
            segment(pin_x, edge_y - outward / 2, pin_x, edge_y + outward, PIN_COLOUR)
        low, high = min(x for _, x, _ in members), max(x for _, x, _ in members)
        middle_x, edge_y = px((low + high) / 2, edge)
        text(middle_x, edge_y + (tick + 13 if side == "bottom" else -tick - 4), label, anchor="middle",
             colour=PIN_COLOUR)

# notch label, at its centre
notch_corners = [(x, y) for x, y in outline if die_left < x < die_right and die_bottom < y < die_top]
if notch_corners:
    corner_x, corner_y = notch_corners[0]
    far_x = die_right if corner_x > (die_left + die_right) / 2 else die_left
    far_y = die_top if corner_y > (die_bottom + die_top) / 2 else die_bottom
    centre_x, centre_y = px((corner_x + far_x) / 2, (corner_y + far_y) / 2)
    text(centre_x + 14, centre_y + 30, "notch", size=12, anchor="middle", colour="#707070")
    text(centre_x + 14, centre_y + 45, "sensor readout", anchor="middle", colour="#707070")

# legend
legend_x = margin_left + die_width + 28
legend_y = margin_top + 12


def heading(words):
    global legend_y
    text(legend_x, legend_y, words, size=12, weight="bold")
    legend_y += 18


def entry(swatch, words, stroke="none", tag=None):
    global legend_y
    draw.append(f"fill '{swatch}' stroke '{stroke}' stroke-width 1 "
                f"rectangle {legend_x:.1f},{legend_y - 10:.1f} {legend_x + 22:.1f},{legend_y + 2:.1f}")
    if tag:
        text(legend_x + 11, legend_y, tag, size=9, anchor="middle", weight="bold", colour=stroke)
    text(legend_x + 30, legend_y, words)
    legend_y += 16


heading("Macros")
group_order = list(MACRO_GROUPS)
for group in sorted(groups, key=lambda group: (group_order.index(group) if group in group_order else 99, group)):
    members = groups[group]
    tag, title = MACRO_GROUPS.get(group, (group, group))
    colour = UNIT_COLOURS.get(group, NEUTRAL)
    shapes = ", ".join(sorted({re.sub(r"^.*?(\d+x\d+)$", r"\1", cell) for cell, *_ in members}))
    count = NUMBER_WORDS[len(members)] if len(members) < len(NUMBER_WORDS) else str(len(members))
    entry(hex_colour(blend(colour, 0.3)), f"{title}, {count} {shapes}", hex_colour(blend(colour, 1.0) * 0.6), tag)
legend_y += 8

heading("Standard cells by unit")
for unit, colour in UNIT_COLOURS.items():
    entry(colour, unit)
entry(NEUTRAL, "clock tree, hold and repair buffers")
legend_y += 8

if islands:
    heading("Spare cells")
    island_marker(legend_x + 11, legend_y - 4, False)
    text(legend_x + 30, legend_y, f"spare islands, {len(islands)}")
    legend_y += 16
    if ring_islands:
        island_marker(legend_x + 11, legend_y - 4, True)
        text(legend_x + 30, legend_y, f"ring-domain island, on {RING_CLOCK}")
        legend_y += 16
    legend_y += 8

heading("Pins")
rectangle_top = legend_y - 7
draw.append(f"fill '{PIN_COLOUR}' stroke 'none' rectangle {legend_x:.1f},{rectangle_top:.1f} "
            f"{legend_x + 22:.1f},{rectangle_top + 4:.1f}")
text(legend_x + 30, legend_y, "pins, labelled by group", colour=PIN_COLOUR)
legend_y += 24
text(legend_x, legend_y, f"outline {die_right - die_left:.1f} x {die_top - die_bottom:.1f} um", colour="#505050")

# render
# The date chunks are left out, so the same DEF gives the same file.
with tempfile.TemporaryDirectory() as folder:
    raster_file = Path(folder) / "cells.ppm"
    header = f"P6 {die_width} {die_height} 255\n".encode()
    raster_file.write_bytes(header + np.round(raster).astype(np.uint8).tobytes())
    subprocess.run(["convert", "-size", f"{width}x{height}", "xc:white", str(raster_file),
                    "-geometry", f"+{margin_left}+{margin_top}", "-composite", "-draw", "\n".join(draw),
                    "+dither", "-colors", "128", "-set", "comment",
                    f"Generated by flow/picture.py from {Path(args.def_file).name}",
                    "-define", "png:exclude-chunks=date,time", f"PNG8:{args.out}"], check=True)
summary = f"{args.out}: {width} x {height} px, {len(cells)} cells, {len(macros)} macros, {len(pins)} pins"
if args.spares:
    summary += f", {len(islands)} spare islands (ring domain: {', '.join(sorted(ring_islands)) or 'none'})"
print(summary)
