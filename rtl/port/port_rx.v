`default_nettype none
// Port receive unit: MAC, header parser and the 8 KB frame FIFO of one port.
// Every frame the MAC sees becomes one record in the FIFO (four descriptor
// words, then the frame data for TCP_OK and EXCEPTION), or a count in
// overflow_count when not even a descriptor fits. The FIFO crosses from the
// rx clock to the core clock with a gray-coded count of published records.
module port_rx (
    input  wire         clk_rx,
    input  wire         rst_rx,
    input  wire [7:0]   rx_data,
    input  wire         rx_dv,
    input  wire         rx_er,

    input  wire         clk_core,
    input  wire         rst_core,
    input  wire [15:0]  core_time,
    output wire         desc_valid,
    output wire         desc_pending,
    input  wire         desc_ready,
    output wire [255:0] desc,
    output wire [9:0]   desc_addr,
    output wire [9:0]   desc_next,
    input  wire         rd_en,
    input  wire [9:0]   rd_addr,
    output wire [63:0]  rd_data,
    input  wire         release_valid,
    input  wire [9:0]   release_ptr,
    output wire [15:0]  overflow_count,
    output wire [31:0]  frames_count
);

    // Reset copies
    wire rst_mac;
    wire rst_parser;
    wire rst_writer;
    wire rst_reader;

    reset_fanout #(
        .COPIES(3)
    ) rx_reset_copies (
        .clk(clk_rx),
        .rst(rst_rx),
        .rst_copy({rst_writer, rst_parser, rst_mac})
    );

    reset_fanout #(
        .COPIES(1)
    ) core_reset_copy (
        .clk(clk_core),
        .rst(rst_core),
        .rst_copy(rst_reader)
    );

    // MAC
    wire        mac_start;
    wire        mac_byte_valid;
    wire [7:0]  mac_byte_data;
    wire        mac_byte_zero;
    wire        mac_end_valid;
    wire        mac_end_mac_error;
    wire        mac_end_crc_ok;
    wire [10:0] mac_end_length;
    wire        mac_end_too_long;
    wire        mac_line_active;

    port_rx_mac mac (
        .clk           (clk_rx),
        .rst           (rst_mac),
        .rx_data       (rx_data),
        .rx_dv         (rx_dv),
        .rx_er         (rx_er),
        .start         (mac_start),
        .byte_valid    (mac_byte_valid),
        .byte_data     (mac_byte_data),
        .byte_zero     (mac_byte_zero),
        .end_valid     (mac_end_valid),
        .end_mac_error (mac_end_mac_error),
        .end_crc_ok    (mac_end_crc_ok),
        .end_length    (mac_end_length),
        .end_too_long  (mac_end_too_long),
        .line_active   (mac_line_active)
    );

    // The MAC sits by the pins, the parser and writer by the FIFO RAM. Its
    // outputs and the parser's and writer's resets all pass through one
    // register here, so those two see the same inputs as without it, one
    // clock later, and the hop between the two places has a clock of its own.
    reg         start;
    reg         byte_valid;
    reg  [7:0]  byte_data;
    reg         byte_zero;
    reg         end_valid;
    reg         end_mac_error;
    reg         end_crc_ok;
    reg  [10:0] end_length;
    reg         end_too_long;
    reg         line_active;
    (* keep *) reg rst_parser_late;
    (* keep *) reg rst_writer_late;

    (* keep *)
    always @(posedge clk_rx) begin
        start           <= mac_start;
        byte_valid      <= mac_byte_valid;
        byte_data       <= mac_byte_data;
        byte_zero       <= mac_byte_zero;
        end_valid       <= mac_end_valid;
        end_mac_error   <= mac_end_mac_error;
        end_crc_ok      <= mac_end_crc_ok;
        end_length      <= mac_end_length;
        end_too_long    <= mac_end_too_long;
        line_active     <= mac_line_active;
        rst_parser_late <= rst_parser;
        rst_writer_late <= rst_writer;
    end

    // parser
    wire        vlan_tagged;
    wire [11:0] vlan_id;
    wire        ipv4;
    wire        ip_header_bad;
    wire        ip_header_done;
    wire [5:0]  ip_header_length;
    wire [15:0] total_length;
    wire        fragment;
    wire        protocol_tcp;
    wire [3:0]  data_offset;
    wire        tcp_header_done;
    wire [20:0] ip_sum;
    wire [25:0] tcp_sum;
    wire [63:0] field_word0;
    wire [63:0] field_word1;
    wire [63:0] field_word2;
    wire [2:0]  fields_ready;

    port_rx_parser parser (
        .clk              (clk_rx),
        .rst              (rst_parser_late),
        .start            (start),
        .byte_valid       (byte_valid),
        .byte_data        (byte_data),
        .byte_zero        (byte_zero),
        .vlan_tagged           (vlan_tagged),
        .vlan_id          (vlan_id),
        .ipv4             (ipv4),
        .ip_header_bad    (ip_header_bad),
        .ip_header_done   (ip_header_done),
        .ip_header_length (ip_header_length),
        .total_length     (total_length),
        .fragment         (fragment),
        .protocol_tcp     (protocol_tcp),
        .data_offset      (data_offset),
        .tcp_header_done  (tcp_header_done),
        .ip_sum           (ip_sum),
        .tcp_sum          (tcp_sum),
        .field_word0      (field_word0),
        .field_word1      (field_word1),
        .field_word2      (field_word2),
        .fields_ready     (fields_ready)
    );

    // FIFO write side
    wire        mem_wr_en;
    wire [9:0]  mem_wr_addr;
    wire [63:0] mem_wr_data;
    wire [9:0]  record_gray;
    wire [31:0] frames_gray;
    wire [15:0] overflow_gray;
    wire        restart_flag;
    wire [15:0] time_gray;
    wire [10:0] release_gray;

    port_rx_writer writer (
        .clk                (clk_rx),
        .rst                (rst_writer_late),
        .core_reset_async   (rst_reader),
        .time_gray_async    (time_gray),
        .release_gray_async (release_gray),
        .start              (start),
        .byte_valid         (byte_valid),
        .byte_data          (byte_data),
        .end_valid          (end_valid),
        .end_mac_error      (end_mac_error),
        .end_crc_ok         (end_crc_ok),
        .end_length         (end_length),
        .end_too_long       (end_too_long),
        .line_active        (line_active),
        .vlan_tagged             (vlan_tagged),
        .vlan_id            (vlan_id),
        .ipv4               (ipv4),
        .ip_header_bad      (ip_header_bad),
        .ip_header_done     (ip_header_done),
        .ip_header_length   (ip_header_length),
        .total_length       (total_length),
        .fragment           (fragment),
        .protocol_tcp       (protocol_tcp),
        .data_offset        (data_offset),
        .tcp_header_done    (tcp_header_done),
        .ip_sum             (ip_sum),
        .tcp_sum            (tcp_sum),
        .field_word0        (field_word0),
        .field_word1        (field_word1),
        .field_word2        (field_word2),
        .fields_ready       (fields_ready),
        .mem_wr_en          (mem_wr_en),
        .mem_wr_addr        (mem_wr_addr),
        .mem_wr_data        (mem_wr_data),
        .record_gray        (record_gray),
        .frames_gray        (frames_gray),
        .overflow_gray      (overflow_gray),
        .restart_flag       (restart_flag)
    );

    // frame RAM, 1,024 x 64
    wire        mem_rd_en;
    wire [9:0]  mem_rd_addr;

    port_ram #(.ADDR_WIDTH(10), .DATA_WIDTH(64)) frame_ram (
        .wr_clk  (clk_rx),
        .wr_en   (mem_wr_en),
        .wr_addr (mem_wr_addr),
        .wr_data (mem_wr_data),
        .rd_clk  (clk_core),
        .rd_en   (mem_rd_en),
        .rd_addr (mem_rd_addr),
        .rd_data (rd_data)
    );

    // FIFO read side
    port_rx_reader reader (
        .clk                 (clk_core),
        .rst                 (rst_reader),
        .restart_async       (restart_flag),
        .record_gray_async   (record_gray),
        .frames_gray_async   (frames_gray),
        .overflow_gray_async (overflow_gray),
        .core_time           (core_time),
        .time_gray           (time_gray),
        .release_gray        (release_gray),
        .mem_rd_en           (mem_rd_en),
        .mem_rd_addr         (mem_rd_addr),
        .mem_rd_data         (rd_data),
        .desc_valid          (desc_valid),
        .desc_pending        (desc_pending),
        .desc_ready          (desc_ready),
        .desc                (desc),
        .desc_addr           (desc_addr),
        .desc_next           (desc_next),
        .rd_en               (rd_en),
        .rd_addr             (rd_addr),
        .release_valid       (release_valid),
        .release_ptr         (release_ptr),
        .overflow_count      (overflow_count),
        .frames_count        (frames_count)
    );

endmodule
`default_nettype wire
