// Clock activity and frequency monitor, judged against the reference clock
`default_nettype none

module clock_monitor #(
    parameter WINDOW = 2500,
    parameter EXPECTED = 12500,
    parameter TOLERANCE = 125
) (
    input  wire clk_ref,
    input  wire rst_ref,
    input  wire reset_async,
    input  wire clk_monitored,
    output reg  clock_ok
);

    // We count the monitored clock in its own domain and pass the count over
    // in Gray code. Every WINDOW reference cycles the count difference must lie
    // within EXPECTED +/- TOLERANCE. One bad window drops clock_ok, two good
    // ones in a row raise it again.

    localparam [15:0] LOW_LIMIT = EXPECTED - TOLERANCE;
    localparam [15:0] HIGH_LIMIT = EXPECTED + TOLERANCE;
    localparam [15:0] WINDOW_LAST = WINDOW - 1;

    // Monitored domain, reset from the board reset only
    wire rst_monitored;
    reg [15:0] edge_count;
    reg [15:0] edge_count_gray;

    reset_synchronizer monitored_reset (
        .clk(clk_monitored),
        .reset_async(reset_async),
        .rst(rst_monitored),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_copy()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    always @(posedge clk_monitored)
        if (rst_monitored) begin
            edge_count <= 16'd0;
            edge_count_gray <= 16'd0;
        end else begin
            edge_count <= edge_count + 16'd1;
            edge_count_gray <= (edge_count + 16'd1) ^ ((edge_count + 16'd1) >> 1);
        end

    // Reference domain
    (* async_reg = "true" *) reg [15:0] gray_meta;
    (* async_reg = "true" *) reg [15:0] gray_sync;
    reg [15:0] count_at_window;
    reg [15:0] window_count;
    reg good_previous;
    reg [15:0] count_now;
    wire [15:0] window_edges = count_now - count_at_window;
    wire window_good = window_edges >= LOW_LIMIT && window_edges <= HIGH_LIMIT;
    integer bit_index;

    always @(*) begin
        count_now[15] = gray_sync[15];
        for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1)
            count_now[bit_index] = count_now[bit_index + 1] ^ gray_sync[bit_index];
    end

    always @(posedge clk_ref)
        if (rst_ref) begin
            gray_meta <= 16'd0;
            gray_sync <= 16'd0;
            count_at_window <= 16'd0;
            window_count <= 16'd0;
            good_previous <= 1'b0;
            clock_ok <= 1'b0;
        end else begin
            gray_meta <= edge_count_gray;
            gray_sync <= gray_meta;
            if (window_count == WINDOW_LAST) begin
                window_count <= 16'd0;
                count_at_window <= count_now;
                good_previous <= window_good;
                if (!window_good)
                    clock_ok <= 1'b0;
                else if (good_previous)
                    clock_ok <= 1'b1;
            end else
                window_count <= window_count + 16'd1;
        end

endmodule

`default_nettype wire
