`timescale 1ns/1ps
`default_nettype none

// queue_credits: re-basing, cumulative counts with lost, repeated and stale
// messages, wrap-around, takes racing counts, and the poll rate limit
module tb_queue_credits;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg rst_credits = 1'b1;
    always #5 clk = !clk;

    integer seed, errors, checks, pass_count, fail_count, phase_errors;

    wire [7:0]  credit_ok;
    reg         take_valid;
    reg  [2:0]  take_queue;
    reg         drop_valid;
    reg  [2:0]  drop_queue;
    reg         dn_valid;
    wire        dn_ready;
    reg  [63:0] dn_data;
    reg         dn_last;
    reg         rebase_valid;
    reg  [2:0]  rebase_queue;
    reg  [31:0] rebase_given, rebase_freed;
    reg  [15:0] poll_interval;
    wire        poll_valid;
    reg         poll_ready;
    wire [63:0] poll_data;
    wire        poll_last;
    reg  [2:0]  table_queue;
    wire [63:0] table_data;

    queue_credits dut (
        .clk(clk), .rst(rst), .rst_credits(rst_credits), .credit_ok(credit_ok),
        .take_valid(take_valid), .take_queue(take_queue),
        .drop_valid(drop_valid), .drop_queue(drop_queue),
        .dn_credit_valid(dn_valid), .dn_credit_ready(dn_ready), .dn_credit_data(dn_data),
        .dn_credit_last(dn_last),
        .rebase_valid(rebase_valid), .rebase_queue(rebase_queue), .rebase_given(rebase_given),
        .rebase_freed(rebase_freed), .poll_interval(poll_interval), .link_epoch(4'd0),
        .poll_valid(poll_valid), .poll_ready(poll_ready), .poll_data(poll_data), .poll_last(poll_last),
        .table_queue(table_queue), .table_data(table_data)
    );

    // Polls seen per queue, with the cycle of the last one
    integer now;
    integer polls [0:7];
    integer last_poll [0:7];
    integer q;
    always @(posedge clk) begin
        now <= now + 1;
        poll_ready <= ($random(seed) & 1);
        if (!rst && poll_valid && poll_ready) begin
            q = poll_data[47:45];
            checks = checks + 1;
            if (poll_data[63:60] != 4'd7 || poll_data[44:0] != 45'd0 || poll_data[59:48] != 12'd0 || !poll_last) begin
                errors = errors + 1;
                $display("FAIL poll format %h", poll_data);
            end
            if (polls[q] > 0 && now - last_poll[q] < poll_interval) begin
                errors = errors + 1;
                $display("FAIL poll for queue %0d after %0d cycles", q, now - last_poll[q]);
            end
            polls[q] = polls[q] + 1;
            last_poll[q] = now;
        end
    end

    // The registered ready flag must equal the decode of the count
    integer flag_queue;
    always @(posedge clk) begin
        #1;
        for (flag_queue = 0; flag_queue < 8; flag_queue = flag_queue + 1)
            if (!rst_credits && credit_ok[flag_queue] !== (!dut.available[flag_queue][31] && dut.available[flag_queue] != 32'd0)) begin
                errors = errors + 1;
                $display("FAIL credit_ok[%0d] = %b with %0d available", flag_queue, credit_ok[flag_queue], dut.available[flag_queue]);
            end
    end

    task send_count;
        input [2:0]  queue;
        input [31:0] count;
        input        with_body;
        begin
            dn_valid <= 1'b1;
            dn_data  <= {4'd3, 12'd0, queue, 13'd0, count};
            dn_last  <= !with_body;
            @(posedge clk);
            while (!dn_ready) @(posedge clk);
            if (with_body) begin
                dn_data <= {4'd3, 60'hFFF_FFFF_FFFF_FFFF};
                dn_last <= 1'b1;
                @(posedge clk);
                while (!dn_ready) @(posedge clk);
            end
            dn_valid <= 1'b0;
        end
    endtask

    task take;
        input [2:0] queue;
        begin
            take_valid <= 1'b1;
            take_queue <= queue;
            @(posedge clk);
            take_valid <= 1'b0;
        end
    endtask

    task rebase;
        input [2:0]  queue;
        input [31:0] given;
        input [31:0] freed;
        begin
            rebase_valid <= 1'b1;
            rebase_queue <= queue;
            rebase_given <= given;
            rebase_freed <= freed;
            @(posedge clk);
            rebase_valid <= 1'b0;
        end
    endtask

    task expect_available;
        input [2:0]  queue;
        input [31:0] value;
        begin
            repeat (4) @(posedge clk);
            table_queue <= queue;
            @(posedge clk);
            @(posedge clk);
            checks = checks + 1;
            if (table_data[63:32] !== value) begin
                errors = errors + 1;
                $display("FAIL queue %0d available %0d expected %0d", queue, table_data[63:32], value);
            end
            if (credit_ok[queue] !== ($signed(value) > 0)) begin
                errors = errors + 1;
                $display("FAIL queue %0d credit_ok %b with %0d", queue, credit_ok[queue], value);
            end
        end
    endtask

    task report;
        input [8*48-1:0] name;
        begin
            if (errors == phase_errors) begin
                pass_count = pass_count + 1;
                $display("PASS %0s", name);
            end else begin
                fail_count = fail_count + 1;
                $display("FAIL %0s (%0d errors)", name, errors - phase_errors);
            end
            phase_errors = errors;
        end
    endtask

    integer i, t, takes, count, expect_polls;
    reg [31:0] given [0:7];
    reg [31:0] base_count [0:7];
    reg [31:0] host_count [0:7];
    integer taken [0:7];

    initial begin
        seed = 7;
        if ($value$plusargs("seed=%d", seed)) ;
        errors = 0; checks = 0; pass_count = 0; fail_count = 0; phase_errors = 0;
        // takes run queues below zero here, which the pipeline never does
        dut.allow_overdraw = 1'b1;
        now = 0; take_valid = 0; drop_valid = 0; dn_valid = 0; dn_last = 0; dn_data = 0;
        rebase_valid = 0; poll_interval = 16'd900; table_queue = 0; take_queue = 0; drop_queue = 0;
        for (i = 0; i < 8; i = i + 1) begin
            polls[i] = 0;
            last_poll[i] = 0;
        end
        repeat (4) @(posedge clk);
        rst = 1'b0;
        rst_credits = 1'b0;
        @(posedge clk);

        // Nothing before the first link-up
        if (credit_ok !== 8'd0) begin
            errors = errors + 1;
            $display("FAIL credit before link-up: %b", credit_ok);
        end
        for (i = 0; i < 8; i = i + 1)
            rebase(i, 2 + i, 32'd100 * i);
        for (i = 0; i < 8; i = i + 1)
            expect_available(i, 2 + i);
        report("re-base from the host's counts");

        // Takes run a queue dry
        take(3'd2); take(3'd2); take(3'd2); take(3'd2);
        expect_available(2, 0);
        take(3'd2);
        expect_available(2, -1);
        report("takes");

        // Cumulative counts: lost, repeated, stale, and a body beat skipped
        send_count(2, 32'd203, 0);
        expect_available(2, 2);
        send_count(2, 32'd209, 0);
        expect_available(2, 8);
        send_count(2, 32'd209, 0);
        send_count(2, 32'd205, 1);
        expect_available(2, 8);
        dn_valid <= 1'b1; dn_data <= {4'd8, 12'd0, 3'd2, 13'd0, 32'd500}; dn_last <= 1'b1;
        @(posedge clk); while (!dn_ready) @(posedge clk);
        dn_valid <= 1'b0;
        expect_available(2, 8);
        report("lost, repeated and stale counts");

        // Count wrapping through zero
        rebase(3'd5, 32'd4, 32'hFFFF_FFFE);
        send_count(5, 32'h0000_0003, 0);
        expect_available(5, 9);
        send_count(5, 32'hFFFF_FFFF, 0);
        expect_available(5, 9);
        report("count wrap-around");

        // Takes and counts together on random queues
        for (i = 0; i < 8; i = i + 1) begin
            given[i] = 50 + i;
            base_count[i] = $random(seed);
            host_count[i] = base_count[i];
            taken[i] = 0;
            rebase(i, given[i], base_count[i]);
        end
        fork
            for (t = 0; t < 3000; t = t + 1) begin
                take_valid <= (($random(seed) & 3) == 0);
                take_queue <= $random(seed);
                @(posedge clk);
                if (take_valid)
                    taken[take_queue] = taken[take_queue] + 1;
            end
            for (count = 0; count < 400; count = count + 1) begin
                i = $random(seed) & 7;
                host_count[i] = host_count[i] + ($random(seed) & 7);
                if (($random(seed) & 7) != 0)
                    send_count(i, host_count[i], ($random(seed) & 3) == 0);
                else
                    send_count(i, host_count[i] - 2, 0);
            end
        join
        take_valid <= 1'b0;
        for (i = 0; i < 8; i = i + 1)
            send_count(i, host_count[i], 0);
        for (i = 0; i < 8; i = i + 1)
            expect_available(i, given[i] + (host_count[i] - base_count[i]) - taken[i]);
        report("takes racing counts");

        // Poll rate limit: drops every few cycles for 5 intervals
        for (i = 0; i < 8; i = i + 1)
            polls[i] = 0;
        poll_interval = 16'd200;
        for (t = 0; t < 1000; t = t + 1) begin
            drop_valid <= (t % 7 == 0);
            drop_queue <= (t % 14 == 0) ? 3'd1 : 3'd6;
            @(posedge clk);
        end
        drop_valid <= 1'b0;
        repeat (20) @(posedge clk);
        if (polls[1] < 4 || polls[1] > 6 || polls[6] < 4 || polls[6] > 6) begin
            errors = errors + 1;
            $display("FAIL polls %0d and %0d in 5 intervals", polls[1], polls[6]);
        end
        for (i = 0; i < 8; i = i + 1)
            if (i != 1 && i != 6 && polls[i] != 0) begin
                errors = errors + 1;
                $display("FAIL poll for idle queue %0d", i);
            end
        report("poll rate limit");

        // A core reset by register keeps every credit and the last count, and
        // the credit stream is not taken while it lasts; the lock-loss reset
        // clears them
        for (i = 0; i < 8; i = i + 1)
            rebase(i, 10 + i, 32'd1000);
        take(3'd4);
        dn_valid <= 1'b1; dn_data <= {4'd3, 12'd0, 3'd4, 13'd0, 32'd1003}; dn_last <= 1'b1;
        rst <= 1'b1;
        repeat (20) begin
            @(posedge clk);
            if (dn_ready) begin
                errors = errors + 1;
                $display("FAIL credit stream taken during a core reset");
            end
        end
        rst <= 1'b0;
        @(posedge clk); while (!dn_ready) @(posedge clk);
        dn_valid <= 1'b0;
        expect_available(4, 10 + 4 - 1 + 3);
        expect_available(0, 10);
        send_count(0, 32'd1002, 0);
        expect_available(0, 12);
        rst_credits <= 1'b1; rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst_credits <= 1'b0; rst <= 1'b0;
        @(posedge clk);
        for (i = 0; i < 8; i = i + 1)
            expect_available(i, 0);
        report("core reset keeps credits, lock-loss reset clears them");

        $display("RESULT tb_queue_credits checks %0d pass %0d fail %0d", checks, pass_count, fail_count);
        $finish;
    end

endmodule

`default_nettype wire
