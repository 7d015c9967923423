#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import subprocess
import sys
import tkinter
from pathlib import Path

CHAINS = 16

parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes the inputs of the scan shift testbench.")
parser.add_argument("netlist", help="netlist to simulate")
parser.add_argument("--reference", help="stitched netlist whose chains the simulation must see (default: the netlist)")
parser.add_argument("--platform", default="build/kit/platform.tcl")
parser.add_argument("--models", default="sim", help="folder of the SRAM models")
parser.add_argument("--out", default="build/scan")
parser.add_argument("--describe", metavar="STEM",
                    help="write the chains for test integration to STEM.rst and STEM.json, in place of the testbench inputs")
parser.add_argument("--shift-sdc", default="constraints/shift.sdc", help="scan shift constraints, read with --describe")
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
out = Path(args.out)
if not args.describe:
    out.mkdir(parents=True, exist_ok=True)

kit = tkinter.Tcl()
kit.eval(f"source {{{args.platform}}}")
liberty_files = list(kit.splitlist(kit.getvar("kit_libs_slow")))


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


# cells from liberty
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    parts = re.split(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M)
    for name, body in zip(parts[1::2], parts[2::2]):
        pins = {}
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S):
            direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "internal", function.group(1) if function else None)
        state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\).*?next_state\s*:\s*\"([^\"]*)\"", body, re.S)
        cells[name] = {"pins": pins, "ff": state.groups() if state else None,
                       "gate": "clock_gating_integrated_cell" in body}
    return cells


def evaluate(expression, values):
    """A Liberty boolean expression: ! and ' negate, ^ before * & or a space, before + |."""
    tokens = re.findall(r"\w+|[!*&+|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = bool(values[token])
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            other = exclusive()
            value = value and other
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            other = both()
            value = value or other
        return value

    return either()


library = {}
for path in liberty_files:
    library.update(read_liberty(path))


def kind(cell):
    """('buffer', inverted, output), ('scan', inverted, output), ('gate',), ('other',) or ('unknown',)."""
    entry = library.get(cell)
    if entry is None:
        return ("unknown",)
    pins = entry["pins"]
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in pins.items() if direction == "output"]
    if entry["ff"] and "SI" in pins and "SE" in pins and len(outputs) == 1:
        state, inverse, next_state = entry["ff"]
        names = set(re.findall(r"\w+", next_state))
        values = {name: 0 for name in names}
        values.update(SE=1, SI=1)
        stored = evaluate(next_state, values)
        output = outputs[0][1].strip()
        inverted = (not stored) ^ (output in (inverse, f"!{state}", f"!({state})"))
        return ("scan", inverted, outputs[0][0])
    if entry["gate"]:
        return ("gate",)
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0][1]:
        function = outputs[0][1].replace(" ", "")
        if function in (inputs[0], f"({inputs[0]})"):
            return ("buffer", False, outputs[0][0])
        if function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"!({inputs[0]})"):
            return ("buffer", True, outputs[0][0])
    return ("other",)


# netlist
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[().,;{}=:\[\]]")
    tokens = [re.sub(r"\s+", "", item) for item in token.findall(text)]
    instances = {}
    aliases = []
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "input", "output", "inout", "wire"):
            while tokens[position] != ";":
                position += 1
        elif word == "assign":
            aliases.append((tokens[position + 1], tokens[position + 3]))
            position += 4
        elif word in ("endmodule",):
            pass
        elif position + 2 < len(tokens) and tokens[position + 2] == "(":
            cell, name = word, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    nets = []
                    while tokens[position] != ")":
                        if tokens[position] not in "{},":
                            nets.append(tokens[position])
                        position += 1
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{index}]"] = net
                position += 1
            instances[name] = (cell, pins)
        position += 1
    return instances, aliases


class Nets:
    def __init__(self, instances, aliases):
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in instances.items():
            entry = library.get(cell, {"pins": {}})["pins"]
            for pin, net in pins.items():
                direction = entry.get(pin, ("input", None))[0]
                (self.drivers if direction == "output" else self.loads).setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)


def clock_root(instances, nets, net):
    """The port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(64):
        drivers = nets.drivers.get(nets.find(net), [])
        if not drivers:
            return net
        name, _ = drivers[0]
        cell, pins = instances[name]
        sort = kind(cell)
        if sort[0] == "buffer":
            net = next(value for pin, value in pins.items() if pin != sort[2])
        elif sort[0] == "gate":
            net = pins["CLK"]
        else:
            return f"{name} ({cell})"
    return net


def trace(path):
    instances, aliases = read_netlist(path)
    unknown = sorted({cell for cell, pins in instances.values() if cell not in library and pins})
    if unknown:
        fail(f"{path}: no Liberty for {', '.join(unknown)}")
    nets = Nets(instances, aliases)
    scan_flops = {name for name, (cell, _) in instances.items() if kind(cell)[0] == "scan"}
    ends = {nets.find(f"scan_out[{index}]"): index for index in range(CHAINS)}
    chains = []
    placed = {}
    for index in range(CHAINS):
        net = nets.find(f"scan_in[{index}]")
        flops = []
        inverted = False
        while True:
            # the next chain element behind this net, through buffers and inverters
            found = []
            frontier = [(net, False)]
            while frontier:
                here, flipped = frontier.pop()
                if here in ends and flops:
                    found.append(("end", ends[here], flipped))
                for name, pin in nets.loads.get(here, []):
                    cell, pins = instances[name]
                    sort = kind(cell)
                    if sort[0] == "scan" and pin == "SI":
                        found.append(("flop", name, flipped))
                    elif sort[0] == "buffer":
                        frontier.append((nets.find(pins[sort[2]]), flipped ^ sort[1]))
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                fail(f"{path}: chain {index} has {len(found)} ways on after {where}")
            what, item, flipped = found[0]
            inverted ^= flipped
            if what == "end":
                if item != index:
                    fail(f"{path}: chain {index} comes out on scan_out[{item}]")
                break
            if item in placed:
                fail(f"{path}: {item} is on chains {placed[item]} and {index}")
            placed[item] = index
            flops.append(item)
            cell, pins = instances[item]
            sort = kind(cell)
            inverted ^= sort[1]
            net = nets.find(pins[sort[2]])
        clocks = {clock_root(instances, nets, instances[flop][1]["CLK"]) for flop in flops}
        if len(clocks) != 1:
            fail(f"{path}: chain {index} runs on more than one clock: {', '.join(sorted(clocks))}")
        chains.append({"flops": flops, "inverted": inverted, "clock": clocks.pop()})
    missing = scan_flops - set(placed)
    if missing:
        fail(f"{path}: {len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    return instances, chains


# chains
# With a reference, the chains are taken from the stitched netlist and only
# the simulation judges the netlist under test.
if args.reference:
    _, expected = trace(args.reference)
    instances, _ = read_netlist(args.netlist)
else:
    instances, expected = trace(args.netlist)

by_clock = {}
for chain in expected:
    by_clock.setdefault(chain["clock"], []).append(len(chain["flops"]))
print("chain  clock       flops  inverted")
for index, chain in enumerate(expected):
    print(f"{index:5d}  {chain['clock']:10s} {len(chain['flops']):6d}  {'yes' if chain['inverted'] else 'no'}")
for clock, lengths in by_clock.items():
    if len(lengths) > 1 and max(lengths) - min(lengths) > 1:
        fail(f"chains on {clock} are not balanced within one flop: {min(lengths)} to {max(lengths)}")



def enable_root(instances, nets, net):
    """The port behind an enable net through buffers and inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(64):
        drivers = nets.drivers.get(nets.find(net), [])
        if not drivers:
            return net, inverted
        name, _ = drivers[0]
        cell, pins = instances[name]
        sort = kind(cell)
        if sort[0] != "buffer":
            return f"{name} ({cell})", inverted
        inverted ^= sort[1]
        net = next(value for pin, value in pins.items() if pin != sort[2])
    return net, inverted


def shift_conditions(sdc_path):
    text = re.sub(r"#.*", "", Path(sdc_path).read_text())
    # The kit's Liberty, and so the SDC, counts time in ps.
    clocks = {name: float(period) for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", text)}
    # The shift SDC leaves scan_en free so that its paths are timed, but one
    # that holds it low describes no shift at all.
    enable = re.search(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?scan_en\}?\]", text)
    if not clocks or (enable and enable.group(1) != "1"):
        fail(f"{sdc_path}: no clocks, or scan_en is held low")
    return clocks


def describe(stem, chains):
    instances, aliases = read_netlist(args.netlist)
    nets = Nets(instances, aliases)
    clocks = shift_conditions(args.shift_sdc)

    # every flop in shift and every clock gate open while scan_en is high
    gates = 0
    for name, (cell, pins) in sorted(instances.items()):
        sort = kind(cell)
        if sort[0] not in ("scan", "gate"):
            continue
        source, inverted = enable_root(instances, nets, pins.get("SE", ""))
        if source != "scan_en" or inverted:
            fail(f"{args.netlist}: SE of {name} comes from {source}{' inverted' if inverted else ''}, not from scan_en")
        gates += sort[0] == "gate"
    missing = set(chain["clock"] for chain in chains) - set(clocks)
    if missing:
        fail(f"{args.shift_sdc}: no shift clock for {', '.join(sorted(missing))}")

    rows = [{"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
             "clock": chain["clock"], "length": len(chain["flops"]), "inverted": chain["inverted"],
             "first_flop": chain["flops"][0].lstrip("\\"), "last_flop": chain["flops"][-1].lstrip("\\")}
            for index, chain in enumerate(chains)]
    periods = {name: clocks[name] for name in sorted(set(row["clock"] for row in rows))}
    description = {
        "generated_by": "checks/scan_chains.py --describe",
        "netlist": args.netlist,
        "shift": {
            "scan_en": 1,
            "clock_periods_ps": periods,
            "clock_gates_open": gates,
            "srams": "idle, ce_in and we_in held low by their wrappers while scan_en is high",
            "after_shift": "register state arbitrary, core_rst_n and ring_rst_n both needed before functional operation",
        },
        "chains": rows,
    }
    Path(f"{stem}.json").write_text(json.dumps(description, indent=1) + "\n")

    clock_text = " and ".join(f"``{name}`` at {1e6 / period:g} MHz" for name, period in periods.items())
    module = re.search(r"^\s*module\s+(\w+)", Path(args.netlist).read_text(), re.M)
    title = f"Scan chains of {module.group(1) if module else Path(args.netlist).stem}"
    lines = [
        f".. generated by checks/scan_chains.py --describe from {args.netlist}",
        "",
        title,
        "=" * len(title),
        "",
        f"The netlist has {len(rows)} chains with {sum(row['length'] for row in rows)} scan flops in all. "
        "A chain never crosses a clock domain. "
        "The scan flop has only an inverted output, so the chains invert between stages, "
        "and a chain marked as inverted returns the complement of the bits shifted in.",
        "",
        "Shift mode",
        "----------",
        "",
        f"Shift holds ``scan_en`` high with {clock_text}. "
        "Every scan flop then takes its scan input, "
        f"and every one of the {gates} clock gates is open because its test enable is ``scan_en``. "
        "The SRAMs stay idle, since their wrappers hold ``ce_in`` and ``we_in`` low while ``scan_en`` is high. "
        "The bit at ``scan_in`` reaches ``scan_out`` after as many rising edges of the chain's clock as the chain has flops. "
        "The register state after shift is arbitrary, and both ``core_rst_n`` and ``ring_rst_n`` must be asserted "
        "before functional operation.",
        "",
        "Chains",
        "------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Chain",
        "     - Scan in",
        "     - Scan out",
        "     - Clock",
        "     - Length",
        "     - Inverted",
    ]
    for row in rows:
        lines += [f"   * - {row['chain']}", f"     - ``{row['scan_in']}``", f"     - ``{row['scan_out']}``",
                  f"     - ``{row['clock']}``", f"     - {row['length']}", f"     - {'yes' if row['inverted'] else 'no'}"]
    Path(f"{stem}.rst").write_text("\n".join(lines) + "\n")
    print(f"scan chains: description of {len(rows)} chains in {stem}.rst and {stem}.json")


if args.describe:
    describe(args.describe, expected)
    sys.exit(0)

# testbench inputs
with open(out / "chains.svh", "w") as handle:
    lengths = ", ".join(str(len(chain["flops"])) for chain in expected)
    inverts = ", ".join(str(int(chain["inverted"])) for chain in expected)
    handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
    handle.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inverts}}};\n")

# Cell models come from Liberty. Clock gates have a state table that the
# reader leaves out, and physical cells have no Liberty, so both are written here.
cells = out / "cells.v"
commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files if "fakeram" not in path]
subprocess.run(["yosys", "-q", "-p", "; ".join(commands + [f"write_verilog -noattr {cells}"])], check=True)
cells.write_text("`timescale 1ns / 1ps\n" + cells.read_text())
with open(cells, "a") as handle:
    for name, entry in sorted(library.items()):
        if entry["gate"]:
            handle.write(f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
                         "  reg open;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n"
                         "  assign GCLK = CLK & open;\n"
                         "endmodule\n")
    for cell in sorted({cell for cell, pins in instances.values() if cell not in library}):
        handle.write(f"module {cell} ();\nendmodule\n")

# files.f runs the shift bench; netlist.f holds the netlist and its models
# alone, for other benches such as the four-state reset check.
macros = sorted({cell for cell, _ in instances.values() if "fakeram" in cell})
netlist_files = [str(cells.resolve())] + [str((Path(args.models) / f"{macro}.sv").resolve()) for macro in macros]
netlist_files.append(str(Path(args.netlist).resolve()))
(out / "netlist.f").write_text("".join(f"{name}\n" for name in netlist_files))
with open(out / "files.f", "w") as handle:
    handle.write(f"+incdir+{out.resolve()}\n")
    handle.write("".join(f"{name}\n" for name in netlist_files))
    handle.write(f"{root / 'checks' / 'scan_shift_tb.sv'}\n")
print(f"scan chains: {len(expected)} chains, {sum(len(chain['flops']) for chain in expected)} flops, inputs in {out}")
