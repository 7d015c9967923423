#!/usr/bin/env python3
"""Puts the wiring of the changed nets, routed in the scratch session, into
the edited DEF, whose other nets keep the base's wiring line for line."""

import argparse
import re
import sys
from pathlib import Path

LOWER_METALS = {"M1", "M2", "M3", "M4", "M5"}


def fail(message):
    sys.exit(f"metal splice: {message}")


def net_entries(lines, path):
    """Line spans of each net of the NETS section."""
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            fail(f"{path}:{index + 1}: unread line in NETS")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"{path}: net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index + 1)
        index += 1
    return entries


def connections(text):
    return re.split(r"\s\+ ", " ".join(text.split()), maxsplit=1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF with the edits and the base's wiring")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = Path(args.nets).read_text().split()
    edited = Path(args.edited).read_text().splitlines(keepends=True)
    routed = Path(args.routed).read_text().splitlines(keepends=True)
    edited_nets = net_entries(edited, args.edited)
    routed_nets = net_entries(routed, args.routed)

    replaced = {}
    for name in changed:
        if name not in edited_nets or name not in routed_nets:
            fail(f"net {name} is missing from {args.edited if name not in edited_nets else args.routed}")
        before = "".join(edited[slice(*edited_nets[name])])
        after = "".join(routed[slice(*routed_nets[name])])
        if connections(before) != connections(after):
            fail(f"net {name} connects other pins in the scratch session")
        if "+ ROUTED" not in after:
            fail(f"net {name} has no wiring in {args.routed}")
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", after))
        for word in set(re.findall(r"\)\s+([A-Za-z]\w*)", after)) - {"RECT", "NEW", "VIRTUAL", "MASK"}:
            # a via's name gives the metals that it joins (VIA45, VIA23_1_3_36_36, via1_2_...)
            match = re.match(r"^(?:VIA(\d)(\d)(?:_|$)|via(\d)_(\d)_)", word)
            if not match:
                fail(f"net {name} has a via {word} whose layers the splice does not know")
            layers |= {f"M{digit}" for digit in match.groups() if digit}
        if not layers <= LOWER_METALS:
            fail(f"net {name} is wired on {', '.join(sorted(layers - LOWER_METALS))}")
        replaced[edited_nets[name][0]] = (edited_nets[name][1], after)

    output = []
    index = 0
    while index < len(edited):
        if index in replaced:
            end, text = replaced[index]
            output.append(text)
            index = end
        else:
            output.append(edited[index])
            index += 1
    Path(args.out).write_text("".join(output))
    print(f"metal splice: {len(replaced)} nets wired from {args.routed} into {args.out}")


if __name__ == "__main__":
    main()
