#!/usr/bin/env bash
set -uo pipefail
layout=$1
shift
sim=("$@")
if [[ -z "${PNR:-}" ]]; then
  echo "PNR is not set: the clock skew case can't run" >&2
  exit 2
fi
read -r -a pnr <<<"$PNR"
out=build/bad_inputs
rm -rf "$out"
mkdir -p "$out"
missed=0

# each case must fail its check, and a case that passes counts as missed
expect_fail() {
  local name=$1 pattern=$2 log=$out/$1.log
  shift 2
  "$@" >"$log" 2>&1
  local rc=$?
  if [[ $rc -ne 0 ]] && grep -q -- "$pattern" "$log"; then
    echo "caught: $name (exit $rc, '$pattern' in $log)"
  else
    echo "MISSED: $name (exit $rc, '$pattern' not found in $log)"
    missed=$((missed + 1))
  fi
}

# floorplan: one layer 1 macro moved 5 um to the right, off its flush stack
python3 - "$layout/2_place.def" "$out/moved_macro.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(- layer1_rows\.banks\\\[0\\\]\S* fakeram7_256x256 \+ (?:FIXED|FIRM|PLACED) \( )(\d+) ")
match = pattern.search(text)
if not match:
    sys.exit("no layer 1 macro found in the placed DEF")
text = text[:match.start(2)] + str(int(match.group(2)) + 5000) + text[match.end(2):]
open(sys.argv[2], "w").write(text)
PY
expect_fail floorplan_moved_macro "FAIL macros" \
  python3 checks/floorplan_check.py --floorplan "$layout/1_floorplan.def" --placed "$out/moved_macro.def" \
  --settings flow/settings.tcl --kit build/kit/platform.tcl

# utilization: the first floorplan's L widened by 60 um, so that the same cells fill less of it
python3 - "$layout/1_floorplan.def" "$out/wide_floorplan.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"^DIEAREA (.*);$", text, re.M)
if not match:
    sys.exit("no DIEAREA in the floorplan DEF")
points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", match.group(1))]
right = max(x for x, _ in points)
points = [(x + 60000 if x == right else x, y) for x, y in points]
line = "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in points) + " ;"
open(sys.argv[2], "w").write(text[:match.start()] + line + text[match.end():])
PY
expect_fail floorplan_wide_outline "FAIL utilization" \
  python3 checks/floorplan_check.py --floorplan "$out/wide_floorplan.def" --placed "$layout/2_place.def" \
  --settings flow/settings.tcl --kit build/kit/platform.tcl

# Vt: one RVT instance turned into its SLVT twin, and a netlist with no RVT cell
sed '0,/_ASAP7_75t_R /s//_ASAP7_75t_SL /' "$layout/6_eco.v" >"$out/one_slvt.v"
expect_fail vt_one_slvt "SLVT instances" python3 checks/vt_check.py "$out/one_slvt.v"
sed 's/_ASAP7_75t_R /_ASAP7_75t_L /g' "$layout/6_eco.v" >"$out/no_rvt.v"
expect_fail vt_no_rvt "RVT share" python3 checks/vt_check.py "$out/no_rvt.v"

# scan: the first two scan inputs swapped at the chain heads
sed -e 's/(scan_in\[0\])/(scan_in_swap_a)/; s/(scan_in\[1\])/(scan_in[0])/; s/(scan_in_swap_a)/(scan_in[1])/' \
  "$layout/6_eco.v" >"$out/swapped_scan_in.v"
expect_fail scan_swapped_inputs "FAIL" bash -c \
  "python3 checks/scan_chains.py $out/swapped_scan_in.v --reference $layout/2_place.v --out $out/scan \
   && ${sim[*]} -f $out/scan/files.f --top scan_shift_tb"

# reset: depth_valid cut from its driver, so it floats after reset
sed 's/\.Y(depth_valid));/.Y(depth_valid_cut));/' "$layout/6_eco.v" >"$out/floating_valid.v"
python3 checks/scan_chains.py "$out/floating_valid.v" --reference "$layout/2_place.v" --out "$out/xcheck" \
  >"$out/xcheck_setup.log" 2>&1
expect_fail reset_floating_valid "RESET XCHECK FAIL" \
  "${sim[@]}" --timescale 1ns/1ps -f "$out/xcheck/netlist.f" checks/reset_xcheck_tb.sv --top reset_xcheck_tb +netlist

# clock skew: the register that launches depth_valid clocked six buffers late
DATABASE="$layout/6_eco.odb" BAD_DATABASE="$out/late_port_clock.odb" "${pnr[@]}" checks/late_port_clock.tcl \
  >"$out/late_port_clock_setup.log" 2>&1
expect_fail skew_late_port_register "clock skew: FAIL" \
  env CORNER=slow DATABASE="$out/late_port_clock.odb" SPEF="$layout/6_eco.spef" "${pnr[@]}" checks/clock_skew.tcl

echo "bad inputs: $missed missed"
[[ $missed -eq 0 ]]
