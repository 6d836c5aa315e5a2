#!/bin/sh
# Host link testbench: builds with Verilator in $BUILD/link (BUILD defaults to build) and runs every scenario.
# Usage: tests/link/run.sh [bad]   ("bad" feeds corrupted inputs that must be caught)
# LINK_RTL names another copy of rtl/link to test, such as one with a planted fault.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl="${LINK_RTL:-$root/rtl/link}"
out="${BUILD:-$root/build}/link"
mkdir -p "$out"

pass=0
fail=0

verilator --lint-only -Wall "$rtl"/*.v "$root/rtl/io/reset_fanout.v" --top-module link_tx > "$out/lint_tx.log" 2>&1 \
    && verilator --lint-only -Wall "$rtl"/*.v "$root/rtl/io/reset_fanout.v" --top-module link_rx > "$out/lint_rx.log" 2>&1
if [ $? -eq 0 ]; then
    echo "lint: PASS"; pass=$((pass + 1))
else
    echo "lint: FAIL"; cat "$out"/lint_*.log; fail=$((fail + 1))
fi

if ! timeout 600 verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module link_tb_top -Mdir "$out/obj" -o tb_link \
        "$root/tests/link/link_tb_top.v" "$rtl"/*.v "$root/rtl/io/reset_fanout.v" "$root/tests/link/tb_link.cpp" \
        > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    echo "link: $pass passed, $((fail + 1)) failed"
    exit 1
fi

# crossing FIFO on its own
if [ "${1:-}" = "bad" ]; then fifo_arg=+bad; else fifo_arg=; fi
if iverilog -g2005 -Wall -Wno-timescale -o "$out/fifo_tb" "$root/tests/link/fifo_tb.v" \
        "$rtl/link_cdc_fifo.v" "$rtl/link_sync.v" > "$out/fifo.log" 2>&1 \
        && timeout 300 vvp -n "$out/fifo_tb" $fifo_arg >> "$out/fifo.log" 2>&1 \
        && grep -q "^fifo: PASS$" "$out/fifo.log"; then
    pass=$((pass + 1))
else
    fail=$((fail + 1))
fi
grep -v "finish called" "$out/fifo.log"

# input slice on its own: no beat lost or repeated under back-pressure
if iverilog -g2005 -Wall -Wno-timescale -o "$out/slice_tb" "$root/tests/link/slice_tb.v" \
        "$rtl/link_slice.v" > "$out/slice.log" 2>&1 \
        && timeout 300 vvp -n "$out/slice_tb" >> "$out/slice.log" 2>&1 \
        && grep -q "^slice: PASS$" "$out/slice.log"; then
    pass=$((pass + 1))
else
    fail=$((fail + 1))
fi
grep -v "finish called" "$out/slice.log"

# bad-block window: eight bad blocks in a row at each of the 256 phases after
# lock must take the lock away, and seven (+seven) must not
if timeout 600 verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module window_tb \
        -Mdir "$out/window" -o window_tb "$root/tests/link/window_tb.v" "$rtl/link_rx_align.v" \
        > "$out/window.log" 2>&1; then
    for run in "" +seven; do
        if timeout 300 "$out/window/window_tb" $run > "$out/window$run.log" 2>&1 \
                && grep -q "^window: PASS$" "$out/window$run.log"; then
            echo "window$run: PASS"; pass=$((pass + 1))
        else
            grep -E "^(miss|early|window|FAIL)" "$out/window$run.log" | tail -4
            echo "window$run: FAIL"; fail=$((fail + 1))
        fi
    done
else
    tail -20 "$out/window.log"
    echo "window: build FAIL"; fail=$((fail + 1))
fi

# synchronizer inputs of link_tx and link_rx joined as in the core
rm -f "$out/sync_inputs.json" "$out/sync_inputs.out"
if yosys -q -l "$out/sync_inputs.log" -p "read_verilog $root/tests/link/link_tb_top.v $rtl/*.v \
            $root/rtl/io/reset_fanout.v; hierarchy -top link_tb_top; proc; flatten; opt_clean; \
            write_json $out/sync_inputs.json" > /dev/null 2>&1 \
        && python3 "$root/tests/link/sync_inputs.py" "$out/sync_inputs.json" > "$out/sync_inputs.out" 2>&1 \
        && tail -1 "$out/sync_inputs.out" | grep -q "^sync_inputs: PASS$"; then
    pass=$((pass + 1))
else
    [ -f "$out/sync_inputs.out" ] || { tail -5 "$out/sync_inputs.log"; echo "sync_inputs: FAIL"; }
    fail=$((fail + 1))
fi
[ -f "$out/sync_inputs.out" ] && cat "$out/sync_inputs.out"

if [ "${1:-}" = "bad" ]; then
    scenarios="traffic writeback"
    mode=bad
else
    scenarios="train traffic up_damage down_damage replay_full priority exhaust warm warm_order cold cold_number cold_stale cut writeback init_follow reset_tx reset_rx reset_core reset_core_cold lock_errors lock_align txf_credit up_rate"
    mode=good
fi

# A scenario in the known-miss list that fails is reported as XFAIL with its
# cause and not counted; one that passes while listed fails, so the list
# follows the RTL.
misses=$root/tests/link/known_misses.txt
[ -f "$misses" ] || { echo "link: known-miss list $misses missing"; fail=$((fail + 1)); }
for s in $scenarios; do
    why=$(grep -E "^$s:" "$misses" 2>/dev/null | head -1 | sed "s/^$s: *//")
    if timeout 600 "$out/obj/tb_link" "$s" "$mode" > "$out/$s.log" 2>&1 \
            && tail -1 "$out/$s.log" | grep -q "^$s: PASS$"; then
        if [ -n "$why" ] && [ "$mode" = good ]; then
            echo "XPASS $s: passes, but it is listed as a known miss"; fail=$((fail + 1))
        else
            pass=$((pass + 1))
        fi
    elif [ -n "$why" ] && [ "$mode" = good ]; then
        echo "XFAIL $s: $why"
    else
        fail=$((fail + 1))
    fi
    cat "$out/$s.log"
done

echo "link: $pass passed, $fail failed"
[ "$fail" -eq 0 ]
