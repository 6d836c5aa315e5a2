#!/bin/sh
# Synthesize the whole design for the LFE5U-85F.
# usage: flow/synth.sh OUTDIR [TOP]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?output folder}
top=${2:-huningue_toe}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Sources are read by paths relative to the checkout. nextpnr places the same
# netlist differently when only the file paths in its src attributes differ,
# so an absolute path would tie a seed's result to one folder.
cd "$root"
files=$(flow/rtl_files.sh . | tr "\n" " ")

TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
read_verilog -DSYNTHESIS $files
synth_ecp5 -top $top -nowidelut -json $out/$top.json
tee -o $out/utilisation.txt stat
"
grep -Eq '[0-9]+ +cells$' "$out/utilisation.txt"

# The design uses no multipliers: a stray one from index arithmetic fails here.
if grep -Eq '(MULT18X18D|ALU54B)$' "$out/utilisation.txt"; then
    echo "synth: the netlist holds a multiplier block" >&2
    exit 1
fi

# A latch is never intended: an inferred one fails here, named from the log.
if grep -E '^Warning: Latch inferred|^Latch inferred' "$out/yosys.log" >&2 \
        || grep -Eiq 'DLATCH|LATCH' "$out/utilisation.txt"; then
    echo "synth: a latch was inferred" >&2
    exit 1
fi
