#!/bin/sh
# Out-of-context synthesis, placement and routing of ctx_unit at 120 MHz
# Usage: timing.sh [seed ...]; several seeds are placed and routed side by side
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CTX_BUILD:-$root/build/ctxfix/timing}
mkdir -p "$build"
rtl=${CTX_RTL:-$root/rtl/ctx}
sources="$(echo "$rtl"/*.v) $root/rtl/core/tcp_rx_update.v $root/rtl/io/reset_fanout.v"
seeds=${*:-1}
threads=${CTX_THREADS:-1}

timeout 1800 yosys -q -l "$build/ctx_unit.yosys.log" \
    -p "read_verilog $sources; synth_ecp5 -nowidelut -top ctx_unit -json $build/ctx_unit.json; stat" \
    >/dev/null 2>&1 || { echo "ctx_unit: synthesis failed"; exit 1; }

# nextpnr exits non-zero on a missed clock, so its report decides
for seed in $seeds; do
    rm -f "$build/ctx_unit.$seed.report.json"
    timeout 3600 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --seed "$seed" --threads "$threads" --json "$build/ctx_unit.json" \
        --pre-pack "$root/tests/ctx/clock120.py" \
        --report "$build/ctx_unit.$seed.report.json" -l "$build/ctx_unit.$seed.nextpnr.log" >/dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
    [ -s "$build/ctx_unit.$seed.report.json" ] || { echo "ctx_unit: place and route failed (seed $seed)"; status=1; continue; }
    python3 - "$build/ctx_unit" "$seed" <<'PY' || status=1
import json, re, sys
base, seed = sys.argv[1], sys.argv[2]
report = json.load(open("%s.%s.report.json" % (base, seed)))
fmax = report["fmax"]["clk"]["achieved"]
used = report["utilization"]
stat = open(base + ".yosys.log").read().split("Printing statistics")[-1]
def cells(kind):
    found = re.findall(r"^\s+(\d+)\s+.*\b" + kind + r"\b", stat, re.M)
    return int(found[0]) if found else 0
print("| seed | Fmax (MHz) | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR |")
print("|---|---|---|---|---|---|---|")
print("| %s | %.1f | %d | %d | %d | %d | %d |" % (
    seed, fmax, cells("LUT4"), cells("CCU2C"), used["TRELLIS_COMB"]["used"],
    used["TRELLIS_FF"]["used"], used.get("DP16KD", {"used": 0})["used"]))
sys.exit(0 if fmax >= 120.0 else 1)
PY
done
exit $status
