#!/bin/sh
# Four-state reset check of the top level under Icarus.
# Last line: "reset4state: N passed, N failed".
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build}/reset4state
mkdir -p "$out"
cd "$root"

# RESET4STATE_HARDWARE=1 keeps the hardware clock-monitor window and link
# training dwell, and moves the check later to match.
if [ "${RESET4STATE_HARDWARE:-0}" = 1 ]; then
    parameters="-Ptb_reset4state.MONITOR_WINDOW=2500 -Ptb_reset4state.LINK_TRAIN_FAST=0 -Ptb_reset4state.RESET_DEADLINE_PS=600000000"
else
    parameters=""
fi

if ! iverilog -g2005 -o "$out/tb_reset4state.vvp" -s tb_reset4state $parameters \
        tests/reset4state/tb_reset4state.v $(flow/rtl_files.sh .) sim/ecp5/*.v > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "FAIL build (see $out/build.log)"
    echo "reset4state: 0 passed, 1 failed"
    exit 1
fi

start=$(date +%s)
timeout "${RESET4STATE_WALL:-3600}" vvp -n "$out/tb_reset4state.vvp" > "$out/run.log" 2>&1
status=$?
grep -v '^reset4state: ' "$out/run.log"
echo "wall time $(( $(date +%s) - start )) s"
summary=$(grep -E '^reset4state: [0-9]+ passed, [0-9]+ failed$' "$out/run.log")
if [ $status -ne 0 ] || [ -z "$summary" ]; then
    echo "FAIL run (status $status, see $out/run.log)"
    echo "reset4state: 0 passed, 1 failed"
    exit 1
fi
echo "$summary"
echo "$summary" | grep -q ' 0 failed$'
