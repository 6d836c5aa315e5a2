// Downstream link receiver: ten LVDS lanes at 600 Mb/s on the forwarded clock
`default_nettype none

module link_rx_phy (
    input  wire        clk_ref,
    input  wire        rst_ref,
    input  wire        clock_ok,
    output wire        clk_link_rx,
    output wire        ready,

    input  wire        rst,
    output reg  [39:0] data,
    input  wire [9:0]  delay_move,
    input  wire [9:0]  delay_direction,
    input  wire [9:0]  delay_loadn,
    input  wire        delay_reset,
    output wire [9:0]  delay_limit,
    input  wire        word_slip,

    input  wire        dn_clk_pad,
    input  wire [9:0]  dn_data_pad
);

    wire rst_word;

    reset_fanout #(
        .COPIES(1)
    ) reset_copy (
        .clk(clk_link_rx),
        .rst(rst),
        .rst_copy(rst_word)
    );

    // The forwarded clock drives the bank 6 edge clock straight from its PCLK
    // pair, and CLKDIVF halves it for the word clock. Each lane passes a
    // DELAYF, trained by the link layer to the eye centre, and an IDDRX2F.
    // A word_slip pulse moves the word boundary of every lane by two bits.
    // The start-up sequence is rerun whenever the word clock monitor drops
    // clock_ok, because the edge clock may have been cut mid-word.

    wire stop;
    wire gearing_reset;
    wire eclk;
    wire sclk;
    reg clock_ok_previous;

    always @(posedge clk_ref)
        if (rst_ref)
            clock_ok_previous <= 1'b0;
        else
            clock_ok_previous <= clock_ok;

    gearing_sync start (
        .clk_ref(clk_ref),
        .rst_ref(rst_ref),
        .clock_stable(1'b1),
        .restart(clock_ok_previous & ~clock_ok),
        .stop(stop),
        .gearing_reset(gearing_reset),
        .ready(ready)
    );

    ECLKSYNCB edge_sync (.ECLKI(dn_clk_pad), .STOP(stop), .ECLKO(eclk));

    CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(gearing_reset), .ALIGNWD(word_slip), .CDIVX(sclk));

    DCCA word_buffer (.CLKI(sclk), .CE(1'b1), .CLKO(clk_link_rx));

    // Delay controls leave from registers, because MOVE acts on its edges and
    // must not glitch
    reg [9:0] move_q;
    reg [9:0] direction_q;
    reg [9:0] loadn_q;

    always @(posedge clk_link_rx) begin
        move_q <= delay_move;
        direction_q <= delay_direction;
        loadn_q <= delay_loadn & {10{~delay_reset}};
    end

    wire [39:0] word;

    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : lane_in
            wire delayed;

            DELAYF #(
                .DEL_MODE("USER_DEFINED"),
                .DEL_VALUE(0)
            ) delay (
                .A(dn_data_pad[lane]),
                .LOADN(loadn_q[lane]),
                .MOVE(move_q[lane]),
                .DIRECTION(direction_q[lane]),
                .Z(delayed),
                .CFLAG(delay_limit[lane])
            );

            IDDRX2F deserializer (
                .D(delayed),
                .SCLK(clk_link_rx),
                .ECLK(eclk),
                .RST(gearing_reset),
                .ALIGNWD(word_slip),
                .Q0(word[4 * lane]),
                .Q1(word[4 * lane + 1]),
                .Q2(word[4 * lane + 2]),
                .Q3(word[4 * lane + 3])
            );
        end
    endgenerate

    always @(posedge clk_link_rx)
        if (rst_word)
            data <= 40'd0;
        else
            data <= word;

endmodule

`default_nettype wire
