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

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json "$json" --lpf "$root/constraints/huningue_toe.lpf" \
    --pre-place "$root/constraints/floorplan.py" \
    --placer static --router router2 --seed "$seed" \
    --report "$out/report.json" --placed-svg "$out/placed.svg" \
    --textcfg "$out/design.config" --log "$out/nextpnr.log"
ecppack --compress "$out/design.config" "$out/design.bit"
