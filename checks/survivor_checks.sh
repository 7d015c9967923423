#!/usr/bin/env bash
# usage: checks/survivor_checks.sh [COPY]
set -euo pipefail

copy=${1:-build/lp/src}
out=build/survivors

for path in "$copy/design.json" "$copy/rtl" "$copy/sim" "$copy/tests/cases" checks/survivor_tb.sv \
    checks/survivor_cells.sv checks/survivor_read_clock.sv checks/survivor_requant_clock.sv; do
    if [[ ! -e $path ]]; then
        echo "survivor_checks: $path is missing" >&2
        exit 2
    fi
done

# the check that each mutant must fail
declare -A killer=(
    [ring_register_write]="RING FRAGMENTS"
    [layer1_read_gate]="READ CLOCK survivor_tb.dut.layer1_rows"
    [requant_pipeline_gate]="REQUANT CLOCK"
    [sequencer_frame_idle]="ABANDON SWAP"
)

# every verdict that the good copy must give
verdicts=(
    "RING FRAGMENTS"
    "ABANDON SWAP"
    "REQUANT CLOCK"
    "READ CLOCK survivor_tb.dut.input_rows"
    "READ CLOCK survivor_tb.dut.layer1_rows"
    "READ CLOCK survivor_tb.dut.layer2_rows"
    "SURVIVOR BENCH"
)

# build and run the bench on one copy, leaving run.log in its folder
run_copy() {
    local name=$1 source=$2 folder=$out/$1
    local rtl=()

    rm -rf "$folder/obj"
    mkdir -p "$folder/obj"
    mapfile -t rtl < <(python3 -c '
import json, os, sys
for f in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[1] + "/rtl/" + os.path.basename(f))' "$source")

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 4 --Mdir "$folder/obj" --prefix Vbench \
        --top-module survivor_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
        --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        checks/survivor_cells.sv "$source"/sim/*.sv "${rtl[@]}" checks/survivor_read_clock.sv \
        checks/survivor_requant_clock.sv checks/survivor_tb.sv >"$folder/build.log" 2>&1 || {
        echo "$name: build failed, see $folder/build.log"
        return 1
    }

    bench_status=0
    # a failed assertion of the design is reported and the run goes on, so
    # that the bench's own checks still give their verdicts
    "$folder/obj/bench" +verilator+seed+1 +verilator+error+limit+100 +cases="$source/tests/cases" \
        >"$folder/run.log" 2>&1 || bench_status=$?
    echo "$name: bench exit $bench_status, $(grep -c ' FAIL' "$folder/run.log" || true) failure lines" \
        "in $folder/run.log"
}

# verdict of one check in a run: PASS, FAIL or none
verdict() {
    local log=$1 check=$2 line
    line=$(grep -E "^$check (PASS|FAIL)" "$log" | tail -n 1 || true)
    case $line in
        "$check PASS"*) echo PASS ;;
        "$check FAIL"*) echo FAIL ;;
        *) echo none ;;
    esac
}

failures=0

# the copy itself passes every check
bench_status=0
run_copy good "$copy" || failures=$((failures + 1))
if ((bench_status != 0)) || grep -q '%Error' "$out/good/run.log"; then
    echo "good: the bench exited $bench_status or reported an error"
    failures=$((failures + 1))
fi
for check in "${verdicts[@]}"; do
    result=$(verdict "$out/good/run.log" "$check")
    echo "good: $check $result"
    if [[ $result != PASS ]]; then
        failures=$((failures + 1))
    fi
done

# each mutant fails its own check, on a scratch copy
for patch in checks/survivor_mutants/*.patch; do
    name=$(basename "$patch" .patch)
    check=${killer[$name]:-}
    if [[ -z $check ]]; then
        echo "$name: no check is named for this mutant"
        failures=$((failures + 1))
        continue
    fi

    scratch=$out/$name/src
    rm -rf "$scratch"
    mkdir -p "$out/$name"
    cp -r "$copy" "$scratch"
    if ! patch -s -p1 -d "$scratch" <"$patch"; then
        echo "$name: $patch does not apply to $copy"
        failures=$((failures + 1))
        continue
    fi

    run_copy "$name" "$scratch" || {
        failures=$((failures + 1))
        continue
    }
    result=$(verdict "$out/$name/run.log" "$check")
    case $result in
        FAIL) echo "$name: killed, $check FAIL" ;;
        PASS) echo "$name: SURVIVED, $check PASS"; failures=$((failures + 1)) ;;
        *) echo "$name: no verdict of $check"; failures=$((failures + 1)) ;;
    esac
    grep -m 3 -E "SURVIVOR FAIL|CLOCK FAULT" "$out/$name/run.log" | sed "s/^/$name:   /" || true
done

if ((failures != 0)); then
    echo "SURVIVOR CHECKS FAIL ($failures)"
    exit 1
fi
echo "SURVIVOR CHECKS PASS"
