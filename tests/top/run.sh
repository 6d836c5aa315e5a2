#!/bin/bash
# Top-level testbench: model self-test, Verilator build of huningue_toe, CI scenarios.
# Options: --units adds the unit cross-checks, --long [NAME...] runs tests/cases/long
# (or the named long runs) instead, and NAME... runs only the named CI scenarios.
# TB_VERILATOR_FLAGS adds Verilator options to the device build (coverage).
# Last line: "top: N passed, N failed".
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/tb
jobs=${JOBS:-4}
[ "$jobs" -gt 4 ] && jobs=4
runs=${TB_RUNS:-$jobs}
mkdir -p "$build"
passed=0
failed=0
known="$root/tests/top/known_misses.txt"

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1: $2"; }
listed() { [ -f "$known" ] && grep -E "^$1:" "$known" | head -1 | sed "s/^$1: *//"; }
verdict() {
    local name=$1 ok=$2 reason=$3 why
    why=$(listed "$name")
    if [ -n "$why" ]; then
        if [ "$ok" = 1 ]; then echo "XPASS $name: passed, but it is listed as a known miss ($why)"
        else echo "XFAIL $name: $why (listed; $reason)"; fi
    elif [ "$ok" = 1 ]; then pass "$name"
    else fail "$name" "$reason"; fi
}

sources=$(ls "$root"/tb/models/*.cpp "$root"/tb/host/*.cpp "$root"/tb/model/*.cpp)
cflags="-O2 -g -std=c++17 -Wall"

# Models against each other
mkdir -p "$build/selftest"
if g++ $cflags -o "$build/selftest/selftest" $sources "$root/tb/top/bench.cpp" "$root/tb/top/selftest.cpp" \
        > "$build/selftest/build.log" 2>&1; then
    if timeout 300 "$build/selftest/selftest" > "$build/selftest/run.log" 2> "$build/selftest/errors.log" \
            && grep -q "^selftest: 0 checks failed" "$build/selftest/run.log"; then
        pass selftest
    else
        fail selftest "$(grep -E '^FAIL|^selftest' "$build/selftest/run.log" | head -3 | tr '\n' ' ')"
    fi
else
    fail selftest "build error (see $build/selftest/build.log)"
fi

# Table hashes of the model against lookup_hash
mkdir -p "$build/hash"
if verilator --cc --exe -Wno-fatal -Wno-lint --top-module lookup_hash "$root/rtl/lookup/lookup_hash.v" \
        "$root/tb/top/hash_check.cpp" "$root/tb/model/table.cpp" "$root/tb/model/frame.cpp" \
        -CFLAGS "-O1 -std=c++17" -Mdir "$build/hash" -o hash_check > "$build/hash/verilate.log" 2>&1 \
    && make -C "$build/hash" -f Vlookup_hash.mk -j"$jobs" > "$build/hash/make.log" 2>&1; then
    if out=$("$build/hash/hash_check"); then pass hash_model; else fail hash_model "$out"; fi
else
    fail hash_model "build error (see $build/hash/)"
fi

# The models against single units of the RTL, with --units: the host against the
# link units alone, the PHY models and frame builder against the receive ports alone
unit_check() {
    local name=$1 top=$2 main=$3 out
    shift 3
    mkdir -p "$build/$name"
    if verilator --cc --exe --timing --pins-inout-enables --timescale 1ps/1ps -O3 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" "$@" -y "$root/sim/ecp5" "$root/tb/top/$top.v" "$root/tb/top/$main" \
            $sources "$root/tb/top/bench.cpp" -CFLAGS "-O2 -std=c++17" -Mdir "$build/$name" -o check \
            > "$build/$name/verilate.log" 2>&1 \
        && make -C "$build/$name" -f "V$top.mk" -j"$jobs" > "$build/$name/make.log" 2>&1; then
        if out=$(timeout 300 "$build/$name/check" 2>&1); then pass "$name"; else fail "$name" "$(echo "$out" | tail -1)"; fi
    else
        fail "$name" "build error (see $build/$name/)"
    fi
}
if [ "${1:-}" = --units ]; then
    unit_check link_loop link_loop_top link_check.cpp -GSTART_WAIT=256 -GWINDOW=32 -y "$root/rtl/io" -y "$root/rtl/link"
    unit_check port_loop port_loop_top port_check.cpp -y "$root/rtl/io" -y "$root/rtl/port"
fi

# Device build. CI shortens the clock-monitor window and the link training
# dwell (simulation-only top-level parameters); TB_PARAMETERS= builds the
# hardware values.
TB_PARAMETERS=${TB_PARAMETERS--GLINK_TRAIN_FAST=1 -GMONITOR_WINDOW=250}
scenarios=$(ls "$root"/tests/cases/*.scn 2>/dev/null)
built=0
if [ ! -f "$root/rtl/top/huningue_toe.v" ]; then
    reason="rtl/top/huningue_toe.v is missing"
else
    rtl=$("$root/flow/rtl_files.sh" "$root")
    if verilator --cc --exe --timing --pins-inout-enables --timescale 1ps/1ps -O3 --x-assign fast --x-initial fast \
            -Wno-fatal -Wno-lint -Wno-style --top-module huningue_toe $TB_PARAMETERS ${TB_VERILATOR_FLAGS:-} \
            $rtl "$root"/sim/ecp5/*.v "$root"/tb/top/probes.vlt $sources "$root"/tb/top/bench.cpp \
            "$root"/tb/top/scenario.cpp "$root"/tb/top/reset_watch.cpp "$root"/tb/top/miss_watch.cpp "$root"/tb/top/registers.cpp "$root"/tb/top/tb_main.cpp \
            -CFLAGS "-O2 -std=c++17" -Mdir "$build/obj" -o tb_top > "$build/verilate.log" 2>&1 \
        && make -C "$build/obj" -f Vhuningue_toe.mk -j"$jobs" > "$build/make.log" 2>&1; then
        built=1
    else
        reason="build error (see $build/verilate.log and $build/make.log)"
    fi
fi

# Scenarios, a few at a time. "--long" runs the long runs instead of the CI set.
if [ "${1:-}" = --long ]; then
    scenarios=$(ls "$root"/tests/cases/long/*.scn 2>/dev/null)
    [ $# -gt 1 ] && scenarios=$(for name in "${@:2}"; do echo "$root/tests/cases/long/$name.scn"; done)
    export TB_WALL=${TB_WALL:-36000}
elif [ $# -gt 0 ] && [ "${1:-}" != --units ]; then
    scenarios=$(for name in "$@"; do echo "$root/tests/cases/$name.scn"; done)
fi
if [ -z "$scenarios" ]; then
    fail scenarios "no scenario files in tests/cases"
fi
mkdir -p "$build/runs"
rm -f "$build"/runs/*
run_one() {
    local file=$1 name log
    name=$(basename "$file" .scn)
    log="$build/runs/$name.log"
    TB_COVERAGE="$build/runs/$name.dat" timeout "${TB_WALL:-600}" "$build/obj/tb_top" "$file" > "$log.out" 2> "$log"
    echo "status $?" >> "$log.out"
}
export -f run_one
export build
if [ $built = 1 ] && [ -n "$scenarios" ]; then
    printf '%s\n' $scenarios | xargs -P "$runs" -I{} bash -c 'run_one {}'
fi
for file in $scenarios; do
    name=$(basename "$file" .scn)
    out="$build/runs/$name.log.out"
    if [ $built = 0 ]; then verdict "$name" 0 "$reason"; continue; fi
    line=$(grep -E "^(PASS|FAIL) " "$out" 2>/dev/null | tail -1)
    status=$(sed -n 's/^status //p' "$out" 2>/dev/null)
    case "$line" in
        "PASS $name") [ "$status" = 0 ] && verdict "$name" 1 "" || verdict "$name" 0 "exit status $status" ;;
        "FAIL $name: "*) verdict "$name" 0 "${line#FAIL $name: }" ;;
        *) if [ "$status" = 124 ]; then verdict "$name" 0 "wall-clock time-out"
           else verdict "$name" 0 "no result (exit status ${status:-none}, see $build/runs/$name.log)"; fi ;;
    esac
done

echo "top: $passed passed, $failed failed"
[ $failed -eq 0 ]
