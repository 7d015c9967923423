#!/usr/bin/env python3
"""Draws where an ECO added and removed cells, from the DEF before and after it."""

import argparse
import re
import subprocess
import tempfile
from pathlib import Path

import numpy as np

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
parser.add_argument("--out", required=True)
args = parser.parse_args()

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COLOURS = {
    "background": (255, 255, 255),
    "core": (246, 246, 246),
    "macro": (214, 214, 214),
    "kept": (190, 190, 190),
    "removed": (0, 103, 165),
    "added": (208, 0, 0),
}


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"^DIEAREA (.*);$", text, re.M).group(1))]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", body, re.M):
        if not PHYSICAL.match(master):
            cells[name] = (master, int(x) / units, int(y) / units)
    return die, cells


die, before = read_def(args.before)
_, after = read_def(args.after)
added = {name for name in after if name not in before}
removed = {name for name in before if name not in after}

# raster of the L, origin at the lower left
width = max(x for x, _ in die)
height = max(y for _, y in die)
columns = int(width * args.scale) + 1
rows = int(height * args.scale) + 1
image = np.zeros((rows, columns, 3), dtype=np.uint8)
image[:, :] = COLOURS["background"]
if len(die) > 2:
    xs = np.arange(columns) / args.scale
    ys = (rows - 1 - np.arange(rows)) / args.scale
    grid_x, grid_y = np.meshgrid(xs, ys)
    inside = np.zeros((rows, columns), dtype=bool)
    corners = die + [die[0]]
    for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
        crosses = (y0 > grid_y) != (y1 > grid_y)
        with np.errstate(divide="ignore", invalid="ignore"):
            at = x0 + (grid_y - y0) * (x1 - x0) / (y1 - y0)
        inside ^= crosses & (grid_x < at)
    image[inside] = COLOURS["core"]
else:
    image[:, :] = COLOURS["core"]


def mark(x, y, colour, size):
    column = int(x * args.scale)
    row = rows - 1 - int(y * args.scale)
    image[max(row - size, 0):row + size + 1, max(column - size, 0):column + size + 1] = colour


for name, (master, x, y) in after.items():
    if master.startswith("fakeram"):
        continue
    if name not in added:
        mark(x, y, COLOURS["kept"], 0)
for name in removed:
    _, x, y = before[name]
    mark(x, y, COLOURS["removed"], 2)
for name in added:
    _, x, y = after[name]
    mark(x, y, COLOURS["added"], 2)

with tempfile.TemporaryDirectory() as folder:
    raster = Path(folder) / "eco.ppm"
    with open(raster, "wb") as handle:
        handle.write(f"P6 {columns} {rows} 255\n".encode())
        handle.write(image.tobytes())
    subprocess.run(["convert", str(raster), "-bordercolor", "white", "-border", "8",
                    "-font", "DejaVu-Sans", "-pointsize", "13",
                    "-gravity", "south", "-splice", "0x22",
                    "-annotate", "+0+4", f"red: {len(added)} cells added, blue: {len(removed)} cells removed",
                    args.out], check=True)
print(f"{args.out}: {len(added)} added, {len(removed)} removed, {len(after)} cells")
