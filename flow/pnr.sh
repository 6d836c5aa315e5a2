#!/bin/sh
# Place and route the synthesized design on one seed, then pack the bitstream.
# usage: flow/pnr.sh JSON OUTDIR SEED
# FLOORPLAN_REGIONS (all, none or a list) picks the regions of
# constraints/floorplan.py; by default only the ports' block RAMs are placed by region.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
json=${1:?netlist}
out=${2:?output folder}
seed=${3:?seed}
mkdir -p "$out"
export FLOORPLAN_REGIONS=${FLOORPLAN_REGIONS:-port_ram}

# router2 raises its present-congestion weight by 2 each iteration by
# default. On this design the detours that weight forces grow the overuse
# again after iteration 20 to 40, so the weight rises by 0.5 instead
# (runs/pnr-10). nextpnr takes the setting only from the netlist.
python3 - "$json" "$out/netlist.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for module in design["modules"].values():
    if module.get("attributes", {}).get("top"):
        module.setdefault("settings", {})["router2/currCongWeightMult"] = "0.500000"
json.dump(design, open(sys.argv[2], "w"))
PY

# router2 has no iteration limit, and a seed whose overuse grows again runs
# on for many hours. Such a run is stopped and fails: once the overused-wire
# count has not reached a new low for 30 iterations and stands at more than
# twice its low and 50 above it, or at iteration 400. The three seeds of
# runs/pnr-10 that routed finished at iterations 145 to 162, none of them
# past these limits; the diverging ones passed them by iteration 60 to 130.
rm -f "$out/stopped" "$out/report.json" "$out/design.config" "$out/design.bit"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$out/netlist.json" --lpf "$root/constraints/huningue_toe.lpf" \
    --pre-place "$root/constraints/floorplan.py" \
    --placer static --router router2 --seed "$seed" \
    --report "$out/report.json" --placed-svg "$out/placed.svg" \
    --textcfg "$out/design.config" --log "$out/nextpnr.log" &
pid=$!
while kill -0 "$pid" 2>/dev/null; do
    sleep 20
    verdict=$(awk -f "$root/flow/router_diverging.awk" "$out/nextpnr.log" 2>/dev/null)
    if [ -n "$verdict" ]; then
        echo "router stopped, diverging: $verdict" | tee "$out/stopped" >&2
        kill "$pid" 2>/dev/null || true
        break
    fi
done
status=0
wait "$pid" || status=$?
rm -f "$out/netlist.json"
if [ -f "$out/stopped" ]; then
    exit 3
fi
# nextpnr exits non-zero when a clock misses; flow/check_timing.py judges the
# report, so the routed configuration is packed all the same.
if [ ! -s "$out/design.config" ]; then
    [ "$status" -ne 0 ] && exit "$status"
    exit 1
fi
ecppack --compress "$out/design.config" "$out/design.bit"
exit "$status"
