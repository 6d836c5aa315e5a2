#!/bin/sh
# Out-of-context synthesis, placement and routing of each core unit at 120 MHz
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl/core
build=$root/build/core/timing
mkdir -p "$build"
status=0
only="$*"

unit() {
    name=$1; top=$2; parameters=$3; shift 3
    # Arguments, when given, pick the units to run
    if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then return; fi
    timeout 900 yosys -q -l "$build/$name.yosys.log" \
        -p "read_verilog $*; $parameters synth_ecp5 -top $top -json $build/$name.json; stat" \
        >/dev/null 2>&1 || { echo "$name: synthesis failed"; status=1; return; }
    # nextpnr exits non-zero on a missed clock, so its report decides
    rm -f "$build/$name.report.json"
    timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --threads 2 --seed "${SEED:-1}" --json "$build/$name.json" --pre-pack "$root/tests/core/clock120.py" \
        --report "$build/$name.report.json" -l "$build/$name.nextpnr.log" >/dev/null 2>&1
    [ -s "$build/$name.report.json" ] || { echo "$name: place and route failed"; status=1; return; }
    python3 - "$build/$name" "$name" <<'PY' || status=1
import json, re, sys
base, name = sys.argv[1], sys.argv[2]
report = json.load(open(base + ".report.json"))
fmax = report["fmax"]["clk"]["achieved"]
used = report["utilization"]
stat = open(base + ".yosys.log").read().split("Printing statistics")[-1]
def cells(kind):
    found = re.findall(r"^\s+(\d+)\s+.*\b" + kind + r"\b", stat, re.M)
    return int(found[0]) if found else 0
print("| %s | %.1f | %d | %d | %d | %d | %d |" % (
    name, fmax, cells("LUT4"), cells("CCU2C"), used["TRELLIS_COMB"]["used"],
    used["TRELLIS_FF"]["used"], used.get("DP16KD", {"used": 0})["used"]))
sys.exit(0 if fmax >= 120.0 else 1)
PY
}

echo "| unit | Fmax (MHz) | LUT4 | CCU2C | TRELLIS_COMB | FF | EBR |"
echo "|---|---|---|---|---|---|---|"
unit frame_mover frame_mover "" "$rtl/frame_mover.v $rtl/replay_sender.v $rtl/byte_aligner.v $root/rtl/io/reset_fanout.v"
unit regs_stats regs_stats "" "$rtl/regs_stats.v $root/rtl/io/reset_fanout.v"
unit ingress_arb ingress_arb "" "$rtl/ingress_arb.v"
unit queue_credits queue_credits "" "$rtl/queue_credits.v"
unit tcp_rx_update_2 timing_tcp_rx_update "chparam -set LATENCY 2 timing_tcp_rx_update;" "$root/tests/core/timing_tcp_rx_update.v $rtl/tcp_rx_update.v"
unit tcp_rx_update_1 timing_tcp_rx_update "chparam -set LATENCY 1 timing_tcp_rx_update;" "$root/tests/core/timing_tcp_rx_update.v $rtl/tcp_rx_update.v"
unit up_mux up_mux "" "$rtl/up_mux.v"
unit up_store up_store "" "$rtl/up_store.v"
unit cmd_router cmd_router "" "$rtl/cmd_router.v"
unit table_snapshot table_snapshot "" "$rtl/table_snapshot.v"
unit upstream timing_upstream "" "$root/tests/core/timing_upstream.v $rtl/frame_mover.v $rtl/replay_sender.v $rtl/byte_aligner.v $rtl/up_store.v $rtl/up_mux.v $root/rtl/link/*.v $root/rtl/io/reset_fanout.v"
exit $status
