#!/bin/sh
# Lint and unit testbench of the context unit
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${CTX_RTL:-$root/rtl/ctx}
core=$root/rtl/core
build=$root/build/ctxfix
mkdir -p "$build"

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

for tool in verilator iverilog vvp; do
    command -v $tool >/dev/null 2>&1 || fail "tool $tool missing"
done

sources="$(echo "$rtl"/*.v) $core/tcp_rx_update.v $root/rtl/io/reset_fanout.v"
built=0

if timeout 300 verilator --lint-only -Wall --top-module ctx_unit $sources >"$build/lint.log" 2>&1; then
    pass "lint ctx_unit"
else
    fail "lint ctx_unit (see $build/lint.log)"
fi

# The testbench passes only when it prints its RESULT line with no failure
log=$build/tb_ctx_unit.log
if timeout 300 iverilog -g2005 -o "$build/tb_ctx_unit.vvp" "$root/tests/ctx/tb_ctx_unit.v" $sources \
        "$core/frame_mover.v" "$core/replay_sender.v" "$core/byte_aligner.v" "$core/queue_credits.v" >"$log" 2>&1; then
    built=1
    # the review faults and the change cases run beside the main cases
    timeout 900 vvp -n "$build/tb_ctx_unit.vvp" +review +nochanges >"$build/tb_ctx_review.log" 2>&1 &
    review_pid=$!
    timeout 900 vvp -n "$build/tb_ctx_unit.vvp" +changes >"$build/tb_ctx_changes.log" 2>&1 &
    changes_pid=$!
    timeout 600 vvp -n "$build/tb_ctx_unit.vvp" >>"$log" 2>&1
    result=$(grep '^RESULT ' "$log" | tail -n 1)
    bad=$(echo "$result" | sed -n 's/.* pass \([0-9]*\) fail \([0-9]*\)$/\2/p')
    good=$(echo "$result" | sed -n 's/.* pass \([0-9]*\) fail \([0-9]*\)$/\1/p')
    if [ -n "$bad" ] && [ "$bad" -eq 0 ] && [ "$good" -gt 0 ] && ! grep -q '^FAIL' "$log"; then
        pass "tb_ctx_unit ($good checks)"
    else
        grep '^FAIL' "$log" | head -n 10
        fail "tb_ctx_unit (see $log)"
    fi
else
    fail "tb_ctx_unit does not build (see $log)"
fi

# Review cases run alone with +review. A failing check named after a fault in
# the known-miss list is reported as a miss; any other failure fails, and so
# does a listed fault whose checks all pass, so the list stays exact.
misses=${CTX_MISSES:-$root/tests/ctx/known_misses.txt}
log=$build/tb_ctx_review.log
if [ ! -s "$misses" ]; then
    fail "known-miss list $misses missing or empty"
elif [ "$built" -ne 1 ]; then
    fail "tb_ctx_unit review (no build)"
else
    wait $review_pid
    wait $changes_pid
    cat "$build/tb_ctx_changes.log" >> "$log"
    ids=$(sed -n 's/^\(C[0-9][0-9]*\) .*/\1/p' "$misses" | tr '\n' ' ')
    result=$(grep '^RESULT tb_ctx_unit review ' "$log" | tail -n 1)
    good=$(echo "$result" | sed -n 's/.* pass \([0-9]*\) fail \([0-9]*\)$/\1/p')
    result=$(grep '^RESULT tb_ctx_unit changes ' "$log" | tail -n 1)
    more=$(echo "$result" | sed -n 's/.* pass \([0-9]*\) fail \([0-9]*\)$/\1/p')
    unlisted=$(grep '^FAIL ' "$log" | grep -v -E "^FAIL ($(echo $ids | tr ' ' '|')) ")
    review_ok=1
    if [ -z "$good" ] || [ "$good" -eq 0 ] || [ -z "$more" ] || [ "$more" -eq 0 ]; then
        review_ok=0
        echo "no review or change-case RESULT line"
    else
        good=$((good + more))
    fi
    if [ -n "$unlisted" ]; then
        review_ok=0
        echo "$unlisted" | head -n 10
    fi
    for id in $ids; do
        if grep -q "^FAIL $id " "$log"; then
            echo "MISS $id (known miss, $(grep -c "^FAIL $id " "$log") failing checks)"
        else
            review_ok=0
            echo "$id is listed as a known miss but its checks pass"
        fi
    done
    if [ $review_ok -eq 1 ]; then
        pass "tb_ctx_unit review ($good checks pass, known misses: $ids)"
    else
        fail "tb_ctx_unit review (see $log)"
    fi
fi

echo "ctx: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
