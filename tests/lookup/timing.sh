#!/bin/bash
# Stand-alone synthesis and place and route of lookup_engine at the unit
# targets (core 120 MHz, SRAM 167 MHz). Not part of CI: takes about 15 minutes.
# SEED picks the placer seed (default 1).
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${SEED:-1}
out=${BUILD:-$root/build}/lookup/timing_seed$seed
mkdir -p "$out"
rtl=$root/rtl/lookup

yosys -q -l "$out/yosys.log" -p "
    read_verilog $rtl/lookup_hash.v $rtl/lookup_async_fifo.v $rtl/sram_ctrl.v
    read_verilog $rtl/lookup_update.v $rtl/lookup_snapshot.v $rtl/lookup_engine.v $root/rtl/io/reset_fanout.v
    synth_ecp5 -top lookup_engine -json $out/lookup_engine.json
    tee -o $out/utilisation.txt stat" > "$out/yosys.out" 2>&1

cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk", 120)
ctx.addClock("clk_sram", 167)
PY

status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/lookup_engine.json" --pre-pack "$out/clocks.py" \
    --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

grep -E 'LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|MULT18X18D' "$out/utilisation.txt" | tail -5
grep -E 'Max frequency for clock' "$out/nextpnr.log" | tail -2
exit $status
