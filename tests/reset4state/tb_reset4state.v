// Four-state check of every output pin and pin enable after the board reset
`timescale 1ps/1ps
`default_nettype none

module tb_reset4state;

    // Simulation shortenings as in the top-level testbench; the run script can
    // set the hardware values instead.
    parameter MONITOR_WINDOW = 250;
    parameter LINK_TRAIN_FAST = 1;
    parameter RELEASE_PS = 2000000;
    parameter RESET_DEADLINE_PS = 60000000;
    parameter CHECK_DELAY_PS = 50000;
    parameter CHECK_LENGTH_PS = 20000000;

    // Inputs
    reg ref_clk_25 = 1'b0;
    reg board_reset_n = 1'b0;
    reg [3:0] rgmii_rxc = 4'b0;
    reg [15:0] rgmii_rxd = 16'h0000;
    reg [3:0] rgmii_rx_ctl = 4'b0;
    reg phy_int_n = 1'b1;
    reg [9:0] dn_data = 10'b0;
    reg dn_clk = 1'b0;

    // Outputs and buses
    wire [3:0] rgmii_txc;
    wire [15:0] rgmii_txd;
    wire [3:0] rgmii_tx_ctl;
    wire [1:0] mdc;
    tri1 [1:0] mdio;
    wire phy_reset_n;
    wire sram_clk;
    wire [18:0] sram_a;
    tri0 [35:0] sram_dq;
    wire sram_we_n;
    wire sram_adv_ld_n;
    wire sram_ce_n;
    wire sram_oe_n;
    wire [9:0] up_data;
    wire up_clk;
    wire [3:0] led;

    huningue_toe #(
        .MONITOR_WINDOW(MONITOR_WINDOW),
        .LINK_TRAIN_FAST(LINK_TRAIN_FAST)
    ) dut (
        .ref_clk_25(ref_clk_25),
        .board_reset_n(board_reset_n),
        .rgmii_rxc(rgmii_rxc),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txc(rgmii_txc),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .mdc(mdc),
        .mdio(mdio),
        .phy_reset_n(phy_reset_n),
        .phy_int_n(phy_int_n),
        .sram_clk(sram_clk),
        .sram_a(sram_a),
        .sram_dq(sram_dq),
        .sram_we_n(sram_we_n),
        .sram_adv_ld_n(sram_adv_ld_n),
        .sram_ce_n(sram_ce_n),
        .sram_oe_n(sram_oe_n),
        .up_data(up_data),
        .up_clk(up_clk),
        .dn_data(dn_data),
        .dn_clk(dn_clk),
        .led(led)
    );

    // Clocks: 25 MHz reference, four PHY clocks at 125 MHz with their own
    // phases, and the host's forwarded link clock at 300 MHz
    always #20000 ref_clk_25 = ~ref_clk_25;

    initial begin
        #1100 forever #4000 rgmii_rxc[0] = ~rgmii_rxc[0];
    end
    initial begin
        #2300 forever #4000 rgmii_rxc[1] = ~rgmii_rxc[1];
    end
    initial begin
        #3700 forever #4000 rgmii_rxc[2] = ~rgmii_rxc[2];
    end
    initial begin
        #5900 forever #4000 rgmii_rxc[3] = ~rgmii_rxc[3];
    end
    initial begin
        #700 forever #1667 dn_clk = ~dn_clk;
    end

    initial begin
        #(RELEASE_PS) board_reset_n = 1'b1;
    end

    // Pin enables of the inout buses (high drives the pin)
    wire [1:0] mdio_enable = {~dut.management[1].pin.T, ~dut.management[0].pin.T};
    wire [35:0] sram_dq_enable = ~dut.sram.dq_off;

    // Domain resets, all released by the start of the check
    wire [10:0] resets = {dut.rst_ref, dut.rst_rx, dut.rst_tx125, dut.rst_sram, dut.rst_link_tx,
                          dut.rst_link_rx, dut.rst_core_cold, dut.rst_core};

    function [8*13:1] domain_name(input integer domain);
        case (domain)
            10: domain_name = "ref";
            9: domain_name = "rx3";
            8: domain_name = "rx2";
            7: domain_name = "rx1";
            6: domain_name = "rx0";
            5: domain_name = "tx125";
            4: domain_name = "sram125";
            3: domain_name = "link_tx";
            2: domain_name = "link_rx";
            1: domain_name = "core (cold)";
            default: domain_name = "core";
        endcase
    endfunction

    // Release times of the domain resets
    integer index;
    time released [0:10];
    initial
        for (index = 0; index < 11; index = index + 1)
            released[index] = 0;

    localparam CHECKS = 19;
    reg checking = 1'b0;
    time first_bad [0:CHECKS-1];
    time last_unknown [0:CHECKS-1];
    reg [35:0] bad_value [0:CHECKS-1];

    initial
        for (index = 0; index < CHECKS; index = index + 1) begin
            first_bad[index] = 0;
            last_unknown[index] = 0;
            bad_value[index] = 36'b0;
        end

    // Each pin is checked from a set time after the reset of the domain that
    // drives it is released: four output register stages at 125 MHz.
    function integer pin_domain(input integer check);
        case (check)
            0, 1, 2: pin_domain = 5;
            7, 8, 9, 10, 11, 12, 13, 14: pin_domain = 4;
            15, 16: pin_domain = 3;
            6: pin_domain = 1;
            default: pin_domain = 0;
        endcase
    endfunction

    function pin_checked(input integer check);
        pin_checked = released[pin_domain(check)] != 0 &&
                      $time >= released[pin_domain(check)] + CHECK_DELAY_PS;
    endfunction

    // A value with any X or Z bit is unknown. Before its check starts, only
    // the time each pin was last unknown is kept, for the log.
    task probe(input integer check, input [35:0] value);
        if (^value === 1'bx) begin
            last_unknown[check] = $time;
            if (checking && pin_checked(check) && first_bad[check] == 0) begin
                first_bad[check] = $time;
                bad_value[check] = value;
            end
        end
    endtask

    task sample;
        begin
            probe(0, rgmii_txc);
            probe(1, rgmii_txd);
            probe(2, rgmii_tx_ctl);
            probe(3, mdc);
            probe(4, mdio_enable);
            probe(5, mdio);
            probe(6, phy_reset_n);
            probe(7, sram_clk);
            probe(8, sram_a);
            probe(9, sram_we_n);
            probe(10, sram_adv_ld_n);
            probe(11, sram_ce_n);
            probe(12, sram_oe_n);
            probe(13, sram_dq_enable);
            probe(14, sram_dq);
            probe(15, up_data);
            probe(16, up_clk);
            probe(17, led);
        end
    endtask

    always #1000
        if (board_reset_n)
            sample;

    always @(rgmii_txc or rgmii_txd or rgmii_tx_ctl or mdc or mdio_enable or mdio or phy_reset_n or
             sram_clk or sram_a or sram_we_n or sram_adv_ld_n or sram_ce_n or sram_oe_n or
             sram_dq_enable or sram_dq or up_data or up_clk or led)
        if (board_reset_n)
            sample;

    genvar domain;
    generate
        for (domain = 0; domain < 11; domain = domain + 1) begin : release_watch
            always @(negedge resets[domain])
                if (released[domain] == 0)
                    released[domain] = $time;
        end
    endgenerate

    task verdict(input integer check, input [8*20:1] name);
        if (first_bad[check] != 0)
            $display("FAIL %0s: unknown at %0t ps, %0t ps after the %0s reset, value %b", name, first_bad[check],
                     first_bad[check] - released[pin_domain(check)], domain_name(pin_domain(check)), bad_value[check]);
        else if (check == 18)
            $display("PASS %0s", name);
        else if (last_unknown[check] == 0)
            $display("PASS %0s (never unknown after the board reset)", name);
        else if (last_unknown[check] < released[pin_domain(check)])
            $display("PASS %0s (last unknown at %0t ps, %0t ps before the %0s reset ends)", name, last_unknown[check],
                     released[pin_domain(check)] - last_unknown[check], domain_name(pin_domain(check)));
        else
            $display("PASS %0s (last unknown at %0t ps, %0t ps after the %0s reset ends)", name, last_unknown[check],
                     last_unknown[check] - released[pin_domain(check)], domain_name(pin_domain(check)));
    endtask

    integer passed;
    integer failed;

    // The check runs from the board reset release to a set time after the
    // last domain leaves reset
    initial begin
        #(RELEASE_PS);
        checking = 1'b1;
        while (resets !== 11'b0 && $time < RESET_DEADLINE_PS)
            #1000;
        if (resets !== 11'b0) begin
            first_bad[18] = $time;
            bad_value[18] = {25'b0, resets};
        end
        for (index = 10; index >= 0; index = index - 1)
            if (released[index] == 0)
                $display("reset %0s not released", domain_name(index));
            else
                $display("reset %0s released at %0t ps", domain_name(index), released[index]);
        #(CHECK_LENGTH_PS);
        checking = 1'b0;

        verdict(0, "rgmii_txc");
        verdict(1, "rgmii_txd");
        verdict(2, "rgmii_tx_ctl");
        verdict(3, "mdc");
        verdict(4, "mdio enable");
        verdict(5, "mdio");
        verdict(6, "phy_reset_n");
        verdict(7, "sram_clk");
        verdict(8, "sram_a");
        verdict(9, "sram_we_n");
        verdict(10, "sram_adv_ld_n");
        verdict(11, "sram_ce_n");
        verdict(12, "sram_oe_n");
        verdict(13, "sram_dq enable");
        verdict(14, "sram_dq");
        verdict(15, "up_data");
        verdict(16, "up_clk");
        verdict(17, "led");
        verdict(18, "domain resets");
        passed = 0;
        failed = 0;
        for (index = 0; index < CHECKS; index = index + 1)
            if (first_bad[index] == 0)
                passed = passed + 1;
            else
                failed = failed + 1;
        $display("checked from %0t ps after each domain's reset to %0t ps", CHECK_DELAY_PS, $time);
        $display("reset4state: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
