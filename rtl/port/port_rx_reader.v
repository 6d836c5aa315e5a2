`default_nettype none
// Read side of the receive FIFO in the core domain. A record may be fetched
// as soon as the synchronized record count passes it, because the writer
// steps that count only when D3, the last word it writes, is in the RAM. The
// descriptor words are fetched on clocks the core leaves free on the read
// port (the core's own reads always win), D3 first so that the record's size
// is known early. While the head is empty and a published record waits for
// its fetch, desc_pending is raised so that the arbiter can wait for it.
// Pointers here are reset only by a restart that the rx side has already
// performed.
module port_rx_reader (
    input  wire         clk,
    input  wire         rst,

    // rx domain, synchronized here
    input  wire         restart_async,
    input  wire [9:0]   record_gray_async,
    input  wire [31:0]  frames_gray_async,
    input  wire [15:0]  overflow_gray_async,

    // time stamp source and release pointer, to the rx domain
    input  wire [15:0]  core_time,
    output reg  [15:0]  time_gray,
    output reg  [10:0]  release_gray,

    // frame RAM read port
    output wire         mem_rd_en,
    output wire [9:0]   mem_rd_addr,
    input  wire [63:0]  mem_rd_data,

    // core interface
    output wire         desc_valid,
    output wire         desc_pending,
    input  wire         desc_ready,
    output wire [255:0] desc,
    output wire [9:0]   desc_addr,
    output wire [9:0]   desc_next,
    input  wire         rd_en,
    input  wire [9:0]   rd_addr,
    input  wire         release_valid,
    input  wire [9:0]   release_ptr,
    output reg  [15:0]  overflow_count,
    output reg  [31:0]  frames_count
);

    // synchronizers
    wire        restart;
    wire [9:0]  record_sync;
    wire [31:0] frames_sync;
    wire [15:0] overflow_sync;
    wire [31:0] frames_binary;
    wire [15:0] overflow_binary;

    port_sync #(.WIDTH(1)) restart_sync (
        .clk (clk), .rst (1'b0), .in (restart_async), .out (restart)
    );

    port_sync #(.WIDTH(10)) record_sync_stage (
        .clk (clk), .rst (restart), .in (record_gray_async), .out (record_sync)
    );

    port_sync #(.WIDTH(32)) frames_sync_stage (
        .clk (clk), .rst (restart), .in (frames_gray_async), .out (frames_sync)
    );

    port_sync #(.WIDTH(16)) overflow_sync_stage (
        .clk (clk), .rst (restart), .in (overflow_gray_async), .out (overflow_sync)
    );

    port_gray_decode #(.WIDTH(32)) frames_decode (.gray (frames_sync), .binary (frames_binary));
    port_gray_decode #(.WIDTH(16)) overflow_decode (.gray (overflow_sync), .binary (overflow_binary));

    always @(posedge clk) begin
        if (restart) begin
            frames_count   <= 32'd0;
            overflow_count <= 16'd0;
        end else begin
            frames_count   <= frames_binary;
            overflow_count <= overflow_binary;
        end
    end

    always @(posedge clk)
        time_gray <= core_time ^ (core_time >> 1);

    // Hold the descriptor port idle for a while after any reset, so that a
    // restart the rx side performs just as rst_core ends lands before the
    // first record is fetched.
    reg [3:0] settle;

    always @(posedge clk) begin
        if (rst || restart)
            settle <= 4'd15;
        else if (settle != 4'd0)
            settle <= settle - 4'd1;
    end

    // record counts and pointers
    reg  [9:0]  taken;
    reg  [9:0]  fetched;
    reg  [9:0]  fetched_gray;
    reg  [10:0] read_point;
    reg  [10:0] fetch_point;

    wire        published = record_sync != fetched_gray;
    wire        transfer  = desc_valid && desc_ready;

    reg          head_valid;
    reg  [255:0] head_desc;
    reg  [9:0]   head_addr;
    reg  [9:0]   head_next;
    reg  [10:0]  head_size;

    assign desc_valid   = head_valid && !rst;
    assign desc_pending = published && !head_valid && !rst;
    assign desc         = head_desc;
    assign desc_addr    = head_addr;
    assign desc_next    = head_next;

    // descriptor fetch, D3 first
    reg         fetching;
    reg  [2:0]  issued;
    reg         capture;
    reg  [1:0]  capture_index;
    reg  [3:0]  fetch_verdict;
    reg  [10:0] fetch_length;

    wire        issue = !rst && settle == 4'd0 && !rd_en &&
                        (fetching ? issued != 3'd4 : published && !head_valid);
    wire        fetch_done = capture && capture_index == 2'd3;

    wire        fetch_keep  = fetch_verdict == 4'd0 || fetch_verdict == 4'd1;
    wire [10:0] fetch_words = {3'd0, fetch_length[10:3]} + {10'd0, fetch_length[2:0] != 3'd0};
    wire [10:0] record_size = 11'd4 + (fetch_keep ? fetch_words : 11'd0);

    // fields other than D3 apply only to TCP_OK
    wire [1:0]  capture_word = capture_index + 2'd3;
    wire [63:0] capture_data = (capture_index == 2'd0 || fetch_verdict == 4'd0) ? mem_rd_data : 64'd0;

    assign mem_rd_en   = rd_en | issue;
    assign mem_rd_addr = rd_en ? rd_addr : fetch_point[9:0] + {8'd0, issued[1:0] + 2'd3};

    always @(posedge clk) begin
        if (capture && capture_index == 2'd0) begin
            fetch_verdict <= mem_rd_data[47:44];
            fetch_length  <= mem_rd_data[39:29];
        end

        if (capture)
            head_desc[64*capture_word +: 64] <= capture_data;

        if (capture && capture_index == 2'd1) begin
            head_size <= record_size;
            head_addr <= fetch_point[9:0] + 10'd4;
            head_next <= fetch_point[9:0] + record_size[9:0];
        end
    end

    // A core reset drops the descriptor and fetches again from the oldest
    // record not taken.
    always @(posedge clk) begin
        if (restart) begin
            taken        <= 10'd0;
            fetched      <= 10'd0;
            fetched_gray <= 10'd0;
            read_point   <= 11'd0;
            fetch_point  <= 11'd0;
        end else if (rst) begin
            fetched      <= taken;
            fetched_gray <= taken ^ (taken >> 1);
            fetch_point  <= read_point;
        end else begin
            if (transfer) begin
                taken      <= taken + 10'd1;
                read_point <= read_point + head_size;
            end
            if (fetch_done) begin
                fetched      <= fetched + 10'd1;
                fetched_gray <= (fetched + 10'd1) ^ ((fetched + 10'd1) >> 1);
                fetch_point  <= fetch_point + head_size;
            end
        end
    end

    always @(posedge clk) begin
        if (rst || restart) begin
            fetching   <= 1'b0;
            issued     <= 3'd0;
            capture    <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            capture       <= issue;
            capture_index <= issued[1:0];
            if (issue) begin
                fetching <= 1'b1;
                issued   <= issued + 3'd1;
            end
            if (fetch_done) begin
                fetching <= 1'b0;
                issued   <= 3'd0;
            end

            if (fetch_done)
                head_valid <= 1'b1;
            else if (transfer)
                head_valid <= 1'b0;
        end
    end

    // release, one word per clock toward the target
    reg  [10:0] release_target;
    reg  [10:0] release_step;
    wire [10:0] release_base = transfer ? read_point + head_size : read_point;
    wire [9:0]  release_back = release_base[9:0] - release_ptr;

    always @(posedge clk) begin
        if (restart) begin
            release_target <= 11'd0;
            release_step   <= 11'd0;
            release_gray   <= 11'd0;
        end else begin
            if (release_valid && !rst)
                release_target <= release_base - {1'b0, release_back};
            if (release_step != release_target)
                release_step <= release_step + 11'd1;
            release_gray <= release_step ^ (release_step >> 1);
        end
    end

endmodule
`default_nettype wire
