#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
import tkinter
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from spare_check import PHYSICAL, CheckError, read_liberty, tcl_values  # noqa: E402

TOLERANCE_MW = 0.1
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}
CAPACITANCE_UNITS = {"nf": 1e-9, "pf": 1e-12, "ff": 1e-15}
VOLTAGE_UNITS = {"V": 1.0, "mV": 1e-3}


def shown(path):
    path = Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def opened(path):
    if not Path(path).is_file():
        raise CheckError(f"{shown(path)}: no such file")
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# sign-off report
def read_report(folder):
    path = folder / "report.json"
    with opened(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise CheckError(f"{shown(path)}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise CheckError(f"{shown(path)}: no figure {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        status = power.get("status") if power else "not run"
        raise CheckError(f"{shown(path)}: the power check is {status}, not pass")
    return report


def read_instances(path, physical):
    instances = {}
    with opened(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise CheckError(f"{shown(path)}:1: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise CheckError(f"{shown(path)}:{number}: cannot read '{line.strip()[:100]}'")
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{shown(path)}:{number}: a figure is not finite")
            if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * abs(values[3]):
                raise CheckError(f"{shown(path)}:{number}: internal, switching and leakage do not add up to total")
            name, cell = fields[:2]

            # fill and tap cells are summed, not kept, because there are about a million of them
            if PHYSICAL.match(cell):
                physical["count"] += 1
                physical["values"] = [a + b for a, b in zip(physical["values"], values)]
                continue
            if name in instances:
                raise CheckError(f"{shown(path)}:{number}: {name} is listed twice")
            instances[name] = (cell, *values)
    if not instances:
        raise CheckError(f"{shown(path)}: no instance")
    return instances


def read_groups(path):
    groups = {"clock": set(), "sequential": set(), "clocks": {}}
    finished = False
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("GROUP "):
                if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                    raise CheckError(f"{shown(path)}:{number}: cannot read '{line.strip()}'")
                groups[fields[1]].add(fields[2])
            elif line.startswith("CLOCK "):
                try:
                    groups["clocks"][fields[1]] = (float(fields[2]), int(fields[3]))
                except (IndexError, ValueError):
                    raise CheckError(f"{shown(path)}:{number}: cannot read '{line.strip()}'")
            elif line.startswith("Error"):
                raise CheckError(f"{shown(path)}:{number}: {line.strip()}")
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished or not groups["sequential"] or not groups["clocks"]:
        raise CheckError(f"{shown(path)}: the clocks and the register groups are incomplete")
    return groups


def read_activity(path, pins):
    pins = set(pins)
    found = {}
    with opened(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise CheckError(f"{shown(path)}:{number}: cannot read '{line.strip()[:100]}'")
            name = match.group(1).replace("\\", "")
            if name in pins:
                try:
                    found[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise CheckError(f"{shown(path)}:{number}: cannot read '{line.strip()[:100]}'")
    missing = sorted(pins - set(found))
    if missing:
        raise CheckError(f"{shown(path)}: no activity for {', '.join(missing[:4])}")
    return found


def check_finished(path):
    with opened(path) as handle:
        text = handle.read()
    if "SCRIPT FINISHED" not in text or "\nError" in text:
        raise CheckError(f"{shown(path)}: the timer's script did not finish")


# stated macro power
def read_stated(path, stated=None):
    stated = {} if stated is None else stated
    with opened(path) as handle:
        try:
            config = tomllib.loads(handle.read())
        except tomllib.TOMLDecodeError as error:
            raise CheckError(f"{shown(path)}: {error}")
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        read_stated(ROOT / include, stated)
    for cell, value in config.get("power", {}).get("macro_mw", {}).items():
        if cell in stated or not isinstance(value, (int, float)):
            raise CheckError(f"{shown(path)}: macro_mw.{cell} is set twice or is not a number")
        stated[cell] = (float(value), shown(path))
    return stated


# macro liberty
def parse_liberty(path):
    with opened(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = [(match.group(0), match.start()) for match in LIBERTY_TOKEN.finditer(text)]
    position = 0

    def error():
        offset = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        return CheckError(f"{shown(path)}:{text.count(chr(10), 0, offset) + 1}: cannot read the Liberty here")

    def take():
        nonlocal position
        if position >= len(tokens):
            raise error()
        position += 1
        return tokens[position - 1][0]

    def group(kind, arguments):
        node = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
        while True:
            name = take()
            if name == "}":
                return node
            if name in "{}();:,":
                raise error()
            mark = take()
            if mark == ":":
                node["attributes"][name] = take().strip('"')
                if position < len(tokens) and tokens[position][0] == ";":
                    take()
            elif mark == "(":
                values = []
                while (token := take()) != ")":
                    if token != ",":
                        values.append(token.strip('"'))
                if position < len(tokens) and tokens[position][0] == "{":
                    take()
                    node["groups"].append(group(name, values))
                else:
                    node["attributes"][name] = values
                    if position < len(tokens) and tokens[position][0] == ";":
                        take()
            else:
                raise error()

    if take() != "library" or take() != "(":
        raise error()
    name = take().strip('"')
    if take() != ")" or take() != "{":
        raise error()
    library = group("library", [name])
    if position != len(tokens):
        raise error()
    return library


def unit(text, units, path, what):
    match = re.fullmatch(r"\s*([\d.]+)\s*(\w+)\s*", text)
    if not match or match.group(2) not in units:
        raise CheckError(f"{shown(path)}: cannot read the {what} unit '{text}'")
    return float(match.group(1)) * units[match.group(2)]


def macro_liberty(path, cell, enable):
    library = parse_liberty(path)
    attributes = library["attributes"]
    try:
        capacitance = attributes["capacitive_load_unit"]
        energy = (unit("".join(capacitance), CAPACITANCE_UNITS, path, "capacitance")
                  * unit(attributes["voltage_unit"], VOLTAGE_UNITS, path, "voltage") ** 2)
        leakage_unit = unit(attributes["leakage_power_unit"], POWER_UNITS, path, "leakage")
    except KeyError as missing:
        raise CheckError(f"{shown(path)}: no {missing} in the library")
    cells = [node for node in library["groups"] if node["kind"] == "cell" and node["arguments"] == [cell]]
    if len(cells) != 1:
        raise CheckError(f"{shown(path)}: no cell {cell}")
    if not any(node["kind"] == "pin" and node["arguments"] == [enable] for node in cells[0]["groups"]):
        raise CheckError(f"{shown(path)}: {cell} has no pin {enable}")
    pins = [node for node in cells[0]["groups"] if node["kind"] == "pin" and node["attributes"].get("clock") == "true"]
    if len(pins) != 1:
        raise CheckError(f"{shown(path)}: {cell} has {len(pins)} clock pins, not one")
    tables = [node for node in pins[0]["groups"] if node["kind"] == "internal_power"]
    if len(tables) != 1 or "when" in tables[0]["attributes"]:
        raise CheckError(f"{shown(path)}: {cell} has no single internal_power table on its clock pin")
    edges = {}
    for node in tables[0]["groups"]:
        values = [float(value) for row in node["attributes"].get("values", []) for value in row.split(",")]
        if node["kind"] in ("rise_power", "fall_power") and values:
            # the breakdown reads no slew, so a clock energy that varies with slew is refused
            if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
                raise CheckError(f"{shown(path)}: the {node['kind']} of {cell}'s clock pin varies with slew")
            edges[node["kind"]] = values[0] * energy
    if set(edges) != {"rise_power", "fall_power"}:
        raise CheckError(f"{shown(path)}: {cell}'s clock pin lacks a rise or a fall energy")
    if "cell_leakage_power" not in cells[0]["attributes"]:
        raise CheckError(f"{shown(path)}: {cell} has no cell_leakage_power")
    return {"path": shown(path), "pin": pins[0]["arguments"][0], "rise_j": edges["rise_power"],
            "fall_j": edges["fall_power"],
            "leakage_w": float(cells[0]["attributes"]["cell_leakage_power"]) * leakage_unit}


def top_level(name, groups):
    if "." in name:
        return name.split(".", 1)[0]
    if name in groups["clock"]:
        return "(clock tree)"
    if name.startswith("spare_"):
        return "(spare islands)"
    if re.fullmatch(r"_\d+_", name):
        return "(logic without a unit name)"
    return "(buffers and repair cells)"


def table(headers, rows, align):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    lines = []
    for row in [headers] + rows:
        cells = [str(value).ljust(width) if side == "l" else str(value).rjust(width)
                 for value, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group, by unit and by macro")
    parser.add_argument("folder", help="a sign-off output folder, with report.json and power/")
    parser.add_argument("output")
    parser.add_argument("--config", help="the run's sign-off configuration; default signoff/NAME.toml")
    parser.add_argument("--platform", default=str(ROOT / "build/kit/platform.tcl"))
    parser.add_argument("--enable", default="ce_in", help="the macros' enable pin, whose duty is listed")
    args = parser.parse_args()
    folder = Path(args.folder)

    try:
        report = read_report(folder)
        figures = report["figures"]
        config = Path(args.config) if args.config else ROOT / "signoff" / f"{report.get('name')}.toml"
        stated = read_stated(config)
        if not stated:
            raise CheckError(f"{shown(config)}: no [power] macro_mw in it or in what it includes")

        physical = {"count": 0, "values": [0.0] * 4}
        check_finished(folder / "power/power.log")
        instances = read_instances(folder / "power/instances.tsv", physical)
        groups = read_groups(folder / "power/clocks.log")

        libraries = list(tkinter.Tcl().splitlist(tcl_values(args.platform, ["kit_libs_typical"])["kit_libs_typical"]))
        macros = sorted(name for name, entry in instances.items() if entry[0] in stated)
        macro_cells = sorted({instances[name][0] for name in macros})
        if not macros:
            raise CheckError("no instance of a macro that macro_mw names")
        liberty = {}
        for cell in macro_cells:
            paths = [path for path in libraries if re.sub(r"\.lib(\.gz)?$", "", Path(path).name) == cell]
            if len(paths) != 1:
                raise CheckError(f"{shown(args.platform)}: kit_libs_typical names no single Liberty of {cell}")
            liberty[cell] = macro_liberty(paths[0], cell, args.enable)
        cells = read_liberty([path for path in libraries
                              if re.sub(r"\.lib(\.gz)?$", "", Path(path).name) not in macro_cells])
        unknown = sorted({entry[0] for entry in instances.values() if entry[0] not in stated and entry[0] not in cells})
        if unknown:
            raise CheckError(f"{', '.join(unknown[:4])} in no Liberty of {shown(args.platform)}")

        pins = {f"{name}.{liberty[instances[name][0]]['pin']}": name for name in macros}
        activity = read_activity(folder / "activity/activity.tcl", [*pins, *[f"{name}.{args.enable}" for name in macros]])
    except CheckError as error:
        sys.exit(f"power breakdown: {error}")

    def fail(message):
        sys.exit(f"power breakdown: {shown(folder)}: {message}")

    # macro parts
    main_clock = max(groups["clocks"], key=lambda name: groups["clocks"][name][1])
    period, registers = groups["clocks"][main_clock]
    core_edges = 2 / period
    macro_rows = []
    parts = dict.fromkeys(["stated", "pin", "other", "leakage"], 0.0)
    for pin, name in sorted(pins.items(), key=lambda item: item[1]):
        cell, internal, switching, leakage, total = instances[name]
        model = liberty[cell]
        pin_w = activity[pin][0] * (model["rise_j"] + model["fall_j"]) / 2
        if abs(leakage - model["leakage_w"]) > 1e-3 * model["leakage_w"]:
            fail(f"{name} leaks {leakage * 1e6:.2f} uW in instances.tsv, its Liberty {model['leakage_w'] * 1e6:.2f} uW")
        if internal - pin_w < -1e-7:
            fail(f"{name}'s clock pin energy ({pin_w * 1e3:.4f} mW) exceeds its internal power ({internal * 1e3:.4f} mW)")
        stated_mw = stated[cell][0]
        other = internal - pin_w + switching
        parts["stated"] += stated_mw
        parts["pin"] += pin_w * 1e3
        parts["other"] += other * 1e3
        parts["leakage"] += model["leakage_w"] * 1e3
        full = stated_mw + total * 1e3
        macro_rows.append([name, cell, f"{100 * activity[pin][0] / core_edges:.1f}",
                           f"{100 * activity[f'{name}.{args.enable}'][1]:.1f}", f"{pin_w * 1e3:.3f}",
                           f"{other * 1e3:.3f}", f"{model['leakage_w'] * 1e3:.3f}", f"{total * 1e3:.3f}",
                           f"{stated_mw:.3f}", f"{full:.3f}", f"{100 * pin_w * 1e3 / (total * 1e3):.1f}",
                           f"{100 * pin_w * 1e3 / full:.1f}"])

    # standard-cell parts
    sums = {key: [0.0] * 4 for key in ("buffers", "gates", "sequential", "combinational")}
    units = defaultdict(lambda: {"macros": 0, "stated": 0.0, "macro": 0.0, "cells": 0, "cell": 0.0})
    for name, (cell, *values) in instances.items():
        entry = units[top_level(name, groups)]
        if cell in stated:
            entry["macros"] += 1
            entry["stated"] += stated[cell][0]
            entry["macro"] += values[3] * 1e3
            continue
        entry["cells"] += 1
        entry["cell"] += values[3] * 1e3
        if name in groups["clock"]:
            key = "gates" if cells[cell]["gate"] else "buffers"
        elif name in groups["sequential"]:
            key = "sequential"
        else:
            key = "combinational"
        sums[key] = [a + b for a, b in zip(sums[key], values)]
    sums["combinational"] = [a + b for a, b in zip(sums["combinational"], physical["values"])]
    if physical["count"]:
        entry = units["(fill, decap and tap cells)"]
        entry["cells"] += physical["count"]
        entry["cell"] += physical["values"][3] * 1e3

    def dynamic(key):
        return (sums[key][0] + sums[key][1]) * 1e3

    cell_leakage = sum(sums[key][2] for key in sums) * 1e3
    rows = [("macro stated power (limits)", parts["stated"]),
            ("macro clock pins", parts["pin"]),
            ("macro data pins and outputs", parts["other"]),
            ("macro leakage", parts["leakage"]),
            ("clock tree buffers", dynamic("buffers")),
            ("clock gates", dynamic("gates")),
            ("sequential", dynamic("sequential")),
            ("combinational", dynamic("combinational")),
            ("standard-cell leakage", cell_leakage)]
    total = sum(value for _, value in rows)

    # against sign-off's own figures
    instance_sums = [sum(entry[column + 1] for entry in instances.values()) + physical["values"][column]
                     for column in range(3)]
    checks = [("power_mw", total, "sum of the groups above"),
              ("macro_power_mw", parts["stated"] + parts["pin"] + parts["other"] + parts["leakage"],
               "stated, clock pins, data pins and outputs, leakage"),
              ("clock_power_mw", sum(sums["buffers"][:3]) * 1e3 + sum(sums["gates"][:3]) * 1e3,
               "clock tree buffers and gates, leakage included"),
              ("sequential_power_mw", sum(sums["sequential"][:3]) * 1e3, "registers but macros, leakage included"),
              ("combinational_power_mw", sum(sums["combinational"][:3]) * 1e3, "all other cells, leakage included"),
              ("internal_power_mw", instance_sums[0] * 1e3, "instances.tsv"),
              ("switching_power_mw", instance_sums[1] * 1e3, "instances.tsv"),
              ("leakage_power_mw", instance_sums[2] * 1e3, "instances.tsv")]
    check_rows = []
    for figure, value, basis in checks:
        difference = value - figures[figure]
        check_rows.append([figure, f"{figures[figure]:.3f}", f"{value:.3f}", f"{difference:+.4f}", basis])
        if abs(difference) > TOLERANCE_MW:
            fail(f"{figure} is {figures[figure]:.3f} mW, its parts add up to {value:.3f} mW ({basis})")

    # output
    items = {item["name"]: item["text"] for item in report["checks"]["power"].get("items", [])}
    lines = [f"generated by flow/power_breakdown.py from {shown(folder)}",
             f"run {report.get('name')}, sign-off {report.get('version')}, verdict {report.get('verdict')}, "
             f"power check pass: {items.get('total', '')}, activity of {items.get('annotated', '?')}",
             f"{main_clock} {period * 1e9:.3f} ns ({registers} registers), workload {figures['workload_ns'] / 1e3:.1f} us",
             *[f"note: {note}" for note in report["checks"]["power"].get("notes", [])],
             f"inputs: report.json, power/instances.tsv, power/clocks.log (groups), activity/activity.tcl "
             f"(macro clock pins), {shown(config)} with {', '.join(sorted({source for _, source in stated.values()}))} "
             f"(macro_mw), {shown(args.platform)} (macro Liberty)",
             "", "Power by group", ""]
    lines += table(["group", "mW", "share %"],
                   [[label, f"{value:.3f}", f"{100 * value / total:.1f}"] for label, value in rows]
                   + [["total", f"{total:.3f}", "100.0"]], "lrr")
    lines += ["", "Sign-off's figures against their parts (each within "
              f"{TOLERANCE_MW} mW)", ""]
    lines += table(["figure", "sign-off mW", "parts mW", "difference", "parts"], check_rows, "lrrrl")

    lines += ["", "Macro models", ""]
    counts = {cell: sum(instances[name][0] == cell for name in macros) for cell in macro_cells}
    lines += table(["cell", "count", "stated mW", "clock pin", "rise pJ", "fall pJ", "leakage uW", "Liberty"],
                   [[cell, counts[cell], f"{stated[cell][0]:.3f}", liberty[cell]["pin"],
                     f"{liberty[cell]['rise_j'] * 1e12:.3f}", f"{liberty[cell]['fall_j'] * 1e12:.3f}",
                     f"{liberty[cell]['leakage_w'] * 1e6:.1f}", liberty[cell]["path"]] for cell in macro_cells],
                   "lrrlrrrl")
    lines += ["", "A macro's clock pin power is the rise and fall energy of its Liberty times half the toggle rate "
              "of its clock pin in the workload's activity. Its data pins and outputs are the rest of its "
              "internal power plus the switching of its nets. Liberty mW below is the instance's power in "
              "instances.tsv, and its total adds the stated power."]

    lines += ["", "Power by unit (macros with their stated power, and standard cells)", ""]
    unit_rows = []
    for name, entry in sorted(units.items(), key=lambda item: -(item[1]["stated"] + item[1]["macro"] + item[1]["cell"])):
        full = entry["stated"] + entry["macro"] + entry["cell"]
        unit_rows.append([name, entry["macros"], f"{entry['stated']:.3f}", f"{entry['macro']:.3f}", entry["cells"],
                          f"{entry['cell']:.3f}", f"{full:.3f}", f"{100 * full / total:.1f}"])
    unit_rows.append(["total", len(macros), f"{parts['stated']:.3f}",
                      f"{parts['pin'] + parts['other'] + parts['leakage']:.3f}",
                      sum(entry["cells"] for entry in units.values()),
                      f"{sum(entry['cell'] for entry in units.values()):.3f}",
                      f"{sum(e['stated'] + e['macro'] + e['cell'] for e in units.values()):.3f}", "100.0"])
    lines += table(["unit", "macros", "stated mW", "macro mW", "cells", "cell mW", "total mW", "share %"],
                   unit_rows, "lrrrrrrr")

    lines += ["", f"Per macro instance (clock %: toggles of its clock pin against {main_clock}'s, "
              f"enabled %: share of the workload with {args.enable} high)", ""]
    lines += table(["instance", "cell", "clock %", "enabled %", "clock pin mW", "data mW", "leakage mW", "Liberty mW",
                    "stated mW", "total mW", "pin % of Liberty", "pin % of total"], macro_rows, "llrrrrrrrrrr")

    Path(args.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
