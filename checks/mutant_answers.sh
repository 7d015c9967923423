#!/usr/bin/env bash
set -uo pipefail
src=$(realpath -s -m --relative-to="$(dirname "$0")/.." "${1:-build/lp/src}")
cd "$(dirname "$0")/.." || exit 2
if [[ -z "${SIM_RUN:-}" ]]; then
  echo "SIM_RUN is not set: the simulation can't run" >&2
  exit 2
fi
read -r -a sim <<<"$SIM_RUN"
if [[ ! -f $src/design.json ]]; then
  echo "no design.json in $src" >&2
  exit 2
fi
for tool in yosys sby; do
  if ! command -v "$tool" >/dev/null; then
    echo "$tool is not installed: the proof can't run" >&2
    exit 2
  fi
done
out=build/mutant_answers/run
rm -rf "$out"
mkdir -p "$out"
failed=0

# what each patch must give
declare -A expected=(
  [valid_stage_reset]=killed
  [tap_column_idle]=equivalent
  [tap_column_kept]=different
)
for name in "${!expected[@]}"; do
  if [[ ! -f checks/mutant_answers/$name.patch ]]; then
    echo "MISSED: $name (no checks/mutant_answers/$name.patch)"
    failed=$((failed + 1))
  fi
done
for patch in checks/mutant_answers/*.patch; do
  name=$(basename "$patch" .patch)
  if [[ -z ${expected[$name]:-} ]]; then
    echo "MISSED: $name (no expected outcome for it)"
    failed=$((failed + 1))
  fi
done

# scratch copy with one patch
patched_copy() {
  local name=$1 copy=$out/$1/src
  mkdir -p "$out/$name"
  cp -r "$src" "$copy"
  if ! patch -s -p1 --no-backup-if-mismatch -d "$copy" <"checks/mutant_answers/$name.patch" >"$out/$name/patch.log" 2>&1; then
    echo "MISSED: $name (patch does not apply, $out/$name/patch.log)" >&2
    return 1
  fi
  echo "$copy"
}

# file list of a copy, its design.json naming files under the original folder
file_list() {
  local copy=$1 list=$2
  python3 checks/bench_files.py "$src" "$copy" checks/mutant_answers.sv >"$list"
}

plusargs() {
  python3 - "$src/design.json" "$1" <<'PY'
import json, sys
runs = [run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if run.split()[0] == "+test=" + sys.argv[2]]
if not runs:
    sys.exit("the bench runs no +test=" + sys.argv[2])
print(runs[0])
PY
}

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$src/design.json")

simulate() {
  local copy=$1 test=$2 log=$3 run
  local -a args
  file_list "$copy" "${log%.log}.f" || return 2
  run=$(plusargs "$test") || return 2
  read -r -a args <<<"$run"
  "${sim[@]}" -f "${log%.log}.f" --top "$top" "${args[@]}" >"$log" 2>&1
}

# MAC lane clocks on the good copy, over the workload and over core resets
# in mid-traffic
for test in workload core_reset; do
  log=$out/good_$test.log
  simulate "$src" "$test" "$log"
  rc=$?
  verdict=pass
  for line in "BENCH PASS" "MAC GATE PASS"; do
    if ! grep -q "^$line" "$log"; then
      verdict="FAIL (no '$line')"
      break
    fi
  done
  if [[ $rc -ne 0 && $verdict == pass ]]; then
    verdict="FAIL (exit $rc)"
  fi
  echo "copy $src, +test=$test: $verdict ($log)"
  grep -E "^MAC GATE (PASS|FAIL)" "$log" | sed 's/^/  /'
  if [[ $verdict != pass ]]; then
    failed=$((failed + 1))
  fi
done

# a mutant that the bench passes and the lane clock check must kill
name=valid_stage_reset
if copy=$(patched_copy "$name"); then
  log=$out/$name.log
  simulate "$copy" core_reset "$log"
  rc=$?
  bench=$(grep -Em1 "^BENCH (PASS|FAIL)" "$log" || echo "no bench verdict")
  if [[ $rc -ne 0 ]] && grep -Eq "^MAC GATE FAIL: [0-9]+ lane clock edges with no tap" "$log"; then
    echo "killed: $name (exit $rc, bench: $bench, $log)"
    { grep -Em1 "^MAC GATE FAIL" "$log"; grep -Em1 "^MAC GATE FAULT" "$log"; } | sed 's/^/  /'
  else
    echo "MISSED: $name (exit $rc, no lane clock failure in $log)"
    failed=$((failed + 1))
  fi
else
  failed=$((failed + 1))
fi

# the sequencer against a mutant of it, proved with PDR for every input
# sequence; the schedule assertions inside the sequencer are left out
prove() {
  local name=$1 copy=$2 folder=$out/$1/proof
  mkdir -p "$folder"
  cp "$src/rtl/hdn_sequencer.sv" "$folder/original.sv"
  sed 's/^module hdn_sequencer (/module hdn_sequencer_mutant (/' "$copy/rtl/hdn_sequencer.sv" >"$folder/mutant.sv"
  if ! grep -q "^module hdn_sequencer_mutant (" "$folder/mutant.sv"; then
    echo "no sequencer module in $copy/rtl/hdn_sequencer.sv" >"$folder/proof.log"
    return 2
  fi
  cp checks/mutant_answers_sequencer.sv "$folder/miter.sv"
  cat >"$folder/miter.sby" <<'SBY'
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top sequencer_miter original.sv mutant.sv miter.sv
chformal -remove t:$check a:src=original.sv* %i
chformal -remove t:$check a:src=mutant.sv* %i
select -assert-count 2 t:$check
prep -top sequencer_miter

[files]
original.sv
mutant.sv
miter.sv
SBY
  (cd "$folder" && TMPDIR=/tmp timeout 600 sby -f miter.sby >proof.log 2>&1)
}

for name in tap_column_idle tap_column_kept; do
  if ! copy=$(patched_copy "$name"); then
    failed=$((failed + 1))
    continue
  fi
  prove "$name" "$copy"
  rc=$?
  log=$out/$name/proof/proof.log
  status=$(grep -Eo "DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)[^)]*\)" "$log" | tail -1)
  if [[ ${expected[$name]} == equivalent && $rc -eq 0 && $status == "DONE (PASS, rc=0)" ]]; then
    echo "proved equivalent: $name ($status, $log)"
    grep -E "summary: (Elapsed clock time|engine_0)" "$log" | sed 's/^.*summary: /  /'
  elif [[ ${expected[$name]} == different && $rc -ne 0 ]] && grep -q "failed assertion sequencer_miter" "$log"; then
    echo "counterexample: $name ($status, $log)"
    grep -E "summary: +failed assertion" "$log" | sed 's/^.*summary: */  /'
  else
    echo "MISSED: $name (exit $rc, '${status:-no verdict}', expected ${expected[$name]}, $log)"
    failed=$((failed + 1))
  fi
done

exit $((failed != 0))
