// huningue-toe core: the four ports, the frame path, the context cache, the
// lookup engine, the transmit side and the host link, wired together. Every
// unit keeps its own clock crossings; this level only joins the streams and
// runs the core reset requested by register, which first lets the cache stop
// intake and write back its dirty lines, then resets the core domain.
`default_nettype none

// Unit status outputs that have no statistics slot yet are left for the
// testbench to observe, hence the waiver below.
/* verilator lint_off UNUSEDSIGNAL */
module toe_core #(
    parameter LINK_TRAIN_FAST = 0
) (
    input  wire [3:0]   clk_rx,
    input  wire [3:0]   rst_rx,
    input  wire [31:0]  rx_data,
    input  wire [3:0]   rx_dv,
    input  wire [3:0]   rx_er,
    input  wire [3:0]   rx_clock_ok,
    input  wire         clk_tx125,
    input  wire [3:0]   rst_tx125,
    output wire [31:0]  tx_data,
    output wire [3:0]   tx_en,
    output wire [3:0]   tx_er,
    input  wire         clk_sram,
    input  wire         rst_sram,
    output wire [18:0]  ctl_a,
    output wire         ctl_we_n,
    output wire         ctl_adv_ld_n,
    output wire         ctl_ce_n,
    output wire [35:0]  ctl_wdata,
    output wire         ctl_wdata_oe,
    input  wire [35:0]  cap_rdata,
    input  wire         cap_rvalid,
    input  wire         clk_link_tx,
    input  wire         rst_link_tx,
    output wire [39:0]  link_tx_word,
    input  wire         clk_link_rx,
    input  wire         rst_link_rx,
    input  wire [39:0]  link_rx_word,
    output wire [9:0]   delay_move,
    output wire [9:0]   delay_direction,
    output wire [9:0]   delay_loadn,
    input  wire         clk_core,
    // copies of the core reset, one for each unit below, all equal in every cycle
    input  wire [20:0]  rst_core_copy,
    input  wire         rst_core_cold,
    output wire [8:0]   reset_request,
    output wire [1:0]   mdc,
    output wire [1:0]   mdio_out,
    output wire [1:0]   mdio_oe,
    input  wire [1:0]   mdio_in,
    input  wire         phy_int_n,
    output wire         phy_reset_n,
    output wire [3:0]   led
);

    // Ports, receive side
    wire [15:0]   core_time;
    wire [3:0]    desc_valid;
    wire [3:0]    desc_pending;
    wire [3:0]    desc_ready;
    wire [3:0]    ingress_desc_valid;
    wire [1023:0] desc;
    wire [39:0]   desc_addr;
    wire [39:0]   desc_next;
    wire [3:0]    port_rd_en;
    wire [39:0]   port_rd_addr;
    wire [255:0]  port_rd_data;
    wire [3:0]    port_release_valid;
    wire [39:0]   port_release_ptr;
    wire [63:0]   overflow_count;
    wire [127:0]  frames_count;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : receive
            port_rx unit (
                .clk_rx(clk_rx[port]),
                .rst_rx(rst_rx[port]),
                .rx_data(rx_data[8 * port +: 8]),
                .rx_dv(rx_dv[port]),
                .rx_er(rx_er[port]),
                .clk_core(clk_core),
                .rst_core(rst_core_copy[port]),
                .core_time(core_time),
                .desc_valid(desc_valid[port]),
                .desc_pending(desc_pending[port]),
                .desc_ready(desc_ready[port]),
                .desc(desc[256 * port +: 256]),
                .desc_addr(desc_addr[10 * port +: 10]),
                .desc_next(desc_next[10 * port +: 10]),
                .rd_en(port_rd_en[port]),
                .rd_addr(port_rd_addr[10 * port +: 10]),
                .rd_data(port_rd_data[64 * port +: 64]),
                .release_valid(port_release_valid[port]),
                .release_ptr(port_release_ptr[10 * port +: 10]),
                .overflow_count(overflow_count[16 * port +: 16]),
                .frames_count(frames_count[32 * port +: 32])
            );
        end
    endgenerate

    // Ingress arbiter
    wire         cmd_valid;
    wire         cmd_ready;
    wire [3:0]   cmd_op;
    wire [15:0]  cmd_conn_id;
    wire [7:0]   cmd_tag;
    wire [95:0]  cmd_key;
    wire [11:0]  cmd_vlan;
    wire         lk_req_valid;
    wire         lk_req_ready;
    wire [1:0]   lk_req_kind;
    wire [95:0]  lk_req_key;
    wire [11:0]  lk_req_vlan;
    wire [287:0] lk_req_meta;
    wire [3:0]   lk_req_cmd_op;
    wire [15:0]  lk_req_cmd_conn_id;
    wire [7:0]   lk_req_cmd_tag;
    wire         ingress_drop_valid;
    wire [4:0]   ingress_drop_reason;
    wire [1:0]   ingress_drop_port;

    wire rst_ingress;

    reset_fanout #(
        .COPIES(1)
    ) ingress_reset_copy (
        .clk(clk_core),
        .rst(rst_core_copy[4]),
        .rst_copy(rst_ingress)
    );

    ingress_arb ingress (
        .clk(clk_core),
        .rst(rst_ingress),
        .core_time(core_time),
        .desc_valid(ingress_desc_valid),
        .desc_pending(desc_pending),
        .desc_ready(desc_ready),
        .desc(desc),
        .desc_addr(desc_addr),
        .desc_next(desc_next),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_op(cmd_op),
        .cmd_conn_id(cmd_conn_id),
        .cmd_tag(cmd_tag),
        .cmd_key(cmd_key),
        .cmd_vlan(cmd_vlan),
        .req_valid(lk_req_valid),
        .req_ready(lk_req_ready),
        .req_kind(lk_req_kind),
        .req_key(lk_req_key),
        .req_vlan(lk_req_vlan),
        .req_meta(lk_req_meta),
        .req_cmd_op(lk_req_cmd_op),
        .req_cmd_conn_id(lk_req_cmd_conn_id),
        .req_cmd_tag(lk_req_cmd_tag),
        .drop_valid(ingress_drop_valid),
        .drop_reason(ingress_drop_reason),
        .drop_port(ingress_drop_port)
    );

    // Lookup engine and SRAM controller
    wire         lk_rsp_valid;
    wire         lk_rsp_ready;
    wire [1:0]   lk_rsp_kind;
    wire         lk_rsp_hit;
    wire [15:0]  lk_rsp_conn_id;
    wire [287:0] lk_rsp_meta;
    wire [3:0]   lk_rsp_cmd_op;
    wire [3:0]   lk_rsp_cmd_status;
    wire [7:0]   lk_rsp_cmd_tag;
    wire         snap_req;
    wire         snap_valid;
    wire         snap_ready;
    wire [63:0]  snap_data;
    wire         snap_last;
    wire         snap_done; // observed by the testbench only
    wire         stat_insert;
    wire         stat_insert_fail;
    wire         stat_remove;
    wire [2:0]   stat_stash_used;
    wire         stat_lookups;
    wire [2:0]   stat_sram_words; // observed by the testbench only

    // sram_io returns read data four sram125 cycles after the read address.
    lookup_engine #(
        .RD_LATENCY(4)
    ) lookup (
        .clk(clk_core),
        .rst(rst_core_copy[5]),
        .req_valid(lk_req_valid),
        .req_ready(lk_req_ready),
        .req_kind(lk_req_kind),
        .req_key(lk_req_key),
        .req_vlan(lk_req_vlan),
        .req_meta(lk_req_meta),
        .req_cmd_op(lk_req_cmd_op),
        .req_cmd_conn_id(lk_req_cmd_conn_id),
        .req_cmd_tag(lk_req_cmd_tag),
        .rsp_valid(lk_rsp_valid),
        .rsp_ready(lk_rsp_ready),
        .rsp_kind(lk_rsp_kind),
        .rsp_hit(lk_rsp_hit),
        .rsp_conn_id(lk_rsp_conn_id),
        .rsp_meta(lk_rsp_meta),
        .rsp_cmd_op(lk_rsp_cmd_op),
        .rsp_cmd_status(lk_rsp_cmd_status),
        .rsp_cmd_tag(lk_rsp_cmd_tag),
        .clk_sram(clk_sram),
        .rst_sram(rst_sram),
        .ctl_a(ctl_a),
        .ctl_we_n(ctl_we_n),
        .ctl_adv_ld_n(ctl_adv_ld_n),
        .ctl_ce_n(ctl_ce_n),
        .ctl_wdata(ctl_wdata),
        .ctl_wdata_oe(ctl_wdata_oe),
        .cap_rdata(cap_rdata),
        .cap_rvalid(cap_rvalid),
        .snap_req(snap_req),
        .snap_valid(snap_valid),
        .snap_ready(snap_ready),
        .snap_data(snap_data),
        .snap_last(snap_last),
        .snap_done(snap_done),
        .stat_insert(stat_insert),
        .stat_insert_fail(stat_insert_fail),
        .stat_remove(stat_remove),
        .stat_stash_used(stat_stash_used),
        .stat_lookups(stat_lookups),
        .stat_sram_words(stat_sram_words)
    );

    // Context cache and miss serializer
    wire         disp_valid;
    wire         disp_ready;
    wire [1:0]   disp_action;
    wire [287:0] disp_meta;
    wire [2:0]   disp_queue;
    wire         disp_class;
    wire         disp_whole;
    wire [10:0]  disp_trim;
    wire [10:0]  disp_len;
    wire [15:0]  disp_conn_id;
    wire         disp_conn_valid;
    wire [9:0]   disp_ticket;
    wire [2:0]   disp_kind;
    wire [6:0]   disp_cells;
    wire         park_cell_valid;
    wire         park_cell_ready;
    wire [8:0]   park_cell_index;
    wire         pk_wr_en;
    wire [11:0]  pk_wr_addr;
    wire [63:0]  pk_wr_data;
    wire         pk_rd_en;
    wire [11:0]  pk_rd_addr;
    wire [63:0]  pk_rd_data;
    wire         rp_valid;
    wire         rp_ready;
    wire [2:0]   rp_queue;
    wire [2:0]   rp_kind;
    wire [10:0]  rp_trim;
    wire [10:0]  rp_len;
    wire [15:0]  rp_conn_id;
    wire [9:0]   rp_ticket;
    wire [5:0]   rp_entry;
    wire         rp_last;
    wire [255:0] rp_desc;
    wire         rp_cell_valid;
    wire         rp_cell_ready;
    wire [8:0]   rp_cell_index;
    wire         rp_free_valid;
    wire [8:0]   rp_free_index;
    wire         rp_sent_valid;
    wire [5:0]   rp_sent_entry;
    wire         dn_fill_valid;
    wire         dn_fill_ready;
    wire [63:0]  dn_fill_data;
    wire         dn_fill_last;
    wire         fill_reserve;
    wire         fill_release;
    wire [6:0]   fill_free;
    wire         ctx_cmd_valid;
    wire         ctx_cmd_ready;
    wire [63:0]  ctx_cmd_data;
    wire         ctx_cmd_last;
    wire         cmd_done_valid;
    wire         cmd_done_ready;
    wire [3:0]   cmd_done_op;
    wire [3:0]   cmd_done_status;
    wire [7:0]   cmd_done_tag;
    wire [15:0]  cmd_done_conn_id;
    wire         raise_valid;
    wire         raise_ready;
    wire [15:0]  raise_conn_id;
    wire [31:0]  raise_snd_nxt;
    wire         ctx_msg_valid;
    wire         ctx_msg_ready;
    wire [63:0]  ctx_msg_data;
    wire         ctx_msg_last;
    wire         wb_done_valid;
    wire         wb_done_ready;
    wire [5:0]   wb_done_tag;
    wire         wb_done_discarded;
    wire         dlv_done_valid;
    wire [9:0]   dlv_done_ticket;
    wire         dlv_done_discarded;
    wire [15:0]  dlv_done_conn_id;
    wire [31:0]  dlv_done_seq;
    wire         ctx_dlv_ready;
    wire         tx_dlv_ready;
    wire [7:0]   credit_ok;
    wire         take_valid;
    wire [2:0]   take_queue;
    wire         credit_drop_valid;
    wire [2:0]   credit_drop_queue;
    wire         link_up;
    wire         link_cold_restart;
    wire [3:0]   link_epoch;
    wire         link_warm_restart;
    wire [31:0]  host_boot_count;
    wire [2:0]   exception_queue;
    wire [15:0]  poll_interval;
    wire [15:0]  miss_timeout;
    wire         core_stop;
    wire         core_stop_done;
    wire         ack_req_valid;
    wire         ack_req_ready;
    wire [1:0]   ack_req_port;
    wire [15:0]  ack_req_conn_id;
    wire         ack_req_duplicate;
    wire [31:0]  ack_req_ack;
    wire [15:0]  ack_req_window;
    wire [31:0]  ack_req_seq;
    wire [47:0]  ack_req_remote_mac;
    wire [47:0]  ack_req_local_mac;
    wire [31:0]  ack_req_remote_ip;
    wire [31:0]  ack_req_local_ip;
    wire [15:0]  ack_req_remote_port;
    wire [15:0]  ack_req_local_port;
    wire [7:0]   ack_req_ttl;
    wire [7:0]   ack_req_tos;
    wire [9:0]   ack_req_ticket;
    wire         ctx_drop_valid;
    wire [4:0]   ctx_drop_reason;
    wire [1:0]   ctx_drop_port;
    wire [6:0]   stat_miss_entries; // observed by the testbench only
    wire         stat_operation; // observed by the testbench only
    wire         stat_hit; // observed by the testbench only
    wire         stat_miss; // observed by the testbench only
    wire         stat_fill_installed; // observed by the testbench only
    wire         stat_fill_stale;
    wire         stat_writeback; // observed by the testbench only
    wire         stat_fetch; // observed by the testbench only
    wire         stat_timeout; // observed by the testbench only
    wire         stat_restore; // observed by the testbench only

    // The miss timeout register is in core cycles, as the cache counts them.
    wire [23:0] miss_timeout_cycles = {8'd0, miss_timeout};

    ctx_unit cache (
        .clk(clk_core),
        .rst(rst_core_copy[6]),
        .rsp_valid(lk_rsp_valid),
        .rsp_ready(lk_rsp_ready),
        .rsp_kind(lk_rsp_kind),
        .rsp_hit(lk_rsp_hit),
        .rsp_conn_id(lk_rsp_conn_id),
        .rsp_meta(lk_rsp_meta),
        .rsp_cmd_op(lk_rsp_cmd_op),
        .rsp_cmd_status(lk_rsp_cmd_status),
        .rsp_cmd_tag(lk_rsp_cmd_tag),
        .disp_valid(disp_valid),
        .disp_ready(disp_ready),
        .disp_action(disp_action),
        .disp_meta(disp_meta),
        .disp_queue(disp_queue),
        .disp_class(disp_class),
        .disp_whole(disp_whole),
        .disp_trim(disp_trim),
        .disp_len(disp_len),
        .disp_conn_id(disp_conn_id),
        .disp_conn_valid(disp_conn_valid),
        .disp_ticket(disp_ticket),
        .disp_kind(disp_kind),
        .disp_cells(disp_cells),
        .park_cell_valid(park_cell_valid),
        .park_cell_ready(park_cell_ready),
        .park_cell_index(park_cell_index),
        .pk_wr_en(pk_wr_en),
        .pk_wr_addr(pk_wr_addr),
        .pk_wr_data(pk_wr_data),
        .pk_rd_en(pk_rd_en),
        .pk_rd_addr(pk_rd_addr),
        .pk_rd_data(pk_rd_data),
        .rp_valid(rp_valid),
        .rp_ready(rp_ready),
        .rp_queue(rp_queue),
        .rp_kind(rp_kind),
        .rp_trim(rp_trim),
        .rp_len(rp_len),
        .rp_conn_id(rp_conn_id),
        .rp_ticket(rp_ticket),
        .rp_entry(rp_entry),
        .rp_last(rp_last),
        .rp_desc(rp_desc),
        .rp_cell_valid(rp_cell_valid),
        .rp_cell_ready(rp_cell_ready),
        .rp_cell_index(rp_cell_index),
        .rp_free_valid(rp_free_valid),
        .rp_free_index(rp_free_index),
        .rp_sent_valid(rp_sent_valid),
        .rp_sent_entry(rp_sent_entry),
        .dn_fill_valid(dn_fill_valid),
        .dn_fill_ready(dn_fill_ready),
        .dn_fill_data(dn_fill_data),
        .dn_fill_last(dn_fill_last),
        .fill_reserve(fill_reserve),
        .fill_release(fill_release),
        .fill_free(fill_free),
        .ctx_cmd_valid(ctx_cmd_valid),
        .ctx_cmd_ready(ctx_cmd_ready),
        .ctx_cmd_data(ctx_cmd_data),
        .ctx_cmd_last(ctx_cmd_last),
        .cmd_done_valid(cmd_done_valid),
        .cmd_done_ready(cmd_done_ready),
        .cmd_done_op(cmd_done_op),
        .cmd_done_status(cmd_done_status),
        .cmd_done_tag(cmd_done_tag),
        .cmd_done_conn_id(cmd_done_conn_id),
        .raise_valid(raise_valid),
        .raise_ready(raise_ready),
        .raise_conn_id(raise_conn_id),
        .raise_snd_nxt(raise_snd_nxt),
        .msg_valid(ctx_msg_valid),
        .msg_ready(ctx_msg_ready),
        .msg_data(ctx_msg_data),
        .msg_last(ctx_msg_last),
        .wb_done_valid(wb_done_valid),
        .wb_done_ready(wb_done_ready),
        .wb_done_tag(wb_done_tag),
        .wb_done_discarded(wb_done_discarded),
        .dlv_done_valid(dlv_done_valid & tx_dlv_ready),
        .dlv_done_ready(ctx_dlv_ready),
        .dlv_done_ticket(dlv_done_ticket),
        .dlv_done_discarded(dlv_done_discarded),
        .dlv_done_conn_id(dlv_done_conn_id),
        .dlv_done_seq(dlv_done_seq),
        .credit_ok(credit_ok),
        .take_valid(take_valid),
        .take_queue(take_queue),
        .credit_drop_valid(credit_drop_valid),
        .credit_drop_queue(credit_drop_queue),
        .link_up(link_up),
        .link_cold_restart(link_cold_restart),
        .link_epoch(link_epoch),
        .exc_queue(exception_queue),
        .miss_timeout_cycles(miss_timeout_cycles),
        .core_stop(core_stop),
        .core_stop_done(core_stop_done),
        .ack_req_valid(ack_req_valid),
        .ack_req_ready(ack_req_ready),
        .ack_req_port(ack_req_port),
        .ack_req_conn_id(ack_req_conn_id),
        .ack_req_duplicate(ack_req_duplicate),
        .ack_req_ack(ack_req_ack),
        .ack_req_window(ack_req_window),
        .ack_req_seq(ack_req_seq),
        .ack_req_remote_mac(ack_req_remote_mac),
        .ack_req_local_mac(ack_req_local_mac),
        .ack_req_remote_ip(ack_req_remote_ip),
        .ack_req_local_ip(ack_req_local_ip),
        .ack_req_remote_port(ack_req_remote_port),
        .ack_req_local_port(ack_req_local_port),
        .ack_req_ttl(ack_req_ttl),
        .ack_req_tos(ack_req_tos),
        .ack_req_ticket(ack_req_ticket),
        .drop_valid(ctx_drop_valid),
        .drop_reason(ctx_drop_reason),
        .drop_port(ctx_drop_port),
        .stat_miss_entries(stat_miss_entries),
        .stat_operation(stat_operation),
        .stat_hit(stat_hit),
        .stat_miss(stat_miss),
        .stat_fill_installed(stat_fill_installed),
        .stat_fill_stale(stat_fill_stale),
        .stat_writeback(stat_writeback),
        .stat_fetch(stat_fetch),
        .stat_timeout(stat_timeout),
        .stat_restore(stat_restore)
    );

    // Frame mover
    wire        up_hi_valid;
    wire        up_hi_ready;
    wire [63:0] up_hi_data;
    wire        up_hi_last;
    wire        mover_lo_valid;
    wire        mover_lo_ready;
    wire [63:0] mover_lo_data;
    wire        mover_lo_last;
    wire        note_valid;
    wire [9:0]  note_ticket;
    wire [2:0]  note_queue;
    wire [1:0]  note_port;
    wire [3:0]  cold_epoch;

    frame_mover mover (
        .clk(clk_core),
        .rst(rst_core_copy[7]),
        .take_valid(take_valid),
        .cold_epoch(cold_epoch),
        .disp_valid(disp_valid),
        .disp_ready(disp_ready),
        .disp_action(disp_action),
        .disp_meta(disp_meta),
        .disp_queue(disp_queue),
        .disp_class(disp_class),
        .disp_whole(disp_whole),
        .disp_trim(disp_trim),
        .disp_len(disp_len),
        .disp_conn_id(disp_conn_id),
        .disp_conn_valid(disp_conn_valid),
        .disp_ticket(disp_ticket),
        .disp_kind(disp_kind),
        .disp_cells(disp_cells),
        .park_cell_valid(park_cell_valid),
        .park_cell_ready(park_cell_ready),
        .park_cell_index(park_cell_index),
        .pk_wr_en(pk_wr_en),
        .pk_wr_addr(pk_wr_addr),
        .pk_wr_data(pk_wr_data),
        .rd_en(port_rd_en),
        .rd_addr(port_rd_addr),
        .rd_data(port_rd_data),
        .release_valid(port_release_valid),
        .release_ptr(port_release_ptr),
        .up_hi_valid(up_hi_valid),
        .up_hi_ready(up_hi_ready),
        .up_hi_data(up_hi_data),
        .up_hi_last(up_hi_last),
        .rp_valid(rp_valid),
        .rp_ready(rp_ready),
        .rp_queue(rp_queue),
        .rp_kind(rp_kind),
        .rp_trim(rp_trim),
        .rp_len(rp_len),
        .rp_conn_id(rp_conn_id),
        .rp_ticket(rp_ticket),
        .rp_entry(rp_entry),
        .rp_last(rp_last),
        .rp_desc(rp_desc),
        .rp_cell_valid(rp_cell_valid),
        .rp_cell_ready(rp_cell_ready),
        .rp_cell_index(rp_cell_index),
        .pk_rd_en(pk_rd_en),
        .pk_rd_addr(pk_rd_addr),
        .pk_rd_data(pk_rd_data),
        .rp_free_valid(rp_free_valid),
        .rp_free_index(rp_free_index),
        .rp_sent_valid(rp_sent_valid),
        .rp_sent_entry(rp_sent_entry),
        .lo_valid(mover_lo_valid),
        .lo_ready(mover_lo_ready),
        .lo_data(mover_lo_data),
        .lo_last(mover_lo_last),
        .note_valid(note_valid),
        .note_ticket(note_ticket),
        .note_queue(note_queue),
        .note_port(note_port)
    );

    // Queue credits
    wire        dn_credit_valid;
    wire        dn_credit_ready;
    wire [63:0] dn_credit_data;
    wire        dn_credit_last;
    wire        poll_valid;
    wire        poll_ready;
    wire [63:0] poll_data;
    wire        poll_last;
    wire [2:0]  table_queue;
    wire [63:0] table_data;

    // On a cold link-up the host's LINK_INIT arrives on the credit stream:
    // its first eight body beats re-base the eight queues, the rest is skipped.
    reg         init_open;
    reg [3:0]   init_beat;
    wire        credit_header = dn_credit_valid && !init_open;
    wire        init_header = credit_header && dn_credit_data[63:60] == 4'd14;
    wire        count_valid = dn_credit_valid && !init_open && !init_header;
    wire        count_ready;
    wire        rebase_valid = dn_credit_valid && init_open && init_beat < 4'd8;
    wire [2:0]  rebase_queue = init_beat[2:0];

    assign dn_credit_ready = (init_open || init_header) ? 1'b1 : count_ready;

    wire rst_credits;
    wire rst_credits_cold;

    reset_fanout #(
        .COPIES(1)
    ) credits_reset_copy (
        .clk(clk_core),
        .rst(rst_core_copy[8]),
        .rst_copy(rst_credits)
    );

    reset_fanout #(
        .COPIES(1)
    ) credits_cold_reset_copy (
        .clk(clk_core),
        .rst(rst_core_cold),
        .rst_copy(rst_credits_cold)
    );

    always @(posedge clk_core)
        if (rst_credits) begin
            init_open <= 1'b0;
            init_beat <= 4'd0;
        end else if (dn_credit_valid && dn_credit_ready) begin
            if (init_header && !dn_credit_last) begin
                init_open <= 1'b1;
                init_beat <= 4'd0;
            end else if (init_open) begin
                init_beat <= init_beat + 4'd1;
                if (dn_credit_last)
                    init_open <= 1'b0;
            end
        end

    queue_credits credits (
        .clk(clk_core),
        .rst(rst_credits),
        .rst_credits(rst_credits_cold),
        .credit_ok(credit_ok),
        .take_valid(take_valid),
        .take_queue(take_queue),
        .drop_valid(credit_drop_valid),
        .drop_queue(credit_drop_queue),
        .dn_credit_valid(count_valid),
        .dn_credit_ready(count_ready),
        .dn_credit_data(dn_credit_data),
        .dn_credit_last(dn_credit_last),
        .rebase_valid(rebase_valid),
        .rebase_queue(rebase_queue),
        .rebase_given(dn_credit_data[63:32]),
        .rebase_freed(dn_credit_data[31:0]),
        .poll_interval(poll_interval),
        .link_epoch(link_epoch),
        .poll_valid(poll_valid),
        .poll_ready(poll_ready),
        .poll_data(poll_data),
        .poll_last(poll_last),
        .table_queue(table_queue),
        .table_data(table_data)
    );

    // Commands
    wire        dn_cmd_valid;
    wire        dn_cmd_ready;
    wire [63:0] dn_cmd_data;
    wire        dn_cmd_last;
    wire        cmd_rsp_valid;
    wire        cmd_rsp_ready;
    wire [63:0] cmd_rsp_data;
    wire        cmd_rsp_last;
    wire [2:0]  cmd_outstanding; // observed by the testbench only

    // Commands that arrive while a core reset by register is under way wait
    // in link_rx until the reset is over. Otherwise a flush would restart the
    // cache's walk, and its response would be lost in the reset.
    reg         command_open;
    reg         core_stopping;
    reg         core_resetting;
    wire        command_hold = core_resetting && !command_open;
    wire        router_cmd_valid = dn_cmd_valid && !command_hold;
    wire        router_cmd_ready;

    assign dn_cmd_ready = router_cmd_ready && !command_hold;

    wire rst_commands;

    reset_fanout #(
        .COPIES(1)
    ) commands_reset_copy (
        .clk(clk_core),
        .rst(rst_core_copy[9]),
        .rst_copy(rst_commands)
    );

    always @(posedge clk_core)
        if (rst_commands)
            command_open <= 1'b0;
        else if (dn_cmd_valid && dn_cmd_ready)
            command_open <= !dn_cmd_last;

    cmd_router commands (
        .clk(clk_core),
        .rst(rst_commands),
        .dn_cmd_valid(router_cmd_valid),
        .dn_cmd_ready(router_cmd_ready),
        .dn_cmd_data(dn_cmd_data),
        .dn_cmd_last(dn_cmd_last),
        .cmd_valid(cmd_valid),
        .cmd_ready(cmd_ready),
        .cmd_op(cmd_op),
        .cmd_conn_id(cmd_conn_id),
        .cmd_tag(cmd_tag),
        .cmd_key(cmd_key),
        .cmd_vlan(cmd_vlan),
        .ctx_cmd_valid(ctx_cmd_valid),
        .ctx_cmd_ready(ctx_cmd_ready),
        .ctx_cmd_data(ctx_cmd_data),
        .ctx_cmd_last(ctx_cmd_last),
        .done_valid(cmd_done_valid),
        .done_ready(cmd_done_ready),
        .done_op(cmd_done_op),
        .done_status(cmd_done_status),
        .done_tag(cmd_done_tag),
        .done_conn_id(cmd_done_conn_id),
        .rsp_valid(cmd_rsp_valid),
        .rsp_ready(cmd_rsp_ready),
        .rsp_data(cmd_rsp_data),
        .rsp_last(cmd_rsp_last),
        .outstanding(cmd_outstanding)
    );

    // Registers, statistics and the table snapshot
    wire        dn_reg_valid;
    wire        dn_reg_ready;
    wire [63:0] dn_reg_data;
    wire        dn_reg_last;
    wire        reg_rsp_valid;
    wire        reg_rsp_ready;
    wire [63:0] reg_rsp_data;
    wire        reg_rsp_last;
    wire [8:0]  reset_register;
    wire        snapshot_start;
    wire [3:0]  snapshot_epoch;
    wire        snapshot_done;
    wire        snapshot_valid;
    wire        snapshot_ready;
    wire [63:0] snapshot_data;
    wire        snapshot_last;
    wire        link_drop_valid;
    wire [4:0]  link_drop_reason;
    wire [1:0]  link_drop_port;
    wire        host_nak_valid;
    wire        stat_resend;
    wire        stat_nak_sent;
    wire        stat_message_error; // observed by the testbench only
    wire        stat_link_down; // observed by the testbench only
    wire [127:0] frames_sent;
    wire [127:0] frames_aborted;
    wire [1:0]  link_stale_reports;
    wire [3:0]  ack_dropped;    // held-ACK store full, per port
    wire [2:0]  host_link_state;
    wire [3:0]  phy_link;
    wire        phy_interrupt;
    wire [1:0]  mdio_command_valid;
    wire [26:0] mdio_command;
    wire [1:0]  mdio_busy;
    wire [1:0]  mdio_no_answer;
    wire [31:0] mdio_read_data;

    regs_stats #(
        .DROP_PORTS(3)
    ) registers (
        .clk(clk_core),
        .rst(rst_core_copy[10]),
        .rst_stats(rst_core_cold),
        .dn_reg_valid(dn_reg_valid),
        .dn_reg_ready(dn_reg_ready),
        .dn_reg_data(dn_reg_data),
        .dn_reg_last(dn_reg_last),
        .rsp_valid(reg_rsp_valid),
        .rsp_ready(reg_rsp_ready),
        .rsp_data(reg_rsp_data),
        .rsp_last(reg_rsp_last),
        .exception_queue(exception_queue),
        .poll_interval(poll_interval),
        .miss_timeout(miss_timeout),
        .reset_request(reset_register),
        .snapshot_start(snapshot_start),
        .snapshot_epoch(snapshot_epoch),
        .snapshot_done(snapshot_done),
        .link_up(link_up),
        .link_state(host_link_state),
        .host_boot_count(host_boot_count),
        .credit_ok(credit_ok),
        .stash_used(stat_stash_used),
        .miss_entries(stat_miss_entries),
        .operation_issued(stat_operation),
        .phy_link(phy_link),
        .phy_interrupt(phy_interrupt),
        .mdio_command_valid(mdio_command_valid),
        .mdio_command(mdio_command),
        .mdio_busy(mdio_busy),
        .mdio_no_answer(mdio_no_answer),
        .mdio_read_data(mdio_read_data),
        .drop_valid({link_drop_valid, ctx_drop_valid, ingress_drop_valid}),
        .drop_reason({link_drop_reason, ctx_drop_reason, ingress_drop_reason}),
        .drop_port({link_drop_port, ctx_drop_port, ingress_drop_port}),
        .frames_count(frames_count),
        .sent_count(frames_sent),
        .aborted_count(frames_aborted),
        .overflow_count(overflow_count),
        .credit_drop_valid(credit_drop_valid),
        .credit_drop_queue(credit_drop_queue),
        .note_valid(note_valid),
        .note_ticket(note_ticket),
        .note_queue(note_queue),
        .note_port(note_port),
        .dlv_done_valid(dlv_done_valid & ctx_dlv_ready & tx_dlv_ready),
        .dlv_done_ticket(dlv_done_ticket),
        .dlv_done_discarded(dlv_done_discarded),
        .stat_pulse({stat_fill_stale, link_cold_restart, link_warm_restart, stat_nak_sent, host_nak_valid,
                     stat_resend, stat_lookups, stat_remove, stat_insert_fail, stat_insert}),
        .stale_reports(link_stale_reports),
        .ack_dropped(ack_dropped)
    );

    wire rst_snapshot;

    reset_fanout #(
        .COPIES(1)
    ) snapshot_reset_copy (
        .clk(clk_core),
        .rst(rst_core_copy[11]),
        .rst_copy(rst_snapshot)
    );

    table_snapshot snapshot (
        .clk(clk_core),
        .rst(rst_snapshot),
        .start(snapshot_start),
        .start_epoch(snapshot_epoch),
        .done(snapshot_done),
        .snap_req(snap_req),
        .snap_valid(snap_valid),
        .snap_ready(snap_ready),
        .snap_data(snap_data),
        .snap_last(snap_last),
        .table_queue(table_queue),
        .table_data(table_data),
        .out_valid(snapshot_valid),
        .out_ready(snapshot_ready),
        .out_data(snapshot_data),
        .out_last(snapshot_last)
    );

    // Core reset by register: the cache stops intake and writes back its
    // dirty lines before the core domain is reset, and held ACKs are flushed.
    reg core_reset_pulse;

    // Commands stay held until the core reset itself, which comes a few cycles
    // after the request pulse.
    always @(posedge clk_core)
        if (rst_commands) begin
            core_stopping <= 1'b0;
            core_resetting <= 1'b0;
            core_reset_pulse <= 1'b0;
        end else begin
            core_reset_pulse <= 1'b0;
            if (reset_register[8]) begin
                core_stopping <= 1'b1;
                core_resetting <= 1'b1;
            end
            if (core_stopping && core_stop_done) begin
                core_stopping <= 1'b0;
                core_reset_pulse <= 1'b1;
            end
        end

    assign core_stop = core_stopping;

    // The ports keep their frames while the cache drains the lookup for a
    // core reset by register, so every frame taken in is counted before it.
    assign ingress_desc_valid = desc_valid & {4{~core_stopping}};
    assign reset_request = {core_reset_pulse, reset_register[7:0]};

    // Transmit side
    wire        dn_txf_valid;
    wire        dn_txf_ready;
    wire [63:0] dn_txf_data;
    wire        dn_txf_last;
    wire [3:0]  fr_valid;
    wire [3:0]  fr_ready;
    wire [255:0] fr_data;
    wire [3:0]  fr_last;
    wire [43:0] fr_bytes;
    wire        tx_credit_valid;
    wire        tx_credit_ready;
    wire [63:0] tx_credit_data;
    wire        tx_credit_last;
    wire        ack_flush_busy; // observed by the testbench only
    wire [3:0]  tx_port_reset;

    // The transmit counters have no statistics slots yet.
    /* verilator lint_off PINCONNECTEMPTY */
    tx_path transmit (
        .clk(clk_core),
        .rst(rst_core_copy[12]),
        .ack_req_valid(ack_req_valid),
        .ack_req_ready(ack_req_ready),
        .ack_req_port(ack_req_port),
        .ack_req_conn_id(ack_req_conn_id),
        .ack_req_duplicate(ack_req_duplicate),
        .ack_req_ack(ack_req_ack),
        .ack_req_window(ack_req_window),
        .ack_req_seq(ack_req_seq),
        .ack_req_remote_mac(ack_req_remote_mac),
        .ack_req_local_mac(ack_req_local_mac),
        .ack_req_remote_ip(ack_req_remote_ip),
        .ack_req_local_ip(ack_req_local_ip),
        .ack_req_remote_port(ack_req_remote_port),
        .ack_req_local_port(ack_req_local_port),
        .ack_req_ttl(ack_req_ttl),
        .ack_req_tos(ack_req_tos),
        .ack_req_ticket(ack_req_ticket),
        .dlv_done_valid(dlv_done_valid & ctx_dlv_ready),
        .dlv_done_ready(tx_dlv_ready),
        .dlv_done_ticket(dlv_done_ticket),
        .dlv_done_discarded(dlv_done_discarded),
        .link_up(link_up),
        .link_cold_restart(link_cold_restart),
        .cold_epoch(cold_epoch),
        .ack_flush(core_stopping),
        .ack_flush_busy(ack_flush_busy),
        .port_reset(tx_port_reset),
        .dn_txf_valid(dn_txf_valid),
        .dn_txf_ready(dn_txf_ready),
        .dn_txf_data(dn_txf_data),
        .dn_txf_last(dn_txf_last),
        .raise_valid(raise_valid),
        .raise_ready(raise_ready),
        .raise_conn_id(raise_conn_id),
        .raise_snd_nxt(raise_snd_nxt),
        .fr_valid(fr_valid),
        .fr_ready(fr_ready),
        .fr_data(fr_data),
        .fr_last(fr_last),
        .fr_bytes(fr_bytes),
        .port_frames_sent({frames_sent[96 +: 16], frames_sent[64 +: 16], frames_sent[32 +: 16], frames_sent[0 +: 16]}),
        .port_frames_aborted({frames_aborted[96 +: 16], frames_aborted[64 +: 16], frames_aborted[32 +: 16], frames_aborted[0 +: 16]}),
        .credit_valid(tx_credit_valid),
        .credit_ready(tx_credit_ready),
        .credit_data(tx_credit_data),
        .credit_last(tx_credit_last),
        .tx_buffers(),
        .stat_ack_sent(),
        .stat_duplicate_sent(),
        .stat_ack_replaced(),
        .stat_ack_aborted(),
        .stat_ack_flushed(),
        .stat_ack_dropped(ack_dropped),
        .stat_host_sent(),
        .stat_host_aborted(),
        .stat_raise_skipped()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    generate
        for (port = 0; port < 4; port = port + 1) begin : transmit_port
            port_tx unit (
                .clk_core(clk_core),
                .rst_core(rst_core_copy[13 + port]),
                .fr_valid(fr_valid[port]),
                .fr_ready(fr_ready[port]),
                .fr_data(fr_data[64 * port +: 64]),
                .fr_last(fr_last[port]),
                .fr_bytes(fr_bytes[11 * port +: 11]),
                .frames_sent(frames_sent[32 * port +: 32]),
                .frames_aborted(frames_aborted[32 * port +: 32]),
                .clk_tx125(clk_tx125),
                .rst_tx125(rst_tx125[port]),
                .tx_reset(tx_port_reset[port]),
                .tx_data(tx_data[8 * port +: 8]),
                .tx_en(tx_en[port]),
                .tx_er(tx_er[port])
            );
        end
    endgenerate

    // The cache's write-backs are written a word every few clocks, so they are
    // gathered whole before they reach the merge.
    wire        cache_up_valid;
    wire        cache_up_ready;
    wire [63:0] cache_up_data;
    wire        cache_up_last;

    wire rst_cache_store;
    wire rst_upstream;

    reset_fanout #(
        .COPIES(2)
    ) upstream_reset_copies (
        .clk(clk_core),
        .rst(rst_core_copy[17]),
        .rst_copy({rst_upstream, rst_cache_store})
    );

    up_store cache_store (
        .clk(clk_core),
        .rst(rst_cache_store),
        .in_valid(ctx_msg_valid),
        .in_ready(ctx_msg_ready),
        .in_data(ctx_msg_data),
        .in_last(ctx_msg_last),
        .out_valid(cache_up_valid),
        .out_ready(cache_up_ready),
        .out_data(cache_up_data),
        .out_last(cache_up_last)
    );

    // Upstream class-L sources, merged by whole messages
    wire        up_lo_valid;
    wire        up_lo_ready;
    wire [63:0] up_lo_data;
    wire        up_lo_last;

    up_mux #(
        .SOURCES(7)
    ) upstream (
        .clk(clk_core),
        .rst(rst_upstream),
        .in_valid({mover_lo_valid, tx_credit_valid, poll_valid, snapshot_valid, reg_rsp_valid,
                   cmd_rsp_valid, cache_up_valid}),
        .in_ready({mover_lo_ready, tx_credit_ready, poll_ready, snapshot_ready, reg_rsp_ready,
                   cmd_rsp_ready, cache_up_ready}),
        .in_data({mover_lo_data, tx_credit_data, poll_data, snapshot_data, reg_rsp_data,
                  cmd_rsp_data, cache_up_data}),
        .in_last({mover_lo_last, tx_credit_last, poll_last, snapshot_last, reg_rsp_last,
                  cmd_rsp_last, cache_up_last}),
        .out_valid(up_lo_valid),
        .out_ready(up_lo_ready),
        .out_data(up_lo_data),
        .out_last(up_lo_last)
    );

    // Host link
    wire        rx_locked;
    wire        ctl_train;
    wire        ctl_up;
    wire        ctl_init_request;
    wire        ctl_warm;
    wire        ctl_cold;
    wire [31:0] ctl_init_boot;
    wire [11:0] ctl_init_down_seq;
    wire [11:0] ctl_host_up_seq;
    wire        ctl_init_sent;
    wire        ctl_tx_idle;
    wire        ctl_tx_data_mode;
    wire        ctl_tx_alive;
    wire        ctl_replay_exhausted;
    wire        ctl_restart_busy;
    wire [11:0] ctl_up_first;
    wire [11:0] ctl_up_span;
    wire        host_ack_valid;
    wire [11:0] host_ack_seq;
    wire        ack_request_valid;
    wire        ack_request_nak;
    wire        ack_request_taken;
    wire [11:0] ack_request_seq;
    wire        dlv_done_ready = ctx_dlv_ready & tx_dlv_ready;

    assign host_link_state = {ctl_init_request & ~ctl_up, ctl_train, ctl_up};

    link_tx link_transmit (
        .clk_core(clk_core),
        .rst_core(rst_core_copy[18]),
        .rst_core_cold(rst_core_cold),
        .up_hi_valid(up_hi_valid),
        .up_hi_ready(up_hi_ready),
        .up_hi_data(up_hi_data),
        .up_hi_last(up_hi_last),
        .up_lo_valid(up_lo_valid),
        .up_lo_ready(up_lo_ready),
        .up_lo_data(up_lo_data),
        .up_lo_last(up_lo_last),
        .dlv_done_valid(dlv_done_valid),
        .dlv_done_ready(dlv_done_ready),
        .dlv_done_ticket(dlv_done_ticket),
        .dlv_done_discarded(dlv_done_discarded),
        .dlv_done_conn_id(dlv_done_conn_id),
        .dlv_done_seq(dlv_done_seq),
        .wb_done_valid(wb_done_valid),
        .wb_done_ready(wb_done_ready),
        .wb_done_tag(wb_done_tag),
        .wb_done_discarded(wb_done_discarded),
        .drop_valid(link_drop_valid),
        .drop_reason(link_drop_reason),
        .drop_port(link_drop_port),
        .cold_epoch(cold_epoch),
        .link_epoch(link_epoch),
        .ctl_train(ctl_train),
        .ctl_up(ctl_up),
        .ctl_init_request(ctl_init_request),
        .ctl_init_boot(ctl_init_boot),
        .ctl_init_down_seq(ctl_init_down_seq),
        .ctl_warm(ctl_warm),
        .ctl_cold(ctl_cold),
        .ctl_host_up_seq(ctl_host_up_seq),
        .ctl_init_sent(ctl_init_sent),
        .ctl_tx_idle(ctl_tx_idle),
        .ctl_tx_data_mode(ctl_tx_data_mode),
        .ctl_tx_alive(ctl_tx_alive),
        .ctl_replay_exhausted(ctl_replay_exhausted),
        .ctl_restart_busy(ctl_restart_busy),
        .ctl_up_first(ctl_up_first),
        .ctl_up_span(ctl_up_span),
        .host_ack_valid(host_ack_valid),
        .host_ack_seq(host_ack_seq),
        .host_nak_valid(host_nak_valid),
        .host_nak_seq(host_ack_seq),
        .ack_request_valid(ack_request_valid),
        .ack_request_nak(ack_request_nak),
        .ack_request_seq(ack_request_seq),
        .ack_request_taken(ack_request_taken),
        .stat_resend(stat_resend),
        .stat_stale_reports(link_stale_reports),
        .clk_link_tx(clk_link_tx),
        .rst_link_tx(rst_link_tx),
        .rx_locked(rx_locked),
        .tx_word(link_tx_word)
    );

    // training dwells in link_rx words, shortened for simulation only
    localparam LINK_START_WAIT = LINK_TRAIN_FAST ? 256 : 2048;
    localparam LINK_SETTLE = 8;
    localparam LINK_WINDOW = LINK_TRAIN_FAST ? 32 : 256;

    link_rx #(
        .START_WAIT(LINK_START_WAIT),
        .SETTLE(LINK_SETTLE),
        .WINDOW(LINK_WINDOW)
    ) link_receive (
        .clk_link_rx(clk_link_rx),
        .rst_link_rx(rst_link_rx),
        .rx_word(link_rx_word),
        .dly_loadn(delay_loadn),
        .dly_move(delay_move),
        .dly_direction(delay_direction),
        .rx_locked(rx_locked),
        .clk_core(clk_core),
        .rst_core(rst_core_copy[19]),
        .rst_core_cold(rst_core_cold),
        .dn_fill_valid(dn_fill_valid),
        .dn_fill_ready(dn_fill_ready),
        .dn_fill_data(dn_fill_data),
        .dn_fill_last(dn_fill_last),
        .dn_cmd_valid(dn_cmd_valid),
        .dn_cmd_ready(dn_cmd_ready),
        .dn_cmd_data(dn_cmd_data),
        .dn_cmd_last(dn_cmd_last),
        .dn_credit_valid(dn_credit_valid),
        .dn_credit_ready(dn_credit_ready),
        .dn_credit_data(dn_credit_data),
        .dn_credit_last(dn_credit_last),
        .dn_reg_valid(dn_reg_valid),
        .dn_reg_ready(dn_reg_ready),
        .dn_reg_data(dn_reg_data),
        .dn_reg_last(dn_reg_last),
        .dn_txf_valid(dn_txf_valid),
        .dn_txf_ready(dn_txf_ready),
        .dn_txf_data(dn_txf_data),
        .dn_txf_last(dn_txf_last),
        .fill_reserve(fill_reserve),
        .fill_release(fill_release),
        .fill_free(fill_free),
        .link_up(link_up),
        .link_cold_restart(link_cold_restart),
        .link_warm_restart(link_warm_restart),
        .host_boot_count(host_boot_count),
        .link_epoch(link_epoch),
        .ctl_train(ctl_train),
        .ctl_up(ctl_up),
        .ctl_init_request(ctl_init_request),
        .ctl_init_boot(ctl_init_boot),
        .ctl_init_down_seq(ctl_init_down_seq),
        .ctl_warm(ctl_warm),
        .ctl_cold(ctl_cold),
        .ctl_host_up_seq(ctl_host_up_seq),
        .ctl_init_sent(ctl_init_sent),
        .ctl_tx_idle(ctl_tx_idle),
        .ctl_tx_data_mode(ctl_tx_data_mode),
        .ctl_tx_alive(ctl_tx_alive),
        .ctl_replay_exhausted(ctl_replay_exhausted),
        .ctl_restart_busy(ctl_restart_busy),
        .ctl_up_first(ctl_up_first),
        .ctl_up_span(ctl_up_span),
        .host_ack_valid(host_ack_valid),
        .host_nak_valid(host_nak_valid),
        .host_ack_seq(host_ack_seq),
        .ack_request_valid(ack_request_valid),
        .ack_request_nak(ack_request_nak),
        .ack_request_seq(ack_request_seq),
        .ack_request_taken(ack_request_taken),
        .stat_message_error(stat_message_error),
        .stat_nak_sent(stat_nak_sent),
        .stat_link_down(stat_link_down)
    );


    // PHY management and status: a PHY interrupt starts a poll of every PHY
    (* async_reg = "true" *) reg [2:0] interrupt_sync;
    wire       interrupt_edge = interrupt_sync[2] & ~interrupt_sync[1];

    wire rst_management;
    wire rst_status;

    reset_fanout #(
        .COPIES(2)
    ) management_reset_copies (
        .clk(clk_core),
        .rst(rst_core_copy[20]),
        .rst_copy({rst_status, rst_management})
    );

    mdio_poll management (
        .clk(clk_core),
        .rst(rst_management),
        .poll_now(interrupt_edge),
        .mdc(mdc),
        .mdio_out(mdio_out),
        .mdio_oe(mdio_oe),
        .mdio_in(mdio_in),
        .link_status(phy_link),
        .command_valid(mdio_command_valid),
        .command(mdio_command),
        .busy(mdio_busy),
        .no_answer(mdio_no_answer),
        .read_data(mdio_read_data)
    );

    assign phy_interrupt = ~interrupt_sync[2];

    wire [3:0] clock_ok_core;

    port_sync #(
        .WIDTH(4)
    ) clock_ok_sync (
        .clk(clk_core),
        .rst(rst_status),
        .in(rx_clock_ok),
        .out(clock_ok_core)
    );

    reg [3:0] led_state;

    always @(posedge clk_core)
        if (rst_status) begin
            interrupt_sync <= 3'b111;
            led_state <= 4'd0;
        end else begin
            interrupt_sync <= {interrupt_sync[1:0], phy_int_n};
            led_state <= phy_link & clock_ok_core;
        end

    assign phy_reset_n = ~rst_core_cold;
    assign led = led_state;

endmodule
/* verilator lint_on UNUSEDSIGNAL */

`default_nettype wire
