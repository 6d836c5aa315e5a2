#!/bin/sh
# Place and route the synthesized design on one seed, then pack the bitstream.
# usage: flow/pnr.sh JSON OUTDIR SEED
# FLOORPLAN_REGIONS (all, none or a list) picks the regions of constraints/floorplan.py.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
json=${1:?netlist}
out=${2:?output folder}
seed=${3:?seed}
mkdir -p "$out"
export FLOORPLAN_REGIONS=${FLOORPLAN_REGIONS:-none}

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

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$out/netlist.json" --lpf "$root/constraints/huningue_toe.lpf" \
    --pre-place "$root/constraints/floorplan.py" \
    --placer static --router router2 --seed "$seed" \
    --report "$out/report.json" --placed-svg "$out/placed.svg" \
    --textcfg "$out/design.config" --log "$out/nextpnr.log"
rm -f "$out/netlist.json"
ecppack --compress "$out/design.config" "$out/design.bit"
