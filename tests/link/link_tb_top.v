`default_nettype none
// Testbench wrapper: link_tx and link_rx joined as they are in the core
module link_tb_top (
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        rst_core_cold,
    input  wire        clk_link_tx,
    input  wire        rst_link_tx,
    input  wire        clk_link_rx,
    input  wire        rst_link_rx,

    input  wire        up_hi_valid,
    output wire        up_hi_ready,
    input  wire [63:0] up_hi_data,
    input  wire        up_hi_last,
    input  wire        up_lo_valid,
    output wire        up_lo_ready,
    input  wire [63:0] up_lo_data,
    input  wire        up_lo_last,

    output wire        dlv_done_valid,
    input  wire        dlv_done_ready,
    output wire [9:0]  dlv_done_ticket,
    output wire        dlv_done_discarded,
    output wire [15:0] dlv_done_conn_id,
    output wire [31:0] dlv_done_seq,
    output wire        drop_valid,
    output wire [4:0]  drop_reason,
    output wire [1:0]  drop_port,
    output wire [3:0]  cold_epoch,
    output wire [3:0]  link_epoch,
    output wire        wb_done_valid,
    input  wire        wb_done_ready,
    output wire [5:0]  wb_done_tag,
    output wire        wb_done_discarded,

    output wire        dn_fill_valid,
    input  wire        dn_fill_ready,
    output wire [63:0] dn_fill_data,
    output wire        dn_fill_last,
    output wire        dn_cmd_valid,
    input  wire        dn_cmd_ready,
    output wire [63:0] dn_cmd_data,
    output wire        dn_cmd_last,
    output wire        dn_credit_valid,
    input  wire        dn_credit_ready,
    output wire [63:0] dn_credit_data,
    output wire        dn_credit_last,
    output wire        dn_reg_valid,
    input  wire        dn_reg_ready,
    output wire [63:0] dn_reg_data,
    output wire        dn_reg_last,
    output wire        dn_txf_valid,
    input  wire        dn_txf_ready,
    output wire [63:0] dn_txf_data,
    output wire        dn_txf_last,

    input  wire        fill_reserve,
    input  wire        fill_release,
    output wire [6:0]  fill_free,

    output wire        link_up,
    output wire        link_cold_restart,
    output wire        link_warm_restart,
    output wire [31:0] host_boot_count,
    output wire        stat_resend,
    output wire [1:0]  stat_stale_reports,
    output wire        stat_nak_sent,
    output wire        stat_message_error,
    output wire        stat_link_down,

    input  wire [39:0] rx_word,
    output wire [9:0]  dly_loadn,
    output wire [9:0]  dly_move,
    output wire [9:0]  dly_direction,
    output wire [39:0] tx_word,
    output wire        rx_locked
);
    wire        ctl_train, ctl_up, ctl_init_request, ctl_warm, ctl_cold;
    wire [31:0] ctl_init_boot;
    wire [11:0] ctl_init_down_seq, ctl_host_up_seq;
    wire        ctl_init_sent, ctl_tx_idle, ctl_tx_data_mode, ctl_tx_alive;
    wire        ctl_replay_exhausted, ctl_restart_busy;
    wire        host_ack_valid, host_nak_valid;
    wire [11:0] host_ack_seq;
    wire        ack_request_valid, ack_request_nak, ack_request_taken;
    wire [11:0] ack_request_seq;
    wire [11:0] ctl_up_first, ctl_up_span;

    link_tx transmit (
        .clk_core(clk_core), .rst_core(rst_core), .rst_core_cold(rst_core_cold),
        .up_hi_valid(up_hi_valid), .up_hi_ready(up_hi_ready), .up_hi_data(up_hi_data), .up_hi_last(up_hi_last),
        .up_lo_valid(up_lo_valid), .up_lo_ready(up_lo_ready), .up_lo_data(up_lo_data), .up_lo_last(up_lo_last),
        .dlv_done_valid(dlv_done_valid), .dlv_done_ready(dlv_done_ready), .dlv_done_ticket(dlv_done_ticket),
        .dlv_done_discarded(dlv_done_discarded), .dlv_done_conn_id(dlv_done_conn_id), .dlv_done_seq(dlv_done_seq),
        .drop_valid(drop_valid), .drop_reason(drop_reason), .drop_port(drop_port),
        .cold_epoch(cold_epoch), .link_epoch(link_epoch),
        .wb_done_valid(wb_done_valid), .wb_done_ready(wb_done_ready), .wb_done_tag(wb_done_tag),
        .wb_done_discarded(wb_done_discarded),
        .ctl_train(ctl_train), .ctl_up(ctl_up), .ctl_init_request(ctl_init_request),
        .ctl_init_boot(ctl_init_boot), .ctl_init_down_seq(ctl_init_down_seq),
        .ctl_warm(ctl_warm), .ctl_cold(ctl_cold), .ctl_host_up_seq(ctl_host_up_seq),
        .ctl_init_sent(ctl_init_sent), .ctl_tx_idle(ctl_tx_idle), .ctl_tx_data_mode(ctl_tx_data_mode),
        .ctl_tx_alive(ctl_tx_alive), .ctl_replay_exhausted(ctl_replay_exhausted), .ctl_restart_busy(ctl_restart_busy),
        .ctl_up_first(ctl_up_first), .ctl_up_span(ctl_up_span),
        .host_ack_valid(host_ack_valid), .host_ack_seq(host_ack_seq),
        .host_nak_valid(host_nak_valid), .host_nak_seq(host_ack_seq),
        .ack_request_valid(ack_request_valid), .ack_request_nak(ack_request_nak),
        .ack_request_seq(ack_request_seq), .ack_request_taken(ack_request_taken),
        .stat_resend(stat_resend), .stat_stale_reports(stat_stale_reports),
        .clk_link_tx(clk_link_tx), .rst_link_tx(rst_link_tx), .rx_locked(rx_locked), .tx_word(tx_word));

    link_rx receive (
        .clk_link_rx(clk_link_rx), .rst_link_rx(rst_link_rx), .rx_word(rx_word),
        .dly_loadn(dly_loadn), .dly_move(dly_move), .dly_direction(dly_direction), .rx_locked(rx_locked),
        .clk_core(clk_core), .rst_core(rst_core), .rst_core_cold(rst_core_cold),
        .dn_fill_valid(dn_fill_valid), .dn_fill_ready(dn_fill_ready), .dn_fill_data(dn_fill_data), .dn_fill_last(dn_fill_last),
        .dn_cmd_valid(dn_cmd_valid), .dn_cmd_ready(dn_cmd_ready), .dn_cmd_data(dn_cmd_data), .dn_cmd_last(dn_cmd_last),
        .dn_credit_valid(dn_credit_valid), .dn_credit_ready(dn_credit_ready), .dn_credit_data(dn_credit_data),
        .dn_credit_last(dn_credit_last),
        .dn_reg_valid(dn_reg_valid), .dn_reg_ready(dn_reg_ready), .dn_reg_data(dn_reg_data), .dn_reg_last(dn_reg_last),
        .dn_txf_valid(dn_txf_valid), .dn_txf_ready(dn_txf_ready), .dn_txf_data(dn_txf_data), .dn_txf_last(dn_txf_last),
        .fill_reserve(fill_reserve), .fill_release(fill_release), .fill_free(fill_free),
        .link_up(link_up), .link_cold_restart(link_cold_restart), .link_warm_restart(link_warm_restart),
        .host_boot_count(host_boot_count), .link_epoch(link_epoch),
        .ctl_train(ctl_train), .ctl_up(ctl_up), .ctl_init_request(ctl_init_request),
        .ctl_init_boot(ctl_init_boot), .ctl_init_down_seq(ctl_init_down_seq),
        .ctl_warm(ctl_warm), .ctl_cold(ctl_cold), .ctl_host_up_seq(ctl_host_up_seq),
        .ctl_init_sent(ctl_init_sent), .ctl_tx_idle(ctl_tx_idle), .ctl_tx_data_mode(ctl_tx_data_mode),
        .ctl_tx_alive(ctl_tx_alive), .ctl_replay_exhausted(ctl_replay_exhausted), .ctl_restart_busy(ctl_restart_busy),
        .ctl_up_first(ctl_up_first), .ctl_up_span(ctl_up_span),
        .host_ack_valid(host_ack_valid), .host_nak_valid(host_nak_valid), .host_ack_seq(host_ack_seq),
        .ack_request_valid(ack_request_valid), .ack_request_nak(ack_request_nak),
        .ack_request_seq(ack_request_seq), .ack_request_taken(ack_request_taken),
        .stat_message_error(stat_message_error), .stat_nak_sent(stat_nak_sent), .stat_link_down(stat_link_down));

`ifndef SYNTHESIS
    // The downstream crossing FIFO has no back-pressure and the upstream one is
    // written only with room, so a write into either while it is full is an error.
    always @(posedge clk_link_rx)
        if (receive.down_fifo.wr_en && receive.down_fifo.full_flag) begin
            $display("FAIL downstream crossing FIFO written while full");
            $fatal;
        end
    always @(posedge clk_core)
        if (transmit.up_fifo.wr_en && transmit.up_fifo.full_flag) begin
            $display("FAIL upstream crossing FIFO written while full");
            $fatal;
        end
`endif
endmodule
`default_nettype wire
