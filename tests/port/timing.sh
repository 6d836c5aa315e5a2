#!/bin/sh
# Synthesize one port unit alone and place and route it out of context.
# Usage: tests/port/timing.sh port_rx|port_tx [seed]
set -eu
top=${1:-port_rx}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PORT_BUILD:-$root/build/port}
mkdir -p "$out"
cd "$root/rtl/port"

case "$top" in
    port_rx) sources="port_rx.v port_rx_mac.v port_rx_parser.v port_rx_writer.v port_rx_reader.v port_ram.v port_sync.v port_gray_decode.v port_crc32.v ../io/reset_fanout.v" ;;
    port_tx) sources="port_tx.v port_ram.v port_sync.v port_gray_decode.v port_crc32.v ../io/reset_fanout.v" ;;
    *) echo "unknown unit $top" >&2; exit 2 ;;
esac

timeout 1200 yosys -q -l "$out/synth_$top.log" \
    -p "read_verilog $sources; synth_ecp5 -top $top -json $out/$top.json; stat"

timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$out/$top.json" --pre-pack "$root/tests/port/clocks_${top#port_}.py" \
    --placer static --seed "$seed" --threads 2 \
    --report "$out/pnr_$top.json" --log "$out/pnr_$top.log" > /dev/null 2>&1

# nextpnr puts a tab before each utilisation line, and only the synthesis log has LUT4
grep -E "Max frequency for clock|Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD):" "$out/pnr_$top.log" | tail -7
grep -E "^ +[0-9]+ +LUT4$" "$out/synth_$top.log" | tail -1
