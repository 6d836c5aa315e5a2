// Start-up sequence for an edge clock, its divider and the X2 gearing cells
`default_nettype none

module gearing_sync #(
    parameter HOLD_CYCLES = 16
) (
    input  wire clk_ref,
    input  wire rst_ref,
    input  wire clock_stable,
    input  wire restart,
    output reg  stop,
    output reg  gearing_reset,
    output reg  ready
);

    // The edge clock is stopped while the divider and the gearing cells leave
    // reset, then restarted, so every cell sees the same first edge and the
    // word boundaries of all lanes agree with the divided clock. clock_stable
    // is asynchronous (a PLL lock); restart is a pulse in this domain.

    localparam [1:0] HOLD = 2'd0;
    localparam [1:0] RELEASE = 2'd1;
    localparam [1:0] START = 2'd2;
    localparam [1:0] RUN = 2'd3;
    localparam [4:0] HOLD_LAST = HOLD_CYCLES - 1;

    (* async_reg = "true" *) reg [1:0] stable_sync;
    reg [1:0] state;
    reg [4:0] count;

    // The synchronizer has no reset, so nothing stands in front of its first
    // stage, not even where clock_stable is a constant.
    always @(posedge clk_ref)
        stable_sync <= {stable_sync[0], clock_stable};

    always @(posedge clk_ref)
        if (rst_ref || !stable_sync[1] || restart) begin
            state <= HOLD;
            count <= 5'd0;
            stop <= 1'b1;
            gearing_reset <= 1'b1;
            ready <= 1'b0;
        end else begin
            count <= count + 5'd1;
            case (state)
                HOLD:
                    if (count == HOLD_LAST) begin
                        state <= RELEASE;
                        count <= 5'd0;
                        gearing_reset <= 1'b0;
                    end
                RELEASE:
                    if (count == 5'd7) begin
                        state <= START;
                        count <= 5'd0;
                        stop <= 1'b0;
                    end
                START:
                    if (count == 5'd7) begin
                        state <= RUN;
                        ready <= 1'b1;
                    end
                default:
                    count <= 5'd0;
            endcase
        end

endmodule

`default_nettype wire
