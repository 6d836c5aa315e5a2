`default_nettype none

// Lowest set bit of 64 as a tree of 4-bit priority steps, 64 when none
module ctx_first (
    input  wire [63:0] vector,
    output reg  [6:0]  index
);

    function [1:0] first_of_four;
        input [2:0] bits;   // the top bit decides nothing
        begin
            first_of_four = bits[0] ? 2'd0 : bits[1] ? 2'd1 : bits[2] ? 2'd2 : 2'd3;
        end
    endfunction

    reg   [15:0] any4;
    reg   [31:0] index4;
    reg   [3:0]  any16;
    reg   [15:0] index16;
    reg   [1:0]  pick;
    integer k;

    always @(*) begin
        for (k = 0; k < 16; k = k + 1) begin
            any4[k]          = |vector[4*k +: 4];
            index4[2*k +: 2] = first_of_four(vector[4*k +: 3]);
        end
        for (k = 0; k < 4; k = k + 1) begin
            any16[k]          = |any4[4*k +: 4];
            pick              = first_of_four(any4[4*k +: 3]);
            index16[4*k +: 4] = {pick, index4[8*k + 2*pick +: 2]};
        end
        pick  = first_of_four(any16[2:0]);
        index = (|any16) ? {1'b0, pick, index16[4*pick +: 4]} : 7'd64;
    end

endmodule

`default_nettype wire
