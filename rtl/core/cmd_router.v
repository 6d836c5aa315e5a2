`default_nettype none

// Splits the host's COMMAND messages: inserts and removes become lookup
// requests through ingress_arb, flushes and context updates go whole to the
// context unit. Completions come back from the context unit and leave as
// CMD_RSP messages. At most four commands are outstanding, matching the
// host's pool, so a fifth waits in the link receiver. An unknown opcode is
// answered at once with status BAD_COMMAND.
module cmd_router (
    input  wire        clk,
    input  wire        rst,

    input  wire        dn_cmd_valid,
    output reg         dn_cmd_ready,
    input  wire [63:0] dn_cmd_data,
    input  wire        dn_cmd_last,

    output reg         cmd_valid,
    input  wire        cmd_ready,
    output reg  [3:0]  cmd_op,
    output reg  [15:0] cmd_conn_id,
    output reg  [7:0]  cmd_tag,
    output reg  [95:0] cmd_key,
    output reg  [11:0] cmd_vlan,

    output reg         ctx_cmd_valid,
    input  wire        ctx_cmd_ready,
    output reg  [63:0] ctx_cmd_data,
    output reg         ctx_cmd_last,

    input  wire        done_valid,
    output wire        done_ready,
    input  wire [3:0]  done_op,
    input  wire [3:0]  done_status,
    input  wire [7:0]  done_tag,
    input  wire [15:0] done_conn_id,

    output reg         rsp_valid,
    input  wire        rsp_ready,
    output reg  [63:0] rsp_data,
    output wire        rsp_last,

    output reg  [2:0]  outstanding
);

    localparam [3:0] TYPE_COMMAND = 4'd2;
    localparam [3:0] TYPE_CMD_RSP = 4'd4;

    localparam [3:0] OP_INSERT = 4'd1;
    localparam [3:0] OP_REMOVE = 4'd2;
    localparam [3:0] OP_FLUSH  = 4'd3;
    localparam [3:0] OP_UPDATE = 4'd4;

    localparam [3:0] STATUS_BAD_COMMAND = 4'd15;

    localparam [2:0] STATE_HEADER  = 3'd0;
    localparam [2:0] STATE_KEY_HI  = 3'd1;
    localparam [2:0] STATE_KEY_LO  = 3'd2;
    localparam [2:0] STATE_LOOKUP  = 3'd3;
    localparam [2:0] STATE_FORWARD = 3'd4;
    localparam [2:0] STATE_SKIP    = 3'd5;
    localparam [2:0] STATE_REFUSE  = 3'd6;

    reg [2:0]  state;
    reg [63:0] header;
    reg        header_last;
    reg        header_sent;
    reg        ended;

    wire [3:0] opcode = dn_cmd_data[47:44];
    wire       ctx_slot = !ctx_cmd_valid || ctx_cmd_ready;

    // A command of a newer link restart count waits until every command of
    // the older one is answered, so one count marks every response in flight.
    reg  [3:0] out_epoch;
    wire       epoch_clear = (outstanding == 3'd0) || (dn_cmd_data[51:48] == out_epoch);

    // Local refusals wait for the response slot behind completions
    reg        refuse_pending;
    reg [63:0] refuse_data;

    wire rsp_slot   = !rsp_valid || rsp_ready;
    wire take_done  = rsp_slot && done_valid;
    wire take_local = rsp_slot && !done_valid && refuse_pending;
    assign done_ready = rsp_slot;
    assign rsp_last   = 1'b1;

    wire issued   = (cmd_valid && cmd_ready) ||
                    (state == STATE_FORWARD && !header_sent && ctx_slot) ||
                    (state == STATE_REFUSE && !refuse_pending);
    wire answered = rsp_valid && rsp_ready;

    always @(*) begin
        case (state)
            STATE_HEADER:  dn_cmd_ready = (outstanding < 3'd4) && !cmd_valid && epoch_clear;
            STATE_KEY_HI,
            STATE_KEY_LO,
            STATE_SKIP:    dn_cmd_ready = 1'b1;
            STATE_FORWARD: dn_cmd_ready = header_sent && ctx_slot && !header_last;
            default:       dn_cmd_ready = 1'b0;
        endcase
        if (rst)
            dn_cmd_ready = 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            state          <= STATE_HEADER;
            cmd_valid      <= 1'b0;
            ctx_cmd_valid  <= 1'b0;
            rsp_valid      <= 1'b0;
            refuse_pending <= 1'b0;
            outstanding    <= 3'd0;
            header_sent    <= 1'b0;
        end else begin
            outstanding <= outstanding + {2'd0, issued} - {2'd0, answered};

            if (cmd_valid && cmd_ready)
                cmd_valid <= 1'b0;
            if (ctx_cmd_valid && ctx_cmd_ready)
                ctx_cmd_valid <= 1'b0;
            if (rsp_valid && rsp_ready)
                rsp_valid <= 1'b0;

            // Responses
            if (take_done) begin
                rsp_valid <= 1'b1;
                rsp_data  <= {TYPE_CMD_RSP, 8'd0, out_epoch, done_op, done_status, done_tag, done_conn_id, 16'd0};
            end else if (take_local) begin
                rsp_valid      <= 1'b1;
                rsp_data       <= refuse_data;
                refuse_pending <= 1'b0;
            end

            case (state)
            STATE_HEADER:
                if (dn_cmd_valid && dn_cmd_ready) begin
                    header      <= dn_cmd_data;
                    header_last <= dn_cmd_last;
                    out_epoch   <= dn_cmd_data[51:48];
                    header_sent <= 1'b0;
                    ended       <= dn_cmd_last;
                    cmd_op      <= opcode;
                    cmd_tag     <= dn_cmd_data[39:32];
                    cmd_conn_id <= dn_cmd_data[31:16];
                    cmd_key     <= 96'd0;
                    cmd_vlan    <= 12'd0;
                    if (dn_cmd_data[63:60] != TYPE_COMMAND) begin
                        if (!dn_cmd_last)
                            state <= STATE_SKIP;
                    end else if (opcode == OP_INSERT)
                        state <= dn_cmd_last ? STATE_REFUSE : STATE_KEY_HI;
                    else if (opcode == OP_REMOVE)
                        state <= STATE_LOOKUP;
                    else if (opcode == OP_FLUSH || opcode == OP_UPDATE)
                        state <= STATE_FORWARD;
                    else
                        state <= STATE_REFUSE;
                end

            STATE_KEY_HI:
                if (dn_cmd_valid) begin
                    cmd_key[95:32] <= dn_cmd_data;
                    ended <= dn_cmd_last;
                    state <= dn_cmd_last ? STATE_REFUSE : STATE_KEY_LO;
                end

            STATE_KEY_LO:
                if (dn_cmd_valid) begin
                    cmd_key[31:0] <= dn_cmd_data[63:32];
                    cmd_vlan      <= dn_cmd_data[11:0];
                    ended         <= dn_cmd_last;
                    state         <= STATE_LOOKUP;
                end

            STATE_LOOKUP:
                if (!cmd_valid) begin
                    cmd_valid <= 1'b1;
                    state     <= ended ? STATE_HEADER : STATE_SKIP;
                end

            STATE_FORWARD:
                if (ctx_slot) begin
                    if (!header_sent) begin
                        ctx_cmd_valid <= 1'b1;
                        ctx_cmd_data  <= header;
                        ctx_cmd_last  <= header_last;
                        header_sent   <= 1'b1;
                        if (header_last)
                            state <= STATE_HEADER;
                    end else if (dn_cmd_valid) begin
                        ctx_cmd_valid <= 1'b1;
                        ctx_cmd_data  <= dn_cmd_data;
                        ctx_cmd_last  <= dn_cmd_last;
                        if (dn_cmd_last)
                            state <= STATE_HEADER;
                    end
                end

            STATE_SKIP:
                if (dn_cmd_valid && dn_cmd_last)
                    state <= STATE_HEADER;

            default:
                // Refusal: answered here, the rest of the message skipped
                if (!refuse_pending) begin
                    refuse_pending <= 1'b1;
                    refuse_data    <= {TYPE_CMD_RSP, 8'd0, header[51:48], header[47:44], STATUS_BAD_COMMAND,
                                       header[39:32], header[31:16], 16'd0};
                    state <= ended ? STATE_HEADER : STATE_SKIP;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
