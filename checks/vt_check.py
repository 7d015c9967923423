#!/usr/bin/env python3
import collections
import re
import sys

USAGE = "usage: checks/vt_check.py FILE.v|FILE.gds ..."
MINIMUM_RVT_SHARE = 0.30
FLAVOURS = {"R": "rvt", "L": "lvt", "SL": "slvt", "SRAM": "sram"}
FLAVOUR_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_PATTERN = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE_PATTERN = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)


class CheckError(Exception):
    pass


def flavour(master):
    match = FLAVOUR_PATTERN.search(master)
    return FLAVOURS[match.group(1)] if match else "other"


def netlist_masters(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
    masters = collections.Counter()
    for statement in text.split(";"):
        match = INSTANCE_PATTERN.match(statement)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1)] += 1
    if not masters:
        raise CheckError(f"{path}: no cell instance found")
    return masters


def gds_masters(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"{path}: the klayout module is missing ({error})")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    defined = collections.Counter(cell.name for cell in layout.each_cell())
    if not defined:
        raise CheckError(f"{path}: no cell found")
    return defined


def check_netlist(path):
    masters = netlist_masters(path)
    counts = collections.Counter()
    for master, number in masters.items():
        kind = "physical" if PHYSICAL_PATTERN.match(master) else flavour(master)
        counts[kind] += number
    logic = sum(number for kind, number in counts.items() if kind != "physical")
    share = counts["rvt"] / logic if logic else 0.0
    print(f"{path}: {logic} cells without {counts['physical']} physical-only, "
          f"rvt {counts['rvt']} ({share:.1%}), lvt {counts['lvt']}, slvt {counts['slvt']}, "
          f"sram-vt {counts['sram']}, other {counts['other']}")
    failures = []
    if counts["slvt"]:
        names = sorted(master for master in masters if flavour(master) == "slvt")
        failures.append(f"{path}: {counts['slvt']} SLVT instances ({', '.join(names[:5])})")
    if share < MINIMUM_RVT_SHARE:
        failures.append(f"{path}: RVT share {share:.1%} is below {MINIMUM_RVT_SHARE:.0%}")
    return failures


def check_gds(path):
    defined = gds_masters(path)
    counts = collections.Counter(flavour(name) for name in defined)
    print(f"{path}: {len(defined)} cell definitions, rvt {counts['rvt']}, lvt {counts['lvt']}, "
          f"slvt {counts['slvt']}, sram-vt {counts['sram']}, other {counts['other']}")
    names = sorted(name for name in defined if flavour(name) == "slvt")
    if names:
        return [f"{path}: {len(names)} SLVT cells ({', '.join(names[:5])})"]
    return []


def main(paths):
    if not paths:
        print(USAGE, file=sys.stderr)
        return 2
    failures = []
    for path in paths:
        try:
            if path.endswith((".v", ".vg", ".sv")):
                failures += check_netlist(path)
            elif path.endswith((".gds", ".gds2", ".gds.gz")):
                failures += check_gds(path)
            else:
                raise CheckError(f"{path}: neither a netlist (.v) nor a GDS (.gds)")
        except (OSError, CheckError) as error:
            failures.append(f"cannot check {error}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS no SLVT cell, RVT share met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
