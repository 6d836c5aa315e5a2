`default_nettype none

// Sends parked frames (replays and timeout releases) as class-L DELIVER
// messages of at most 256 payload bytes each. A cell walker pops the frame's
// cells in chain order, reads the payload words it needs and frees every cell
// once, after its last read or straight away when the trim skips it. The
// frame's cell count follows from the parked length, which is the payload or,
// for a SYN or RST, the whole frame.
module replay_sender (
    input  wire          clk,
    input  wire          rst,
    input  wire [3:0]    epoch,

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
    /* verilator lint_off UNUSEDSIGNAL */ input  wire [255:0]  rp_desc, /* verilator lint_on UNUSEDSIGNAL */ // key and verdict not needed, port in D3[1:0]

    input  wire          rp_cell_valid,
    output wire          rp_cell_ready,
    input  wire [8:0]    rp_cell_index,

    output reg           pk_rd_en,
    output reg  [11:0]   pk_rd_addr,
    input  wire [63:0]   pk_rd_data,

    output reg           rp_free_valid,
    output reg  [8:0]    rp_free_index,
    output reg           rp_sent_valid,
    output reg  [5:0]    rp_sent_entry,

    output wire          note_valid,
    output wire [9:0]    note_ticket,
    output wire [2:0]    note_queue,
    output wire [1:0]    note_port,

    output reg           out_valid,
    input  wire          out_ready,
    output reg  [63:0]   out_data,
    output reg           out_last
);

    localparam [10:0] SEGMENT_BYTES = 11'd256;
    localparam [2:0]  KIND_SYN_RST  = 3'd3;

    reg busy;
    wire accept = !busy && rp_valid;
    assign rp_ready = !busy;

    assign note_valid  = accept;
    assign note_ticket = rp_ticket;
    assign note_queue  = rp_queue;
    assign note_port   = rp_desc[193:192];

    // Job parameters
    // A SYN or RST was parked whole. Its replay (kind 3) sends the frame from
    // byte 0, and a timeout release sends the payload from the payload offset.
    wire        in_whole        = (rp_kind == KIND_SYN_RST);
    wire        in_parked_whole = rp_desc[138] || rp_desc[137];
    wire [10:0] in_parked = in_parked_whole ? rp_desc[231:221] : rp_desc[220:210];
    wire [10:0] in_start  = (in_parked_whole && !in_whole) ? {3'd0, rp_desc[135:128]} : rp_trim;
    /* verilator lint_off UNUSEDSIGNAL */ wire [11:0] in_cells = {1'b0, in_parked} + 12'd95; /* verilator lint_on UNUSEDSIGNAL */ // quotient only
    /* verilator lint_off UNUSEDSIGNAL */ wire [11:0] in_span = {9'd0, in_start[2:0]} + {1'b0, rp_len} + 12'd7; /* verilator lint_on UNUSEDSIGNAL */ // quotient only
    /* verilator lint_off UNUSEDSIGNAL */ wire [11:0] in_round = {1'b0, rp_len} + 12'd7; /* verilator lint_on UNUSEDSIGNAL */ // quotient only
    wire [8:0]  in_words   = (rp_len == 11'd0) ? 9'd0 : in_span[11:3];

    reg [31:0]  job_ack;
    reg [23:0]  job_window_flags;
    reg [15:0]  job_stamp;
    /* verilator lint_off UNUSEDSIGNAL */ reg [63:0]  job_header; /* verilator lint_on UNUSEDSIGNAL */ // segment fields are filled per segment
    reg [31:0]  job_sequence;
    reg [10:0]  job_len;
    reg [5:0]   job_entry;
    reg         job_last;
    reg [5:0]   cells_total;

    // Cell walker
    reg  [5:0]  chain_position;
    reg         cell_valid;
    reg  [8:0]  current_cell;
    reg  [5:0]  cell_position;
    reg  [8:0]  read_word;
    reg  [8:0]  read_left;
    reg         next_cell_valid;
    reg  [8:0]  next_cell;
    reg  [5:0]  next_position;

    wire        align_space;
    wire        more_cells = (chain_position != cells_total);
    wire        have_cell  = cell_valid || next_cell_valid;
    wire [8:0]  this_cell  = cell_valid ? current_cell : next_cell;
    wire [5:0]  this_position = cell_valid ? cell_position : next_position;
    wire        wanted     = (read_left != 9'd0) && (this_position == read_word[8:3]);
    wire        read_issue = busy && have_cell && wanted && align_space;
    wire        cell_drop  = busy && have_cell && !wanted;
    wire        cell_spent = read_issue && ((read_word[2:0] == 3'd7) || (read_left == 9'd1));
    wire        walk_done  = (read_left == 9'd0) && !cell_valid && !next_cell_valid && !more_cells;

    // The frame's next cell is taken a clock ahead into next_cell, so the
    // ready seen by the cache's streamer depends on flip-flops here only.
    wire        cell_used = !cell_valid && (read_issue || cell_drop);
    assign rp_cell_ready = busy && more_cells && !next_cell_valid;

    reg read_pending;
    reg read_returned;

    always @(posedge clk) begin
        if (rst) begin
            pk_rd_en      <= 1'b0;
            read_pending  <= 1'b0;
            read_returned <= 1'b0;
            rp_free_valid <= 1'b0;
        end else begin
            pk_rd_en      <= read_issue;
            read_pending  <= read_issue;
            read_returned <= read_pending;
            rp_free_valid <= cell_spent || cell_drop;
        end
        if (read_issue)
            pk_rd_addr <= {this_cell, read_word[2:0]};
        rp_free_index <= this_cell;
    end

    // Aligner
    wire        align_valid;
    wire [63:0] align_data;
    wire        align_last;
    /* verilator lint_off UNUSEDSIGNAL */ wire        align_busy; /* verilator lint_on UNUSEDSIGNAL */ // the walker tracks completion
    reg         align_ready;

    byte_aligner aligner (
        .clk       (clk),
        .rst       (rst),
        .start     (accept),
        .shift     (in_start[2:0]),
        .words     (in_words),
        .beats     (in_round[11:3]),
        .tail      (rp_len[2:0]),
        .busy      (align_busy),
        .issue     (read_issue),
        .space     (align_space),
        .in_valid  (read_returned),
        .in_data   (pk_rd_data),
        .out_valid (align_valid),
        .out_ready (align_ready),
        .out_data  (align_data),
        .out_last  (align_last)
    );

    // Segment framing
    reg  [1:0]  beat_step;
    reg         first_segment;
    reg  [10:0] bytes_left;
    reg  [5:0]  segment_beats;
    reg         frame_sent;
    reg         out_final;

    wire        slot = !out_valid || out_ready;
    wire        last_segment  = (bytes_left <= SEGMENT_BYTES);
    wire [10:0] segment_bytes = last_segment ? bytes_left : SEGMENT_BYTES;
    /* verilator lint_off UNUSEDSIGNAL */ wire [10:0] segment_round = segment_bytes + 11'd7; /* verilator lint_on UNUSEDSIGNAL */ // quotient only

    always @(*) begin
        align_ready = busy && !frame_sent && slot && (beat_step == 2'd3);
    end

    always @(posedge clk) begin
        if (rst) begin
            busy           <= 1'b0;
            cell_valid     <= 1'b0;
            read_left      <= 9'd0;
            chain_position <= 6'd0;
            cells_total    <= 6'd0;
            next_cell_valid <= 1'b0;
            out_valid      <= 1'b0;
            rp_sent_valid  <= 1'b0;
            frame_sent     <= 1'b0;
            out_final      <= 1'b0;
        end else begin
            rp_sent_valid <= 1'b0;

            if (out_valid && out_ready) begin
                out_valid <= 1'b0;
                if (out_final) begin
                    rp_sent_valid <= job_last;
                    rp_sent_entry <= job_entry;
                end
            end

            if (accept) begin
                busy           <= 1'b1;
                job_ack        <= rp_desc[191:160];
                job_window_flags <= rp_desc[159:136];
                job_stamp      <= rp_desc[255:240];
                job_len        <= rp_len;
                job_entry      <= rp_entry;
                job_last       <= rp_last;
                job_sequence   <= rp_desc[95:64] + {21'd0, rp_trim};
                job_header     <= {4'd1, 8'd0, epoch, rp_queue, 2'b00, 11'd0, rp_conn_id,
                                   rp_ticket, rp_kind, rp_desc[193:192], in_whole};
                cells_total    <= in_cells[11:6];
                chain_position <= 6'd0;
                cell_valid     <= 1'b0;
                next_cell_valid <= 1'b0;
                read_word      <= 9'd4 + {1'b0, in_start[10:3]};
                read_left      <= in_words;
                beat_step      <= 2'd0;
                first_segment  <= 1'b1;
                bytes_left     <= rp_len;
                frame_sent     <= 1'b0;
            end

            // Walker
            if (read_issue) begin
                read_word <= read_word + 9'd1;
                read_left <= read_left - 9'd1;
            end
            if (rp_cell_valid && rp_cell_ready) begin
                chain_position  <= chain_position + 6'd1;
                next_cell_valid <= 1'b1;
                next_cell       <= rp_cell_index;
                next_position   <= chain_position;
            end else if (cell_used)
                next_cell_valid <= 1'b0;
            if (read_issue && !cell_spent) begin
                cell_valid    <= 1'b1;
                current_cell          <= this_cell;
                cell_position <= this_position;
            end else if (cell_spent || cell_drop)
                cell_valid <= 1'b0;

            // Framer
            if (busy && !frame_sent && slot) begin
                case (beat_step)
                2'd0: begin
                    out_valid     <= 1'b1;
                    out_data      <= {job_header[63:45], first_segment, last_segment,
                                      segment_bytes, job_header[31:0]};
                    out_last      <= 1'b0;
                    out_final     <= 1'b0;
                    segment_beats <= segment_round[8:3];
                    beat_step     <= first_segment ? 2'd1 : 2'd3;
                end
                2'd1: begin
                    out_valid <= 1'b1;
                    out_data  <= {job_sequence, job_ack};
                    beat_step <= 2'd2;
                end
                2'd2: begin
                    out_valid <= 1'b1;
                    out_data  <= {job_window_flags, job_len, 13'd0, job_stamp};
                    out_last  <= (job_len == 11'd0);
                    out_final <= (job_len == 11'd0);
                    beat_step <= 2'd3;
                    if (job_len == 11'd0)
                        frame_sent <= 1'b1;
                end
                default:
                    if (align_valid) begin
                        out_valid     <= 1'b1;
                        out_data      <= align_data;
                        out_last      <= (segment_beats == 6'd1);
                        out_final     <= align_last;
                        segment_beats <= segment_beats - 6'd1;
                        if (segment_beats == 6'd1) begin
                            first_segment <= 1'b0;
                            bytes_left    <= bytes_left - segment_bytes;
                            beat_step     <= 2'd0;
                        end
                        if (align_last)
                            frame_sent <= 1'b1;
                    end
                endcase
            end

            // Stay busy until the final beat has gone, so rp_sent names this entry
            if (busy && frame_sent && walk_done && !out_valid)
                busy <= 1'b0;
        end
    end


endmodule

`default_nettype wire
