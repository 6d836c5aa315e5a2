`timescale 1ns/1ps
`default_nettype none

// link_slice: every beat once and in order under random and long stalls on
// both sides, a beat a clock when neither side stalls, no ready or valid
// that follows the other side within a clock, and no ready in reset
module slice_tb;

    reg clk = 1'b0;
    always #5 clk = !clk;

    reg         rst = 1'b1;
    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [64:0] in_data = 65'd0;
    wire        out_valid;
    reg         out_ready = 1'b0;
    wire [64:0] out_data;

    link_slice #(.WIDTH(65)) dut (
        .clk(clk), .rst(rst),
        .in_valid(in_valid), .in_ready(in_ready), .in_data(in_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data)
    );

    integer seed = 7;
    integer errors = 0;
    integer sent = 0;
    integer received = 0;
    integer phase = 0;
    integer cycle = 0;
    integer streak = 0;
    reg     taken = 1'b0;

    // Source: a counter, held while not taken, with gaps set by the phase
    function source_on;
        input integer p;
        case (p)
            0: source_on = 1'b1;
            1: source_on = ($random(seed) & 3) != 0;
            2: source_on = ($random(seed) & 1) != 0;
            3: source_on = 1'b1;
            default: source_on = 1'b0;
        endcase
    endfunction

    // Sink: always ready, random, or stalled for long stretches
    function sink_on;
        input integer p;
        input integer c;
        case (p)
            0: sink_on = 1'b1;
            1: sink_on = ($random(seed) & 1) != 0;
            2: sink_on = ($random(seed) & 3) == 0;
            3: sink_on = (c % 40) > 30;
            default: sink_on = 1'b1;
        endcase
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            if (in_ready) begin
                errors = errors + 1;
                $display("FAIL ready in reset at cycle %0d", cycle);
            end
        end else begin
            taken = in_valid && in_ready;
            if (taken)
                sent = sent + 1;
            if (out_valid && out_ready) begin
                if (out_data !== {1'b0, 32'h5a5a_0000 + received[31:0], received[31:0]}) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("FAIL beat %0d came out as %h", received, out_data);
                end
                received = received + 1;
                streak = streak + 1;
            end else
                streak = 0;
            if (phase == 0 && cycle > 20 && streak == 0) begin
                errors = errors + 1;
                $display("FAIL bubble with both sides free at cycle %0d", cycle);
            end
        end
    end

    // Both handshakes change on the falling edge, and the other side's
    // signal must not move before the next rising edge
    reg in_ready_seen, out_valid_seen;
    always @(negedge clk) begin
        if (!rst && (!in_valid || taken)) begin
            in_valid <= source_on(phase);
            in_data  <= {1'b0, 32'h5a5a_0000 + sent[31:0], sent[31:0]};
        end
        out_ready <= sink_on(phase, cycle);
        in_ready_seen  = in_ready;
        out_valid_seen = out_valid;
        #1;
        if (in_ready !== in_ready_seen || out_valid !== out_valid_seen) begin
            errors = errors + 1;
            $display("FAIL handshake moved between clock edges at cycle %0d", cycle);
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        for (phase = 0; phase < 4; phase = phase + 1)
            repeat (3000) @(posedge clk);
        repeat (10) @(posedge clk);
        if (received != sent) begin
            errors = errors + 1;
            $display("FAIL %0d beats in, %0d out", sent, received);
        end
        $display("slice: %0d beats", received);
        if (errors == 0)
            $display("slice: PASS");
        else
            $display("slice: FAIL (%0d errors)", errors);
        $finish;
    end

endmodule

`default_nettype wire
