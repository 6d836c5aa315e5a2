`default_nettype none

// Simple dual-port RAM with a registered read, for block or distributed RAM.
// DISJOINT 1 promises that one address is never read and written at the same
// edge, so synthesis leaves out the logic that models such a collision.
// BLOCK 1 (with DISJOINT) puts even a shallow RAM in block RAM.
module ctx_ram #(
    parameter WIDTH    = 64,
    parameter ADDR     = 9,
    parameter DISJOINT = 0,
    parameter BLOCK    = 0
) (
    input  wire             clk,

    input  wire             wr_en,
    input  wire [ADDR-1:0]  wr_addr,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_en,
    input  wire [ADDR-1:0]  rd_addr,
    output reg  [WIDTH-1:0] rd_data
);

    generate
        if (DISJOINT && BLOCK) begin : disjoint_block
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] mem [0:(1<<ADDR)-1];

            always @(posedge clk)
                if (wr_en)
                    mem[wr_addr] <= wr_data;

            always @(posedge clk)
                if (rd_en)
                    rd_data <= mem[rd_addr];
        end else if (DISJOINT) begin : disjoint
            (* no_rw_check *)
            reg [WIDTH-1:0] mem [0:(1<<ADDR)-1];

            always @(posedge clk)
                if (wr_en)
                    mem[wr_addr] <= wr_data;

            always @(posedge clk)
                if (rd_en)
                    rd_data <= mem[rd_addr];
        end else begin : checked
            reg [WIDTH-1:0] mem [0:(1<<ADDR)-1];

            always @(posedge clk)
                if (wr_en)
                    mem[wr_addr] <= wr_data;

            always @(posedge clk)
                if (rd_en)
                    rd_data <= mem[rd_addr];
        end
    endgenerate

endmodule

`default_nettype wire
