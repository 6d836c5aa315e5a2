`default_nettype none
// Upstream link. Messages from the two classes are numbered, given a CRC beat and
// written into a 2,048-beat replay buffer in the core clock, which only a cold core
// reset clears, so a link_tx reset or a core reset by register leaves it whole.
// Cumulative host ACKs free the buffer and report deliveries and write-backs, a host
// NAK resends that one message, and a cold restart discards the buffer and reports
// each loss, as it does later for a delivery committed before it. A core reset by
// register gives up the message being taken and drops the reports still owed to
// the cleared core, counting them.
module link_tx #(
    parameter ACK_TIMEOUT = 8192,
    parameter TIMEOUT_LIMIT = 4
) (
    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        rst_core_cold,

    // class H and class L messages
    input  wire        up_hi_valid,
    output wire        up_hi_ready,
    input  wire [63:0] up_hi_data,
    input  wire        up_hi_last,
    input  wire        up_lo_valid,
    output wire        up_lo_ready,
    input  wire [63:0] up_lo_data,
    input  wire        up_lo_last,

    // delivery tickets
    output wire        dlv_done_valid,
    input  wire        dlv_done_ready,
    output reg  [9:0]  dlv_done_ticket,
    output reg         dlv_done_discarded,
    output reg  [15:0] dlv_done_conn_id,
    output reg  [31:0] dlv_done_seq,
    output wire        drop_valid,
    output wire [4:0]  drop_reason,
    output reg  [1:0]  drop_port,
    output wire [3:0]  cold_epoch,
    input  wire [3:0]  link_epoch,

    // write-back acknowledgements
    output wire        wb_done_valid,
    input  wire        wb_done_ready,
    output reg  [5:0]  wb_done_tag,
    output reg         wb_done_discarded,

    // link control from link_rx
    input  wire        ctl_train,
    input  wire        ctl_up,
    input  wire        ctl_init_request,
    input  wire [31:0] ctl_init_boot,
    input  wire [11:0] ctl_init_down_seq,
    input  wire        ctl_warm,
    input  wire        ctl_cold,
    input  wire [11:0] ctl_host_up_seq,
    output reg  [11:0] ctl_up_first,
    output reg  [11:0] ctl_up_span,
    output reg         ctl_init_sent,
    output wire        ctl_tx_idle,
    output wire        ctl_tx_data_mode,
    output wire        ctl_tx_alive,
    output reg         ctl_replay_exhausted,
    output wire        ctl_restart_busy,

    input  wire        host_ack_valid,
    input  wire [11:0] host_ack_seq,
    input  wire        host_nak_valid,
    input  wire [11:0] host_nak_seq,
    input  wire        ack_request_valid,
    input  wire        ack_request_nak,
    input  wire [11:0] ack_request_seq,
    output wire        ack_request_taken,

    output reg         stat_resend,
    output reg  [1:0]  stat_stale_reports,

    // link_tx word clock
    input  wire        clk_link_tx,
    input  wire        rst_link_tx,
    input  wire        rx_locked,
    output wire [39:0] tx_word
);

    // Reset copies
    wire rst_sender;
    wire rst_sender_cold;
    wire rst_fifo_cold;
    wire rst_fifo_read;
    wire rst_framer;

    reset_fanout #(
        .COPIES(1)
    ) core_reset_copy (
        .clk(clk_core),
        .rst(rst_core),
        .rst_copy(rst_sender)
    );

    reset_fanout #(
        .COPIES(2)
    ) cold_reset_copies (
        .clk(clk_core),
        .rst(rst_core_cold),
        .rst_copy({rst_fifo_cold, rst_sender_cold})
    );

    reset_fanout #(
        .COPIES(2)
    ) word_reset_copies (
        .clk(clk_link_tx),
        .rst(rst_link_tx),
        .rst_copy({rst_framer, rst_fifo_read})
    );
    localparam [1:0] BEAT_FIRST = 2'd1, BEAT_MIDDLE = 2'd2, BEAT_LAST = 2'd3;
    localparam [3:0] TYPE_DELIVER = 4'd1, TYPE_WRITEBACK = 4'd2, TYPE_FETCH = 4'd3,
                     TYPE_CREDIT_POLL = 4'd7, TYPE_TX_CREDIT = 4'd8,
                     TYPE_LINK_INIT = 4'd14, TYPE_LINK_ACK = 4'd15;
    localparam [8:0] MAX_MESSAGES = 9'd510;

    assign drop_reason = 5'd10;

    reg done_pending, drop_pending, wb_pending;

    // reports wait while the core is in reset and in the cycle after it
    reg rst_core_late;
    always @(posedge clk_core)
        rst_core_late <= rst_sender;
    wire core_settling = rst_sender || rst_core_late;
    assign dlv_done_valid = done_pending && !rst_sender;
    assign drop_valid     = drop_pending && !rst_sender;
    assign wb_done_valid  = wb_pending && !rst_sender;

    // ------------------------------------------------------------------
    // input slices
    // Both class inputs pass a register slice, so the sender's choice and
    // its ready never run back into the frame mover or up_mux in the same
    // clock. The slices empty on any core reset, because the message being
    // taken is given up there.
    wire        hi_valid, lo_valid;
    wire        hi_ready, lo_ready;
    wire [63:0] hi_data, lo_data;
    wire        hi_last, lo_last;
    wire        hi_short, lo_short;
    wire        slice_clear = rst_sender || rst_sender_cold;

    // short-header test ahead of the slice
    wire up_hi_short = (up_hi_data[63:60] != TYPE_DELIVER) || (up_hi_data[42:32] <= 11'd256);
    wire up_lo_short = (up_lo_data[63:60] != TYPE_DELIVER) || (up_lo_data[42:32] <= 11'd256);

    link_slice #(.WIDTH(66)) hi_slice (
        .clk(clk_core), .rst(slice_clear),
        .in_valid(up_hi_valid), .in_ready(up_hi_ready),
        .in_data({up_hi_short, up_hi_last, up_hi_data}),
        .out_valid(hi_valid), .out_ready(hi_ready), .out_data({hi_short, hi_last, hi_data}));

    link_slice #(.WIDTH(66)) lo_slice (
        .clk(clk_core), .rst(slice_clear),
        .in_valid(up_lo_valid), .in_ready(up_lo_ready),
        .in_data({up_lo_short, up_lo_last, up_lo_data}),
        .out_valid(lo_valid), .out_ready(lo_ready), .out_data({lo_short, lo_last, lo_data}));

    // ------------------------------------------------------------------
    // crossing to the framer
    wire        fifo_full_unused;
    wire [4:0]  fifo_space;
    wire        fifo_empty;
    reg         fifo_wr;
    reg  [65:0] fifo_wr_data;
    wire        fifo_valid;
    wire [65:0] fifo_data;
    wire        fifo_pop;

    link_cdc_fifo #(.WIDTH(66), .ADDR_BITS(4)) up_fifo (
        .clk_w(clk_core), .rst_w(rst_fifo_cold),
        .wr_en(fifo_wr), .wr_data(fifo_wr_data),
        .wr_full(fifo_full_unused), .wr_space(fifo_space), .wr_empty(fifo_empty),
        .clk_r(clk_link_tx), .rst_r(rst_fifo_read),
        .rd_valid(fifo_valid), .rd_data(fifo_data), .rd_en(fifo_pop));

    wire train_request_tx, rx_locked_tx;
    wire framer_data_mode, framer_heartbeat;

    // link_rx decodes ctl_train from its state, which can glitch on a change of
    // two bits, so it is registered before it is synchronized. The core-side
    // users below keep the undelayed ctl_train.
    reg train_core;
    always @(posedge clk_core)
        train_core <= ctl_train;

    link_sync #(.WIDTH(2)) to_framer (
        .clk(clk_link_tx), .async_in({train_core, rx_locked}),
        .sync_out({train_request_tx, rx_locked_tx}));

    link_tx_framer framer (
        .clk(clk_link_tx), .rst(rst_framer),
        .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_pop(fifo_pop),
        .train_request(train_request_tx), .rx_locked(rx_locked_tx),
        .data_mode(framer_data_mode), .heartbeat(framer_heartbeat),
        .tx_word(tx_word));

    wire data_mode_core, heartbeat_core;
    link_sync #(.WIDTH(2)) from_framer (
        .clk(clk_core), .async_in({framer_data_mode, framer_heartbeat}),
        .sync_out({data_mode_core, heartbeat_core}));

    // framer clock watchdog
    reg       heartbeat_last;
    reg [6:0] heartbeat_age;
    always @(posedge clk_core) begin
        heartbeat_last <= heartbeat_core;
        if (rst_fifo_cold || heartbeat_core != heartbeat_last)
            heartbeat_age <= 7'd0;
        else if (!heartbeat_age[6])
            heartbeat_age <= heartbeat_age + 1'b1;
    end
    assign ctl_tx_alive     = !heartbeat_age[6];
    assign ctl_tx_data_mode = data_mode_core;

    wire tx_active = !ctl_train && data_mode_core;

    // ------------------------------------------------------------------
    // replay buffer and tables
    // A read never meets a write to the same entry (a message is read back only
    // after its CRC beat and table entry are written), so no collision logic is built.
    (* no_rw_check *) reg [63:0] replay [0:2047];
    (* no_rw_check *) reg [34:0] message_table [0:511];
    (* no_rw_check *) reg [35:0] ticket_table [0:1023];

    reg         replay_we;
    reg  [10:0] replay_waddr;
    reg  [63:0] replay_wdata;
    wire        replay_re;
    wire [10:0] replay_raddr;
    reg  [63:0] replay_q;

    reg         table_we;
    reg  [8:0]  table_waddr;
    reg  [34:0] table_wdata;
    reg         table_re;
    reg  [8:0]  table_raddr;
    reg  [34:0] table_q;

    reg         ticket_we;
    reg  [9:0]  ticket_waddr;
    reg  [35:0] ticket_wdata;
    wire        ticket_re;
    wire [9:0]  ticket_raddr;
    reg  [35:0] ticket_q;

    always @(posedge clk_core) begin
        if (replay_we)
            replay[replay_waddr] <= replay_wdata;
        if (replay_re)
            replay_q <= replay[replay_raddr];
    end

    always @(posedge clk_core) begin
        if (table_we)
            message_table[table_waddr] <= table_wdata;
        if (table_re)
            table_q <= message_table[table_raddr];
    end

    always @(posedge clk_core) begin
        if (ticket_we)
            ticket_table[ticket_waddr] <= ticket_wdata;
        if (ticket_re)
            ticket_q <= ticket_table[ticket_raddr];
    end

    // message table entry
    // [34] write-back, [33:32] port, [31] delivery, [30] last segment,
    // [29:20] ticket (write-back tag in [25:20]), [19:11] beats, [10:0] start
    function [34:0] pack_entry;
        input [10:0] address;
        input [8:0]  length;
        input [3:0]  kind;
        input [1:0]  port;
        input        last_segment;
        input [9:0]  ticket;
        input [5:0]  tag;
        begin
            pack_entry = {kind == TYPE_WRITEBACK, port, kind == TYPE_DELIVER, last_segment,
                          (kind == TYPE_WRITEBACK) ? {4'd0, tag} : ticket, length, address};
        end
    endfunction

    // ------------------------------------------------------------------
    // sequence state
    reg  [11:0] next_seq;       // next fresh message
    reg  [11:0] acked_seq;      // host's cumulative acknowledgement
    reg  [11:0] freed_seq;      // last message whose space was released
    reg  [11:0] write_addr;     // replay write pointer, one wrap bit
    reg  [11:0] tail_addr;      // oldest beat still held
    reg  [3:0]  epoch;

    wire [11:0] used_beats   = write_addr - tail_addr;
    wire [11:0] space_beats  = 12'd2048 - used_beats;
    wire [11:0] held_msgs    = next_seq - freed_seq - 1'b1;
    wire        message_room = held_msgs < {3'd0, MAX_MESSAGES};
    wire        replay_full  = used_beats[11];

    // beats a message will take, header and CRC included
    function [11:0] need_beats;
        input [3:0]  kind;
        input        first_segment;
        input [10:0] bytes;
        begin
            if (kind == TYPE_DELIVER)
                need_beats = 12'd2 + (first_segment ? 12'd2 : 12'd0) +
                             {4'd0, bytes[10:3]} + (bytes[2:0] != 3'd0 ? 12'd1 : 12'd0);
            else
                need_beats = 12'd36;
        end
    endfunction

    // The fit test is registered, so it is used only for a header that was already
    // offered in the previous cycle. One beat of margin covers the CRC beat written meanwhile.
    // When room for the largest message (36 beats) is left, a header is taken in
    // the cycle it appears. This saves a cycle on every message, because class L
    // headers only appear once up_mux has locked onto a source.
    reg hi_fit_q, lo_fit_q, hi_offered, lo_offered, any_fit_q;
    always @(posedge clk_core) begin
        hi_fit_q   <= message_room &&
                      (need_beats(hi_data[63:60], hi_data[44], hi_data[42:32]) < space_beats);
        lo_fit_q   <= message_room &&
                      (need_beats(lo_data[63:60], lo_data[44], lo_data[42:32]) < space_beats);
        any_fit_q  <= message_room && (12'd36 < space_beats);
        hi_offered <= hi_valid && !hi_ready && !rst_sender;
        lo_offered <= lo_valid && !lo_ready && !rst_sender;
    end
    // A first segment whose header names an earlier cold-restart epoch was
    // committed before the restart, so it is dropped and reported discarded.
    // A TX_CREDIT of an earlier epoch is dropped too, because the host takes
    // the first count after a cold link-up as its base. Fetches, responses,
    // snapshot data and polls carry link_rx's count of their request or of
    // their making, and one from before a restart taken as cold is dropped.
    function formed_on_request;
        input [3:0] kind;
        begin
            formed_on_request = (kind >= TYPE_FETCH) && (kind <= TYPE_CREDIT_POLL);
        end
    endfunction

    wire hi_stale = (hi_data[63:60] == TYPE_DELIVER) && hi_data[44] && (hi_data[51:48] != epoch);
    wire lo_stale = ((lo_data[51:48] != epoch) &&
                     (((lo_data[63:60] == TYPE_DELIVER) && lo_data[44]) || (lo_data[63:60] == TYPE_TX_CREDIT))) ||
                    ((lo_data[51:48] != link_epoch) && formed_on_request(lo_data[63:60]));
    assign cold_epoch = epoch;

    wire hi_seen = hi_valid && hi_offered;
    wire lo_seen = lo_valid && lo_offered;
    wire hi_fit  = (hi_seen && hi_fit_q) || (hi_valid && any_fit_q && hi_short);
    wire lo_fit  = (lo_seen && lo_fit_q) || (lo_valid && any_fit_q && lo_short);

    // window test: 0 < seq - acked_seq < next_seq - acked_seq
    function in_window;
        input [11:0] seq;
        input [11:0] low;
        input [11:0] high;
        reg   [11:0] offset;
        reg   [11:0] span;
        begin
            offset = seq - low;
            span   = high - low;
            in_window = (offset != 12'd0) && (offset < span);
        end
    endfunction

    // ------------------------------------------------------------------
    // resend requests
    reg  [11:0] nak_queue [0:15];
    reg  [3:0]  nak_head, nak_tail;
    reg  [4:0]  nak_count;
    reg         sweep_active;
    reg  [11:0] sweep_seq, sweep_end;
    reg  [13:0] ack_timer;
    reg         ack_seen, all_acked;
    reg  [2:0]  timeout_count;
    reg         cold_pending;

    // ctl_warm is asserted in the first clock of UP, a clock before the sweep is
    // loaded from it, so no resend or fresh message may start in that clock.
    wire link_ok        = tx_active && ctl_up && !ctl_warm;
    wire resend_pending = (nak_count != 5'd0);
    wire fresh_allowed  = link_ok && !sweep_active && !cold_pending && !rst_sender;
    wire fresh_blocked  = fresh_allowed && ((hi_seen && !hi_fit) || (!hi_valid && lo_seen && !lo_fit));

    // ------------------------------------------------------------------
    // sender
    localparam [4:0] S_SELECT = 5'd0, S_FRESH = 5'd1, S_CRC = 5'd2, S_CHECK = 5'd3,
                     S_DROP_SEGMENT = 5'd4, S_DROP_REPORT = 5'd5,
                     S_RESEND_LOOKUP = 5'd6, S_RESEND_ENTRY = 5'd7, S_RESEND_STREAM = 5'd8,
                     S_ACK_HEADER = 5'd9, S_ACK_CRC = 5'd10,
                     S_INIT_HEADER = 5'd11, S_INIT_BODY = 5'd12, S_INIT_CRC = 5'd13,
                     S_COLD_READ = 5'd14, S_COLD_ENTRY = 5'd15, S_COLD_REPORT = 5'd16,
                     S_CHECK_READ = 5'd17, S_COLD_FETCH = 5'd18, S_ABORT = 5'd19;

    reg  [4:0]  state;
    reg         epoch_match;
    reg         source_low;
    reg  [8:0]  beat_index;
    /* verilator lint_off UNUSEDSIGNAL */ // only some header fields are read back
    reg  [63:0] header;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [10:0] message_start;
    reg         to_fifo;
    reg  [31:0] crc;
    reg  [11:0] resend_seq;
    reg         resend_ok;
    reg  [10:0] resend_addr;
    reg  [8:0]  resend_length;
    reg  [8:0]  resend_issued;
    reg         resend_inflight;
    reg  [8:0]  resend_inflight_index;
    reg  [11:0] cold_seq;
    reg  [9:0]  cold_ticket;
    reg  [1:0]  cold_port;
    reg  [10:0] cold_addr;
    reg         cold_writeback;
    reg         cold_report;
    reg         cold_old;
    reg         drop_old;
    reg  [1:0]  drop_beat;
    reg  [31:0] drop_sequence;
    reg  [63:0] ack_header;

    wire        source_valid = source_low ? lo_valid : hi_valid;
    wire [63:0] source_data  = source_low ? lo_data  : hi_data;
    wire        source_last  = source_low ? lo_last  : hi_last;

    // three beats can be on their way into the FIFO behind the space count
    wire fifo_room    = (fifo_space >= 5'd4);
    wire fifo_ok      = !(to_fifo && tx_active) || fifo_room;
    // nothing is accepted while the core side is in reset
    wire fresh_accept = (state == S_FRESH) && source_valid && fifo_ok && !replay_full && !rst_sender;
    wire drop_accept  = (state == S_DROP_SEGMENT) && source_valid && !rst_sender;
    wire intake_cut   = rst_sender && (state == S_FRESH || state == S_CHECK_READ || state == S_CHECK ||
                                     state == S_DROP_SEGMENT);

    assign hi_ready = !source_low && (fresh_accept || drop_accept);
    assign lo_ready =  source_low && (fresh_accept || drop_accept);

    wire [63:0] fresh_beat = (beat_index == 9'd0) ? {source_data[63:60], next_seq, source_data[47:0]}
                                                  : source_data;

    // emit stage: one registered beat on its way to the CRC, the replay buffer and the FIFO
    reg         emit_valid;
    reg  [63:0] emit_beat;
    reg  [1:0]  emit_type;
    reg         emit_crc_beat;
    reg         emit_abort;
    reg         emit_replay;
    reg         emit_fifo;
    reg  [10:0] emit_addr;

    // The CRC is linear, so the data term is formed a stage ahead of the state term
    // to split the XOR tree over two cycles.
    reg         late_valid;
    reg  [63:0] late_beat;
    reg  [1:0]  late_type;
    reg         late_crc_beat;
    reg         late_abort;
    reg         late_replay;
    reg         late_fifo;
    reg  [10:0] late_addr;
    reg  [31:0] late_data_term;

    wire [31:0] data_term, state_term, start_term;
    link_crc data_part  (.crc_in(32'd0), .data(emit_beat), .crc_out(data_term));
    link_crc state_part (.crc_in(crc), .data(64'd0), .crc_out(state_term));
    link_crc start_part (.crc_in(32'hFFFF_FFFF), .data(64'd0), .crc_out(start_term));
    wire [31:0] crc_next = ((late_type == BEAT_FIRST) ? start_term : state_term) ^ late_data_term;

    wire [63:0] init_header = {TYPE_LINK_INIT, 12'd0, ctl_init_boot, 16'd0};
    wire [63:0] init_body   = {40'd0, ctl_init_down_seq, next_seq};

    always @(posedge clk_core) begin
        late_valid     <= emit_valid && !rst_sender_cold;
        late_beat      <= emit_beat;
        late_type      <= emit_type;
        late_crc_beat  <= emit_crc_beat;
        late_abort     <= emit_abort;
        late_replay    <= emit_replay;
        late_fifo      <= emit_fifo;
        late_addr      <= emit_addr;
        late_data_term <= data_term;

        replay_we <= 1'b0;
        if (late_valid) begin
            if (!late_crc_beat)
                crc <= crc_next;
            if (late_replay) begin
                replay_we    <= 1'b1;
                replay_waddr <= late_addr;
                replay_wdata <= late_crc_beat ? {32'd0, ~crc} : late_beat;
            end
        end
    end

    // dlv_done and wb_done producers
    reg  walker_emit, walker_wb_emit;
    wire done_free   = (!done_pending || dlv_done_ready) && !core_settling;
    wire wb_free     = (!wb_pending || wb_done_ready) && !core_settling;
    wire fsm_emit    = done_free && (((state == S_DROP_SEGMENT) && drop_accept && source_last && header[43]) ||
                                     (state == S_DROP_REPORT && !drop_old) ||
                                     (state == S_COLD_REPORT && !cold_old && !cold_writeback));
    wire fsm_wb_emit = wb_free && (state == S_COLD_REPORT) && !cold_old && cold_writeback;

    // reports of messages sent before a core reset, dropped
    reg         stale_live;
    reg  [11:0] stale_end;        // first message sent after the reset
    reg         walker_old;
    wire        drop_skip = (state == S_DROP_REPORT) && drop_old && !core_settling;
    wire        cold_skip = (state == S_COLD_REPORT) && cold_old && !core_settling;
    reg         walker_skip;

    // table read port: the sender first, the walker when it is free
    wire cold_done      = (state == S_COLD_READ) && (cold_seq == next_seq);
    wire fsm_table_read = (state == S_RESEND_LOOKUP) || ((state == S_COLD_READ) && !cold_done);

    // selection
    // A class H header is judged a cycle after it appears, since the fit test is
    // registered. Meanwhile neither a plain resend nor a class L message may take
    // its place, so both wait while anything is offered at up_hi.
    wire sel_init   = tx_active && ctl_init_request && !ctl_init_sent;
    wire sel_ack    = tx_active && ctl_init_sent && ack_request_valid;
    wire sel_sweep  = link_ok && sweep_active;
    wire sel_resend_first = link_ok && resend_pending && fresh_blocked;
    wire sel_hi     = fresh_allowed && hi_fit;
    wire sel_resend = link_ok && resend_pending && !hi_valid;
    wire sel_lo     = fresh_allowed && lo_fit && !hi_valid;
    wire take_resend = sel_resend_first || sel_resend;
    wire [11:0] nak_head_seq = nak_queue[nak_head];

    reg walker_idle;
    reg  [1:0]  walker_state;
    reg         walker_report;
    reg  [9:0]  walker_ticket;
    reg  [8:0]  walker_length;
    reg         walker_writeback;

    assign ack_request_taken = (state == S_SELECT) && !cold_pending && !sel_init && sel_ack;

    // array read ports, addressed from registers only, because the message
    // table's output is too late in the cycle to steer another block RAM
    wire resend_issue = (state == S_RESEND_STREAM) && tx_active && to_fifo &&
                        (resend_issued != resend_length) && fifo_room;
    wire cold_fetch   = (state == S_COLD_FETCH) && cold_report;

    assign replay_re    = resend_issue || cold_fetch;
    assign replay_raddr = cold_fetch ? cold_addr : resend_addr + {2'd0, resend_issued};
    // The ticket entry of the header on offer is read in every select
    // cycle, so that its epoch compare is registered in S_CHECK_READ
    // rather than made on the block RAM's late output in S_CHECK.
    assign ticket_re    = (state == S_SELECT) || cold_fetch;
    assign ticket_raddr = cold_fetch ? cold_ticket : hi_valid ? hi_data[15:6] : lo_data[15:6];

    always @(posedge clk_core) begin
        fifo_wr           <= 1'b0;
        emit_valid        <= 1'b0;
        table_we          <= 1'b0;
        ticket_we         <= 1'b0;
        stat_resend       <= 1'b0;
        drop_pending      <= 1'b0;
        emit_abort        <= 1'b0;

        if (dlv_done_valid && dlv_done_ready)
            done_pending <= 1'b0;

        if (to_fifo && !tx_active)
            to_fifo <= 1'b0;

        // emit stage to the FIFO
        if (late_valid && late_fifo && tx_active) begin
            fifo_wr      <= 1'b1;
            fifo_wr_data <= {late_type, late_crc_beat ? {32'd0, late_abort ? crc : ~crc} : late_beat};
        end

        case (state)
            S_SELECT: begin
                beat_index <= 9'd0;
                drop_beat  <= 2'd0;
                if (cold_pending) begin
                    if (walker_idle) begin
                        cold_seq <= freed_seq + 1'b1;
                        state    <= S_COLD_READ;
                    end
                end else if (sel_init) begin
                    to_fifo <= 1'b1;
                    state   <= S_INIT_HEADER;
                end else if (sel_ack) begin
                    ack_header        <= {TYPE_LINK_ACK, 12'd0, 1'b0, ack_request_nak, 34'd0, ack_request_seq};
                    to_fifo           <= 1'b1;
                    state             <= S_ACK_HEADER;
                end else if (sel_sweep) begin
                    resend_seq <= sweep_seq;
                    to_fifo    <= 1'b1;
                    state      <= S_RESEND_LOOKUP;
                end else if (take_resend) begin
                    resend_seq <= nak_head_seq;
                    to_fifo    <= 1'b1;
                    state      <= S_RESEND_LOOKUP;
                end else if (sel_hi || sel_lo) begin
                    source_low <= !sel_hi;
                    header     <= sel_hi ? hi_data : lo_data;
                    to_fifo    <= 1'b1;
                    if ((sel_hi ? hi_data[63:60] : lo_data[63:60]) == TYPE_DELIVER &&
                        !(sel_hi ? hi_data[44] : lo_data[44])) begin
                        state <= S_CHECK_READ;
                    end else if (sel_hi ? hi_stale : lo_stale) begin
                        // only a DELIVER is reported, so the others drop as one segment
                        if ((sel_hi ? hi_data[63:60] : lo_data[63:60]) != TYPE_DELIVER)
                            header[44:43] <= 2'b00;
                        state <= S_DROP_SEGMENT;
                    end else begin
                        state <= S_FRESH;
                    end
                end
            end

            // a later segment whose delivery was discarded by a cold restart is dropped
            S_CHECK_READ: begin
                epoch_match <= (ticket_q[35:32] == epoch);
                state       <= S_CHECK;
            end

            S_CHECK: begin
                state <= epoch_match ? S_FRESH : S_DROP_SEGMENT;
            end

            S_FRESH: begin
                if (fresh_accept) begin
                    emit_valid    <= 1'b1;
                    emit_beat     <= fresh_beat;
                    emit_type     <= (beat_index == 9'd0) ? BEAT_FIRST : BEAT_MIDDLE;
                    emit_crc_beat <= 1'b0;
                    emit_replay   <= 1'b1;
                    emit_fifo     <= to_fifo && tx_active;
                    emit_addr     <= write_addr[10:0];
                    write_addr    <= write_addr + 1'b1;
                    beat_index    <= beat_index + 1'b1;
                    if (beat_index == 9'd0) begin
                        header        <= fresh_beat;
                        message_start <= write_addr[10:0];
                    end
                    if (beat_index == 9'd1 && header[63:60] == TYPE_DELIVER && header[44]) begin
                        ticket_we    <= 1'b1;
                        ticket_waddr <= header[15:6];
                        ticket_wdata <= {epoch, source_data[63:32]};
                    end
                    if (source_last)
                        state <= S_CRC;
                end
            end

            S_CRC: begin
                if (fifo_ok) begin
                    emit_valid    <= 1'b1;
                    emit_type     <= BEAT_LAST;
                    emit_crc_beat <= 1'b1;
                    emit_replay   <= 1'b1;
                    emit_fifo     <= to_fifo && tx_active;
                    emit_addr     <= write_addr[10:0];
                    write_addr    <= write_addr + 1'b1;
                    table_we    <= 1'b1;
                    table_waddr <= next_seq[8:0];
                    table_wdata <= pack_entry(message_start, beat_index + 1'b1, header[63:60], header[2:1],
                                              header[43], header[15:6], header[21:16]);
                    next_seq    <= next_seq + 1'b1;
                    state       <= S_SELECT;
                end
            end

            S_DROP_SEGMENT: begin
                // the first segment's sequence is kept for the report, and its
                // stale epoch goes into the ticket entry to drop the later segments
                if (drop_accept && drop_beat != 2'd2)
                    drop_beat <= drop_beat + 2'd1;
                if (drop_accept && drop_beat == 2'd1 && header[44]) begin
                    drop_sequence <= source_data[63:32];
                    ticket_we     <= 1'b1;
                    ticket_waddr  <= header[15:6];
                    ticket_wdata  <= {header[51:48], source_data[63:32]};
                end
                if (drop_accept && source_last) begin
                    if (!header[43])
                        state <= S_SELECT;
                    else if (fsm_emit)
                        state <= S_SELECT;
                    else
                        state <= S_DROP_REPORT;
                end
            end

            S_DROP_REPORT: begin
                if (fsm_emit || drop_skip)
                    state <= S_SELECT;
            end

            // the CRC beat is left uninverted, so the host drops the cut message
            S_ABORT: begin
                if (!tx_active || !to_fifo) begin
                    state <= S_SELECT;
                end else if (fifo_room) begin
                    emit_valid    <= 1'b1;
                    emit_type     <= BEAT_LAST;
                    emit_crc_beat <= 1'b1;
                    emit_abort    <= 1'b1;
                    emit_replay   <= 1'b0;
                    emit_fifo     <= 1'b1;
                    state         <= S_SELECT;
                end
            end

            // the window is checked here rather than at selection, off the NAK queue's read path
            S_RESEND_LOOKUP: begin
                resend_ok <= in_window(resend_seq, acked_seq, next_seq);
                state     <= S_RESEND_ENTRY;
            end

            S_RESEND_ENTRY: begin
                resend_addr     <= table_q[10:0];
                resend_length   <= table_q[19:11];
                resend_issued   <= 9'd0;
                resend_inflight <= 1'b0;
                stat_resend     <= resend_ok;
                state           <= resend_ok ? S_RESEND_STREAM : S_SELECT;
            end

            S_RESEND_STREAM: begin
                resend_inflight <= 1'b0;
                if (resend_inflight && tx_active && to_fifo) begin
                    fifo_wr      <= 1'b1;
                    fifo_wr_data <= {(resend_inflight_index == 9'd0) ? BEAT_FIRST :
                                     (resend_inflight_index == resend_length - 1'b1) ? BEAT_LAST : BEAT_MIDDLE,
                                     replay_q};
                end
                if (!tx_active || !to_fifo) begin
                    state <= S_SELECT;
                end else if (resend_issued != resend_length) begin
                    if (resend_issue) begin
                        resend_issued         <= resend_issued + 1'b1;
                        resend_inflight       <= 1'b1;
                        resend_inflight_index <= resend_issued;
                    end
                end else if (!resend_inflight) begin
                    state <= S_SELECT;
                end
            end

            S_ACK_HEADER: begin
                if (!tx_active) begin
                    state <= S_SELECT;
                end else if (fifo_room) begin
                    emit_valid    <= 1'b1;
                    emit_beat     <= ack_header;
                    emit_type     <= BEAT_FIRST;
                    emit_crc_beat <= 1'b0;
                    emit_replay   <= 1'b0;
                    emit_fifo     <= 1'b1;
                    state         <= S_ACK_CRC;
                end
            end

            S_INIT_HEADER: begin
                if (!tx_active) begin
                    state <= S_SELECT;
                end else if (fifo_room) begin
                    emit_valid    <= 1'b1;
                    emit_beat     <= init_header;
                    emit_type     <= BEAT_FIRST;
                    emit_crc_beat <= 1'b0;
                    emit_replay   <= 1'b0;
                    emit_fifo     <= 1'b1;
                    state         <= S_INIT_BODY;
                end
            end

            S_INIT_BODY: begin
                if (!tx_active) begin
                    state <= S_SELECT;
                end else if (fifo_room) begin
                    emit_valid    <= 1'b1;
                    emit_beat     <= init_body;
                    emit_type     <= BEAT_MIDDLE;
                    emit_crc_beat <= 1'b0;
                    emit_replay   <= 1'b0;
                    emit_fifo     <= 1'b1;
                    state         <= S_INIT_CRC;
                end
            end

            S_ACK_CRC, S_INIT_CRC: begin
                if (!tx_active) begin
                    state <= S_SELECT;
                end else if (fifo_room) begin
                    emit_valid    <= 1'b1;
                    emit_type     <= BEAT_LAST;
                    emit_crc_beat <= 1'b1;
                    emit_replay   <= 1'b0;
                    emit_fifo     <= 1'b1;
                    state         <= S_SELECT;
                end
            end

            // cold restart: report every delivery and write-back still held, drop the lot
            // and go on from the number the host expects. link_rx holds ctl_host_up_seq
            // until its next LINK_INIT decision, and that waits for the walk to end.
            S_COLD_READ: begin
                if (cold_done) begin
                    next_seq <= ctl_host_up_seq;
                    state    <= S_SELECT;
                end else begin
                    state <= S_COLD_ENTRY;
                end
            end

            // the entry is only captured here, since the table's output arrives late in the cycle
            S_COLD_ENTRY: begin
                cold_old       <= core_settling ||
                                  (stale_live && (cold_seq - freed_seq) < (stale_end - freed_seq));
                cold_ticket    <= table_q[29:20];
                cold_port      <= table_q[33:32];
                cold_addr      <= table_q[10:0];
                cold_writeback <= table_q[34];
                cold_report    <= (table_q[30] && table_q[31]) || table_q[34];
                state          <= S_COLD_FETCH;
            end

            S_COLD_FETCH: begin
                if (cold_report) begin
                    state <= S_COLD_REPORT;
                end else begin
                    cold_seq <= cold_seq + 1'b1;
                    state    <= S_COLD_READ;
                end
            end

            S_COLD_REPORT: begin
                if (fsm_emit || fsm_wb_emit || cold_skip) begin
                    cold_seq <= cold_seq + 1'b1;
                    state    <= S_COLD_READ;
                end
            end

            default: state <= S_SELECT;
        endcase

        // ticket reports from the sender
        if (fsm_emit) begin
            done_pending       <= 1'b1;
            dlv_done_discarded <= 1'b1;
            drop_pending       <= 1'b1;
            if (state == S_COLD_REPORT) begin
                dlv_done_ticket  <= cold_ticket;
                dlv_done_conn_id <= replay_q[31:16];
                dlv_done_seq     <= ticket_q[31:0];
                drop_port        <= cold_port;
            end else begin
                dlv_done_ticket  <= header[15:6];
                dlv_done_conn_id <= header[31:16];
                dlv_done_seq     <= header[44] ? drop_sequence : ticket_q[31:0];
                drop_port        <= header[2:1];
            end
        end else if (walker_emit) begin
            done_pending       <= 1'b1;
            dlv_done_discarded <= 1'b0;
            dlv_done_ticket    <= walker_ticket;
            dlv_done_conn_id   <= 16'd0;
            dlv_done_seq       <= 32'd0;
        end

        // A discarded delivery of the old core is still counted as a drop, because
        // the statistics outlive the reset.
        if (drop_skip || (cold_skip && !cold_writeback)) begin
            drop_pending <= 1'b1;
            drop_port    <= drop_skip ? header[2:1] : cold_port;
        end
        stat_stale_reports <= {1'b0, drop_skip || cold_skip} + {1'b0, walker_skip};

        // write-back reports
        if (wb_pending && wb_done_ready)
            wb_pending <= 1'b0;
        if (fsm_wb_emit) begin
            wb_pending        <= 1'b1;
            wb_done_discarded <= 1'b1;
            wb_done_tag       <= cold_ticket[5:0];
        end else if (walker_wb_emit) begin
            wb_pending        <= 1'b1;
            wb_done_discarded <= 1'b0;
            wb_done_tag       <= walker_ticket[5:0];
        end

        // core reset: the message being taken is given up, reports still waiting are dropped
        if (rst_sender) begin
            if (intake_cut) begin
                write_addr <= write_addr - {3'd0, beat_index};
                state      <= (state == S_FRESH && beat_index != 9'd0) ? S_ABORT : S_SELECT;
            end
            if (state == S_DROP_REPORT)
                drop_old <= 1'b1;
            if (state == S_COLD_REPORT || state == S_COLD_FETCH || state == S_COLD_ENTRY)
                cold_old <= 1'b1;
            done_pending       <= 1'b0;
            wb_pending         <= 1'b0;
            stat_stale_reports <= {1'b0, done_pending} + {1'b0, wb_pending};
        end
        if (state == S_SELECT)
            drop_old <= 1'b0;

        if (rst_sender_cold) begin
            state          <= S_SELECT;
            fifo_wr        <= 1'b0;
            emit_valid     <= 1'b0;
            to_fifo        <= 1'b0;
            source_low     <= 1'b0;
            done_pending   <= 1'b0;
            drop_pending   <= 1'b0;
            wb_pending     <= 1'b0;
            write_addr     <= 12'd0;
            next_seq       <= 12'd0;
            drop_old       <= 1'b0;
            stat_stale_reports <= 2'd0;
        end
    end

    // ------------------------------------------------------------------
    // walker: releases acknowledged messages and completes their tickets
    localparam [1:0] W_IDLE = 2'd0, W_CAPTURE = 2'd1, W_RELEASE = 2'd2;

    always @* begin
        walker_idle = (walker_state == W_IDLE) && (freed_seq == acked_seq);
        walker_emit    = (walker_state == W_RELEASE) && !walker_old && walker_report && done_free && !fsm_emit;
        walker_wb_emit = (walker_state == W_RELEASE) && !walker_old && walker_writeback && wb_free && !fsm_wb_emit;
        walker_skip    = (walker_state == W_RELEASE) && walker_old && (walker_report || walker_writeback) &&
                         !core_settling;
    end

    always @* begin
        table_re    = 1'b0;
        table_raddr = 9'd0;
        if (fsm_table_read) begin
            table_re    = 1'b1;
            table_raddr = (state == S_RESEND_LOOKUP) ? resend_seq[8:0] : cold_seq[8:0];
        end else if (walker_state == W_IDLE && freed_seq != acked_seq && !rst_sender_cold) begin
            table_re    = 1'b1;
            table_raddr = freed_seq[8:0] + 1'b1;
        end
    end

    wire walker_issue = !fsm_table_read && (walker_state == W_IDLE) && (freed_seq != acked_seq);

    always @(posedge clk_core) begin
        if (rst_sender_cold) begin
            walker_state <= W_IDLE;
            freed_seq    <= 12'hFFF;
            tail_addr    <= 12'd0;
        end else if (cold_done) begin
            freed_seq <= ctl_host_up_seq - 1'b1;
            tail_addr <= write_addr;
        end else begin
            case (walker_state)
                W_IDLE:    if (walker_issue) walker_state <= W_CAPTURE;
                W_CAPTURE: begin
                    walker_old       <= core_settling || (stale_live && freed_seq + 1'b1 != stale_end);
                    walker_report    <= table_q[30] && table_q[31];
                    walker_writeback <= table_q[34];
                    walker_ticket    <= table_q[29:20];
                    walker_length    <= table_q[19:11];
                    walker_state     <= W_RELEASE;
                end
                default: begin
                    if ((!walker_report && !walker_writeback) || walker_emit || walker_wb_emit || walker_skip) begin
                        tail_addr    <= tail_addr + {3'd0, walker_length};
                        freed_seq    <= freed_seq + 1'b1;
                        walker_state <= W_IDLE;
                    end
                end
            endcase
            if (rst_sender && walker_state == W_RELEASE)
                walker_old <= 1'b1;
        end
    end

    // The messages held at a core reset end before stale_end, and the walker frees
    // them in order, so the mark is dropped once it reaches stale_end.
    always @(posedge clk_core) begin
        if (rst_sender_cold || cold_done) begin
            stale_live <= 1'b0;
        end else if (core_settling) begin
            stale_live <= 1'b1;
            stale_end  <= next_seq;
        end else if (stale_live && freed_seq + 1'b1 == stale_end) begin
            stale_live <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // acknowledgements, NAKs, timeouts and restarts
    wire [11:0] warm_ack = ctl_host_up_seq - 1'b1;
    wire        warm_ack_ok = in_window(warm_ack, acked_seq, next_seq);
    wire        ack_ok = host_ack_valid && ctl_up && in_window(host_ack_seq, acked_seq, next_seq);
    wire        nak_fresh = host_nak_valid && ctl_up && in_window(host_nak_seq, acked_seq, next_seq);

    // A NAK is queued a cycle after its window check. The resend checks the window
    // again before it starts, so a NAK overtaken by an ACK meanwhile is dropped there.
    reg         nak_ok;
    reg  [11:0] nak_seq;
    always @(posedge clk_core) begin
        nak_ok  <= nak_fresh && !rst_sender_cold && !ctl_cold && !ctl_warm;
        nak_seq <= host_nak_seq;
    end
    wire        timeout_fire = (ack_timer == ACK_TIMEOUT[13:0] - 1'b1);
    wire        nak_pop = (state == S_SELECT) && !cold_pending && !sel_init && !sel_ack && !sel_sweep &&
                          take_resend;
    wire        sweep_take = (state == S_SELECT) && !cold_pending && !sel_init && !sel_ack && sel_sweep;

    always @(posedge clk_core) begin
        if (rst_sender_cold) begin
            acked_seq            <= 12'hFFF;
            nak_head             <= 4'd0;
            nak_tail             <= 4'd0;
            nak_count            <= 5'd0;
            sweep_active         <= 1'b0;
            ack_timer            <= 14'd0;
            ack_seen             <= 1'b0;
            all_acked            <= 1'b1;
            timeout_count        <= 3'd0;
            ctl_replay_exhausted <= 1'b0;
            cold_pending         <= 1'b0;
            epoch                <= 4'd0;
            ctl_init_sent        <= 1'b0;
        end else begin
            if (ctl_cold) begin
                cold_pending <= 1'b1;
                sweep_active <= 1'b0;
                nak_head     <= 4'd0;
                nak_tail     <= 4'd0;
                nak_count    <= 5'd0;
            end else if (ctl_warm) begin
                if (warm_ack_ok)
                    acked_seq <= warm_ack;
                sweep_seq    <= warm_ack_ok ? ctl_host_up_seq : acked_seq + 1'b1;
                sweep_end    <= next_seq;
                sweep_active <= (warm_ack_ok ? ctl_host_up_seq : acked_seq + 1'b1) != next_seq;
                nak_head     <= 4'd0;
                nak_tail     <= 4'd0;
                nak_count    <= 5'd0;
            end else begin
                if (ack_ok)
                    acked_seq <= host_ack_seq;

                // warm restart resends, oldest first
                if (sweep_take) begin
                    sweep_seq <= sweep_seq + 1'b1;
                    if (sweep_seq + 1'b1 == sweep_end)
                        sweep_active <= 1'b0;
                end

                // NAK queue, timeouts resend the oldest message
                if ((nak_ok || (timeout_fire && ctl_up)) && nak_count != 5'd16) begin
                    nak_queue[nak_tail] <= nak_ok ? nak_seq : acked_seq + 1'b1;
                    nak_tail <= nak_tail + 1'b1;
                end
                if (nak_pop)
                    nak_head <= nak_head + 1'b1;
                nak_count <= nak_count + (((nak_ok || (timeout_fire && ctl_up)) && nak_count != 5'd16) ? 5'd1 : 5'd0)
                                       - (nak_pop ? 5'd1 : 5'd0);
            end

            if (cold_done) begin
                cold_pending <= 1'b0;
                acked_seq    <= ctl_host_up_seq - 1'b1;
                epoch        <= epoch + 1'b1;
            end

            // acknowledgement timer, restarted a cycle after the ACK that moves it
            ack_seen  <= ack_ok;
            all_acked <= (acked_seq + 1'b1 == next_seq);
            if (!ctl_up || ack_seen || all_acked) begin
                ack_timer <= 14'd0;
                if (!ctl_up || ack_seen)
                    timeout_count <= 3'd0;
            end else if (timeout_fire) begin
                ack_timer     <= 14'd0;
                timeout_count <= timeout_count + 1'b1;
            end else begin
                ack_timer <= ack_timer + 1'b1;
            end
            if (ctl_train)
                ctl_replay_exhausted <= 1'b0;
            else if (timeout_count == TIMEOUT_LIMIT[2:0])
                ctl_replay_exhausted <= 1'b1;

            // LINK_INIT sent once per link-up
            if (!ctl_init_request)
                ctl_init_sent <= 1'b0;
            else if (state == S_INIT_CRC && tx_active && fifo_room)
                ctl_init_sent <= 1'b1;
        end
    end

    // the sender may still be finishing a fresh message into the replay buffer
    assign ctl_tx_idle      = fifo_empty && !data_mode_core && !emit_valid && !late_valid && !fifo_wr &&
                              !(state >= S_RESEND_LOOKUP && state <= S_INIT_CRC);
    // the cold pulse covers the clock before cold_pending is set
    assign ctl_restart_busy = cold_pending || ctl_cold;

    // unacknowledged range for link_rx's warm or cold decision
    always @(posedge clk_core) begin
        ctl_up_first <= acked_seq + 1'b1;
        ctl_up_span  <= next_seq - acked_seq - 1'b1;
    end

    // ticket epochs start at zero
    integer k;
    initial begin
        for (k = 0; k < 1024; k = k + 1)
            ticket_table[k] = 36'd0;
    end
endmodule
`default_nettype wire
