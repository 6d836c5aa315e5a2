// Upstream link transmitter: ten LVDS lanes at 600 Mb/s and a forwarded clock
`default_nettype none

module link_tx_phy (
    input  wire        clk_ref,
    input  wire        rst_ref,
    input  wire        clk_fast,
    input  wire        fast_locked,
    output wire        clk_link_tx,
    output wire        ready,

    input  wire        rst,
    input  wire [39:0] data,

    output wire [9:0]  up_data_pad,
    output wire        up_clk_pad
);

    wire rst_word;

    reset_fanout #(
        .COPIES(1)
    ) reset_copy (
        .clk(clk_link_tx),
        .rst(rst),
        .rst_copy(rst_word)
    );

    // PLL_UR drives the bank 3 edge clock, CLKDIVF halves it for the word
    // clock, and each lane serializes four bits per word clock, bit 4i of
    // lane i first. The forwarded clock is the pattern 1010 through the same
    // gearing, so its edges line up with the data edges.

    wire stop;
    wire gearing_reset;
    wire eclk;
    wire sclk;

    gearing_sync start (
        .clk_ref(clk_ref),
        .rst_ref(rst_ref),
        .clock_stable(fast_locked),
        .restart(1'b0),
        .stop(stop),
        .gearing_reset(gearing_reset),
        .ready(ready)
    );

    ECLKSYNCB edge_sync (.ECLKI(clk_fast), .STOP(stop), .ECLKO(eclk));

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(gearing_reset), .ALIGNWD(1'b0), .CDIVX(sclk));

    DCCA word_buffer (.CLKI(sclk), .CE(1'b1), .CLKO(clk_link_tx));

    reg [39:0] word;

    always @(posedge clk_link_tx)
        if (rst_word)
            word <= 40'd0;
        else
            word <= data;

    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : lane_out
            ODDRX2F serializer (
                .SCLK(clk_link_tx),
                .ECLK(eclk),
                .RST(gearing_reset),
                .D0(word[4 * lane]),
                .D1(word[4 * lane + 1]),
                .D2(word[4 * lane + 2]),
                .D3(word[4 * lane + 3]),
                .Q(up_data_pad[lane])
            );
        end
    endgenerate

    ODDRX2F clock_out (
        .SCLK(clk_link_tx),
        .ECLK(eclk),
        .RST(gearing_reset),
        .D0(1'b1),
        .D1(1'b0),
        .D2(1'b1),
        .D3(1'b0),
        .Q(up_clk_pad)
    );

endmodule

`default_nettype wire
