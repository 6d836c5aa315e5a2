`timescale 1ns/1ps
`default_nettype none

// up_store: order and content, no message offered before its last beat is in,
// whole messages at one beat a clock, and back-pressure when full
module tb_up_store;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    integer seed, errors, checks, pass_count, fail_count, phase_errors;

    reg         in_valid;
    wire        in_ready;
    reg  [63:0] in_data;
    reg         in_last;
    wire        out_valid;
    reg         out_ready;
    wire [63:0] out_data;
    wire        out_last;

    up_store dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data), .in_last(in_last),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last)
    );

    // Source: messages of 1 to 10 beats, beat k of message m carries {m, k, length}
    integer source_message, source_beat, source_length, source_gaps, pushed_beats;
    integer completed;       // messages whose last beat is in
    reg     source_on;
    always @(posedge clk) begin
        if (rst || !source_on) begin
            in_valid <= 1'b0;
        end else begin
            if (in_valid && in_ready) begin
                pushed_beats = pushed_beats + 1;
                if (in_last) begin
                    completed = completed + 1;
                    source_message = source_message + 1;
                    source_beat = 0;
                    source_length = 1 + ($random(seed) & 32'h7fff) % 10;
                end else
                    source_beat = source_beat + 1;
            end
            if (!in_valid || in_ready) begin
                in_valid <= (source_gaps == 0) || (($random(seed) & 3) == 0);
                in_data  <= {source_message[31:0], source_beat[15:0], source_length[15:0]};
                in_last  <= (source_beat == source_length - 1);
            end
        end
    end

    // Sink: every beat checked against the next one expected
    integer sink_message, sink_beat, taken;
    reg     sink_random, mid_message, out_valid_q;
    always @(posedge clk) begin
        out_ready <= sink_random ? (($random(seed) & 1) == 1) : 1'b1;
        out_valid_q <= out_valid;
        if (!rst && out_valid && !mid_message && !(completed > taken)) begin
            phase_errors = phase_errors + 1;
            $display("FAIL message %0d offered before its last beat was in", sink_message);
        end
        if (!rst && !sink_random && mid_message && !out_valid) begin
            phase_errors = phase_errors + 1;
            $display("FAIL gap inside message %0d at beat %0d", sink_message, sink_beat);
        end
        if (!rst && out_valid && out_ready) begin
            checks = checks + 1;
            if (out_data[63:32] != sink_message || out_data[31:16] != sink_beat ||
                out_last != (sink_beat == out_data[15:0] - 1)) begin
                phase_errors = phase_errors + 1;
                $display("FAIL beat %h last %b, expected message %0d beat %0d", out_data, out_last,
                         sink_message, sink_beat);
            end
            mid_message <= !out_last;
            if (out_last) begin
                taken = taken + 1;
                sink_message = sink_message + 1;
                sink_beat = 0;
            end else
                sink_beat = sink_beat + 1;
        end
    end

    task restart;
        begin
            rst = 1'b1;
            source_on = 1'b0;
            source_message = 0; source_beat = 0; source_length = 3; pushed_beats = 0; completed = 0;
            sink_message = 0; sink_beat = 0; taken = 0;
            mid_message = 1'b0;
            phase_errors = 0;
            repeat (3) @(posedge clk);
            rst = 1'b0;
            @(posedge clk);
        end
    endtask

    task verdict;
        input [8*40-1:0] name;
        begin
            if (phase_errors == 0 && taken > 0) begin
                pass_count = pass_count + 1;
                $display("PASS %0s (%0d messages)", name, taken);
            end else begin
                fail_count = fail_count + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask


    initial begin
        seed = 7;
        errors = 0; checks = 0; pass_count = 0; fail_count = 0;
        sink_random = 1'b0;
        source_gaps = 1;

        // a slow source with gaps, a sink that is always ready
        restart;
        source_on = 1'b1;
        repeat (4000) @(posedge clk);
        source_on = 1'b0;
        repeat (40) @(posedge clk);
        if (taken != completed) begin
            phase_errors = phase_errors + 1;
            $display("FAIL %0d messages in, %0d out", completed, taken);
        end
        verdict("slow source, sink always ready");

        // both sides random
        restart;
        sink_random = 1'b1;
        source_on = 1'b1;
        repeat (4000) @(posedge clk);
        source_on = 1'b0;
        repeat (200) @(posedge clk);
        if (taken != completed) begin
            phase_errors = phase_errors + 1;
            $display("FAIL %0d messages in, %0d out", completed, taken);
        end
        verdict("random source and sink");

        // the sink holds off: the buffer takes 32 beats and its head register, then stops taking
        restart;
        sink_random = 1'b0;
        source_gaps = 0;
        force out_ready = 1'b0;
        source_on = 1'b1;
        repeat (100) @(posedge clk);
        if (pushed_beats + (in_valid && in_ready) != 33 || in_ready) begin
            phase_errors = phase_errors + 1;
            $display("FAIL %0d beats taken in while the sink held off, in_ready %b", pushed_beats, in_ready);
        end
        release out_ready;
        repeat (400) @(posedge clk);
        source_on = 1'b0;
        repeat (100) @(posedge clk);
        if (taken != completed) begin
            phase_errors = phase_errors + 1;
            $display("FAIL %0d messages in, %0d out after the hold", completed, taken);
        end
        verdict("back-pressure when full");

        $display("RESULT tb_up_store checks %0d pass %0d fail %0d", checks, pass_count, fail_count);
        $finish;
    end

endmodule

`default_nettype wire
