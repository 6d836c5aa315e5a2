`default_nettype none
// Builds the 60-byte Ethernet/IPv4/TCP ACK from a held-ACK record, which
// arrives as four words. The two checksums take four clocks while the
// previous ACK is still being sent, then the frame is held in a register and
// sent as eight beats. While any port is in tx125 reset, a record in hand and
// a frame not yet begun are dropped and counted.
module tx_ack_builder (
    input  wire         clk,
    input  wire         rst,

    output wire         record_ready,
    input  wire         word_valid,
    input  wire [1:0]   word_index,
    input  wire [71:0]  word_data,
    input  wire [1:0]   word_port,
    input  wire         word_duplicate,
    input  wire         resetting,
    input  wire         withdraw,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [63:0]  out_data,
    output wire         out_last,
    output reg  [1:0]   out_port,
    output reg          out_duplicate,

    output wire [3:0]   port_busy,
    output reg  [3:0]   record_busy,
    output reg  [3:0]   emit_busy,
    output reg  [1:0]   stat_flushed
);

    function [15:0] swap16(input [15:0] value);
        swap16 = {value[7:0], value[15:8]};
    endfunction

    function [31:0] swap32(input [31:0] value);
        swap32 = {value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    function [47:0] swap48(input [47:0] value);
        swap48 = {value[7:0], value[15:8], value[23:16], value[31:24], value[39:32], value[47:40]};
    endfunction

    // record held during the checksum steps, loaded a word at a time
    reg  [287:0] record;
    reg  [1:0]   record_held_port;
    reg          record_held_duplicate;
    reg          receiving;
    reg          record_cut;
    reg  [4:0]   step;
    wire         summing = step != 5'd0;

    always @(posedge clk)
        if (word_valid)
            case (word_index)
                2'd0: record[71:0]    <= word_data;
                2'd1: record[143:72]  <= word_data;
                2'd2: record[215:144] <= word_data;
                default: record[287:216] <= word_data;
            endcase

    wire [47:0] remote_mac  = record[287:240];
    wire [47:0] local_mac   = record[239:192];
    wire [7:0]  tos         = record[191:184];
    wire [7:0]  ttl         = record[183:176];
    wire [31:0] local_ip    = record[175:144];
    wire [31:0] remote_ip   = record[143:112];
    wire [15:0] local_port  = record[111:96];
    wire [15:0] remote_port = record[95:80];
    wire [31:0] segment_sequence    = record[79:48];
    wire [31:0] acknowledge = record[47:16];
    wire [15:0] window      = record[15:0];

    // checksum steps
    reg [17:0] address_sum;
    reg [16:0] ip_misc;
    reg [17:0] tcp_ports_sequence;
    reg [17:0] tcp_ack_window;
    reg [18:0] ip_total;
    reg [19:0] tcp_total;
    reg [16:0] ip_fold;
    reg [16:0] tcp_fold;
    reg [15:0] ip_checksum;
    reg [15:0] tcp_checksum;

    always @(posedge clk) begin
        address_sum        <= {2'd0, local_ip[31:16]} + {2'd0, local_ip[15:0]}
                            + {2'd0, remote_ip[31:16]} + {2'd0, remote_ip[15:0]};
        ip_misc            <= 17'h0852E + {9'd0, tos} + {1'b0, ttl, 8'd0};
        tcp_ports_sequence <= {2'd0, local_port} + {2'd0, remote_port}
                            + {2'd0, segment_sequence[31:16]} + {2'd0, segment_sequence[15:0]};
        tcp_ack_window     <= {2'd0, acknowledge[31:16]} + {2'd0, acknowledge[15:0]}
                            + {2'd0, window} + 18'h0502A;

        ip_total  <= {1'b0, address_sum} + {2'd0, ip_misc};
        tcp_total <= {2'd0, address_sum} + {2'd0, tcp_ports_sequence} + {2'd0, tcp_ack_window};

        ip_fold  <= {1'b0, ip_total[15:0]} + {14'd0, ip_total[18:16]};
        tcp_fold <= {1'b0, tcp_total[15:0]} + {13'd0, tcp_total[19:16]};

        ip_checksum  <= ~(ip_fold[15:0] + {15'd0, ip_fold[16]});
        tcp_checksum <= ~(tcp_fold[15:0] + {15'd0, tcp_fold[16]});
    end

    // frame, byte n in bits [8n+7:8n]
    wire [479:0] frame = {
        48'd0,
        16'd0,
        swap16(tcp_checksum),
        swap16(window),
        8'h10, 8'h50,
        swap32(acknowledge),
        swap32(segment_sequence),
        swap16(remote_port),
        swap16(local_port),
        swap32(remote_ip),
        swap32(local_ip),
        swap16(ip_checksum),
        8'h06, ttl, 8'h00, 8'h40, 8'h00, 8'h00, 8'h28, 8'h00, tos, 8'h45,
        8'h00, 8'h08,
        swap48(local_mac),
        swap48(remote_mac)
    };

    // emitter, the frame held and its beats picked by index
    reg  [479:0] held_frame;
    reg  [2:0]   beat;
    reg          emitting;
    wire         summed = step == 5'd5;
    wire         load   = summed && (!emitting || (out_ready && beat == 3'd7));
    wire         cut    = record_cut || resetting;
    // The first beat is offered only while no port is in reset. It is
    // withdrawn when it still waits in tx_path's port register as a reset is
    // seen, and the rest of the frame is dropped with it.
    wire         unsent = emitting && resetting && (beat == 3'd0 || withdraw);

    assign record_ready = !rst && !summing && !receiving;
    assign out_valid    = emitting && !(beat == 3'd0 && resetting);
    assign out_data     = beat == 3'd7 ? {32'd0, held_frame[479:448]} : held_frame[64*beat +: 64];
    assign out_last     = beat == 3'd7;

    always @(posedge clk) begin
        stat_flushed <= 2'd0;

        if (rst) begin
            step      <= 5'd0;
            receiving <= 1'b0;
            emitting  <= 1'b0;
        end else begin
            if (word_valid && word_index == 2'd0) begin
                receiving             <= 1'b1;
                record_cut            <= resetting;
                record_held_port      <= word_port;
                record_held_duplicate <= word_duplicate;
            end else if (receiving || summing) begin
                record_cut <= cut;
            end
            if (word_valid && word_index == 2'd3) begin
                receiving <= 1'b0;
                step      <= 5'd1;
            end else if (summing && !summed) begin
                step <= step + 5'd1;
            end else if (summed && cut) begin
                step            <= 5'd0;
                stat_flushed[0] <= 1'b1;
            end else if (load) begin
                step <= 5'd0;
            end

            if (unsent) begin
                emitting        <= 1'b0;
                stat_flushed[1] <= 1'b1;
            end else if (emitting && out_ready) begin
                beat <= beat + 3'd1;
                if (beat == 3'd7)
                    emitting <= 1'b0;
            end
            if (load && !cut) begin
                held_frame    <= frame;
                beat          <= 3'd0;
                emitting      <= 1'b1;
                out_port      <= record_held_port;
                out_duplicate <= record_held_duplicate;
            end
        end
    end

    // the ports in use, kept as registers because a host frame's start waits on them

    always @(posedge clk) begin
        if (rst) begin
            record_busy <= 4'd0;
            emit_busy   <= 4'd0;
        end else begin
            if (word_valid && word_index == 2'd0)
                record_busy <= 4'b0001 << word_port;
            else if (summed && (cut || load))
                record_busy <= 4'd0;
            if (load && !cut)
                emit_busy <= 4'b0001 << record_held_port;
            else if (unsent || (emitting && out_ready && beat == 3'd7))
                emit_busy <= 4'd0;
        end
    end

    assign port_busy = record_busy | emit_busy;

endmodule
`default_nettype wire
