#!/bin/bash
# The project's test command: lint, unit and top-level testbenches, planted
# faults, constraint checks, synthesis of the whole design and packing.
# Every check that cannot run counts as failed. Last line: "N passed, N failed".
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export BUILD=${BUILD:-$root/build}
jobs=${JOBS:-4}
mkdir -p "$BUILD/test"
log=$BUILD/test
rm -f "$log"/*.rc
passed=0
failed=0
result() {
    if [ "$1" = pass ]; then passed=$((passed + 1)); echo "PASS $2"
    else failed=$((failed + 1)); echo "FAIL $2"; fi
}

# Synthesis runs beside the simulations because it is the longest step.
(flow/synth.sh "$BUILD/synth" > "$log/synth.out" 2>&1 && \
 flow/pack.sh "$BUILD/synth/huningue_toe.json" "$BUILD/pack" > "$log/pack.out" 2>&1
 echo $? > "$log/synth.rc") &
synth_pid=$!

# Lint
if flow/lint.sh > "$log/lint.out" 2>&1; then result pass lint
else result fail "lint (see $log/lint.out)"; tail -20 "$log/lint.out"; fi

# Constraint and flow checks
for check in flow/check_constraints.py flow/check_flow.py; do
    if [ ! -x "$check" ]; then result fail "$check is missing"; continue; fi
    if "$check" > "$log/$(basename "$check").out" 2>&1; then result pass "$check"
    else result fail "$check"; tail -20 "$log/$(basename "$check").out"; fi
done

# The rule by which flow/pnr.sh stops a diverging router: it must stop the
# diverged run and let every prefix of the routed one go on.
router_rule() {
    local prefix n stopped
    [ "$(awk -f flow/router_diverging.awk tests/cases/router_diverged_seed4.log)" != "" ] || return 1
    n=$(grep -c 'overused=' tests/cases/router_routed_seed10.log)
    [ "$n" -gt 100 ] || return 1
    for prefix in $(seq 1 "$n"); do
        stopped=$(grep 'overused=' tests/cases/router_routed_seed10.log | head -n "$prefix" | awk -f flow/router_diverging.awk) || return 1
        [ -z "$stopped" ] || return 1
    done
}
if router_rule > "$log/router_rule.out" 2>&1; then result pass "router stop rule (stops the diverged run, not the routed one)"
else result fail "router stop rule"; fi

# Synchronizer inputs in the elaborated design, where a decoded state still
# shows even if synthesis later re-encodes the state machine
if flow/check_crossings.py --elaborate "$BUILD/crossings" > "$log/crossings.out" 2>&1; then
    result pass "synchronizer inputs, elaborated ($(tail -1 "$log/crossings.out"))"
else
    result fail "synchronizer inputs, elaborated"; grep -E '^FAIL' "$log/crossings.out" | head -20
fi

# Unit testbenches and the top-level testbench side by side. Each script
# ends with "<name>: N passed, N failed"; a script that ends otherwise failed.
(timeout 1800 tests/top/run.sh > "$log/top.out" 2>&1; echo $? > "$log/top.rc") &
top_pid=$!
units="io port lookup ctx core link txpath"
for name in $units; do
    script=tests/$name/run.sh
    if [ -x "$script" ]; then
        (timeout 1200 "$script" > "$log/$name.out" 2>&1; echo $? > "$log/$name.rc") &
    fi
done
wait_units() {
    for name in $units; do
        while [ -x "tests/$name/run.sh" ] && [ ! -f "$log/$name.rc" ]; do sleep 2; done
    done
}
judge() {
    name=$1
    script=tests/$name/run.sh
    if [ ! -x "$script" ]; then result fail "$script is missing"; return; fi
    status=$(cat "$log/$name.rc" 2>/dev/null || echo none)
    grep -E '^(PASS|FAIL|XFAIL|XPASS) ' "$log/$name.out" | sed "s/^/  $name: /"
    summary=$(tail -1 "$log/$name.out")
    if [ "$status" = 0 ] && echo "$summary" | grep -Eq "^$name: [0-9]+ passed, 0 failed$"; then
        result pass "$name testbench ($summary)"
    else
        result fail "$name testbench (status $status, last line: $summary)"
        tail -15 "$log/$name.out"
    fi
}
wait_units
for name in $units; do judge "$name"; done

wait $top_pid
judge top

# Planted faults
if flow/mutants.py run --jobs "$jobs" > "$log/mutants.out" 2>&1; then result pass "planted faults ($(tail -1 "$log/mutants.out"))"
else result fail "planted faults"; fi
grep -E '^(PASS|FAIL|SKIP) mutant' "$log/mutants.out" | sed 's/^/  /'

# Synthesis and packing
wait $synth_pid
if [ "$(cat "$log/synth.rc" 2>/dev/null)" = 0 ]; then
    result pass "synthesis and packing"
    grep -E 'Number of cells|TRELLIS_SLICE|LUT4|TRELLIS_FF|DP16KD|EHXPLLL' "$BUILD/synth/utilisation.txt" | tail -8 | sed 's/^/  /'
    grep -A12 'Device utilisation' "$BUILD/pack/nextpnr-pack.log" | sed 's/^Info: */  /' | head -14
else
    result fail "synthesis and packing"; tail -20 "$log/synth.out"; tail -20 "$log/pack.out" 2>/dev/null
fi

if flow/check_crossings.py "$BUILD/synth/huningue_toe.json" > "$log/crossings_netlist.out" 2>&1; then
    result pass "synchronizer inputs, netlist ($(tail -1 "$log/crossings_netlist.out"))"
else
    result fail "synchronizer inputs, netlist"; grep -E '^FAIL' "$log/crossings_netlist.out" | head -20
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
