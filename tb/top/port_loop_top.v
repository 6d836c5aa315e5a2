// Receive ports alone behind the real pins, each record's descriptor brought out
`default_nettype none

module port_loop_top (
    input  wire        ref_clk_25,
    input  wire        board_reset_n,
    input  wire [3:0]  rgmii_rxc,
    input  wire [15:0] rgmii_rxd,
    input  wire [3:0]  rgmii_rx_ctl,
    output wire [3:0]  rgmii_txc,
    output wire [15:0] rgmii_txd,
    output wire [3:0]  rgmii_tx_ctl,
    output wire [1:0]  mdc,
    inout  wire [1:0]  mdio,
    output wire        phy_reset_n,
    input  wire        phy_int_n,
    output wire        sram_clk,
    output wire [18:0] sram_a,
    inout  wire [35:0] sram_dq,
    output wire        sram_we_n,
    output wire        sram_adv_ld_n,
    output wire        sram_ce_n,
    output wire        sram_oe_n,
    output wire [9:0]  up_data,
    output wire        up_clk,
    input  wire [9:0]  dn_data,
    input  wire        dn_clk,
    output wire [3:0]  led,

    // descriptors, one port at a time
    output reg         record_valid,
    output reg  [1:0]  record_port,
    output reg  [255:0] record_desc,
    output reg  [63:0] record_first_word
);
    wire clk_ref, clk_tx125, clk_sram125, clk_sram_capture, clk_core, clk_link_tx_fast;
    wire [3:0] clk_rx;
    wire lock_ul, lock_ur, lock_ll, lock_lr;
    wire rst_ref, rst_tx125, rst_sram, rst_link_tx, rst_link_rx, rst_core, rst_core_cold, link_rx_clock_ok;
    wire [3:0] rst_rx, rx_clock_ok;

    toe_clocks clocks (
        .ref_clk_pad(ref_clk_25), .rxc_pad(rgmii_rxc), .clk_ref(clk_ref), .clk_rx(clk_rx),
        .clk_tx125(clk_tx125), .clk_sram(clk_sram125), .clk_sram_cap(clk_sram_capture),
        .clk_core(clk_core), .clk_link_tx_fast(clk_link_tx_fast),
        .lock_ul(lock_ul), .lock_ur(lock_ur), .lock_ll(lock_ll), .lock_lr(lock_lr)
    );

    toe_resets resets (
        .clk_ref(clk_ref), .board_reset_n(board_reset_n), .lock_ul(lock_ul), .lock_ur(lock_ur),
        .lock_ll(lock_ll), .lock_lr(lock_lr), .link_tx_ready(1'b1), .link_rx_ready(1'b1),
        .clk_rx(clk_rx), .clk_tx125(clk_tx125), .clk_sram(clk_sram125), .clk_link_tx(clk_core),
        .clk_link_rx(clk_core), .clk_core(clk_core), .reset_request(9'd0),
        .rst_ref(rst_ref), .rst_rx(rst_rx), .rst_tx125(rst_tx125), .rst_sram(rst_sram),
        .rst_link_tx(rst_link_tx), .rst_link_rx(rst_link_rx), .rst_core(rst_core), .rst_core_copy(),
        .rst_core_cold(rst_core_cold), .rx_clock_ok(rx_clock_ok), .link_rx_clock_ok(link_rx_clock_ok)
    );

    reg [15:0] core_time;
    always @(posedge clk_core) core_time <= rst_core ? 16'd0 : core_time + 16'd1;

    // one reader: take the head record of the lowest port that has one
    wire [3:0] desc_valid;
    wire [255:0] desc [0:3];
    wire [9:0] desc_addr [0:3];
    wire [9:0] desc_next [0:3];
    wire [63:0] rd_data [0:3];
    reg  [1:0] chosen;
    reg  [1:0] step;
    reg  [3:0] take;
    reg  [3:0] release_valid;
    reg  [9:0] release_ptr;
    reg  [9:0] read_address;
    reg        read_enable;

    always @* begin
        chosen = 2'd0;
        if (!desc_valid[0]) chosen = desc_valid[1] ? 2'd1 : desc_valid[2] ? 2'd2 : 2'd3;
    end

    always @(posedge clk_core) begin
        take <= 4'd0;
        release_valid <= 4'd0;
        read_enable <= 1'b0;
        record_valid <= 1'b0;
        if (rst_core) step <= 2'd0;
        else case (step)
            2'd0: if (|desc_valid) begin
                      record_port <= chosen;
                      record_desc <= desc[chosen];
                      read_address <= desc_addr[chosen];
                      read_enable <= 1'b1;
                      release_ptr <= desc_next[chosen];
                      take[chosen] <= 1'b1;
                      step <= 2'd1;
                  end
            2'd1: step <= 2'd2;
            2'd2: begin
                      record_first_word <= rd_data[record_port];
                      record_valid <= 1'b1;
                      release_valid[record_port] <= 1'b1;
                      step <= 2'd3;
                  end
            default: step <= 2'd0;
        endcase
    end

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : receive
            wire [7:0] rx_data;
            wire rx_dv, rx_er;
            // the data delays of huningue_toe, against the bench's clock routes
            rgmii_rx_io #(
                .DATA_DELAY_TAPS(port == 0 ? 64 : port == 1 ? 93 : port == 2 ? 100 : 0)
            ) cells (
                .clk(clk_rx[port]), .rxd_pad(rgmii_rxd[4 * port +: 4]), .rx_ctl_pad(rgmii_rx_ctl[port]),
                .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er)
            );
            port_rx unit (
                .clk_rx(clk_rx[port]), .rst_rx(rst_rx[port]), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
                .clk_core(clk_core), .rst_core(rst_core), .core_time(core_time),
                .desc_valid(desc_valid[port]), .desc_ready(take[port]), .desc(desc[port]),
                .desc_addr(desc_addr[port]), .desc_next(desc_next[port]),
                .rd_en(read_enable && record_port == port), .rd_addr(read_address), .rd_data(rd_data[port]),
                .release_valid(release_valid[port]), .release_ptr(release_ptr),
                .overflow_count(), .frames_count()
            );
        end
    endgenerate

    assign rgmii_txc = 4'd0;
    assign rgmii_txd = 16'd0;
    assign rgmii_tx_ctl = 4'd0;
    assign mdc = 2'd0;
    assign mdio = 2'bzz;
    assign phy_reset_n = ~rst_ref;
    assign sram_clk = 1'b0;
    assign sram_a = 19'd0;
    assign sram_dq = {36{1'bz}};
    assign sram_we_n = 1'b1;
    assign sram_adv_ld_n = 1'b1;
    assign sram_ce_n = 1'b1;
    assign sram_oe_n = 1'b1;
    assign up_data = 10'd0;
    assign up_clk = 1'b0;
    assign led = rx_clock_ok & {4{~rst_core}};

endmodule

`default_nettype wire
