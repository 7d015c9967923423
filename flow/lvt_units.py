#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
CELL_PATTERN = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET_PATTERN = re.compile(r"\\\S+|[^\s{},]+")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
    cells = {}
    for statement in text.split(";"):
        match = CELL_PATTERN.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, nets in PIN_PATTERN.findall(body):
            pins[pin] = NET_PATTERN.findall(nets)
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"lvt_units: no cell found in {path}")
    return cells


def unit_of_name(name):
    if "." in name:
        return name.split(".", 1)[0]
    return None


def main():
    parser = argparse.ArgumentParser(description="LVT cells of a flat netlist by unit")
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells = read_netlist(args.netlist)

    loads = collections.defaultdict(list)
    outputs = {}
    for name, (master, pins) in cells.items():
        outputs[name] = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)

    # Registers, clock gates and macros keep their RTL names, whose first part
    # is the unit. Another cell counts to the first of these that its output
    # reaches.
    units = {}

    def unit(start):
        if start in units:
            return units[start]
        seen = {start}
        queue = collections.deque([start])
        while queue:
            name = queue.popleft()
            named = unit_of_name(name)
            if named:
                units[start] = named
                return named
            for net in outputs[name]:
                for load in loads.get(net, ()):
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
        units[start] = "ports"
        return "ports"

    counts = collections.defaultdict(collections.Counter)
    for name, (master, pins) in cells.items():
        if PHYSICAL.match(master):
            continue
        flavour = "lvt" if master.endswith("_ASAP7_75t_L") else "rvt" if master.endswith("_ASAP7_75t_R") else "other"
        counts[unit(name)][flavour] += 1

    print(f"LVT cells by unit in {args.netlist}")
    print(f"{'unit':<16} {'cells':>7} {'lvt':>7} {'lvt %':>7}")
    total = collections.Counter()
    for name in sorted(counts, key=lambda key: -counts[key]["lvt"]):
        row = counts[name]
        cells_in_unit = sum(row.values())
        total.update(row)
        print(f"{name:<16} {cells_in_unit:>7} {row['lvt']:>7} {100.0 * row['lvt'] / cells_in_unit:>6.1f}%")
    all_cells = sum(total.values())
    print(f"{'all':<16} {all_cells:>7} {total['lvt']:>7} {100.0 * total['lvt'] / all_cells:>6.1f}%")


if __name__ == "__main__":
    main()
