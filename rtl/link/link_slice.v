`default_nettype none

// Two-entry register slice on a valid/ready stream. Both the output and the
// ready are flip-flops, so no path runs through it from either side, and a
// beat a clock still passes. A beat that arrives while the output is held
// waits in the spare register, and the ready falls the clock after.
module link_slice #(
    parameter WIDTH = 65
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire take     = in_valid && in_ready;
    wire out_free = !out_valid || out_ready;

    always @(posedge clk) begin
        if (out_free)
            out_data <= spare_valid ? spare_data : in_data;
        if (take && !out_free)
            spare_data <= in_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            in_ready    <= 1'b0;
        end else if (out_free) begin
            out_valid   <= spare_valid || take;
            spare_valid <= 1'b0;
            in_ready    <= 1'b1;
        end else if (take) begin
            spare_valid <= 1'b1;
            in_ready    <= 1'b0;
        end
    end

endmodule

`default_nettype wire
