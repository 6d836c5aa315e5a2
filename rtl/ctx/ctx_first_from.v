`default_nettype none

// First set bit at or after a start index, wrapping round, 64 when none. The
// masks of the start and of the skipped bits are registered, so both take
// effect a clock late, and a skipped bit is left out of the next pick only.
module ctx_first_from (
    input  wire        clk,
    input  wire [63:0] vector,
    input  wire [5:0]  start,
    input  wire [63:0] skip,
    output wire [6:0]  index
);

    reg  [63:0] mask;
    reg  [63:0] keep;
    always @(posedge clk) begin
        mask <= ({64{1'b1}} << start) & ~skip;
        keep <= ~skip;
    end

    wire [6:0] upper;
    wire [6:0] lower;

    ctx_first upper_pick (.vector(vector & mask), .index(upper));
    ctx_first lower_pick (.vector(vector & keep), .index(lower));

    assign index = upper[6] ? lower : upper;

endmodule

`default_nettype wire
