// huningue-toe top level: pins, I/O cells, clocks and resets around the core
`default_nettype none

// Two parameters let a testbench shorten start-up, and the hardware keeps both
// defaults. MONITOR_WINDOW is the clock monitors' window in reference cycles
// (2500, so 100 us), and their expected counts and 1 % tolerances follow from
// it (250 gives 10 us windows). LINK_TRAIN_FAST = 1 cuts the host link
// receiver's start wait from 2048 to 256 words and its measure window per tap
// from 256 to 32 words, so training takes about 60 us instead of 265 us. It is
// for simulation only, because so short a window is a weak test of a real eye.
// RX_DELAY_TAPS holds each port's receive data delay in DELAYG taps (port 0 in
// the low byte), set against that port's routed clock insertion delay (see the
// timing budget); PHY3's clock comes through PLL_LR, whose phase does that job.
// The testbench's PHY models delay each receive clock by the same route delay,
// because the simulation models give the clock network none.
module huningue_toe #(
    parameter MONITOR_WINDOW = 2500,
    parameter LINK_TRAIN_FAST = 0,
    parameter [31:0] RX_DELAY_TAPS = {8'd0, 8'd100, 8'd92, 8'd64}
) (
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
    output wire [3:0]  led
);

    // Clocks and resets
    wire clk_ref;
    wire [3:0] clk_rx;
    wire clk_tx125;
    wire clk_sram;
    wire clk_sram_cap;
    wire clk_core;
    wire clk_link_tx_fast;
    wire clk_link_tx;
    wire clk_link_rx;
    wire lock_ul;
    wire lock_ur;
    wire lock_ll;
    wire lock_lr;
    wire link_tx_ready;
    wire link_rx_ready;
    wire rst_ref;
    wire [3:0] rst_rx;
    wire [3:0] rst_tx125;
    // the units take copies; the synchronizer outputs are watched by the testbench
    /* verilator lint_off UNUSEDSIGNAL */
    wire rst_sram;
    wire rst_link_tx;
    wire rst_link_rx;
    wire rst_core;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0] rst_sram_copy;
    wire [1:0] rst_link_tx_copy;
    wire [1:0] rst_link_rx_copy;
    wire [20:0] rst_core_copy;
    wire rst_core_cold;
    wire [3:0] rx_clock_ok;
    wire link_rx_clock_ok;
    wire [8:0] reset_request;

    toe_clocks clocks (
        .ref_clk_pad(ref_clk_25),
        .rxc_pad(rgmii_rxc),
        .clk_ref(clk_ref),
        .clk_rx(clk_rx),
        .clk_tx125(clk_tx125),
        .clk_sram(clk_sram),
        .clk_sram_cap(clk_sram_cap),
        .clk_core(clk_core),
        .clk_link_tx_fast(clk_link_tx_fast),
        .lock_ul(lock_ul),
        .lock_ur(lock_ur),
        .lock_ll(lock_ll),
        .lock_lr(lock_lr)
    );

    toe_resets #(
        .MONITOR_WINDOW(MONITOR_WINDOW),
        .RX_EXPECTED(MONITOR_WINDOW * 5),
        .RX_TOLERANCE(MONITOR_WINDOW / 20),
        .LINK_RX_EXPECTED(MONITOR_WINDOW * 6),
        .LINK_RX_TOLERANCE(MONITOR_WINDOW * 6 / 100)
    ) resets (
        .clk_ref(clk_ref),
        .board_reset_n(board_reset_n),
        .lock_ul(lock_ul),
        .lock_ur(lock_ur),
        .lock_ll(lock_ll),
        .lock_lr(lock_lr),
        .link_tx_ready(link_tx_ready),
        .link_rx_ready(link_rx_ready),
        .clk_rx(clk_rx),
        .clk_tx125(clk_tx125),
        .clk_sram(clk_sram),
        .clk_link_tx(clk_link_tx),
        .clk_link_rx(clk_link_rx),
        .clk_core(clk_core),
        .reset_request(reset_request),
        .rst_ref(rst_ref),
        .rst_rx(rst_rx),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_tx125(),
        /* verilator lint_on PINCONNECTEMPTY */
        .rst_tx125_port(rst_tx125),
        .rst_sram(rst_sram),
        .rst_sram_copy(rst_sram_copy),
        .rst_link_tx(rst_link_tx),
        .rst_link_tx_copy(rst_link_tx_copy),
        .rst_link_rx(rst_link_rx),
        .rst_link_rx_copy(rst_link_rx_copy),
        .rst_core(rst_core),
        .rst_core_copy(rst_core_copy),
        .rst_core_cold(rst_core_cold),
        .rx_clock_ok(rx_clock_ok),
        .link_rx_clock_ok(link_rx_clock_ok)
    );

    // RGMII
    wire [31:0] rx_data;
    wire [3:0] rx_dv;
    wire [3:0] rx_er;
    wire [31:0] tx_data;
    wire [3:0] tx_en;
    wire [3:0] tx_er;


    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : phy
            rgmii_rx_io #(
                .DATA_DELAY_TAPS(RX_DELAY_TAPS[8 * port +: 8])
            ) receive (
                .clk(clk_rx[port]),
                .rxd_pad(rgmii_rxd[4 * port +: 4]),
                .rx_ctl_pad(rgmii_rx_ctl[port]),
                .rx_data(rx_data[8 * port +: 8]),
                .rx_dv(rx_dv[port]),
                .rx_er(rx_er[port])
            );

            rgmii_tx_io transmit (
                .clk(clk_tx125),
                .tx_data(tx_data[8 * port +: 8]),
                .tx_en(tx_en[port]),
                .tx_er(tx_er[port]),
                .txd_pad(rgmii_txd[4 * port +: 4]),
                .tx_ctl_pad(rgmii_tx_ctl[port]),
                .txc_pad(rgmii_txc[port])
            );
        end
    endgenerate

    // SRAM
    wire [18:0] ctl_a;
    wire ctl_we_n;
    wire ctl_adv_ld_n;
    wire ctl_ce_n;
    wire [35:0] ctl_wdata;
    wire ctl_wdata_oe;
    wire [35:0] cap_rdata;
    wire cap_rvalid;

    sram_io sram (
        .clk(clk_sram),
        .clk_capture(clk_sram_cap),
        .rst(rst_sram_copy[0]),
        .ctl_a(ctl_a),
        .ctl_we_n(ctl_we_n),
        .ctl_adv_ld_n(ctl_adv_ld_n),
        .ctl_ce_n(ctl_ce_n),
        .ctl_wdata(ctl_wdata),
        .ctl_wdata_oe(ctl_wdata_oe),
        .cap_rdata(cap_rdata),
        .cap_rvalid(cap_rvalid),
        .sram_clk_pad(sram_clk),
        .sram_a_pad(sram_a),
        .sram_we_n_pad(sram_we_n),
        .sram_adv_ld_n_pad(sram_adv_ld_n),
        .sram_ce_n_pad(sram_ce_n),
        .sram_oe_n_pad(sram_oe_n),
        .sram_dq_pad(sram_dq)
    );

    // Host link
    wire [39:0] link_tx_word;
    wire [39:0] link_rx_word;
    wire [9:0] delay_move;
    wire [9:0] delay_direction;
    wire [9:0] delay_loadn;
    // The tap limit flags are not used: training keeps inside the 128 taps.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] delay_limit;
    /* verilator lint_on UNUSEDSIGNAL */

    // Training moves each lane's delay from its reset value; word alignment is
    // done in the fabric, so the gearing's slip input stays idle.
    wire delay_reset = 1'b0;
    wire word_slip = 1'b0;

    link_tx_phy link_tx_cells (
        .clk_ref(clk_ref),
        .rst_ref(rst_ref),
        .clk_fast(clk_link_tx_fast),
        .fast_locked(lock_ur),
        .clk_link_tx(clk_link_tx),
        .ready(link_tx_ready),
        .rst(rst_link_tx_copy[0]),
        .data(link_tx_word),
        .up_data_pad(up_data),
        .up_clk_pad(up_clk)
    );

    link_rx_phy link_rx_cells (
        .clk_ref(clk_ref),
        .rst_ref(rst_ref),
        .clock_ok(link_rx_clock_ok),
        .clk_link_rx(clk_link_rx),
        .ready(link_rx_ready),
        .rst(rst_link_rx_copy[0]),
        .data(link_rx_word),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .delay_loadn(delay_loadn),
        .delay_reset(delay_reset),
        .delay_limit(delay_limit),
        .word_slip(word_slip),
        .dn_clk_pad(dn_clk),
        .dn_data_pad(dn_data)
    );

    // Management pins
    wire [1:0] mdio_out;
    wire [1:0] mdio_oe;
    wire [1:0] mdio_in;

    generate
        for (port = 0; port < 2; port = port + 1) begin : management
            BB pin (
                .I(mdio_out[port]),
                .T(~mdio_oe[port]),
                .O(mdio_in[port]),
                .B(mdio[port])
            );
        end
    endgenerate

    toe_core #(
        .LINK_TRAIN_FAST(LINK_TRAIN_FAST)
    ) core (
        .clk_rx(clk_rx),
        .rst_rx(rst_rx),
        .rx_data(rx_data),
        .rx_dv(rx_dv),
        .rx_er(rx_er),
        .rx_clock_ok(rx_clock_ok),
        .clk_tx125(clk_tx125),
        .rst_tx125(rst_tx125),
        .tx_data(tx_data),
        .tx_en(tx_en),
        .tx_er(tx_er),
        .clk_sram(clk_sram),
        .rst_sram(rst_sram_copy[1]),
        .ctl_a(ctl_a),
        .ctl_we_n(ctl_we_n),
        .ctl_adv_ld_n(ctl_adv_ld_n),
        .ctl_ce_n(ctl_ce_n),
        .ctl_wdata(ctl_wdata),
        .ctl_wdata_oe(ctl_wdata_oe),
        .cap_rdata(cap_rdata),
        .cap_rvalid(cap_rvalid),
        .clk_link_tx(clk_link_tx),
        .rst_link_tx(rst_link_tx_copy[1]),
        .link_tx_word(link_tx_word),
        .clk_link_rx(clk_link_rx),
        .rst_link_rx(rst_link_rx_copy[1]),
        .link_rx_word(link_rx_word),
        .delay_move(delay_move),
        .delay_direction(delay_direction),
        .delay_loadn(delay_loadn),
        .clk_core(clk_core),
        .rst_core_copy(rst_core_copy),
        .rst_core_cold(rst_core_cold),
        .reset_request(reset_request),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_oe(mdio_oe),
        .mdio_in(mdio_in),
        .phy_int_n(phy_int_n),
        .phy_reset_n(phy_reset_n),
        .led(led)
    );

endmodule

`default_nettype wire
