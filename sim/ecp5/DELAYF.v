// Behavioural model of the ECP5 dynamic input delay
`timescale 1ps/1ps
`default_nettype none

module DELAYF #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  wire A,
    input  wire LOADN,
    input  wire MOVE,
    input  wire DIRECTION,
    output reg  Z,
    output wire CFLAG
);

    // 128 taps of about 25 ps. LOADN low restores DEL_VALUE. Each rising edge of
    // MOVE steps one tap, later with DIRECTION low and earlier with it high.
    // CFLAG is high while the counter is at the end it is being moved towards.
    localparam TAP_PS = 25;

    reg [6:0] taps;

    initial begin
        taps = DEL_VALUE[6:0];
    end

    always @(posedge MOVE or negedge LOADN)
        if (!LOADN)
            taps <= DEL_VALUE[6:0];
        else if (!DIRECTION && taps != 7'd127)
            taps <= taps + 7'd1;
        else if (DIRECTION && taps != 7'd0)
            taps <= taps - 7'd1;

    assign CFLAG = DIRECTION ? (taps == 7'd0) : (taps == 7'd127);

    initial begin
        Z = 1'b0;
        if (DEL_MODE != "USER_DEFINED")
            $display("DELAYF %m: DEL_MODE %s is modelled as USER_DEFINED", DEL_MODE);
    end

    // Transport delay through a queue of pending changes. "Z <= #(delay) A" would
    // queue them under Icarus, but Verilator suspends the process for the delay
    // and loses every change of A meanwhile, which breaks lanes delayed by more
    // than the time between two of their edges (67 taps at 600 Mb/s).
    localparam DEPTH = 16;
    reg        pending_value [0:DEPTH-1];
    reg [63:0] pending_time  [0:DEPTH-1];
    reg [3:0]  head;
    reg [3:0]  tail;

    initial begin
        head = 4'd0;
        tail = 4'd0;
    end

    always @(A) begin
        if (tail + 4'd1 == head)
            $display("DELAYF %m: more than %0d changes pending", DEPTH - 1);
        pending_value[tail] = A;
        pending_time[tail] = $time + TAP_PS * taps;
        tail = tail + 4'd1;
    end

    always begin
        wait (head != tail);
        if (pending_time[head] > $time) begin
            /* verilator lint_off ZERODLY */
            #(pending_time[head] - $time);
            /* verilator lint_on ZERODLY */
        end
        Z <= pending_value[head];
        head = head + 4'd1;
    end

endmodule

`default_nettype wire
