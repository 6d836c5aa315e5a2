`timescale 1ns/1ps
`default_nettype none

// ingress_arb: oldest-first order across ports with uneven descriptor
// latency, fetches held off behind a known record, stamp wrap-around, ties,
// commands in order, verdict drop events
module tb_ingress_arb;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    localparam HOLDOFF = 24;

    integer seed, errors, checks, pass_count, fail_count, phase_errors;

    // Frames per port, in port order
    localparam MAXF = 20000;
    integer f_time    [0:4*MAXF-1];
    integer f_known   [0:4*MAXF-1];
    integer f_visible [0:4*MAXF-1];
    reg [15:0] f_stamp [0:4*MAXF-1];
    reg [3:0]  f_verdict [0:4*MAXF-1];
    integer f_count [0:3];
    integer f_head  [0:3];

    integer now;
    wire [15:0] core_time;

    reg  [3:0]    desc_valid;
    reg  [3:0]    desc_pending;
    wire [3:0]    desc_ready;
    reg  [1023:0] desc;
    reg  [39:0]   desc_addr, desc_next;

    reg           cmd_valid;
    wire          cmd_ready;
    reg  [15:0]   cmd_conn_id;
    reg  [95:0]   cmd_key;

    wire          req_valid;
    reg           req_ready;
    wire [1:0]    req_kind;
    wire [95:0]   req_key;
    wire [11:0]   req_vlan;
    wire [287:0]  req_meta;
    wire [3:0]    req_cmd_op;
    wire [15:0]   req_cmd_conn_id;
    wire [7:0]    req_cmd_tag;
    wire          drop_valid;
    wire [4:0]    drop_reason;
    wire [1:0]    drop_port;

    ingress_arb #(.HOLDOFF(HOLDOFF)) dut (
        .clk(clk), .rst(rst), .core_time(core_time),
        .desc_valid(desc_valid), .desc_pending(desc_pending), .desc_ready(desc_ready), .desc(desc),
        .desc_addr(desc_addr), .desc_next(desc_next),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(4'd1), .cmd_conn_id(cmd_conn_id),
        .cmd_tag(cmd_conn_id[7:0]), .cmd_key(cmd_key), .cmd_vlan(12'd0),
        .req_valid(req_valid), .req_ready(req_ready), .req_kind(req_kind), .req_key(req_key),
        .req_vlan(req_vlan), .req_meta(req_meta), .req_cmd_op(req_cmd_op),
        .req_cmd_conn_id(req_cmd_conn_id), .req_cmd_tag(req_cmd_tag),
        .drop_valid(drop_valid), .drop_reason(drop_reason), .drop_port(drop_port)
    );

    // Port heads: a record is known (pending) from f_known and shows once its
    // descriptor latency has passed. Heads are refreshed on the falling edge
    // to keep elaboration small.
    integer p, idx;
    always @(negedge clk) begin
        for (p = 0; p < 4; p = p + 1) begin
            idx = p * MAXF + f_head[p];
            desc_valid[p] = (f_head[p] < f_count[p]) && (f_visible[idx] <= now);
            desc_pending[p] = (f_head[p] < f_count[p]) && (f_known[idx] <= now) && !desc_valid[p];
            desc[256*p +: 256] = {f_stamp[idx], f_verdict[idx], 4'd0, 11'd64, 11'd6, 1'b0, 12'd0, 5'd0,
                                  64'd0,
                                  32'd0, 16'd0, f_head[p][15:0],
                                  32'd0, 32'hC0DE0000 | p};
            desc_addr[10*p +: 10] = f_head[p][9:0];
            desc_next[10*p +: 10] = f_head[p][9:0] + 10'd1;
        end
    end

    // Time and handshakes
    integer out_count, last_time, last_port, command_next, command_sent, command_seen;
    integer drop_expected, drop_seen;
    integer stall;
    integer got_port, got_index, got_time;
    integer k;

    always @(posedge clk) begin
        if (!rst) begin
            now <= now + 1;
            for (p = 0; p < 4; p = p + 1)
                if (desc_valid[p] && desc_ready[p])
                    f_head[p] <= f_head[p] + 1;
            if (desc_ready & ~desc_valid) begin
                errors = errors + 1;
                $display("FAIL ready without valid %b %b", desc_ready, desc_valid);
            end
        end
    end

    always @(posedge clk)
        req_ready <= (($random(seed) & 255) >= stall);

    always @(posedge clk) begin
        if (!rst && req_valid && req_ready) begin
            checks = checks + 1;
            if (req_kind == 2'd2) begin
                if (req_cmd_conn_id != command_seen || req_key != {80'd0, req_cmd_conn_id}) begin
                    errors = errors + 1;
                    $display("FAIL command %0d out of order (expected %0d)", req_cmd_conn_id, command_seen);
                end
                command_seen = command_seen + 1;
            end else begin
                got_port  = req_meta[277:276];
                got_index = req_meta[79:64];
                got_time  = f_time[got_port * MAXF + got_index];
                if (got_time < last_time || (got_time == last_time && got_port < last_port)) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL order: port %0d time %0d after port %0d time %0d",
                                 got_port, got_time, last_port, last_time);
                end
                if (req_kind != ((f_verdict[got_port * MAXF + got_index] == 4'd0) ? 2'd0 : 2'd1)) begin
                    errors = errors + 1;
                    $display("FAIL kind %0d for verdict %0d", req_kind, f_verdict[got_port * MAXF + got_index]);
                end
                if (req_key[95:64] != 32'd0 || req_key[63:32] != (32'hC0DE0000 | got_port)) begin
                    errors = errors + 1;
                    $display("FAIL key %h", req_key);
                end
                last_time = got_time;
                last_port = got_port;
                out_count = out_count + 1;
            end
        end
        if (!rst && drop_valid)
            drop_seen = drop_seen + 1;
    end

    // Command source
    always @(posedge clk) begin
        if (rst)
            cmd_valid <= 1'b0;
        else if (cmd_valid && cmd_ready) begin
            cmd_valid <= 1'b0;
            command_sent = command_sent + 1;
        end else if (!cmd_valid && command_sent < command_next && ($random(seed) & 63) == 0) begin
            cmd_valid   <= 1'b1;
            cmd_conn_id <= command_sent;
            cmd_key     <= command_sent;
        end
    end

    // now_stamp ties the testbench clock to the DUT's core_time
    integer now_stamp;
    always @(*) now_stamp = core_time;

    // Frame generation for one run
    task generate_frames;
        input integer cycles;
        input integer rate;
        input integer spread;
        input integer held;
        integer t, q, i, start, verdict, latency;
        integer last_end [0:3];
        begin
            start = now + 50;
            for (q = 0; q < 4; q = q + 1)
                last_end[q] = (f_count[q] > 0) ? f_time[q * MAXF + f_count[q] - 1] : 0;
            for (t = start; t < start + cycles; t = t + 1)
                for (q = 0; q < 4; q = q + 1)
                    if (($random(seed) & 255) < rate && t > last_end[q] && f_count[q] < MAXF) begin
                        i = q * MAXF + f_count[q];
                        latency = ($random(seed) & 32'hff) % (spread + 1);
                        f_time[i]    = t;
                        f_stamp[i]   = (t - start + 50 + now_stamp) & 16'hffff;
                        f_known[i]   = t + latency;
                        // A fetch held off by data reads, now and then
                        if (($random(seed) & 255) < held)
                            latency = latency + (($random(seed) & 32'hfff) % 400);
                        // A frame cannot show before the previous one of its port
                        f_visible[i] = t + latency;
                        if (f_count[q] > 0 && f_visible[i] < f_visible[i - 1])
                            f_visible[i] = f_visible[i - 1];
                        verdict = $random(seed) & 15;
                        f_verdict[i] = (verdict < 8) ? 4'd0 : (verdict < 10) ? 4'd1 : verdict - 6;
                        if (f_verdict[i] >= 2 && f_verdict[i] <= 9)
                            drop_expected = drop_expected + 1;
                        f_count[q] = f_count[q] + 1;
                        last_end[q] = t;
                    end
        end
    endtask

    task drain;
        integer t;
        begin
            t = 0;
            while ((f_head[0] < f_count[0] || f_head[1] < f_count[1] || f_head[2] < f_count[2] ||
                    f_head[3] < f_count[3] || req_valid || command_seen < command_next) && t < 400000) begin
                @(posedge clk);
                t = t + 1;
            end
            repeat (5) @(posedge clk);
            if (t >= 400000) begin
                errors = errors + 1;
                $display("FAIL drain time-out");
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

    integer total;
    initial begin
        seed = 3;
        if ($value$plusargs("seed=%d", seed)) ;
        errors = 0; checks = 0; pass_count = 0; fail_count = 0; phase_errors = 0;
        now = 0; out_count = 0; last_time = 0; last_port = 0;
        command_next = 0; command_sent = 0; command_seen = 0;
        drop_expected = 0; drop_seen = 0; stall = 0;
        for (p = 0; p < 4; p = p + 1) begin
            f_count[p] = 0;
            f_head[p] = 0;
        end
        repeat (4) @(posedge clk);
        rst = 1'b0;
        @(posedge clk);

        // Segments n and n+1 ending 50 ns apart on ports 0 and 1, port 1 seen first
        f_time[0] = now + 100;          f_stamp[0] = core_time + 100;
        f_known[0] = now + 100 + HOLDOFF;
        f_visible[0] = now + 100 + HOLDOFF; f_verdict[0] = 4'd0;
        f_time[MAXF] = now + 104;       f_stamp[MAXF] = core_time + 104;
        f_known[MAXF] = now + 105;
        f_visible[MAXF] = now + 105;    f_verdict[MAXF] = 4'd0;
        f_count[0] = 1;
        f_count[1] = 1;
        drain;
        if (out_count != 2) begin
            errors = errors + 1;
            $display("FAIL 50 ns case: %0d records out", out_count);
        end
        report("two ports 50 ns apart keep their order");

        // Port 0's record is known 8 cycles after its stamp, but its fetch is
        // held off by data reads for 190 cycles, while port 1's record,
        // 60 cycles younger, shows at once
        f_time[1] = now + 100;          f_stamp[1] = core_time + 100;
        f_known[1] = now + 108;
        f_visible[1] = now + 298;       f_verdict[1] = 4'd0;
        f_time[MAXF + 1] = now + 160;   f_stamp[MAXF + 1] = core_time + 160;
        f_known[MAXF + 1] = now + 166;
        f_visible[MAXF + 1] = now + 166; f_verdict[MAXF + 1] = 4'd0;
        f_count[0] = 2;
        f_count[1] = 2;
        drain;
        if (out_count != 4) begin
            errors = errors + 1;
            $display("FAIL held fetch case: %0d records out", out_count);
        end
        report("older record with a held-off fetch goes first");

        // Dense traffic with descriptor latency up to the holdoff
        generate_frames(20000, 40, HOLDOFF, 0);
        drain;
        report("oldest first across four ports");

        // Known records whose fetch is held off up to 400 cycles
        generate_frames(20000, 20, HOLDOFF, 24);
        drain;
        report("oldest first with held fetches");

        // Same-cycle ends on every port: ties go to the lower port
        for (p = 0; p < 4; p = p + 1) begin
            idx = p * MAXF + f_count[p];
            f_time[idx] = now + 60; f_stamp[idx] = core_time + 60;
            f_known[idx] = now + 60 + p;
            f_visible[idx] = now + 60 + p; f_verdict[idx] = 4'd0;
            f_count[p] = f_count[p] + 1;
        end
        drain;
        report("ties by port");

        // Stamp wrap-around, commands interleaved, back-pressure
        stall = 120;
        command_next = 60;
        generate_frames(50000, 12, HOLDOFF, 8);
        drain;
        report("wrap-around, commands and back-pressure");

        // Commands alone, with no frame to take turns with
        stall = 0;
        command_next = command_next + 20;
        repeat (20000) @(posedge clk);
        if (command_seen != command_next) begin
            errors = errors + 1;
            $display("FAIL %0d of %0d commands taken with no frame waiting", command_seen, command_next);
        end
        report("commands alone");

        total = 0;
        for (p = 0; p < 4; p = p + 1)
            total = total + f_count[p];
        if (out_count != total) begin
            errors = errors + 1;
            $display("FAIL %0d of %0d records out", out_count, total);
        end
        if (drop_seen != drop_expected) begin
            errors = errors + 1;
            $display("FAIL %0d drop events, expected %0d", drop_seen, drop_expected);
        end
        report("every record once, drop events");

        $display("INFO %0d records, %0d commands, %0d drop events", out_count, command_seen, drop_seen);
        $display("RESULT tb_ingress_arb checks %0d pass %0d fail %0d", checks, pass_count, fail_count);
        $finish;
    end

endmodule

`default_nettype wire
