`default_nettype none
// Downstream link and link control. Beats from the word-clock receiver cross into
// the core clock, where each message is checked while it is written speculatively
// into its consumer's queue, then committed or taken back, with go-back-N and a
// single NAK. The controller runs training, the LINK_INIT exchange and the warm or
// cold decision for both directions, and only a cold core reset restarts it.
module link_rx #(
    parameter FILL_SLOTS = 56,
    parameter ACK_BEATS = 64,
    parameter ACK_IDLE = 256,
    parameter NAK_RETRY = 2048,
    parameter INIT_TIMEOUT = 16384,
    parameter START_WAIT = 2048,
    parameter SETTLE = 8,
    parameter WINDOW = 256
) (
    // link_rx word clock
    input  wire        clk_link_rx,
    input  wire        rst_link_rx,
    input  wire [39:0] rx_word,
    output wire [9:0]  dly_loadn,
    output wire [9:0]  dly_move,
    output wire [9:0]  dly_direction,
    output wire        rx_locked,

    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        rst_core_cold,

    // consumer streams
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

    // fill buffers reserved by fetches
    input  wire        fill_reserve,
    input  wire        fill_release,
    output wire [6:0]  fill_free,

    // link status
    output wire        link_up,
    output reg         link_cold_restart,
    output reg         link_warm_restart,
    output wire [31:0] host_boot_count,
    output reg  [3:0]  link_epoch,

    // control of link_tx
    output wire        ctl_train,
    output wire        ctl_up,
    output wire        ctl_init_request,
    output wire [31:0] ctl_init_boot,
    output wire [11:0] ctl_init_down_seq,
    output reg         ctl_warm,
    output reg         ctl_cold,
    output reg  [11:0] ctl_host_up_seq,
    input  wire        ctl_init_sent,
    input  wire        ctl_tx_idle,
    input  wire        ctl_tx_data_mode,
    input  wire        ctl_tx_alive,
    input  wire        ctl_replay_exhausted,
    input  wire        ctl_restart_busy,
    input  wire [11:0] ctl_up_first,
    input  wire [11:0] ctl_up_span,
    output reg         host_ack_valid,
    output reg         host_nak_valid,
    output reg  [11:0] host_ack_seq,
    output reg         ack_request_valid,
    output reg         ack_request_nak,
    output reg  [11:0] ack_request_seq,
    input  wire        ack_request_taken,

    // events
    output reg         stat_message_error,
    output reg         stat_nak_sent,
    output reg         stat_link_down
);

    // Reset copies
    wire rst_align;
    wire rst_fifo_write;
    wire rst_receiver;
    wire rst_queues;
    wire rst_fifo_cold;
    wire rst_receiver_cold;
    wire rst_queues_cold;

    reset_fanout #(
        .COPIES(2)
    ) word_reset_copies (
        .clk(clk_link_rx),
        .rst(rst_link_rx),
        .rst_copy({rst_fifo_write, rst_align})
    );

    reset_fanout #(
        .COPIES(2)
    ) core_reset_copies (
        .clk(clk_core),
        .rst(rst_core),
        .rst_copy({rst_queues, rst_receiver})
    );

    reset_fanout #(
        .COPIES(3)
    ) cold_reset_copies (
        .clk(clk_core),
        .rst(rst_core_cold),
        .rst_copy({rst_queues_cold, rst_receiver_cold, rst_fifo_cold})
    );
    localparam [1:0] BEAT_FIRST = 2'd1, BEAT_MIDDLE = 2'd2, BEAT_LAST = 2'd3;
    localparam [3:0] TYPE_FILL = 4'd1, TYPE_COMMAND = 4'd2, TYPE_CREDIT = 4'd3, TYPE_REG_REQ = 4'd4,
                     TYPE_TX_FRAME = 4'd5, TYPE_LINK_INIT = 4'd14, TYPE_LINK_ACK = 4'd15;
    localparam [2:0] DEST_NONE = 3'd0, DEST_FILL = 3'd1, DEST_CMD = 3'd2, DEST_CREDIT = 3'd3,
                     DEST_REG = 3'd4, DEST_TXF = 3'd5;

    // ------------------------------------------------------------------
    // word-clock receiver and crossing
    wire        retrain_rx;
    wire        peer_locked_rx, peer_train_rx, heartbeat_rx;
    wire        beat_valid_rx;
    wire [65:0] beat_data_rx;
    wire        block_error_unused;
    reg         retrain_request;

    link_sync #(.WIDTH(1)) to_rx (.clk(clk_link_rx), .async_in(retrain_request), .sync_out(retrain_rx));

    link_rx_align #(.START_WAIT(START_WAIT), .SETTLE(SETTLE), .WINDOW(WINDOW)) align (
        .clk(clk_link_rx), .rst(rst_align), .rx_word(rx_word),
        .dly_loadn(dly_loadn), .dly_move(dly_move), .dly_direction(dly_direction),
        .retrain_request(retrain_rx), .locked(rx_locked),
        .peer_locked(peer_locked_rx), .peer_train(peer_train_rx), .heartbeat(heartbeat_rx),
        .beat_valid(beat_valid_rx), .beat_data(beat_data_rx), .block_error(block_error_unused));

    wire        fifo_full_unused, fifo_empty_unused;
    wire [4:0]  fifo_space_unused;
    wire        in_valid;
    wire [65:0] in_data;

    // The core reads a beat every cycle, faster than the host can send them, and
    // nothing holds the writer back. Its count, which lags the reads by the pointer
    // crossing, peaks at 7 entries in the link testbench, so 16 leave room.
    link_cdc_fifo #(.WIDTH(66), .ADDR_BITS(4)) down_fifo (
        .clk_w(clk_link_rx), .rst_w(rst_fifo_write),
        .wr_en(beat_valid_rx), .wr_data(beat_data_rx),
        .wr_full(fifo_full_unused), .wr_space(fifo_space_unused), .wr_empty(fifo_empty_unused),
        .clk_r(clk_core), .rst_r(rst_fifo_cold),
        .rd_valid(in_valid), .rd_data(in_data), .rd_en(1'b1));

    wire rx_locked_core, peer_locked_core, peer_train_core, heartbeat_core;
    link_sync #(.WIDTH(4)) from_rx (
        .clk(clk_core), .async_in({rx_locked, peer_locked_rx, peer_train_rx, heartbeat_rx}),
        .sync_out({rx_locked_core, peer_locked_core, peer_train_core, heartbeat_core}));

    // forwarded clock watchdog
    reg       heartbeat_last;
    reg [6:0] heartbeat_age;
    always @(posedge clk_core) begin
        heartbeat_last <= heartbeat_core;
        if (rst_fifo_cold || heartbeat_core != heartbeat_last)
            heartbeat_age <= 7'd0;
        else if (!heartbeat_age[6])
            heartbeat_age <= heartbeat_age + 1'b1;
    end
    wire rx_alive = !heartbeat_age[6];

    // ------------------------------------------------------------------
    // link controller
    localparam [2:0] C_DOWN = 3'd0, C_TRAIN = 3'd1, C_RELEASE = 3'd2, C_INIT = 3'd3,
                     C_RESTART = 3'd4, C_UP = 3'd5;
    reg  [2:0]  control;
    reg  [14:0] control_timer;
    reg         boot_known;
    reg  [31:0] known_boot;
    reg  [11:0] expected_seq;
    reg         init_captured;
    reg  [31:0] init_boot;
    reg  [11:0] init_down_seq, init_up_seq;
    reg         init_in_range;

    wire init_cold = !boot_known || (init_boot != known_boot);
    wire accepting = (control == C_RESTART) || (control == C_UP);
    wire capture_allowed = !init_captured && (control == C_TRAIN || control == C_RELEASE || control == C_INIT);

    wire fault_clock = !rx_alive || !ctl_tx_alive;
    wire fault_lock  = (control >= C_RELEASE) && !rx_locked_core;
    wire fault_data  = (control >= C_INIT) && !ctl_tx_data_mode;
    wire fault_up    = (control == C_UP) && (peer_train_core || ctl_replay_exhausted);
    wire init_late   = (control == C_INIT) && (control_timer == INIT_TIMEOUT - 1);
    wire go_down     = (control != C_DOWN) && (fault_clock || fault_lock || fault_data || fault_up || init_late);

    assign ctl_train         = (control == C_DOWN) || (control == C_TRAIN);
    assign ctl_up            = (control == C_UP);
    assign ctl_init_request  = (control >= C_INIT) || (control == C_RELEASE && ctl_tx_data_mode);
    assign ctl_init_boot     = boot_known ? known_boot : 32'd0;
    assign host_boot_count   = known_boot;
    assign ctl_init_down_seq = expected_seq;
    assign link_up           = (control == C_UP);

    wire commit_in_sequence;
    wire init_arrived;

    always @(posedge clk_core) begin
        ctl_warm          <= 1'b0;
        ctl_cold          <= 1'b0;
        link_cold_restart <= 1'b0;
        link_warm_restart <= 1'b0;
        stat_link_down    <= 1'b0;
        control_timer     <= control_timer + 1'b1;

        if (commit_in_sequence)
            expected_seq <= expected_seq + 1'b1;

        case (control)
            C_DOWN: begin
                retrain_request <= 1'b1;
                if (control_timer[3] && !rx_locked_core) begin
                    retrain_request <= 1'b0;
                    control         <= C_TRAIN;
                end
            end
            C_TRAIN: begin
                if (rx_locked_core && peer_locked_core && ctl_tx_idle && !ctl_restart_busy)
                    control <= C_RELEASE;
            end
            C_RELEASE: begin
                control_timer <= 15'd0;
                if (ctl_tx_data_mode)
                    control <= C_INIT;
            end
            // The host may send right behind its LINK_INIT, so the decision is taken
            // on the LINK_INIT's CRC beat, ready for the next message's header.
            C_INIT: begin
                if ((init_captured || init_arrived) && ctl_init_sent) begin
                    control_timer   <= 15'd0;
                    ctl_host_up_seq <= init_up_seq;
                    if (init_cold) begin
                        boot_known        <= 1'b1;
                        known_boot        <= init_boot;
                        expected_seq      <= init_down_seq;
                        ctl_cold          <= 1'b1;
                        link_cold_restart <= 1'b1;
                        link_epoch        <= link_epoch + 1'b1;
                        control           <= C_RESTART;
                    end else if (!init_in_range) begin
                        // The host kept its boot count but expects a number
                        // we cannot resend from, so the upstream side restarts
                        // cold. Downstream numbers carry on as in a warm restart.
                        ctl_cold          <= 1'b1;
                        link_cold_restart <= 1'b1;
                        link_epoch        <= link_epoch + 1'b1;
                        control           <= C_RESTART;
                    end else begin
                        ctl_warm          <= 1'b1;
                        link_warm_restart <= 1'b1;
                        control           <= C_UP;
                    end
                end
            end
            C_RESTART: begin
                if (control_timer[2] && !ctl_restart_busy)
                    control <= C_UP;
            end
            default: ;
        endcase

        if (go_down) begin
            control        <= C_DOWN;
            control_timer  <= 15'd0;
            stat_link_down <= 1'b1;
        end

        if (rst_receiver_cold) begin
            control         <= C_DOWN;
            control_timer   <= 15'd0;
            retrain_request <= 1'b1;
            boot_known      <= 1'b0;
            known_boot      <= 32'd0;
            expected_seq    <= 12'd0;
            ctl_host_up_seq <= 12'd0;
            link_epoch      <= 4'd0;
        end
    end

    // ------------------------------------------------------------------
    // message checks
    reg  [31:0] crc;
    // the crossing FIFO's head is registered, so it serves as the early stage
    wire        early_valid = in_valid && !rst_receiver_cold;
    wire [1:0]  early_type  = in_data[65:64];
    wire [63:0] early_beat  = in_data[63:0];
    reg         beat_valid;
    reg  [1:0]  beat_type;
    reg  [63:0] beat;
    reg  [31:0] beat_data_term;
    reg         beat_upper_zero;

    // The CRC is linear, so the data term is formed a stage ahead of the state term.
    wire [31:0] data_term, state_term, start_term;
    link_crc data_part  (.crc_in(32'd0), .data(early_beat), .crc_out(data_term));
    link_crc state_part (.crc_in(crc), .data(64'd0), .crc_out(state_term));
    link_crc start_part (.crc_in(32'hFFFF_FFFF), .data(64'd0), .crc_out(start_term));

    always @(posedge clk_core) begin
        beat_valid     <= early_valid;
        beat_type      <= early_type;
        beat           <= early_beat;
        beat_data_term <= data_term;
        beat_upper_zero <= (early_beat[63:32] == 32'd0);
    end

    reg         open;
    reg  [3:0]  message_type;
    reg         sequenced;
    reg         seq_match, seq_ahead;
    reg  [2:0]  dest;
    reg         writing;
    reg         too_long;
    reg  [8:0]  beat_count;
    reg  [8:0]  need;
    reg  [63:0] held;
    reg  [1:0]  ack_kind;
    reg  [11:0] ack_seq;

    wire [31:0] crc_next = ((beat_type == BEAT_FIRST) ? start_term : state_term) ^ beat_data_term;

    // header decode, made on the early beat and registered with it
    reg  [2:0] early_dest, head_dest;
    reg  [8:0] early_need, head_need;
    always @* begin
        early_dest = DEST_NONE;
        early_need = 9'd1;
        case (early_beat[63:60])
            TYPE_FILL:    begin early_dest = DEST_FILL;   early_need = 9'd9; end
            TYPE_COMMAND: begin early_dest = DEST_CMD;
                                early_need = (early_beat[47:44] == 4'd1) ? 9'd3 : (early_beat[47:44] == 4'd4) ? 9'd10 : 9'd1; end
            TYPE_CREDIT:  begin early_dest = DEST_CREDIT; early_need = 9'd1; end
            TYPE_REG_REQ: begin early_dest = DEST_REG;    early_need = early_beat[23] ? 9'd2 : 9'd1; end
            TYPE_TX_FRAME: begin early_dest = DEST_TXF;
                                early_need = 9'd1 + {1'b0, early_beat[10:3]} + ((early_beat[2:0] != 3'd0) ? 9'd1 : 9'd0); end
            TYPE_LINK_INIT: begin early_dest = DEST_CREDIT; early_need = 9'd10; end
            TYPE_LINK_ACK: begin early_dest = DEST_NONE;  early_need = 9'd1; end
            default:      begin early_dest = DEST_NONE;   early_need = 9'd256; end
        endcase
    end

    always @(posedge clk_core) begin
        head_dest <= early_dest;
        head_need <= early_need;
    end

    wire [9:0] free_fill;
    wire [11:0] free_txf;
    wire [6:0] free_cmd;
    wire [5:0] free_reg, free_credit;
    // The room is sampled with the early decode, a cycle before the header is
    // judged. The last beat of the previous message may be written meanwhile, so
    // one beat more than the message needs is asked for.
    reg  [11:0] early_room, head_room;
    always @* begin
        case (early_dest)
            DEST_FILL:   early_room = {2'd0, free_fill};
            DEST_CMD:    early_room = {5'd0, free_cmd};
            DEST_CREDIT: early_room = {6'd0, free_credit};
            DEST_REG:    early_room = {6'd0, free_reg};
            DEST_TXF:    early_room = free_txf;
            default:     early_room = 12'd0;
        endcase
    end
    always @(posedge clk_core)
        head_room <= early_room;

    wire [11:0] head_offset    = beat[59:48] - expected_seq;
    wire        head_sequenced = (beat[63:60] != TYPE_LINK_INIT) && (beat[63:60] != TYPE_LINK_ACK);
    wire        head_is_init   = (beat[63:60] == TYPE_LINK_INIT);
    wire        head_write     = (head_dest != DEST_NONE) && ({3'd0, head_need} < head_room) &&
                                 (head_sequenced ? (accepting && head_offset == 12'd0 && !rst_receiver)
                                                 : (head_is_init && capture_allowed));
    // requests carry the restart count of their arrival into the response
    wire        head_stamp     = (head_dest == DEST_CMD) || (head_dest == DEST_REG);

    wire is_first  = beat_valid && beat_type == BEAT_FIRST;
    wire is_middle = beat_valid && beat_type == BEAT_MIDDLE && open;
    wire is_last   = beat_valid && beat_type == BEAT_LAST && open;
    wire stray     = beat_valid && ((beat_type != BEAT_FIRST && !open) || beat_type == 2'd0);
    wire crc_good  = (beat[31:0] == ~crc) && beat_upper_zero && !too_long;
    wire good_end  = is_last && crc_good;

    // a sequenced message that passes commits; one that fails asks for a NAK
    // A core reset cuts off a sequenced message being written, so it fails and is resent.
    wire refuse       = rst_receiver && sequenced;
    assign commit_in_sequence = good_end && sequenced && seq_match && accepting &&
                                ((writing && !refuse) || dest == DEST_NONE);
    wire queue_write  = writing && (is_middle || is_last) && !too_long;
    // A LINK_INIT re-bases the queue credits only when the restart is taken as
    // cold. The range test is steady here, because link_tx moves neither end of
    // its range while the link is down.
    wire queue_commit = good_end && writing && !refuse &&
                        (sequenced ? commit_in_sequence : (init_cold || !init_in_range));
    // a message cut off by the link going down is taken back as well
    wire queue_rewind = writing && (refuse || (is_last && !queue_commit) || is_first || control == C_DOWN);
    assign init_arrived = good_end && message_type == TYPE_LINK_INIT && capture_allowed && beat_count == 9'd10;
    wire        init_up_load = is_middle && message_type == TYPE_LINK_INIT && beat_count == 9'd9 && capture_allowed;
    wire [11:0] init_up_next = init_up_load ? beat[23:12] : init_up_seq;
    wire nak_event    = accepting && ((is_first && open) || stray ||
                                      (is_last && (!crc_good || (sequenced && (seq_ahead ||
                                                   (seq_match && !commit_in_sequence))))));

    always @(posedge clk_core) begin
        stat_message_error <= 1'b0;
        host_ack_valid     <= 1'b0;
        host_nak_valid     <= 1'b0;

        if (refuse)
            writing <= 1'b0;

        if (is_first) begin
            open         <= 1'b1;
            message_type <= beat[63:60];
            sequenced    <= head_sequenced;
            seq_match    <= (head_offset == 12'd0);
            seq_ahead    <= (head_offset != 12'd0) && !head_offset[11];
            dest         <= head_dest;
            need         <= head_need;
            writing      <= head_write;
            too_long     <= 1'b0;
            beat_count   <= 9'd1;
            crc          <= crc_next;
            held         <= head_stamp ? {beat[63:52], link_epoch, beat[47:0]} : beat;
            ack_kind     <= beat[47:46];
            ack_seq      <= beat[11:0];
            if (head_is_init && capture_allowed)
                init_boot <= beat[47:16];
        end else if (is_middle) begin
            crc        <= crc_next;
            held       <= beat;
            beat_count <= beat_count + 1'b1;
            if (beat_count == need)
                too_long <= 1'b1;
            if (init_up_load) begin
                init_down_seq <= beat[11:0];
                init_up_seq   <= beat[23:12];
            end
        end else if (is_last) begin
            open <= 1'b0;
            if (good_end && message_type == TYPE_LINK_ACK && accepting) begin
                host_ack_valid <= (ack_kind == 2'd0);
                host_nak_valid <= (ack_kind == 2'd1);
                host_ack_seq   <= ack_seq;
            end
            if (init_arrived)
                init_captured <= 1'b1;
        end

        if ((is_first && open) || stray || (is_last && !crc_good))
            stat_message_error <= 1'b1;

        if (control == C_DOWN)
            init_captured <= 1'b0;

        // The range is judged again every clock, from the beat while it is
        // captured, so it is ready on the LINK_INIT's CRC beat.
        init_in_range <= (init_up_next - ctl_up_first) <= ctl_up_span;

        if (rst_receiver_cold || control == C_DOWN) begin
            open    <= 1'b0;
            writing <= 1'b0;
        end
        if (rst_receiver_cold)
            init_captured <= 1'b0;
    end

    // ------------------------------------------------------------------
    // coalesced ACKs and the single NAK
    reg  [11:0] acked_sent;
    reg  [7:0]  beats_since_ack;
    reg  [9:0]  ack_age;
    reg         nak_armed;
    reg  [11:0] nak_age;

    wire [11:0] last_good = expected_seq - 1'b1;
    wire        ack_due = (last_good != acked_sent) &&
                          ((beats_since_ack >= ACK_BEATS) || (ack_age >= ACK_IDLE));

    always @(posedge clk_core) begin
        stat_nak_sent <= 1'b0;

        if (beat_valid && beats_since_ack != 8'hFF)
            beats_since_ack <= beats_since_ack + 1'b1;
        if (ack_age != 10'h3FF)
            ack_age <= ack_age + 1'b1;
        if (nak_age != 12'hFFF)
            nak_age <= nak_age + 1'b1;

        if (ack_request_taken) begin
            acked_sent      <= ack_request_nak ? ack_request_seq - 1'b1 : ack_request_seq;
            beats_since_ack <= 8'd0;
            ack_age         <= 10'd0;
            ack_request_valid <= 1'b0;
        end

        if (commit_in_sequence)
            nak_armed <= 1'b1;
        else if (!nak_armed && nak_age == NAK_RETRY - 1)
            nak_armed <= 1'b1;

        if (nak_event && nak_armed) begin
            ack_request_valid <= 1'b1;
            ack_request_nak   <= 1'b1;
            ack_request_seq   <= expected_seq;
            nak_armed         <= 1'b0;
            nak_age           <= 12'd0;
            stat_nak_sent     <= 1'b1;
        end else if (!(ack_request_valid && ack_request_nak) && !ack_request_taken) begin
            if (ack_due || (ack_request_valid && !ack_request_nak)) begin
                ack_request_valid <= 1'b1;
                ack_request_nak   <= 1'b0;
                ack_request_seq   <= commit_in_sequence ? expected_seq : last_good;
            end
        end

        if (rst_receiver_cold || control != C_UP) begin
            ack_request_valid <= 1'b0;
            ack_request_nak   <= 1'b0;
            beats_since_ack   <= 8'd0;
            ack_age           <= 10'd0;
            nak_armed         <= 1'b1;
            acked_sent        <= expected_seq - 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // consumer queues
    wire [4:0] queue_select;
    assign queue_select[0] = (dest == DEST_FILL);
    assign queue_select[1] = (dest == DEST_CMD);
    assign queue_select[2] = (dest == DEST_CREDIT);
    assign queue_select[3] = (dest == DEST_REG);
    assign queue_select[4] = (dest == DEST_TXF);

    // Fills answer the cache's fetches and TX_FRAMEs count against transmit credits
    // that restart at zero, so both queues go with a core reset. Commands, credit
    // counts and register requests were acknowledged to the host and wait for the core.
    link_queue #(.ADDR_BITS(9)) fill_queue (
        .clk(clk_core), .rst(rst_queues), .hold(1'b0),
        .wr_en(queue_write && queue_select[0]), .wr_data(held), .wr_last(is_last),
        .commit(queue_commit && queue_select[0]), .rewind(queue_rewind && queue_select[0]), .free(free_fill),
        .out_valid(dn_fill_valid), .out_ready(dn_fill_ready), .out_data(dn_fill_data), .out_last(dn_fill_last));

    link_queue #(.ADDR_BITS(6), .KEEP(1)) command_queue (
        .clk(clk_core), .rst(rst_queues_cold), .hold(rst_queues),
        .wr_en(queue_write && queue_select[1]), .wr_data(held), .wr_last(is_last),
        .commit(queue_commit && queue_select[1]), .rewind(queue_rewind && queue_select[1]), .free(free_cmd),
        .out_valid(dn_cmd_valid), .out_ready(dn_cmd_ready), .out_data(dn_cmd_data), .out_last(dn_cmd_last));

    link_queue #(.ADDR_BITS(5), .KEEP(1)) credit_queue (
        .clk(clk_core), .rst(rst_queues_cold), .hold(rst_queues),
        .wr_en(queue_write && queue_select[2]), .wr_data(held), .wr_last(is_last),
        .commit(queue_commit && queue_select[2]), .rewind(queue_rewind && queue_select[2]), .free(free_credit),
        .out_valid(dn_credit_valid), .out_ready(dn_credit_ready), .out_data(dn_credit_data), .out_last(dn_credit_last));

    link_queue #(.ADDR_BITS(5), .KEEP(1)) register_queue (
        .clk(clk_core), .rst(rst_queues_cold), .hold(rst_queues),
        .wr_en(queue_write && queue_select[3]), .wr_data(held), .wr_last(is_last),
        .commit(queue_commit && queue_select[3]), .rewind(queue_rewind && queue_select[3]), .free(free_reg),
        .out_valid(dn_reg_valid), .out_ready(dn_reg_ready), .out_data(dn_reg_data), .out_last(dn_reg_last));

    // eight TX_FRAMEs of 1,518 bytes in flight take 8 x 191 beats
    link_queue #(.ADDR_BITS(11)) transmit_queue (
        .clk(clk_core), .rst(rst_queues), .hold(1'b0),
        .wr_en(queue_write && queue_select[4]), .wr_data(held), .wr_last(is_last),
        .commit(queue_commit && queue_select[4]), .rewind(queue_rewind && queue_select[4]), .free(free_txf),
        .out_valid(dn_txf_valid), .out_ready(dn_txf_ready), .out_data(dn_txf_data), .out_last(dn_txf_last));

    // fill buffer reservations
    reg [6:0] fill_reserved;
    always @(posedge clk_core) begin
        if (rst_receiver || ctl_cold)
            fill_reserved <= 7'd0;
        else if (fill_reserve && !fill_release && fill_reserved != FILL_SLOTS)
            fill_reserved <= fill_reserved + 1'b1;
        else if (fill_release && !fill_reserve && fill_reserved != 7'd0)
            fill_reserved <= fill_reserved - 1'b1;
    end
    assign fill_free = FILL_SLOTS[6:0] - fill_reserved;
endmodule
`default_nettype wire
