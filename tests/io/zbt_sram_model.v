// Pipelined no-turnaround SRAM, 4K words of the 512K x 36 array, for testbenches
`timescale 1ps/1ps
`default_nettype none

module zbt_sram_model #(
    parameter real CLOCK_TO_OUTPUT = 3000.0,
    parameter real OUTPUT_HOLD = 1500.0,
    parameter real CLOCK_TO_LOW_Z = 1500.0,
    parameter real CLOCK_TO_HIGH_Z = 3000.0,
    parameter real RETURN_DELAY = 4000.0
) (
    input  wire        clk,
    input  wire [18:0] a,
    input  wire        we_n,
    input  wire        adv_ld_n,
    input  wire        ce_n,
    input  wire        oe_n,
    inout  wire [35:0] dq,
    output reg         driving
);

    // A command taken on edge k moves its data on edge k + 2: a read drives
    // the bus from CLOCK_TO_LOW_Z after edge k + 1 until CLOCK_TO_HIGH_Z after
    // edge k + 2, with valid data from CLOCK_TO_OUTPUT to OUTPUT_HOLD, and a
    // write samples the bus on edge k + 2. ADV/LD# high continues the last
    // burst with the next address in the linear order.
    //
    // The primitive models have no delay, so the times here are those at the
    // SRAM's pins less the delay of our outputs, and every output edge of
    // ours reaches this model at once. Read data travel back by RETURN_DELAY
    // (clock and data outputs, flight both ways and our input buffer, less
    // the part of the clock output that the inversion already gives), so
    // they reach our capture registers in the cycle they reach them on the
    // board. driving shows the drive at the SRAM's pins.

    reg [35:0] memory [0:4095];
    reg [35:0] drive_value;
    reg [18:0] burst_address;
    reg burst_write;
    reg burst_active;
    reg [18:0] stage1_address;
    reg stage1_read;
    reg stage1_write;
    reg [18:0] stage2_address;
    reg stage2_write;
    integer undriven_writes = 0;
    integer index;

    initial begin
        driving = 1'b0;
        drive_value = 36'bx;
        burst_active = 1'b0;
        stage1_read = 1'b0;
        stage1_write = 1'b0;
        stage2_write = 1'b0;
        for (index = 0; index < 4096; index = index + 1)
            memory[index] = 36'bx;
    end

    reg driving_seen;
    reg [35:0] value_seen;
    initial begin
        driving_seen = 1'b0;
        value_seen = 36'bx;
    end
    always @(driving) driving_seen <= #(RETURN_DELAY) driving;
    always @(drive_value) value_seen <= #(RETURN_DELAY) drive_value;

    assign dq = (driving_seen && !oe_n) ? value_seen : 36'bz;

    always @(posedge clk) begin
        // Write data phase
        if (stage2_write) begin
            if (^dq === 1'bx) begin
                undriven_writes = undriven_writes + 1;
                $display("SRAM %t: write of undriven data to %h", $time, stage2_address);
            end
            memory[stage2_address[11:0]] <= dq;
        end

        // Read data phase
        if (stage1_read) begin
            driving <= #(CLOCK_TO_LOW_Z) 1'b1;
            drive_value <= #(OUTPUT_HOLD) 36'bx;
            drive_value <= #(CLOCK_TO_OUTPUT) memory[stage1_address[11:0]];
        end else begin
            driving <= #(CLOCK_TO_HIGH_Z) 1'b0;
            drive_value <= #(OUTPUT_HOLD) 36'bx;
        end

        stage2_address <= stage1_address;
        stage2_write <= stage1_write;

        // Command phase
        if (!adv_ld_n) begin
            burst_active <= !ce_n;
            burst_write <= !we_n;
            burst_address <= a;
            stage1_address <= a;
            stage1_read <= !ce_n && we_n;
            stage1_write <= !ce_n && !we_n;
        end else begin
            burst_address[1:0] <= burst_address[1:0] + 2'd1;
            stage1_address <= {burst_address[18:2], burst_address[1:0] + 2'd1};
            stage1_read <= burst_active && !burst_write;
            stage1_write <= burst_active && burst_write;
        end
    end

endmodule

`default_nettype wire
