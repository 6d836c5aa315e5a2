#!/bin/sh
# Synthesizes tx_path alone and places and routes it out of context, results in build/txpath/pnr-<seed>.
# Usage: tests/txpath/timing.sh [seed]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out=${BUILD:-$root/build}/txpath/pnr-$seed
mkdir -p "$out"

timeout 1200 yosys -q -l "$out/synth.log" \
    -p "read_verilog $root/rtl/txpath/*.v $root/rtl/io/reset_fanout.v; synth_ecp5 -nowidelut -top tx_path -json $out/tx_path.json; stat" > /dev/null
grep -E "^ +[0-9]+ +(LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4|TRELLIS_FF)$" "$out/synth.log"

# the port_tx side leaves flip-flops, and the levels behind what comes back
python3 "$root/tests/txpath/levels.py" "$out/tx_path.json" tx_path \
    --registered fr_valid fr_data fr_last fr_bytes --input fr_ready port_frames_sent port_frames_aborted port_reset

# a missed target makes nextpnr exit non-zero, and the figures are still in the log
status=0
timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --seed "$seed" --threads 2 --json "$out/tx_path.json" --pre-pack "$root/tests/txpath/clocks.py" \
    --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1 || status=$?
echo "nextpnr exit $status"
grep -E "Max frequency for clock" "$out/pnr.log" | tail -1
grep -E "Info: +(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD):" "$out/pnr.log" | head -4
exit $status
