`timescale 1ns/1ps
`default_nettype none

// cmd_router, table_snapshot and a message generator behind up_mux: command
// routing, the outstanding limit, refusals, snapshot segments, and whole
// messages on up_lo
module tb_messages;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    integer seed, errors, checks, pass_count, fail_count, phase_errors;

    // Command router
    reg         dn_valid;
    wire        dn_ready;
    reg  [63:0] dn_data;
    reg         dn_last;
    wire        cmd_valid;
    reg         cmd_ready;
    wire [3:0]  cmd_op;
    wire [15:0] cmd_conn_id;
    wire [7:0]  cmd_tag;
    wire [95:0] cmd_key;
    wire [11:0] cmd_vlan;
    wire        ctx_valid;
    reg         ctx_ready;
    wire [63:0] ctx_data;
    wire        ctx_last;
    reg         done_valid;
    wire        done_ready;
    reg  [3:0]  done_op, done_status;
    reg  [7:0]  done_tag;
    reg  [15:0] done_conn_id;
    wire [2:0]  outstanding;

    wire [2:0]   mux_valid, mux_ready, mux_last;
    wire [191:0] mux_data;

    cmd_router router (
        .clk(clk), .rst(rst),
        .dn_cmd_valid(dn_valid), .dn_cmd_ready(dn_ready), .dn_cmd_data(dn_data), .dn_cmd_last(dn_last),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_op(cmd_op), .cmd_conn_id(cmd_conn_id),
        .cmd_tag(cmd_tag), .cmd_key(cmd_key), .cmd_vlan(cmd_vlan),
        .ctx_cmd_valid(ctx_valid), .ctx_cmd_ready(ctx_ready), .ctx_cmd_data(ctx_data), .ctx_cmd_last(ctx_last),
        .done_valid(done_valid), .done_ready(done_ready), .done_op(done_op), .done_status(done_status),
        .done_tag(done_tag), .done_conn_id(done_conn_id),
        .rsp_valid(mux_valid[0]), .rsp_ready(mux_ready[0]), .rsp_data(mux_data[63:0]), .rsp_last(mux_last[0]),
        .outstanding(outstanding)
    );

    // Snapshot
    reg         snap_start;
    wire        snap_done;
    wire        snap_req;
    reg         snap_valid;
    wire        snap_ready;
    reg  [63:0] snap_data;
    reg         snap_last;
    wire [2:0]  table_queue;
    reg  [63:0] table_data;
    integer     snap_total, snap_sent;

    table_snapshot snapshot (
        .clk(clk), .rst(rst), .start(snap_start), .start_epoch(4'd0), .done(snap_done), .snap_req(snap_req),
        .snap_valid(snap_valid), .snap_ready(snap_ready), .snap_data(snap_data), .snap_last(snap_last),
        .table_queue(table_queue), .table_data(table_data),
        .out_valid(mux_valid[1]), .out_ready(mux_ready[1]), .out_data(mux_data[127:64]), .out_last(mux_last[1])
    );

    always @(posedge clk)
        table_data <= {32'h7AB1_E000 | table_queue, 32'h0000_0100 | table_queue};

    // Lookup table stream: slow, with gaps
    reg snap_running;
    always @(posedge clk) begin
        if (rst) begin
            snap_valid <= 1'b0;
            snap_running <= 1'b0;
        end else begin
            if (snap_req) begin
                snap_running <= 1'b1;
                snap_sent = 0;
            end
            if (snap_valid && snap_ready) begin
                snap_valid <= 1'b0;
                snap_sent = snap_sent + 1;
                if (snap_last)
                    snap_running <= 1'b0;
            end
            if (snap_running && (!snap_valid || snap_ready) && snap_sent < snap_total && ($random(seed) & 3) == 0) begin
                snap_valid <= 1'b1;
                snap_data  <= {32'h5A5A_0000, 32'd0 | snap_sent};
                snap_last  <= (snap_sent == snap_total - 1);
            end
        end
    end

    // Generator of class-L messages of 1..36 beats
    reg [63:0] gen_data;
    reg        gen_valid, gen_last;
    integer    gen_count, gen_beat, gen_length, gen_sent;
    reg [15:0] gen_length_field;
    reg [31:0] gen_id;
    always @(posedge clk) begin
        if (rst) begin
            gen_valid <= 1'b0;
            gen_beat = 0;
            gen_sent = 0;
        end else if (!gen_valid || mux_ready[2]) begin
            if (gen_valid && gen_last)
                gen_sent = gen_sent + 1;
            gen_valid <= 1'b0;
            if (gen_sent + (gen_beat > 0 ? 1 : 0) < gen_count || gen_beat > 0) begin
                if (gen_beat == 0)
                    gen_length = 1 + (($random(seed) & 63) % 36);
                gen_length_field = gen_length;
                gen_id = gen_sent;
                gen_valid <= 1'b1;
                gen_data  <= (gen_beat == 0) ? {4'd9, 12'd0, gen_length_field, gen_id}
                                             : {4'd9, 28'd0, 32'd0 | gen_beat};
                gen_last  <= (gen_beat == gen_length - 1);
                gen_beat  = (gen_beat == gen_length - 1) ? 0 : gen_beat + 1;
            end
        end
    end
    assign mux_valid[2] = gen_valid;
    assign mux_data[191:128] = gen_data;
    assign mux_last[2] = gen_last;

    wire        lo_valid, lo_last;
    reg         lo_ready;
    wire [63:0] lo_data;

    up_mux #(.SOURCES(3)) mux (
        .clk(clk), .rst(rst), .in_valid(mux_valid), .in_ready(mux_ready), .in_data(mux_data),
        .in_last(mux_last), .out_valid(lo_valid), .out_ready(lo_ready), .out_data(lo_data), .out_last(lo_last)
    );

    always @(posedge clk) begin
        lo_ready  <= (($random(seed) & 3) != 0);
        cmd_ready <= (($random(seed) & 1) != 0);
        ctx_ready <= (($random(seed) & 1) != 0);
    end

    // up_lo parser
    reg [63:0] expected_rsp [0:63];
    integer    rsp_expected, rsp_seen;
    integer    in_message, message_type, beat_index, message_length;
    integer    gen_seen, snap_beats, credit_beats, snap_offset, snap_source, snap_final;
    integer    snap_segments_final;
    reg [31:0] word_index;

    always @(posedge clk) begin
        if (!rst && lo_valid && lo_ready) begin
            checks = checks + 1;
            if (!in_message) begin
                message_type = lo_data[63:60];
                beat_index = 0;
                in_message = !lo_last;
                case (message_type)
                4: begin
                    if (!lo_last || rsp_seen >= rsp_expected || lo_data !== expected_rsp[rsp_seen]) begin
                        errors = errors + 1;
                        $display("FAIL CMD_RSP %h", lo_data);
                    end
                    rsp_seen = rsp_seen + 1;
                end
                6: begin
                    snap_offset = lo_data[47:32];
                    snap_final  = lo_data[31];
                    snap_source = lo_data[30:24];
                    if (snap_final)
                        snap_segments_final = snap_segments_final + 1;
                end
                9: begin
                    message_length = lo_data[47:32];
                    if (lo_last) begin
                        gen_seen = gen_seen + 1;
                        if (message_length != 1) begin
                            errors = errors + 1;
                            $display("FAIL generator message cut short");
                        end
                    end
                end
                default: begin
                    errors = errors + 1;
                    $display("FAIL unexpected header %h", lo_data);
                end
                endcase
            end else begin
                beat_index = beat_index + 1;
                if (message_type == 9 && lo_data !== {4'd9, 28'd0, 32'd0 | beat_index}) begin
                    errors = errors + 1;
                    $display("FAIL generator beat %h at %0d (interleaved?)", lo_data, beat_index);
                end
                word_index = snap_offset + beat_index - 1;
                if (message_type == 6 && snap_source == 0) begin
                    if (lo_data !== {32'h5A5A_0000, word_index} || beat_index > 32) begin
                        errors = errors + 1;
                        $display("FAIL snapshot beat %h at offset %0d+%0d", lo_data, snap_offset, beat_index - 1);
                    end
                    snap_beats = snap_beats + 1;
                end
                if (message_type == 6 && snap_source == 2) begin
                    word_index = beat_index - 1;
                    if (lo_data !== {32'h7AB1_E000 | word_index, 32'h0000_0100 | word_index}) begin
                        errors = errors + 1;
                        $display("FAIL credit table beat %h", lo_data);
                    end
                    credit_beats = credit_beats + 1;
                end
                if (message_type == 4 || (message_type == 9 && beat_index >= message_length)) begin
                    errors = errors + 1;
                    $display("FAIL message too long");
                end
                if (lo_last) begin
                    in_message = 0;
                    if (message_type == 9) begin
                        if (beat_index != message_length - 1) begin
                            errors = errors + 1;
                            $display("FAIL generator message of %0d beats, header says %0d", beat_index + 1,
                                     message_length);
                        end
                        gen_seen = gen_seen + 1;
                    end
                end
            end
        end
    end

    // Context commands seen
    reg [64:0] ctx_seen [0:63];
    integer    ctx_count;
    always @(posedge clk)
        if (!rst && ctx_valid && ctx_ready) begin
            ctx_seen[ctx_count] = {ctx_last, ctx_data};
            ctx_count = ctx_count + 1;
        end

    reg [123:0] lookup_seen [0:63];
    integer     lookup_count;
    always @(posedge clk)
        if (!rst && cmd_valid && cmd_ready) begin
            lookup_seen[lookup_count] = {cmd_op, cmd_tag, cmd_conn_id, cmd_key};
            lookup_count = lookup_count + 1;
        end

    task send_beat;
        input [63:0] data;
        input        last;
        begin
            dn_valid <= 1'b1;
            dn_data  <= data;
            dn_last  <= last;
            @(posedge clk);
            while (!dn_ready) @(posedge clk);
            dn_valid <= 1'b0;
        end
    endtask

    function [63:0] command;
        input [3:0]  op;
        input [7:0]  tag;
        input [15:0] conn;
        command = {4'd2, 12'd0, op, 4'd0, tag, conn, 16'd0};
    endfunction

    task complete;
        input [3:0]  op;
        input [3:0]  status;
        input [7:0]  tag;
        input [15:0] conn;
        begin
            expected_rsp[rsp_expected] = {4'd4, 12'd0, op, status, tag, conn, 16'd0};
            rsp_expected = rsp_expected + 1;
            done_valid   <= 1'b1;
            done_op      <= op;
            done_status  <= status;
            done_tag     <= tag;
            done_conn_id <= conn;
            @(posedge clk);
            while (!done_ready) @(posedge clk);
            done_valid <= 1'b0;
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

    integer i, t;
    initial begin
        seed = 13;
        if ($value$plusargs("seed=%d", seed)) ;
        errors = 0; checks = 0; pass_count = 0; fail_count = 0; phase_errors = 0;
        dn_valid = 0; dn_data = 0; dn_last = 0; done_valid = 0; snap_start = 0; snap_total = 0;
        gen_count = 0; rsp_expected = 0; rsp_seen = 0; in_message = 0; gen_seen = 0;
        snap_beats = 0; credit_beats = 0; snap_segments_final = 0; ctx_count = 0; lookup_count = 0;
        repeat (4) @(posedge clk);
        rst = 1'b0;
        @(posedge clk);

        // Routing of each opcode
        send_beat(command(4'd1, 8'h11, 16'h0101), 1'b0);
        send_beat(64'h0A00_0001_0A00_0002, 1'b0);
        send_beat({32'h1234_5678, 20'd0, 12'h0AB}, 1'b1);
        send_beat(command(4'd2, 8'h12, 16'h0202), 1'b1);
        send_beat(command(4'd3, 8'h13, 16'h0000), 1'b1);
        send_beat(command(4'd4, 8'h14, 16'h0303), 1'b0);
        send_beat(64'h0000_0000_0000_0060, 1'b0);
        send_beat(64'h5555_5555_5555_5555, 1'b0);
        send_beat(64'h6666_6666_6666_6666, 1'b1);
        repeat (30) @(posedge clk);
        if (lookup_count != 2 ||
            lookup_seen[0] !== {4'd1, 8'h11, 16'h0101, 64'h0A00_0001_0A00_0002, 32'h1234_5678} ||
            lookup_seen[1][123:96] !== {4'd2, 8'h12, 16'h0202}) begin
            errors = errors + 1;
            $display("FAIL lookup commands %0d %h", lookup_count, lookup_seen[0]);
        end
        if (cmd_vlan !== 12'h0AB && lookup_count == 1) begin
            errors = errors + 1;
            $display("FAIL insert VLAN");
        end
        if (ctx_count != 5 || ctx_seen[0] !== {1'b1, command(4'd3, 8'h13, 16'h0000)} ||
            ctx_seen[1] !== {1'b0, command(4'd4, 8'h14, 16'h0303)} ||
            ctx_seen[4] !== {1'b1, 64'h6666_6666_6666_6666}) begin
            errors = errors + 1;
            $display("FAIL context commands %0d", ctx_count);
        end
        report("command routing");

        // Four outstanding: a fifth waits for a completion
        if (outstanding != 4) begin
            errors = errors + 1;
            $display("FAIL outstanding %0d", outstanding);
        end
        dn_valid <= 1'b1;
        dn_data  <= command(4'd2, 8'h15, 16'h0404);
        dn_last  <= 1'b1;
        repeat (20) @(posedge clk);
        if (lookup_count != 2) begin
            errors = errors + 1;
            $display("FAIL fifth command accepted");
        end
        complete(4'd1, 4'd0, 8'h11, 16'h0101);
        while (!dn_ready) @(posedge clk);
        @(posedge clk);
        dn_valid <= 1'b0;
        repeat (20) @(posedge clk);
        if (lookup_count != 3) begin
            errors = errors + 1;
            $display("FAIL fifth command not issued after a completion");
        end
        complete(4'd2, 4'd2, 8'h12, 16'h0202);
        complete(4'd3, 4'd0, 8'h13, 16'h0000);
        complete(4'd4, 4'd0, 8'h14, 16'h0303);
        complete(4'd2, 4'd0, 8'h15, 16'h0404);
        report("outstanding limit");

        // Unknown opcode and a short insert are refused
        expected_rsp[rsp_expected] = {4'd4, 12'd0, 4'd9, 4'd15, 8'h16, 16'h0505, 16'd0};
        rsp_expected = rsp_expected + 1;
        send_beat(command(4'd9, 8'h16, 16'h0505), 1'b0);
        send_beat(64'd0, 1'b1);
        expected_rsp[rsp_expected] = {4'd4, 12'd0, 4'd1, 4'd15, 8'h17, 16'h0606, 16'd0};
        rsp_expected = rsp_expected + 1;
        send_beat(command(4'd1, 8'h17, 16'h0606), 1'b0);
        send_beat(64'd0, 1'b1);
        send_beat(command(4'd2, 8'h18, 16'h0707), 1'b1);
        repeat (40) @(posedge clk);
        if (lookup_count != 4 || lookup_seen[3][123:96] !== {4'd2, 8'h18, 16'h0707}) begin
            errors = errors + 1;
            $display("FAIL command after refusals");
        end
        complete(4'd2, 4'd0, 8'h18, 16'h0707);
        repeat (40) @(posedge clk);
        if (rsp_seen != rsp_expected || outstanding != 0) begin
            errors = errors + 1;
            $display("FAIL responses %0d of %0d, outstanding %0d", rsp_seen, rsp_expected, outstanding);
        end
        report("refusals");

        // Snapshot while other sources keep up_lo busy
        gen_count = 40;
        snap_total = 77;
        snap_start <= 1'b1;
        @(posedge clk);
        snap_start <= 1'b0;
        for (i = 0; i < 6; i = i + 1) begin
            send_beat(command(4'd2, 8'h20 + i, 16'h0800 + i), 1'b1);
            t = 0;
            while (lookup_count < 5 + i && t < 100) begin
                @(posedge clk);
                t = t + 1;
            end
            complete(4'd2, 4'd0, 8'h20 + i, 16'h0800 + i);
        end
        t = 0;
        while (!snap_done && t < 20000) begin
            @(posedge clk);
            t = t + 1;
        end
        while ((gen_seen < gen_count || rsp_seen < rsp_expected || in_message) && t < 20000) begin
            @(posedge clk);
            t = t + 1;
        end
        if (t >= 20000 || snap_beats != 77 || credit_beats != 8 || snap_segments_final != 2 ||
            gen_seen != 40 || rsp_seen != rsp_expected) begin
            errors = errors + 1;
            $display("FAIL snapshot after %0d cycles: %0d beats, credits %0d, final %0d, generator %0d, responses %0d/%0d",
                     t, snap_beats, credit_beats, snap_segments_final, gen_seen, rsp_seen, rsp_expected);
        end
        report("snapshot and whole messages on up_lo");

        $display("RESULT tb_messages checks %0d pass %0d fail %0d", checks, pass_count, fail_count);
        $finish;
    end

endmodule

`default_nettype wire
