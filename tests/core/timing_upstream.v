`default_nettype none

// Frame mover, write-back store, class-L merge and link_tx joined as in the
// core, with flip-flops on every handshake that leaves the group, so that
// the paths between the units are timed as they are placed together
module timing_upstream (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_cold,

    input  wire         disp_valid_in,
    input  wire [1:0]   disp_action,
    input  wire [287:0] disp_meta,
    input  wire [2:0]   disp_queue,
    input  wire         disp_whole,
    input  wire [10:0]  disp_trim,
    input  wire [10:0]  disp_len,
    input  wire [15:0]  disp_conn_id,
    input  wire [9:0]   disp_ticket,
    input  wire [2:0]   disp_kind,
    input  wire         park_cell_valid_in,
    input  wire [8:0]   park_cell_index,
    input  wire [255:0] rd_data,
    input  wire         rp_valid_in,
    input  wire [63:0]  rp_fields,
    input  wire [255:0] rp_desc,
    input  wire         rp_cell_valid_in,
    input  wire [8:0]   rp_cell_index,
    input  wire [63:0]  pk_rd_data,

    input  wire [5:0]   source_valid_in,
    input  wire [5:0]   source_last,
    input  wire [383:0] source_data,

    input  wire [15:0]  control_in,
    input  wire [31:0]  init_boot,
    input  wire [11:0]  sequence_in,

    output reg  [15:0]  handshake_out,
    output wire [63:0]  pk_wr_data,
    output wire [11:0]  pk_wr_addr,
    output wire         pk_wr_en,
    output wire [11:0]  pk_rd_addr,
    output wire [39:0]  rd_addr,
    output wire [39:0]  release_ptr,
    output wire [3:0]   release_valid,
    output wire [3:0]   rd_en,
    output wire [67:0]  report_out,

    input  wire         clk_link_tx,
    input  wire         rst_link_tx,
    output wire [39:0]  tx_word
);

    // Handshakes from other units, registered as they are there
    reg        disp_valid, park_cell_valid, rp_valid, rp_cell_valid;
    reg [5:0]  source_valid;
    reg [15:0] control;
    always @(posedge clk) begin
        disp_valid      <= disp_valid_in;
        park_cell_valid <= park_cell_valid_in;
        rp_valid        <= rp_valid_in;
        rp_cell_valid   <= rp_cell_valid_in;
        source_valid    <= source_valid_in;
        control         <= control_in;
    end

    wire        disp_ready, park_cell_ready, rp_ready, rp_cell_ready;
    wire        up_hi_valid, up_hi_ready, up_hi_last;
    wire [63:0] up_hi_data;
    wire        mover_lo_valid, mover_lo_ready, mover_lo_last;
    wire [63:0] mover_lo_data;
    wire        pk_rd_en, rp_free_valid, rp_sent_valid, note_valid;
    wire [8:0]  rp_free_index;
    wire [5:0]  rp_sent_entry;
    wire [9:0]  note_ticket;
    wire [2:0]  note_queue;
    wire [3:0]  cold_epoch;

    frame_mover mover (
        .clk(clk), .rst(rst),
        .take_valid(control[12]), .cold_epoch(cold_epoch),
        .disp_valid(disp_valid), .disp_ready(disp_ready), .disp_action(disp_action),
        .disp_meta(disp_meta), .disp_queue(disp_queue), .disp_class(1'b1), .disp_whole(disp_whole),
        .disp_trim(disp_trim), .disp_len(disp_len), .disp_conn_id(disp_conn_id),
        .disp_conn_valid(1'b1), .disp_ticket(disp_ticket), .disp_kind(disp_kind), .disp_cells(7'd0),
        .park_cell_valid(park_cell_valid), .park_cell_ready(park_cell_ready),
        .park_cell_index(park_cell_index),
        .pk_wr_en(pk_wr_en), .pk_wr_addr(pk_wr_addr), .pk_wr_data(pk_wr_data),
        .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data),
        .release_valid(release_valid), .release_ptr(release_ptr),
        .up_hi_valid(up_hi_valid), .up_hi_ready(up_hi_ready), .up_hi_data(up_hi_data),
        .up_hi_last(up_hi_last),
        .rp_valid(rp_valid), .rp_ready(rp_ready), .rp_queue(rp_fields[2:0]), .rp_kind(rp_fields[5:3]),
        .rp_trim(rp_fields[16:6]), .rp_len(rp_fields[27:17]), .rp_conn_id(rp_fields[43:28]),
        .rp_ticket(rp_fields[53:44]), .rp_entry(rp_fields[59:54]), .rp_last(rp_fields[60]),
        .rp_desc(rp_desc),
        .rp_cell_valid(rp_cell_valid), .rp_cell_ready(rp_cell_ready), .rp_cell_index(rp_cell_index),
        .pk_rd_en(pk_rd_en), .pk_rd_addr(pk_rd_addr), .pk_rd_data(pk_rd_data),
        .rp_free_valid(rp_free_valid), .rp_free_index(rp_free_index),
        .rp_sent_valid(rp_sent_valid), .rp_sent_entry(rp_sent_entry),
        .lo_valid(mover_lo_valid), .lo_ready(mover_lo_ready), .lo_data(mover_lo_data),
        .lo_last(mover_lo_last),
        .note_valid(note_valid), .note_ticket(note_ticket), .note_queue(note_queue)
    );

    // Write-back store on the last merge input
    wire        store_in_ready, store_valid, store_ready, store_last;
    wire [63:0] store_data;
    up_store store (
        .clk(clk), .rst(rst),
        .in_valid(source_valid[0]), .in_ready(store_in_ready), .in_data(source_data[63:0]),
        .in_last(source_last[0]),
        .out_valid(store_valid), .out_ready(store_ready), .out_data(store_data), .out_last(store_last)
    );

    wire [4:0]  source_ready;
    wire        up_lo_valid, up_lo_ready, up_lo_last;
    wire [63:0] up_lo_data;
    up_mux #(.SOURCES(7)) upstream (
        .clk(clk), .rst(rst),
        .in_valid({mover_lo_valid, source_valid[5:1], store_valid}),
        .in_ready({mover_lo_ready, source_ready, store_ready}),
        .in_data({mover_lo_data, source_data[383:64], store_data}),
        .in_last({mover_lo_last, source_last[5:1], store_last}),
        .out_valid(up_lo_valid), .out_ready(up_lo_ready), .out_data(up_lo_data), .out_last(up_lo_last)
    );

    wire        dlv_done_valid, drop_valid, wb_done_valid, ack_request_taken, stat_resend;
    wire        ctl_init_sent, ctl_tx_idle, ctl_tx_data_mode, ctl_tx_alive;
    wire        ctl_replay_exhausted, ctl_restart_busy, dlv_done_discarded, wb_done_discarded;
    wire [9:0]  dlv_done_ticket;
    wire [15:0] dlv_done_conn_id;
    wire [31:0] dlv_done_seq;
    wire [4:0]  drop_reason;
    wire [1:0]  drop_port, stat_stale_reports;
    wire [5:0]  wb_done_tag;
    link_tx link_transmit (
        .clk_core(clk), .rst_core(rst), .rst_core_cold(rst_cold),
        .up_hi_valid(up_hi_valid), .up_hi_ready(up_hi_ready), .up_hi_data(up_hi_data),
        .up_hi_last(up_hi_last),
        .up_lo_valid(up_lo_valid), .up_lo_ready(up_lo_ready), .up_lo_data(up_lo_data),
        .up_lo_last(up_lo_last),
        .dlv_done_valid(dlv_done_valid), .dlv_done_ready(control[0]), .dlv_done_ticket(dlv_done_ticket),
        .dlv_done_discarded(dlv_done_discarded), .dlv_done_conn_id(dlv_done_conn_id),
        .dlv_done_seq(dlv_done_seq), .drop_valid(drop_valid), .drop_reason(drop_reason),
        .drop_port(drop_port), .cold_epoch(cold_epoch), .link_epoch(4'd0),
        .wb_done_valid(wb_done_valid), .wb_done_ready(control[1]), .wb_done_tag(wb_done_tag),
        .wb_done_discarded(wb_done_discarded),
        .ctl_train(control[2]), .ctl_up(control[3]), .ctl_init_request(control[4]),
        .ctl_init_boot(init_boot), .ctl_init_down_seq(sequence_in), .ctl_warm(control[5]),
        .ctl_cold(control[6]), .ctl_host_up_seq(sequence_in),
        .ctl_init_sent(ctl_init_sent), .ctl_tx_idle(ctl_tx_idle), .ctl_tx_data_mode(ctl_tx_data_mode),
        .ctl_tx_alive(ctl_tx_alive), .ctl_replay_exhausted(ctl_replay_exhausted),
        .ctl_restart_busy(ctl_restart_busy),
        .host_ack_valid(control[7]), .host_ack_seq(sequence_in), .host_nak_valid(control[8]),
        .host_nak_seq(sequence_in), .ack_request_valid(control[9]), .ack_request_nak(control[10]),
        .ack_request_seq(sequence_in), .ack_request_taken(ack_request_taken),
        .stat_resend(stat_resend), .stat_stale_reports(stat_stale_reports),
        .clk_link_tx(clk_link_tx), .rst_link_tx(rst_link_tx), .rx_locked(control[11]),
        .tx_word(tx_word)
    );

    // Handshakes to other units end in flip-flops
    always @(posedge clk)
        handshake_out <= {disp_ready, park_cell_ready, rp_ready, rp_cell_ready, source_ready,
                          store_in_ready, dlv_done_valid, drop_valid, wb_done_valid, ack_request_taken,
                          pk_rd_en, rp_free_valid};

    assign report_out = {dlv_done_ticket, dlv_done_conn_id, dlv_done_seq[5:0], rp_free_index,
                         rp_sent_valid, rp_sent_entry, note_valid, note_ticket[2:0], note_queue,
                         ctl_init_sent, ctl_tx_idle, ctl_tx_data_mode, ctl_tx_alive,
                         ctl_replay_exhausted, ctl_restart_busy, dlv_done_discarded,
                         wb_done_discarded, stat_resend, drop_reason[0], drop_port[0],
                         stat_stale_reports[0], wb_done_tag[0]};

endmodule

`default_nettype wire
