// Block RAM shapes of the design, for checking the DP16KD model against the RTL
`timescale 1ps/1ps
`default_nettype none

module ram_check (
    input  wire         clk,
    input  wire [8:0]   wr_en,
    input  wire [13:0]  wr_addr,
    input  wire [143:0] wr_data,
    input  wire [8:0]   rd_en,
    input  wire [13:0]  rd_addr,
    output wire [285:0] rd_data
);

    ctx_ram #(.WIDTH(72), .ADDR(11), .DISJOINT(1)) line (
        .clk(clk), .wr_en(wr_en[0]), .wr_addr(wr_addr[10:0]), .wr_data(wr_data[71:0]),
        .rd_en(rd_en[0]), .rd_addr(rd_addr[10:0]), .rd_data(rd_data[71:0]));

    ctx_ram #(.WIDTH(72), .ADDR(10)) wide (
        .clk(clk), .wr_en(wr_en[1]), .wr_addr(wr_addr[9:0]), .wr_data(wr_data[143:72]),
        .rd_en(rd_en[1]), .rd_addr(rd_addr[9:0]), .rd_data(rd_data[143:72]));

    ctx_ram #(.WIDTH(36), .ADDR(9)) word (
        .clk(clk), .wr_en(wr_en[2]), .wr_addr(wr_addr[8:0]), .wr_data(wr_data[35:0]),
        .rd_en(rd_en[2]), .rd_addr(rd_addr[8:0]), .rd_data(rd_data[179:144]));

    ctx_ram #(.WIDTH(18), .ADDR(10)) half (
        .clk(clk), .wr_en(wr_en[3]), .wr_addr(wr_addr[9:0]), .wr_data(wr_data[17:0]),
        .rd_en(rd_en[3]), .rd_addr(rd_addr[9:0]), .rd_data(rd_data[197:180]));

    ctx_ram #(.WIDTH(9), .ADDR(11)) byte_wide (
        .clk(clk), .wr_en(wr_en[4]), .wr_addr(wr_addr[10:0]), .wr_data(wr_data[8:0]),
        .rd_en(rd_en[4]), .rd_addr(rd_addr[10:0]), .rd_data(rd_data[206:198]));

    ctx_ram #(.WIDTH(4), .ADDR(12)) nibble (
        .clk(clk), .wr_en(wr_en[5]), .wr_addr(wr_addr[11:0]), .wr_data(wr_data[3:0]),
        .rd_en(rd_en[5]), .rd_addr(rd_addr[11:0]), .rd_data(rd_data[210:207]));

    ctx_ram #(.WIDTH(2), .ADDR(13)) pair (
        .clk(clk), .wr_en(wr_en[6]), .wr_addr(wr_addr[12:0]), .wr_data(wr_data[1:0]),
        .rd_en(rd_en[6]), .rd_addr(rd_addr[12:0]), .rd_data(rd_data[212:211]));

    ctx_ram #(.WIDTH(1), .ADDR(14)) single (
        .clk(clk), .wr_en(wr_en[7]), .wr_addr(wr_addr), .wr_data(wr_data[0]),
        .rd_en(rd_en[7]), .rd_addr(rd_addr), .rd_data(rd_data[213]));

    // One address for both ports, as the context line store has it
    ctx_ram #(.WIDTH(72), .ADDR(11), .DISJOINT(1)) shared (
        .clk(clk), .wr_en(wr_en[8]), .wr_addr(wr_addr[10:0]), .wr_data(wr_data[143:72]),
        .rd_en(rd_en[8] & ~wr_en[8]), .rd_addr(wr_addr[10:0]), .rd_data(rd_data[285:214]));

endmodule

`default_nettype wire
