#!/usr/bin/env python3
"""Finds the logic that a functional change adds or alters, from the netlists
that synthesis gave before and after the change, and writes it as a Tcl patch
for the ECO stage."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before", help="synthesized netlist of the frozen RTL")
parser.add_argument("after", help="synthesized netlist of the patched RTL")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
parser.add_argument("--changed", required=True,
                    help="regular expression of the registers and output ports whose function the change alters; "
                         "new registers are found on their own")
parser.add_argument("--out", required=True, help="Tcl patch to write")
args = parser.parse_args()

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIES = {"TIELOx1": "0", "TIEHIx1": "1"}


def fail(message):
    sys.exit(f"eco_cones: {message}")


# pin directions
outputs = {}
for path in args.lef:
    macro = None
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            outputs[macro] = set()
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
            outputs[macro].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None


# netlist
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//.*", "", text)
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        if re.search(r"^\s*assign\b", text, re.M):
            fail(f"{path}: assign statements are not read")
        self.cells = {}
        self.driver = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|\{[^}]*\}|[^()\s]+)\s*\)", body):
                net = net.strip()
                if net.startswith("{"):
                    # a macro's bus pin, most significant bit first
                    bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net.lstrip("\\")
            if master not in outputs:
                fail(f"{path}: no LEF pins for {master} ({name})")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_leaf_cell(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master))

    def leaf(self, net):
        """A register, macro, clock gate, port or constant behind a net, or None."""
        if net in self.inputs:
            return f"p:{net}"
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return f"c:{int(net.split(chr(39))[1][1:], 2 if net.split(chr(39))[1][0] == 'b' else 16)}"
        if net not in self.driver:
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.is_leaf_cell(name):
            return f"r:{name}/{pin}"
        master = self.cells[name][0]
        tie = TIES.get(master.split("_")[0])
        if tie is not None:
            return f"c:{tie}"
        return None

    def signature(self, net):
        """A hash of the logic function's structure behind a net, down to its leaves."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if p not in outputs[master])
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = master + "/" + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        """Every input of a register, macro or clock gate, and every output port, with its net."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf_cell(name):
                continue
            for pin, net in pins.items():
                if pin not in outputs[master]:
                    found[f"{name}/{pin}"] = net
        for port in self.outputs:
            found[f"o:{port}"] = port
        return found


before = Netlist(args.before)
after = Netlist(args.after)

# changed and new endpoints
# Synthesis restructures logic well away from a change, so the structure of a
# cone says little. The registers that the change alters are named instead,
# and the equivalence checks of the result prove that nothing else changed.
before_ends = before.endpoints()
after_ends = after.endpoints()
changed_pattern = re.compile(args.changed)
changed = []
for end, net in sorted(after_ends.items()):
    cell = end.split("/")[0]
    if end in before_ends and not changed_pattern.search(cell):
        continue
    if end in before_ends and before.signature(before_ends[end]) == after.signature(net):
        continue
    if end.endswith("/CLK") or end.endswith("/SE"):
        continue
    changed.append(end)
gone = sorted(set(before_ends) - set(after_ends))
gone_cells = sorted({end.split("/")[0] for end in gone if not end.startswith("o:")} - set(after.cells))
new_leaf_cells = sorted(name for name in after.cells if after.is_leaf_cell(name) and name not in before.cells)
if gone_cells:
    fail(f"the change removes registers or macros, which the stage does not handle: {', '.join(gone_cells[:5])}")
for name in new_leaf_cells:
    if not after.cells[name][0].startswith("DFF"):
        fail(f"{name} is a new {after.cells[name][0]}, and only new flops are handled")

# cones
cone = []
seen = set()
stack = [after_ends[end] for end in changed]
while stack:
    net = stack.pop()
    if net in seen or after.leaf(net) is not None:
        continue
    seen.add(net)
    name, _ = after.driver[net]
    if name in cone:
        continue
    cone.append(name)
    master, pins = after.cells[name]
    stack.extend(n for p, n in pins.items() if p not in outputs[master])
cone.sort()

# net references: a new net, a leaf's output, an input port or a constant
net_ids = {}


def reference(net):
    leaf = after.leaf(net)
    if leaf is not None:
        return leaf
    if net not in net_ids:
        net_ids[net] = f"n:{len(net_ids)}"
    return net_ids[net]


lines = ["# generated by flow/eco_cones.py from", f"#   {args.before}", f"#   {args.after}"]
lines.append("set eco_registers {")
for name in new_leaf_cells:
    master, pins = after.cells[name]
    clock = pins.get("CLK")
    clock_driver = after.driver.get(clock, ("", ""))[0] if clock not in after.inputs else clock
    out_pin = next(p for p in pins if p in outputs[master])
    lines.append(f"  {{{{{name}}} {master} {out_pin} {{{clock_driver}}}}}")
lines.append("}")
lines.append("set eco_cells {")
for name in cone:
    master, pins = after.cells[name]
    pairs = " ".join(f"{p} {{{reference(n)}}}" for p, n in sorted(pins.items()))
    lines.append(f"  {{{{{name}}} {master} {{{pairs}}}}}")
lines.append("}")
lines.append("set eco_endpoints {")
for end in changed:
    lines.append(f"  {{{{{end}}} {{{reference(after_ends[end])}}}}}")
lines.append("}")
Path(args.out).write_text("\n".join(lines) + "\n")
print(f"eco_cones: {len(changed)} endpoints changed or new, {len(new_leaf_cells)} new registers, "
      f"{len(cone)} cells in their cones, {len(net_ids)} new nets")
for end in changed:
    print(f"  {end}")
