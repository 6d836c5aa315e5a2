// Host link alone behind the real pins, register requests answered by an echo
`default_nettype none

module link_loop_top (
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
    parameter START_WAIT = 2048;
    parameter WINDOW = 256;

    wire clk_ref, clk_tx125, clk_sram125, clk_sram_capture, clk_core, clk_link_tx_fast, clk_link_tx, clk_link_rx;
    wire [3:0] clk_rx;
    wire lock_ul, lock_ur, lock_ll, lock_lr, link_tx_ready, link_rx_ready;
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
        .lock_ll(lock_ll), .lock_lr(lock_lr), .link_tx_ready(link_tx_ready), .link_rx_ready(link_rx_ready),
        .clk_rx(clk_rx), .clk_tx125(clk_tx125), .clk_sram(clk_sram125), .clk_link_tx(clk_link_tx),
        .clk_link_rx(clk_link_rx), .clk_core(clk_core), .reset_request(9'd0),
        .rst_ref(rst_ref), .rst_rx(rst_rx), .rst_tx125(rst_tx125), .rst_sram(rst_sram),
        .rst_link_tx(rst_link_tx), .rst_link_rx(rst_link_rx), .rst_core(rst_core), .rst_core_copy(),
        .rst_core_cold(rst_core_cold), .rx_clock_ok(rx_clock_ok), .link_rx_clock_ok(link_rx_clock_ok)
    );

    // link I/O
    wire [39:0] tx_word, rx_word;
    wire [9:0] dly_loadn, dly_move, dly_direction, delay_limit;

    link_tx_phy tx_phy (
        .clk_ref(clk_ref), .rst_ref(rst_ref), .clk_fast(clk_link_tx_fast), .fast_locked(lock_ur),
        .clk_link_tx(clk_link_tx), .ready(link_tx_ready), .rst(rst_link_tx), .data(tx_word),
        .up_data_pad(up_data), .up_clk_pad(up_clk)
    );

    link_rx_phy rx_phy (
        .clk_ref(clk_ref), .rst_ref(rst_ref), .clock_ok(link_rx_clock_ok), .clk_link_rx(clk_link_rx),
        .ready(link_rx_ready), .rst(rst_link_rx), .data(rx_word), .delay_move(dly_move),
        .delay_direction(dly_direction), .delay_loadn(dly_loadn), .delay_reset(rst_link_rx),
        .delay_limit(delay_limit), .word_slip(1'b0), .dn_clk_pad(dn_clk), .dn_data_pad(dn_data)
    );

    // link units
    wire rx_locked, link_up, link_cold_restart, link_warm_restart;
    wire [31:0] host_boot_count;
    wire [3:0]  link_epoch;
    wire ctl_train, ctl_up, ctl_init_request, ctl_warm, ctl_cold, ctl_init_sent, ctl_tx_idle;
    wire ctl_tx_data_mode, ctl_tx_alive, ctl_replay_exhausted, ctl_restart_busy;
    wire [11:0] ctl_up_first, ctl_up_span;
    wire [31:0] ctl_init_boot;
    wire [11:0] ctl_init_down_seq, ctl_host_up_seq, host_ack_seq, ack_request_seq;
    wire host_ack_valid, host_nak_valid, ack_request_valid, ack_request_nak, ack_request_taken;
    wire dn_reg_valid, dn_reg_last;
    wire [63:0] dn_reg_data;
    wire up_lo_valid, up_lo_ready, up_lo_last;
    wire [63:0] up_lo_data;
    wire [6:0] fill_free;
    wire echo_ready;

    link_rx #(.START_WAIT(START_WAIT), .WINDOW(WINDOW)) receive (
        .clk_link_rx(clk_link_rx), .rst_link_rx(rst_link_rx), .rx_word(rx_word),
        .dly_loadn(dly_loadn), .dly_move(dly_move), .dly_direction(dly_direction), .rx_locked(rx_locked),
        .clk_core(clk_core), .rst_core(rst_core), .rst_core_cold(rst_core_cold),
        .dn_fill_valid(), .dn_fill_ready(1'b1), .dn_fill_data(), .dn_fill_last(),
        .dn_cmd_valid(), .dn_cmd_ready(1'b1), .dn_cmd_data(), .dn_cmd_last(),
        .dn_credit_valid(), .dn_credit_ready(1'b1), .dn_credit_data(), .dn_credit_last(),
        .dn_reg_valid(dn_reg_valid), .dn_reg_ready(echo_ready), .dn_reg_data(dn_reg_data), .dn_reg_last(dn_reg_last),
        .dn_txf_valid(), .dn_txf_ready(1'b1), .dn_txf_data(), .dn_txf_last(),
        .fill_reserve(1'b0), .fill_release(1'b0), .fill_free(fill_free),
        .link_up(link_up), .link_cold_restart(link_cold_restart), .link_warm_restart(link_warm_restart),
        .host_boot_count(host_boot_count), .link_epoch(link_epoch),
        .ctl_train(ctl_train), .ctl_up(ctl_up), .ctl_init_request(ctl_init_request), .ctl_init_boot(ctl_init_boot),
        .ctl_init_down_seq(ctl_init_down_seq), .ctl_warm(ctl_warm), .ctl_cold(ctl_cold),
        .ctl_host_up_seq(ctl_host_up_seq), .ctl_init_sent(ctl_init_sent), .ctl_tx_idle(ctl_tx_idle),
        .ctl_tx_data_mode(ctl_tx_data_mode), .ctl_tx_alive(ctl_tx_alive),
        .ctl_replay_exhausted(ctl_replay_exhausted), .ctl_restart_busy(ctl_restart_busy),
        .ctl_up_first(ctl_up_first), .ctl_up_span(ctl_up_span),
        .host_ack_valid(host_ack_valid), .host_nak_valid(host_nak_valid), .host_ack_seq(host_ack_seq),
        .ack_request_valid(ack_request_valid), .ack_request_nak(ack_request_nak),
        .ack_request_seq(ack_request_seq), .ack_request_taken(ack_request_taken),
        .stat_message_error(), .stat_nak_sent(), .stat_link_down()
    );

    link_tx transmit (
        .clk_core(clk_core), .rst_core(rst_core), .rst_core_cold(rst_core_cold),
        .up_hi_valid(1'b0), .up_hi_ready(), .up_hi_data(64'd0), .up_hi_last(1'b0),
        .up_lo_valid(up_lo_valid), .up_lo_ready(up_lo_ready), .up_lo_data(up_lo_data), .up_lo_last(up_lo_last),
        .dlv_done_valid(), .dlv_done_ready(1'b1), .dlv_done_ticket(), .dlv_done_discarded(),
        .dlv_done_conn_id(), .dlv_done_seq(), .drop_valid(), .drop_reason(), .drop_port(),
        .link_epoch(link_epoch),
        .ctl_train(ctl_train), .ctl_up(ctl_up), .ctl_init_request(ctl_init_request), .ctl_init_boot(ctl_init_boot),
        .ctl_init_down_seq(ctl_init_down_seq), .ctl_warm(ctl_warm), .ctl_cold(ctl_cold),
        .ctl_host_up_seq(ctl_host_up_seq), .ctl_init_sent(ctl_init_sent), .ctl_tx_idle(ctl_tx_idle),
        .ctl_tx_data_mode(ctl_tx_data_mode), .ctl_tx_alive(ctl_tx_alive),
        .ctl_replay_exhausted(ctl_replay_exhausted), .ctl_restart_busy(ctl_restart_busy),
        .ctl_up_first(ctl_up_first), .ctl_up_span(ctl_up_span),
        .host_ack_valid(host_ack_valid), .host_ack_seq(host_ack_seq), .host_nak_valid(host_nak_valid),
        .host_nak_seq(host_ack_seq), .ack_request_valid(ack_request_valid), .ack_request_nak(ack_request_nak),
        .ack_request_seq(ack_request_seq), .ack_request_taken(ack_request_taken), .stat_resend(),
        .clk_link_tx(clk_link_tx), .rst_link_tx(rst_link_tx), .rx_locked(rx_locked), .tx_word(tx_word)
    );

    // register echo: a REG_REQ header becomes a REG_RSP with the address as data
    reg [1:0] echo_state;
    reg [63:0] echo_header;
    assign echo_ready = (echo_state == 2'd0);

    always @(posedge clk_core)
        if (rst_core) echo_state <= 2'd0;
        else case (echo_state)
            2'd0: if (dn_reg_valid) begin
                      echo_header <= dn_reg_data;
                      echo_state <= dn_reg_last ? 2'd1 : 2'd3;
                  end
            2'd3: if (dn_reg_valid && dn_reg_last) echo_state <= 2'd1;
            2'd1: if (up_lo_ready) echo_state <= 2'd2;
            2'd2: if (up_lo_ready) echo_state <= 2'd0;
            default: echo_state <= 2'd0;
        endcase

    assign up_lo_valid = echo_state == 2'd1 || echo_state == 2'd2;
    assign up_lo_last = echo_state == 2'd2;
    assign up_lo_data = echo_state == 2'd1 ? {4'd5, 12'd0, echo_header[47:24], 24'd0}
                                           : {48'h0E0E_0000_0000, echo_header[39:24]};

    // unused pins
    assign rgmii_txc = 4'd0;
    assign rgmii_txd = 16'd0;
    assign rgmii_tx_ctl = 4'd0;
    assign mdc = 2'd0;
    assign mdio = 2'bzz;
    assign phy_reset_n = 1'b1;
    assign sram_clk = 1'b0;
    assign sram_a = 19'd0;
    assign sram_dq = {36{1'bz}};
    assign sram_we_n = 1'b1;
    assign sram_adv_ld_n = 1'b1;
    assign sram_ce_n = 1'b1;
    assign sram_oe_n = 1'b1;
    assign led = {link_up, rx_locked, lock_ll, lock_ur};

endmodule

`default_nettype wire
