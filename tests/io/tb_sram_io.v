// SRAM pins against the pipelined SRAM model: writes, reads, bursts, turnarounds, bus overlap and reset
`timescale 1ps/1ps
`default_nettype none

module tb_sram_io;

    reg ref_clk = 1'b0;
    integer failures = 0;

    always #20000 ref_clk = ~ref_clk;

    wire clk_ref;
    wire [3:0] clk_rx_unused;
    wire clk_tx125;
    wire clk_sram;
    wire clk_sram_cap;
    wire clk_core;
    wire clk_link_tx_fast;
    wire lock_ul;
    wire lock_ur;
    wire lock_ll;
    wire lock_lr;

    toe_clocks clocks (
        .ref_clk_pad(ref_clk),
        .rxc_pad(4'b0000),
        .clk_ref(clk_ref),
        .clk_rx(clk_rx_unused),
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

    reg rst = 1'b1;
    reg [18:0] address = 19'd0;
    reg we_n = 1'b1;
    reg adv_ld_n = 1'b0;
    reg ce_n = 1'b1;
    reg [35:0] write_data = 36'd0;
    reg write_enable = 1'b0;
    wire [35:0] read_data;
    wire read_valid;

    wire sram_clk;
    wire [18:0] sram_a;
    wire sram_we_n;
    wire sram_adv_ld_n;
    wire sram_ce_n;
    wire sram_oe_n;
    wire [35:0] sram_dq;
    wire sram_driving;

    sram_io dut (
        .clk(clk_sram),
        .clk_capture(clk_sram_cap),
        .rst(rst),
        .ctl_a(address),
        .ctl_we_n(we_n),
        .ctl_adv_ld_n(adv_ld_n),
        .ctl_ce_n(ce_n),
        .ctl_wdata(write_data),
        .ctl_wdata_oe(write_enable),
        .cap_rdata(read_data),
        .cap_rvalid(read_valid),
        .sram_clk_pad(sram_clk),
        .sram_a_pad(sram_a),
        .sram_we_n_pad(sram_we_n),
        .sram_adv_ld_n_pad(sram_adv_ld_n),
        .sram_ce_n_pad(sram_ce_n),
        .sram_oe_n_pad(sram_oe_n),
        .sram_dq_pad(sram_dq)
    );

    zbt_sram_model sram (
        .clk(sram_clk),
        .a(sram_a),
        .we_n(sram_we_n),
        .adv_ld_n(sram_adv_ld_n),
        .ce_n(sram_ce_n),
        .oe_n(sram_oe_n),
        .dq(sram_dq),
        .driving(sram_driving)
    );

    function [35:0] pattern(input [18:0] word_address);
        pattern = {word_address[16:0], ~word_address};
    endfunction

    // Command stream: one command per cycle, write data two cycles later,
    // read data checked four cycles later
    reg [35:0] data_pipe [0:1];
    reg [1:0] write_pipe = 2'b0;
    reg [35:0] expect_pipe [0:4];
    reg [4:0] read_pipe = 5'b0;
    integer reads_checked = 0;
    integer contention = 0;

    task command(input integer kind, input [18:0] word_address);
        // kind 0 deselect, 1 write, 2 read, 3 burst continue (read)
        begin
            @(posedge clk_sram);
            address <= word_address;
            ce_n <= (kind == 0);
            we_n <= (kind != 1);
            adv_ld_n <= (kind == 3);
            data_pipe[0] <= pattern(word_address);
            write_pipe[0] <= (kind == 1);
            expect_pipe[0] <= pattern(word_address);
            read_pipe[0] <= (kind == 2 || kind == 3);
        end
    endtask

    always @(posedge clk_sram) begin
        data_pipe[1] <= data_pipe[0];
        write_pipe[1] <= write_pipe[0];
        write_data <= data_pipe[1];
        write_enable <= write_pipe[1];
        expect_pipe[1] <= expect_pipe[0];
        expect_pipe[2] <= expect_pipe[1];
        expect_pipe[3] <= expect_pipe[2];
        expect_pipe[4] <= expect_pipe[3];
        read_pipe[4:1] <= read_pipe[3:0];
    end

    // read_valid and read_data in cycle n + 4 for a read in cycle n
    always @(posedge clk_sram)
        if (!rst) begin
            if (read_valid !== read_pipe[4]) begin
                $display("FAIL %t read_valid %b, expected %b", $time, read_valid, read_pipe[4]);
                failures = failures + 1;
            end else if (read_valid && read_data !== expect_pipe[4]) begin
                $display("FAIL %t read %h, expected %h", $time, read_data, expect_pipe[4]);
                failures = failures + 1;
            end else if (read_valid)
                reads_checked = reads_checked + 1;
        end

    // Both ends driving the bus at once. Every DQ pin shares one enable, so
    // pin 0 stands for the bus.
    wire fpga_driving = !dut.data_pin[0].buffer.T;
    wire both_driving = sram_driving && fpga_driving && !sram_oe_n;
    real overlap_start = 0.0;
    real overlap_longest = 0.0;

    always @(both_driving)
        if (both_driving) begin
            overlap_start = $realtime;
            contention = contention + 1;
        end else if ($realtime - overlap_start > overlap_longest && contention > 0)
            overlap_longest = $realtime - overlap_start;

    integer step;

    initial begin
        wait (lock_ul);
        repeat (4) @(posedge clk_sram);
        if (sram_ce_n !== 1'b1 || sram_we_n !== 1'b1 || sram_oe_n !== 1'b1) begin
            $display("FAIL control outputs not inactive in reset");
            failures = failures + 1;
        end
        @(posedge clk_sram) rst <= 1'b0;

        for (step = 0; step < 32; step = step + 1)
            command(1, step);
        command(0, 0);
        for (step = 0; step < 32; step = step + 1)
            command(2, step);
        command(0, 0);

        // Burst of four from 8
        command(2, 8);
        command(3, 9);
        command(3, 10);
        command(3, 11);
        command(0, 0);

        // Each read directly followed by a write. A write is never directly
        // followed by a read: our drive of the write word lasts until the
        // capture edge, after the SRAM starts driving the read, so one
        // deselect cycle separates them.
        for (step = 100; step < 132; step = step + 1) begin
            command(2, step - 100);
            command(1, step);
            command(0, 0);
        end
        for (step = 100; step < 132; step = step + 1)
            command(2, step);
        command(0, 0);

        // Two writes, then a burst read after a deselect, then a write at once
        command(1, 200);
        command(1, 201);
        command(0, 0);
        command(2, 8);
        command(3, 9);
        command(3, 10);
        command(3, 11);
        command(1, 203);
        command(0, 0);

        // A write directly followed by a read must show as bus overlap
        if ($test$plusargs("write_then_read")) begin
            command(1, 202);
            command(2, 0);
            command(0, 0);
        end

        // Reset right after a run of writes: the writes already issued must
        // still drive their data, and the controls must go inactive
        for (step = 300; step < 304; step = step + 1)
            command(1, step);
        command(0, 0);
        rst <= 1'b1;
        repeat (3) command(0, 0);
        if (sram_ce_n !== 1'b1 || sram_we_n !== 1'b1) begin
            $display("FAIL control outputs not inactive in reset");
            failures = failures + 1;
        end
        rst <= 1'b0;
        repeat (2) command(0, 0);
        for (step = 300; step < 304; step = step + 1)
            command(2, step);
        command(0, 0);
        repeat (8) command(0, 0);

        if (reads_checked != 32 + 4 + 32 + 32 + 4 + 4 + ($test$plusargs("write_then_read") ? 1 : 0)) begin
            $display("FAIL %0d reads checked", reads_checked);
            failures = failures + 1;
        end
        if (sram.undriven_writes != 0) begin
            $display("FAIL %0d writes of undriven data", sram.undriven_writes);
            failures = failures + 1;
        end
        if (contention != 0) begin
            $display("FAIL %0d overlaps of FPGA and SRAM drive on DQ, longest %f ns", contention,
                     overlap_longest / 1000.0);
            failures = failures + 1;
        end

        if (failures == 0)
            $display("PASS tb_sram_io: %0d reads checked", reads_checked);
        else
            $display("FAIL tb_sram_io: %0d failures", failures);
        $finish;
    end

endmodule

`default_nettype wire
