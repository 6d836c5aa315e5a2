`default_nettype none

// One second-level reset copy with six levels of logic ahead of it and six
// behind it, for reading how nextpnr times the copy's asynchronous set
module reset_copy_probe #(
    parameter FRONT = 1
) (
    input  wire        clk,
    input  wire [23:0] request,
    input  wire [23:0] data,
    output reg         result
);

    reg [23:0] first;
    always @(posedge clk)
        first <= request;

    // logic ahead of the copy
    wire [6:0] into;
    assign into[0] = first[0];
    genvar i;
    generate
        for (i = 1; i < 7; i = i + 1) begin : before
            assign into[i] = (into[i-1] & first[3*i]) ^ (first[3*i+1] | first[3*i+2]);
        end
    endgenerate

    wire copy;
    reset_fanout #(
        .COPIES(1)
    ) second (
        .clk(clk),
        .rst(FRONT ? into[6] : first[23]),
        .rst_copy(copy)
    );

    // logic behind the copy
    wire [6:0] out;
    assign out[0] = copy;
    generate
        for (i = 1; i < 7; i = i + 1) begin : after
            assign out[i] = (out[i-1] & data[3*i]) ^ (data[3*i+1] | data[3*i+2]);
        end
    endgenerate

    always @(posedge clk)
        result <= out[6];

endmodule

`default_nettype wire
