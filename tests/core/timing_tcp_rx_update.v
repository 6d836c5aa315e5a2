`default_nettype none

// Registers around tcp_rx_update so its paths are timed from and to flip-flops
module timing_tcp_rx_update #(
    parameter LATENCY = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [63:0]  in_word,
    input  wire [3:0]   in_select,
    output reg  [247:0] out_word
);

    reg [63:0] w4, w5, w6, w7;
    reg [31:0] seg_seq, seg_ack;
    reg [7:0]  seg_flags;
    reg [15:0] seg_window;
    reg [10:0] seg_len;
    reg [2:0]  status;

    always @(posedge clk) begin
        case (in_select)
            4'd0: w4 <= in_word;
            4'd1: w5 <= in_word;
            4'd2: w6 <= in_word;
            4'd3: w7 <= in_word;
            4'd4: {seg_seq, seg_ack} <= in_word;
            default: {seg_flags, seg_window, seg_len, status} <= in_word[40:3];
        endcase
    end

    wire [63:0] new_w5, new_w6;
    wire [7:0]  dirty;
    wire [1:0]  decision, ack_request;
    wire [10:0] trim, len;
    wire [4:0]  reason;
    wire [31:0] ack_number, ack_sequence;
    wire [15:0] ack_window;
    wire        take;

    tcp_rx_update #(.LATENCY(LATENCY)) update (
        .clk(clk), .rst(rst), .w4(w4), .w4_window(30'd0), .w5(w5), .w6(w6), .w7(w7),
        .held_w5(64'd0), .held_w6(64'd0), .held_window(16'd0), .held_snd_nxt(32'd0),
        .seg_seq(seg_seq), .seg_ack(seg_ack), .seg_flags(seg_flags), .seg_window(seg_window),
        .seg_len(seg_len), .credit_ok(status[0]), .exception_credit_ok(status[1]), .link_up(status[2]),
        .new_w5(new_w5), .new_w6(new_w6), .dirty(dirty), .decision(decision), .deliver_trim(trim),
        .deliver_len(len), .drop_reason(reason), .ack_request(ack_request), .ack_number(ack_number),
        .ack_window(ack_window), .ack_sequence(ack_sequence), .credit_take(take));

    // Every output reaches its own flip-flop
    always @(posedge clk)
        out_word <= {new_w5, new_w6, dirty, decision, trim, len, reason, ack_request, take,
                     ack_window, ack_number, ack_sequence};

endmodule

`default_nettype wire
