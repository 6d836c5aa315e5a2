`default_nettype none

// Copies the lookup table (slot arrays then stash, as lookup_engine streams
// them on idle SRAM cycles) and then the credit table into SNAPSHOT
// messages. Each segment of up to 32 beats is gathered before its header is
// sent, so a slow table read never holds the class-L link mid-message. Two
// segment buffers alternate, so the next segment gathers while one is sent.
module table_snapshot (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [3:0]  start_epoch,
    output reg         done,

    output reg         snap_req,
    input  wire        snap_valid,
    output wire        snap_ready,
    input  wire [63:0] snap_data,
    input  wire        snap_last,

    output reg  [2:0]  table_queue,
    input  wire [63:0] table_data,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [63:0] out_data,
    output reg         out_last
);

    localparam [3:0] TYPE_SNAPSHOT = 4'd6;
    localparam [6:0] SOURCE_TABLE   = 7'd0;
    localparam [6:0] SOURCE_CREDITS = 7'd2;

    localparam [1:0] GATHER_IDLE    = 2'd0;
    localparam [1:0] GATHER_TABLE   = 2'd1;
    localparam [1:0] GATHER_CREDITS = 2'd2;

    localparam [1:0] SEND_WAIT   = 2'd0;
    localparam [1:0] SEND_HEADER = 2'd1;
    localparam [1:0] SEND_BODY   = 2'd2;

    // Two banks of 32 beats, each with its beat count, source and last flag
    reg [63:0] segment [0:63];
    reg [1:0]  bank_full;
    reg [5:0]  bank_count [0:1];
    reg [1:0]  bank_last;
    reg [1:0]  bank_credits;

    reg [1:0]  gather_state;
    reg        gather_bank;
    reg [5:0]  fill;
    reg        table_read;
    reg        table_returned;

    reg [1:0]  send_state;
    reg        send_bank;
    reg [5:0]  drain;
    reg [15:0] offset;
    reg [3:0]  run_epoch;

    wire gather_free = !bank_full[gather_bank];
    assign snap_ready = (gather_state == GATHER_TABLE) && gather_free;

    wire [63:0] drain_word = segment[{send_bank, drain[4:0]}];
    wire [5:0]  send_count = bank_count[send_bank];

    always @(posedge clk) begin
        if (snap_valid && snap_ready)
            segment[{gather_bank, fill[4:0]}] <= snap_data;
        if (table_returned)
            segment[{gather_bank, fill[4:0]}] <= table_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            gather_state   <= GATHER_IDLE;
            send_state     <= SEND_WAIT;
            bank_full      <= 2'b00;
            gather_bank    <= 1'b0;
            send_bank      <= 1'b0;
            done           <= 1'b0;
            snap_req       <= 1'b0;
            out_valid      <= 1'b0;
            table_read     <= 1'b0;
            table_returned <= 1'b0;
        end else begin
            table_returned <= table_read;
            done           <= 1'b0;
            snap_req       <= 1'b0;
            table_read     <= 1'b0;
            if (out_valid && out_ready)
                out_valid <= 1'b0;

            // Gather into the free bank
            case (gather_state)
            GATHER_IDLE:
                if (start) begin
                    snap_req     <= 1'b1;
                    fill         <= 6'd0;
                    gather_state <= GATHER_TABLE;
                end

            GATHER_TABLE:
                if (snap_valid && snap_ready) begin
                    fill <= fill + 6'd1;
                    if (snap_last || fill == 6'd31) begin
                        bank_full[gather_bank]    <= 1'b1;
                        bank_count[gather_bank]   <= fill + 6'd1;
                        bank_last[gather_bank]    <= snap_last;
                        bank_credits[gather_bank] <= 1'b0;
                        gather_bank               <= !gather_bank;
                        fill                      <= 6'd0;
                        if (snap_last)
                            gather_state <= GATHER_CREDITS;
                    end
                end

            // Credit table: one beat per queue, two clocks after its address
            default:
                if (gather_free) begin
                    if (table_returned)
                        fill <= fill + 6'd1;
                    if (fill == 6'd8) begin
                        bank_full[gather_bank]    <= 1'b1;
                        bank_count[gather_bank]   <= 6'd8;
                        bank_last[gather_bank]    <= 1'b1;
                        bank_credits[gather_bank] <= 1'b1;
                        gather_bank               <= !gather_bank;
                        gather_state              <= GATHER_IDLE;
                    end else if (!table_read && !table_returned) begin
                        table_queue <= fill[2:0];
                        table_read  <= 1'b1;
                    end
                end
            endcase

            // Send the full bank, header first
            case (send_state)
            SEND_WAIT:
                if (bank_full[send_bank])
                    send_state <= SEND_HEADER;

            SEND_HEADER:
                if (!out_valid || out_ready) begin
                    out_valid  <= 1'b1;
                    out_data   <= {TYPE_SNAPSHOT, 8'd0, run_epoch, bank_credits[send_bank] ? 16'd0 : offset,
                                   bank_last[send_bank],
                                   bank_credits[send_bank] ? SOURCE_CREDITS : SOURCE_TABLE, 24'd0};
                    out_last   <= 1'b0;
                    drain      <= 6'd0;
                    send_state <= SEND_BODY;
                end

            default:
                if (!out_valid || out_ready) begin
                    out_valid <= 1'b1;
                    out_data  <= drain_word;
                    out_last  <= (drain + 6'd1 == send_count);
                    drain     <= drain + 6'd1;
                    if (drain + 6'd1 == send_count) begin
                        bank_full[send_bank] <= 1'b0;
                        send_bank            <= !send_bank;
                        send_state           <= SEND_WAIT;
                        if (bank_credits[send_bank]) begin
                            offset <= 16'd0;
                            done   <= 1'b1;
                        end else
                            offset <= bank_last[send_bank] ? 16'd0 : offset + {10'd0, send_count};
                    end
                end
            endcase

            if (gather_state == GATHER_IDLE && start) begin
                offset    <= 16'd0;
                run_epoch <= start_epoch;
            end
        end
    end

endmodule

`default_nettype wire
