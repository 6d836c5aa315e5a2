#!/bin/bash
# Hit latency by stage for one scenario, from a traced build of the top level.
# Usage: tests/top/breakdown.sh SCENARIO FROM_US TO_US
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build}/tb/trace
scenario=$1
name=$(basename "$scenario" .scn)
mkdir -p "$build"

sources=$(ls "$root"/tb/models/*.cpp "$root"/tb/host/*.cpp "$root"/tb/model/*.cpp)
rtl=$("$root/flow/rtl_files.sh" "$root")
TB_PARAMETERS=${TB_PARAMETERS--GLINK_TRAIN_FAST=1 -GMONITOR_WINDOW=250}
verilator --cc --exe --timing --pins-inout-enables --timescale 1ps/1ps -O3 --x-assign fast --x-initial fast \
    -Wno-fatal -Wno-lint -Wno-style --top-module huningue_toe $TB_PARAMETERS --trace --trace-depth 2 \
    $rtl "$root"/sim/ecp5/*.v $sources "$root"/tb/top/bench.cpp "$root"/tb/top/scenario.cpp "$root"/tb/top/reset_watch.cpp "$root"/tb/top/miss_watch.cpp \
    "$root"/tb/top/registers.cpp "$root"/tb/top/tb_main.cpp \
    -CFLAGS "-O2 -std=c++17" -Mdir "$build/obj" -o tb_top > "$build/verilate.log" 2>&1 \
    || { echo "breakdown: verilator failed (see $build/verilate.log)"; exit 1; }
make -C "$build/obj" -f Vhuningue_toe.mk -j"${JOBS:-2}" > "$build/make.log" 2>&1 \
    || { echo "breakdown: build failed (see $build/make.log)"; exit 1; }

TB_VCD=$build/$name.vcd TB_VCD_FROM=$2 TB_VCD_TO=$3 "$build/obj/tb_top" "$scenario" > "$build/$name.out" 2> "$build/$name.log"
cat "$build/$name.out"
python3 "$root/tests/top/breakdown.py" "$build/$name.vcd" "$build/$name.log"
