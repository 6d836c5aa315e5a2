#!/bin/sh
# Gate-level checks: the block RAM model against the RTL memories, then a
# smoke scenario of the top-level testbench on the synthesized netlist.
# usage: tests/gatesim/run.sh [NETLIST.json]   Last line: "gatesim: N passed, N failed".
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-$root/build}
out=$build/gatesim
json=${1:-$build/synth/huningue_toe.json}
scenario=${GATESIM_SCENARIO:-tests/cases/gate/smoke.scn}
jobs=${JOBS:-2}
mkdir -p "$out"
rm -f "$out"/run.out "$out"/run.log
passed=0
failed=0

stop() {
    echo "FAIL $1"
    failed=$((failed + 1))
    echo "gatesim: $passed passed, $failed failed"
    exit 1
}

# The Yosys cell models are used where they are installed. Synthesis turns
# the I/O registers into TRELLIS_FF, which comes from them, and keeps the DDR,
# delay, PLL and clock cells, which come from sim/ecp5 as in the RTL
# testbench. NO_INCLUDES leaves out the Yosys wrappers that would clash with
# sim/ecp5.
cells=$(yosys-config --datdir)/ecp5
[ -f "$json" ] || stop "netlist $json is missing (make synth)"
[ -f "$cells/cells_sim.v" ] || stop "$cells/cells_sim.v is missing"
[ -f "$scenario" ] || stop "scenario $scenario is missing"

# DP16KD model: every block RAM shape of the design, synthesized alone, must
# give the same read trace as its RTL under the same random reads and writes
ram=$out/ram_check
mkdir -p "$ram"
check="verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_ram_check"
if yosys -q -l "$ram/synth.log" -p "read_verilog -DSYNTHESIS rtl/ctx/ctx_ram.v tests/gatesim/ram_check.v;
        synth_ecp5 -top ram_check -nowidelut; write_verilog -noattr $ram/netlist.v" > /dev/null 2>&1 \
    && $check tests/gatesim/tb_ram_check.v tests/gatesim/ram_check.v rtl/ctx/ctx_ram.v \
        -Mdir "$ram/rtl" -o check > "$ram/rtl.log" 2>&1 \
    && $check -DNO_INCLUDES -I"$cells" tests/gatesim/tb_ram_check.v sim/gate/DP16KD.v "$cells/cells_sim.v" \
        "$ram/netlist.v" -Mdir "$ram/gate" -o check > "$ram/gate.log" 2>&1 \
    && "$ram/rtl/check" | grep -v '^- ' > "$ram/rtl.trace" && "$ram/gate/check" | grep -v '^- ' > "$ram/gate.trace"; then
    if [ -s "$ram/rtl.trace" ] && cmp -s "$ram/rtl.trace" "$ram/gate.trace"; then
        passed=$((passed + 1))
        echo "PASS block RAM model ($(grep -c 'DP16KD ' "$ram/netlist.v") DP16KD, $(wc -l < "$ram/rtl.trace") cycles compared)"
    else
        failed=$((failed + 1))
        echo "FAIL block RAM model: the netlist's read trace differs from the RTL's ($ram)"
    fi
else
    failed=$((failed + 1))
    echo "FAIL block RAM model: the check did not build or run (see $ram)"
fi

# Verilog netlist. The Yosys model of TRELLIS_IO tests its enable against Z,
# which Verilator cannot build into a top-level tristate, so the bidirectional
# buffers go back to BB and take the sim/ecp5 model, as in the RTL testbench.
# Any other kind of TRELLIS_IO stops the run. Internal names are hidden,
# because the long hierarchical names more than double the generated C++.
if ! yosys -q -l "$out/netlist.log" -p "read_json $json;
        chtype -map TRELLIS_IO BB t:TRELLIS_IO r:DIR=BIDIR %i; setparam -unset DIR t:BB;
        select -assert-none t:TRELLIS_IO; rename -hide w:* c:* %u x:* %d;
        write_verilog -noattr $out/huningue_toe_netlist.v" \
        > /dev/null 2>&1; then
    stop "write_verilog (see $out/netlist.log)"
fi

# The netlist keeps the hardware start-up (100 us clock-monitor windows and
# the full link training), so no top-level parameter is passed. Long
# generated functions are split, since the compiler slows down on them far
# more than in proportion to their size. cells_sim.v holds only a black box
# of DP16KD, so sim/gate/DP16KD.v is read first, and Verilator keeps the
# first declaration of a module.
sources=$(ls tb/models/*.cpp tb/host/*.cpp tb/model/*.cpp)
start=$(date +%s)
rm -rf "$out/obj"
if ! verilator --cc --exe --timing --pins-inout-enables --timescale 1ps/1ps -O3 --x-assign fast --x-initial fast \
        --output-split-cfuncs 2000 -Wno-fatal -Wno-lint -Wno-style -DNO_INCLUDES -I"$cells" --top-module huningue_toe \
        sim/gate/DP16KD.v "$cells/cells_sim.v" sim/ecp5/*.v "$out/huningue_toe_netlist.v" \
        $sources tb/top/bench.cpp tb/top/scenario.cpp tb/top/reset_watch.cpp tb/top/miss_watch.cpp tb/top/registers.cpp tb/top/tb_main.cpp \
        -CFLAGS "-O2 -std=c++17" -Mdir "$out/obj" -o tb_gate > "$out/verilate.log" 2>&1; then
    stop "Verilator (see $out/verilate.log)"
fi
duplicates=$(grep -o "Duplicate declaration of module: '[^']*'" "$out/verilate.log" | sort -u)
if [ -n "$duplicates" ] && [ "$duplicates" != "Duplicate declaration of module: 'DP16KD'" ]; then
    stop "unexpected duplicate modules: $duplicates"
fi
if ! make -C "$out/obj" -f Vhuningue_toe.mk -j"$jobs" > "$out/make.log" 2>&1; then
    stop "C++ build (see $out/make.log)"
fi
built=$(date +%s)
echo "build: $((built - start)) s"

# Smoke scenario
timeout "${GATESIM_WALL:-14400}" "$out/obj/tb_gate" "$scenario" > "$out/run.out" 2> "$out/run.log"
status=$?
echo "run: $(( $(date +%s) - built )) s, $(grep -E 'simulated in' "$out/run.log" | tail -1)"
name=$(basename "$scenario" .scn)
if grep -q "not modelled" "$out/run.out" "$out/run.log"; then
    grep -h "not modelled" "$out/run.out" "$out/run.log" | sort -u | head -5
    stop "$name: a cell is used in a mode that its model lacks"
fi
if [ $status -eq 0 ] && grep -qx "PASS $name" "$out/run.out"; then
    passed=$((passed + 1))
    echo "PASS $name on the netlist"
    echo "gatesim: $passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi
[ $status -eq 124 ] && stop "$name: wall-clock time-out"
grep -E "^FAIL" "$out/run.out" | head -3
tail -5 "$out/run.log"
stop "$name on the netlist (status $status, see $out/run.log)"
