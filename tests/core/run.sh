#!/bin/sh
# Lint and unit testbenches of the core datapath units
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${CORE_RTL:-$root/rtl/core}
build=${BUILD:-$root/build}/core
mkdir -p "$build"

passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

for tool in verilator iverilog vvp; do
    command -v $tool >/dev/null 2>&1 || { fail "tool $tool missing"; }
done

# Lint, each top with the modules below it
lint() {
    top=$1; shift
    if timeout 120 verilator --lint-only -Wall --top-module "$top" "$@" >"$build/lint_$top.log" 2>&1; then
        pass "lint $top"
    else
        fail "lint $top (see $build/lint_$top.log)"
    fi
}
lint ingress_arb    "$rtl/ingress_arb.v"
lint frame_mover    "$rtl/frame_mover.v" "$rtl/replay_sender.v" "$rtl/byte_aligner.v" "$root/rtl/io/reset_fanout.v"
lint tcp_rx_update  "$rtl/tcp_rx_update.v"
lint queue_credits  "$rtl/queue_credits.v"
lint up_mux         "$rtl/up_mux.v"
lint up_store       "$rtl/up_store.v"
lint cmd_router     "$rtl/cmd_router.v"
lint regs_stats     "$rtl/regs_stats.v" "$root/rtl/io/reset_fanout.v"
lint table_snapshot "$rtl/table_snapshot.v"

# A testbench passes only when it prints its RESULT line with no failure
bench() {
    name=$1; shift
    log=$build/$name.log
    if ! timeout 120 iverilog -g2005 -o "$build/$name.vvp" "$root/tests/core/$name.v" "$@" >"$log" 2>&1; then
        fail "$name does not build (see $log)"
        return
    fi
    timeout 300 vvp -n "$build/$name.vvp" >>"$log" 2>&1
    result=$(grep '^RESULT ' "$log" | tail -n 1)
    bad=$(echo "$result" | sed -n 's/.* pass \([0-9]*\) fail \([0-9]*\)$/\2/p')
    good=$(echo "$result" | sed -n 's/.* pass \([0-9]*\) fail \([0-9]*\)$/\1/p')
    if [ -n "$bad" ] && [ "$bad" -eq 0 ] && [ "$good" -gt 0 ] && ! grep -q '^FAIL' "$log"; then
        pass "$name ($good cases)"
    else
        grep '^FAIL' "$log" | head -n 5
        fail "$name (see $log)"
    fi
}
bench tb_ingress_arb   "$rtl/ingress_arb.v"
bench tb_frame_mover   "$rtl/frame_mover.v" "$rtl/replay_sender.v" "$rtl/byte_aligner.v" "$root/rtl/io/reset_fanout.v"
bench tb_tcp_rx_update "$rtl/tcp_rx_update.v"
bench tb_queue_credits "$rtl/queue_credits.v"
bench tb_regs_stats    "$rtl/regs_stats.v" "$root/rtl/io/reset_fanout.v"
bench tb_messages      "$rtl/cmd_router.v" "$rtl/up_mux.v" "$rtl/table_snapshot.v"
bench tb_up_store      "$rtl/up_store.v"

echo "core: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
