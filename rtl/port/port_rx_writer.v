`default_nettype none
// Write side of the receive FIFO. Data words are stored as bytes arrive, the
// descriptor fields D0..D2 as soon as the TCP header has been parsed, and D3
// after a short verdict pipeline at the frame end. Writing D3 publishes the
// record: a gray-coded record count steps once, on the clock edge that writes
// D3, and the reader finds the record's extent in D3 itself. The verdict
// pipeline, the write port, the record start, the record count and the
// frame-open flag are reset only by a restart (rx and core in reset together),
// so a frame that ended before an rx reset still gets its record, and a frame
// cut by the reset gets a DROP_PORT_RESET record once the reset is over.
module port_rx_writer (
    input  wire        clk,
    input  wire        rst,

    // other domains, synchronized here
    input  wire        core_reset_async,
    input  wire [15:0] time_gray_async,
    input  wire [10:0] release_gray_async,

    // MAC
    input  wire        start,
    input  wire        byte_valid,
    input  wire [7:0]  byte_data,
    input  wire        end_valid,
    input  wire        end_mac_error,
    input  wire        end_crc_ok,
    input  wire [10:0] end_length,
    input  wire        end_too_long,
    input  wire        line_active,

    // parser
    input  wire        vlan_tagged,
    input  wire [11:0] vlan_id,
    input  wire        ipv4,
    input  wire        ip_header_bad,
    input  wire        ip_header_done,
    input  wire [5:0]  ip_header_length,
    input  wire [15:0] total_length,
    input  wire        fragment,
    input  wire        protocol_tcp,
    input  wire [3:0]  data_offset,
    input  wire        tcp_header_done,
    input  wire [20:0] ip_sum,
    input  wire [25:0] tcp_sum,
    input  wire [63:0] field_word0,
    input  wire [63:0] field_word1,
    input  wire [63:0] field_word2,
    input  wire [2:0]  fields_ready,

    // frame RAM write port
    output reg         mem_wr_en,
    output reg  [9:0]  mem_wr_addr,
    output reg  [63:0] mem_wr_data,

    // to the core domain
    output reg  [9:0]  record_gray,
    output reg  [31:0] frames_gray,
    output reg  [15:0] overflow_gray,
    output reg         restart_flag
);

    localparam [3:0] V_TCP_OK          = 4'd0,
                     V_EXCEPTION       = 4'd1,
                     V_DROP_FCS        = 4'd2,
                     V_DROP_LENGTH     = 4'd3,
                     V_DROP_MAC_ERROR  = 4'd4,
                     V_DROP_IP_CHECKSUM  = 4'd5,
                     V_DROP_TCP_CHECKSUM = 4'd6,
                     V_DROP_HEADER     = 4'd7,
                     V_DROP_FIFO_FULL  = 4'd8,
                     V_DROP_PORT_RESET = 4'd9;

    localparam [7:0] MAX_WORDS = 8'd190;

    // synchronizers
    wire        core_reset;
    wire [15:0] time_sync;
    wire [10:0] release_sync;
    wire [15:0] time_binary;
    wire [10:0] release_binary;

    port_sync #(.WIDTH(1)) core_reset_sync (
        .clk (clk), .rst (1'b0), .in (core_reset_async), .out (core_reset)
    );

    wire restart = rst & core_reset;

    port_sync #(.WIDTH(16)) time_sync_stage (
        .clk (clk), .rst (restart), .in (time_gray_async), .out (time_sync)
    );

    port_sync #(.WIDTH(11)) release_sync_stage (
        .clk (clk), .rst (restart), .in (release_gray_async), .out (release_sync)
    );

    port_gray_decode #(.WIDTH(16)) time_decode (.gray (time_sync), .binary (time_binary));
    port_gray_decode #(.WIDTH(11)) release_decode (.gray (release_sync), .binary (release_binary));

    reg [15:0] time_now;
    reg [15:0] time_decoded;
    reg [10:0] release_point;

    // The writer sees the MAC's outputs a clock late (port_rx), so the core
    // time takes a register more too and a stamp is the same as without it.
    always @(posedge clk) begin
        time_decoded  <= time_binary;
        time_now      <= time_decoded;
        release_point <= release_binary;
    end

    // Restart request to the core, stretched so the slower clock sees it
    reg [1:0] restart_hold;

    always @(posedge clk) begin
        if (restart)
            restart_hold <= 2'd3;
        else if (restart_hold != 2'd0)
            restart_hold <= restart_hold - 2'd1;
        restart_flag <= restart | (restart_hold != 2'd0);
    end

    // published pointer and free space. start_limit is next_start plus the
    // four descriptor words and the data word being stored, a clock late.
    // It is formed every clock rather than with next_start, because a power-up
    // without a restart leaves both at their initial values. The clock late
    // does not matter: next_start moves at a publish, at least four clocks
    // after the frame's last byte, and the next frame's first store check
    // comes more than 20 clocks after that byte.
    reg  [10:0] next_start;
    reg  [10:0] start_limit;
    reg         descriptor_room;

    always @(posedge clk)
        start_limit <= next_start + 11'd5;
    wire [10:0] free_now = release_point + 11'd1024 - next_start;

    // A free count above 1,024 only appears just after a restart and means
    // no room.
    // word_limit is the free count less five, so the store check compares
    // word_index with it directly rather than through an adder. With
    // descriptor_room the free count is 4 to 1,024, so word_limit is 0 to
    // 1,019, or 2,047 when only the descriptor fits.
    reg  [10:0] word_limit;

    always @(posedge clk) begin
        descriptor_room <= free_now[10:2] != 9'd0 && (!free_now[10] || free_now[9:0] == 10'd0);
        // adding 1,024 to an 11-bit count flips its top bit
        word_limit      <= {~release_point[10], release_point[9:0]} - start_limit;
    end

    // frame open across an rx reset
    reg  frame_open;
    reg  reset_delayed;
    reg  late_frame;
    wire late_end = late_frame & ~line_active;
    wire inject = (reset_delayed & ~rst & frame_open) | late_end;

    always @(posedge clk) begin
        reset_delayed <= rst;
        if (restart)
            frame_open <= 1'b0;
        else if (start)
            frame_open <= 1'b1;
        else if (end_valid || inject)
            frame_open <= 1'b0;
    end

    // A frame that starts during the reset and is still running when it ends
    // is skipped by the MAC, so it gets its own DROP_PORT_RESET record when
    // RX_DV falls. That is at least two cycles after the reset, clear of the
    // record for a frame cut by the reset. A frame cut by the reset that runs
    // on past it is that frame, not a new one, unless RX_DV fell in between.
    reg idle_in_reset;

    always @(posedge clk)
        if (!rst)
            idle_in_reset <= 1'b0;
        else if (!line_active)
            idle_in_reset <= 1'b1;

    always @(posedge clk)
        if (rst)
            late_frame <= 1'b0;
        else if (reset_delayed)
            late_frame <= line_active && (!frame_open || idle_in_reset);
        else if (late_end)
            late_frame <= 1'b0;

    // data word packing
    reg  [2:0]  lane;
    reg         lane_last;
    reg         lane_first;
    reg  [63:0] word;
    reg  [7:0]  word_index;
    reg  [9:0]  word_addr;
    reg         frame_short;
    reg         word_stored;
    reg         store_ok;

    wire [63:0] word_full   = {byte_data, word[55:0]};
    wire        word_emit   = byte_valid && lane_last;
    wire        flush       = end_valid && !lane_first;
    wire        flush_short = flush && word_stored && !store_ok;

    // These follow word_index one clock late, which is early enough because
    // a word takes eight clocks to fill.
    always @(posedge clk) begin
        word_addr   <= next_start[9:0] + 10'd4 + {2'd0, word_index};
        word_stored <= word_index < MAX_WORDS;
        store_ok    <= word_index < MAX_WORDS && descriptor_room && !word_limit[10] &&
                       {3'd0, word_index} <= word_limit;
    end

    always @(posedge clk) begin
        if (rst || start) begin
            lane        <= 3'd0;
            lane_last   <= 1'b0;
            lane_first  <= 1'b1;
            word        <= 64'd0;
            word_index  <= 8'd0;
            frame_short <= 1'b0;
        end else if (byte_valid) begin
            lane       <= lane + 3'd1;
            lane_last  <= lane == 3'd6;
            lane_first <= lane_last;
            if (lane_last) begin
                word <= 64'd0;
                if (word_index != 8'hFF)
                    word_index <= word_index + 8'd1;
                if (word_stored && !store_ok)
                    frame_short <= 1'b1;
            end else begin
                word[lane*8 +: 8] <= byte_data;
            end
        end
    end

    // pending data word
    reg        data_pending;
    reg [9:0]  data_addr;
    reg [63:0] data_word;
    wire       data_write;

    // Only the flag is reset: restart stays off the wide word's enable.
    always @(posedge clk) begin
        if (restart)
            data_pending <= 1'b0;
        else if ((word_emit || flush) && store_ok)
            data_pending <= 1'b1;
        else if (data_write)
            data_pending <= 1'b0;
        if ((word_emit || flush) && store_ok) begin
            data_addr <= word_addr;
            data_word <= word_emit ? word_full : word;
        end
    end

    // Descriptor words D0..D2, each written once its fields are complete.
    // D2 is ready four bytes before the end of the shortest TCP frame, so
    // these writes go ahead of data words to finish before the verdict.
    reg  [2:0] field_pending;
    reg  [2:0] field_written;
    wire [1:0] field_index = field_pending[0] ? 2'd0 : field_pending[1] ? 2'd1 : 2'd2;
    wire [2:0] field_bit   = 3'd1 << field_index;
    wire       field_write;
    wire       fields_ok   = field_written == 3'b111;

    always @(posedge clk) begin
        if (rst || start) begin
            field_pending <= 3'd0;
            field_written <= 3'd0;
        end else begin
            // without room for the descriptor the frame cannot end as TCP_OK
            if (!descriptor_room)
                field_pending <= fields_ready;
            else
                field_pending <= (field_pending & ~(field_write ? field_bit : 3'd0)) | fields_ready;
            if (field_write)
                field_written <= field_written | field_bit;
        end
    end

    // verdict pipeline, stage 0: capture at the frame end
    reg        s0_valid, s0_inject, s0_mac_error, s0_crc_ok, s0_too_long;
    reg [10:0] s0_length;
    reg        s0_vlan_tagged, s0_ipv4, s0_header_bad, s0_header_done, s0_fragment, s0_protocol_tcp;
    reg        s0_tcp_done, s0_short, s0_fields_ok;
    reg [11:0] s0_vlan_id;
    reg [5:0]  s0_header_length;
    reg [15:0] s0_total_length;
    reg [3:0]  s0_data_offset;
    reg [20:0] s0_ip_sum;
    reg [25:0] s0_tcp_sum;
    reg [15:0] s0_stamp;

    always @(posedge clk)
        if (restart)
            s0_valid <= 1'b0;
        else
            s0_valid <= end_valid | inject;

    // A stage's fields are read only with its valid bit, so only the valid
    // bits are reset and restart stays off the fields' enables.
    always @(posedge clk) begin
        s0_inject        <= inject;
        s0_mac_error     <= end_mac_error;
        s0_crc_ok        <= end_crc_ok;
        s0_too_long      <= end_too_long;
        s0_length        <= end_length;
        s0_vlan_tagged        <= vlan_tagged;
        s0_vlan_id       <= vlan_id;
        s0_ipv4          <= ipv4;
        s0_header_bad    <= ip_header_bad;
        s0_header_done   <= ip_header_done;
        s0_header_length <= ip_header_length;
        s0_total_length  <= total_length;
        s0_fragment      <= fragment;
        s0_protocol_tcp  <= protocol_tcp;
        s0_data_offset   <= data_offset;
        s0_tcp_done      <= tcp_header_done;
        s0_ip_sum        <= ip_sum;
        s0_tcp_sum       <= tcp_sum;
        s0_short         <= frame_short | flush_short;
        s0_fields_ok     <= fields_ok;
        s0_stamp         <= time_now;
    end

    // stage 1: folds and lengths
    reg        s1_valid, s1_inject, s1_mac_error, s1_crc_ok, s1_length_ok;
    reg [10:0] s1_length;
    reg        s1_vlan_tagged, s1_ipv4, s1_header_bad, s1_header_done, s1_fragment, s1_protocol_tcp;
    reg        s1_tcp_done, s1_short, s1_fields_ok;
    reg [11:0] s1_vlan_id;
    reg [3:0]  s1_data_offset;
    reg [16:0] s1_ip_fold;
    reg [16:0] s1_tcp_fold;
    reg [16:0] s1_ip_end;
    reg [16:0] s1_tcp_length;
    reg [15:0] s1_stamp;

    wire [10:0] max_length = s0_vlan_tagged ? 11'd1518 : 11'd1514;

    always @(posedge clk)
        if (restart)
            s1_valid <= 1'b0;
        else
            s1_valid <= s0_valid;

    always @(posedge clk) begin
        s1_inject       <= s0_inject;
        s1_mac_error    <= s0_mac_error;
        s1_crc_ok       <= s0_crc_ok;
        s1_length_ok    <= !s0_too_long && s0_length >= 11'd60 && s0_length <= max_length;
        s1_length       <= s0_length;
        s1_vlan_tagged       <= s0_vlan_tagged;
        s1_vlan_id      <= s0_vlan_id;
        s1_ipv4         <= s0_ipv4;
        s1_header_bad   <= s0_header_bad;
        s1_header_done  <= s0_header_done;
        s1_fragment     <= s0_fragment;
        s1_protocol_tcp <= s0_protocol_tcp;
        s1_data_offset  <= s0_data_offset;
        s1_tcp_done     <= s0_tcp_done;
        s1_short        <= s0_short;
        s1_fields_ok    <= s0_fields_ok;
        s1_ip_fold      <= {1'b0, s0_ip_sum[15:0]} + {12'd0, s0_ip_sum[20:16]};
        s1_tcp_fold     <= {1'b0, s0_tcp_sum[15:0]} + {7'd0, s0_tcp_sum[25:16]};
        s1_ip_end       <= {1'b0, s0_total_length} + (s0_vlan_tagged ? 17'd18 : 17'd14);
        s1_tcp_length   <= {1'b0, s0_total_length} - {11'd0, s0_header_length};
        s1_stamp        <= s0_stamp;
    end

    // Stage 2: checks. Every cause that needs no arithmetic is decided here,
    // as far as the first arithmetic check in the verdict order, so that
    // stage 3 only has the sums and lengths left. The verdict feeds the
    // synchronous clear of D3's payload length, which was the slowest rx path.
    reg        s2_valid, s2_inject;
    reg        s2_front_drop, s2_front_keep, s2_not_tcp;
    reg [3:0]  s2_front_verdict;
    reg [10:0] s2_length;
    reg [7:0]  s2_data_words;
    reg        s2_vlan_tagged;
    reg        s2_short, s2_room_short;
    reg [11:0] s2_vlan_id;
    reg        s2_ip_sum_ok, s2_tcp_sum_ok, s2_total_bad, s2_tcp_bad;
    reg [10:0] s2_payload_length;
    reg [15:0] s2_stamp;

    wire [16:0] tcp_header_bytes = {11'd0, s1_data_offset, 2'b00};

    always @(posedge clk)
        if (restart)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;

    always @(posedge clk) begin
        s2_inject         <= s1_inject;
        s2_front_drop     <= s1_inject || s1_mac_error || !s1_length_ok || !s1_crc_ok ||
                             !s1_ipv4 || s1_header_bad || !s1_header_done;
        s2_front_keep     <= !(s1_inject || s1_mac_error || !s1_length_ok || !s1_crc_ok) &&
                             !s1_ipv4 && !s1_short;
        s2_front_verdict  <= s1_inject ? V_DROP_PORT_RESET :
                             s1_mac_error ? V_DROP_MAC_ERROR :
                             !s1_length_ok ? V_DROP_LENGTH :
                             !s1_crc_ok ? V_DROP_FCS :
                             !s1_ipv4 ? (s1_short ? V_DROP_FIFO_FULL : V_EXCEPTION) :
                             s1_header_bad ? V_DROP_HEADER : V_DROP_LENGTH;
        s2_not_tcp        <= s1_fragment || !s1_protocol_tcp;
        s2_length         <= s1_length;
        s2_data_words     <= s1_length[10:3] + {7'd0, s1_length[2:0] != 3'd0};
        s2_vlan_tagged    <= s1_vlan_tagged;
        s2_vlan_id        <= s1_vlan_id;
        s2_short          <= s1_short;
        s2_room_short     <= s1_short || !s1_fields_ok;
        s2_ip_sum_ok      <= s1_ip_fold == 17'h0FFFF;
        s2_tcp_sum_ok     <= s1_tcp_fold == 17'h0FFFF;
        s2_total_bad      <= s1_tcp_length[16] || s1_ip_end > {6'd0, s1_length};
        s2_tcp_bad        <= s1_tcp_length < 17'd20 || s1_data_offset < 4'd5 ||
                             tcp_header_bytes > s1_tcp_length || !s1_tcp_done;
        s2_payload_length <= s1_tcp_length[10:0] - tcp_header_bytes[10:0];
        s2_stamp          <= s1_stamp;
    end

    // stage 3: verdict and D3
    reg        s3_valid;
    reg [63:0] s3_d3;
    reg [7:0]  s3_data_words;

    reg [3:0]  verdict;
    reg        keep;
    wire       tcp_ok = !s2_front_drop && s2_ip_sum_ok && !s2_total_bad && !s2_not_tcp &&
                        !s2_tcp_bad && s2_tcp_sum_ok && !s2_room_short;

    always @(*) begin
        if (s2_front_drop)
            verdict = s2_front_verdict;
        else if (!s2_ip_sum_ok)
            verdict = V_DROP_IP_CHECKSUM;
        else if (s2_total_bad)
            verdict = V_DROP_HEADER;
        else if (s2_not_tcp)
            verdict = s2_short ? V_DROP_FIFO_FULL : V_EXCEPTION;
        else if (s2_tcp_bad)
            verdict = V_DROP_HEADER;
        else if (!s2_tcp_sum_ok)
            verdict = V_DROP_TCP_CHECKSUM;
        else if (s2_room_short)
            verdict = V_DROP_FIFO_FULL;
        else
            verdict = V_TCP_OK;

        keep = s2_front_drop ? s2_front_keep :
               tcp_ok || (s2_ip_sum_ok && !s2_total_bad && s2_not_tcp && !s2_short);
    end

    always @(posedge clk)
        if (restart)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;

    always @(posedge clk) begin
        s3_d3[63:48] <= s2_stamp;
        s3_d3[47:44] <= verdict;
        s3_d3[43:40] <= 4'd0;
        s3_d3[39:29] <= s2_inject ? 11'd0 : s2_length;
        s3_d3[28:18] <= tcp_ok ? s2_payload_length : 11'd0;
        s3_d3[17]    <= !s2_inject && s2_vlan_tagged;
        s3_d3[16:5]  <= s2_inject ? 12'd0 : s2_vlan_id;
        s3_d3[4:0]   <= 5'd0;
        s3_data_words <= keep ? s2_data_words : 8'd0;
    end

    // stage 4: write D3 and publish, or count an overflow
    wire        record_write_request = s3_valid && descriptor_room;
    reg  [9:0]  records;
    reg  [31:0] frames;
    reg  [15:0] overflows;

    always @(posedge clk) begin
        if (restart) begin
            next_start <= 11'd0;
            records    <= 10'd0;
        end else if (s3_valid && descriptor_room) begin
            next_start <= next_start + 11'd4 + {3'd0, s3_data_words};
            records    <= records + 10'd1;
        end
    end

    // The frame and overflow counts step a clock after their event and are
    // cleared by a registered copy of restart, so restart's own decode does
    // not reach the counters, which the placer puts by their crossing to the
    // core. They are statistics, read only through that crossing.
    reg restart_counts;
    reg frame_step;
    reg overflow_step;

    always @(posedge clk) begin
        restart_counts <= restart;
        frame_step     <= s3_valid && !restart;
        overflow_step  <= s3_valid && !descriptor_room && !restart;
        if (restart_counts) begin
            frames    <= 32'd0;
            overflows <= 16'd0;
        end else begin
            if (frame_step)
                frames <= frames + 32'd1;
            if (overflow_step)
                overflows <= overflows + 16'd1;
        end
    end

    // The record count moves to its gray copy on the edge that writes D3, and
    // never ahead of it, because the reader may fetch the record as soon as it
    // sees the step. At most 256 records fit in the FIFO, so ten bits are
    // enough to tell published from fetched.
    always @(posedge clk) begin
        if (restart)
            record_gray <= 10'd0;
        else
            record_gray <= records ^ (records >> 1);
        if (restart_counts) begin
            frames_gray   <= 32'd0;
            overflow_gray <= 16'd0;
        end else begin
            frames_gray   <= frames ^ (frames >> 1);
            overflow_gray <= overflows ^ (overflows >> 1);
        end
    end

    // write port: D3 first, then D0..D2, then data
    assign field_write = !record_write_request && field_pending != 3'd0 && descriptor_room;
    assign data_write  = !record_write_request && !field_write && data_pending;

    reg [63:0] field_word;

    always @(*) begin
        case (field_index)
            2'd0:    field_word = field_word0;
            2'd1:    field_word = field_word1;
            default: field_word = field_word2;
        endcase
    end

    // Only the enable is reset; the address and data are read with it.
    always @(posedge clk) begin
        if (restart)
            mem_wr_en <= 1'b0;
        else
            mem_wr_en <= record_write_request | field_write | data_write;
        if (record_write_request) begin
            mem_wr_addr <= next_start[9:0] + 10'd3;
            mem_wr_data <= s3_d3;
        end else if (field_write) begin
            mem_wr_addr <= next_start[9:0] + {8'd0, field_index};
            mem_wr_data <= field_word;
        end else begin
            mem_wr_addr <= data_addr;
            mem_wr_data <= data_word;
        end
    end

endmodule
`default_nettype wire
