#!/usr/bin/env python3
"""Compares two GDS files layer by layer, flattened from the top cell, and
lists the masks in which they differ."""

import argparse
import csv
import fnmatch
import multiprocessing
import re
import sys
import time
import tkinter
import xml.etree.ElementTree as xml
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLK"}
METAL_STACK = re.compile(r"^(M\d+|V[1-9]\d*)(\.|$)")

EPILOG = """\
A layer differs when the XOR of its merged polygons is not empty, or, on a
layer of texts, when the texts differ. Layers are named from the kit's
LEF/DEF layer map, then from its layer properties. The metal stack is M1 to
M9 and V1 to V9 with their pin and label layers; every other layer is a
base layer. A layer on which a compare of the cells by name finds no
difference, and no instance placed in one file only, is equal without
being flattened; only the other layers are flattened, one a worker.

--same takes layer names (case is ignored, shell patterns such as 'M[6-9]*'
work) or numbers such as 98/0; a name or pattern that matches no layer of
the kit stops the run. --same-base adds every base layer.

exit status: 0 when every layer named by --same or --same-base is equal,
1 when one of them differs, 2 when the compare cannot run.
"""


class Stop(Exception):
    pass


pair = None
store = None


def kit_names(platform):
    kit = tkinter.Tcl()
    kit.eval(f"source {{{platform}}}")
    technology = db.Technology()
    technology.load(kit.getvar("kit_lyt"))
    names = {}

    # layer properties first, so that the LEF/DEF map overrides them
    properties = Path(technology.eff_layer_properties_file())
    for entry in xml.parse(properties).iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if source is None or not words:
            continue
        suffix = PURPOSES.get(words[-1].lower())
        if suffix is not None and len(words) > 1:
            words = words[:-1]
        names[(int(source.group(1)), int(source.group(2)))] = "_".join(words) + (suffix or "")

    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map.to_string()
    for line in layer_map.splitlines():
        entry = re.match(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", line)
        if entry:
            names[(int(entry.group(2)), int(entry.group(3)))] = entry.group(1)
    return names


def read_top(path, top_name):
    if not Path(path).is_file():
        raise Stop(f"{path} does not exist")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Stop(f"{path} has no cell {top_name}")
    return layout, top


def layer_of(layout, number):
    index = layout.find_layer(*number)
    return index if index is not None and index >= 0 else None


def text_count(cell, index):
    return sum(1 for _ in cell.shapes(index).each(db.Shapes.STexts))


def placements(layout, top):
    """How often each cell is placed in the flattened top cell."""
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * size
    return counts


def flat_counts(layout, counts, index):
    if index is None:
        return 0, 0
    shapes = texts = 0
    for cell_index, count in counts.items():
        cell = layout.cell(cell_index)
        if cell.shapes(index).is_empty():
            continue
        cell_texts = text_count(cell, index)
        shapes += count * (cell.shapes(index).size() - cell_texts)
        texts += count * cell_texts
    return shapes, texts


def carriers(layout, index):
    """Names of the cells that hold shapes on a layer, in themselves or below."""
    names = set()
    if index is None:
        return names
    holds = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        holds[cell_index] = not cell.shapes(index).is_empty() or any(holds[child] for child in cell.each_child_cell())
        if holds[cell_index]:
            names.add(cell.name)
    return names


def hierarchy_differences(base, changed):
    """Cell and layer of each shape difference, and the cells of each
    instance placed in one file only, from a compare of cells by name."""
    diff = db.LayoutDiff()
    where = {}
    shapes = set()
    placed = [set(), set()]

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def shape(*_):
        shapes.add((where["cell"], where["layer"]))

    diff.on_begin_cell(begin_cell)
    diff.on_begin_layer(begin_layer)
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        getattr(diff, f"on_{kind}_in_a_only")(shape)
        getattr(diff, f"on_{kind}_in_b_only")(shape)
    diff.on_instance_in_a_only(lambda instance, _: placed[0].add(base[0].cell(instance.cell_index).name))
    diff.on_instance_in_b_only(lambda instance, _: placed[1].add(changed[0].cell(instance.cell_index).name))
    diff.compare(base[0], changed[0], db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)
    return shapes, placed


def flat_texts(layout, top, index):
    texts = []
    if index is None:
        return texts
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts.append((text.string, text.x, text.y))
        shapes.next()
    return sorted(texts)


def compare_layer(number):
    global store
    if store is None:
        store = db.DeepShapeStore()
        store.threads = 1
    base, changed = pair
    indexes = [layer_of(layout, number) for layout, _ in (base, changed)]
    row = {"text_changes": 0}
    if any(index is not None and any(text_count(cell, index) for cell in layout.each_cell())
           for (layout, _), index in zip((base, changed), indexes)):
        texts = [flat_texts(layout, top, index) for (layout, top), index in zip((base, changed), indexes)]
        row["text_changes"] = len(set(texts[0]) ^ set(texts[1]))
    regions = []
    for (layout, top), index in zip((base, changed), indexes):
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    # Two NOTs cost up to ten times an XOR on M1, whose rails in the top cell
    # touch every cell row, so the removed part is taken from the XOR instead.
    xor = regions[0] ^ regions[1]
    xor_area = xor.area()
    removed_area = (xor & regions[0]).area() if xor_area else 0
    square = base[0].dbu ** 2
    row["removed_area"] = removed_area * square
    row["added_area"] = (xor_area - removed_area) * square
    return row


def equal_by_hierarchy(number, base, changed, differences):
    """True when the layer is proven equal without flattening: no cell
    differs on it, and no instance of a cell that holds it is placed in
    one file only."""
    shapes, placed = differences
    indexes = [layer_of(layout, number) for layout, _ in (base, changed)]
    if any(layer == number for _, layer in shapes):
        return False
    holders = [carriers(layout, index) for (layout, _), index in zip((base, changed), indexes)]
    if any(names & holding for names, holding in zip(placed, holders)):
        return False
    # a layer in one file only is equal when it is empty there
    if None in indexes:
        return not any(top.name in holding for (_, top), holding in zip((base, changed), holders))
    return True


def resolve(patterns, names):
    chosen = set()
    for pattern in patterns:
        number = re.match(r"^(\d+)/(\d+)$", pattern)
        if number:
            chosen.add((int(number.group(1)), int(number.group(2))))
            continue
        matches = {key for key, name in names.items() if fnmatch.fnmatch(name.lower(), pattern.lower())}
        if not matches:
            raise Stop(f"no layer of the kit is named {pattern}")
        chosen |= matches
    return chosen


def area_text(row, key):
    if row["kind"] == "texts":
        return "-"
    return f"{row[key]:.6f}".rstrip("0").rstrip(".")


def label(number, names):
    return f"{names.get(number, 'unnamed')} ({number[0]}/{number[1]})"


def run(args):
    names = kit_names(args.platform)
    started = time.time()
    base = read_top(args.base, args.top)
    changed = read_top(args.changed, args.top)
    if abs(base[0].dbu - changed[0].dbu) > 1e-12:
        raise Stop(f"the database units differ ({base[0].dbu} and {changed[0].dbu} um)")

    numbers = set()
    for layout, _ in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))
    numbers = sorted(numbers)
    same = resolve(args.same, names)
    if args.same_base:
        same |= {number for number in numbers if not METAL_STACK.match(names.get(number, ""))}
    same &= set(numbers)
    if (args.same or args.same_base) and not same:
        raise Stop("none of the layers that must be equal is in either file")

    differences = hierarchy_differences(base, changed)
    counts = [placements(layout, top) for layout, top in (base, changed)]
    rows = {}
    for number in numbers:
        row = {"number": number, "name": names.get(number, ""), "must_be_same": number in same}
        row["group"] = "metal" if METAL_STACK.match(row["name"]) else "base"
        (shapes, texts), (changed_shapes, changed_texts) = [
            flat_counts(layout, count, layer_of(layout, number)) for (layout, _), count in zip((base, changed), counts)]
        if shapes or changed_shapes or not (texts or changed_texts):
            row.update(kind="polygons", base_count=shapes, changed_count=changed_shapes)
        else:
            row.update(kind="texts", base_count=texts, changed_count=changed_texts)
        if equal_by_hierarchy(number, base, changed, differences):
            row.update(method="hierarchy", removed_area=0.0, added_area=0.0, text_changes=0)
        rows[number] = row

    # Layers that the hierarchy cannot prove equal are flattened and compared
    # one a worker. The workers are forked after the files are read, so they
    # share the two layouts instead of reading them again.
    global pair
    pair = (base, changed)
    flattened = [number for number in numbers if "method" not in rows[number]]
    with ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("fork")) as pool:
        for number, result in zip(flattened, pool.map(compare_layer, flattened)):
            rows[number].update(result, method="flat")
    rows = [rows[number] for number in numbers]
    for row in rows:
        row["xor_area"] = row["removed_area"] + row["added_area"]
        row["differs"] = row["xor_area"] > 0 or row["text_changes"] > 0
    elapsed = time.time() - started
    if args.same_base and not any(row["base_count"] or row["changed_count"]
                                  for row in rows if row["group"] == "base"):
        raise Stop("the base layers hold no shapes in either file")

    # mask list
    lines = [f"base     {args.base}", f"changed  {args.changed}", f"top cell {args.top}", ""]
    header = ("layer", "name", "group", "kind", "base", "changed", "compare", "removed um2", "added um2", "xor um2",
              "differs")
    table = [header]
    for row in rows:
        table.append((f"{row['number'][0]}/{row['number'][1]}", row["name"] or "-", row["group"], row["kind"],
                      str(row["base_count"]), str(row["changed_count"]), row["method"], area_text(row, "removed_area"),
                      area_text(row, "added_area"), area_text(row, "xor_area"),
                      ("yes" if row["differs"] else "no") + (" (must not)" if row["differs"] and row["must_be_same"] else "")))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append("")

    differing = [row for row in rows if row["differs"]]
    base_rows = [row for row in rows if row["group"] == "base"]
    base_differing = [row for row in base_rows if row["differs"]]
    violations = [row for row in differing if row["must_be_same"]]
    if differing:
        lines.append(f"masks that the change needs ({len(differing)}): "
                     + ", ".join(label(row["number"], names) for row in differing))
        removed_only = [row for row in differing if row["kind"] == "polygons" and row["added_area"] == 0]
        if removed_only:
            lines.append("of these, shapes are only removed on: "
                         + ", ".join(label(row["number"], names) for row in removed_only))
    else:
        lines.append("masks that the change needs: none, the two files are equal on every layer")
    recounted = [row for row in rows if not row["differs"] and row["base_count"] != row["changed_count"]]
    if recounted:
        lines.append("equal in area with other shape counts: "
                     + ", ".join(label(row["number"], names) for row in recounted))
    # The DEF reader numbers its own layers, such as the placement blockage,
    # itself, and can give them a number that the map keeps for labels.
    misnamed = [row for row in rows if row["name"].endswith(".LABEL") and row["kind"] == "polygons"]
    if misnamed:
        lines.append("named as labels by the map but holding polygons: "
                     + ", ".join(label(row["number"], names) for row in misnamed))
    if base_differing:
        lines.append(f"base layers that differ ({len(base_differing)}): "
                     + ", ".join(label(row["number"], names) for row in base_differing))
    else:
        lines.append(f"every base layer shows no difference ({len(base_rows)} layers: "
                     + ", ".join(label(row["number"], names) for row in base_rows) + ")")
    if same:
        if violations:
            lines.append(f"FAIL: {len(violations)} of {len(same)} layers that must be equal differ: "
                         + ", ".join(label(row["number"], names) for row in violations))
        else:
            lines.append(f"PASS: every one of the {len(same)} layers that must be equal is equal")
    lines.append(f"compared {len(rows)} layers in {elapsed:.0f} s on {args.threads} threads, "
                 f"{len(flattened)} of them flattened")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        Path(args.report).write_text(report)

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["layer", "datatype", "name", "group", "kind", "base_count", "changed_count",
                             "compare", "removed_um2", "added_um2", "xor_um2", "differs", "must_be_same"])
            for row in rows:
                writer.writerow([row["number"][0], row["number"][1], row["name"], row["group"], row["kind"],
                                 row["base_count"], row["changed_count"], row["method"], f"{row['removed_area']:.6f}",
                                 f"{row['added_area']:.6f}", f"{row['xor_area']:.6f}",
                                 int(row["differs"]), int(row["must_be_same"])])
    return 1 if violations else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("changed", help="GDS of the change")
    parser.add_argument("--top", default="songlark_hdn")
    parser.add_argument("--platform", default="build/kit/platform.tcl", help="kit settings that name the .lyt")
    parser.add_argument("--same", nargs="+", default=[], metavar="LAYER", help="layers that must be equal")
    parser.add_argument("--same-base", action="store_true", help="every layer outside the metal stack must be equal")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="text report, as printed")
    parser.add_argument("--csv", help="mask list as CSV")
    args = parser.parse_args()
    try:
        status = run(args)
    except Stop as stop:
        print(f"mask diff: {stop}", file=sys.stderr)
        sys.exit(2)
    except Exception as error:
        print(f"mask diff: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
    sys.exit(status)


if __name__ == "__main__":
    main()
