#!/bin/bash
# Full-size rate runs of the top level through its pins, outside CI. Each run
# must print PASS; a listed miss, a crash or a time-out fails here.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export BUILD=${BUILD:-$root/build}
runs=${RATE_RUNS:-hits_line_rate line_rate fetch_latency_8us dirty_victims table_updates}
mkdir -p "$BUILD/rates"
summary=$BUILD/rates/summary.txt

echo "rates: commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl tb tests || echo ' with local changes'), $(date -u '+%Y-%m-%d %H:%M') UTC" > "$summary"
JOBS=2 TB_WALL=${TB_WALL:-1800} tests/top/run.sh --long $runs > "$BUILD/rates/run.out" 2>&1
cat "$BUILD/rates/run.out" >> "$summary"

# Figures of each run, then its verdict
failed=0
for name in $runs; do
    log=$BUILD/tb/runs/$name.log
    echo "== $name" >> "$summary"
    grep -E "^$name: (rates|met:|no frame|occupancy|counts|preload|.* simulated in)" "$log" >> "$summary" 2>/dev/null
    grep -E "^(FAIL|PASS) " "$log.out" >> "$summary" 2>/dev/null
    if ! grep -q "^PASS $name\$" "$BUILD/rates/run.out"; then
        failed=$((failed + 1))
        echo "missed: $name" >> "$summary"
    fi
done
echo "rates: $failed of $(echo $runs | wc -w) runs missed" >> "$summary"
cat "$summary"
[ $failed -eq 0 ]
