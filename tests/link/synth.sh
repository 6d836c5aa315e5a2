#!/bin/sh
# Out-of-context synthesis and place and route of link_tx and link_rx
# Usage: tests/link/synth.sh [seed]   (results in $BUILD/link/pnr/seed<seed>, BUILD defaults to build)
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
out="${BUILD:-$root/build}/link/pnr/seed$seed"
mkdir -p "$out"

for unit in ${UNITS:-link_tx link_rx}; do
    yosys -q -l "$out/$unit.yosys.log" \
        -p "read_verilog $root/rtl/link/*.v $root/rtl/io/reset_fanout.v; synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -o $out/$unit.stat stat" > /dev/null
    # a missed clock target makes nextpnr exit non-zero; the figures are still reported
    status=0
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
        --json "$out/$unit.json" --pre-pack "$root/tests/link/clocks.py" \
        --report "$out/$unit.report.json" --log "$out/$unit.pnr.log" > /dev/null 2>&1 || status=$?
    if ! grep -q "Max frequency for clock" "$out/$unit.pnr.log"; then
        echo "$unit: nextpnr exit $status, no timing report"
        exit 1
    fi
    echo "$unit: nextpnr exit $status"
    grep -E "Max frequency for clock" "$out/$unit.pnr.log" | tail -2
    grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_RAMW" "$out/$unit.pnr.log" | head -4
    grep -E "^ +[0-9]+ +.*(LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4)$|(LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4) +[0-9]+$" "$out/$unit.stat" || true
done
