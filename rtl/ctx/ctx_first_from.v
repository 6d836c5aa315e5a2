`default_nettype none

// First set bit at or after a start index, wrapping round, 64 when none
module ctx_first_from (
    input  wire [63:0] vector,
    input  wire [5:0]  start,
    output wire [6:0]  index
);

    wire [6:0] upper;
    wire [6:0] lower;

    ctx_first upper_pick (.vector(vector & ({64{1'b1}} << start)), .index(upper));
    ctx_first lower_pick (.vector(vector), .index(lower));

    assign index = upper[6] ? lower : upper;

endmodule

`default_nettype wire
