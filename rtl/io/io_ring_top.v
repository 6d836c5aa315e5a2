// I/O ring test top: the real pins and clocking with pattern logic in every domain
`default_nettype none

module io_ring_top (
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

    // Every I/O cell, edge clock and PLL of the design is in place here. Each
    // clock domain runs a counter pattern or checker whose result reaches an
    // LED, so synthesis keeps all of it. It exists to prove the pin plan.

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
    wire rst_tx125;
    wire [1:0] rst_sram;
    wire [1:0] rst_link_tx;
    wire [1:0] rst_link_rx;
    wire rst_core;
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

    toe_resets resets (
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
        .rst_tx125(rst_tx125),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_tx125_port(),
        /* verilator lint_on PINCONNECTEMPTY */
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_sram(),
        .rst_link_tx(),
        .rst_link_rx(),
        /* verilator lint_on PINCONNECTEMPTY */
        .rst_sram_copy(rst_sram),
        .rst_link_tx_copy(rst_link_tx),
        .rst_link_rx_copy(rst_link_rx),
        .rst_core(rst_core),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_core_copy(),
        /* verilator lint_on PINCONNECTEMPTY */
        .rst_core_cold(rst_core_cold),
        .rx_clock_ok(rx_clock_ok),
        .link_rx_clock_ok(link_rx_clock_ok)
    );

    // RGMII receive checkers: a port must carry an incrementing byte while RX_DV is high
    wire [3:0] rx_error;

    // Receive data delay per port, in taps of the input delay. Ports 0 to 2
    // match the primary clock insertion delay from their clock pin; port 3
    // needs none because PLL_LR removes it.
    localparam [31:0] RX_DELAY_TAPS = {8'd0, 8'd100, 8'd92, 8'd64};

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : rx_port
            wire [7:0] rx_data;
            wire rx_dv;
            wire rx_er;
            reg [7:0] previous;
            reg mismatch;
            reg error;

            rgmii_rx_io #(
                .DATA_DELAY_TAPS(RX_DELAY_TAPS[8 * port +: 8])
            ) receive (
                .clk(clk_rx[port]),
                .rxd_pad(rgmii_rxd[4 * port +: 4]),
                .rx_ctl_pad(rgmii_rx_ctl[port]),
                .rx_data(rx_data),
                .rx_dv(rx_dv),
                .rx_er(rx_er)
            );

            always @(posedge clk_rx[port])
                if (rst_rx[port]) begin
                    previous <= 8'd0;
                    mismatch <= 1'b0;
                    error <= 1'b0;
                end else begin
                    if (rx_dv)
                        previous <= rx_data;
                    mismatch <= rx_dv & (rx_er | (rx_data != previous + 8'd1));
                    error <= error | mismatch;
                end

            assign rx_error[port] = error;
        end
    endgenerate

    // RGMII transmit pattern
    reg [15:0] tx_count;

    always @(posedge clk_tx125)
        if (rst_tx125)
            tx_count <= 16'd0;
        else
            tx_count <= tx_count + 16'd1;

    generate
        for (port = 0; port < 4; port = port + 1) begin : tx_port
            localparam [7:0] OFFSET = port;

            rgmii_tx_io transmit (
                .clk(clk_tx125),
                .tx_data(tx_count[7:0] + OFFSET),
                .tx_en(tx_count[10]),
                .tx_er(tx_count[15] & tx_count[port]),
                .txd_pad(rgmii_txd[4 * port +: 4]),
                .tx_ctl_pad(rgmii_tx_ctl[port]),
                .txc_pad(rgmii_txc[port])
            );
        end
    endgenerate

    // SRAM: write the whole array with a function of the address, then read it back
    reg [19:0] sram_count;
    reg [35:0] write_pipe [0:1];
    reg [1:0] write_valid_pipe;
    reg [35:0] expected_pipe [0:3];
    reg [3:0] sram_mismatch;
    reg sram_error;
    integer word_index;
    wire [35:0] read_data;
    wire read_valid;
    wire sram_write = ~sram_count[19];
    wire [35:0] pattern = {sram_count[16:0], sram_count[18:0]};

    always @(posedge clk_sram)
        if (rst_sram[1]) begin
            sram_count <= 20'd0;
            write_valid_pipe <= 2'b0;
            sram_mismatch <= 4'd0;
            sram_error <= 1'b0;
        end else begin
            sram_count <= sram_count + 20'd1;
            write_valid_pipe <= {write_valid_pipe[0], sram_write};
            for (word_index = 0; word_index < 4; word_index = word_index + 1)
                sram_mismatch[word_index] <= read_valid &&
                    read_data[9 * word_index +: 9] != expected_pipe[3][9 * word_index +: 9];
            sram_error <= sram_error | |sram_mismatch;
        end

    always @(posedge clk_sram) begin
        write_pipe[0] <= pattern;
        write_pipe[1] <= write_pipe[0];
        expected_pipe[0] <= pattern;
        expected_pipe[1] <= expected_pipe[0];
        expected_pipe[2] <= expected_pipe[1];
        expected_pipe[3] <= expected_pipe[2];
    end

    sram_io sram (
        .clk(clk_sram),
        .clk_capture(clk_sram_cap),
        .rst(rst_sram[0]),
        .ctl_a(sram_count[18:0]),
        .ctl_we_n(~sram_write),
        .ctl_adv_ld_n(1'b0),
        .ctl_ce_n(1'b0),
        .ctl_wdata(write_pipe[1]),
        .ctl_wdata_oe(write_valid_pipe[1]),
        .cap_rdata(read_data),
        .cap_rvalid(read_valid),
        .sram_clk_pad(sram_clk),
        .sram_a_pad(sram_a),
        .sram_we_n_pad(sram_we_n),
        .sram_adv_ld_n_pad(sram_adv_ld_n),
        .sram_ce_n_pad(sram_ce_n),
        .sram_oe_n_pad(sram_oe_n),
        .sram_dq_pad(sram_dq)
    );

    // Upstream link pattern
    reg [7:0] link_tx_count;

    always @(posedge clk_link_tx)
        if (rst_link_tx[1])
            link_tx_count <= 8'd0;
        else
            link_tx_count <= link_tx_count + 8'd1;

    link_tx_phy link_tx (
        .clk_ref(clk_ref),
        .rst_ref(rst_ref),
        .clk_fast(clk_link_tx_fast),
        .fast_locked(lock_ur),
        .clk_link_tx(clk_link_tx),
        .ready(link_tx_ready),
        .rst(rst_link_tx[0]),
        .data({5{link_tx_count}}),
        .up_data_pad(up_data),
        .up_clk_pad(up_clk)
    );

    // Downstream link checker and a stand-in for lane training
    wire [39:0] link_rx_data;
    wire [9:0] delay_limit;
    reg [15:0] link_rx_count;
    reg [39:0] link_rx_previous;
    reg [5:0] link_mismatch;
    reg link_error;
    integer byte_index;
    wire [9:0] lane_select = 10'd1 << link_rx_count[9:6];

    always @(posedge clk_link_rx)
        if (rst_link_rx[1]) begin
            link_rx_count <= 16'd0;
            link_rx_previous <= 40'd0;
            link_mismatch <= 6'd0;
            link_error <= 1'b0;
        end else begin
            link_rx_count <= link_rx_count + 16'd1;
            link_rx_previous <= link_rx_data;
            for (byte_index = 0; byte_index < 5; byte_index = byte_index + 1)
                link_mismatch[byte_index] <= link_rx_data[8 * byte_index +: 8] !=
                                             link_rx_previous[8 * byte_index +: 8] + 8'd1;
            link_mismatch[5] <= |delay_limit;
            link_error <= link_error | |link_mismatch;
        end

    link_rx_phy link_rx (
        .clk_ref(clk_ref),
        .rst_ref(rst_ref),
        .clock_ok(link_rx_clock_ok),
        .clk_link_rx(clk_link_rx),
        .ready(link_rx_ready),
        .rst(rst_link_rx[0]),
        .data(link_rx_data),
        .delay_move(lane_select & {10{link_rx_count[5]}}),
        .delay_direction({10{link_rx_count[10]}}),
        .delay_loadn({10{link_rx_count[15:11] != 5'd0}}),
        .delay_reset(rst_link_rx[1]),
        .delay_limit(delay_limit),
        .word_slip(link_rx_count[12:0] == 13'd0),
        .dn_clk_pad(dn_clk),
        .dn_data_pad(dn_data)
    );

    // Core domain: heartbeat, MDIO buses, PHY interrupt and reset requests
    reg [27:0] core_count;
    reg [1:0] interrupt_sync;
    reg [1:0] mdio_seen;
    reg [3:0] request_select;
    wire [1:0] mdio_in;

    always @(posedge clk_core)
        if (rst_core) begin
            core_count <= 28'd0;
            interrupt_sync <= 2'b11;
            mdio_seen <= 2'b00;
            request_select <= 4'd0;
        end else begin
            core_count <= core_count + 28'd1;
            interrupt_sync <= {interrupt_sync[0], phy_int_n};
            mdio_seen <= mdio_seen | (mdio_in & {2{~interrupt_sync[1]}});
            if (&core_count)
                request_select <= (request_select == 4'd8) ? 4'd0 : request_select + 4'd1;
        end

    assign reset_request = {9{&core_count & ~rst_core_cold}} & (9'd1 << request_select);

    generate
        for (port = 0; port < 2; port = port + 1) begin : management
            BB pin (
                .I(core_count[6 + port]),
                .T(core_count[8]),
                .O(mdio_in[port]),
                .B(mdio[port])
            );
            assign mdc[port] = core_count[4];
        end
    endgenerate

    // Status LEDs, brought over to the reference clock
    reg [3:0] status_meta;
    reg [3:0] status_sync;
    reg phy_reset_hold;

    always @(posedge clk_ref)
        if (rst_ref) begin
            status_meta <= 4'd0;
            status_sync <= 4'd0;
            phy_reset_hold <= 1'b1;
        end else begin
            status_meta <= {core_count[27] ^ |mdio_seen, link_error, sram_error,
                            |rx_error | ~&rx_clock_ok};
            status_sync <= status_meta;
            phy_reset_hold <= 1'b0;
        end

    assign led = status_sync;
    assign phy_reset_n = ~phy_reset_hold;

endmodule

`default_nettype wire
