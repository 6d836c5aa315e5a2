// Pins of the pipelined (ZBT) 512K x 36 SRAM
`default_nettype none

module sram_io (
    input  wire        clk,
    input  wire        clk_capture,
    input  wire        rst,

    input  wire [18:0] ctl_a,
    input  wire        ctl_we_n,
    input  wire        ctl_adv_ld_n,
    input  wire        ctl_ce_n,
    input  wire [35:0] ctl_wdata,
    input  wire        ctl_wdata_oe,
    output wire [35:0] cap_rdata,
    output reg         cap_rvalid,

    output wire        sram_clk_pad,
    output wire [18:0] sram_a_pad,
    output wire        sram_we_n_pad,
    output wire        sram_adv_ld_n_pad,
    output wire        sram_ce_n_pad,
    output wire        sram_oe_n_pad,
    inout  wire [35:0] sram_dq_pad
);

    wire rst_pins;

    reset_fanout #(
        .COPIES(1)
    ) reset_copy (
        .clk(clk),
        .rst(rst),
        .rst_copy(rst_pins)
    );

    // Address and control leave from I/O cell registers on clk. The SRAM clock
    // is forwarded inverted, so the SRAM samples half a cycle after they
    // change. An ECP5 I/O cell has one clock, so every DQ register (capture,
    // write data and output enable) runs on clk_capture, in phase with clk.
    // That edge sits late in the read eye and late enough after the SRAM's
    // turn-off that a write may follow a read directly. A write followed by a
    // read still needs a deselect cycle between them.

    // Forwarded clock
    ODDRX1F clock_out (
        .SCLK(clk),
        .RST(1'b0),
        .D0(1'b0),
        .D1(1'b1),
        .Q(sram_clk_pad)
    );

    // Address
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin : address_out
            OFS1P3DX register (
                .D(ctl_a[bit_index]),
                .SP(1'b1),
                .SCLK(clk),
                .CD(1'b0),
                .Q(sram_a_pad[bit_index])
            );
        end
    endgenerate

    // Control, deselected in reset and from configuration
    OFS1P3BX ce_out (.D(rst_pins | ctl_ce_n), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(sram_ce_n_pad));
    OFS1P3BX we_out (.D(rst_pins | ctl_we_n), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(sram_we_n_pad));
    OFS1P3BX oe_out (.D(rst_pins), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(sram_oe_n_pad));
    OFS1P3DX adv_out (.D(~rst_pins & ctl_adv_ld_n), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(sram_adv_ld_n_pad));

    // Data pins. ctl_wdata and ctl_wdata_oe are taken on the capture edge
    // that comes with the next clk edge. The enable ignores rst so that a
    // write issued before a reset still gets its data.
    wire [35:0] dq_in;
    wire [35:0] dq_out;
    wire [35:0] dq_off;
    wire [35:0] dq_captured;

    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : data_pin
            OFS1P3DX write_data (
                .D(ctl_wdata[bit_index]),
                .SP(1'b1),
                .SCLK(clk_capture),
                .CD(1'b0),
                .Q(dq_out[bit_index])
            );

            OFS1P3BX write_off (
                .D(~ctl_wdata_oe),
                .SP(1'b1),
                .SCLK(clk_capture),
                .PD(1'b0),
                .Q(dq_off[bit_index])
            );

            BB buffer (
                .I(dq_out[bit_index]),
                .T(dq_off[bit_index]),
                .O(dq_in[bit_index]),
                .B(sram_dq_pad[bit_index])
            );

            IFS1P3DX capture (
                .D(dq_in[bit_index]),
                .SP(1'b1),
                .SCLK(clk_capture),
                .CD(1'b0),
                .Q(dq_captured[bit_index])
            );
        end
    endgenerate

    // Read tracking. A cycle with ADV/LD# high continues the burst of the
    // last loaded command. Data of a read in cycle n is in cap_rdata in
    // cycle n + 4.
    reg burst_read;
    reg [2:0] read_pipe;
    wire read_now = ctl_adv_ld_n ? burst_read : (~ctl_ce_n & ctl_we_n);

    always @(posedge clk)
        if (rst_pins) begin
            burst_read <= 1'b0;
            read_pipe <= 3'b0;
            cap_rvalid <= 1'b0;
        end else begin
            if (!ctl_adv_ld_n)
                burst_read <= ~ctl_ce_n & ctl_we_n;
            read_pipe <= {read_pipe[1:0], read_now};
            cap_rvalid <= read_pipe[2];
        end

    // The capture registers change on the clk edge, so clk takes their word
    // a whole cycle later.
    assign cap_rdata = dq_captured;

endmodule

`default_nettype wire
