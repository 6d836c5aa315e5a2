#!/bin/sh
# Lint, build and run the port unit testbenches.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PORT_BUILD:-$root/build/port}
mkdir -p "$out"
passed=0
failed=0

rx_sources="../io/reset_fanout.v port_rx.v port_rx_mac.v port_rx_parser.v port_rx_writer.v port_rx_reader.v port_ram.v port_sync.v port_gray_decode.v port_crc32.v"
tx_sources="../io/reset_fanout.v port_tx.v port_ram.v port_sync.v port_gray_decode.v port_crc32.v"

check() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
        echo "$2: pass"
    else
        failed=$((failed + 1))
        echo "$2: FAIL"
    fi
}

cd "$root/rtl/port" || exit 1

verilator --lint-only -Wall --top-module port_rx $rx_sources > "$out/lint_rx.log" 2>&1
check $? "lint port_rx"

if [ -f port_tx.v ]; then
    verilator --lint-only -Wall --top-module port_tx $tx_sources > "$out/lint_tx.log" 2>&1
    check $? "lint port_tx"
fi

run_bench() {
    top=$1
    sources=$2
    bench=$3
    rm -rf "$out/obj_$top"
    if ! timeout 900 verilator --cc --exe --build -j 2 --trace -O2 -Wno-fatal \
            --top-module "$top" --Mdir "$out/obj_$top" \
            $sources "$root/tests/port/$bench" > "$out/build_$top.log" 2>&1; then
        check 1 "build $top"
        return
    fi
    timeout 1200 "$out/obj_$top/V$top" > "$out/run_$top.log" 2>&1
    status=$?
    cat "$out/run_$top.log"
    count_pass=$(grep -c ' PASS ' "$out/run_$top.log")
    count_fail=$(grep -c ' FAIL ' "$out/run_$top.log")
    passed=$((passed + count_pass))
    failed=$((failed + count_fail))
    if [ "$status" -ne 0 ] && [ "$count_fail" -eq 0 ]; then
        check 1 "run $top (exit $status)"
    fi
    if [ "$count_pass" -eq 0 ] && [ "$count_fail" -eq 0 ]; then
        check 1 "run $top (no results)"
    fi
}

run_bench port_rx "$rx_sources" tb_port_rx.cpp
if [ -f "$root/tests/port/tb_port_tx.cpp" ]; then
    run_bench port_tx "$tx_sources" tb_port_tx.cpp
fi

echo "port: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
