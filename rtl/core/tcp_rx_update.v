`default_nettype none

// Receive-side TCP update of one segment against its context words. The
// first step forms the scaled window and the sums that do not depend on each
// other, the second the differences that classify the segment, and the third
// picks the disposition and builds the new W5/W6 and the ACK request.
// LATENCY 0 leaves all three combinational, 1 registers after the first step
// and 2 after the first and second. Outputs are never registered here. The
// unit holds no state, so its caller keeps back-to-back segments of one
// connection apart by the latency. PRESCALED 1 takes the scaled window from
// w4_window, which the caller forms from W4 when it stores the context. HOLD
// 1 takes the old words in the last step from the held_ inputs, which the
// caller keeps equal to the words of that segment, instead of from copies
// carried through the steps. The two credit flags are read in the last step
// too, so the caller can judge credit as late as its commit allows.
module tcp_rx_update #(
    parameter LATENCY   = 1,
    parameter PRESCALED = 0,
    parameter HOLD      = 0
) (
    /* verilator lint_off UNUSEDSIGNAL */ input  wire        clk, /* verilator lint_on UNUSEDSIGNAL */ // unused at LATENCY 0
    /* verilator lint_off UNUSEDSIGNAL */ input  wire        rst, /* verilator lint_on UNUSEDSIGNAL */

    /* verilator lint_off UNUSEDSIGNAL */ input  wire [63:0] w4, /* verilator lint_on UNUSEDSIGNAL */ // window fields only
    /* verilator lint_off UNUSEDSIGNAL */ input  wire [29:0] w4_window, /* verilator lint_on UNUSEDSIGNAL */ // with PRESCALED only
    input  wire [63:0] w5,
    input  wire [63:0] w6,
    /* verilator lint_off UNUSEDSIGNAL */ input  wire [63:0] w7, /* verilator lint_on UNUSEDSIGNAL */ // snd_nxt only
    /* verilator lint_off UNUSEDSIGNAL */ // with HOLD only
    input  wire [63:0] held_w5,
    input  wire [63:0] held_w6,
    input  wire [15:0] held_window,
    input  wire [31:0] held_snd_nxt,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] seg_seq,
    input  wire [31:0] seg_ack,
    /* verilator lint_off UNUSEDSIGNAL */ input  wire [7:0]  seg_flags, /* verilator lint_on UNUSEDSIGNAL */ // ACK, RST, SYN, FIN only
    input  wire [15:0] seg_window,
    input  wire [10:0] seg_len,
    input  wire        credit_ok,
    input  wire        exception_credit_ok,
    input  wire        link_up,

    output reg  [63:0] new_w5,
    output reg  [63:0] new_w6,
    output reg  [7:0]  dirty,
    output reg  [1:0]  decision,
    output reg  [10:0] deliver_trim,
    output reg  [10:0] deliver_len,
    output reg  [4:0]  drop_reason,
    output reg  [1:0]  ack_request,
    output reg  [31:0] ack_number,
    output reg  [15:0] ack_window,
    output reg  [31:0] ack_sequence,
    output reg         credit_take
);

    localparam [1:0] DECIDE_DROP      = 2'd0;
    localparam [1:0] DECIDE_DELIVER   = 2'd1;
    localparam [1:0] DECIDE_EXCEPTION = 2'd2;

    localparam [1:0] ACK_NONE       = 2'd0;
    localparam [1:0] ACK_CUMULATIVE = 2'd1;
    localparam [1:0] ACK_DUPLICATE  = 2'd2;

    localparam [4:0] REASON_NO_CREDIT    = 5'd8;
    localparam [4:0] REASON_LINK_DOWN    = 5'd9;
    localparam [4:0] REASON_OUT_OF_WINDOW = 5'd16;
    localparam [4:0] REASON_GAP          = 5'd17;
    localparam [4:0] REASON_DUPLICATE    = 5'd18;
    localparam [4:0] REASON_ACK_ONLY     = 5'd19;
    localparam [4:0] REASON_CLOSED       = 5'd20;

    // Step one: window, sums and differences of the inputs
    wire        a_fin    = seg_flags[0];
    wire [11:0] a_space  = {1'b0, seg_len} + {11'd0, a_fin};
    wire [31:0] a_rcv    = w5[31:0];
    wire [3:0]  a_scale  = (w4[19:16] > 4'd14) ? 4'd14 : w4[19:16];
    wire [29:0] a_window = PRESCALED ? w4_window : {14'd0, w4[15:0]} << a_scale;
    wire [31:0] a_edge   = a_rcv + {2'b00, a_window};
    wire [31:0] a_end    = seg_seq + {20'd0, a_space};
    wire [31:0] a_start  = seg_seq - a_rcv;
    /* verilator lint_off UNUSEDSIGNAL */ wire [31:0] a_acked = seg_ack - w6[31:0]; /* verilator lint_on UNUSEDSIGNAL */ // sign only
    // the compare with W6 is split in eight-bit parts, joined after the step
    // register, because W6 may come straight from a RAM output
    wire [47:0] a_heard = {seg_window, seg_ack};
    reg  [5:0]  a_same;
    integer     part;
    always @(*)
        for (part = 0; part < 6; part = part + 1)
            a_same[part] = (a_heard[8*part +: 8] == w6[8*part +: 8]);

    localparam A_W = 5*32 + 12 + 7 + 64 + 64 + 32 + 16 + 16 + 32 + 4 + 11 + 1;
    wire [A_W-1:0] a_bus = {seg_seq, a_edge, a_end, a_start, a_rcv, a_space, a_acked[31], a_same,
                            w5, w6, seg_ack, seg_window, w4[15:0], w7[31:0],
                            seg_flags[4], seg_flags[2:0], seg_len, link_up};
    wire [A_W-1:0] b_bus;

    generate
        if (LATENCY >= 1) begin : step_one
            reg [A_W-1:0] held;
            always @(posedge clk) begin
                if (rst)
                    held <= {A_W{1'b0}};
                else
                    held <= a_bus;
            end
            assign b_bus = held;
        end else begin : step_one_bypass
            assign b_bus = a_bus;
        end
    endgenerate

    // Step two: sequence tests, all modulo 2^32
    /* verilator lint_off UNUSEDSIGNAL */ wire [31:0] b_seq; /* verilator lint_on UNUSEDSIGNAL */ // unused since the window check takes the segment end
    wire [31:0] b_edge, b_end, b_start, b_rcv;
    wire [11:0] b_space;
    wire        b_ack_older;
    wire [5:0]  b_same_parts;
    wire [63:0] b_w5;
    wire [63:0] b_w6;
    wire [31:0] b_seg_ack;
    wire [15:0] b_seg_window, b_advertised;
    wire [31:0] b_snd_nxt;
    wire [3:0]  b_flags;
    wire [10:0] b_len;
    wire        b_link;
    assign {b_seq, b_edge, b_end, b_start, b_rcv, b_space, b_ack_older, b_same_parts,
            b_w5, b_w6, b_seg_ack, b_seg_window, b_advertised, b_snd_nxt,
            b_flags, b_len, b_link} = b_bus;

    wire        b_same   = &b_same_parts;
    wire [31:0] b_reach  = b_end - b_rcv;
    wire [31:0] b_over   = b_end - b_edge;
    wire        beyond   = !b_start[31] && (b_start != 32'd0);
    wire        all_old  = b_reach[31] || (b_reach == 32'd0);
    wire        overrun  = !b_over[31] && (b_over != 32'd0);
    wire [10:0] trim     = 11'd0 - b_start[10:0];
    wire        no_space = (b_space == 12'd0);

    localparam B_W = 5 + 11 + 32 + 64 + 64 + 32 + 16 + 16 + 32 + 4 + 11 + 1 + 2;
    wire [B_W-1:0] c_in = {beyond, all_old, overrun, no_space, b_ack_older, trim,
                           b_end, b_w5, b_w6, b_seg_ack, b_seg_window, b_advertised, b_snd_nxt,
                           b_flags, b_len, b_link, b_same, 1'b0};
    wire [B_W-1:0] c_bus;

    generate
        if (LATENCY >= 2) begin : step_two
            reg [B_W-1:0] held;
            always @(posedge clk) begin
                if (rst)
                    held <= {B_W{1'b0}};
                else
                    held <= c_in;
            end
            assign c_bus = held;
        end else begin : step_two_bypass
            assign c_bus = c_in;
        end
    endgenerate

    // Step three: disposition
    wire        c_beyond, c_all_old, c_overrun, c_no_space, c_ack_older;
    wire [10:0] c_trim;
    wire [31:0] c_end;
    wire [63:0] c_w5_bus;
    wire [63:0] c_w6_bus;
    wire [31:0] c_seg_ack;
    wire [15:0] c_seg_window, c_advertised_bus;
    wire [31:0] c_snd_nxt_bus;
    wire [3:0]  c_flags;
    wire [10:0] c_len;
    wire        c_link, c_same;
    /* verilator lint_off UNUSEDSIGNAL */ wire c_spare; /* verilator lint_on UNUSEDSIGNAL */
    assign {c_beyond, c_all_old, c_overrun, c_no_space, c_ack_older, c_trim,
            c_end, c_w5_bus, c_w6_bus, c_seg_ack, c_seg_window, c_advertised_bus, c_snd_nxt_bus,
            c_flags, c_len, c_link, c_same, c_spare} = c_bus;

    wire [63:0] c_w5_old     = HOLD ? held_w5 : c_w5_bus;
    wire [63:0] c_w6_old     = HOLD ? held_w6 : c_w6_bus;
    wire [15:0] c_advertised = HOLD ? held_window : c_advertised_bus;
    wire [31:0] c_snd_nxt    = HOLD ? held_snd_nxt : c_snd_nxt_bus;

    wire c_fin    = c_flags[0];
    wire c_syn    = c_flags[1];
    wire c_rst    = c_flags[2];
    wire c_ackf   = c_flags[3];
    // the two state bits that steer the decision always come through the steps
    wire c_finned = c_w5_bus[32];
    wire c_closed = c_w5_bus[33];

    // The peer's acknowledgement is kept unless it is older than the one held
    wire take_ack = c_ackf && !c_ack_older;

    reg  take_w6;
    always @(*) begin
        new_w5       = c_w5_old;
        take_w6      = 1'b0;
        decision     = DECIDE_DROP;
        ack_request  = ACK_NONE;
        deliver_trim = 11'd0;
        deliver_len  = 11'd0;
        drop_reason  = 5'd0;
        ack_number   = c_w5_old[31:0];
        credit_take  = 1'b0;

        if (c_syn || c_rst) begin
            if (!c_link)
                drop_reason = REASON_LINK_DOWN;
            else if (!exception_credit_ok)
                drop_reason = REASON_NO_CREDIT;
            else begin
                decision    = DECIDE_EXCEPTION;
                new_w5[33]  = 1'b1;
                credit_take = 1'b1;
            end
        end else if (c_closed)
            drop_reason = REASON_CLOSED;
        else if (c_no_space) begin
            drop_reason = REASON_ACK_ONLY;
            take_w6     = take_ack;
        end else if (c_beyond) begin
            // A segment that starts after rcv_nxt is out of window when it
            // ends beyond the window, and a gap otherwise.
            drop_reason = c_overrun ? REASON_OUT_OF_WINDOW : REASON_GAP;
            ack_request = ACK_DUPLICATE;
        end else if (c_all_old) begin
            drop_reason = REASON_DUPLICATE;
            ack_request = ACK_DUPLICATE;
        end else if (c_overrun) begin
            drop_reason = REASON_OUT_OF_WINDOW;
            ack_request = ACK_DUPLICATE;
        end else if (c_finned)
            drop_reason = REASON_CLOSED;
        else if (!c_link)
            drop_reason = REASON_LINK_DOWN;
        else if (!credit_ok)
            drop_reason = REASON_NO_CREDIT;
        else begin
            decision     = DECIDE_DELIVER;
            deliver_trim = c_trim;
            deliver_len  = c_len - c_trim;
            credit_take  = 1'b1;
            new_w5[31:0] = c_end;
            new_w5[32]   = c_fin;
            new_w5[47:40] = 8'd0;
            ack_request  = ACK_CUMULATIVE;
            ack_number   = c_end;
            take_w6      = take_ack;
        end

        new_w6       = take_w6 ? {c_w6_old[63:48], c_seg_window, c_seg_ack} : c_w6_old;
        dirty        = 8'd0;
        dirty[5]     = (decision == DECIDE_DELIVER) || (decision == DECIDE_EXCEPTION && !c_closed);
        dirty[6]     = take_w6 && !c_same;
        ack_window   = c_advertised;
        ack_sequence = c_snd_nxt;
    end

endmodule

`default_nettype wire
