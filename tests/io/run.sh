#!/bin/sh
# Lint of the I/O modules, pin plan check, and the I/O testbenches under Icarus
cd "$(dirname "$0")/../.."
out=build/io/tests
mkdir -p "$out"
status=0
passed=0
failed=0

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
    status=1
}

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

# Lint, every module as its own top
for module in io_ring_top toe_clocks toe_resets clock_monitor gearing_sync reset_synchronizer \
              rgmii_rx_io rgmii_tx_io sram_io link_tx_phy link_rx_phy; do
    if verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module "$module" \
            rtl/io/*.v sim/ecp5/*.v > "$out/lint_$module.log" 2>&1; then
        pass "lint $module"
    else
        fail "lint $module (see $out/lint_$module.log)"
    fi
done

if python3 tests/io/check_pins.py constraints/huningue_toe.lpf; then pass "pin plan check"
else fail "pin plan check"; fi

# Testbench name, then the design files it needs
run_bench() {
    bench=$1
    shift
    if ! iverilog -g2005 -o "$out/$bench.vvp" "tests/io/$bench.v" "$@" > "$out/$bench.build.log" 2>&1; then
        fail "$bench does not build (see $out/$bench.build.log)"
        return 2
    fi
    timeout 600 vvp -n "$out/$bench.vvp" $PLUSARGS > "$out/$bench$SUFFIX.log" 2>&1
    grep -q "^PASS $bench" "$out/$bench$SUFFIX.log" && ! grep -q '^FAIL' "$out/$bench$SUFFIX.log"
}

models="sim/ecp5/*.v"
check() {
    run_bench "$@"
    case $? in
        0) pass "$1" ;;
        1) fail "$1 (see $out/$1.log)" ;;
    esac
}

check tb_clocks $models rtl/io/toe_clocks.v
check tb_gearing $models rtl/io/toe_clocks.v rtl/io/gearing_sync.v rtl/io/link_tx_phy.v rtl/io/link_rx_phy.v rtl/io/reset_fanout.v
check tb_sram_io tests/io/zbt_sram_model.v $models rtl/io/toe_clocks.v rtl/io/sram_io.v rtl/io/reset_fanout.v
check tb_rgmii $models rtl/io/rgmii_tx_io.v rtl/io/rgmii_rx_io.v
check tb_resets rtl/io/toe_resets.v rtl/io/clock_monitor.v rtl/io/reset_synchronizer.v rtl/io/reset_fanout.v

# The gearing check must reject a wrong word order
if PLUSARGS=+wrong_order SUFFIX=_wrong_order run_bench tb_gearing $models rtl/io/toe_clocks.v \
        rtl/io/gearing_sync.v rtl/io/link_tx_phy.v rtl/io/link_rx_phy.v rtl/io/reset_fanout.v; then
    fail "tb_gearing accepted a reversed bit order"
else
    pass "tb_gearing rejects a reversed bit order"
fi

# The gearing testbench again under Verilator, whose scheduling the top-level
# testbench shares
gearing_files="tests/io/tb_gearing.v $models rtl/io/toe_clocks.v rtl/io/gearing_sync.v rtl/io/link_tx_phy.v rtl/io/link_rx_phy.v rtl/io/reset_fanout.v"
if timeout 600 verilator --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_gearing -Mdir "$out/gearing_verilator" -o tb_gearing $gearing_files \
        > "$out/tb_gearing_verilator.build.log" 2>&1; then
    timeout 600 "$out/gearing_verilator/tb_gearing" > "$out/tb_gearing_verilator.log" 2>&1
    if grep -q "^PASS tb_gearing" "$out/tb_gearing_verilator.log" && ! grep -q '^FAIL' "$out/tb_gearing_verilator.log"; then
        pass "tb_gearing under Verilator"
    else
        fail "tb_gearing under Verilator (see $out/tb_gearing_verilator.log)"
    fi
    timeout 600 "$out/gearing_verilator/tb_gearing" +wrong_order > "$out/tb_gearing_verilator_wrong_order.log" 2>&1
    if grep -q "^FAIL tb_gearing" "$out/tb_gearing_verilator_wrong_order.log"; then
        pass "tb_gearing under Verilator rejects a reversed bit order"
    else
        fail "tb_gearing under Verilator accepted a reversed bit order"
    fi
else
    fail "tb_gearing does not build under Verilator (see $out/tb_gearing_verilator.build.log)"
fi

# The overlap check must catch a write directly followed by a read
if PLUSARGS=+write_then_read SUFFIX=_write_then_read run_bench tb_sram_io tests/io/zbt_sram_model.v \
        $models rtl/io/toe_clocks.v rtl/io/sram_io.v rtl/io/reset_fanout.v; then
    fail "tb_sram_io accepted a write directly followed by a read"
elif grep -q "^FAIL .* overlaps of FPGA and SRAM drive" "$out/tb_sram_io_write_then_read.log"; then
    pass "tb_sram_io flags a write directly followed by a read"
else
    fail "tb_sram_io failed a write followed by a read for another reason (see $out/tb_sram_io_write_then_read.log)"
fi

echo "io: $passed passed, $failed failed"
exit $status
