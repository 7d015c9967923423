#!/usr/bin/env bash
set -uo pipefail
layout=${1:?usage: checks/bad_spares.sh LAYOUT_DIR [EDIT_LIST]}
edits=${2:-}
check=(python3 checks/spare_check.py --settings flow/base.tcl)
missed=0

# The cases edit the final layout, or the placed one while no final layout exists.
# A metal-only change is judged against its edit list, and its placed DEF and
# final netlist are the base's, in the base's own layout folder.
# The cases stand beside the layout folder, so that two layouts' cases can
# run side by side.
out=$(dirname "$layout")/bad_spares
if [[ -z $edits ]]; then
  placed=$layout/2_place
  final=$layout/6_eco
  if [[ ! -f $final.def || ! -f $final.v ]]; then
    final=$placed
    echo "bad spares: no final layout in $layout, the cases edit $placed"
  fi
else
  base=$(dirname "$(dirname "$layout")")/layout
  placed=$base/2_place
  final=$layout/7_metal
  check+=(--edits "$edits" --base-netlist "$base/6_eco.v")
  for file in "$edits" "$final.def" "$final.v" "$placed.def" "$base/6_eco.v"; do
    if [[ ! -f $file ]]; then
      echo "bad spares: no $file"
      exit 2
    fi
  done
fi
rm -rf "$out"
mkdir -p "$out"

# The unchanged layout names the ring island. A case is caught only by a
# fault that the unchanged layout does not show, so that it can be judged
# even on a layout that fails.
"${check[@]}" --placed "$placed.def" --def "$final.def" --netlist "$final.v" --report "$out/good.txt" >"$out/good.log" 2>&1
status=$?
ring=$(sed -n 's/^ring island \(r[0-9]*c[0-9]*\),.*/\1/p' "$out/good.log")
if [[ $status -gt 1 || -z $ring ]]; then
  echo "bad spares: the spare check can't run on the unchanged layout (exit $status, $out/good.log)"
  exit 2
fi
if [[ -n $edits && $status -ne 0 ]]; then
  echo "bad spares: the unchanged layout fails against $edits (exit $status, $out/good.log)"
  exit 1
fi
grep "spare check: FAIL" "$out/good.log" >"$out/good_faults.txt"
echo "unchanged: exit $status with $(wc -l <"$out/good_faults.txt") fault lines, ring island $ring"

# Each case writes its own copies of the DEFs and netlist, which default to
# the unchanged files.
mutate() {
  python3 - "$1" "$placed.def" "$final.def" "$final.v" "$ring" "$out/$1" "$edits" <<'PY'
import re, sys
case, placed_path, final_path, netlist_path, ring, stem, edits_path = sys.argv[1:]
placed, final, netlist = (open(path).read() for path in (placed_path, final_path, netlist_path))
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", final, re.M).group(1))
islands = sorted({match for match in re.findall(r"^\s*- spare_(r\d+c\d+)_", final, re.M)},
                 key=lambda name: tuple(map(int, re.findall(r"\d+", name))))
corner = islands[0]
target = next(island for island in islands if island != ring)


def component(text, name):
    match = re.search(rf"^(\s*- {re.escape(name)} \S+ .*?\+ )(\w+) \( (-?\d+) (-?\d+) \)(.*)\n", text, re.M)
    if not match:
        sys.exit(f"no component {name}")
    return match


def move(text, name, dx=0, status=None):
    match = component(text, name)
    line = f"{match.group(1)}{status or match.group(2)} ( {int(match.group(3)) + dx} {match.group(4)} ){match.group(5)}\n"
    return text[:match.start()] + line + text[match.end():]


def instance(text, name, edit):
    match = re.search(rf"^(\s*\S+\s+{re.escape(name)}\s*\()(.*?)(\);)", text, re.M | re.S)
    if not match:
        sys.exit(f"no instance {name}")
    return text[:match.start(2)] + edit(match.group(2)) + text[match.end(2):]


def repin(text, name, pin, net):
    return instance(text, name, lambda body: re.sub(rf"\.{pin}\((.*?)\)", f".{pin}({net})", body, count=1))


def tie_of(name):
    return re.sub(r"_[a-z0-9]+_\d+$", "_tie", name)


def tied_pins(text, name):
    """Pins of a spare that sit on its island's tie."""
    tie = tie_of(name)
    body = re.search(rf"^\s*\S+\s+{re.escape(name)}\s*\((.*?)\);", text, re.M | re.S).group(1)
    return [pin for pin, net in re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", body) if net == tie]


# rows of the edit list
rows = []
if edits_path:
    for line in open(edits_path):
        words = line.split()
        if len(words) == 3 and not line.startswith("#") and words[0] != "map":
            rows.append(words)
listed = {(name, pin) for name, pin, _ in rows}
used = sorted({name for name, _ in listed if name.startswith("spare_")})
gates = [name for name in used if not re.search(r"_(flop|tielo|tiehi)_\d+$", name)]


if case == "missing_cell":
    match = component(final, f"spare_{target}_nand2_1")
    final = final[:match.start()] + final[match.end():]
elif case == "moved_cell":
    final = move(final, f"spare_{target}_xor2_0", dx=30 * scale)
elif case == "placed_status":
    placed = move(placed, f"spare_{target}_buf_0", status="PLACED")
    final = move(final, f"spare_{target}_buf_0", status="PLACED")
elif case == "cut_tie":
    netlist = repin(netlist, f"spare_{target}_nand2_0", "B", "core_rst_n")
elif case == "loaded_output":
    live = re.search(r"^\s*INVx1_ASAP7_75t_R\s+(\\\S+ |[^\s(]+)\s*\(", netlist, re.M).group(1).strip()
    netlist = repin(netlist, live, "A", "spare_load")
    netlist = instance(netlist, f"spare_{target}_inv_0", lambda body: body + ",\n    .Y(spare_load)")
    netlist = netlist.replace(" wire ", " wire spare_load;\n wire ", 1)
elif case == "gated_clock":
    gated = re.search(r"^\s*ICG\w+\s+\S+\s*\(.*?\.GCLK\(([^)]*)\)", netlist, re.M | re.S).group(1).strip()
    netlist = repin(netlist, f"spare_{target}_flop_0", "CLK", gated)
elif case == "enable_tied":
    netlist = repin(netlist, f"spare_{target}_flop_1", "SE", f"spare_{target}_tie")
elif case == "off_chain":
    netlist = repin(netlist, f"spare_{target}_flop_0", "SI", f"spare_{target}_tie")
elif case == "no_island":
    line = re.compile(rf"^\s*- spare_{corner}_[a-z0-9]+_\d+ \w+ \+.*\n", re.M)
    placed, final = line.sub("", placed), line.sub("", final)
elif case == "ring_moved":
    names = re.findall(rf"^\s*- (spare_{ring}_[a-z0-9]+_\d+) \w+ \+", final, re.M)
    x = int(component(final, names[0]).group(3))
    dx = (-50 if x > 60 * scale else 50) * scale
    for name in names:
        placed, final = move(placed, name, dx=dx), move(final, name, dx=dx)
elif case == "truncated_netlist":
    netlist = netlist[:len(netlist) // 2] + "\nendmodule\n"
elif case == "missing_def":
    final = None
elif case == "used_on_tie":
    name, pin, _ = next(row for row in rows if row[0] in gates and row[1] != "Y")
    netlist = repin(netlist, name, pin, tie_of(name))
elif case == "unused_tie_cut":
    island = re.match(r"spare_(r\d+c\d+)_", gates[0]).group(1)
    name = next(name for name in sorted(set(re.findall(rf"\b(spare_{island}_[a-z0-9]+_\d+) \(", netlist)))
                if name not in used and not re.search(r"_(flop|tielo|tiehi)_\d+$", name) and tied_pins(netlist, name))
    netlist = repin(netlist, name, tied_pins(netlist, name)[0], rows[0][2])
elif case == "unnamed_net":
    name, pin = next((name, pin) for name in gates for pin in tied_pins(netlist, name) if (name, pin) not in listed)
    if "core_rst_n" in {net for _, _, net in rows}:
        sys.exit("the edit list names core_rst_n")
    netlist = repin(netlist, name, pin, "core_rst_n")
else:
    sys.exit(f"no case {case}")

for suffix, text in (("placed.def", placed), ("final.def", final), ("v", netlist)):
    if text is not None:
        with open(f"{stem}.{suffix}", "w") as handle:
            handle.write(text)
PY
}

# cases, each missed unless the check fails with the expected new fault
expect_fail() {
  local name=$1 pattern=$2 log=$out/$1.log
  if ! mutate "$name" >"$log" 2>&1; then
    echo "MISSED: $name (the case could not be made, $log)"
    missed=$((missed + 1))
    return
  fi
  "${check[@]}" --placed "$out/$name.placed.def" --def "$out/$name.final.def" --netlist "$out/$name.v" \
    --report "$out/$name.txt" >>"$log" 2>&1
  local rc=$?
  if [[ $rc -ne 0 ]] && grep "spare check: FAIL" "$log" | grep -vxF -f "$out/good_faults.txt" | grep -q -- "$pattern"; then
    echo "caught: $name (exit $rc, '$pattern' in $log)"
  else
    echo "MISSED: $name (exit $rc, '$pattern' not found in $log)"
    missed=$((missed + 1))
  fi
  rm -f "$out/$name.placed.def" "$out/$name.final.def" "$out/$name.v"
}

# a metal-only change: a listed connection not made, a tie cut on an unused
# spare, and a used spare on a net that the list does not name
if [[ -n $edits ]]; then
  expect_fail used_on_tie "FAIL edit: spare_.* is on the tie of r[0-9]*c[0-9]*, not on .* as listed"
  expect_fail unused_tie_cut "FAIL tie: spare_.* is on .*, not on the tie of r[0-9]*c[0-9]*$"
  expect_fail unnamed_net "FAIL tie: spare_.* is on core_rst_n, not on the tie of .*, a net that the edit list does not name"
  echo "bad spares: $missed missed"
  [[ $missed -eq 0 ]]
  exit
fi

expect_fail missing_cell "FAIL island: .* lacks 1 cells: spare_.*_nand2_1"
expect_fail moved_cell "FAIL placement: spare_.*_xor2_0 is .*, placed as"
expect_fail placed_status "FAIL placement: spare_.*_buf_0 is PLACED, not FIXED"
expect_fail cut_tie "FAIL tie: spare_.*_nand2_0 B is on core_rst_n"
expect_fail loaded_output "FAIL output: spare_.*_inv_0 Y drives 1 pins"
expect_fail gated_clock "FAIL clock: spare_.*_flop_0 CLK comes from .* through a clock gate"
expect_fail enable_tied "FAIL flop: spare_.*_flop_1 SE comes from"
expect_fail off_chain "FAIL chain: spare_.*_flop_0 is on no scan chain"
expect_fail no_island "FAIL coverage: cell"
expect_fail ring_moved "FAIL ring: the ring island is"
expect_fail truncated_netlist "FAIL input: cannot check: .*unread statement"
expect_fail missing_def "FAIL input: cannot check: .*No such file.*final.def"

echo "bad spares: $missed missed"
[[ $missed -eq 0 ]]
