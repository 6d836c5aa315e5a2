#!/bin/bash
# Release runs from a clean build folder: place and route on four seeds, the
# protocol models, the long Verilator runs, line coverage, the gate-level
# smoke test, the four-state reset check and packing.
# usage: flow/full.sh | flow/full.sh --judge-pnr DIR   Last line: "N passed, N failed".
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export BUILD=${BUILD:-$root/build}
export SEEDS=${SEEDS:-5 1 10 3}
export COMMITTED_SEED=${COMMITTED_SEED:-5}
passed=0
failed=0
result() {
    if [ "$1" = pass ]; then passed=$((passed + 1)); echo "PASS $2"
    else failed=$((failed + 1)); echo "FAIL $2"; fi
}

# Place and route: the committed seed and at least one other must meet every
# clock with no hold violation, and every seed must be judged. Each run is
# judged again here, in a fresh process, from its report and log.
judge_pnr() {
    local dir=$1 seed others=0 committed=0 reported=0 count=0
    mkdir -p "$dir"
    for seed in $SEEDS; do
        count=$((count + 1))
        flow/check_timing.py "$dir/seed$seed" --summary "$dir/seed$seed/summary.md" > "$dir/seed$seed.judged" 2>&1
        local status=$?
        # a seed stopped for diverging is reported as not routed
        if { grep -q '^check_timing: ' "$dir/seed$seed.judged" && grep -q '^| Clock |' "$dir/seed$seed/summary.md"; } \
                || grep -q '^Did not route: router stopped' "$dir/seed$seed/summary.md" 2>/dev/null; then
            reported=$((reported + 1))
        fi
        if [ $status -eq 0 ]; then
            echo "  seed $seed: every clock met, $(grep 'hold check' "$dir/seed$seed.judged" | sed 's/^- //')"
            [ "$seed" = "$COMMITTED_SEED" ] && committed=1 || others=$((others + 1))
        else
            echo "  seed $seed: $(grep -E '^FAIL' "$dir/seed$seed.judged" | head -4 | sed 's/^FAIL //' | paste -sd ';' -)"
        fi
    done
    case " $SEEDS " in
        *" $COMMITTED_SEED "*) ;;
        *) result fail "place and route: committed seed $COMMITTED_SEED is not among the seeds ($SEEDS)"; return ;;
    esac
    if [ $count -ge 4 ] && [ $reported -eq $count ]; then result pass "place and route: all $count seeds reported"
    else result fail "place and route: $reported of $count seeds reported (four needed)"; fi
    [ $committed = 1 ] && result pass "place and route: committed seed $COMMITTED_SEED meets every clock and hold" \
        || result fail "place and route: committed seed $COMMITTED_SEED misses timing or hold"
    [ $others -ge 1 ] && result pass "place and route: $others other seed(s) meet every clock and hold" \
        || result fail "place and route: no other seed meets every clock and hold"
}

if [ "${1:-}" = --judge-pnr ]; then
    judge_pnr "${2:?folder of seed runs}"
    echo "$passed passed, $failed failed"
    [ $failed -eq 0 ]
    exit
fi

# Runs one make target under a time limit; the output goes to the log folder
step() {
    local name=$1 limit=$2
    shift 2
    local start=$(date +%s)
    timeout "$limit" make --no-print-directory "$@" > "$log/$name.out" 2>&1
    local status=$?
    echo "  $name: exit status $status after $(( $(date +%s) - start )) s" >> "$log/times.txt"
    return $status
}

# Clean checkout and build folder
case $BUILD in
    "" | / | "$root") echo "full: refusing to clean BUILD=$BUILD"; exit 2 ;;
esac
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
changes=$(git status --porcelain 2>/dev/null)
rm -rf "$BUILD"/*
log=$BUILD/full
mkdir -p "$log"
echo "commit $commit, seeds $SEEDS (committed $COMMITTED_SEED), $(date -u '+%Y-%m-%d %H:%M UTC')" | tee "$log/times.txt"
if [ -z "$changes" ] && [ "$commit" != unknown ]; then result pass "clean checkout of $commit"
else result fail "the checkout has uncommitted changes, so no figure names a commit"; echo "$changes" | head -10 | sed 's/^/  /'; fi

# Flow settings: no relaxed timing and no unconstrained port in any nextpnr call
if flow/check_flow.py > "$log/check_flow.out" 2>&1; then result pass "flow settings ($(tail -1 "$log/check_flow.out"))"
else result fail "flow settings"; sed 's/^/  /' "$log/check_flow.out"; fi

# Synthesis and packing
if step synth 3h synth; then result pass "synthesis"
else result fail "synthesis (see $log/synth.out)"; tail -5 "$log/synth.out" | sed 's/^/  /'; fi
if step pack 1h pack && grep -q 'Device utilisation' "$BUILD/pack/nextpnr-pack.log"; then result pass "packing"
else result fail "packing (see $log/pack.out)"; fi

# Place and route on every seed, then the committed seed's bitstream
step pnr 12h pnr
judge_pnr "$BUILD/pnr"
bitstream=$BUILD/pnr/seed$COMMITTED_SEED/design.bit
if [ -s "$bitstream" ]; then result pass "bitstream of seed $COMMITTED_SEED ($(stat -c %s "$bitstream") bytes)"
else result fail "no bitstream for seed $COMMITTED_SEED"; fi

# Protocol models
if step model 4h model; then result pass "protocol models"
else result fail "protocol models (see $log/model.out)"; tail -5 "$log/model.out" | sed 's/^/  /'; fi

# Long Verilator runs at the stated rates
if ! grep -q '^rates:' Makefile; then
    result fail "long runs: the Makefile has no rates target"
elif step rates 24h rates && ! tail -1 "$log/rates.out" | grep -Eq '[1-9][0-9]* failed$'; then
    result pass "long runs ($(tail -1 "$log/rates.out"))"
else
    result fail "long runs (see $log/rates.out)"; tail -5 "$log/rates.out" | sed 's/^/  /'
fi

# Line coverage of rtl/
if step coverage 6h coverage && grep -q '^Total: ' "$BUILD/coverage/coverage.md" \
        && grep -q '^| Unit |' "$BUILD/coverage/coverage.md"; then
    result pass "line coverage ($(grep '^Total: ' "$BUILD/coverage/coverage.md"))"
else
    result fail "line coverage (see $log/coverage.out)"
    grep -hE '^(Total: |FAIL )' "$BUILD/coverage/coverage.md" "$log/coverage.out" 2>/dev/null | sed 's/^/  /'
fi
grep -E '^\| rtl/[a-z]+ \|' "$BUILD/coverage/coverage.md" 2>/dev/null | sed 's/^/  /'

# Smoke test on the synthesized netlist
if step gatesim 8h gatesim && tail -1 "$log/gatesim.out" | grep -Eq "^gatesim: [0-9]+ passed, 0 failed$"; then
    result pass "gate-level smoke test ($(grep -E '^(build|run): ' "$log/gatesim.out" | paste -sd ';' -))"
else
    result fail "gate-level smoke test (see $log/gatesim.out)"; grep -E '^(FAIL|build|run)' "$log/gatesim.out" | sed 's/^/  /'
fi

# Four-state reset check
if step reset4state 2h reset4state && tail -1 "$log/reset4state.out" | grep -Eq '^reset4state: [0-9]+ passed, 0 failed$'; then
    result pass "four-state reset check ($(tail -1 "$log/reset4state.out"))"
else
    result fail "four-state reset check (see $log/reset4state.out)"; grep -E '^FAIL' "$log/reset4state.out" | sed 's/^/  /'
fi

cat "$log/times.txt"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
