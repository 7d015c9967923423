#!/usr/bin/env bash
set -uo pipefail
copy_only=0
if [[ ${1:-} == --copy-only ]]; then
  copy_only=1
  shift
fi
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
tag=$(basename "$(dirname "$src")")
if [[ ! $tag =~ ^[A-Za-z0-9_-]+$ ]]; then
  tag=copy
fi
out=build/gating/$tag
rm -rf "$out"
mkdir -p "$out"
failed=0

# file list and plusargs of a copy, from its design.json
file_list() {
  local copy=$1 list=$2
  python3 checks/bench_files.py "$src" "$copy" checks/macro_gating.sv >"$list"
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

# the bench reads its cases from the project's root
bench=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["files"][0])' "$src/design.json")
while read -r cases; do
  if [[ ! -f $cases ]]; then
    echo "the bench's case file $cases is missing" >&2
    exit 2
  fi
done < <(grep -o '\$readmemh("[^"]*"' "$src/${bench#"$src"/}" | cut -d'"' -f2)
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$src/design.json")

simulate() {
  local copy=$1 test=$2 log=$3 run
  local -a args
  file_list "$copy" "${log%.log}.f" || return 2
  run=$(plusargs "$test") || return 2
  read -r -a args <<<"$run"
  "${sim[@]}" -f "${log%.log}.f" --top "$top" "${args[@]}" >"$log" 2>&1
}

# the copy itself: the three checks pass over the workload, over the model
# test, whose fetches are the only loads of the answer register, over the
# core reset test, whose resets cut reads short, and over the short test that
# the bad copies run
bad_test=row_pause
for test in workload model core_reset $bad_test; do
  log=$out/$test.log
  simulate "$src" "$test" "$log"
  rc=$?
  if [[ $test == workload ]]; then
    sed -n '/^macro clock edges against accesses/,/^MACRO USE \(PASS\|FAIL\)/p' "$log"
  fi
  verdict="pass"
  for line in "BENCH PASS" "MACRO CLOCK PASS" "READ CAPTURE PASS" "MACRO USE PASS"; do
    if ! grep -q "^$line" "$log"; then
      verdict="FAIL (no '$line')"
      break
    fi
  done
  if [[ $rc -ne 0 && $verdict == pass ]]; then
    verdict="FAIL (exit $rc)"
  fi
  if [[ $test == model && $verdict == pass ]] && ! grep -Eq '^model_store\.ack_data +[1-9]' "$log"; then
    verdict="FAIL (no fetch answer loaded)"
  fi
  echo "copy $src, +test=$test: $verdict ($log)"
  if [[ $verdict != pass ]]; then
    failed=$((failed + 1))
  fi
done

if [[ $copy_only -eq 1 ]]; then
  exit $((failed != 0))
fi

# bad copies, each with the line that its check must print
declare -A expected=(
  [open_gate_model]="^MACRO CLOCK FAIL: [0-9]+ clock edges without an access"
  [gate_skips_writes]="^MACRO CLOCK FAIL: [0-9]+ accesses without a clock edge"
  [late_row_capture]="^READ CAPTURE FAULT [^ ]*_rows\.rd_data "
  [late_weight_load]="^READ CAPTURE FAULT [^ ]*model_store\.weight_word "
  [late_weight_capture]="^READ CAPTURE MISMATCH [^ ]*model_store\.weight_word "
  [scan_enable_stuck]="^MACRO CLOCK FAIL: [0-9]+ clock edges without an access"
  [scan_enable_inverted]="^MACRO CLOCK FAIL: [0-9]+ clock edges without an access"
  [shadow_read_always]="^MACRO USE FAIL: [0-9]+ reads that no read register took"
  [active_read_always]="^MACRO USE FAIL: [0-9]+ reads that no read register took"
  [input_bank_enable_stuck]="^MACRO USE FAIL: [0-9]+ reads that no read register took"
  [row_write_repeated]="^MACRO USE FAIL: [0-9]+ writes that the function did not ask for"
  [size_words_in_memory]="^MACRO USE FAIL: [0-9]+ writes that the function did not ask for"
  [copy_extra_words]="^MACRO USE FAIL: [0-9]+ writes that the function did not ask for"
)
for name in "${!expected[@]}"; do
  if [[ ! -f checks/bad_gating/$name.patch ]]; then
    echo "MISSED: $name (no checks/bad_gating/$name.patch)"
    failed=$((failed + 1))
  fi
done

for patch in checks/bad_gating/*.patch; do
  name=$(basename "$patch" .patch)
  copy=$out/bad/$name/src
  log=$out/bad/$name.log
  pattern=${expected[$name]:-}
  if [[ -z $pattern ]]; then
    echo "MISSED: $name (no expected failure for it)"
    failed=$((failed + 1))
    continue
  fi
  mkdir -p "$(dirname "$copy")"
  cp -r "$src" "$copy"
  if ! patch -s -p1 --no-backup-if-mismatch -d "$copy" <"$patch" >"$log.patch" 2>&1; then
    echo "MISSED: $name (patch does not apply, $log.patch)"
    failed=$((failed + 1))
    continue
  fi
  simulate "$copy" "$bad_test" "$log"
  rc=$?
  if [[ $rc -ne 0 ]] && grep -Eq "$pattern" "$log"; then
    echo "caught: $name (exit $rc, $log)"
    grep -Em1 "$pattern" "$log" | sed 's/^/  /'
  else
    echo "MISSED: $name (exit $rc, '$pattern' not found in $log)"
    failed=$((failed + 1))
  fi
done

exit $((failed != 0))
