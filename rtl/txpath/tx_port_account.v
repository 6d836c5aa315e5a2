`default_nettype none
// Follows the frames handed to one port_tx. The kind of each frame is queued
// when its last beat is taken, and the port's sent and aborted counts retire
// the queue in order, one frame a clock, which gives the ACK and host frame
// statistics and a pulse for each freed host buffer. After a reset the
// port may still be sending frames from before it, so nothing is handed to
// the port until its counts have stood still for QUIET_CYCLES.
module tx_port_account #(
    parameter QUIET_CYCLES = 2048
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        handed,
    input  wire [1:0]  handed_kind,
    input  wire [15:0] frames_sent,
    input  wire [15:0] frames_aborted,

    output reg         synced,
    output wire        room,
    output reg  [4:0]  ack_outstanding,
    output reg  [4:0]  host_outstanding,
    output reg         freed,

    output reg         stat_ack_sent,
    output reg         stat_duplicate_sent,
    output reg         stat_ack_aborted,
    output reg         stat_host_sent,
    output reg         stat_host_aborted
);

    localparam [1:0] KIND_DUPLICATE = 2'd1, KIND_HOST = 2'd2;

    reg [1:0]  kinds [0:15];
    reg [3:0]  kind_write;
    reg [3:0]  kind_read;
    reg [4:0]  kind_count;
    // the port's counts never run more than a few frames ahead, so 16 bits follow them
    reg [15:0] seen_sent;
    reg [15:0] seen_aborted;
    reg [11:0] quiet;

    assign room = kind_count < 5'd12;

    wire        sent_step    = synced && seen_sent != frames_sent;
    wire        aborted_step = synced && !sent_step && seen_aborted != frames_aborted;
    wire        step         = sent_step || aborted_step;
    wire        retire       = step && kind_count != 5'd0;
    wire [1:0]  retire_kind  = kinds[kind_read];
    wire        retire_host  = retire && retire_kind == KIND_HOST;
    wire        retire_ack   = retire && retire_kind != KIND_HOST;
    wire        handed_host  = handed && handed_kind == KIND_HOST;
    wire        handed_ack   = handed && handed_kind != KIND_HOST;

    always @(posedge clk)
        if (handed)
            kinds[kind_write] <= handed_kind;

    always @(posedge clk) begin
        freed               <= 1'b0;
        stat_ack_sent       <= 1'b0;
        stat_duplicate_sent <= 1'b0;
        stat_ack_aborted    <= 1'b0;
        stat_host_sent      <= 1'b0;
        stat_host_aborted   <= 1'b0;

        if (rst) begin
            synced           <= 1'b0;
            quiet            <= 12'd0;
            kind_write       <= 4'd0;
            kind_read        <= 4'd0;
            kind_count       <= 5'd0;
            ack_outstanding  <= 5'd0;
            host_outstanding <= 5'd0;
            seen_sent        <= frames_sent;
            seen_aborted     <= frames_aborted;
        end else if (!synced) begin
            // wait for frames from before the reset to drain
            seen_sent    <= frames_sent;
            seen_aborted <= frames_aborted;
            if (seen_sent != frames_sent || seen_aborted != frames_aborted)
                quiet <= 12'd0;
            else if (quiet == QUIET_CYCLES[11:0] - 12'd1)
                synced <= 1'b1;
            else
                quiet <= quiet + 12'd1;
        end else begin
            if (sent_step)
                seen_sent <= seen_sent + 16'd1;
            if (aborted_step)
                seen_aborted <= seen_aborted + 16'd1;

            if (handed)
                kind_write <= kind_write + 4'd1;
            if (retire)
                kind_read <= kind_read + 4'd1;
            kind_count       <= kind_count + {4'd0, handed} - {4'd0, retire};
            ack_outstanding  <= ack_outstanding + {4'd0, handed_ack} - {4'd0, retire_ack};
            host_outstanding <= host_outstanding + {4'd0, handed_host} - {4'd0, retire_host};

            stat_ack_sent       <= retire_ack && sent_step;
            stat_duplicate_sent <= retire && sent_step && retire_kind == KIND_DUPLICATE;
            stat_ack_aborted    <= retire_ack && aborted_step;
            freed               <= retire_host;
            stat_host_sent      <= retire_host && sent_step;
            stat_host_aborted   <= retire_host && aborted_step;
        end
    end

endmodule
`default_nettype wire
