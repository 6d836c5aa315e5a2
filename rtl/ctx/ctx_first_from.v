`default_nettype none

// First set bit at or after a start index, wrapping round, 64 when none. The
// mask of the start is registered, so a new start takes effect a clock late,
// which only changes which of the set bits is taken first.
module ctx_first_from (
    input  wire        clk,
    input  wire [63:0] vector,
    input  wire [5:0]  start,
    output wire [6:0]  index
);

    reg  [63:0] mask;
    always @(posedge clk)
        mask <= {64{1'b1}} << start;

    wire [6:0] upper;
    wire [6:0] lower;

    ctx_first upper_pick (.vector(vector & mask), .index(upper));
    ctx_first lower_pick (.vector(vector), .index(lower));

    assign index = upper[6] ? lower : upper;

endmodule

`default_nettype wire
