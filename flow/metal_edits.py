#!/usr/bin/env python3
"""Edit list of the invalid-depth code on a tape-out base: the connections of
spare cells that make each flagged depth bit the code select C, found in the
base's final netlist and wired from its nearest islands."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from spare_check import SPARE_NAME, CheckError, Netlist, components, kit, read_def, unescape  # noqa: E402

DEPTH_BITS = 12
QUOTIENT = "argmax_head.depth_quotient[{}]$_DFF_P_"
PARAM = "model_store.param_words[{}]$_DFFE_PP_"
COPY_WORD = "model_store.copy_word[{}]$_DFFE_PP_"
CODE_WORD_FIRST = 32 * 17
CODE_BIT = 23
CAPTURE_GATE = "argmax_head.capture_gate.icg"
RING_ISLAND_CLOCK = "ring_clk"
REGISTERS = {"select": "model_store.param_words[567]", "pixel": "argmax_head.pixel_code_select"}

# spare kinds that serve as a two-input AND, and the pins that carry it
AND_PINS = {"and2": ("A", "B"), "ao21": ("A1", "A2"), "oa21": ("A1", "B")}
LOWER_METALS = {"M1", "M2", "M3", "M4", "M5"}
# the islands' LVT buffer drives every new net that runs far
LVT_BUFFER = "BUFx4f"


def fail(message):
    sys.exit(f"metal edits: {message}")


def evaluate(function, values):
    """Value of a Liberty function string for pin values of 0 and 1."""
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(values[match.group(0)]), function)
    if "'" in expression:
        raise CheckError(f"postfix inversion in {function}")
    expression = expression.replace("!", " 1 ^ ").replace("*", " & ").replace("+", " | ")
    return eval(expression, {"__builtins__": {}}) & 1


class Base:
    def __init__(self, netlist, def_path, platform):
        self.library = kit(platform)[2]
        self.netlist = Netlist(netlist, self.library)
        design = read_def(def_path)
        self.cells = components(design)
        self.wired = {unescape(name): net["layers"] for name, net in design["nets"].items()}
        self.roots = {}

    def cell(self, name):
        if name not in self.netlist.instances:
            raise CheckError(f"{name} is not in the netlist")
        return self.netlist.instances[name]

    def pin_net(self, name, pin):
        net = self.netlist.net(name, pin)
        if net is None:
            raise CheckError(f"{name}/{pin} is open")
        return net

    def output(self, name):
        cell, pins = self.cell(name)
        outputs = [pin for pin in pins if self.netlist.direction(cell, pin) == "output"]
        if len(outputs) != 1:
            raise CheckError(f"{name} has {len(outputs)} outputs")
        return outputs[0]

    def function(self, name):
        cell, _ = self.cell(name)
        return self.library[cell]["pins"][self.output(name)][1]

    def place(self, name):
        if name not in self.cells or "x" not in self.cells[name]:
            raise CheckError(f"{name} has no place in the DEF")
        return self.cells[name]["x"], self.cells[name]["y"]

    def root(self, net):
        """The driver behind buffers and inverters, and whether the net is its complement."""
        where, inverted, gated = self.netlist.source(net)
        if gated:
            raise CheckError(f"{net} passes a clock gate")
        return where, inverted

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] is None:
            raise CheckError(f"{net} has no single cell driver")
        return drivers[0][0]

    def nets_of(self, where, inverted):
        """Every net that carries the root's value, or its complement, ahead of no gate."""
        found = []
        for net in set(self.netlist.drivers) | set(self.netlist.loads):
            if self.netlist.drivers.get(net) and self.root_or_none(net) == (where, inverted):
                found.append(net)
        return found

    def root_or_none(self, net):
        if net not in self.roots:
            try:
                self.roots[net] = self.root(net)
            except CheckError:
                self.roots[net] = None
        return self.roots[net]

    def high(self, net):
        """Whether the base wires the net above the change's top layer."""
        return bool(self.wired.get(net, set()) - LOWER_METALS)

    def nearest_net(self, nets, point):
        # A net that only the lower metals carry is taken first, so that its
        # new wiring leaves the upper layers as they are.
        def rank(net):
            x, y = self.place(self.driver(net))
            return self.high(net), math.hypot(x - point[0], y - point[1])
        return min(sorted(nets), key=rank)


def zero_gates(base):
    """Each depth bit's gate ahead of the entry selects: OR2 of low and the quotient's QN."""
    gates = []
    for bit in range(DEPTH_BITS):
        quotient = QUOTIENT.format(bit)
        found = []
        for net in base.netlist.loads:
            if base.root_or_none(net) != (f"{quotient} ({base.cell(quotient)[0]})", False):
                continue
            for name, pin in base.netlist.loads[net]:
                if name and base.cell(name)[0].startswith("OR2x"):
                    found.append((name, pin, net))
        if len(found) != 1:
            raise CheckError(f"depth bit {bit}: {len(found)} OR2 gates on the quotient, not one")
        name, quotient_pin, quotient_net = found[0]
        other = [pin for pin in base.cell(name)[1] if pin not in (quotient_pin, base.output(name))]
        gates.append({"bit": bit, "gate": name, "quotient_pin": quotient_pin, "quotient_net": quotient_net,
                      "low_pin": other[0], "low_net": base.pin_net(name, other[0])})
    lows = {base.root(gate["low_net"]) for gate in gates}
    if len(lows) != 1:
        raise CheckError(f"the depth bits' gates take {len(lows)} different low signals")
    # low | ~q is the complement of the depth bit, which the entry selects take
    for gate in gates:
        function = base.function(gate["gate"])
        for low in (0, 1):
            for quotient in (0, 1):
                values = {gate["low_pin"]: low, gate["quotient_pin"]: 1 - quotient}
                if evaluate(function, values) != 1 - (quotient & (1 - low)):
                    raise CheckError(f"{gate['gate']} does not give the complement of the zeroed depth bit")
    return gates, lows.pop()


def load_select(base):
    """Select of word 179's load and its complement, as the parameter registers take them."""
    roots = None
    gates = []
    for bit in range(CODE_WORD_FIRST, CODE_WORD_FIRST + 32):
        register = PARAM.format(bit)
        if register not in base.netlist.instances:
            continue
        gate = base.driver(base.pin_net(register, "D"))
        inputs = {pin: base.root(base.pin_net(gate, pin)) for pin in base.cell(gate)[1] if pin != base.output(gate)}
        gates.append((bit, register, gate, inputs))
        found = {root[0] for root in inputs.values()}
        roots = found if roots is None else roots & found
    if not gates:
        raise CheckError("no register of word 179")
    roots = {root for root in roots if not root.startswith("model_store.param_words")}
    if len(roots) != 1:
        raise CheckError(f"word 179's registers share {len(roots)} signals, not one select")
    select = roots.pop()

    # the select's level that loads the copy word, from the registers whose
    # gate takes only the select, the copy word and the register itself
    loading = set()
    plain = 0
    for bit, register, gate, inputs in gates:
        own = f"{register} ({base.cell(register)[0]})"
        word = COPY_WORD.format(bit - CODE_WORD_FIRST)
        new = f"{word} ({base.cell(word)[0]})"
        if {root for root, _ in inputs.values()} != {select, new, own}:
            continue
        plain += 1
        for level in (0, 1):
            follows_new = True
            for value in (0, 1):
                for held in (0, 1):
                    roots = {select: level, new: 1 - value, own: 1 - held}
                    values = {pin: roots[root] ^ inverted for pin, (root, inverted) in inputs.items()}
                    if evaluate(base.function(gate), values) != value:
                        follows_new = False
            if follows_new:
                loading.add(level)
    if plain < 4 or len(loading) != 1:
        raise CheckError(f"word 179's select has no level that loads the copy word in {plain} registers")
    level = loading.pop()
    return select, level == 0, [gate for _, _, gate, _ in gates]


class Spares:
    def __init__(self, base):
        self.base = base
        self.free = {}
        for name, component in base.cells.items():
            match = SPARE_NAME.match(name)
            if not match or match.group(2) in ("tielo", "tiehi"):
                continue
            self.free.setdefault(match.group(2), []).append(name)
        ring_flops = [name for name in self.free.get("flop", [])
                      if base.netlist.source(base.pin_net(name, "CLK"))[0] == RING_ISLAND_CLOCK]
        for name in ring_flops:
            self.free["flop"].remove(name)

    def take(self, kinds, point):
        # a flop whose scan net the base wires above the lower metals comes last
        candidates = [(kind == "flop" and self.base.high(self.base.pin_net(name, "QN")),
                       math.hypot(x - point[0], y - point[1]), name, kind)
                      for kind in kinds for name in self.free.get(kind, [])
                      for x, y in [self.base.place(name)]]
        if not candidates:
            raise CheckError(f"no free spare of {', '.join(kinds)}")
        _, _, name, kind = min(candidates)
        self.free[kind].remove(name)
        return name, kind

    def take_in(self, kind, island, master=""):
        for name in sorted(self.free.get(kind, [])):
            if SPARE_NAME.match(name).group(1) == island and self.base.cells[name]["master"].startswith(master):
                self.free[kind].remove(name)
                return name
        raise CheckError(f"island {island} has no free {kind} {master}")


def centroid(base, names):
    points = [base.place(name) for name in names]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def island_of(name):
    return SPARE_NAME.match(name).group(1)


def edits(base):
    rows = []
    spares = Spares(base)
    gates, low = zero_gates(base)
    select_root, select_inverted, word_gates = load_select(base)

    # code select register: loaded with word 179, held otherwise
    point = centroid(base, word_gates)
    select_flop, _ = spares.take(["flop"], point)
    island = island_of(select_flop)
    select_mux = spares.take_in("aoi22", island)
    select_point = base.place(select_mux)
    select = base.nearest_net(base.nets_of(select_root, select_inverted), select_point)
    select_n = base.nearest_net(base.nets_of(select_root, not select_inverted), select_point)
    copy_word = base.pin_net(COPY_WORD.format(CODE_BIT), "QN")
    select_qn = base.pin_net(select_flop, "QN")
    select_buffer = spares.take_in("buf", island, LVT_BUFFER)
    rows.append(("# code select, bit 23 of word 179: loaded with the word, held otherwise",))
    rows.append(("map", select_flop, REGISTERS["select"]))
    rows += [(select_mux, "A1", select), (select_mux, "A2", copy_word), (select_mux, "B1", select_n),
             (select_mux, "B2", select_qn), (select_mux, "Y", "code_select_next"),
             (select_flop, "D", "code_select_next"),
             (select_buffer, "A", select_qn), (select_buffer, "Y", "code_select_n")]

    # the pixel's code select, taken with the logits, beside the capture
    # gate's enable, so that the enable gains no long wire
    capture = base.pin_net(CAPTURE_GATE, "ENA")
    capture_root = base.root(capture)
    capture_ns = base.nets_of(capture_root[0], not capture_root[1])
    point = base.place(base.driver(capture))
    pixel_flop, _ = spares.take(["flop"], point)
    island = island_of(pixel_flop)
    pixel_mux = spares.take_in("aoi22", island)
    pixel_buffer = spares.take_in("buf", island, LVT_BUFFER)
    capture_n = base.nearest_net(capture_ns, base.place(pixel_mux))
    pixel_qn = base.pin_net(pixel_flop, "QN")
    rows.append(("# the pixel's code select, taken with the logits as the threshold is",))
    rows.append(("map", pixel_flop, REGISTERS["pixel"]))
    rows += [(pixel_mux, "A1", capture), (pixel_mux, "A2", "code_select_n"), (pixel_mux, "B1", capture_n),
             (pixel_mux, "B2", pixel_qn), (pixel_mux, "Y", "code_pixel_next"),
             (pixel_flop, "D", "code_pixel_next"),
             (pixel_buffer, "A", pixel_qn), (pixel_buffer, "Y", "code_pixel_n")]

    # shared terms, in the island nearest the depth bits' gates: low & ~C for
    # the low inputs, ~(low & C) to mask each quotient bit; the mask reaches
    # twelve gates, so an LVT buffer drives it
    point = centroid(base, [gate["gate"] for gate in gates])
    mask, _ = spares.take(["nand2"], point)
    island = island_of(mask)
    pixel_true = spares.take_in("inv", island)
    mask_buffer = spares.take_in("buf", island, LVT_BUFFER)
    zero = spares.take_in("and2", island)
    low_net = base.nearest_net(base.nets_of(*low), base.place(mask))
    rows.append(("# low & ~C and ~(low & C), shared by the twelve depth bits",))
    rows += [(pixel_true, "A", "code_pixel_n"), (pixel_true, "Y", "code_pixel"),
             (mask, "A", low_net), (mask, "B", "code_pixel"), (mask, "Y", "code_mask_drive"),
             (mask_buffer, "A", "code_mask_drive"), (mask_buffer, "Y", "code_low_mask"),
             (zero, "A", low_net), (zero, "B", "code_pixel_n"), (zero, "Y", "code_low_zero")]

    # each depth bit's gate: low input to low & ~C, quotient input masked
    rows.append(("# each depth bit: its gate's low input takes low & ~C, its quotient input is masked by ~(low & C)",))
    for gate in gates:
        spare, kind = spares.take(list(AND_PINS), base.place(gate["gate"]))
        first, second = AND_PINS[kind]
        bit_net = f"code_depth_n_{gate['bit']}"
        rows += [(spare, first, gate["quotient_net"]), (spare, second, "code_low_mask"),
                 (spare, "Y", bit_net),
                 (gate["gate"], gate["quotient_pin"], bit_net), (gate["gate"], gate["low_pin"], "code_low_zero")]
    return rows


def high_nets(base, nets):
    return sorted(net for net in nets if base.high(net))


def touched_nets(base, rows):
    """Nets that gain or lose a pin: every listed net and every net that a listed pin leaves."""
    nets = set()
    for row in rows:
        if len(row) != 3 or row[0] == "map":
            continue
        name, pin, net = row
        nets.add(net)
        old = base.netlist.net(name, pin)
        if old is not None and old != net:
            nets.add(old)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the base's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base's final DEF")
    parser.add_argument("--platform", default="build/kit/platform.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        base = Base(args.netlist, args.def_path, args.platform)
        rows = edits(base)
        nets = touched_nets(base, rows)
    except (CheckError, OSError, ValueError) as error:
        fail(str(error))

    spares = sorted({row[0] for row in rows if len(row) == 3 and row[0].startswith("spare_")} |
                    {row[1] for row in rows if row[0] == "map"})
    width = max(len(row[0]) for row in rows if len(row) == 3)
    with open(args.out, "w") as handle:
        handle.write(f"# generated by flow/metal_edits.py from {args.netlist} and {args.def_path}\n")
        handle.write("# instance pin net: the pin leaves its net (a spare's tie) and joins the net named;\n")
        handle.write("# map spare register: the spare flop that holds the register's value\n")
        handle.write(f"# spares used {len(spares)}, nets touched {len(nets)}\n")
        high = high_nets(base, nets)
        handle.write(f"# touched nets that the base wires above M5: {' '.join(high) if high else 'none'}\n")
        for row in rows:
            if len(row) == 1:
                handle.write(f"\n{row[0]}\n")
            else:
                handle.write(f"{row[0]:<{width}} {row[1]:<4} {row[2]}\n")
    print(f"metal edits: {len(spares)} spares, {len(nets)} nets touched, in {args.out}")


if __name__ == "__main__":
    main()
