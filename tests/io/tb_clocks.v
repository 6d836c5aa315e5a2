// PLL model and clock block: frequencies, phases, lock and loss of lock
`timescale 1ps/1ps
`default_nettype none

module tb_clocks;

    reg ref_clk = 1'b0;
    reg rxc3_running = 1'b1;
    reg rxc3 = 1'b0;
    integer failures = 0;

    always #20000 ref_clk = ~ref_clk;
    always #4000 rxc3 = rxc3_running ? ~rxc3 : 1'b0;

    wire clk_ref;
    wire [3:0] clk_rx;
    wire clk_tx125;
    wire clk_sram;
    wire clk_sram_cap;
    wire clk_core;
    wire clk_link_tx_fast;
    wire lock_ul;
    wire lock_ur;
    wire lock_ll;
    wire lock_lr;

    toe_clocks dut (
        .ref_clk_pad(ref_clk),
        .rxc_pad({rxc3, 3'b000}),
        .clk_ref(clk_ref),
        .clk_rx(clk_rx),
        .clk_tx125(clk_tx125),
        .clk_sram(clk_sram),
        .clk_sram_cap(clk_sram_cap),
        .clk_core(clk_core),
        .clk_link_tx_fast(clk_link_tx_fast),
        .lock_ul(lock_ul),
        .lock_ur(lock_ur),
        .lock_ll(lock_ll),
        .lock_lr(lock_lr)
    );

    // Period over 32 cycles, against the expected period in ps
    task check_period(input integer which, input real expected, input [8*16-1:0] name);
        real start;
        real measured;
        integer cycle;
        begin
            case (which)
                0: @(posedge clk_tx125);
                1: @(posedge clk_sram);
                2: @(posedge clk_sram_cap);
                3: @(posedge clk_core);
                4: @(posedge clk_link_tx_fast);
                default: @(posedge clk_rx[3]);
            endcase
            start = $realtime;
            for (cycle = 0; cycle < 32; cycle = cycle + 1)
                case (which)
                    0: @(posedge clk_tx125);
                    1: @(posedge clk_sram);
                    2: @(posedge clk_sram_cap);
                    3: @(posedge clk_core);
                    4: @(posedge clk_link_tx_fast);
                    default: @(posedge clk_rx[3]);
                endcase
            measured = ($realtime - start) / 32.0;
            if (measured < expected * 0.999 || measured > expected * 1.001) begin
                $display("FAIL %0s period %f ps, expected %f ps", name, measured, expected);
                failures = failures + 1;
            end else
                $display("ok   %0s period %f ps (%f MHz)", name, measured, 1.0e6 / measured);
        end
    endtask

    real sram_edge;
    real delay_ps;
    real pad_edge;

    initial begin
        #20_000_000;
        if (!(lock_ul && lock_ur && lock_ll && lock_lr)) begin
            $display("FAIL locks %b%b%b%b after 20 us", lock_ul, lock_ur, lock_ll, lock_lr);
            failures = failures + 1;
        end

        check_period(0, 8000.0, "tx125");
        check_period(1, 8000.0, "sram125");
        check_period(2, 8000.0, "sram_capture");
        check_period(3, 100000.0 / 9.0, "core");
        check_period(4, 10000.0 / 3.0, "link_tx_fast");
        check_period(5, 8000.0, "rx3");

        // Capture clock follows sram125 by SRAM_CAPTURE_STEPS steps of 200 ps
        @(posedge clk_sram);
        sram_edge = $realtime;
        @(posedge clk_sram_cap);
        delay_ps = $realtime - sram_edge;
        // an edge at the same time may be seen a whole period later
        if (delay_ps > 8000.0 - 10.0)
            delay_ps = delay_ps - 8000.0;
        if (delay_ps < 200.0 * dut.SRAM_CAPTURE_STEPS - 10.0 ||
                delay_ps > 200.0 * dut.SRAM_CAPTURE_STEPS + 10.0) begin
            $display("FAIL capture clock %f ps after sram125, expected %0d", delay_ps,
                     200 * dut.SRAM_CAPTURE_STEPS);
            failures = failures + 1;
        end else
            $display("ok   capture clock %f ps after sram125", delay_ps);

        // rx3 lines up with the pin clock at zero phase steps
        @(posedge rxc3);
        pad_edge = $realtime;
        @(posedge clk_rx[3]);
        delay_ps = $realtime - pad_edge;
        if (delay_ps > 10.0 && delay_ps < 7990.0) begin
            $display("FAIL rx3 edge %f ps after the pin edge", delay_ps);
            failures = failures + 1;
        end else
            $display("ok   rx3 aligned to the pin clock (%f ps)", delay_ps);

        // PHY3 clock stops, then returns
        rxc3_running = 1'b0;
        #100_000;
        if (lock_lr) begin
            $display("FAIL PLL_LR still locked 100 ns after its input stopped");
            failures = failures + 1;
        end else
            $display("ok   PLL_LR lock dropped with its input");
        if (!(lock_ul && lock_ur && lock_ll)) begin
            $display("FAIL other PLLs lost lock");
            failures = failures + 1;
        end
        rxc3_running = 1'b1;
        #2_000_000;
        if (!lock_lr) begin
            $display("FAIL PLL_LR not locked 2 us after its input returned");
            failures = failures + 1;
        end else
            $display("ok   PLL_LR locked again");

        if (failures == 0)
            $display("PASS tb_clocks");
        else
            $display("FAIL tb_clocks: %0d failures", failures);
        $finish;
    end

endmodule

`default_nettype wire
