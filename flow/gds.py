#!/usr/bin/env python3
import argparse
import re
import sys
import tkinter
from pathlib import Path

import klayout.db as db

SLVT_LAYER = (97, 0)

parser = argparse.ArgumentParser(description="Streams the final layout to GDS from the kit's run-time view.")
parser.add_argument("--platform", default="build/kit/platform.tcl")
parser.add_argument("--def", dest="def_file", default="build/layout/5_final.def")
parser.add_argument("--top", default="songlark_hdn")
parser.add_argument("--out", default="build/layout/songlark_hdn.gds")
args = parser.parse_args()

kit = tkinter.Tcl()
kit.eval(f"source {{{args.platform}}}")


def kit_list(name):
    return list(kit.splitlist(kit.getvar(name)))


# design from the DEF
technology = db.Technology()
technology.load(kit.getvar("kit_lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [kit.getvar("kit_tech_lef")] + kit_list("kit_cell_lefs") + kit_list("kit_macro_lefs")
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: {args.def_file} has no cell {args.top}")

# The DEF reader fills each cell with its LEF abstract. Those are cleared so
# that the cell layouts, read next, replace them. Vias and fill stay.
macros = {Path(lef).stem for lef in kit_list("kit_macro_lefs")}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for gds in kit_list("kit_gds"):
    layout.read(gds)

# top cell alone into the output
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(args.top).copy_tree(top)

errors = []
abstracts = []
for cell in merged.each_cell():
    if cell.name == args.top:
        continue
    if re.search(r"_(SL|SRAM)$", cell.name):
        errors.append(f"cell {cell.name} is of a flavour that the product has no mask for")
    if cell.is_empty():
        if cell.name in macros:
            abstracts.append(cell.name)
        else:
            errors.append(f"cell {cell.name} has no layout in the kit's GDS")
    if cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

slvt = merged.find_layer(*SLVT_LAYER)
if slvt is not None:
    for cell in merged.each_cell():
        if not cell.shapes(slvt).is_empty():
            errors.append(f"cell {cell.name} draws on the SLVT implant layer")

# The kit ships no layout for its SRAMs, so their cells stay empty and later
# checks treat them as black boxes.
for name in sorted(set(abstracts)):
    print(f"gds: macro {name} has no layout and stays empty")

# notch of the L outline
# The readout block owns the notch, so no shape of this block, on any layer,
# may overlap it. Shapes that only touch its edge, like the stream pins, pass,
# and so does the placement blockage that keeps cells out of it.
with open(args.def_file) as def_text:
    def_header = def_text.read(200000)
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", def_header, re.MULTILINE)
outline = re.search(r"^DIEAREA\s+(.*?);", def_header, re.MULTILINE)
if units is None or outline is None:
    sys.exit(f"gds: {args.def_file} has no UNITS or DIEAREA line")
to_layout = 1.0 / int(units.group(1)) / merged.dbu
corners = [db.Point(round(int(x) * to_layout), round(int(y) * to_layout))
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", outline.group(1))]
if len(corners) < 6:
    sys.exit(f"gds: the DIEAREA of {args.def_file} is no L outline")
die = db.Region(db.Polygon(corners))
notch = (db.Region(die.bbox()) - die).merged()
top_merged = merged.cell(args.top)
for layer_index in merged.layer_indexes():
    if "BLK" in merged.get_info(layer_index).name:
        continue
    shapes = db.Region(top_merged.begin_shapes_rec(layer_index))
    inside = shapes & notch
    if not inside.is_empty():
        info = merged.get_info(layer_index)
        errors.append(f"{inside.count()} shapes on layer {info} reach into the notch")

for error in errors:
    print(f"gds: {error}", file=sys.stderr)
if errors:
    sys.exit(1)

merged.write(args.out)
print(f"gds: wrote {args.out} with {merged.cells()} cells")
