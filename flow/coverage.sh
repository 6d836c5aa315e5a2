#!/bin/sh
# Line coverage of rtl/ by the top-level testbench on the CI scenarios.
# Last line: "coverage: N passed, N failed".
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${BUILD:-$root/build}/coverage
rm -rf "$out"
mkdir -p "$out"

# The testbench builds into $out/tb with line coverage and writes one file
# per scenario. Coverage makes the runs slower, so the wall limit is raised.
start=$(date +%s)
BUILD=$out TB_VERILATOR_FLAGS=--coverage-line TB_WALL=${TB_WALL:-1800} JOBS=${JOBS:-2} \
    tests/top/run.sh > "$out/top.out" 2>&1
echo "scenarios with coverage: $(tail -1 "$out/top.out"), $(( $(date +%s) - start )) s"
grep -E '^(FAIL|XFAIL|XPASS) ' "$out/top.out" | sed 's/^/  /'

if ! ls "$out"/tb/runs/*.dat > /dev/null 2>&1; then
    echo "FAIL no coverage data in $out/tb/runs"
    echo "coverage: 0 passed, 1 failed"
    exit 1
fi
if ! verilator_coverage --write "$out/merged.dat" --write-info "$out/merged.info" "$out"/tb/runs/*.dat \
        > "$out/merge.log" 2>&1; then
    cat "$out/merge.log"
    echo "FAIL verilator_coverage could not merge the runs"
    echo "coverage: 0 passed, 1 failed"
    exit 1
fi

flow/coverage_report.py "$out/merged.info" --root "$root" --target 90 --report "$out/coverage.md" \
    --runs "$(ls "$out"/tb/runs/*.dat | wc -l)" --commit "$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
