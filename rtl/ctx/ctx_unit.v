`default_nettype none

// Context cache and miss serializer. The front end takes one item at a time
// (frame record, command, install, raise, restore, replay step, flush step),
// probes the tag array and the miss table, and either parks the frame,
// answers it at once, or hands one operation to the data pipeline. The
// engines around it keep the tags, the miss table, the parking lists, the
// fills and installs, the replays, the write-back buffer and the tickets.
module ctx_unit (
    input  wire          clk,
    input  wire          rst,

    // lookup responses, in frame order
    input  wire          rsp_valid,
    output wire          rsp_ready,
    input  wire [1:0]    rsp_kind,
    input  wire          rsp_hit,
    input  wire [15:0]   rsp_conn_id,
    input  wire [287:0]  rsp_meta,
    input  wire [3:0]    rsp_cmd_op,
    input  wire [3:0]    rsp_cmd_status,
    input  wire [7:0]    rsp_cmd_tag,

    // dispositions to frame_mover, one per frame record
    output wire          disp_valid,
    input  wire          disp_ready,
    output wire [1:0]    disp_action,
    output wire [287:0]  disp_meta,
    output wire [2:0]    disp_queue,
    output wire          disp_class,
    output wire          disp_whole,
    output wire [10:0]   disp_trim,
    output wire [10:0]   disp_len,
    output wire [15:0]   disp_conn_id,
    output wire          disp_conn_valid,
    output wire [9:0]    disp_ticket,
    output wire [2:0]    disp_kind,
    output wire [6:0]    disp_cells,

    output wire          park_cell_valid,
    input  wire          park_cell_ready,
    output wire [8:0]    park_cell_index,

    // parking RAM, written and read by frame_mover
    input  wire          pk_wr_en,
    input  wire [11:0]   pk_wr_addr,
    input  wire [63:0]   pk_wr_data,
    input  wire          pk_rd_en,
    input  wire [11:0]   pk_rd_addr,
    output wire [63:0]   pk_rd_data,

    // replays and timeout releases
    output wire          rp_valid,
    input  wire          rp_ready,
    output wire [2:0]    rp_queue,
    output wire [2:0]    rp_kind,
    output wire [10:0]   rp_trim,
    output wire [10:0]   rp_len,
    output wire [15:0]   rp_conn_id,
    output wire [9:0]    rp_ticket,
    output wire [5:0]    rp_entry,
    output wire          rp_last,
    output wire [255:0]  rp_desc,
    output wire          rp_cell_valid,
    input  wire          rp_cell_ready,
    output wire [8:0]    rp_cell_index,
    input  wire          rp_free_valid,
    input  wire [8:0]    rp_free_index,
    input  wire          rp_sent_valid,
    input  wire [5:0]    rp_sent_entry,

    // fills from link_rx
    input  wire          dn_fill_valid,
    output wire          dn_fill_ready,
    input  wire [63:0]   dn_fill_data,
    input  wire          dn_fill_last,
    output wire          fill_reserve,
    output wire          fill_release,
    input  wire [6:0]    fill_free,

    // flush and context update commands from cmd_router, and completions
    input  wire          ctx_cmd_valid,
    output wire          ctx_cmd_ready,
    input  wire [63:0]   ctx_cmd_data,
    input  wire          ctx_cmd_last,
    output wire          cmd_done_valid,
    input  wire          cmd_done_ready,
    output wire [3:0]    cmd_done_op,
    output wire [3:0]    cmd_done_status,
    output wire [7:0]    cmd_done_tag,
    output wire [15:0]   cmd_done_conn_id,

    // snd_nxt raises from transmitted host frames
    input  wire          raise_valid,
    output wire          raise_ready,
    input  wire [15:0]   raise_conn_id,
    input  wire [31:0]   raise_snd_nxt,

    // WRITEBACK and FETCH messages, class L
    output wire          msg_valid,
    input  wire          msg_ready,
    output wire [63:0]   msg_data,
    output wire          msg_last,
    input  wire          wb_done_valid,
    output wire          wb_done_ready,
    input  wire [5:0]    wb_done_tag,
    input  wire          wb_done_discarded,

    // delivery reports from link_tx
    input  wire          dlv_done_valid,
    output wire          dlv_done_ready,
    input  wire [9:0]    dlv_done_ticket,
    input  wire          dlv_done_discarded,
    input  wire [15:0]   dlv_done_conn_id,
    input  wire [31:0]   dlv_done_seq,

    // queue credits
    input  wire [7:0]    credit_ok,
    output wire          take_valid,
    output wire [2:0]    take_queue,
    output wire          credit_drop_valid,
    output wire [2:0]    credit_drop_queue,

    // link state and registers
    input  wire          link_up,
    input  wire          link_cold_restart,
    input  wire [3:0]    link_epoch,
    input  wire [2:0]    exc_queue,
    input  wire [23:0]   miss_timeout_cycles,

    // core reset by register
    input  wire          core_stop,
    output wire          core_stop_done,

    // ACK requests to the transmit side
    output wire          ack_req_valid,
    input  wire          ack_req_ready,
    output wire [1:0]    ack_req_port,
    output wire [15:0]   ack_req_conn_id,
    output wire          ack_req_duplicate,
    output wire [31:0]   ack_req_ack,
    output wire [15:0]   ack_req_window,
    output wire [31:0]   ack_req_seq,
    output wire [47:0]   ack_req_remote_mac,
    output wire [47:0]   ack_req_local_mac,
    output wire [31:0]   ack_req_remote_ip,
    output wire [31:0]   ack_req_local_ip,
    output wire [15:0]   ack_req_remote_port,
    output wire [15:0]   ack_req_local_port,
    output wire [7:0]    ack_req_ttl,
    output wire [7:0]    ack_req_tos,
    output wire [9:0]    ack_req_ticket,

    // drop events
    output wire          drop_valid,
    output wire [4:0]    drop_reason,
    output wire [1:0]    drop_port,

    // statistics
    output wire [6:0]    stat_miss_entries,
    output wire          stat_operation,
    output reg           stat_hit,
    output reg           stat_miss,
    output wire          stat_fill_installed,
    output wire          stat_fill_stale,
    output wire          stat_writeback,
    output reg           stat_fetch,
    output wire          stat_timeout,
    output reg           stat_restore
);

    // Reset copies, one for each engine
    wire rst_front;
    wire rst_misses;
    wire rst_fills;
    wire rst_writebacks;
    wire rst_tickets;
    wire rst_parking;
    wire rst_replay;
    wire rst_pipeline;

    reset_fanout #(
        .COPIES(8)
    ) reset_copies (
        .clk(clk),
        .rst(rst),
        .rst_copy({rst_pipeline, rst_replay, rst_parking, rst_tickets, rst_writebacks, rst_fills, rst_misses, rst_front})
    );

    localparam [1:0] ACTION_DISCARD = 2'd0;
    localparam [1:0] ACTION_PARK    = 2'd2;

    localparam [2:0] KIND_HIT       = 3'd0;
    localparam [2:0] KIND_EXCEPTION = 3'd1;
    localparam [2:0] KIND_UNKNOWN   = 3'd2;

    localparam [4:0] REASON_LINK_DOWN  = 5'd9;
    localparam [4:0] REASON_HOST_RESET = 5'd10;
    localparam [4:0] REASON_CORE_RESET = 5'd11;
    localparam [4:0] REASON_PARK_FULL  = 5'd12;
    localparam [4:0] REASON_TABLE_FULL = 5'd13;
    localparam [4:0] REASON_CELL_LIMIT = 5'd14;
    localparam [4:0] REASON_REMOVED    = 5'd15;

    localparam [3:0] OP_INSERT = 4'd1;
    localparam [3:0] OP_REMOVE = 4'd2;
    localparam [3:0] OP_UPDATE = 4'd4;

    localparam [3:0] STATUS_ABORTED = 4'd4;

    localparam [2:0] ENTRY_WAITING   = 3'd1;
    localparam [2:0] ENTRY_FETCHING  = 3'd2;
    localparam [2:0] ENTRY_FILLING   = 3'd3;
    localparam [2:0] ENTRY_FILLED    = 3'd4;
    localparam [2:0] ENTRY_REPLAYING = 3'd5;
    localparam [2:0] ENTRY_RELEASING = 3'd6;
    localparam [2:0] ENTRY_DROPPING  = 3'd7;

    localparam [3:0] PIPE_FRAME   = 4'd0;
    localparam [3:0] PIPE_REPLAY  = 4'd1;
    localparam [3:0] PIPE_PASS    = 4'd2;
    localparam [3:0] PIPE_RELEASE = 4'd3;
    localparam [3:0] PIPE_DROP    = 4'd4;
    localparam [3:0] PIPE_INSTALL = 4'd5;
    localparam [3:0] PIPE_RAISE   = 4'd6;
    localparam [3:0] PIPE_RESTORE = 4'd7;
    localparam [3:0] PIPE_UPDATE  = 4'd8;
    localparam [3:0] PIPE_FLUSH   = 4'd9;
    localparam [3:0] PIPE_REMOVE  = 4'd10;
    localparam [3:0] PIPE_INVAL   = 4'd11;

    localparam [1:0] CODE_REMOVED = 2'd0, CODE_HOST = 2'd1, CODE_CORE = 2'd2;

    // front-end items
    localparam [3:0] ITEM_INSTALL = 4'd1;
    localparam [3:0] ITEM_RESTORE = 4'd2;
    localparam [3:0] ITEM_PARKED  = 4'd3;
    localparam [3:0] ITEM_RAISE   = 4'd4;
    localparam [3:0] ITEM_FLUSH   = 4'd5;
    localparam [3:0] ITEM_UPDATE  = 4'd6;
    localparam [3:0] ITEM_RECORD  = 4'd7;
    localparam [3:0] ITEM_CANCEL  = 4'd8;

    localparam [2:0] FE_IDLE   = 3'd0;
    localparam [2:0] FE_PROBE  = 3'd1;
    localparam [2:0] FE_DECIDE = 3'd2;
    localparam [2:0] FE_ISSUE  = 3'd3;
    localparam [2:0] FE_PARK   = 3'd4;
    localparam [2:0] FE_PUSH   = 3'd5;
    localparam [2:0] FE_LOOK   = 3'd6;

    function later;
        input [31:0] a;
        input [31:0] b;
        reg   [31:0] d;
        begin
            d = a - b;
            later = !d[31] && (d != 32'd0);
        end
    endfunction

    function [4:0] code_reason;
        input [1:0] code;
        begin
            case (code)
            CODE_HOST: code_reason = REASON_HOST_RESET;
            CODE_CORE: code_reason = REASON_CORE_RESET;
            default:   code_reason = REASON_REMOVED;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------
    // Reset sweep: tag array and ticket map are cleared before intake
    reg        sweeping;
    reg [9:0]  sweep_index;

    always @(posedge clk) begin
        if (rst_front) begin
            sweeping    <= 1'b1;
            sweep_index <= 10'd0;
        end else if (sweeping) begin
            sweep_index <= sweep_index + 10'd1;
            if (sweep_index == 10'd1023)
                sweeping <= 1'b0;
        end
    end

    reg [23:0] now;
    always @(posedge clk)
        if (rst_front)
            now <= 24'd0;
        else
            now <= now + 24'd1;

    // ------------------------------------------------------------------
    // Wires between the engines
    reg  [2:0]   fe_state;
    reg  [3:0]   fe_item;
    wire         front_busy;
    wire         fe_loading = (fe_state == FE_IDLE) || (fe_state == FE_ISSUE);
    // the engines leave the entries alone in the clock the decision is applied
    wire         entries_free_to_change = fe_loading && !front_busy;
    // A fetch is taken in any clock whose next one is not a decision, so the
    // entry is fetching before the front end reads it for one.
    wire         fetch_window = (fe_state != FE_LOOK) && (fe_state != FE_DECIDE) && !front_busy;
    // A fill changes its entry from fetching to filling to filled, which no
    // decision made before a park or a push reads again, so fills also take
    // those clocks. The reaper and the timeout do not: a park may still add
    // a frame to the entry. A fill waits while a miss timeout is taken or
    // applied, and the timeout's take is spelled out here from its registered
    // inputs so that the fill does not wait for that decision.
    wire         timeout_ready;
    wire         timeout_applying;
    wire         fill_change = !front_busy && !timeout_applying &&
                               ((fe_state == FE_PARK) || (fe_state == FE_PUSH) || (fe_loading && !timeout_ready));
    wire         fe_push;

    // miss table
    wire         cam_hit;
    wire [5:0]   cam_index;
    wire [3:0]   pinned;
    wire [2:0]   cam_state;
    wire [6:0]   cam_cells;
    wire         cam_raise_held, cam_restore_held;
    wire [31:0]  cam_raise, cam_restore;
    wire [2:0]   install_state;
    wire         install_raise_held, install_restore_held;
    wire [31:0]  install_raise, install_restore;
    wire [2:0]   parked_state;
    wire [1:0]   parked_reason;
    wire [6:0]   pick_free;
    wire [6:0]   park_frames;
    wire [8:0]   park_last_cell;
    wire [6:0]   pick_waiting;
    wire [15:0]  waiting_conn;
    wire         waiting_moved;
    wire [31:0]  match_fid;
    wire [15:0]  match_conn;
    wire         match_fetching;
    wire [63:0]  entry_filled;
    wire [15:0]  load_conn;
    wire [6:0]   pick_service;
    wire [63:0]  entry_service;
    wire [15:0]  service_conn;
    wire [8:0]   service_head;
    wire [8:0]   replay_last_cell;
    wire [6:0]   replay_frames;
    wire         replay_dropping;
    wire [1:0]   replay_reason;
    wire         entries_none;
    wire         restore_dropping;

    // fill and install
    wire [5:0]   match_entry;
    wire         fill_accept;
    wire         fill_done;
    wire [5:0]   fill_target;
    wire [5:0]   load_entry;
    wire         install_valid;
    wire [5:0]   install_entry;
    wire [15:0]  install_conn;
    wire [511:0] install_line;
    wire         install_finished;

    // write-back buffer and fetches
    wire [6:0]   wb_pick;
    wire         wb_stage_busy;
    wire [63:0]  wb_used;
    wire [63:0]  wb_freeing;
    wire         fetch_take;
    wire [31:0]  fetch_id;
    wire         wb_reserve;
    wire         capture_valid;
    wire [5:0]   capture_slot;
    wire [7:0]   capture_mask;
    wire         capture_some;
    wire [15:0]  capture_conn;
    wire [511:0] capture_words;

    // tickets, commands and flush
    wire [10:0]  ticket_next;
    wire [10:0]  retire;
    wire         ticket_take;
    wire         ticket_advance;
    wire         restore_valid;
    wire [47:0]  restore_data;
    wire [2:0]   pc_pick;
    wire         slot_arm;
    wire [1:0]   slot_arm_index;
    wire         update_valid;
    wire [15:0]  update_conn;
    wire [7:0]   update_tag;
    wire [7:0]   update_mask;
    wire [511:0] update_words;
    wire         update_in_pipe;
    wire         flush_active;
    wire [8:0]   flush_set;
    wire [3:0]   flush_ways_done;
    wire         cancel_request;
    wire [1:0]   cancel_code;
    wire         intake_on;
    wire         core_draining;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         slots_free;
    /* verilator lint_on UNUSEDSIGNAL */

    // parking and replay
    wire         park_cells_done;
    wire [8:0]   park_first;
    wire [9:0]   free_total;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]   park_issued;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         side_read;
    wire [8:0]   side_address;
    wire [7:0]   side_q;
    wire [8:0]   frame_next_q;
    wire         side_written;
    wire         desc_read;
    wire [11:0]  desc_address;
    wire         desc_read_now;
    wire         job_push;
    wire [15:0]  job_data;
    wire         job_ready;
    wire         job_pending;
    wire [3:0]   outcome_count;
    wire         streamer_idle;
    wire         pfe_item_valid;
    wire [5:0]   pfe_entry;
    wire [5:0]   turn_service;
    wire [15:0]  pfe_conn;
    wire [5:0]   pfe_ncells;
    wire [1:0]   pfe_port;
    wire [135:0] pfe_desc;       // {D2[7:0], length, stamp, payload, port, D2[63:8], D1[31:0]}
    wire         pop_take;
    wire [8:0]   pop_head;
    wire         drain_set;
    wire         walk_end;
    wire         drain_clear;
    wire [5:0]   end_entry;
    wire         ends_empty;
    wire         replay_idle;
    wire         replay_drop_pending;
    wire [4:0]   replay_drop_reason;
    wire [1:0]   replay_drop_port;
    wire         replay_drop_taken;

    // pipeline
    wire         iss_valid;
    wire         pipe_busy;
    wire         iss_wb;
    wire         issue_now;
    wire         commit_inflight;
    wire         disp_inflight;
    wire         wb_op_inflight;
    wire         fetch_conflict;
    wire         tag_write;
    wire [8:0]   tag_set;
    wire [35:0]  tag_data;
    wire         plru_write;
    wire [2:0]   plru_data;
    wire         commit_now;
    wire         desc_pop;
    wire         outcome_push;
    wire         outcome_deliver;
    wire         held_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]   rp_count;
    /* verilator lint_on UNUSEDSIGNAL */
    wire         dec_room;
    wire         meta_room;
    wire         fe_drop_taken;

    // tags
    wire         line_hit_q;
    wire [1:0]   hit_way_q;
    wire         victim_valid_q;
    wire [1:0]   victim_way_q;
    wire         victim_found_q;
    wire [6:0]   victim_tag_q;
    wire         flush_found_q;
    wire [1:0]   fe_way;
    wire [6:0]   flush_tag_q;
    wire [2:0]   plru_q;
    wire [35:0]  tag_dirty_hit, tag_clear_hit, tag_flushed, tag_install;

    // ------------------------------------------------------------------
    // Intake register: a record is taken from the lookup when the register
    // is empty, and its meta goes to the meta queue at once. The front end
    // takes it from here, so its item choice never reaches the meta queue.
    // A SYN or RST is parked whole, as its replay delivers the whole frame
    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] record_desc  = rsp_meta[255:0];                    // fields only
    wire         record_syn_rst = record_desc[138] || record_desc[137];
    wire [10:0]  record_parked  = record_syn_rst ? record_desc[231:221] : record_desc[220:210];
    wire [11:0]  record_round = {1'b0, record_parked} + 12'd95;     // quotient only
    /* verilator lint_on UNUSEDSIGNAL */
    reg          record_valid;
    reg          record_early;      // taken in before the flush walk began
    wire         record_take;
    reg  [1:0]   record_kind;
    reg          record_hit;
    reg  [15:0]  record_conn;
    reg  [3:0]   record_verdict;
    reg  [31:0]  record_seq;
    reg  [31:0]  record_ack;
    reg  [15:0]  record_window;
    reg  [7:0]   record_flags;
    reg  [10:0]  record_payload;
    reg  [10:0]  record_length;
    reg  [1:0]   record_port;
    reg  [5:0]   record_cells;
    reg          record_whole;
    reg  [3:0]   record_cmd_op;
    reg  [3:0]   record_cmd_status;
    reg  [7:0]   record_cmd_tag;

    assign rsp_ready = !record_valid && !sweeping && meta_room;
    wire   record_in = rsp_valid && rsp_ready;

    always @(posedge clk) begin
        if (rst_front)
            record_valid <= 1'b0;
        else if (record_in)
            record_valid <= 1'b1;
        else if (record_take)
            record_valid <= 1'b0;
        if (record_in)
            record_early <= !flush_active;
        if (record_in) begin
            record_kind       <= rsp_kind;
            record_hit        <= rsp_hit;
            record_conn       <= rsp_conn_id;
            record_verdict    <= record_desc[239:236];
            record_seq        <= record_desc[95:64];
            record_ack        <= record_desc[191:160];
            record_window     <= record_desc[159:144];
            record_flags      <= record_desc[143:136];
            record_payload    <= record_desc[220:210];
            record_length     <= record_desc[231:221];
            record_port       <= rsp_meta[277:276];
            record_cells      <= record_round[11:6];
            record_whole      <= record_syn_rst;
            record_cmd_op     <= rsp_cmd_op;
            record_cmd_status <= rsp_cmd_status;
            record_cmd_tag    <= rsp_cmd_tag;
        end
    end

    // ------------------------------------------------------------------
    // Front end: item selection
    wire         update_blocked_now;
    reg          update_blocked;
    wire         update_ready = update_valid && !update_blocked;
    wire         issue_or_idle = (fe_state == FE_IDLE) || issue_now || fe_push;

    wire sel_cancel  = cancel_request;
    wire sel_install = !sel_cancel && install_valid;
    wire sel_restore = !sel_cancel && !install_valid && restore_valid;
    wire sel_parked  = !sel_cancel && !install_valid && !restore_valid && pfe_item_valid && job_ready;
    // A record taken in before a flush walk began goes ahead of the walk, and
    // during the walk records and flush steps take turns, so a frame waits for
    // one flush step at most.
    reg  flush_yield;
    wire intake_open    = intake_on && !restore_dropping;
    wire record_waiting = record_valid && intake_open;
    wire flush_ready = flush_active && !(record_waiting && (record_early || flush_yield));
    wire other_first = sel_cancel || install_valid || restore_valid || (pfe_item_valid && job_ready);
    wire sel_raise   = !other_first && raise_valid;
    wire sel_flush   = !other_first && !raise_valid && flush_ready;
    wire sel_update  = !other_first && !raise_valid && !flush_ready && update_ready;
    wire sel_record  = !other_first && !raise_valid && !flush_ready && !update_ready &&
                       record_valid && intake_open;
    wire fe_start    = issue_or_idle && !sweeping;

    assign raise_ready = fe_start && sel_raise;
    assign record_take = fe_start && sel_record;
    wire   pfe_taken   = fe_start && sel_parked;

    always @(posedge clk)
        if (rst_front || record_take)
            flush_yield <= 1'b0;
        else if (fe_start && sel_flush)
            flush_yield <= 1'b1;

    // item fields
    reg  [15:0]  fe_conn;
    reg  [8:0]   fe_set;
    reg  [31:0]  fe_value;
    reg  [1:0]   fe_record_kind;
    reg          fe_hit;
    reg  [3:0]   fe_verdict;
    reg  [31:0]  fe_seq;
    reg  [31:0]  fe_ack;
    reg  [15:0]  fe_window;
    reg  [7:0]   fe_flags;
    reg  [10:0]  fe_payload;
    reg  [10:0]  fe_length;
    reg  [1:0]   fe_port;
    reg  [3:0]   fe_cmd_op;
    reg  [3:0]   fe_cmd_status;
    reg  [7:0]   fe_cmd_tag;
    reg  [5:0]   fe_entry;
    reg  [5:0]   fe_ncells;
    reg          fe_whole;

    // ------------------------------------------------------------------
    // Look: miss-table reads registered for the decision
    reg  [2:0]   cam_state_q;
    reg          cell_limit_q;
    reg          park_full_q;
    reg  [2:0]   install_state_q;
    reg  [2:0]   parked_state_q;
    reg  [1:0]   parked_reason_q;
    reg          held_raise_q;
    reg          held_restore_q;
    reg  [31:0]  held_raise_value;
    reg  [31:0]  held_restore_value;
    reg          cam_raise_held_q;
    reg          cam_restore_held_q;
    reg  [31:0]  cam_raise_q;
    reg  [31:0]  cam_restore_q;
    always @(posedge clk)
        if (fe_state == FE_LOOK) begin
            cam_state_q        <= cam_state;
            cell_limit_q       <= (cam_cells + {1'b0, fe_ncells}) > 7'd64;
            park_full_q        <= free_total < {4'd0, fe_ncells};
            install_state_q    <= install_state;
            parked_state_q     <= parked_state;
            parked_reason_q    <= parked_reason;
            held_raise_q       <= install_raise_held;
            held_restore_q     <= install_restore_held;
            held_raise_value   <= install_raise;
            held_restore_value <= install_restore;
            cam_raise_held_q   <= cam_raise_held;
            cam_restore_held_q <= cam_restore_held;
            // A value that is not held is never compared. Taking the
            // front end's value then keeps synthesis from moving this
            // register into the RAM's address, which would put the read
            // and the compare in one clock.
            cam_raise_q        <= cam_raise_held ? cam_raise : fe_value;
            cam_restore_q      <= cam_restore_held ? cam_restore : fe_value;
        end

    // ------------------------------------------------------------------
    // Decision

    // held values compared here rather than in the look clock, after their RAM read
    wire         raise_newer   = !cam_raise_held_q || later(fe_value, cam_raise_q);
    wire         restore_older = !cam_restore_held_q || later(cam_restore_q, fe_value);
    wire         wb_ok = !wb_pick[6] && !wb_stage_busy && !wb_op_inflight && !(iss_valid && iss_wb);

    reg          d_wait;
    reg  [2:0]   d_next;
    reg          d_op;
    reg  [3:0]   d_kind;
    reg  [1:0]   d_way;
    reg  [4:0]   d_reason;
    reg  [2:0]   d_pkind;
    reg          d_commit, d_disp, d_wb;
    reg          d_tag_we;
    reg  [35:0]  d_tag;
    reg          d_plru_we;
    reg  [2:0]   d_plru;
    reg          d_push;
    reg          d_drop;
    reg  [4:0]   d_drop_reason;
    reg          d_alloc;
    reg  [5:0]   d_park_entry;
    reg          d_park;
    reg          d_cancel;
    reg          d_cancel_all;
    reg          d_hold_raise, d_hold_restore;
    reg          d_blocked;
    reg          d_restore_done;
    reg          d_flush_step;
    reg          d_flush_way;
    reg          d_update_done, d_update_wait;
    reg          d_slot;
    reg          d_slot_arm;
    reg  [10:0]  d_slot_mark;
    reg  [63:0]  d_slot_wbmask;
    reg          d_hit, d_miss;

    wire         cam_before = cam_hit && (cam_state_q == ENTRY_WAITING || cam_state_q == ENTRY_FETCHING ||
                                          cam_state_q == ENTRY_FILLING || cam_state_q == ENTRY_FILLED);
    wire [2:0]   plru_hit   = plru_touch(plru_q, hit_way_q);

    function [2:0] plru_touch;
        input [2:0] bits;
        input [1:0] way;
        begin
            plru_touch = bits;
            if (way[1] == 1'b0) begin
                plru_touch[0] = 1'b1;
                plru_touch[1] = ~way[0];
            end else begin
                plru_touch[0] = 1'b0;
                plru_touch[2] = ~way[0];
            end
        end
    endfunction

    always @(*) begin
        d_wait = 1'b0;       d_next = FE_IDLE;     d_op = 1'b0;
        d_kind = PIPE_FRAME; d_way = hit_way_q;   d_reason = 5'd0;      d_pkind = KIND_UNKNOWN;
        d_commit = 1'b0;     d_disp = 1'b0;        d_wb = 1'b0;
        d_tag_we = 1'b0;     d_tag = tag_dirty_hit; d_plru_we = 1'b0;   d_plru = plru_q;
        d_push = 1'b0;       d_drop = 1'b0;  d_drop_reason = 5'd0;
        d_alloc = 1'b0;      d_park_entry = cam_index; d_park = 1'b0;
        d_cancel = 1'b0;     d_cancel_all = 1'b0;
        d_hold_raise = 1'b0; d_hold_restore = 1'b0;
        d_blocked = 1'b0;
        d_restore_done = 1'b0; d_flush_step = 1'b0; d_flush_way = 1'b0;
        d_update_done = 1'b0;  d_update_wait = 1'b0;
        d_slot = 1'b0;       d_slot_arm = 1'b0;    d_slot_mark = retire;  d_slot_wbmask = 64'd0;
        d_hit = 1'b0;        d_miss = 1'b0;

        case (fe_item)
        ITEM_CANCEL:
            d_cancel_all = 1'b1;

        ITEM_INSTALL:
            if (install_state_q == ENTRY_FILLED) begin
                if (!victim_found_q || (victim_valid_q && !wb_ok))
                    d_blocked = 1'b1;
                else begin
                    d_op      = 1'b1;
                    d_kind    = PIPE_INSTALL;
                    d_way     = victim_way_q;
                    d_wb      = victim_valid_q;
                    d_tag_we  = 1'b1;
                    d_tag     = tag_install;
                    d_plru_we = 1'b1;
                    d_plru    = plru_touch(plru_q, victim_way_q);
                end
            end

        // An entry that releases after a timeout, or that a cancel of every
        // entry left dropping with a restore, holds the restore too and
        // fetches again once its frames are gone.
        ITEM_RESTORE:
            if (cam_hit && cam_state_q != ENTRY_REPLAYING) begin
                d_hold_restore = 1'b1;
                d_restore_done = 1'b1;
            end else if (cam_hit && !line_hit_q) begin
                // replaying without its line
                d_restore_done = 1'b1;
            end else if (line_hit_q) begin
                d_restore_done = 1'b1;
                d_op     = 1'b1;
                d_kind   = PIPE_RESTORE;
                d_tag_we = 1'b1;
            end else if (!pick_free[6]) begin
                d_restore_done = 1'b1;
                d_alloc        = 1'b1;
                d_hold_restore = 1'b1;
            end

        ITEM_PARKED: begin
            d_op     = 1'b1;
            d_commit = 1'b1;
            if (parked_state_q == ENTRY_DROPPING || (parked_state_q == ENTRY_REPLAYING && !line_hit_q)) begin
                d_kind   = PIPE_DROP;
                d_reason = code_reason(parked_state_q == ENTRY_DROPPING ? parked_reason_q : CODE_REMOVED);
            end else if (parked_state_q == ENTRY_RELEASING)
                d_kind = PIPE_RELEASE;
            else begin
                d_kind    = PIPE_REPLAY;
                d_tag_we  = 1'b1;
                d_plru_we = 1'b1;
                d_plru    = plru_hit;
            end
        end

        ITEM_RAISE:
            if (cam_before)
                d_hold_raise = 1'b1;
            else if (line_hit_q && (!cam_hit || cam_state_q == ENTRY_REPLAYING)) begin
                d_op     = 1'b1;
                d_kind   = PIPE_RAISE;
                d_tag_we = 1'b1;
            end

        // One way a step, and a last step for the set when none is left. A
        // step that waits for the write-back buffer is dropped when a record
        // is waiting, and taken again after the record.
        ITEM_FLUSH:
            if (flush_found_q) begin
                if (!wb_ok)
                    d_wait = !record_waiting;
                else begin
                    d_flush_way = 1'b1;
                    d_op     = 1'b1;
                    d_kind   = PIPE_FLUSH;
                    d_way    = fe_way;
                    d_wb     = 1'b1;
                    d_tag_we = 1'b1;
                    d_tag    = tag_flushed;
                end
            end else
                d_flush_step = 1'b1;

        ITEM_UPDATE:
            if (cam_hit)
                d_update_wait = 1'b1;
            else if (pc_pick[2])
                d_wait = 1'b1;
            else begin
                d_update_done = 1'b1;
                d_slot = 1'b1;
                if (line_hit_q) begin
                    d_op     = 1'b1;
                    d_kind   = PIPE_UPDATE;
                    d_tag_we = 1'b1;
                end else
                    d_slot_arm = 1'b1;
            end

        default: // ITEM_RECORD
            if (core_draining) begin
                // The core is about to be cleared, so commands are answered
                // as aborted and frames are counted under core reset. A port
                // drop was counted by the ingress and is only pushed.
                if (fe_record_kind == 2'd2) begin
                    if (pc_pick[2])
                        d_wait = 1'b1;
                    else begin
                        d_slot     = 1'b1;
                        d_slot_arm = 1'b1;
                    end
                end else if (fe_record_kind == 2'd1 && fe_verdict != 4'd1) begin
                    d_push = 1'b1;
                end else begin
                    d_push = 1'b1;  d_drop = 1'b1;  d_drop_reason = REASON_CORE_RESET;
                end
            end else case (fe_record_kind)
            2'd2: // command completion
                if (pc_pick[2])
                    d_wait = 1'b1;
                else if (fe_cmd_op == OP_REMOVE && fe_cmd_status == 4'd0) begin
                    if (commit_inflight || (line_hit_q && !wb_ok))
                        d_wait = 1'b1;
                    else begin
                        d_slot   = 1'b1;
                        d_cancel = cam_hit;
                        if (line_hit_q) begin
                            d_op     = 1'b1;
                            d_kind   = PIPE_REMOVE;
                            d_wb     = 1'b1;
                            d_tag_we = 1'b1;
                            d_tag    = tag_clear_hit;
                        end else begin
                            d_slot_arm    = 1'b1;
                            d_slot_mark   = ticket_next;
                            d_slot_wbmask = wb_used;
                        end
                    end
                end else if (fe_cmd_op == OP_INSERT && fe_cmd_status == 4'd0 && line_hit_q) begin
                    d_slot   = 1'b1;
                    d_op     = 1'b1;
                    d_kind   = PIPE_INVAL;
                    d_tag_we = 1'b1;
                    d_tag    = tag_clear_hit;
                end else begin
                    d_slot     = 1'b1;
                    d_slot_arm = 1'b1;
                end

            2'd1: // not looked up
                if (fe_verdict == 4'd1) begin
                    d_op     = 1'b1;
                    d_kind   = PIPE_PASS;
                    d_pkind  = KIND_EXCEPTION;
                    d_commit = 1'b1;
                    d_disp   = 1'b1;
                end else
                    d_push = 1'b1;

            default: // looked up
                if (!fe_hit) begin
                    d_op     = 1'b1;
                    d_kind   = PIPE_PASS;
                    d_commit = 1'b1;
                    d_disp   = 1'b1;
                end else if (cam_hit) begin
                    d_miss = 1'b1;
                    if (cell_limit_q) begin
                        d_push = 1'b1;  d_drop = 1'b1;  d_drop_reason = REASON_CELL_LIMIT;
                    end else if (park_full_q) begin
                        d_push = 1'b1;  d_drop = 1'b1;  d_drop_reason = REASON_PARK_FULL;
                    end else
                        d_park = 1'b1;
                end else if (line_hit_q) begin
                    d_hit     = 1'b1;
                    d_op      = 1'b1;
                    d_commit  = 1'b1;
                    d_disp    = 1'b1;
                    d_tag_we  = 1'b1;
                    d_plru_we = 1'b1;
                    d_plru    = plru_hit;
                end else begin
                    d_miss = 1'b1;
                    if (!link_up) begin
                        d_push = 1'b1;  d_drop = 1'b1;  d_drop_reason = REASON_LINK_DOWN;
                    end else if (pick_free[6]) begin
                        d_push = 1'b1;  d_drop = 1'b1;  d_drop_reason = REASON_TABLE_FULL;
                    end else if (park_full_q) begin
                        d_push = 1'b1;  d_drop = 1'b1;  d_drop_reason = REASON_PARK_FULL;
                    end else begin
                        d_alloc = 1'b1;
                        d_park  = 1'b1;
                        d_park_entry = pick_free[5:0];
                    end
                end
            endcase
        endcase

        if (d_wait)
            d_next = FE_DECIDE;
        else if (d_op)
            d_next = FE_ISSUE;
        else if (d_park)
            d_next = FE_PARK;
        else if (d_push)
            d_next = FE_PUSH;
    end

    wire deciding = (fe_state == FE_DECIDE);

    // ------------------------------------------------------------------
    // Park sequence and immediate disposition
    reg  [1:0]   fe_action;
    reg          fe_drop;
    reg  [4:0]   fe_reason;
    reg  [5:0]   park_entry;
    reg          fe_drop_pending;
    reg  [4:0]   fe_drop_reason;
    reg  [1:0]   fe_drop_port;
    wire         push_ready = !disp_inflight && dec_room && !(fe_drop && fe_drop_pending);
    assign       fe_push    = (fe_state == FE_PUSH) && push_ready;
    wire         park_push  = fe_push && (fe_action == ACTION_PARK);
    wire [65:0]  fe_record  = {fe_action, 3'd0, 1'b0, (fe_action == ACTION_PARK) && fe_whole, 11'd0, 11'd0, fe_conn,
                               (fe_record_kind == 2'd0) && fe_hit,
                               10'd0, KIND_HIT, (fe_action == ACTION_PARK) ? {1'b0, fe_ncells} : 7'd0};

    // no pop of a parked frame while the front end changes the entry, nor
    // in the clock after a park, whose counts the engine read a clock early
    reg          park_pushed;
    always @(posedge clk)
        park_pushed <= park_push;
    wire         pop_allowed = (fe_state != FE_PARK) && (fe_state != FE_PUSH) && (fe_state != FE_DECIDE) &&
                               !park_pushed && !front_busy;

    // ------------------------------------------------------------------
    // Front-end state
    always @(posedge clk) begin
        if (rst_front) begin
            fe_state        <= FE_IDLE;
            fe_item         <= ITEM_RECORD;
            fe_drop_pending <= 1'b0;
            update_blocked  <= 1'b0;
            stat_hit        <= 1'b0;
            stat_miss       <= 1'b0;
            stat_restore    <= 1'b0;
        end else begin
            stat_hit     <= 1'b0;
            stat_miss    <= 1'b0;
            stat_restore <= 1'b0;
            if (update_blocked_now)
                update_blocked <= 1'b0;

            if (issue_now || fe_push)
                fe_state <= FE_IDLE;

            // Item selection, also in the clock of an issue. The item's fields
            // are loaded in every idle or issue clock, because nothing reads
            // them there, so only the state waits for the start.
            if (fe_start && (sel_cancel || sel_install || sel_restore || sel_parked || sel_raise ||
                             sel_flush || sel_update || sel_record))
                fe_state <= FE_PROBE;
            if (fe_loading || fe_push) begin
                fe_item <= sel_cancel  ? ITEM_CANCEL  : sel_install ? ITEM_INSTALL : sel_restore ? ITEM_RESTORE :
                           sel_parked  ? ITEM_PARKED  : sel_raise   ? ITEM_RAISE   : sel_flush   ? ITEM_FLUSH   :
                           sel_update  ? ITEM_UPDATE  : ITEM_RECORD;
                if (sel_install)
                    fe_conn <= install_conn;
                else if (sel_restore)
                    fe_conn <= restore_data[47:32];
                else if (sel_parked) begin
                    fe_conn <= pfe_conn;
                    fe_port <= pfe_port;
                end else if (sel_raise)
                    fe_conn <= raise_conn_id;
                else if (sel_update)
                    fe_conn <= update_conn;
                else if (!sel_flush) begin
                    fe_conn        <= record_conn;
                    fe_record_kind <= record_kind;
                    fe_hit         <= record_hit;
                    fe_port        <= record_port;
                    fe_ncells      <= record_cells;
                    fe_whole       <= record_whole;
                end
            end

            if (fe_state == FE_PROBE)
                fe_state <= FE_LOOK;
            if (fe_state == FE_LOOK)
                fe_state <= FE_DECIDE;

            if (deciding) begin
                fe_state  <= d_next;
                stat_hit  <= d_hit;
                stat_miss <= d_miss;
                fe_action <= d_park ? ACTION_PARK : ACTION_DISCARD;
                fe_drop   <= d_drop;
                fe_reason <= d_drop_reason;
                if (d_restore_done)
                    stat_restore <= 1'b1;
                if (d_update_wait)
                    update_blocked <= 1'b1;
                if (d_park)
                    park_entry <= d_park_entry;
            end

            if (park_cells_done)
                fe_state <= FE_PUSH;

            if (fe_push) begin
                if (fe_drop) begin
                    fe_drop_pending <= 1'b1;
                    fe_drop_reason  <= fe_reason;
                    fe_drop_port    <= fe_port;
                end
            end
            if (fe_drop_taken)
                fe_drop_pending <= 1'b0;
        end
    end

    // Item fields that the park and push clocks do not read, loaded in those
    // clocks too, so their wide enable needs no handshake. Only the load at
    // the item's start is ever used.
    wire fields_free = fe_loading || (fe_state == FE_PARK) || (fe_state == FE_PUSH);
    always @(posedge clk)
        if (!rst_front && fields_free) begin
            if (sel_install)
                fe_set <= install_conn[8:0];
            else if (sel_restore) begin
                fe_set   <= restore_data[40:32];
                fe_value <= restore_data[31:0];
            end else if (sel_parked) begin
                fe_set     <= pfe_conn[8:0];
                fe_entry   <= pfe_entry;
                fe_seq     <= pfe_desc[31:0];
                fe_ack     <= pfe_desc[87:56];
                fe_window  <= pfe_desc[55:40];
                fe_flags   <= pfe_desc[39:32];
                fe_payload <= pfe_desc[100:90];
                fe_length  <= pfe_desc[127:117];
            end else if (sel_raise) begin
                fe_set   <= raise_conn_id[8:0];
                fe_value <= raise_snd_nxt;
            end else if (sel_flush)
                fe_set <= flush_set;
            else if (sel_update)
                fe_set <= update_conn[8:0];
            else begin
                fe_set        <= record_conn[8:0];
                fe_verdict    <= record_verdict;
                fe_seq        <= record_seq;
                fe_ack        <= record_ack;
                fe_window     <= record_window;
                fe_flags      <= record_flags;
                fe_payload    <= record_payload;
                fe_length     <= record_length;
                fe_cmd_op     <= record_cmd_op;
                fe_cmd_status <= record_cmd_status;
                fe_cmd_tag    <= record_cmd_tag;
            end
        end

    // ------------------------------------------------------------------
    // Engines

    // the install's entry and way, kept from its decision to its issue and
    // loaded in every decision clock, as the issue register's fields are
    reg          iss_install;
    reg  [5:0]   iss_install_entry;
    reg  [1:0]   iss_install_way;
    always @(posedge clk)
        if (deciding) begin
            iss_install       <= (d_kind == PIPE_INSTALL);
            iss_install_entry <= install_entry;
            iss_install_way   <= victim_way_q;
        end

    ctx_tags tags (
        .clk             (clk),
        .sweeping        (sweeping),
        .sweep_index     (sweep_index[8:0]),
        .probe           (fe_state == FE_PROBE),
        .look            (fe_state == FE_LOOK),
        .set             (fe_set),
        .tag             (fe_conn[15:9]),
        .pinned          (pinned),
        .flush_ways_done (flush_ways_done),
        .install_dirty   (held_raise_q || held_restore_q),
        .line_hit        (line_hit_q),
        .hit_way         (hit_way_q),
        .victim_valid    (victim_valid_q),
        .victim_way      (victim_way_q),
        .victim_found    (victim_found_q),
        .victim_tag      (victim_tag_q),
        .flush_found     (flush_found_q),
        .flush_way       (fe_way),
        .flush_tag       (flush_tag_q),
        .plru_q          (plru_q),
        .tag_dirty_hit   (tag_dirty_hit),
        .tag_clear_hit   (tag_clear_hit),
        .tag_flushed     (tag_flushed),
        .tag_install     (tag_install),
        .tag_write       (tag_write),
        .write_set       (tag_set),
        .write_tag       (tag_data),
        .plru_write      (plru_write),
        .write_plru      (plru_data)
    );

    ctx_miss_table misses (
        .clk                  (clk),
        .rst                  (rst_misses),
        .now                  (now),
        .miss_timeout_cycles  (miss_timeout_cycles),
        .change_window        (entries_free_to_change),
        .probe                (fe_state == FE_PROBE),
        .probe_conn           (fe_conn),
        .cam_hit              (cam_hit),
        .look_install         (fe_item == ITEM_INSTALL),
        .look_parked          (fe_item == ITEM_PARKED),
        .cam_index            (cam_index),
        .pinned               (pinned),
        .cam_state            (cam_state),
        .cam_cells            (cam_cells),
        .cam_raise_held       (cam_raise_held),
        .cam_raise            (cam_raise),
        .cam_restore_held     (cam_restore_held),
        .cam_restore          (cam_restore),
        .install_entry        (install_entry),
        .install_state        (install_state),
        .install_raise_held   (install_raise_held),
        .install_raise        (install_raise),
        .install_restore_held (install_restore_held),
        .install_restore      (install_restore),
        .parked_entry         (fe_entry),
        .parked_state         (parked_state),
        .parked_reason        (parked_reason),
        .pick_free            (pick_free),
        .decide               (deciding),
        .front_busy           (front_busy),
        .alloc                (deciding && d_alloc),
        .alloc_conn           (fe_conn),
        .hold_restore         (deciding && d_hold_restore),
        .hold_raise           (deciding && d_hold_raise),
        .hold_value           (fe_value),
        .restore_older        (restore_older),
        .raise_newer          (raise_newer),
        .cancel               (deciding && d_cancel),
        .cancel_all           (deciding && d_cancel_all),
        .cancel_code          (cancel_code),
        .block                (deciding && d_blocked),
        .install_take         (deciding && fe_item == ITEM_INSTALL && d_op),
        .install_issue        (issue_now && iss_install),
        .install_issue_entry  (iss_install_entry),
        .install_issue_way    (iss_install_way),
        .park_push            (park_push),
        .park_entry           (park_entry),
        .park_cells           (fe_ncells),
        .park_first           (park_first),
        .park_frames          (park_frames),
        .park_last_cell       (park_last_cell),
        .pick_waiting         (pick_waiting),
        .waiting_conn         (waiting_conn),
        .waiting_moved        (waiting_moved),
        .fetch_take           (fetch_take),
        .fetch_id             (fetch_id),
        .match_entry          (match_entry),
        .match_fid            (match_fid),
        .match_conn           (match_conn),
        .match_fetching       (match_fetching),
        .fill_accept          (fill_accept),
        .fill_done            (fill_done),
        .fill_target          (fill_target),
        .filled               (entry_filled),
        .load_entry           (load_entry),
        .load_conn            (load_conn),
        .unblock_writeback    (wb_freeing != 64'd0),
        .pick_service         (pick_service),
        .service              (entry_service),
        .turn_service         (turn_service),
        .service_conn         (service_conn),
        .service_head         (service_head),
        .replay_entry         (pfe_entry),
        .replay_busy          (!replay_idle),
        .replay_last_cell     (replay_last_cell),
        .replay_frames        (replay_frames),
        .replay_dropping      (replay_dropping),
        .replay_reason        (replay_reason),
        .pop_take             (pop_take),
        .pop_head             (pop_head),
        .pop_cells            (pfe_ncells),
        .drain_set            (drain_set),
        .drain_clear          (drain_clear),
        .drain_clear_entry    (end_entry),
        .rp_sent_valid        (rp_sent_valid),
        .rp_sent_entry        (rp_sent_entry),
        .timeout_ready        (timeout_ready),
        .timeout_applying     (timeout_applying),
        .unblock_now          (update_blocked_now),
        .none_used            (entries_none),
        .restore_dropping     (restore_dropping),
        .fill_release         (fill_release),
        .stat_timeout         (stat_timeout),
        .stat_miss_entries    (stat_miss_entries)
    );

    ctx_fill fills (
        .clk              (clk),
        .rst              (rst_fills),
        .dn_fill_valid    (dn_fill_valid),
        .dn_fill_ready    (dn_fill_ready),
        .dn_fill_data     (dn_fill_data),
        .dn_fill_last     (dn_fill_last),
        .match_entry      (match_entry),
        .match_fid        (match_fid),
        .match_conn       (match_conn),
        .match_fetching   (match_fetching),
        .change_window    (fill_change),
        .fill_accept      (fill_accept),
        .fill_done        (fill_done),
        .fill_target      (fill_target),
        .stat_fill_stale  (stat_fill_stale),
        .entry_filled     (entry_filled),
        .load_entry       (load_entry),
        .load_conn        (load_conn),
        .install_valid    (install_valid),
        .install_entry    (install_entry),
        .install_conn     (install_conn),
        .install_line     (install_line),
        .install_issued   (deciding && fe_item == ITEM_INSTALL && d_op),
        .install_declined (deciding && fe_item == ITEM_INSTALL && !d_op),
        .install_finished (install_finished)
    );

    ctx_writeback writebacks (
        .clk               (clk),
        .rst               (rst_writebacks),
        .reserve           (wb_reserve),
        .pick              (wb_pick),
        .capture_valid     (capture_valid),
        .capture_slot      (capture_slot),
        .capture_mask      (capture_mask),
        .capture_some      (capture_some),
        .capture_conn      (capture_conn),
        .capture_words     (capture_words),
        .stage_busy        (wb_stage_busy),
        .used              (wb_used),
        .freeing           (wb_freeing),
        .fetch_wanted      ((fill_free != 7'd0) && fetch_window && !pick_waiting[6] && !waiting_moved),
        .fetch_clear       (!fetch_conflict),
        .fetch_conn        (waiting_conn),
        .fetch_entry       (pick_waiting[5:0]),
        .fetch_take        (fetch_take),
        .fetch_id          (fetch_id),
        .fill_reserve      (fill_reserve),
        .link_up           (link_up),
        .link_cold_restart (link_cold_restart),
        .link_epoch        (link_epoch),
        .msg_valid         (msg_valid),
        .msg_ready         (msg_ready),
        .msg_data          (msg_data),
        .msg_last          (msg_last),
        .wb_done_valid     (wb_done_valid),
        .wb_done_ready     (wb_done_ready),
        .wb_done_tag       (wb_done_tag),
        .wb_done_discarded (wb_done_discarded),
        .stat_writeback    (stat_writeback)
    );
    always @(posedge clk)
        stat_fetch <= !rst_front && fetch_take;

    wire quiet = entries_none && (retire == ticket_next) && !restore_valid && (fe_state == FE_IDLE) &&
                 !pipe_busy && replay_idle && ends_empty && streamer_idle && !job_pending;

    ctx_tickets tickets (
        .clk                (clk),
        .rst                (rst_tickets),
        .sweeping           (sweeping),
        .sweep_index        (sweep_index),
        .ticket_take        (ticket_take),
        .ticket_advance     (ticket_advance),
        .ticket_next        (ticket_next),
        .retire             (retire),
        .dlv_done_valid     (dlv_done_valid),
        .dlv_done_ready     (dlv_done_ready),
        .dlv_done_ticket    (dlv_done_ticket),
        .dlv_done_discarded (dlv_done_discarded),
        .dlv_done_conn_id   (dlv_done_conn_id),
        .dlv_done_seq       (dlv_done_seq),
        .restore_valid      (restore_valid),
        .restore_data       (restore_data),
        .restore_pop        (deciding && fe_item == ITEM_RESTORE && d_restore_done),
        .slot_pick          (pc_pick),
        .slot_decide        (deciding),
        .slot_take          (deciding && d_slot),
        .slot_take_armed    (d_slot_arm),
        .slot_op            ((fe_item == ITEM_UPDATE) ? OP_UPDATE : fe_cmd_op),
        .slot_status        ((fe_item == ITEM_UPDATE) ? 4'd0 : core_draining ? STATUS_ABORTED : fe_cmd_status),
        .slot_tag           ((fe_item == ITEM_UPDATE) ? update_tag : fe_cmd_tag),
        .slot_conn          (fe_conn),
        .slot_mark          (d_slot_mark),
        .slot_wbmask        (d_slot_wbmask),
        .slot_arm           (slot_arm),
        .slot_arm_index     (slot_arm_index),
        .wb_used            (wb_used),
        .wb_freeing         (wb_freeing),
        .slots_free         (slots_free),
        .cmd_done_valid     (cmd_done_valid),
        .cmd_done_ready     (cmd_done_ready),
        .cmd_done_op        (cmd_done_op),
        .cmd_done_status    (cmd_done_status),
        .cmd_done_tag       (cmd_done_tag),
        .cmd_done_conn_id   (cmd_done_conn_id),
        .ctx_cmd_valid      (ctx_cmd_valid),
        .ctx_cmd_ready      (ctx_cmd_ready),
        .ctx_cmd_data       (ctx_cmd_data),
        .ctx_cmd_last       (ctx_cmd_last),
        .update_in_pipe     (update_in_pipe),
        .update_valid       (update_valid),
        .update_taken       (deciding && fe_item == ITEM_UPDATE && d_update_done),
        .update_conn        (update_conn),
        .update_tag         (update_tag),
        .update_mask        (update_mask),
        .update_words       (update_words),
        .flush_active       (flush_active),
        .flush_set          (flush_set),
        .flush_ways_done    (flush_ways_done),
        .flush_step_now     (deciding && fe_item == ITEM_FLUSH && d_flush_step),
        .flush_way_now      (deciding && fe_item == ITEM_FLUSH && d_flush_way),
        .flush_way          (fe_way),
        .writebacks_idle    (!wb_op_inflight && !wb_stage_busy && !(iss_valid && iss_wb) && wb_used == 64'd0),
        .link_up            (link_up),
        .link_cold_restart  (link_cold_restart),
        .core_stop          (core_stop),
        .core_stop_done     (core_stop_done),
        .cancel_taken       (deciding && fe_item == ITEM_CANCEL),
        .cancel_request     (cancel_request),
        .cancel_code        (cancel_code),
        .quiet              (quiet),
        .intake_on          (intake_on),
        .core_draining      (core_draining)
    );


    ctx_parking parking (
        .clk             (clk),
        .rst             (rst_parking),
        .park_start      (deciding && d_park),
        .park_cells      (fe_ncells),
        .park_active     (fe_state == FE_PARK),
        .park_cells_done (park_cells_done),
        .park_push       (park_push),
        .park_port       (fe_port),
        .park_linked     (park_frames != 7'd0),
        .park_last_cell  (park_last_cell),
        .park_first      (park_first),
        .free_total      (free_total),
        .park_issued     (park_issued),
        .park_cell_valid (park_cell_valid),
        .park_cell_ready (park_cell_ready),
        .park_cell_index (park_cell_index),
        .disp_fire       (disp_valid && disp_ready),
        .disp_ready      (disp_ready),
        .disp_park       (disp_action == ACTION_PARK),
        .pk_wr_en        (pk_wr_en),
        .pk_wr_addr      (pk_wr_addr),
        .pk_wr_data      (pk_wr_data),
        .pk_rd_en        (pk_rd_en),
        .pk_rd_addr      (pk_rd_addr),
        .pk_rd_data      (pk_rd_data),
        .desc_read       (desc_read),
        .desc_address    (desc_address),
        .desc_read_now   (desc_read_now),
        .side_read       (side_read),
        .side_address    (side_address),
        .side_fields     (side_q),
        .frame_next_q    (frame_next_q),
        .side_written    (side_written),
        .job_push        (job_push),
        .job_data        (job_data),
        .job_ready       (job_ready),
        .job_pending     (job_pending),
        .outcome_push    (outcome_push),
        .outcome_deliver (outcome_deliver),
        .outcome_count   (outcome_count),
        .streamer_idle   (streamer_idle),
        .rp_cell_valid   (rp_cell_valid),
        .rp_cell_ready   (rp_cell_ready),
        .rp_cell_index   (rp_cell_index),
        .rp_free_valid   (rp_free_valid),
        .rp_free_index   (rp_free_index)
    );

    ctx_replay replay (
        .clk               (clk),
        .rst               (rst_replay),
        .pick_service      (pick_service),
        .entry_service     (entry_service),
        .pick_conn         (service_conn),
        .pick_head         (service_head),
        .entry_last_cell   (replay_last_cell),
        .entry_frame_count (replay_frames),
        .entry_dropping    (replay_dropping),
        .entry_reason      (replay_reason),
        .entry             (pfe_entry),
        .turn              (turn_service),
        .side_read         (side_read),
        .side_address      (side_address),
        .side_q            (side_q),
        .frame_next_q      (frame_next_q),
        .side_written      (side_written),
        .desc_read         (desc_read),
        .desc_address      (desc_address),
        .desc_read_now     (desc_read_now),
        .desc_data         (pk_rd_data),
        .item_valid        (pfe_item_valid),
        .item_taken        (pfe_taken),
        .conn              (pfe_conn),
        .cells             (pfe_ncells),
        .port              (pfe_port),
        .desc              (pfe_desc),
        .pop_allowed       (pop_allowed),
        .pop_take          (pop_take),
        .pop_head          (pop_head),
        .job_push          (job_push),
        .job_data          (job_data),
        .job_ready         (job_ready),
        .desc_pop          (desc_pop),
        .commit_now        (commit_now),
        .held_valid        (held_valid),
        .drain_set         (drain_set),
        .walk_end          (walk_end),
        .drain_clear       (drain_clear),
        .end_entry         (end_entry),
        .ends_empty        (ends_empty),
        .idle              (replay_idle),
        .drop_pending      (replay_drop_pending),
        .drop_reason       (replay_drop_reason),
        .drop_port         (replay_drop_port),
        .drop_taken        (replay_drop_taken)
    );

    wire [196:0] rp_record;
    wire [135:0] rp_fields;
    wire [316:0] ack_record;

    ctx_pipeline pipeline (
        .clk                 (clk),
        .rst                 (rst_pipeline),
        .decide              (deciding),
        .load                (deciding && d_op),
        .kind                (d_kind),
        .line                ({fe_set, d_way}),
        .conn                (fe_conn),
        .entry               (fe_entry),
        .slot                (pc_pick[1:0]),
        .reason              (d_reason),
        .victim              (victim_valid_q),
        .held_raise          (held_raise_q),
        .held_restore        (held_restore_q),
        .value               ((fe_item == ITEM_INSTALL) ? held_raise_value : fe_value),
        .value2              (held_restore_value),
        .victim_tag          ((fe_item == ITEM_INSTALL) ? victim_tag_q :
                              (fe_item == ITEM_FLUSH) ? flush_tag_q : fe_conn[15:9]),
        .pass_kind           (d_pkind),
        .op_commit           (d_commit),
        .op_disp             (d_disp),
        .op_wb               (d_wb),
        .op_tag_we           (d_tag_we),
        .op_tag              (d_tag),
        .op_plru_we          (d_plru_we),
        .op_plru             (d_plru),
        .seq                 (fe_seq),
        .ack                 (fe_ack),
        .window              (fe_window),
        .flags               (fe_flags),
        .payload             (fe_payload),
        .length              (fe_length),
        .port                (fe_port),
        .in_issue_state      (fe_state == FE_ISSUE),
        .iss_valid           (iss_valid),
        .pipe_busy           (pipe_busy),
        .iss_wb              (iss_wb),
        .issue_now           (issue_now),
        .commit_inflight     (commit_inflight),
        .disp_inflight       (disp_inflight),
        .wb_op_inflight      (wb_op_inflight),
        .fetch_conn          (waiting_conn),
        .fetch_conflict      (fetch_conflict),
        .update_in_pipe      (update_in_pipe),
        .tag_write           (tag_write),
        .tag_set             (tag_set),
        .tag_data            (tag_data),
        .plru_write          (plru_write),
        .plru_data           (plru_data),
        .install_line        (install_line),
        .update_words        (update_words),
        .update_mask         (update_mask),
        .wb_pick             (wb_pick),
        .wb_stage_busy       (wb_stage_busy),
        .wb_reserve          (wb_reserve),
        .capture_valid       (capture_valid),
        .capture_slot        (capture_slot),
        .capture_mask        (capture_mask),
        .capture_some        (capture_some),
        .capture_conn        (capture_conn),
        .capture_words       (capture_words),
        .credit_ok           (credit_ok),
        .exc_queue           (exc_queue),
        .link_up             (link_up),
        .ticket_next         (ticket_next),
        .retire              (retire),
        .ticket_take         (ticket_take),
        .ticket_advance      (ticket_advance),
        .take_valid          (take_valid),
        .take_queue          (take_queue),
        .credit_drop_valid   (credit_drop_valid),
        .credit_drop_queue   (credit_drop_queue),
        .slot_arm            (slot_arm),
        .slot_arm_index      (slot_arm_index),
        .install_finished    (install_finished),
        .stat_operation      (stat_operation),
        .stat_fill_installed (stat_fill_installed),
        .fe_push             (fe_push),
        .fe_record           (fe_record),
        .dec_room            (dec_room),
        .meta_push           (record_in && (rsp_kind != 2'd2)),
        .meta_data           (rsp_meta),
        .meta_room           (meta_room),
        .disp_valid          (disp_valid),
        .disp_ready          (disp_ready),
        .disp_action         (disp_action),
        .disp_meta           (disp_meta),
        .disp_queue          (disp_queue),
        .disp_class          (disp_class),
        .disp_whole          (disp_whole),
        .disp_trim           (disp_trim),
        .disp_len            (disp_len),
        .disp_conn_id        (disp_conn_id),
        .disp_conn_valid     (disp_conn_valid),
        .disp_ticket         (disp_ticket),
        .disp_kind           (disp_kind),
        .disp_cells          (disp_cells),
        .desc_push           (pfe_taken),
        .desc_data           (pfe_desc),
        .commit_now          (commit_now),
        .desc_pop            (desc_pop),
        .outcome_push        (outcome_push),
        .outcome_deliver     (outcome_deliver),
        .outcome_count       (outcome_count),
        .held_valid          (held_valid),
        .walk_end            (walk_end),
        .rp_count            (rp_count),
        .rp_valid            (rp_valid),
        .rp_ready            (rp_ready),
        .rp_record           (rp_record),
        .ack_req_valid       (ack_req_valid),
        .ack_req_ready       (ack_req_ready),
        .ack_req_record      (ack_record),
        .fe_drop_pending     (fe_drop_pending),
        .fe_drop_reason      (fe_drop_reason),
        .fe_drop_port        (fe_drop_port),
        .replay_drop_pending (replay_drop_pending),
        .replay_drop_reason  (replay_drop_reason),
        .replay_drop_port    (replay_drop_port),
        .fe_drop_taken       (fe_drop_taken),
        .replay_drop_taken   (replay_drop_taken),
        .drop_valid          (drop_valid),
        .drop_reason         (drop_reason),
        .drop_port           (drop_port)
    );

    // the replayed frame's descriptor, with the fields replay_sender uses
    assign {rp_queue, rp_kind, rp_trim, rp_len, rp_conn_id, rp_ticket, rp_entry, rp_last, rp_fields} = rp_record;
    assign rp_desc = {rp_fields[116:101], 8'd0, rp_fields[127:117], rp_fields[100:90], 16'd0, rp_fields[89:88],
                      rp_fields[87:32], rp_fields[135:128], 32'd0, rp_fields[31:0], 64'd0};
    assign {ack_req_port, ack_req_conn_id, ack_req_duplicate, ack_req_ack, ack_req_window, ack_req_seq,
            ack_req_remote_mac, ack_req_local_mac, ack_req_remote_ip, ack_req_local_ip, ack_req_remote_port,
            ack_req_local_port, ack_req_ttl, ack_req_tos, ack_req_ticket} = ack_record;

endmodule

`default_nettype wire
