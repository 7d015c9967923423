#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys
import tkinter
from pathlib import Path

from floorplan_check import ORIENT_SIZE_SWAP, CheckError, lef_sizes, read_def, statements

CORE_CLOCK = "core_clk"
RING_CLOCK = "ring_clk"
SCAN_ENABLE = "scan_en"
RING_CHAIN = 0
SPARE_NAME = re.compile(r"^spare_(r\d+c\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+")
FAULTS_SHOWN = 12


def tcl_values(path, names):
    """Variables of a Tcl file, read by an interpreter that ignores the flow's own commands."""
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such file")
    interpreter = tkinter.Tcl()
    interpreter.eval("proc unknown args {}")
    try:
        interpreter.eval(f"source {{{path}}}")
        return {name: interpreter.getvar(name) for name in names}
    except tkinter.TclError as error:
        raise CheckError(f"{path}: {error}")


def kit(platform):
    values = tcl_values(platform, ["kit_cell_lefs", "kit_macro_lefs", "kit_libs_slow"])
    interpreter = tkinter.Tcl()
    lefs = {name: list(interpreter.splitlist(values[name])) for name in ("kit_cell_lefs", "kit_macro_lefs")}
    cell_sizes = lef_sizes(lefs["kit_cell_lefs"])
    macro_sizes = lef_sizes(lefs["kit_macro_lefs"])
    if not cell_sizes or not macro_sizes:
        raise CheckError(f"{platform}: no cell or macro sizes in the LEFs it names")
    return cell_sizes, macro_sizes, read_liberty(interpreter.splitlist(values["kit_libs_slow"]))


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return FLAVOURS[match.group(1)] if match else "other"


# liberty
def read_liberty(paths):
    library = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parts = re.split(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, flags=re.M)
        for name, body in zip(parts[1::2], parts[2::2]):
            headers = list(re.finditer(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body, re.M))
            pins = {}
            clock_pin = None
            for header, following in zip(headers, headers[1:] + [None]):
                section = body[header.end():following.start() if following else len(body)]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", section)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", section)
                pins[header.group(1)] = (direction.group(1) if direction else "internal",
                                         function.group(1).replace(" ", "") if function else None)
                if re.search(r"\bclock\s*:\s*true", section):
                    clock_pin = header.group(1)
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
            entry = {"pins": pins, "gate": "clock_gating_integrated_cell" in body, "follows": None}
            entry["register"] = not entry["gate"] and bool(re.search(r"^\s*(ff|latch)\s*\(", body, re.M))
            entry["clock"] = clock_pin or "CLK"
            if entry["register"] and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
                entry["scan"] = outputs[0]
            if len(inputs) == 1 and len(outputs) == 1:
                function = pins[outputs[0]][1] or ""
                if function.strip("()") == inputs[0]:
                    entry["follows"] = (inputs[0], outputs[0], False)
                elif function.strip("()") in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    entry["follows"] = (inputs[0], outputs[0], True)
            library[name] = entry
    if not library:
        raise CheckError("no Liberty cells read")
    return library


# netlist
class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        self.path = path
        self.library = library
        self.instances = {}
        self.ports = {}
        self.parent = {}
        modules = 0
        for statement in text.split(";"):
            statement = statement.strip()
            word = statement.split(None, 1)[0] if statement else ""
            if word in ("", "wire", "endmodule"):
                continue
            if word == "module":
                modules += 1
            elif word in ("input", "output", "inout"):
                self.declare(statement)
            elif word == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not match:
                    raise CheckError(f"{path}: unread assignment {statement[:80]}")
                self.join(*(re.sub(r"\s+", "", side) for side in match.groups()))
            else:
                self.instance(statement)
        if modules != 1 or not self.instances:
            raise CheckError(f"{path}: {modules} modules and {len(self.instances)} instances, not one flat module")

        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                side = self.drivers if self.direction(cell, pin) == "output" else self.loads
                side.setdefault(self.find(net), []).append((name, pin))
        for port, direction in self.ports.items():
            side = self.drivers if direction == "input" else self.loads
            side.setdefault(self.find(port), []).append((None, port))

    def declare(self, statement):
        match = re.fullmatch(r"(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)", statement, re.S)
        if not match:
            raise CheckError(f"{self.path}: unread declaration {statement[:80]}")
        direction, high, low, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            if high is None:
                self.ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                self.ports[f"{name}[{bit}]"] = direction

    def instance(self, statement):
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, re.S)
        if not match:
            raise CheckError(f"{self.path}: unread statement {statement[:80]}")
        cell, name, body = match.groups()
        if cell not in self.library and PHYSICAL.match(cell) and not body.strip():
            return
        if cell not in self.library:
            raise CheckError(f"{self.path}: no Liberty for {cell} ({name})")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            pin, value = connection.groups()
            nets = [re.sub(r"\s+", "", net) for net in NET_TOKEN.findall(value)]
            if "{" in value:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            elif nets:
                pins[pin] = nets[0]
        self.instances[name.lstrip("\\")] = (cell, pins)

    def direction(self, cell, pin):
        pins = self.library[cell]["pins"]
        entry = pins.get(pin) or pins.get(pin.split("[")[0])
        if entry is None:
            raise CheckError(f"{self.path}: {cell} has no pin {pin}")
        return entry[0]

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def resolve(self, name):
        """A net named as in the netlist, escaped or not, or None."""
        for candidate in (name, f"\\{name}"):
            if candidate in self.parent:
                return self.find(candidate)
        return None

    def net(self, name, pin):
        value = self.instances[name][1].get(pin)
        return None if value is None else self.find(value)

    def connections(self, net):
        return self.drivers.get(net, []) + self.loads.get(net, [])

    def source(self, net):
        """Driver of a net behind buffers, inverters and clock gates, with its inversion and whether a gate was passed."""
        inverted = gated = False
        for _ in range(100):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"{len(drivers)} drivers on {net}", inverted, gated
            name, pin = drivers[0]
            if name is None:
                return pin, inverted, gated
            cell = self.instances[name][0]
            entry = self.library[cell]
            if entry["follows"]:
                inverted ^= entry["follows"][2]
                net = self.net(name, entry["follows"][0])
            elif entry["gate"]:
                gated = True
                net = self.net(name, entry["clock"])
            else:
                return f"{name} ({cell})", inverted, gated
            if net is None:
                return f"{name} ({cell}) with an open input", inverted, gated
        return f"a loop at {net}", inverted, gated

    def clock_leaf(self, name):
        """The net on a register's clock pin and the cell that drives it."""
        cell, _ = self.instances[name]
        net = self.net(name, self.library[cell]["clock"])
        drivers = self.drivers.get(net, []) if net else []
        driver = drivers[0][0] if len(drivers) == 1 and drivers[0][0] else ""
        return net, driver

    def chains(self):
        """Flop lists from scan_in[i] to scan_out[i] through buffers and inverters, and the faults met."""
        inputs = sorted((int(port[8:-1]), port) for port in self.ports if re.fullmatch(r"scan_in\[\d+\]", port))
        ends = {self.find(f"scan_out[{index}]"): index for index, _ in inputs}
        chains = {}
        faults = []
        placed = {}
        for index, port in inputs:
            net = self.find(port)
            flops = []
            while True:
                found = []
                frontier = [net]
                seen = set()
                while frontier:
                    here = frontier.pop()
                    if here in seen:
                        continue
                    seen.add(here)
                    if here in ends and flops:
                        found.append(("end", ends[here]))
                    for name, pin in self.loads.get(here, []):
                        if name is None:
                            continue
                        entry = self.library[self.instances[name][0]]
                        if entry.get("scan") and pin == "SI":
                            found.append(("flop", name))
                        elif entry["follows"] and self.net(name, entry["follows"][1]):
                            frontier.append(self.net(name, entry["follows"][1]))
                if len(found) != 1:
                    faults.append(f"chain {index} has {len(found)} ways on after {flops[-1] if flops else port}")
                    break
                what, item = found[0]
                if what == "end":
                    if item != index:
                        faults.append(f"chain {index} comes out on scan_out[{item}]")
                    break
                if item in placed:
                    faults.append(f"{item} is on chains {placed[item]} and {index}")
                    break
                placed[item] = index
                flops.append(item)
                net = self.net(item, self.library[self.instances[item][0]]["scan"])
                if net is None:
                    faults.append(f"chain {index} stops at the open output of {item}")
                    break
            chains[index] = flops
        if not inputs:
            faults.append("no scan_in ports")
        return chains, faults

    def chain_positions(self):
        """Chain and place of every scan flop, the first flop after scan_in being 1, and the faults met."""
        chains, faults = self.chains()
        return {flop: (index, number) for index, flops in chains.items() for number, flop in enumerate(flops, 1)}, faults


# layout
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def components(design):
    return {unescape(name): component for name, component in design["components"].items()}


def box(component, sizes):
    if component["master"] not in sizes:
        raise CheckError(f"no LEF size for {component['master']}")
    width, height = sizes[component["master"]]
    if component.get("orient") in ORIENT_SIZE_SWAP:
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def centre(corners):
    return (corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2


def signal_ports(design):
    ports = {}
    supplies = {item.split()[1] for item in statements(design.get("PINS", []))
                if re.search(r"\+ USE (POWER|GROUND)\b", item)}
    for name, shapes in design["pins"].items():
        if name in supplies:
            continue
        if not shapes:
            raise CheckError(f"port {name} has no shape")
        _, x0, y0, x1, y1 = shapes[0]
        ports[unescape(name)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return ports


def island_cells(table):
    """Expected instance name suffixes of an island and their masters, from spare_island_cells."""
    words = tkinter.Tcl().splitlist(table)
    if not words or len(words) % 3:
        raise CheckError("spare_island_cells is not a list of master, kind, count")
    expected = {}
    counts = {}
    for master, kind, count in zip(words[0::3], words[1::3], words[2::3]):
        for _ in range(int(count)):
            number = counts.get(kind, 0)
            counts[kind] = number + 1
            expected[f"{kind}_{number}"] = master
    return expected


def nearest(point, centres):
    return min((math.hypot(point[0] - x, point[1] - y), island) for island, (x, y) in centres.items())


# edit list
class Edits:
    def __init__(self, path):
        if not Path(path).is_file():
            raise CheckError(f"{path}: no such file")
        self.path = path
        self.pins = {}
        self.maps = {}
        self.groups = {}
        heading, fresh = "", True
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            line = line.strip()
            if not line:
                fresh = True
                continue
            if line.startswith("#"):
                if fresh:
                    heading = line.lstrip("#").strip()
                fresh = False
                continue
            fresh = False
            words = line.split()
            if len(words) != 3:
                raise CheckError(f"{path} line {number}: unread row {line}")
            if words[0] == "map":
                if words[1] in self.maps:
                    raise CheckError(f"{path} line {number}: {words[1]} is mapped twice")
                self.maps[words[1]] = words[2]
                if heading not in self.groups.setdefault(words[1], []):
                    self.groups[words[1]].append(heading)
                continue
            instance, pin, net = words
            if (instance, pin) in self.pins:
                raise CheckError(f"{path} line {number}: {instance} {pin} is listed twice")
            self.pins[instance, pin] = net
            if heading not in self.groups.setdefault(instance, []):
                self.groups[instance].append(heading)
        if not self.pins:
            raise CheckError(f"{path}: no connections")
        self.nets = set(self.pins.values())

    def spares(self):
        return sorted({name for name in self.groups if name.startswith("spare_")})

    def function(self, name):
        """What a listed cell does: the headings of its groups, and a mapped flop's register."""
        text = "; ".join(heading for heading in self.groups.get(name, []) if heading)
        return f"{text} (holds {self.maps[name]})" if name in self.maps else text


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def say(self, line=""):
        self.lines.append(line)
        print(line)

    def fail(self, what, faults):
        for fault in faults[:FAULTS_SHOWN]:
            self.say(f"spare check: FAIL {what}: {fault}")
        if len(faults) > FAULTS_SHOWN:
            self.say(f"spare check: FAIL {what}: {len(faults) - FAULTS_SHOWN} more like these")
        self.failures += len(faults)


def check_islands(islands, expected, sources, report):
    """Every island holds exactly the cells of the island table, in the DEF and in the netlist."""
    faults = []
    for island, names in sorted(islands.items()):
        wanted = {f"spare_{island}_{suffix}": master for suffix, master in expected.items()}
        for label, masters in sources:
            present = {name for name in names if name in masters}
            missing = sorted(set(wanted) - present)
            extra = sorted(present - set(wanted))
            if missing:
                faults.append(f"{island} in {label} lacks {len(missing)} cells: {', '.join(missing[:4])}")
            if extra:
                faults.append(f"{island} in {label} has {len(extra)} unexpected cells: {', '.join(extra[:4])}")
            faults += [f"{island} in {label}: {name} is {masters[name]}, not {wanted[name]}"
                       for name in sorted(set(wanted) & present) if masters[name] != wanted[name]]
    report.fail("island", faults)


def check_placement(spares, final, placed, labels, report):
    faults = []
    fields = ("master", "x", "y", "orient", "status")
    for name in spares:
        here, there = final.get(name), placed.get(name)
        if here is None or there is None:
            if here or there:
                faults.append(f"{name} is in {labels[0] if here else labels[1]} only")
            continue
        if here["status"] != "FIXED":
            faults.append(f"{name} is {here['status']}, not FIXED")
        if any(here.get(field) != there.get(field) for field in fields):
            now = " ".join(str(here.get(field)) for field in fields)
            before = " ".join(str(there.get(field)) for field in fields)
            faults.append(f"{name} is {now}, placed as {before}")
    report.fail("placement", faults)


def check_wiring(islands, netlist, report, edits=None):
    """Ties, open outputs, and the flops' D and SE; returns the flops of each island."""
    tie_faults, output_faults, flop_faults, edit_faults = [], [], [], []
    listed = edits.pins if edits else {}
    named = {netlist.resolve(net) for net in edits.nets} if edits else set()
    flops = {}

    def unnamed(net):
        return ", a net that the edit list does not name" if edits and net and net not in named else ""

    def wired(name, pin, net, tie, island):
        wanted = listed[name, pin]
        if netlist.resolve(wanted) is None:
            return [f"{name} {pin}: the listed net {wanted} is not in {netlist.path}"]
        if net == netlist.resolve(wanted):
            return []
        where = f"the tie of {island}" if net is not None and net == tie else net or "no net"
        return [f"{name} {pin} is on {where}, not on {wanted} as listed{unnamed(net) if net != tie else ''}"]

    for island in sorted(islands):
        tielo = f"spare_{island}_tielo_0"
        tie = netlist.net(tielo, "L") if tielo in netlist.instances else None
        if tie is None:
            tie_faults.append(f"{island} has no TIELO driving a tie net")
        elif netlist.drivers.get(tie) != [(tielo, "L")]:
            drivers = [f"{name or 'port'} {pin}" for name, pin in netlist.drivers.get(tie, [])]
            tie_faults.append(f"{tie} is driven by {', '.join(drivers)}, not by {tielo} L alone")

        for name in sorted(islands[island]):
            if name not in netlist.instances or name == tielo:
                continue
            if SPARE_NAME.match(name).group(2) == "flop":
                flops.setdefault(island, []).append(name)
                continue
            cell, _ = netlist.instances[name]
            for pin, (direction, _) in netlist.library[cell]["pins"].items():
                net = netlist.net(name, pin)
                if (name, pin) in listed:
                    edit_faults += wired(name, pin, net, tie, island)
                    continue
                if direction == "input" and (tie is None or net != tie):
                    tie_faults.append(f"{name} {pin} is on {net or 'no net'}, not on the tie of {island}{unnamed(net)}")
                if direction == "output" and net is not None:
                    others = [f"{other or 'port'} {other_pin}" for other, other_pin in netlist.connections(net)
                              if (other, other_pin) != (name, pin)]
                    if others:
                        output_faults.append(f"{name} {pin} drives {len(others)} pins on {net}: "
                                             f"{', '.join(others[:3])}{unnamed(net)}")

        for name in flops.get(island, []):
            if (name, "D") in listed:
                edit_faults += wired(name, "D", netlist.net(name, "D"), tie, island)
            elif tie is None or netlist.net(name, "D") != tie:
                flop_faults.append(f"{name} D is on {netlist.net(name, 'D') or 'no net'}, not on the tie of {island}"
                                   f"{unnamed(netlist.net(name, 'D'))}")
            edit_faults += [f"{name} {pin} is listed, but a spare flop changes only D"
                            for instance, pin in listed if instance == name and pin != "D"]
            enable = netlist.net(name, "SE")
            root, inverted, _ = netlist.source(enable) if enable else ("no net", False, False)
            if root != SCAN_ENABLE or inverted:
                flop_faults.append(f"{name} SE comes from {root}{' inverted' if inverted else ''}, not from {SCAN_ENABLE}")
    report.fail("tie", tie_faults)
    report.fail("output", output_faults)
    report.fail("flop", flop_faults)
    report.fail("edit", edit_faults)
    return flops


def check_edits(edits, islands, netlist, base, position, report):
    """Base pins, touched nets, the register map, and the used flops against the base."""
    faults = []
    spares = {name for names in islands.values() for name in names}
    for (name, pin), wanted in sorted(edits.pins.items()):
        if name not in netlist.instances:
            faults.append(f"{name} of the edit list is not in {netlist.path}")
            continue
        cell, _ = netlist.instances[name]
        pins = netlist.library[cell]["pins"]
        if pin not in pins:
            faults.append(f"{name} ({cell}) has no pin {pin}")
            continue
        if name.startswith("spare_"):
            if name not in spares:
                faults.append(f"{name} of the edit list is not a spare of an island")
            continue
        if pins[pin][0] != "input":
            faults.append(f"{name} {pin} of the base is listed, but only inputs of the base can change")
        net = netlist.net(name, pin)
        if netlist.resolve(wanted) is None:
            faults.append(f"{name} {pin}: the listed net {wanted} is not in {netlist.path}")
        elif net != netlist.resolve(wanted):
            faults.append(f"{name} {pin} is on {net or 'no net'}, not on {wanted} as listed")

    for wanted in sorted(edits.nets):
        net = netlist.resolve(wanted)
        drivers = netlist.drivers.get(net, []) if net else []
        if net and len(drivers) != 1:
            faults.append(f"the listed net {wanted} has {len(drivers)} drivers: "
                          + (", ".join(f"{name or 'port'} {pin}" for name, pin in drivers[:3]) or "none"))

    # every net that the list names or that a listed pin leaves holds the
    # base's pins, less those that leave, with those that join
    touched = set(edits.nets)
    touched |= {base.net(name, pin) for name, pin in edits.pins if name in base.instances} - {None}
    for net in sorted(touched):
        before = base.resolve(net)
        now = netlist.resolve(net)
        expected = {item for item in base.connections(before) if item not in edits.pins} if before else set()
        expected |= {item for item, listed in edits.pins.items() if now and netlist.resolve(listed) == now}
        present = set(netlist.connections(now)) if now else set()
        for label, pins in (("has {} pins that neither the base nor the list puts", present - expected),
                            ("lacks {} pins that the base or the list puts", expected - present)):
            if pins:
                shown = ", ".join(f"{name or 'port'} {pin}" for name, pin in sorted(pins, key=str)[:3])
                faults.append(f"{net} {label.format(len(pins))} there: {shown}")

    # register map
    used_flops = sorted(name for name, pin in edits.pins if pin == "D" and name in spares
                        and SPARE_NAME.match(name).group(2) == "flop")
    for name, register in sorted(edits.maps.items()):
        if name not in used_flops:
            faults.append(f"{name} holds {register} by the map, but it is not a spare flop whose D is listed")
    faults += [f"{name} D is listed, but no register is mapped to it" for name in used_flops if name not in edits.maps]

    # used flops against the base
    base_position, _ = base.chain_positions()
    for name in used_flops:
        if name not in base.instances:
            faults.append(f"{name} is not in the base netlist {base.path}")
            continue
        for pin, what in (("CLK", "clock leaf"), ("SE", "scan enable")):
            now, before = netlist.net(name, pin), base.net(name, pin)
            if now != before:
                faults.append(f"{name} {pin} is on {now or 'no net'}, but the base has its {what} on {before or 'no net'}")
        if position.get(name) != base_position.get(name):
            now, before = position.get(name, ("none", "-")), base_position.get(name, ("none", "-"))
            faults.append(f"{name} is on chain {now[0]} position {now[1]}, "
                          f"but on chain {before[0]} position {before[1]} in the base")
    report.fail("edit", faults)


def check_clocks(flops, netlist, final, cell_sizes, centres, report):
    """Clock and chain of every spare flop, and the ring island; returns both for the island table."""
    position, chain_faults = netlist.chain_positions()
    report.fail("chain", chain_faults)
    clock_of = {}
    for name in (name for members in flops.values() for name in members):
        net = netlist.net(name, "CLK")
        clock_of[name] = netlist.source(net) if net else ("no net", False, False)
    ring_islands = sorted({SPARE_NAME.match(name).group(1) for name, (root, _, _) in clock_of.items() if root == RING_CLOCK})

    # the ring island
    ring_registers = []
    for name, (cell, _) in netlist.instances.items():
        entry = netlist.library[cell]
        if entry["register"] and not name.startswith("spare_"):
            net = netlist.net(name, entry["clock"])
            if net and netlist.source(net)[0] == RING_CLOCK:
                if name not in final:
                    raise CheckError(f"no ring register {name} in the DEF")
                ring_registers.append(centre(box(final[name], cell_sizes)))
    ring_faults = []
    if not ring_registers:
        ring_faults.append(f"no register on {RING_CLOCK}")
    else:
        centroid = tuple(sum(point[axis] for point in ring_registers) / len(ring_registers) for axis in (0, 1))
        ranked = sorted((math.hypot(x - centroid[0], y - centroid[1]), island) for island, (x, y) in centres.items())
        report.say(f"ring island {', '.join(ring_islands) or 'none'}, {len(ring_registers)} ring registers centred at "
                   f"{centroid[0]:.2f} {centroid[1]:.2f}, nearest islands "
                   + ", ".join(f"{island} {distance:.1f} um" for distance, island in ranked[:3]))
        if len(ring_islands) != 1:
            ring_faults.append(f"{len(ring_islands)} islands have flops on {RING_CLOCK}: "
                               f"{', '.join(ring_islands) or 'none'}")
        elif ring_islands[0] != ranked[0][1]:
            ring_faults.append(f"the ring island is {ring_islands[0]}, but {ranked[0][1]} is nearest the ring registers")

    clock_faults, unchained = [], []
    for island, members in sorted(flops.items()):
        ring = island in ring_islands
        wanted = RING_CLOCK if ring else CORE_CLOCK
        for name in members:
            root, _, gated = clock_of[name]
            if root != wanted or gated:
                clock_faults.append(f"{name} CLK comes from {root}{' through a clock gate' if gated else ''}, "
                                    f"not from {wanted} ungated")
            if name not in position:
                unchained.append(f"{name} is on no scan chain")
            elif ring != (position[name][0] == RING_CHAIN):
                ring_faults.append(f"{name} of a {'ring' if ring else 'core'} island is on chain {position[name][0]}")
    report.fail("chain", unchained)
    report.fail("clock", clock_faults)
    report.fail("ring", ring_faults)
    return clock_of, position


def check_coverage(design, final, netlist, centres, sizes, radii, report):
    cell_sizes, macro_sizes = sizes
    cells = []
    for name, component in final.items():
        if PHYSICAL.match(component["master"]) or component["master"] in macro_sizes:
            continue
        if component["status"] == "UNPLACED":
            raise CheckError(f"{name} is not placed")
        cells.append((name, centre(box(component, cell_sizes))))

    # Clock tree buffers and clock gates count like any other cell, but are
    # marked, because the tree builder places or moves them after the islands.
    clock_tree = set()
    for name, (cell, _) in netlist.instances.items():
        entry = netlist.library[cell]
        pin = entry["clock"] if entry["gate"] else entry["follows"][0] if entry["follows"] else None
        net = netlist.net(name, pin) if pin else None
        if net and netlist.source(net)[0] in (CORE_CLOCK, RING_CLOCK):
            clock_tree.add(name)

    for what, points, radius in (("cell", cells, radii[0]), ("port", sorted(signal_ports(design).items()), radii[1])):
        distances = [(*nearest(point, centres), name) for name, point in points]
        if not distances:
            raise CheckError(f"no {what} to cover")
        worst = max(distances)
        far = sorted((item for item in distances if item[0] > radius), reverse=True)
        report.say(f"worst {what} distance {worst[0]:.2f} um: {worst[2]} (island {worst[1]}), "
                   f"{len(distances)} {what}s, {len(far)} beyond {radius:g} um")
        if what == "cell":
            worst = max(item for item in distances if item[2] not in clock_tree)
            report.say(f"worst cell distance outside the clock trees {worst[0]:.2f} um: {worst[2]} (island {worst[1]}), "
                       f"{sum(1 for item in far if item[2] in clock_tree)} clock tree cells beyond {radius:g} um")
        report.fail("coverage", [f"{what} {name}{' (clock tree)' if name in clock_tree else ''} is {distance:.2f} um "
                                 f"from the nearest island {island}, over {radius:g} um" for distance, island, name in far])
    report.say("excluded from coverage: physical-only cells (TAPCELL, FILLER, DECAP) and the macros")


def check(args, report):
    settings = tcl_values(args.settings, ["spare_cell_radius", "spare_port_radius", "spare_island_cells"])
    radii = float(settings["spare_cell_radius"]), float(settings["spare_port_radius"])
    expected = island_cells(settings["spare_island_cells"])
    cell_sizes, macro_sizes, library = kit(args.platform)
    design = read_def(args.def_path)
    final = components(design)
    placed = final if Path(args.placed).resolve() == Path(args.def_path).resolve() else components(read_def(args.placed))
    netlist = Netlist(args.netlist, library)
    report.say(f"spare check of {args.def_path} and {args.netlist} against the placement database {args.placed}")
    edits = base = None
    if args.edits:
        if not args.base_netlist:
            raise CheckError("an edit list needs the base netlist (--base-netlist)")
        edits = Edits(args.edits)
        base = Netlist(args.base_netlist, library)
        report.say(f"edit list {args.edits} on the base netlist {args.base_netlist}: {len(edits.pins)} connections, "
                   f"{len(edits.spares())} spares, {len(edits.maps)} registers mapped")

    # islands and their cells
    islands = {}
    for source in (final, placed, netlist.instances):
        for name in source:
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                if not match:
                    report.fail("island", [f"{name} is not named as a spare of an island"])
                    continue
                islands.setdefault(match.group(1), set()).add(name)
    if not islands:
        raise CheckError(f"{args.def_path}: no spare cells")
    check_islands(islands, expected, [(args.def_path, {name: item["master"] for name, item in final.items()}),
                                      (args.netlist, {name: item[0] for name, item in netlist.instances.items()})], report)
    spares = sorted(name for names in islands.values() for name in names)
    check_placement(spares, final, placed, (args.def_path, args.placed), report)

    # island centres and area
    corners = {}
    area = 0.0
    for name in spares:
        if name in final and final[name]["status"] != "UNPLACED":
            left, bottom, right, top = box(final[name], cell_sizes)
            area += (right - left) * (top - bottom)
            island = SPARE_NAME.match(name).group(1)
            low = corners.get(island, (left, bottom, right, top))
            corners[island] = (min(low[0], left), min(low[1], bottom), max(low[2], right), max(low[3], top))
    if not corners:
        raise CheckError(f"{args.def_path}: no placed spare cell")
    centres = {island: centre(corners[island]) for island in corners}
    report.say(f"islands {len(islands)}, spare cells {sum(1 for name in spares if name in final)}, "
               f"area {area:.1f} um2 ({area / len(centres):.2f} um2 an island)")

    flops = check_wiring(islands, netlist, report, edits)
    clock_of, position = check_clocks(flops, netlist, final, cell_sizes, centres, report)
    if edits:
        check_edits(edits, islands, netlist, base, position, report)
    check_coverage(design, final, netlist, centres, (cell_sizes, macro_sizes), radii, report)

    # island table
    report.say("")
    report.say(f"{'island':8s} {'centre x':>9s} {'centre y':>9s} {'box':>12s}  flops (clock, chain, position)")
    for island in sorted(centres, key=lambda name: tuple(int(value) for value in re.findall(r"\d+", name))):
        left, bottom, right, top = corners[island]
        described = []
        for name in flops.get(island, []):
            root, _, gated = clock_of[name]
            chain, number = position.get(name, ("none", "-"))
            described.append(f"{name[len(island) + 7:]} {root}{' gated' if gated else ''} chain {chain} position {number}"
                             + (f" holds {edits.maps[name]}" if edits and name in edits.maps else ""))
        x, y = centres[island]
        used = [name[len(island) + 7:] for name in edits.spares() if name in islands[island]] if edits else []
        report.say(f"{island:8s} {x:9.3f} {y:9.3f} {right - left:5.2f} x {top - bottom:4.2f}  " + "; ".join(described)
                   + (f"; used {', '.join(used)}" if used else ""))
    report.say("")


def main():
    parser = argparse.ArgumentParser(description="spare islands of a tape-out base")
    parser.add_argument("--settings", required=True, help="settings that set spare_island_cells and the radii")
    parser.add_argument("--placed", required=True, help="DEF of the placement database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF under check")
    parser.add_argument("--netlist", required=True, help="netlist of the DEF under check")
    parser.add_argument("--edits", help="edit list of a metal-only change on the DEF under check")
    parser.add_argument("--base-netlist", help="final netlist of the base that the edit list changes")
    parser.add_argument("--report", required=True)
    parser.add_argument("--platform", default="build/kit/platform.tcl")
    args = parser.parse_args()

    report = Report()
    status = 0
    try:
        check(args, report)
        if report.failures:
            report.say(f"spare check: {report.failures} faults")
            status = 1
        else:
            report.say("spare check: PASS")
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        report.say(f"spare check: FAIL input: cannot check: {error}")
        status = 2
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report.lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
