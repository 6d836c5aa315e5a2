// Reset block: release order, clock loss, off-frequency clocks, lock loss and core requests
`timescale 1ps/1ps
`default_nettype none

module tb_resets;

    reg clk_ref = 1'b0;
    reg [3:0] clk_rx = 4'b0;
    reg clk_tx125 = 1'b0;
    reg clk_sram = 1'b0;
    reg clk_link_tx = 1'b0;
    reg clk_link_rx = 1'b0;
    reg clk_core = 1'b0;
    reg [3:0] rx_running = 4'hf;
    real rx_half [0:3];
    reg board_reset_n = 1'b0;
    reg lock_ul = 1'b1;
    reg lock_ur = 1'b1;
    reg lock_ll = 1'b1;
    reg lock_lr = 1'b1;
    reg link_tx_ready = 1'b1;
    reg [8:0] reset_request = 9'd0;
    integer failures = 0;

    always #20000 clk_ref = ~clk_ref;
    always #4000 clk_tx125 = ~clk_tx125;
    always #4000 clk_sram = ~clk_sram;
    always #3333 clk_link_tx = ~clk_link_tx;
    always #3333 clk_link_rx = ~clk_link_rx;
    always #5556 clk_core = ~clk_core;

    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : rx_clock
            initial rx_half[port] = 4000.0;
            always begin
                #(rx_half[port]);
                clk_rx[port] = rx_running[port] ? ~clk_rx[port] : 1'b0;
            end
        end
    endgenerate

    wire rst_ref;
    wire [3:0] rst_rx;
    wire rst_tx125;
    wire rst_sram;
    wire rst_link_tx;
    wire rst_link_rx;
    wire rst_core;
    wire rst_core_cold;
    wire [3:0] rx_clock_ok;
    wire link_rx_clock_ok;

    // Windows of 50 reference cycles (2 us) keep the run short
    toe_resets #(
        .MONITOR_WINDOW(50),
        .RX_EXPECTED(250),
        .RX_TOLERANCE(3),
        .LINK_RX_EXPECTED(300),
        .LINK_RX_TOLERANCE(3)
    ) dut (
        .clk_ref(clk_ref),
        .board_reset_n(board_reset_n),
        .lock_ul(lock_ul),
        .lock_ur(lock_ur),
        .lock_ll(lock_ll),
        .lock_lr(lock_lr),
        .link_tx_ready(link_tx_ready),
        .link_rx_ready(1'b1),
        .clk_rx(clk_rx),
        .clk_tx125(clk_tx125),
        .clk_sram(clk_sram),
        .clk_link_tx(clk_link_tx),
        .clk_link_rx(clk_link_rx),
        .clk_core(clk_core),
        .reset_request(reset_request),
        .rst_ref(rst_ref),
        .rst_rx(rst_rx),
        .rst_tx125(rst_tx125),
        .rst_sram(rst_sram),
        .rst_link_tx(rst_link_tx),
        .rst_link_rx(rst_link_rx),
        .rst_core(rst_core),
        .rst_core_cold(rst_core_cold),
        .rx_clock_ok(rx_clock_ok),
        .link_rx_clock_ok(link_rx_clock_ok)
    );

    // Bit order: cold, core, link_rx, link_tx, sram, tx125, rx[3:0], ref, 0
    wire [11:0] all_resets = {rst_core_cold, rst_core, rst_link_rx, rst_link_tx, rst_sram, rst_tx125, rst_rx, rst_ref, 1'b0};

    task expect_resets(input [11:0] expected, input [8*64-1:0] label);
        begin
            if (all_resets !== expected) begin
                $display("FAIL %0s: resets %b, expected %b", label, all_resets, expected);
                failures = failures + 1;
            end else
                $display("ok   %0s", label);
        end
    endtask

    // Request pulse of one core cycle
    task request(input integer index);
        begin
            @(posedge clk_core) reset_request[index] <= 1'b1;
            @(posedge clk_core) reset_request[index] <= 1'b0;
        end
    endtask

    initial begin
        #1_000_000;
        expect_resets(12'b1111_1111_1110, "every domain in reset with the board reset");
        board_reset_n = 1'b1;
        #12_000_000;
        expect_resets(12'b0, "every domain released, received clocks good");

        // rx2 clock stops: reset at once, release two good windows after it returns
        rx_running[2] = 1'b0;
        #5_000;
        #4_000_000;
        if (rst_rx !== 4'b0100) begin
            $display("FAIL rx2 clock stopped: rst_rx %b", rst_rx);
            failures = failures + 1;
        end else
            $display("ok   rx2 held in reset while its clock is stopped");
        rx_running[2] = 1'b1;
        #8_000_000;
        if (rst_rx !== 4'b0000) begin
            $display("FAIL rx2 clock back: rst_rx %b", rst_rx);
            failures = failures + 1;
        end else
            $display("ok   rx2 released after its clock returned");

        // rx1 3% slow
        rx_half[1] = 4120.0;
        #6_000_000;
        if (rst_rx !== 4'b0010) begin
            $display("FAIL rx1 3%% off frequency: rst_rx %b", rst_rx);
            failures = failures + 1;
        end else
            $display("ok   rx1 held in reset while 3%% off frequency");
        rx_half[1] = 4000.0;
        #8_000_000;

        // rx1 0.5% slow stays in service
        rx_half[1] = 4020.0;
        #8_000_000;
        if (rst_rx !== 4'b0000) begin
            $display("FAIL rx1 0.5%% off frequency: rst_rx %b", rst_rx);
            failures = failures + 1;
        end else
            $display("ok   rx1 kept in service at 0.5%% off frequency");
        rx_half[1] = 4000.0;

        // PLL_LR loses lock
        lock_lr = 1'b0;
        #100;
        if (rst_rx !== 4'b1000) begin
            $display("FAIL PLL_LR unlocked: rst_rx %b", rst_rx);
            failures = failures + 1;
        end else
            $display("ok   rx3 reset asserted asynchronously by PLL_LR lock loss");
        lock_lr = 1'b1;
        #1_000_000;

        // PLL_LL loses lock: cold core reset, with every rx domain held
        lock_ll = 1'b0;
        #100;
        expect_resets(12'b1100_0011_1100, "PLL_LL lock loss resets the core cold and the rx domains, nothing else");
        lock_ll = 1'b1;
        #1_000_000;
        expect_resets(12'b0, "core released after PLL_LL relocked");

        // Requests from the core registers
        request(5);
        #100_000;
        expect_resets(12'b0000_1000_0000, "sram125 request asserts rst_sram only");
        #1_000_000;
        expect_resets(12'b0, "sram125 request released");
        request(8);
        #100_000;
        expect_resets(12'b0100_0000_0000, "core request asserts rst_core but not rst_core_cold");
        #1_000_000;
        expect_resets(12'b0, "core request released");
        request(0);
        #100_000;
        expect_resets(12'b0000_0000_0100, "rx0 request asserts rst_rx[0] only");
        #1_000_000;

        // Upstream gearing not ready
        link_tx_ready = 1'b0;
        #200_000;
        expect_resets(12'b0001_0000_0000, "link_tx held while its gearing is not running");
        link_tx_ready = 1'b1;
        #1_000_000;
        expect_resets(12'b0, "link_tx released");

        if (failures == 0)
            $display("PASS tb_resets");
        else
            $display("FAIL tb_resets: %0d failures", failures);
        $finish;
    end

endmodule

`default_nettype wire
