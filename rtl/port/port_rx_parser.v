`default_nettype none
// Byte-serial header parser: Ethernet, one optional 802.1Q tag, IPv4 and TCP.
// Both checksums are summed as plain binary into wide accumulators and folded
// once the frame has ended. Every flag that selects a byte for a sum is a
// register set while the byte before is taken, to keep the adders shallow.
module port_rx_parser (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire        byte_valid,
    input  wire [7:0]  byte_data,
    input  wire        byte_zero,

    output reg         vlan_tagged,
    output reg  [11:0] vlan_id,
    output reg         ipv4,
    output reg         ip_header_bad,
    output reg         ip_header_done,
    output reg  [5:0]  ip_header_length,
    output reg  [15:0] total_length,
    output reg         fragment,
    output reg         protocol_tcp,
    output reg  [3:0]  data_offset,
    output reg         tcp_header_done,
    output reg  [20:0] ip_sum,
    output reg  [25:0] tcp_sum,

    output wire [63:0] field_word0,
    output wire [63:0] field_word1,
    output wire [63:0] field_word2,
    output reg  [2:0]  fields_ready
);

    localparam [15:0] TYPE_VLAN = 16'h8100,
                      TYPE_IPV4 = 16'h0800;

    // extracted fields
    reg [31:0] source_ip;
    reg [31:0] destination_ip;
    reg [15:0] source_port;
    reg [15:0] destination_port;
    reg [31:0] sequence_number;
    reg [31:0] acknowledgement;
    reg [15:0] window;
    reg [7:0]  flags;
    reg [7:0]  payload_offset;

    assign field_word0 = {source_ip, destination_ip};
    assign field_word1 = {source_port, destination_port, sequence_number};
    assign field_word2 = {acknowledgement, window, flags, payload_offset};

    // position state
    reg        in_eth;
    reg [4:0]  eth_index;
    reg        type_high_vlan;
    reg        type_high_ipv4;
    reg        in_ip;
    reg [10:0] ip_index;
    reg        in_header;
    reg [5:0]  header_last;
    reg [7:0]  header_end;
    reg        in_tcp;
    reg [4:0]  tcp_index;
    reg [15:0] total_remaining;
    reg [7:0]  length_high;
    reg [16:0] pseudo_term;
    reg        odd;
    reg        tcp_take;
    reg        address_take;
    reg        pseudo_take;

    wire [15:0] byte_word  = odd ? {8'd0, byte_data} : {byte_data, 8'd0};
    wire [16:0] tcp_addend = (tcp_take | address_take) ? {1'b0, byte_word} :
                             pseudo_take ? pseudo_term : 17'd0;

    // Both EtherTypes end in 0x00, so the high byte is compared as it is taken
    // and the low byte is the MAC's registered zero flag.
    wire        type_vlan = type_high_vlan && byte_zero;
    wire        type_ipv4 = type_high_ipv4 && byte_zero;
    wire        ip_small    = (ip_index[10:5] == 6'd0);
    wire        header_ends = in_header && ip_index[10:6] == 5'd0 && ip_index[5:0] == header_last;
    wire        next_tcp    = in_tcp | header_ends;
    wire [15:0] new_total   = {length_high, byte_data};
    wire        next_in_total = (ip_small && ip_index[4:0] == 5'd3) ? (new_total > 16'd4) :
                                (total_remaining[15:1] != 15'd0);

    always @(posedge clk) begin
        fields_ready <= 3'd0;

        if (rst || start) begin
            vlan_tagged           <= 1'b0;
            vlan_id          <= 12'd0;
            ipv4             <= 1'b0;
            ip_header_bad    <= 1'b0;
            ip_header_done   <= 1'b0;
            ip_header_length <= 6'd0;
            total_length     <= 16'd0;
            fragment         <= 1'b0;
            protocol_tcp     <= 1'b0;
            data_offset      <= 4'd0;
            tcp_header_done  <= 1'b0;
            ip_sum           <= 21'd0;
            tcp_sum          <= 26'd0;
            in_eth           <= 1'b1;
            eth_index        <= 5'd0;
            in_ip            <= 1'b0;
            ip_index         <= 11'd0;
            in_header        <= 1'b0;
            header_last      <= 6'h3F;
            in_tcp           <= 1'b0;
            tcp_index        <= 5'd0;
            total_remaining  <= 16'd0;
            odd              <= 1'b0;
            tcp_take         <= 1'b0;
            address_take     <= 1'b0;
            pseudo_take      <= 1'b0;
        end else if (byte_valid) begin
            odd <= ~odd;

            // checksum sums
            if (in_header)
                ip_sum <= ip_sum + {5'd0, byte_word};
            tcp_sum <= tcp_sum + {9'd0, tcp_addend};

            // Ethernet header and tag
            if (in_eth) begin
                eth_index <= eth_index + 5'd1;
                case (eth_index)
                    5'd12, 5'd16: begin
                        type_high_vlan <= (byte_data == TYPE_VLAN[15:8]);
                        type_high_ipv4 <= (byte_data == TYPE_IPV4[15:8]);
                    end
                    5'd13:
                        if (type_vlan) begin
                            vlan_tagged <= 1'b1;
                        end else begin
                            in_eth <= 1'b0;
                            if (type_ipv4) begin
                                ipv4      <= 1'b1;
                                in_ip     <= 1'b1;
                                in_header <= 1'b1;
                            end
                        end
                    5'd14:
                        vlan_id[11:8] <= byte_data[3:0];
                    5'd15:
                        vlan_id[7:0] <= byte_data;
                    5'd17: begin
                        in_eth <= 1'b0;
                        if (type_ipv4) begin
                            ipv4      <= 1'b1;
                            in_ip     <= 1'b1;
                            in_header <= 1'b1;
                        end
                    end
                    default: ;
                endcase
            end

            // IPv4 header
            if (in_ip) begin
                if (ip_index != 11'h7FF)
                    ip_index <= ip_index + 11'd1;

                if (ip_small && in_header) begin
                    case (ip_index[4:0])
                        5'd0: begin
                            ip_header_bad    <= (byte_data[7:4] != 4'd4) || (byte_data[3:0] < 4'd5);
                            ip_header_length <= {byte_data[3:0], 2'b00};
                            header_last      <= {byte_data[3:0], 2'b00} - 6'd1;
                        end
                        5'd1:
                            header_end <= (vlan_tagged ? 8'd18 : 8'd14) + {2'b00, ip_header_length};
                        5'd2:
                            length_high <= byte_data;
                        5'd3:
                            total_length <= new_total;
                        5'd4:
                            pseudo_term <= {1'b0, total_length} - {11'd0, ip_header_length} + 17'd6;
                        5'd6:
                            fragment <= byte_data[5] | (byte_data[4:0] != 5'd0);
                        5'd7:
                            fragment <= fragment | !byte_zero;
                        5'd9:
                            protocol_tcp <= (byte_data == 8'd6);
                        5'd12, 5'd13, 5'd14, 5'd15:
                            source_ip <= {source_ip[23:0], byte_data};
                        5'd16, 5'd17, 5'd18:
                            destination_ip <= {destination_ip[23:0], byte_data};
                        5'd19: begin
                            destination_ip  <= {destination_ip[23:0], byte_data};
                            fields_ready[0] <= 1'b1;
                        end
                        default: ;
                    endcase
                end

                if (header_ends) begin
                    in_header      <= 1'b0;
                    ip_header_done <= 1'b1;
                    in_tcp         <= 1'b1;
                end

                // bytes of the total length still to come
                if (ip_small && ip_index[4:0] == 5'd3)
                    total_remaining <= new_total - 16'd4;
                else if (total_remaining != 16'd0)
                    total_remaining <= total_remaining - 16'd1;

                tcp_take     <= next_tcp & next_in_total;
                address_take <= ip_small && ip_index[4:0] >= 5'd11 && ip_index[4:0] <= 5'd18;
                pseudo_take  <= ip_small && ip_index[4:0] == 5'd4;
            end

            // TCP header
            if (in_tcp) begin
                if (tcp_index != 5'd16)
                    tcp_index <= tcp_index + 5'd1;
                case (tcp_index)
                    5'd0, 5'd1:
                        source_port <= {source_port[7:0], byte_data};
                    5'd2, 5'd3:
                        destination_port <= {destination_port[7:0], byte_data};
                    5'd4, 5'd5, 5'd6:
                        sequence_number <= {sequence_number[23:0], byte_data};
                    5'd7: begin
                        sequence_number <= {sequence_number[23:0], byte_data};
                        fields_ready[1] <= 1'b1;
                    end
                    5'd8, 5'd9, 5'd10, 5'd11:
                        acknowledgement <= {acknowledgement[23:0], byte_data};
                    5'd12:
                        data_offset <= byte_data[7:4];
                    5'd13: begin
                        flags          <= byte_data;
                        payload_offset <= header_end + {2'b00, data_offset, 2'b00};
                    end
                    5'd14:
                        window[15:8] <= byte_data;
                    5'd15: begin
                        window[7:0]     <= byte_data;
                        tcp_header_done <= 1'b1;
                        fields_ready[2] <= 1'b1;
                    end
                    default: ;
                endcase
            end
        end
    end

endmodule
`default_nettype wire
