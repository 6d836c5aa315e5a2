#!/bin/bash
# Lints tx_path and runs its testbench in Verilator and Icarus, with port_tx as the sink.
# Last line: "txpath: N passed, N failed". RTL may point at another copy of rtl/txpath.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/txpath
mkdir -p "$out"
rtl=${RTL:-$root/rtl/txpath}
port="$root/rtl/port"
sources="$root/rtl/io/reset_fanout.v $rtl/tx_path.v $rtl/tx_done_map.v $rtl/tx_ack_queue.v $rtl/tx_ack_builder.v $rtl/tx_host_frame.v
         $rtl/tx_port_account.v $port/port_tx.v $port/port_ram.v $port/port_sync.v $port/port_gray_decode.v
         $port/port_crc32.v $root/tests/txpath/tb_tx_path.v"
passed=0
failed=0

for tool in verilator iverilog vvp; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool not found"
        echo "txpath: $passed passed, $((failed + 1)) failed"
        exit 1
    fi
done

if verilator --lint-only -Wall --top-module tx_path $rtl/*.v "$root/rtl/io/reset_fanout.v" > "$out/lint.log" 2>&1; then
    echo "PASS lint"; passed=$((passed + 1))
else
    echo "FAIL lint"; failed=$((failed + 1)); cat "$out/lint.log"
fi

# collect one simulator's results; a run without its summary line fails
collect() {
    name=$1
    status=$2
    log=$3
    grep -E '^(PASS|FAIL) ' "$log" | sed "s/^\(PASS\|FAIL\) /\1 $name: /"
    summary=$(grep -E '^txpath: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
        echo "FAIL $name: simulation ended without a summary (status $status)"
        tail -5 "$log"
        failed=$((failed + 1))
        return
    fi
    p=$(echo "$summary" | sed -E 's/txpath: ([0-9]+) passed, ([0-9]+) failed/\1/')
    f=$(echo "$summary" | sed -E 's/txpath: ([0-9]+) passed, ([0-9]+) failed/\2/')
    passed=$((passed + p))
    failed=$((failed + f))
    grep '^tb: ' "$log" | head -20
}

rm -rf "$out/verilator"
if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tx_path \
        --Mdir "$out/verilator" -o sim $sources > "$out/verilator.build.log" 2>&1; then
    timeout 240 "$out/verilator/sim" > "$out/verilator.log" 2>&1
    collect verilator $? "$out/verilator.log"
else
    echo "FAIL verilator: build (see $out/verilator.build.log)"
    failed=$((failed + 1))
fi

if iverilog -g2005 -s tb_tx_path -o "$out/icarus.vvp" $sources > "$out/icarus.build.log" 2>&1; then
    timeout 300 vvp -n "$out/icarus.vvp" > "$out/icarus.log" 2>&1
    collect icarus $? "$out/icarus.log"
else
    echo "FAIL icarus: build (see $out/icarus.build.log)"
    failed=$((failed + 1))
fi

echo "txpath: $passed passed, $failed failed"
[ $failed -eq 0 ]
