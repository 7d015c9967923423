#!/usr/bin/env python3
"""Excerpt of sign-off runs for the run records.

Usage: signoff_excerpt.py HEADER OUT NAME=LOG ... 

For each NAME=LOG pair, LOG holds the printed output of 'signoff run' for the
configuration NAME, alone or among other output such as that of 'make
signoff'. The excerpt keeps that run's check lines and verdict as printed
(from its heading line to its verdict line, notes left out, and a check
that was not applicable by its name alone, since its reason may name
folders outside the project), then the figures of slack, power and clocks and
the items of the worst setup, hold, port skew and clock slew from the
run's report.json in build/signoff/NAME.
"""
import json
import pathlib
import re
import sys

FIGURES = ("setup_slack_ns", "hold_slack_ns", "setup_slack_shift_SS_ns", "hold_slack_shift_SS_ns",
           "power_mw", "clock_slew_ps", "clock_latency_ns", "ir_drop_pct")
ITEMS = {"slack": ("setup/func/SS", "hold/func/FF", "setup/shift/SS", "hold/shift/SS"),
         "clocks": ("port_skew/func/SS/core_clk", "slew/func/TT")}
STATES = ("PASS ", "FAIL ", "N/A ", "SIGNOFF ")


def excerpt(name, log):
    lines = [f"# {name}"]
    printed = [line.rstrip("\n") for line in open(log)]
    heading = [i for i, line in enumerate(printed) if re.match(rf"signoff \S+: {re.escape(name)} \(", line)]
    verdict = [i for i, line in enumerate(printed) if re.match(rf"SIGNOFF \S+ {re.escape(name)}:", line)]
    if len(heading) != 1 or len(verdict) != 1 or verdict[0] < heading[0]:
        sys.exit(f"{log}: no single run of {name} from its heading to its verdict line")
    for line in printed[heading[0]:verdict[0] + 1]:
        if line.startswith("N/A "):
            lines.append(" ".join(line.split()[:2]))
        elif line.startswith(STATES):
            lines.append(line)
    report = json.loads(pathlib.Path("build/signoff", name, "report.json").read_text())
    figures = report["figures"]
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        sys.exit(f"{name}: report.json lacks {', '.join(missing)}")
    lines.append("figures: " + " ".join(f"{key}={figures[key]:g}" for key in FIGURES))
    for check, names in ITEMS.items():
        items = {item["name"]: item for item in report["checks"][check]["items"]}
        for item_name in names:
            if item_name not in items:
                sys.exit(f"{name}: check {check} has no item {item_name}")
            lines.append(f"  {item_name}: {items[item_name]['text']}")
    return lines


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    header, out = sys.argv[1], sys.argv[2]
    lines = [f"# {header}", f"# written by flow/signoff_excerpt.py", ""]
    for pair in sys.argv[3:]:
        name, log = pair.split("=", 1)
        lines += excerpt(name, log) + [""]
    pathlib.Path(out).write_text("\n".join(lines).rstrip("\n") + "\n")


main()
