// Random reads and writes of the block RAM shapes, with a trace to compare
`timescale 1ps/1ps
`default_nettype none

// Every address is written first, then random reads and writes follow. The
// read address never equals the write address, because a collision is
// undefined in the hardware and DISJOINT rules it out. The shared-address
// memory reads only in cycles without a write.
module tb_ram_check;

    reg clk = 1'b0;
    reg [8:0] wr_en = 9'b0;
    reg [13:0] wr_addr = 14'd0;
    reg [143:0] wr_data = 144'd0;
    reg [8:0] rd_en = 9'b0;
    reg [13:0] rd_addr = 14'd0;
    wire [285:0] rd_data;

    ram_check dut (
        .clk(clk), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
        .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data));

    reg [63:0] state = 64'h2545f4914f6cdd1d;

    function [63:0] next(input [63:0] value);
        reg [63:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 7);
            next = mixed ^ (mixed << 17);
        end
    endfunction

    integer cycle;
    integer part;

    initial begin
        for (cycle = 0; cycle < 16384 + 20000; cycle = cycle + 1) begin
            for (part = 0; part < 3; part = part + 1) begin
                state = next(state);
                wr_data[part * 48 +: 48] = state[47:0];
            end
            state = next(state);
            if (cycle < 16384) begin
                wr_en = 9'h1ff;
                wr_addr = cycle[13:0];
                rd_en = 9'h000;
            end else begin
                wr_en = state[8:0];
                wr_addr = state[22:9];
                rd_en = state[31:23];
                rd_addr = {state[44:32], ~state[9]};
            end
            #5000 clk = 1'b1;
            #5000 clk = 1'b0;
            if (cycle > 16384)
                $display("%0d %h", cycle, rd_data);
        end
        $finish;
    end

endmodule

`default_nettype wire
