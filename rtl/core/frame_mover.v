`default_nettype none

// Executes the context unit's dispositions one record at a time, in order.
// DELIVER streams a DELIVER message to the class-H link input, reading the
// port FIFO through a byte aligner so that the payload starts at lane 0, PARK
// copies the descriptor and the payload (the whole frame when disp_whole is
// set, for a SYN or RST) into parking cells, and DISCARD does
// nothing but release. Each record ends by releasing its port FIFO up to
// desc_next. Replays and timeout releases from parking run in parallel in
// replay_sender, so a slow class-L link never holds up a hit.
module frame_mover (
    input  wire          clk,
    input  wire          rst,

    input  wire          take_valid,
    input  wire [3:0]    cold_epoch,

    input  wire          disp_valid,
    output wire          disp_ready,
    input  wire [1:0]    disp_action,
    /* verilator lint_off UNUSEDSIGNAL */ input  wire [287:0]  disp_meta, /* verilator lint_on UNUSEDSIGNAL */ // top bits spare
    input  wire [2:0]    disp_queue,
    /* verilator lint_off UNUSEDSIGNAL */ input  wire          disp_class, /* verilator lint_on UNUSEDSIGNAL */ // port FIFO deliveries are all class H
    input  wire          disp_whole,
    input  wire [10:0]   disp_trim,
    input  wire [10:0]   disp_len,
    input  wire [15:0]   disp_conn_id,
    input  wire          disp_conn_valid,
    input  wire [9:0]    disp_ticket,
    input  wire [2:0]    disp_kind,
    /* verilator lint_off UNUSEDSIGNAL */ input  wire [6:0]    disp_cells, /* verilator lint_on UNUSEDSIGNAL */ // implied by the parked length

    input  wire          park_cell_valid,
    output reg           park_cell_ready,
    input  wire [8:0]    park_cell_index,

    output reg           pk_wr_en,
    output reg  [11:0]   pk_wr_addr,
    output reg  [63:0]   pk_wr_data,

    output reg  [3:0]    rd_en,
    output reg  [39:0]   rd_addr,
    input  wire [255:0]  rd_data,

    output reg  [3:0]    release_valid,
    output reg  [39:0]   release_ptr,

    output reg           up_hi_valid,
    input  wire          up_hi_ready,
    output reg  [63:0]   up_hi_data,
    output reg           up_hi_last,

    input  wire          rp_valid,
    output wire          rp_ready,
    input  wire [2:0]    rp_queue,
    input  wire [2:0]    rp_kind,
    input  wire [10:0]   rp_trim,
    input  wire [10:0]   rp_len,
    input  wire [15:0]   rp_conn_id,
    input  wire [9:0]    rp_ticket,
    input  wire [5:0]    rp_entry,
    input  wire          rp_last,
    input  wire [255:0]  rp_desc,
    input  wire          rp_cell_valid,
    output wire          rp_cell_ready,
    input  wire [8:0]    rp_cell_index,

    output wire          pk_rd_en,
    output wire [11:0]   pk_rd_addr,
    input  wire [63:0]   pk_rd_data,

    output wire          rp_free_valid,
    output wire [8:0]    rp_free_index,
    output wire          rp_sent_valid,
    output wire [5:0]    rp_sent_entry,

    output wire          lo_valid,
    input  wire          lo_ready,
    output wire [63:0]   lo_data,
    output wire          lo_last,

    output reg           note_valid,
    output reg  [9:0]    note_ticket,
    output reg  [2:0]    note_queue,
    output reg  [1:0]    note_port
);

    // Reset copies
    wire rst_control;
    wire rst_aligner;
    wire rst_replay;

    reset_fanout #(
        .COPIES(3)
    ) reset_copies (
        .clk(clk),
        .rst(rst),
        .rst_copy({rst_replay, rst_aligner, rst_control})
    );

    localparam [1:0] ACTION_DISCARD = 2'd0;
    localparam [1:0] ACTION_DELIVER = 2'd1;
    localparam [1:0] ACTION_PARK    = 2'd2;

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_DELIVER = 2'd1;
    localparam [1:0] STATE_PARK    = 2'd2;

    reg [1:0] state;

    wire       lo_note_valid;
    wire [9:0] lo_note_ticket;
    wire [2:0] lo_note_queue;
    wire [1:0] lo_note_port;

    // Record fields. The port goes into the spare D3[1:0], which the port
    // leaves zero, so that a replay of the parked copy can name it.
    wire [255:0] in_desc    = {disp_meta[255:194], disp_meta[277:276], disp_meta[191:0]};
    wire [9:0]   in_addr    = disp_meta[265:256];
    wire [7:0]   in_offset  = in_desc[135:128];
    wire [10:0]  in_payload = in_desc[220:210];
    wire [10:0]  in_length  = in_desc[231:221];

    // Byte range of the record in its frame
    wire         in_park  = (disp_action == ACTION_PARK);
    wire [11:0]  in_start = disp_whole  ? 12'd0 :
                            in_park     ? {4'd0, in_offset} :
                                          {4'd0, in_offset} + {1'b0, disp_trim};
    wire [10:0]  in_len   = !in_park   ? disp_len :
                            disp_whole ? in_length : in_payload;
    /* verilator lint_off UNUSEDSIGNAL */ wire [11:0] in_span = {9'd0, in_start[2:0]} + {1'b0, in_len} + 12'd7; /* verilator lint_on UNUSEDSIGNAL */ // quotient only
    /* verilator lint_off UNUSEDSIGNAL */ wire [11:0] in_round = {1'b0, in_len} + 12'd7; /* verilator lint_on UNUSEDSIGNAL */ // quotient only
    wire [8:0]   in_words = (in_len == 11'd0) ? 9'd0 : in_span[11:3];
    wire [8:0]   in_beats = in_round[11:3];

    reg  [3:0]   commit_epoch;
    wire [63:0]  in_header = {4'd1, 8'd0, commit_epoch, disp_queue, 1'b1, 1'b1, disp_len,
                              disp_conn_valid ? disp_conn_id : 16'd0,
                              disp_ticket, disp_kind, disp_meta[277:276], disp_whole};

    wire accept = (state == STATE_IDLE) && disp_valid;
    assign disp_ready = (state == STATE_IDLE);

    wire [255:0] job_desc;
    reg [9:0]   job_next;
    reg [1:0]   job_port;
    wire [63:0]  job_header;
    reg [31:0]  job_sequence;
    reg [10:0]  job_len;
    reg [9:0]   read_address;
    reg [8:0]   read_left;

    // Aligner
    wire        align_space;
    wire        align_valid;
    wire [63:0] align_data;
    wire        align_last;
    reg         align_ready;
    /* verilator lint_off UNUSEDSIGNAL */ wire        align_busy; /* verilator lint_on UNUSEDSIGNAL */ // completion comes from the last beat
    wire        read_issue = (state != STATE_IDLE) && (read_left != 9'd0) && align_space;
    reg         read_pending;
    reg         read_returned;

    byte_aligner aligner (
        .clk       (clk),
        .rst       (rst_aligner),
        .start     (accept && (disp_action != ACTION_DISCARD)),
        .shift     (in_start[2:0]),
        .words     (in_words),
        .beats     (in_beats),
        .tail      (in_len[2:0]),
        .busy      (align_busy),
        .issue     (read_issue),
        .space     (align_space),
        .in_valid  (read_returned),
        .in_data   (rd_data[64*job_port +: 64]),
        .out_valid (align_valid),
        .out_ready (align_ready),
        .out_data  (align_data),
        .out_last  (align_last)
    );

    // Commit epoch
    // A delivery's header carries the cold-restart epoch of its commit in the
    // sequence field, and link_tx drops one from an earlier epoch. The context
    // unit commits nothing after a cold restart until every earlier delivery
    // has been reported, so the epoch follows link_tx only while no committed
    // delivery is waiting for us. A take comes no later than its accept, and
    // the accept is counted a clock late, so the count cannot go below zero in
    // the core. It stops at zero all the same.
    reg        deliver_taken;
    reg        replay_taken;
    reg  [9:0] committed_waiting;
    wire [10:0] waiting_next = {1'b0, committed_waiting} + {10'd0, take_valid}
                             - {10'd0, deliver_taken} - {10'd0, replay_taken};

    always @(posedge clk) begin
        if (rst_control) begin
            deliver_taken     <= 1'b0;
            replay_taken      <= 1'b0;
            committed_waiting <= 10'd0;
        end else begin
            deliver_taken     <= accept && (disp_action == ACTION_DELIVER);
            replay_taken      <= lo_note_valid;
            committed_waiting <= waiting_next[10] ? 10'd0 : waiting_next[9:0];
        end
        if (rst_control || committed_waiting == 10'd0)
            commit_epoch <= cold_epoch;
    end

    // Port FIFO reads, registered, so data returns two cycles after the issue
    always @(posedge clk) begin
        if (rst_control) begin
            rd_en         <= 4'd0;
            read_pending  <= 1'b0;
            read_returned <= 1'b0;
        end else begin
            rd_en         <= 4'd0;
            if (read_issue)
                rd_en[job_port] <= 1'b1;
            read_pending  <= read_issue;
            read_returned <= read_pending;
        end
    end

    always @(posedge clk) begin
        if (read_issue)
            rd_addr <= {4{read_address}};
    end

    // Delivery framing
    reg  [1:0] beat_step;
    wire       hi_note = accept && (disp_action == ACTION_DELIVER);
    reg        held_note_valid;
    reg  [9:0] held_note_ticket;
    reg  [2:0] held_note_queue;
    reg  [1:0] held_note_port;
    wire       hi_slot = !up_hi_valid || up_hi_ready;
    reg        deliver_done;

    // Parking writes
    reg        cell_valid;
    reg  [8:0] current_cell;
    reg  [2:0] cell_word;
    reg  [2:0] park_step;
    reg        park_write;
    reg        park_done;
    reg        next_cell_valid;
    reg  [8:0] next_cell;
    wire       cell_available = cell_valid || next_cell_valid;
    wire [8:0] write_cell = cell_valid ? current_cell : next_cell;

    // Cell prefetch
    // The next parking cell is taken from the cache a clock ahead of its
    // use, so the cache's cell FIFO sees a ready that is a flip-flop rather
    // than one that follows its own valid through this unit.
    wire       cell_pop  = park_cell_valid && park_cell_ready;
    wire       cell_used = park_write && !cell_valid;
    wire       cell_held = cell_pop || (next_cell_valid && !cell_used);

    always @(posedge clk) begin
        if (rst_control) begin
            next_cell_valid <= 1'b0;
            park_cell_ready <= 1'b0;
        end else begin
            next_cell_valid <= cell_held;
            park_cell_ready <= !cell_held;
        end
        if (cell_pop)
            next_cell <= park_cell_index;
    end

    always @(*) begin
        align_ready  = 1'b0;
        deliver_done = 1'b0;
        park_write   = 1'b0;
        park_done    = 1'b0;
        if (state == STATE_DELIVER && hi_slot) begin
            if (beat_step == 2'd2)
                deliver_done = (job_len == 11'd0);
            else if (beat_step == 2'd3) begin
                align_ready  = 1'b1;
                deliver_done = align_valid && align_last;
            end
        end
        if (state == STATE_PARK && cell_available) begin
            if (park_step[2] == 1'b0) begin
                park_write = 1'b1;
                park_done  = (park_step == 3'd3) && (job_len == 11'd0);
            end else begin
                park_write  = align_valid;
                align_ready = 1'b1;
                park_done   = align_valid && align_last;
            end
        end
    end

    always @(posedge clk) begin
        if (rst_control) begin
            state         <= STATE_IDLE;
            up_hi_valid   <= 1'b0;
            release_valid <= 4'd0;
            pk_wr_en      <= 1'b0;
            note_valid    <= 1'b0;
            cell_valid    <= 1'b0;
            read_left     <= 9'd0;
            held_note_valid <= 1'b0;
        end else begin
            release_valid <= 4'd0;
            pk_wr_en      <= 1'b0;
            note_valid    <= 1'b0;
            if (up_hi_valid && up_hi_ready)
                up_hi_valid <= 1'b0;

            if (read_issue) begin
                read_address <= read_address + 10'd1;
                read_left    <= read_left - 9'd1;
            end

            case (state)
            STATE_IDLE:
                if (accept) begin
                    job_next     <= disp_meta[275:266];
                    job_port     <= disp_meta[277:276];
                    job_len      <= in_len;
                    read_address <= in_addr + {1'b0, in_start[11:3]};
                    read_left    <= in_words;
                    beat_step    <= 2'd0;
                    park_step    <= 3'd0;
                    cell_word    <= 3'd0;
                    cell_valid   <= 1'b0;
                    case (disp_action)
                    ACTION_DELIVER: begin
                        state       <= STATE_DELIVER;
                        // The header goes out in the accept cycle when the slot
                        // is free. A gap of even one cycle between two class-H
                        // messages lets link_tx start a resend ahead of the next.
                        if (hi_slot) begin
                            up_hi_valid <= 1'b1;
                            up_hi_data  <= in_header;
                            up_hi_last  <= 1'b0;
                            beat_step   <= 2'd1;
                        end
                    end
                    ACTION_PARK:
                        state <= STATE_PARK;
                    default: begin
                        release_valid[disp_meta[277:276]] <= 1'b1;
                        release_ptr <= {4{disp_meta[275:266]}};
                    end
                    endcase
                end

            STATE_DELIVER:
                if (hi_slot) begin
                    case (beat_step)
                    2'd0: begin
                        up_hi_valid <= 1'b1;
                        up_hi_data  <= job_header;
                        up_hi_last  <= 1'b0;
                        beat_step   <= 2'd1;
                    end
                    2'd1: begin
                        up_hi_valid <= 1'b1;
                        up_hi_data  <= {job_sequence, job_desc[191:160]};
                        up_hi_last  <= 1'b0;
                        beat_step   <= 2'd2;
                    end
                    2'd2: begin
                        up_hi_valid <= 1'b1;
                        up_hi_data  <= {job_desc[159:136], job_len, 13'd0, job_desc[255:240]};
                        up_hi_last  <= (job_len == 11'd0);
                        beat_step   <= 2'd3;
                    end
                    default:
                        if (align_valid) begin
                            up_hi_valid <= 1'b1;
                            up_hi_data  <= align_data;
                            up_hi_last  <= align_last;
                        end
                    endcase
                end

            default: ;
            endcase

            // Parking cell words
            if (park_write) begin
                pk_wr_en   <= 1'b1;
                pk_wr_addr <= {write_cell, cell_word};
                cell_word  <= cell_word + 3'd1;
                current_cell       <= write_cell;
                cell_valid <= (cell_word != 3'd7);
                if (!park_step[2])
                    park_step <= park_step + 3'd1;
            end

            // Delivery notes
            // A replay note that meets a port delivery's note waits a clock
            // in the held register. Two port deliveries are at least three
            // clocks apart, so the held note always goes out next.
            if (hi_note) begin
                note_valid  <= 1'b1;
                note_ticket <= disp_ticket;
                note_queue  <= disp_queue;
                note_port   <= disp_meta[277:276];
            end else if (held_note_valid) begin
                note_valid  <= 1'b1;
                note_ticket <= held_note_ticket;
                note_queue  <= held_note_queue;
                note_port   <= held_note_port;
            end else if (lo_note_valid) begin
                note_valid  <= 1'b1;
                note_ticket <= lo_note_ticket;
                note_queue  <= lo_note_queue;
                note_port   <= lo_note_port;
            end
            held_note_valid <= lo_note_valid && (hi_note || held_note_valid);
            if (lo_note_valid) begin
                held_note_ticket <= lo_note_ticket;
                held_note_queue  <= lo_note_queue;
                held_note_port   <= lo_note_port;
            end

            // Record done: release its FIFO space
            if (deliver_done || park_done) begin
                state       <= STATE_IDLE;
                cell_valid  <= 1'b0;
                release_valid[job_port] <= 1'b1;
                release_ptr <= {4{job_next}};
            end
        end
    end

    // The wide job fields are loaded in every idle clock, so the last load
    // is the accepted record's. They are read only outside idle. Each 64-bit
    // group has its own copy of the idle flag to keep the load enable local.
    wire [319:0] job_in = {in_header, in_desc};
    wire [319:0] job_fields;
    genvar f;
    generate
        for (f = 0; f < 5; f = f + 1) begin : job_group
            (* keep *) reg idle;
            reg [63:0] field;
            (* keep *)
            always @(posedge clk)
                if (rst_control)
                    idle <= 1'b1;
                else if (accept && (disp_action == ACTION_DELIVER || disp_action == ACTION_PARK))
                    idle <= 1'b0;
                else if (deliver_done || park_done)
                    idle <= 1'b1;

            always @(posedge clk)
                if (idle)
                    field <= job_in[64*f +: 64];
            assign job_fields[64*f +: 64] = field;
        end
    endgenerate
    assign job_desc   = job_fields[255:0];
    assign job_header = job_fields[319:256];

    (* keep *) reg sequence_idle;
    (* keep *)
    always @(posedge clk)
        if (rst_control)
            sequence_idle <= 1'b1;
        else if (accept && (disp_action == ACTION_DELIVER || disp_action == ACTION_PARK))
            sequence_idle <= 1'b0;
        else if (deliver_done || park_done)
            sequence_idle <= 1'b1;

    always @(posedge clk)
        if (sequence_idle)
            job_sequence <= in_desc[95:64] + (disp_whole ? 32'd0 : {21'd0, disp_trim});

    // Parking data by 16-bit group, each with its own copy of the step, so
    // that the word select stays local. The data is only taken with a write.
    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : park_group
            (* keep *) reg [2:0] step;
            (* keep *)
            always @(posedge clk)
                if (!rst_control) begin
                    if (state == STATE_IDLE && accept)
                        step <= 3'd0;
                    if (park_write && !step[2])
                        step <= step + 3'd1;
                end

            always @(posedge clk)
                if (!rst_control && park_write)
                    pk_wr_data[16*q +: 16] <= step[2] ? align_data[16*q +: 16] : job_desc[64*step[1:0] + 16*q +: 16];
        end
    endgenerate

    // Replay and timeout release
    replay_sender replay (
        .clk            (clk),
        .rst            (rst_replay),
        .epoch          (commit_epoch),
        .rp_valid       (rp_valid),
        .rp_ready       (rp_ready),
        .rp_queue       (rp_queue),
        .rp_kind        (rp_kind),
        .rp_trim        (rp_trim),
        .rp_len         (rp_len),
        .rp_conn_id     (rp_conn_id),
        .rp_ticket      (rp_ticket),
        .rp_entry       (rp_entry),
        .rp_last        (rp_last),
        .rp_desc        (rp_desc),
        .rp_cell_valid  (rp_cell_valid),
        .rp_cell_ready  (rp_cell_ready),
        .rp_cell_index  (rp_cell_index),
        .pk_rd_en       (pk_rd_en),
        .pk_rd_addr     (pk_rd_addr),
        .pk_rd_data     (pk_rd_data),
        .rp_free_valid  (rp_free_valid),
        .rp_free_index  (rp_free_index),
        .rp_sent_valid  (rp_sent_valid),
        .rp_sent_entry  (rp_sent_entry),
        .note_valid     (lo_note_valid),
        .note_ticket    (lo_note_ticket),
        .note_queue     (lo_note_queue),
        .note_port      (lo_note_port),
        .out_valid      (lo_valid),
        .out_ready      (lo_ready),
        .out_data       (lo_data),
        .out_last       (lo_last)
    );


endmodule

`default_nettype wire
