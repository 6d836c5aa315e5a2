`default_nettype none

// One-hot decode of a 6-bit entry index, through two 3-to-8 predecoders
module ctx_decode (
    input  wire        enable,
    input  wire [5:0]  index,
    output wire [63:0] onehot
);

    // the enable goes in after the shift, so an unknown index that is not
    // enabled decodes to nothing in simulation
    wire [7:0] high = (8'd1 << index[5:3]) & {8{enable}};
    wire [7:0] low  = 8'd1 << index[2:0];

    genvar k;
    generate
        for (k = 0; k < 64; k = k + 1) begin : bit_of
            assign onehot[k] = high[k / 8] && low[k % 8];
        end
    endgenerate

endmodule

`default_nettype wire
