`default_nettype none

// Credits of the eight host queues. The host reports its cumulative count of
// freed buffers, so each CREDIT_COUNT message adds the difference to the
// last count seen, and an older or repeated count adds nothing. A frame
// dropped for lack of credit asks for a CREDIT_POLL, at most one per queue
// per poll interval. A cold link-up sets every queue back to the host's
// announced buffers and count. The credits themselves are cleared only by
// rst_credits (the lock-loss reset), because a core reset by register keeps
// the link up and the host's counts run on.
module queue_credits (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_credits,

    output wire [7:0]   credit_ok,

    input  wire         take_valid,
    input  wire [2:0]   take_queue,
    input  wire         drop_valid,
    input  wire [2:0]   drop_queue,

    input  wire         dn_credit_valid,
    output wire         dn_credit_ready,
    /* verilator lint_off UNUSEDSIGNAL */ input  wire [63:0]  dn_credit_data, /* verilator lint_on UNUSEDSIGNAL */ // type, queue and count only
    input  wire         dn_credit_last,

    input  wire         rebase_valid,
    input  wire [2:0]   rebase_queue,
    input  wire [31:0]  rebase_given,
    input  wire [31:0]  rebase_freed,

    input  wire [15:0]  poll_interval,
    input  wire [3:0]   link_epoch,

    output reg          poll_valid,
    input  wire         poll_ready,
    output reg  [63:0]  poll_data,
    output wire         poll_last,

    input  wire [2:0]   table_queue,
    output reg  [63:0]  table_data
);

    localparam [3:0] TYPE_CREDIT_COUNT = 4'd3;
    localparam [3:0] TYPE_CREDIT_POLL  = 4'd7;

    reg [31:0] available [0:7];
    reg [31:0] freed [0:7];

    // Message intake: the header is the first beat, anything after it is skipped
    reg        in_body;
    reg        count_valid;
    reg [2:0]  count_queue;
    reg [31:0] count_value;
    reg        apply_valid;
    reg [2:0]  apply_queue;
    reg [31:0] apply_delta;
    reg [31:0] apply_value;

    wire header = dn_credit_valid && !in_body;
    assign dn_credit_ready = !rst && (in_body || (!count_valid && !apply_valid));

    wire [31:0] delta = count_value - freed[count_queue];

    always @(posedge clk) begin
        if (rst) begin
            in_body     <= 1'b0;
            count_valid <= 1'b0;
            apply_valid <= 1'b0;
        end else begin
            if (dn_credit_valid && dn_credit_ready)
                in_body <= !dn_credit_last;

            count_valid <= 1'b0;
            if (header && dn_credit_ready && dn_credit_data[63:60] == TYPE_CREDIT_COUNT) begin
                count_valid <= 1'b1;
                count_queue <= dn_credit_data[47:45];
                count_value <= dn_credit_data[31:0];
            end

            // A count that is not ahead of the last one, modulo 2^32, is stale
            apply_valid <= count_valid && !delta[31];
            apply_queue <= count_queue;
            apply_delta <= delta;
            apply_value <= count_value;

            if (rebase_valid) begin
                count_valid <= 1'b0;
                apply_valid <= 1'b0;
            end
        end
    end

    // Credit arithmetic
    // credit_ok is registered from the next count rather than decoded from
    // the count, so the ready flag leaves this unit straight from a flip-flop.
    // It equals the decode of available in every cycle, because both are
    // loaded under the same conditions.
    wire [7:0] rebase_hit = rebase_valid ? (8'd1 << rebase_queue) : 8'd0;
    wire [7:0] apply_hit  = apply_valid  ? (8'd1 << apply_queue)  : 8'd0;
    wire [7:0] take_hit   = take_valid   ? (8'd1 << take_queue)   : 8'd0;
    reg  [31:0] available_next [0:7];
    reg  [7:0]  credit_ok_r;
    integer q;

    always @(*) begin
        for (q = 0; q < 8; q = q + 1)
            if (rebase_hit[q])
                available_next[q] = rebase_given;
            else
                available_next[q] = available[q]
                                    + (apply_hit[q] ? apply_delta : 32'd0)
                                    - {31'd0, take_hit[q]};
    end

    always @(posedge clk) begin
        if (rst_credits) begin
            for (q = 0; q < 8; q = q + 1) begin
                available[q]   <= 32'd0;
                freed[q]       <= 32'd0;
                credit_ok_r[q] <= 1'b0;
            end
        end else if (!rst) begin
            for (q = 0; q < 8; q = q + 1) begin
                available[q]   <= available_next[q];
                credit_ok_r[q] <= !available_next[q][31] && (available_next[q] != 32'd0);
                if (rebase_hit[q])
                    freed[q] <= rebase_freed;
                else if (apply_hit[q])
                    freed[q] <= apply_value;
            end
        end
    end

    assign credit_ok = credit_ok_r;

`ifndef SYNTHESIS
    // take_without_credit: a take finds a credit, a return applied in the
    // same clock included, so no count goes below zero. The unit testbench
    // sets allow_overdraw to test the arithmetic below zero.
    reg allow_overdraw = 1'b0;
    always @(posedge clk)
        if (!rst_credits && !rst && !allow_overdraw && take_valid && !rebase_hit[take_queue] &&
            available_next[take_queue][31]) begin
            $display("FAIL %m: take on queue %0d without a credit", take_queue);
            $stop;
        end
`endif

    always @(posedge clk) begin
        table_data <= {available[table_queue], freed[table_queue]};
    end

    // Credit polls
    reg [15:0] poll_timer [0:7];
    reg [7:0]  poll_pending;
    reg [2:0]  poll_pick;

    always @(*) begin
        poll_pick = 3'd0;
        for (q = 7; q >= 0; q = q - 1)
            if (poll_pending[q])
                poll_pick = q[2:0];
    end

    assign poll_last = 1'b1;

    always @(posedge clk) begin
        if (rst) begin
            poll_pending <= 8'd0;
            poll_valid   <= 1'b0;
            for (q = 0; q < 8; q = q + 1)
                poll_timer[q] <= 16'd0;
        end else begin
            for (q = 0; q < 8; q = q + 1)
                if (poll_timer[q] != 16'd0)
                    poll_timer[q] <= poll_timer[q] - 16'd1;

            if (drop_valid && poll_timer[drop_queue] == 16'd0 && !poll_pending[drop_queue]) begin
                poll_pending[drop_queue] <= 1'b1;
                poll_timer[drop_queue]   <= poll_interval;
            end

            if (poll_valid && poll_ready)
                poll_valid <= 1'b0;
            if ((!poll_valid || poll_ready) && poll_pending != 8'd0) begin
                poll_valid <= 1'b1;
                poll_data  <= {TYPE_CREDIT_POLL, 8'd0, link_epoch, poll_pick, 45'd0};
                poll_pending[poll_pick] <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
