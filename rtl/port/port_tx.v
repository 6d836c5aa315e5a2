`default_nettype none
// Port transmit unit: a 4 KB store-and-forward FIFO filled by the core with
// whole frames, and a MAC that sends each one with preamble, padding to 64
// bytes, FCS and the inter-frame gap. A record in the FIFO is one header word
// (data word count, frame length and a cut flag) followed by the frame's
// words. An rst_tx125 stops the frame on the wire and discards, and counts,
// every record the FIFO held, so the core can account for each frame it
// handed over. A frame still being written when the core sees the reset is
// published cut, and the reader discards and counts it the same way.
module port_tx (
    input  wire        clk_tx125,
    input  wire        rst_tx125,
    output reg  [7:0]  tx_data,
    output reg         tx_en,
    output reg         tx_er,

    input  wire        clk_core,
    input  wire        rst_core,
    input  wire        fr_valid,
    output reg         fr_ready,
    input  wire [63:0] fr_data,
    input  wire        fr_last,
    input  wire [10:0] fr_bytes,
    output reg  [31:0] frames_sent,
    output reg  [31:0] frames_aborted,
    output wire        tx_reset
);

    // Reset copies
    wire rst_core_side;
    wire rst_line_side;
    wire rst_encoder;

    reset_fanout #(
        .COPIES(1)
    ) core_reset_copy (
        .clk(clk_core),
        .rst(rst_core),
        .rst_copy(rst_core_side)
    );

    reset_fanout #(
        .COPIES(2)
    ) line_reset_copies (
        .clk(clk_tx125),
        .rst(rst_tx125),
        .rst_copy({rst_encoder, rst_line_side})
    );

    localparam [8:0] MAX_WORDS = 9'd256;

    // core side: FIFO writer
    wire        restart_core;
    wire [9:0]  release_sync;
    wire [9:0]  release_binary;
    wire [31:0] sent_sync;
    wire [31:0] sent_binary;
    wire [31:0] aborted_sync;
    wire [31:0] aborted_binary;
    wire        restart_flag;
    reg  [9:0]  release_gray;
    reg  [31:0] sent_gray;
    reg  [31:0] aborted_gray;

    port_sync #(.WIDTH(1)) restart_core_sync (
        .clk (clk_core), .rst (1'b0), .in (restart_flag), .out (restart_core)
    );

    wire tx_reset_sync;
    reg  tx_reset_core;

    port_sync #(.WIDTH(1)) tx_reset_core_sync (
        .clk (clk_core), .rst (1'b0), .in (rst_line_side), .out (tx_reset_sync)
    );

    // One flop behind the synchronizer, because fr_ready is registered from
    // tx_reset_sync and must fall in the clock that tx_reset rises.
    always @(posedge clk_core)
        tx_reset_core <= tx_reset_sync;

    assign tx_reset = tx_reset_core;

    port_sync #(.WIDTH(10)) release_core_sync (
        .clk (clk_core), .rst (restart_core), .in (release_gray), .out (release_sync)
    );

    port_sync #(.WIDTH(32)) sent_core_sync (
        .clk (clk_core), .rst (restart_core), .in (sent_gray), .out (sent_sync)
    );

    port_sync #(.WIDTH(32)) aborted_core_sync (
        .clk (clk_core), .rst (restart_core), .in (aborted_gray), .out (aborted_sync)
    );

    port_gray_decode #(.WIDTH(10)) release_decode (.gray (release_sync), .binary (release_binary));
    port_gray_decode #(.WIDTH(32)) sent_decode (.gray (sent_sync), .binary (sent_binary));
    port_gray_decode #(.WIDTH(32)) aborted_decode (.gray (aborted_sync), .binary (aborted_binary));

    reg [9:0] release_core;

    always @(posedge clk_core) begin
        if (restart_core) begin
            release_core   <= 10'd0;
            frames_sent    <= 32'd0;
            frames_aborted <= 32'd0;
        end else begin
            release_core   <= release_binary;
            frames_sent    <= sent_binary;
            frames_aborted <= aborted_binary;
        end
    end

    // idle for a while after any reset, as on the receive side
    reg [3:0] settle;

    always @(posedge clk_core) begin
        if (rst_core_side || restart_core)
            settle <= 4'd15;
        else if (settle != 4'd0)
            settle <= settle - 4'd1;
    end

    reg  [9:0]  write_start;
    reg  [8:0]  word_count;
    reg         header_due;
    reg         frame_cut;
    reg  [10:0] frame_length;
    reg  [9:0]  write_step;
    reg  [9:0]  write_gray;

    reg  [9:0]  free_words;
    reg  [1:0]  pause;

    always @(posedge clk_core)
        free_words <= release_core + 10'd512 - write_start;

    wire accept = fr_valid && fr_ready;

    // fr_ready is a flop, so tx_path sees no logic of ours. It is set from the
    // values that settle, header_due and pause take at the next edge. Room
    // asks for two more words than the frame holds, because free_words lags
    // a clock, and after a header write the pause lets it follow write_start.
    // A word offered in the first clock of a core reset is dropped here and
    // in tx_path alike.
    always @(posedge clk_core)
        fr_ready <= !rst_core_side && !restart_core && !tx_reset_sync && settle <= 4'd1 &&
                    !header_due && !(accept && fr_last) && pause <= 2'd1 &&
                    {1'b0, word_count} + 10'd3 <= free_words;

    wire stored = word_count != MAX_WORDS;

    // a length beyond the words given is cut to them when the header is written
    wire [11:0] word_bytes    = {word_count, 3'b000};
    wire [10:0] record_length = ({1'b0, frame_length} > word_bytes) ? word_bytes[10:0] : frame_length;

    // frame RAM write port
    reg        mem_wr_en;
    reg [8:0]  mem_wr_addr;
    reg [63:0] mem_wr_data;

    wire frame_open = word_count != 9'd0 || header_due;
    wire cut_now    = frame_cut || (tx_reset_core && frame_open);

    always @(posedge clk_core) begin
        mem_wr_en <= 1'b0;
        if (pause != 2'd0)
            pause <= pause - 2'd1;
        frame_cut <= cut_now && !header_due;

        if (restart_core) begin
            write_start <= 10'd0;
            word_count  <= 9'd0;
            header_due  <= 1'b0;
            frame_cut   <= 1'b0;
            pause       <= 2'd0;
        end else if (rst_core_side) begin
            // a frame cut by the core reset is never published
            word_count <= 9'd0;
            header_due <= 1'b0;
            frame_cut  <= 1'b0;
            pause      <= 2'd0;
        end else if (header_due) begin
            mem_wr_en   <= 1'b1;
            mem_wr_addr <= write_start[8:0];
            mem_wr_data <= {43'd0, cut_now, word_count, record_length};
            write_start <= write_start + 10'd1 + {1'b0, word_count};
            word_count  <= 9'd0;
            header_due  <= 1'b0;
            pause       <= 2'd2;
        end else if (accept) begin
            // words past the largest frame are taken and dropped
            if (stored) begin
                mem_wr_en   <= 1'b1;
                mem_wr_addr <= write_start[8:0] + 9'd1 + word_count;
                mem_wr_data <= fr_data;
                word_count  <= word_count + 9'd1;
            end
            if (fr_last) begin
                header_due   <= 1'b1;
                frame_length <= fr_bytes;
            end
        end
    end

    // publish one word per clock so the gray-coded copy moves by one step
    always @(posedge clk_core) begin
        if (restart_core) begin
            write_step <= 10'd0;
            write_gray <= 10'd0;
        end else begin
            if (write_step != write_start)
                write_step <= write_step + 10'd1;
            write_gray <= write_step ^ (write_step >> 1);
        end
    end

    // tx side: record reader and MAC
    wire        core_reset_tx;
    wire [9:0]  write_sync;
    wire [9:0]  write_binary;

    port_sync #(.WIDTH(1)) core_reset_tx_sync (
        .clk (clk_tx125), .rst (1'b0), .in (rst_core_side), .out (core_reset_tx)
    );

    wire restart_tx = rst_line_side & core_reset_tx;

    port_sync #(.WIDTH(10)) write_tx_sync (
        .clk (clk_tx125), .rst (restart_tx), .in (write_gray), .out (write_sync)
    );

    port_gray_decode #(.WIDTH(10)) write_decode (.gray (write_sync), .binary (write_binary));

    reg [1:0] restart_hold;
    reg       restart_out;
    assign restart_flag = restart_out;

    always @(posedge clk_tx125) begin
        if (restart_tx)
            restart_hold <= 2'd3;
        else if (restart_hold != 2'd0)
            restart_hold <= restart_hold - 2'd1;
        restart_out <= restart_tx | (restart_hold != 2'd0);
    end

    // frame RAM, 512 x 64
    wire [63:0] mem_rd_data;
    reg         mem_rd_en;
    reg  [8:0]  mem_rd_addr;

    port_ram #(.ADDR_WIDTH(9), .DATA_WIDTH(64)) frame_ram (
        .wr_clk  (clk_core),
        .wr_en   (mem_wr_en),
        .wr_addr (mem_wr_addr),
        .wr_data (mem_wr_data),
        .rd_clk  (clk_tx125),
        .rd_en   (mem_rd_en),
        .rd_addr (mem_rd_addr),
        .rd_data (mem_rd_data)
    );

    // The block RAM output is slow (about 4 ns), so it is captured here and
    // nowhere else. With no enable or reset this stage can be placed beside
    // the RAM, and every user reads the word one clock later from it.
    reg [63:0] mem_rd_word;

    always @(posedge clk_tx125)
        mem_rd_word <= mem_rd_data;

    localparam [3:0] T_IDLE     = 4'd0,
                     T_HEADER   = 4'd1,
                     T_DECODE   = 4'd2,
                     T_DECIDE   = 4'd3,
                     T_PREAMBLE = 4'd4,
                     T_DATA     = 4'd5,
                     T_PAD      = 4'd6,
                     T_FCS      = 4'd7,
                     T_GAP      = 4'd8;

    reg [9:0]  write_point;
    reg [9:0]  read_point;
    reg [9:0]  record_end;
    reg [9:0]  flush_target;
    reg        flushing;
    reg [3:0]  state;
    reg [19:0] header;
    reg        skip_record;
    reg [10:0] length;
    reg [10:0] count;
    reg [10:0] left;
    reg [2:0]  phase;
    reg        data_last;
    reg        pad_last;
    reg        short_frame;
    reg [2:0]  lane;
    reg [8:0]  fetch_addr;
    reg [63:0] next_word;
    reg [63:0] shift;
    reg        fetch_issued;
    reg        fetch_returned;
    reg        next_load;
    reg [31:0] sent;
    reg [31:0] aborted;
    reg        sent_step;
    reg        abort_step;
    reg [9:0]  release_step;

    always @(posedge clk_tx125)
        write_point <= write_binary;

    // A record still ahead of the flush point is discarded, not sent. The
    // flag is registered, which is early enough because read_point never
    // moves within the three clocks before a record is decided.
    wire [9:0] flush_distance = flush_target - read_point;
    reg        flush_ahead;

    always @(posedge clk_tx125)
        flush_ahead <= flush_distance != 10'd0 && flush_distance <= 10'd512;

    // A cut record is skipped as soon as its header is seen, which can take
    // read_point past the published write pointer for a few clocks. The flag
    // is registered, so every step that moves read_point passes through T_GAP
    // for at least one clock before T_IDLE looks at it. The header read made
    // in that last T_GAP clock already has the new read_point as its address.
    wire [9:0] waiting_words = write_point - read_point;
    reg        record_waiting;

    always @(posedge clk_tx125)
        record_waiting <= !restart_tx && waiting_words != 10'd0 && !waiting_words[9];

    // byte chosen this clock; the FCS is filled in one stage later
    reg  [7:0]  wire_byte;
    reg         wire_enable;

    always @(*) begin
        wire_enable = 1'b0;
        wire_byte   = 8'd0;
        case (state)
            T_PREAMBLE: begin
                wire_enable = 1'b1;
                wire_byte   = (phase == 3'd7) ? 8'hD5 : 8'h55;
            end
            T_DATA: begin
                wire_enable = 1'b1;
                wire_byte   = (lane == 3'd0) ? next_word[7:0] : shift[7:0];
            end
            T_PAD, T_FCS:
                wire_enable = 1'b1;
            default: ;
        endcase
    end

    wire        transmitting  = state == T_PREAMBLE || state == T_DATA || state == T_PAD || state == T_FCS;

    // The read address is loaded every clock from the state alone, and only
    // mem_rd_en says when it is used. Both are kept out of the state machine's
    // block, so the line-side reset and its decisions do not reach an enable.
    //
    // The header must be in mem_rd_word by T_DECODE, so the RAM reads it at
    // the end of the T_IDLE clock that sees record_waiting, and the enable is
    // set before that is known. We enable a read of read_point from the last
    // clock of T_GAP and from every clock of T_IDLE. read_point is steady in
    // those clocks and a read has no side effect, so the unused reads do no
    // harm. In the clock after restart_tx the enable is off and
    // record_waiting is clear, so T_IDLE waits for a read of the new read_point.
    always @(posedge clk_tx125) begin
        case (state)
            T_DECIDE: mem_rd_addr <= read_point[8:0] + 9'd1;
            T_DATA:   mem_rd_addr <= fetch_addr;
            default:  mem_rd_addr <= read_point[8:0];
        endcase

        mem_rd_en <= (((state == T_GAP && phase == 3'd7) || state == T_IDLE) && !restart_tx) ||
                     (state == T_DECIDE && !rst_line_side && !skip_record) ||
                     (state == T_DATA && lane == 3'd0 && !rst_line_side);
    end

    wire [8:0]  header_words  = header[19:11];
    wire [10:0] header_length = header[10:0];

    always @(posedge clk_tx125) begin
        fetch_issued   <= 1'b0;
        fetch_returned <= fetch_issued;
        next_load      <= fetch_returned;
        sent_step      <= 1'b0;
        abort_step     <= 1'b0;

        if (restart_tx) begin
            read_point <= 10'd0;
            flushing   <= 1'b0;
            state      <= T_IDLE;
        end else begin
            if (rst_line_side) begin
                flushing     <= 1'b1;
                flush_target <= write_point;
            end else if (state == T_IDLE && !flush_ahead) begin
                flushing <= 1'b0;
            end

            if (rst_line_side && transmitting) begin
                // a reset stops the frame on the wire, which is then counted
                read_point <= record_end;
                abort_step <= 1'b1;
                phase      <= 3'd0;
                state      <= T_GAP;
            end else begin
                case (state)
                    T_IDLE:
                        if (record_waiting)
                            state <= T_HEADER;

                    // header on its way into mem_rd_word
                    T_HEADER:
                        state <= T_DECODE;

                    T_DECODE: begin
                        header      <= mem_rd_word[19:0];
                        skip_record <= rst_line_side || (flushing && flush_ahead) || mem_rd_word[20];
                        state       <= T_DECIDE;
                    end

                    T_DECIDE: begin
                        record_end <= read_point + 10'd1 + {1'b0, header_words};
                        length     <= header_length;
                        if (rst_line_side || skip_record) begin
                            read_point <= read_point + 10'd1 + {1'b0, header_words};
                            abort_step <= 1'b1;
                            phase      <= 3'd7;
                            state      <= T_GAP;
                        end else begin
                            fetch_addr   <= read_point[8:0] + 9'd2;
                            fetch_issued <= 1'b1;
                            phase        <= 3'd0;
                            state        <= T_PREAMBLE;
                        end
                    end

                    T_PREAMBLE: begin
                        phase       <= phase + 3'd1;
                        count       <= 11'd0;
                        left        <= length;
                        lane        <= 3'd0;
                        short_frame <= length < 11'd60;
                        data_last   <= length == 11'd1;
                        pad_last    <= length == 11'd59;
                        if (phase == 3'd7)
                            state <= (length == 11'd0) ? T_PAD : T_DATA;
                    end

                    T_DATA: begin
                        count <= count + 11'd1;
                        left  <= left - 11'd1;
                        lane  <= lane + 3'd1;
                        if (lane == 3'd0) begin
                            fetch_addr   <= fetch_addr + 9'd1;
                            fetch_issued <= 1'b1;
                        end
                        // left is length - count, so this is count + 2 == length
                        // without an adder in front of the compare
                        data_last <= left == 11'd2;
                        pad_last  <= count == 11'd58;
                        phase     <= 3'd0;
                        if (data_last)
                            state <= short_frame ? T_PAD : T_FCS;
                    end

                    T_PAD: begin
                        count    <= count + 11'd1;
                        pad_last <= count == 11'd58;
                        phase    <= 3'd0;
                        if (pad_last)
                            state <= T_FCS;
                    end

                    T_FCS: begin
                        phase <= phase + 3'd1;
                        if (phase == 3'd3) begin
                            phase      <= 3'd0;
                            read_point <= record_end;
                            sent_step  <= 1'b1;
                            state      <= T_GAP;
                        end
                    end

                    // eight clocks here and four to fetch the next header make the 12-byte gap
                    T_GAP: begin
                        phase <= phase + 3'd1;
                        if (phase == 3'd7)
                            state <= T_IDLE;
                    end

                    default:
                        state <= T_IDLE;
                endcase
            end
        end
    end

    // The counts step a clock after their event, in a block of their own,
    // and are cleared by a registered copy of restart_tx, so neither the
    // state machine's decode nor restart_tx drives the enables of the
    // counters, which the placer puts by their crossing to the core.
    reg restart_counts;

    always @(posedge clk_tx125) begin
        restart_counts <= restart_tx;
        if (restart_counts) begin
            sent    <= 32'd0;
            aborted <= 32'd0;
        end else begin
            if (sent_step)
                sent <= sent + 32'd1;
            if (abort_step)
                aborted <= aborted + 32'd1;
        end
    end

    // The data words are read only in T_DATA, which a reset leaves, so they
    // take no reset and the resets stay off their wide enables. A word
    // reaches mem_rd_word two clocks after its read is registered.
    always @(posedge clk_tx125) begin
        if (next_load)
            next_word <= mem_rd_word;
        if (state == T_DATA)
            shift <= {8'd0, lane == 3'd0 ? next_word[63:8] : shift[63:8]};
    end

    // GMII output, with the CRC taken from registered bytes
    reg  [7:0]  stage_byte;
    reg         stage_enable;
    reg         stage_summed;
    reg         stage_fcs;
    reg  [31:0] crc;
    wire [31:0] crc_next;

    port_crc32 crc_step (
        .crc_in  (crc),
        .data    (stage_byte),
        .crc_out (crc_next)
    );

    always @(posedge clk_tx125) begin
        if (rst_encoder) begin
            stage_byte   <= 8'd0;
            stage_enable <= 1'b0;
            stage_summed <= 1'b0;
            stage_fcs    <= 1'b0;
            crc          <= 32'hFFFF_FFFF;
            tx_data      <= 8'd0;
            tx_en        <= 1'b0;
            tx_er        <= 1'b0;
        end else begin
            stage_byte   <= wire_byte;
            stage_enable <= wire_enable;
            stage_summed <= state == T_DATA || state == T_PAD;
            stage_fcs    <= state == T_FCS;

            if (stage_summed)
                crc <= crc_next;
            else if (stage_fcs)
                crc <= {8'hFF, crc[31:8]};
            else
                crc <= 32'hFFFF_FFFF;

            tx_data <= stage_fcs ? ~crc[7:0] : stage_byte;
            tx_en   <= stage_enable;
            tx_er   <= 1'b0;
        end
    end

    // release and counts toward the core
    always @(posedge clk_tx125) begin
        if (restart_tx) begin
            release_step <= 10'd0;
            release_gray <= 10'd0;
        end else begin
            if (release_step != read_point)
                release_step <= release_step + 10'd1;
            release_gray <= release_step ^ (release_step >> 1);
        end
        if (restart_counts) begin
            sent_gray    <= 32'd0;
            aborted_gray <= 32'd0;
        end else begin
            sent_gray    <= sent ^ (sent >> 1);
            aborted_gray <= aborted ^ (aborted >> 1);
        end
    end

endmodule
`default_nettype wire
