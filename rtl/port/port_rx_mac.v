`default_nettype none
// Receive MAC: preamble and SFD check, FCS check, FCS strip and length count.
// Frame bytes leave through a four-byte delay line, so the FCS never reaches
// the parser or the FIFO and the frame end is known when the FCS is complete.
// A frame is reported by a start pulse when rx_dv rises and by exactly one end
// pulse when it falls, whatever happened in between.
module port_rx_mac (
    input  wire        clk,
    input  wire        rst,

    input  wire [7:0]  rx_data,
    input  wire        rx_dv,
    input  wire        rx_er,

    output reg         start,
    output reg         byte_valid,
    output reg  [7:0]  byte_data,
    output reg         byte_zero,

    output reg         end_valid,
    output reg         end_mac_error,
    output reg         end_crc_ok,
    output reg  [10:0] end_length,
    output reg         end_too_long,

    output wire        line_active
);

    localparam [2:0] S_WAIT     = 3'd0,
                     S_IDLE     = 3'd1,
                     S_PREAMBLE = 3'd2,
                     S_DATA     = 3'd3,
                     S_BAD      = 3'd4;

    localparam [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

    // input registers
    reg [7:0] data_q;
    reg       dv_q;
    reg       er_q;

    always @(posedge clk) begin
        data_q <= rx_data;
        dv_q   <= rx_dv;
        er_q   <= rx_er;
    end

    assign line_active = dv_q;

    reg  [2:0]  state;
    reg         error;
    reg  [31:0] crc;
    reg  [31:0] delay;
    reg  [2:0]  fill;
    reg  [10:0] length;
    reg         too_long;

    wire [31:0] crc_next;

    port_crc32 crc_step (
        .crc_in  (crc),
        .data    (data_q),
        .crc_out (crc_next)
    );

    always @(posedge clk) begin
        start      <= 1'b0;
        byte_valid <= 1'b0;
        end_valid  <= 1'b0;

        if (rst) begin
            // a frame already running when reset ends is skipped whole
            state         <= S_WAIT;
            error         <= 1'b0;
            crc           <= 32'hFFFF_FFFF;
            delay         <= 32'd0;
            fill          <= 3'd0;
            length        <= 11'd0;
            too_long      <= 1'b0;
            byte_data     <= 8'd0;
            end_mac_error <= 1'b0;
            end_crc_ok    <= 1'b0;
            end_length    <= 11'd0;
            end_too_long  <= 1'b0;
        end else begin
            case (state)
                S_WAIT:
                    if (!dv_q)
                        state <= S_IDLE;

                S_IDLE:
                    if (dv_q) begin
                        start    <= 1'b1;
                        error    <= er_q;
                        crc      <= 32'hFFFF_FFFF;
                        fill     <= 3'd0;
                        length   <= 11'd0;
                        too_long <= 1'b0;
                        if (data_q == 8'hD5)
                            state <= S_DATA;
                        else if (data_q == 8'h55)
                            state <= S_PREAMBLE;
                        else
                            state <= S_BAD;
                    end

                S_PREAMBLE:
                    if (!dv_q) begin
                        end_valid     <= 1'b1;
                        end_mac_error <= 1'b1;
                        end_crc_ok    <= 1'b0;
                        end_length    <= 11'd0;
                        end_too_long  <= 1'b0;
                        state         <= S_IDLE;
                    end else begin
                        error <= error | er_q;
                        if (data_q == 8'hD5)
                            state <= S_DATA;
                        else if (data_q != 8'h55)
                            state <= S_BAD;
                    end

                S_DATA:
                    if (!dv_q) begin
                        end_valid     <= 1'b1;
                        end_mac_error <= error;
                        end_crc_ok    <= (crc == CRC_RESIDUE);
                        end_length    <= length;
                        end_too_long  <= too_long;
                        state         <= S_IDLE;
                    end else begin
                        error <= error | er_q;
                        crc   <= crc_next;
                        delay <= {delay[23:0], data_q};
                        if (fill == 3'd4) begin
                            byte_valid <= 1'b1;
                            byte_data  <= delay[31:24];
                            byte_zero  <= (delay[31:24] == 8'd0);
                            if (length == 11'h7FF)
                                too_long <= 1'b1;
                            else
                                length <= length + 11'd1;
                        end else begin
                            fill <= fill + 3'd1;
                        end
                    end

                default:
                    if (!dv_q) begin
                        end_valid     <= 1'b1;
                        end_mac_error <= 1'b1;
                        end_crc_ok    <= 1'b0;
                        end_length    <= 11'd0;
                        end_too_long  <= 1'b0;
                        state         <= S_IDLE;
                    end
            endcase
        end
    end

endmodule
`default_nettype wire
