`default_nettype none

// Merges the four port descriptor streams and the host command stream into
// the in-order lookup request stream. A port head becomes eligible once it is
// HOLDOFF cycles older than core_time, which covers the longest path from the
// stamp being taken to the record being known on the core side, and while no
// port shows desc_pending, a known record whose descriptor is still being
// fetched. So a frame that ended earlier on another port is never passed,
// however long the frame mover holds that port's read port. Among eligible
// heads the oldest stamp wins (16-bit wrapping compare), ties going to the
// lower port. Commands take every other slot when frames are waiting.
module ingress_arb #(
    parameter [15:0] HOLDOFF = 16'd24
) (
    input  wire          clk,
    input  wire          rst,

    output reg  [15:0]   core_time,

    input  wire [3:0]    desc_valid,
    input  wire [3:0]    desc_pending,
    output reg  [3:0]    desc_ready,
    input  wire [1023:0] desc,
    input  wire [39:0]   desc_addr,
    input  wire [39:0]   desc_next,

    input  wire          cmd_valid,
    output reg           cmd_ready,
    input  wire [3:0]    cmd_op,
    input  wire [15:0]   cmd_conn_id,
    input  wire [7:0]    cmd_tag,
    input  wire [95:0]   cmd_key,
    input  wire [11:0]   cmd_vlan,

    output reg           req_valid,
    input  wire          req_ready,
    output reg  [1:0]    req_kind,
    output reg  [95:0]   req_key,
    output reg  [11:0]   req_vlan,
    output reg  [287:0]  req_meta,
    output reg  [3:0]    req_cmd_op,
    output reg  [15:0]   req_cmd_conn_id,
    output reg  [7:0]    req_cmd_tag,

    output reg           drop_valid,
    output reg  [4:0]    drop_reason,
    output reg  [1:0]    drop_port
);

    localparam [1:0] KIND_LOOKUP  = 2'd0;
    localparam [1:0] KIND_PASS    = 2'd1;
    localparam [1:0] KIND_COMMAND = 2'd2;

    // Free-running stamp source for the ports
    always @(posedge clk) begin
        if (rst)
            core_time <= 16'd0;
        else
            core_time <= core_time + 16'd1;
    end

    // Ripeness and pairwise age, registered. A head consumed this cycle is
    // replaced by the next record, so its flags are cleared for one cycle.
    reg  [3:0]  ripe;
    reg  [15:0] older;
    reg  [3:0]  ripe_next;
    reg  [15:0] older_next;
    reg  [15:0] age;
    reg  [15:0] difference;
    integer p, q;

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            age = core_time - desc[256*p + 240 +: 16];
            ripe_next[p] = desc_valid[p] && !desc_ready[p] && (age >= HOLDOFF) && (desc_pending == 4'd0);
            for (q = 0; q < 4; q = q + 1) begin
                difference = desc[256*p + 240 +: 16] - desc[256*q + 240 +: 16];
                if (p == q)
                    older_next[4*p + q] = 1'b0;
                else if (difference == 16'd0)
                    older_next[4*p + q] = (p < q);
                else
                    older_next[4*p + q] = difference[15];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ripe  <= 4'd0;
            older <= 16'd0;
        end else begin
            ripe  <= ripe_next;
            older <= older_next;
        end
    end

    // Oldest ripe head
    reg [3:0] winner;
    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            winner[p] = ripe[p];
            for (q = 0; q < 4; q = q + 1)
                if (q != p && ripe[q] && !older[4*p + q])
                    winner[p] = 1'b0;
        end
    end

    reg  [1:0] pick;
    always @(*) begin
        casez (winner)
            4'b???1: pick = 2'd0;
            4'b??10: pick = 2'd1;
            4'b?100: pick = 2'd2;
            default: pick = 2'd3;
        endcase
    end

    // Slot choice
    reg  last_was_command;
    wire slot_free   = !req_valid;
    wire frame_ready = |winner;
    wire take_command = slot_free && cmd_valid && (!frame_ready || !last_was_command);
    wire take_frame   = slot_free && frame_ready && !take_command;

    always @(*) begin
        desc_ready = 4'd0;
        if (take_frame)
            desc_ready[pick] = 1'b1;
        cmd_ready = take_command;
    end

    // Picked record
    wire [255:0] pick_desc = desc[256*pick +: 256];
    wire [9:0]   pick_addr = desc_addr[10*pick +: 10];
    wire [9:0]   pick_next = desc_next[10*pick +: 10];
    wire [3:0]   pick_verdict = pick_desc[239:236];

    // Request register
    always @(posedge clk) begin
        if (rst) begin
            req_valid        <= 1'b0;
            last_was_command <= 1'b0;
            drop_valid       <= 1'b0;
        end else begin
            drop_valid <= 1'b0;
            if (req_valid && req_ready)
                req_valid <= 1'b0;
            if (take_command) begin
                req_valid        <= 1'b1;
                last_was_command <= 1'b1;
            end else if (take_frame) begin
                req_valid        <= 1'b1;
                last_was_command <= 1'b0;
                drop_valid       <= (pick_verdict >= 4'd2) && (pick_verdict <= 4'd9);
            end
        end
    end

    always @(posedge clk) begin
        if (take_command) begin
            req_kind        <= KIND_COMMAND;
            req_key         <= cmd_key;
            req_vlan        <= cmd_vlan;
            req_meta        <= 288'd0;
            req_cmd_op      <= cmd_op;
            req_cmd_conn_id <= cmd_conn_id;
            req_cmd_tag     <= cmd_tag;
        end else if (take_frame) begin
            req_kind        <= (pick_verdict == 4'd0) ? KIND_LOOKUP : KIND_PASS;
            req_key         <= {pick_desc[63:0], pick_desc[127:96]};
            req_vlan        <= pick_desc[208:197];
            req_meta        <= {10'd0, pick, pick_next, pick_addr, pick_desc};
            req_cmd_op      <= 4'd0;
            req_cmd_conn_id <= 16'd0;
            req_cmd_tag     <= 8'd0;
            // Port verdicts 2..9 map onto drop reasons 0..7
            drop_reason     <= {1'b0, pick_verdict} - 5'd2;
            drop_port       <= pick;
        end
    end

endmodule

`default_nettype wire
