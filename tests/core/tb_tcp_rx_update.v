`timescale 1ns/1ps
`default_nettype none

// tcp_rx_update against a behavioural model, at latencies 0, 1 and 2 and at
// latency 2 with the window scaled outside and the old words held outside,
// on directed cases for every rule and on random segments around rcv_nxt,
// including sequence wrap-around
module tb_tcp_rx_update;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    integer seed, errors, checks, pass_count, fail_count, phase_errors;

    reg [63:0] w4, w5, w6, w7;
    reg [31:0] seg_seq, seg_ack;
    reg [7:0]  seg_flags;
    reg [15:0] seg_window;
    reg [10:0] seg_len;
    reg        credit_ok, exception_credit_ok, link_up;

    // Outputs of the three builds, packed
    localparam OUT_W = 64 + 64 + 8 + 2 + 11 + 11 + 5 + 2 + 32 + 16 + 32 + 1;
    wire [OUT_W-1:0] out0, out1, out2, out3;

    // window scaled outside and the words of two clocks ago, for the fourth build
    wire [3:0]  outside_scale  = (w4[19:16] > 4'd14) ? 4'd14 : w4[19:16];
    wire [29:0] outside_window = {14'd0, w4[15:0]} << outside_scale;
    reg  [63:0] w4_1, w4_2, w5_1, w5_2, w6_1, w6_2, w7_1, w7_2;
    always @(posedge clk) begin
        {w4_1, w5_1, w6_1, w7_1} <= {w4, w5, w6, w7};
        {w4_2, w5_2, w6_2, w7_2} <= {w4_1, w5_1, w6_1, w7_1};
    end

    // the credit flags are read in the last step, so each build gets them as late
    reg  [1:0]  credits_1, credits_2;
    always @(posedge clk) begin
        credits_1 <= {exception_credit_ok, credit_ok};
        credits_2 <= credits_1;
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : builds
            wire [63:0] n5, n6;
            wire [7:0]  dirty;
            wire [1:0]  decision, ack_request;
            wire [10:0] trim, len;
            wire [4:0]  reason;
            wire [31:0] ack_number, ack_sequence;
            wire [15:0] ack_window;
            wire        take;
            wire [1:0] credits = (g == 0) ? {exception_credit_ok, credit_ok} : (g == 1) ? credits_1 : credits_2;
            tcp_rx_update #(.LATENCY(g == 3 ? 2 : g), .PRESCALED(g == 3), .HOLD(g == 3)) dut (
                .clk(clk), .rst(rst), .w4(w4), .w4_window(outside_window), .w5(w5), .w6(w6), .w7(w7),
                .held_w5(w5_2), .held_w6(w6_2), .held_window(w4_2[15:0]), .held_snd_nxt(w7_2[31:0]),
                .seg_seq(seg_seq), .seg_ack(seg_ack), .seg_flags(seg_flags), .seg_window(seg_window),
                .seg_len(seg_len), .credit_ok(credits[0]), .exception_credit_ok(credits[1]),
                .link_up(link_up),
                .new_w5(n5), .new_w6(n6), .dirty(dirty), .decision(decision), .deliver_trim(trim),
                .deliver_len(len), .drop_reason(reason), .ack_request(ack_request),
                .ack_number(ack_number), .ack_window(ack_window), .ack_sequence(ack_sequence),
                .credit_take(take));
            wire [OUT_W-1:0] packed_out = {n5, n6, dirty, decision, trim, len, reason, ack_request,
                                           ack_number, ack_window, ack_sequence, take};
        end
    endgenerate
    assign out0 = builds[0].packed_out;
    assign out1 = builds[1].packed_out;
    assign out2 = builds[2].packed_out;
    assign out3 = builds[3].packed_out;

    // Behavioural model
    reg [63:0] e5, e6;
    reg [7:0]  e_dirty;
    reg [1:0]  e_decision, e_ack;
    reg [10:0] e_trim, e_len;
    reg [4:0]  e_reason;
    reg [31:0] e_ack_number;
    reg        e_take;

    task model;
        reg signed [63:0] start, reach, window;
        reg [31:0] rcv;
        integer space, scale;
        reg fin, syn, rst_flag, ack_flag;
        begin
            fin = seg_flags[0]; syn = seg_flags[1]; rst_flag = seg_flags[2]; ack_flag = seg_flags[4];
            rcv = w5[31:0];
            space = seg_len + fin;
            start = seg_seq - rcv;             // 32-bit difference
            start = start & 64'hffffffff;
            if (start >= 64'h80000000) start = start - 64'h100000000;
            reach = start + space;
            scale = (w4[19:16] > 14) ? 14 : w4[19:16];
            window = w4[15:0];
            window = window << scale;
            e5 = w5; e6 = w6; e_decision = 0; e_ack = 0; e_trim = 0; e_len = 0; e_reason = 0;
            e_ack_number = rcv; e_take = 0;
            if (syn || rst_flag) begin
                if (!link_up) e_reason = 9;
                else if (!exception_credit_ok) e_reason = 8;
                else begin e_decision = 2; e5[33] = 1; e_take = 1; end
            end else if (w5[33])
                e_reason = 20;
            else if (space == 0) begin
                e_reason = 19;
                if (ack_flag && !((seg_ack - w6[31:0]) & 32'h80000000))
                    e6 = {w6[63:48], seg_window, seg_ack};
            end else if (start > 0) begin
                e_reason = (reach > window) ? 16 : 17;
                e_ack = 2;
            end else if (reach <= 0) begin
                e_reason = 18; e_ack = 2;
            end else if (reach > window) begin
                e_reason = 16; e_ack = 2;
            end else if (w5[32])
                e_reason = 20;
            else if (!link_up) e_reason = 9;
            else if (!credit_ok) e_reason = 8;
            else begin
                e_decision = 1;
                e_trim = -start;
                e_len = seg_len + start;
                e_take = 1;
                e5[31:0] = seg_seq + space;
                e5[32] = fin;
                e5[47:40] = 0;
                e_ack = 1;
                e_ack_number = seg_seq + space;
                if (ack_flag && !((seg_ack - w6[31:0]) & 32'h80000000))
                    e6 = {w6[63:48], seg_window, seg_ack};
            end
            e_dirty = 0;
            e_dirty[5] = (e5 != w5);
            e_dirty[6] = (e6 != w6);
        end
    endtask

    wire [OUT_W-1:0] expected_now = {e5, e6, e_dirty, e_decision, e_trim, e_len, e_reason, e_ack,
                                     e_ack_number, w4[15:0], w7[31:0], e_take};
    reg  [OUT_W-1:0] expected_1, expected_2;

    task apply_case;
        begin
            model;
            #1;
            checks = checks + 1;
            if (out0 !== expected_now) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("FAIL latency 0: rcv %h seq %h len %0d flags %b wnd %h w5 %h",
                             w5[31:0], seg_seq, seg_len, seg_flags, w4[19:0], w5);
                    $display("     got %h", out0);
                    $display("     exp %h", expected_now);
                end
            end
            @(posedge clk);
            expected_2 <= expected_1;
            expected_1 <= expected_now;
            #1;
            if (checks > 1 && out1 !== expected_1) begin
                errors = errors + 1;
                if (errors < 10) $display("FAIL latency 1");
            end
            if (checks > 2 && out2 !== expected_2) begin
                errors = errors + 1;
                if (errors < 10) $display("FAIL latency 2");
            end
            if (checks > 2 && out3 !== expected_2) begin
                errors = errors + 1;
                if (errors < 10) $display("FAIL latency 2, window scaled and words held outside");
            end
        end
    endtask

    task context;
        input [31:0] rcv;
        input [15:0] window;
        input [3:0]  scale;
        input        fin_seen;
        input        closed;
        begin
            w4 = {44'd0, scale, window};
            w5 = {16'd0, 8'd3, 6'd0, closed, fin_seen, rcv};
            w6 = {16'd0, 16'h4000, 32'h1000_0000};
            w7 = {32'd0, 32'h7777_0000};
        end
    endtask

    task segment;
        input [31:0] seq;
        input [10:0] len;
        input [7:0]  flags;
        begin
            seg_seq = seq; seg_len = len; seg_flags = flags;
            seg_ack = 32'h1000_0100; seg_window = 16'h2000;
            apply_case;
        end
    endtask

    // Checks one decision field of the last case as well as the model
    task expect_reason;
        input [1:0] decision;
        input [4:0] reason;
        input [1:0] ack;
        begin
            checks = checks + 1;
            if (e_decision != decision || e_reason != reason || e_ack != ack) begin
                errors = errors + 1;
                $display("FAIL directed case seq %h len %0d flags %b: decision %0d reason %0d ack %0d",
                         seg_seq, seg_len, seg_flags, e_decision, e_reason, e_ack);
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

    localparam [7:0] F_ACK = 8'h10, F_FIN = 8'h01, F_SYN = 8'h02, F_RST = 8'h04, F_PSH = 8'h08;
    integer i, r;
    reg [31:0] base;

    initial begin
        seed = 5;
        if ($value$plusargs("seed=%d", seed)) ;
        errors = 0; checks = 0; pass_count = 0; fail_count = 0; phase_errors = 0;
        credit_ok = 1; exception_credit_ok = 1; link_up = 1;
        context(32'd1000, 16'd8192, 4'd0, 1'b0, 1'b0);
        seg_seq = 0; seg_len = 0; seg_flags = 0; seg_ack = 0; seg_window = 0;
        repeat (3) @(posedge clk);
        rst = 1'b0;

        // In order, overlap, old, gap, beyond window
        context(32'd1000, 16'd8192, 4'd0, 1'b0, 1'b0);
        segment(32'd1000, 11'd100, F_ACK);
        expect_reason(2'd1, 5'd0, 2'd1);
        segment(32'd950, 11'd100, F_ACK | F_PSH);
        expect_reason(2'd1, 5'd0, 2'd1);
        if (e_trim != 50 || e_len != 50 || e5[31:0] != 1050) begin
            errors = errors + 1;
            $display("FAIL overlap trim %0d len %0d rcv %0d", e_trim, e_len, e5[31:0]);
        end
        segment(32'd900, 11'd100, F_ACK);
        expect_reason(2'd0, 5'd18, 2'd2);
        segment(32'd1001, 11'd100, F_ACK);
        expect_reason(2'd0, 5'd17, 2'd2);
        segment(32'd1000 + 32'd8192, 11'd10, F_ACK);
        expect_reason(2'd0, 5'd16, 2'd2);
        segment(32'd1000 + 32'd8100, 11'd100, F_ACK);
        expect_reason(2'd0, 5'd16, 2'd2);
        segment(32'd1000 + 32'd8000, 11'd100, F_ACK);
        expect_reason(2'd0, 5'd17, 2'd2);
        segment(32'd1000, 11'd1460, F_ACK);
        expect_reason(2'd1, 5'd0, 2'd1);
        report("in order, overlap, old, gap, window");

        // Window scale widens the window
        context(32'd5000, 16'd100, 4'd7, 1'b0, 1'b0);
        segment(32'd5000 + 32'd12000, 11'd100, F_ACK);
        expect_reason(2'd0, 5'd17, 2'd2);
        segment(32'd5000 + 32'd12800, 11'd1, F_ACK);
        expect_reason(2'd0, 5'd16, 2'd2);
        context(32'd5000, 16'd100, 4'd15, 1'b0, 1'b0);
        segment(32'd5000 + (32'd100 << 14) - 32'd1, 11'd1, F_ACK);
        expect_reason(2'd0, 5'd17, 2'd2);
        context(32'd5000, 16'd0, 4'd0, 1'b0, 1'b0);
        segment(32'd5000, 11'd1, F_ACK);
        expect_reason(2'd0, 5'd16, 2'd2);
        report("window scale and zero window");

        // FIN, FIN after FIN, data after FIN
        context(32'd2000, 16'd8192, 4'd0, 1'b0, 1'b0);
        segment(32'd2000, 11'd0, F_ACK | F_FIN);
        expect_reason(2'd1, 5'd0, 2'd1);
        if (e5[31:0] != 2001 || e5[32] != 1'b1 || e_ack_number != 2001) begin
            errors = errors + 1;
            $display("FAIL FIN did not advance rcv_nxt");
        end
        segment(32'd2000, 11'd50, F_ACK | F_FIN);
        expect_reason(2'd1, 5'd0, 2'd1);
        if (e5[31:0] != 2051) begin
            errors = errors + 1;
            $display("FAIL data with FIN");
        end
        context(32'd2001, 16'd8192, 4'd0, 1'b1, 1'b0);
        segment(32'd2001, 11'd10, F_ACK);
        expect_reason(2'd0, 5'd20, 2'd0);
        segment(32'd2000, 11'd0, F_ACK | F_FIN);
        expect_reason(2'd0, 5'd18, 2'd2);
        segment(32'd2001, 11'd0, F_ACK);
        expect_reason(2'd0, 5'd19, 2'd0);
        report("FIN rules");

        // SYN and RST on a tracked connection, closed connection
        context(32'd3000, 16'd8192, 4'd0, 1'b0, 1'b0);
        segment(32'd3000, 11'd0, F_RST);
        expect_reason(2'd2, 5'd0, 2'd0);
        if (e5[33] != 1'b1) begin
            errors = errors + 1;
            $display("FAIL RST did not close");
        end
        segment(32'd77, 11'd0, F_SYN | F_ACK);
        expect_reason(2'd2, 5'd0, 2'd0);
        exception_credit_ok = 0;
        segment(32'd3000, 11'd0, F_RST);
        expect_reason(2'd0, 5'd8, 2'd0);
        exception_credit_ok = 1;
        context(32'd3000, 16'd8192, 4'd0, 1'b0, 1'b1);
        segment(32'd3000, 11'd10, F_ACK);
        expect_reason(2'd0, 5'd20, 2'd0);
        report("SYN, RST and closed");

        // Ack only, stale acknowledgement
        context(32'd4000, 16'd8192, 4'd0, 1'b0, 1'b0);
        segment(32'd4000, 11'd0, F_ACK);
        expect_reason(2'd0, 5'd19, 2'd0);
        if (e6[31:0] != 32'h1000_0100 || e_dirty != 8'h40) begin
            errors = errors + 1;
            $display("FAIL ack only did not update W6");
        end
        seg_ack = 32'h0FFF_FF00;
        seg_seq = 32'd4000; seg_len = 0; seg_flags = F_ACK;
        apply_case;
        if (e6 != w6 || e_dirty != 8'h00) begin
            errors = errors + 1;
            $display("FAIL stale acknowledgement taken");
        end
        report("ack only");

        // No credit and link down leave the context alone
        credit_ok = 0;
        segment(32'd4000, 11'd100, F_ACK);
        expect_reason(2'd0, 5'd8, 2'd0);
        link_up = 0;
        segment(32'd4000, 11'd100, F_ACK);
        expect_reason(2'd0, 5'd9, 2'd0);
        if (e5 != w5 || e6 != w6 || e_take) begin
            errors = errors + 1;
            $display("FAIL context changed on a drop before commit");
        end
        credit_ok = 1; link_up = 1;
        report("no credit and link down");

        // Wrap-around of the sequence space
        context(32'hFFFF_FF00, 16'd8192, 4'd0, 1'b0, 1'b0);
        segment(32'hFFFF_FF00, 11'd512, F_ACK);
        expect_reason(2'd1, 5'd0, 2'd1);
        if (e5[31:0] != 32'h0000_0100) begin
            errors = errors + 1;
            $display("FAIL wrap rcv_nxt %h", e5[31:0]);
        end
        segment(32'hFFFF_FE00, 11'd512, F_ACK);
        expect_reason(2'd1, 5'd0, 2'd1);
        if (e_trim != 256 || e_len != 256) begin
            errors = errors + 1;
            $display("FAIL wrap overlap");
        end
        context(32'h0000_0010, 16'd8192, 4'd0, 1'b0, 1'b0);
        segment(32'hFFFF_FFF0, 11'd32, F_ACK);
        expect_reason(2'd0, 5'd18, 2'd2);
        segment(32'hFFFF_FFF0, 11'd33, F_ACK);
        expect_reason(2'd1, 5'd0, 2'd1);
        segment(32'h8000_0010, 11'd10, F_ACK);
        expect_reason(2'd0, 5'd18, 2'd2);
        segment(32'h7FFF_FF00, 11'd10, F_ACK);
        expect_reason(2'd0, 5'd16, 2'd2);
        report("sequence wrap-around");

        // Random segments near rcv_nxt and anywhere
        for (i = 0; i < 20000; i = i + 1) begin
            base = $random(seed);
            if (i % 4 == 0) base = 32'hFFFF_F000 + ($random(seed) & 32'h1fff);
            w4 = {44'd0, 4'h0 | $random(seed), 16'h0000 | $random(seed)};
            if (i % 3 == 0) w4[19:16] = 0;
            w5 = {16'd0, 8'h00 | $random(seed), 6'd0, (($random(seed) & 15) == 0), (($random(seed) & 7) == 0), base};
            w6 = {16'd0, 16'h0000 | $random(seed), 32'h0000_0000 | $random(seed)};
            w7 = {$random(seed), $random(seed)};
            r = $random(seed) & 3;
            if (r == 0) seg_seq = $random(seed);
            else if (r == 1) seg_seq = base + (($random(seed) & 32'h7ff) - 32'h400);
            else if (r == 2) seg_seq = base;
            else seg_seq = base + (($random(seed) & 32'h3ffff) - 32'h20000);
            seg_len = (($random(seed) & 3) == 0) ? 11'd0 : $random(seed) % 1461;
            seg_flags = $random(seed) & 8'h1F;
            if (($random(seed) & 3) != 0) seg_flags[2:1] = 2'b00;
            seg_ack = (($random(seed) & 1) == 0) ? w6[31:0] + ($random(seed) & 32'hffff) - 32'h8000 : $random(seed);
            seg_window = $random(seed);
            credit_ok = (($random(seed) & 7) != 0);
            exception_credit_ok = (($random(seed) & 7) != 0);
            link_up = (($random(seed) & 15) != 0);
            apply_case;
        end
        report("random segments against the model");

        $display("RESULT tb_tcp_rx_update checks %0d pass %0d fail %0d", checks, pass_count, fail_count);
        $finish;
    end

endmodule

`default_nettype wire
