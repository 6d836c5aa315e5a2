`default_nettype none
// Pipelined 512K x 36 SRAM seen through the sram_io controller-side signals

module sram_model #(
    parameter RD_LATENCY = 5
) (
    input  wire        clk_sram,
    input  wire        rst_sram,
    input  wire [18:0] ctl_a,
    input  wire        ctl_we_n,
    input  wire        ctl_adv_ld_n,
    input  wire        ctl_ce_n,
    input  wire [35:0] ctl_wdata,
    input  wire        ctl_wdata_oe,
    output reg  [35:0] cap_rdata,
    output reg         cap_rvalid,

    input  wire        plant_fault,
    output reg         write_seen,
    output reg  [18:0] write_addr,
    output reg  [35:0] write_data
);

    reg [35:0] mem [0:524287];

    integer errors;
    integer words;
    integer writes;
    integer cycle;

    // commands sampled at the last two edges
    reg        cmd_valid [0:2];
    reg        cmd_write [0:2];
    reg [18:0] cmd_addr  [0:2];
    reg        rst_prev;

    reg        out_valid [0:15];
    reg [35:0] out_data  [0:15];

    integer k;
    reg [35:0] data;

    initial begin
        errors = 0;
        words  = 0;
        writes = 0;
        cycle  = 0;
        rst_prev = 1'b0;
        for (k = 0; k < 3; k = k + 1) begin
            cmd_valid[k] = 1'b0;
            cmd_write[k] = 1'b0;
            cmd_addr[k]  = 19'd0;
        end
        for (k = 0; k < 16; k = k + 1) begin
            out_valid[k] = 1'b0;
            out_data[k]  = 36'd0;
        end
        // power-up contents are anything
        for (k = 0; k < 524288; k = k + 1)
            mem[k] = {$random, $random} & 36'hF_FFFF_FFFF;
        cap_rvalid = 1'b0;
        cap_rdata  = 36'd0;
        write_seen = 1'b0;
    end

    always @(posedge clk_sram) begin
        write_seen <= 1'b0;

        // CE# and WE# stay inactive from the cycle after reset is seen
        if (rst_prev && (ctl_ce_n !== 1'b1 || ctl_we_n !== 1'b1)) begin
            errors = errors + 1;
            $display("sram_model: CE#/WE# active in reset at cycle %0d", cycle);
        end
        rst_prev = rst_sram;

        if (ctl_ce_n === 1'b0 && ctl_adv_ld_n !== 1'b0) begin
            errors = errors + 1;
            $display("sram_model: ADV/LD# high on a command at cycle %0d", cycle);
        end

        cmd_valid[2] = cmd_valid[1]; cmd_write[2] = cmd_write[1]; cmd_addr[2] = cmd_addr[1];
        cmd_valid[1] = cmd_valid[0]; cmd_write[1] = cmd_write[0]; cmd_addr[1] = cmd_addr[0];
        cmd_valid[0] = ctl_ce_n === 1'b0;
        cmd_write[0] = ctl_we_n === 1'b0;
        cmd_addr[0]  = ctl_a;
        if (cmd_valid[0] && ^ctl_a === 1'bx) begin
            errors = errors + 1;
            $display("sram_model: unknown address at cycle %0d", cycle);
        end
        if (cmd_valid[0])
            words = words + 1;
        // sram_io needs a deselect cycle between a write and a read
        if (cmd_valid[0] && !cmd_write[0] && cmd_valid[1] && cmd_write[1]) begin
            errors = errors + 1;
            $display("sram_model: read directly after a write at cycle %0d", cycle);
        end

        // The command of two edges ago completes now: a write takes the
        // data driven now, a read sees every earlier write.
        if (cmd_valid[2] && cmd_write[2]) begin
            if (ctl_wdata_oe !== 1'b1 || ^ctl_wdata === 1'bx) begin
                errors = errors + 1;
                $display("sram_model: write of undriven data to %h at cycle %0d", cmd_addr[2], cycle);
            end else begin
                mem[cmd_addr[2]] = ctl_wdata;
                writes = writes + 1;
                write_seen <= 1'b1;
                write_addr <= cmd_addr[2];
                write_data <= ctl_wdata;
            end
        end else if (ctl_wdata_oe === 1'b1) begin
            errors = errors + 1;
            $display("sram_model: data driven with no write at cycle %0d", cycle);
        end

        if (cmd_valid[2] && !cmd_write[2]) begin
            data = mem[cmd_addr[2]];
            // planted fault: one key store bit reads back flipped
            if (plant_fault && cmd_addr[2] >= 19'h20000 && cmd_addr[2] < 19'h60000 && cmd_addr[2][1:0] == 2'd2)
                data[0] = !data[0];
            out_valid[(cycle + RD_LATENCY - 3) % 16] = 1'b1;
            out_data[(cycle + RD_LATENCY - 3) % 16]  = data;
        end

        cap_rvalid <= out_valid[cycle % 16];
        cap_rdata  <= out_valid[cycle % 16] ? out_data[cycle % 16] : 36'hX_XXXX_XXXX;
        out_valid[cycle % 16] = 1'b0;
        cycle = cycle + 1;
    end

endmodule
`default_nettype wire
