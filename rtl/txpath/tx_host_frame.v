`default_nettype none
// Host transmit frames from the TX_FRAME stream. The header beat picks the
// port, and the frame's beats pass straight to that port. For a tracked
// connection the Ethernet, IPv4 and TCP headers are picked out of the passing
// beats, and the frame's last beat is held until ctx_unit has taken the
// snd_nxt raise. The port only publishes a frame at its last beat, so nothing
// of it can reach the wire before the raise.
module tx_host_frame (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire        in_last,

    input  wire [3:0]  start_open,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_last,
    output reg  [10:0] out_bytes,
    output reg  [1:0]  out_port,
    output wire [3:0]  port_active,
    output wire [3:0]  port_starting,

    output reg         raise_valid,
    input  wire        raise_ready,
    output reg  [15:0] raise_conn_id,
    output reg  [31:0] raise_snd_nxt,

    output reg         stat_raise_skipped
);

    function [7:0] lane(input [63:0] beat, input [2:0] index);
        lane = beat[8*index +: 8];
    endfunction

    reg        body;
    reg  [3:0] beat_index;
    reg        beat_overflow;

    // raise steps: held, check in two steps, add, offer, done
    localparam [2:0] R_WAIT = 3'd0, R_CHECK = 3'd1, R_ADD = 3'd2, R_OFFER = 3'd3, R_DONE = 3'd4, R_SHAPE = 3'd5;
    reg  [2:0] raise_state;

    wire header_take = !body && in_valid && (in_last || start_open[in_data[47:46]]);
    wire last_open   = !in_last || raise_state == R_DONE;

    assign in_ready    = !rst && (body ? (out_ready && last_open) : (in_valid && (in_last || start_open[in_data[47:46]])));
    assign out_valid   = body && in_valid && last_open;
    assign out_data    = in_data;
    assign out_last    = in_last;
    assign port_active = {4{body}} & (4'b0001 << out_port);
    assign port_starting = {4{header_take && !in_last}} & (4'b0001 << in_data[47:46]);

    wire beat_take = body && in_valid && in_ready;
    wire peek      = body && in_valid && !beat_overflow;

    // fixed bytes of both layouts, with and without one 802.1Q tag
    reg [7:0] byte12, byte13, byte14, byte16, byte17, byte18, byte20, byte21, byte23, byte27;

    always @(posedge clk) begin
        if (peek && beat_index == 4'd1) begin
            byte12 <= lane(in_data, 3'd4);
            byte13 <= lane(in_data, 3'd5);
            byte14 <= lane(in_data, 3'd6);
        end
        if (peek && beat_index == 4'd2) begin
            byte16 <= lane(in_data, 3'd0);
            byte17 <= lane(in_data, 3'd1);
            byte18 <= lane(in_data, 3'd2);
            byte20 <= lane(in_data, 3'd4);
            byte21 <= lane(in_data, 3'd5);
            byte23 <= lane(in_data, 3'd7);
        end
        if (peek && beat_index == 4'd3)
            byte27 <= lane(in_data, 3'd3);
    end

    wire        vlan_tagged       = {byte12, byte13} == 16'h8100;
    wire [15:0] ethertype    = vlan_tagged ? {byte16, byte17} : {byte12, byte13};
    wire [7:0]  version_ihl  = vlan_tagged ? byte18 : byte14;
    wire [15:0] total_length = vlan_tagged ? {byte20, byte21} : {byte16, byte17};
    wire [7:0]  protocol     = vlan_tagged ? byte27 : byte23;
    wire [5:0]  ip_header    = {version_ihl[3:0], 2'b00};

    // TCP header offset, settled long before its first byte passes
    reg  [6:0] tcp_offset;

    always @(posedge clk)
        tcp_offset <= (vlan_tagged ? 7'd18 : 7'd14) + {1'b0, ip_header};

    wire [6:0] offset_seq0  = tcp_offset + 7'd4;
    wire [6:0] offset_seq1  = tcp_offset + 7'd5;
    wire [6:0] offset_seq2  = tcp_offset + 7'd6;
    wire [6:0] offset_seq3  = tcp_offset + 7'd7;
    wire [6:0] offset_data  = tcp_offset + 7'd12;
    wire [6:0] offset_flags = tcp_offset + 7'd13;

    reg [7:0] seq0, seq1, seq2, seq3;
    reg [3:0] data_offset;
    reg [1:0] syn_fin;

    always @(posedge clk) begin
        if (peek && beat_index == offset_seq0[6:3])  seq0        <= lane(in_data, offset_seq0[2:0]);
        if (peek && beat_index == offset_seq1[6:3])  seq1        <= lane(in_data, offset_seq1[2:0]);
        if (peek && beat_index == offset_seq2[6:3])  seq2        <= lane(in_data, offset_seq2[2:0]);
        if (peek && beat_index == offset_seq3[6:3])  seq3        <= lane(in_data, offset_seq3[2:0]);
        if (peek && beat_index == offset_data[6:3])  data_offset <= in_data[8*offset_data[2:0] + 4 +: 4];
        if (peek && beat_index == offset_flags[6:3]) syn_fin     <= in_data[8*offset_flags[2:0] +: 2];
    end

    // header checks and the raise value
    wire [5:0]  tcp_header = {data_offset, 2'b00};
    wire [11:0] headers    = {6'd0, ip_header} + {6'd0, tcp_header};
    wire        type_ok    = ethertype == 16'h0800 && version_ihl[7:4] == 4'd4 && version_ihl[3:0] >= 4'd5 &&
                             protocol == 8'd6 && data_offset >= 4'd5;

    reg        type_good;
    reg        length_good;
    reg [11:0] headers_held;
    reg [15:0] total_held;
    reg        shape_good;
    reg [15:0] payload;
    reg [31:0] segment_sequence;
    reg [1:0]  control;

    // The header fields load in every clock between frames, so their enable
    // is the body flag alone and not the port check of the header beat.
    always @(posedge clk)
        if (!body) begin
            raise_conn_id <= in_data[31:16];
            out_bytes     <= in_data[10:0];
            out_port      <= in_data[47:46];
            beat_index    <= 4'd0;
            beat_overflow <= 1'b0;
        end else if (beat_take) begin
            if (beat_index == 4'd15)
                beat_overflow <= 1'b1;
            beat_index <= beat_index + 4'd1;
        end

    always @(posedge clk) begin
        stat_raise_skipped <= 1'b0;

        if (rst) begin
            body          <= 1'b0;
            raise_state   <= R_WAIT;
            raise_valid   <= 1'b0;
        end else begin
            if (header_take && !in_last) begin
                body        <= 1'b1;
                raise_state <= in_data[45] ? R_WAIT : R_DONE;
            end

            if (beat_take && in_last)
                body <= 1'b0;

            // the last beat waits here, its bytes already picked out
            case (raise_state)
                R_WAIT:
                    if (body && in_valid && in_last)
                        raise_state <= R_CHECK;
                R_CHECK: begin
                    type_good        <= type_ok;
                    length_good      <= {9'd0, tcp_offset} + 16'd20 <= {5'd0, out_bytes};
                    headers_held     <= headers;
                    total_held       <= total_length;
                    segment_sequence <= {seq0, seq1, seq2, seq3};
                    control          <= syn_fin;
                    raise_state      <= R_SHAPE;
                end
                R_SHAPE: begin
                    shape_good  <= type_good && length_good && {4'd0, headers_held} <= total_held;
                    payload     <= total_held - {4'd0, headers_held};
                    raise_state <= R_ADD;
                end
                R_ADD: begin
                    raise_snd_nxt <= segment_sequence + {16'd0, payload} + {31'd0, control[1]} + {31'd0, control[0]};
                    if (shape_good) begin
                        raise_valid <= 1'b1;
                        raise_state <= R_OFFER;
                    end else begin
                        stat_raise_skipped <= 1'b1;
                        raise_state        <= R_DONE;
                    end
                end
                R_OFFER:
                    if (raise_ready) begin
                        raise_valid <= 1'b0;
                        raise_state <= R_DONE;
                    end
                default: ;
            endcase
        end
    end

endmodule
`default_nettype wire
