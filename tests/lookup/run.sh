#!/bin/bash
# Builds and runs the lookup testbench in Verilator: a reduced table filled to
# failure with resets in displacement steps, then the full-size table.
# Last line: "lookup: N passed, N failed". Any extra argument is passed on
# to the simulations (for example +plant_fault).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/lookup
mkdir -p "$out"
rtl="$root/rtl/lookup"
sources="$root/rtl/io/reset_fanout.v $rtl/lookup_hash.v $rtl/lookup_async_fifo.v $rtl/sram_ctrl.v $rtl/lookup_update.v
         $rtl/lookup_snapshot.v $rtl/lookup_engine.v $root/tests/lookup/sram_model.v $root/tests/lookup/tb_lookup.v"
passed=0
failed=0

if ! command -v verilator > /dev/null; then
    echo "FAIL verilator not found"
    echo "lookup: 0 passed, 1 failed"
    exit 1
fi

# lint of the unit alone
if verilator --lint-only -Wall --top-module lookup_engine $rtl/*.v "$root/rtl/io/reset_fanout.v" > "$out/lint.log" 2>&1; then
    echo "PASS lint"; passed=$((passed + 1))
else
    echo "FAIL lint"; failed=$((failed + 1)); cat "$out/lint.log"
fi

run() {
    name=$1; shift
    dir=$out/$name
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            --top-module tb_lookup "$@" --Mdir "$dir" -o sim $sources > "$out/$name.build.log" 2>&1; then
        echo "FAIL $name: build (see $out/$name.build.log)"
        failed=$((failed + 1))
        return
    fi
    timeout 300 "$dir/sim" $plusargs > "$out/$name.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) ' "$out/$name.log" | sed "s/^\(PASS\|FAIL\) /\1 $name: /"
    summary=$(grep -E '^lookup: [0-9]+ passed, [0-9]+ failed$' "$out/$name.log" | tail -1)
    if [ $status -ne 0 ] || [ -z "$summary" ]; then
        echo "FAIL $name: simulation ended without a summary (status $status)"
        tail -5 "$out/$name.log"
        failed=$((failed + 1))
        return
    fi
    p=$(echo "$summary" | sed -E 's/lookup: ([0-9]+) passed, ([0-9]+) failed/\1/')
    f=$(echo "$summary" | sed -E 's/lookup: ([0-9]+) passed, ([0-9]+) failed/\2/')
    passed=$((passed + p))
    failed=$((failed + f))
    grep '^tb: ' "$out/$name.log" | head -20
}

plusargs="$*"
run reduced -GBUCKET_BITS=9
run full_size -GBUCKET_BITS=14 -GFULL_SIZE=1

echo "lookup: $passed passed, $failed failed"
[ $failed -eq 0 ]
