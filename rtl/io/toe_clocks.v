// PLLs and primary clock buffers
`default_nettype none

module toe_clocks #(
    parameter SRAM_CAPTURE_STEPS = 0,
    parameter RX3_PHASE_STEPS = 0
) (
    input  wire       ref_clk_pad,
    input  wire [3:0] rxc_pad,
    output wire       clk_ref,
    output wire [3:0] clk_rx,
    output wire       clk_tx125,
    output wire       clk_sram,
    output wire       clk_sram_cap,
    output wire       clk_core,
    output wire       clk_link_tx_fast,
    output wire       lock_ul,
    output wire       lock_ur,
    output wire       lock_ll,
    output wire       lock_lr
);

    // Each PLL is pinned to the corner that the pin plan gives it.
    // Phase steps are 1/8 of a VCO cycle (200 ps at 625 MHz). CPHASE equal to
    // DIV/2 is the zero-phase setting of a divider. The SRAM capture clock
    // runs in phase with sram125 on a network of its own.
    localparam SRAM_CAPTURE_CPHASE = 2 + (SRAM_CAPTURE_STEPS >> 3);
    localparam SRAM_CAPTURE_FPHASE = SRAM_CAPTURE_STEPS & 7;
    localparam RX3_CPHASE = 2 + (RX3_PHASE_STEPS >> 3);
    localparam RX3_FPHASE = RX3_PHASE_STEPS & 7;

    wire ul_feedback;
    wire ur_feedback;
    wire ll_feedback;
    wire ul_clkop;
    wire ul_clkos;
    wire ul_clkos2;
    wire ll_clkop;
    wire lr_clkop;

    // Reference on the primary network for PLL_UL, PLL_LL and the monitors
    DCCA ref_buffer (.CLKI(ref_clk_pad), .CE(1'b1), .CLKO(clk_ref));

    // PHY0..PHY2 receive clocks from their PCLK inputs
    genvar port;
    generate
        for (port = 0; port < 3; port = port + 1) begin : rx_buffer
            if (port == 1) begin : fixed
                // Placed by hand: with a free choice the router takes 0.78 or
                // 1.17 ns from PCLKT1_1 to the buffer from one build to the
                // next, and this buffer gives 0.946 ns on every seed, which
                // DATA_DELAY_TAPS of port 1 is set for.
                (* BEL = "X67/Y0/TDCC10" *)
                DCCA buffer (.CLKI(rxc_pad[port]), .CE(1'b1), .CLKO(clk_rx[port]));
            end else begin : free
                DCCA buffer (.CLKI(rxc_pad[port]), .CE(1'b1), .CLKO(clk_rx[port]));
            end
        end
    endgenerate

    // PLL_UR: 25 -> 300 MHz edge clock for the upstream link, VCO 600 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "300" *)
    (* BEL = "X125/Y4/EHXPLL_UR" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(12),
        .CLKOP_DIV(2),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_CPHASE(1),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("INT_OP")
    ) pll_ur (
        .CLKI(ref_clk_pad), .CLKFB(ur_feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_link_tx_fast),
        .LOCK(lock_ur), .CLKINTFB(ur_feedback),
        /* verilator lint_off PINCONNECTEMPTY */
        .CLKOS(), .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK()  // not used
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // PLL_UL: 25 -> 125 MHz for tx125, sram125 and the SRAM capture clock, VCO 625 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(5),
        .CLKOP_DIV(5),
        .CLKOS_DIV(5),
        .CLKOS2_DIV(5),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_CPHASE(2),
        .CLKOS_FPHASE(0),
        .CLKOS2_CPHASE(SRAM_CAPTURE_CPHASE),
        .CLKOS2_FPHASE(SRAM_CAPTURE_FPHASE),
        .FEEDBK_PATH("INT_OP")
    ) pll_ul (
        .CLKI(clk_ref), .CLKFB(ul_feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(ul_clkop), .CLKOS(ul_clkos), .CLKOS2(ul_clkos2),
        .LOCK(lock_ul), .CLKINTFB(ul_feedback),
        /* verilator lint_off PINCONNECTEMPTY */
        .CLKOS3(), .INTLOCK(), .REFCLK()  // not used
        /* verilator lint_on PINCONNECTEMPTY */
    );

    DCCA tx125_buffer (.CLKI(ul_clkop), .CE(1'b1), .CLKO(clk_tx125));
    DCCA sram125_buffer (.CLKI(ul_clkos), .CE(1'b1), .CLKO(clk_sram));
    DCCA capture_buffer (.CLKI(ul_clkos2), .CE(1'b1), .CLKO(clk_sram_cap));

    // PLL_LL: 25 -> 90 MHz core clock, PFD 5 MHz, VCO 630 MHz
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "90" *)
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV(5),
        .CLKFB_DIV(18),
        .CLKOP_DIV(7),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_CPHASE(3),
        .CLKOP_FPHASE(0),
        .FEEDBK_PATH("INT_OP")
    ) pll_ll (
        .CLKI(clk_ref), .CLKFB(ll_feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(ll_clkop),
        .LOCK(lock_ll), .CLKINTFB(ll_feedback),
        /* verilator lint_off PINCONNECTEMPTY */
        .CLKOS(), .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK()  // not used
        /* verilator lint_on PINCONNECTEMPTY */
    );

    DCCA core_buffer (.CLKI(ll_clkop), .CE(1'b1), .CLKO(clk_core));

    // PLL_LR: PHY3 receive clock, 125 -> 125 MHz, VCO 625 MHz. CLKOP returns
    // through the primary network as feedback, so a clock on that network
    // lines up with the clock at W25. CLKOS, on the same kind of network,
    // carries rx3 with RX3_PHASE_STEPS of extra delay.
    wire lr_feedback;
    wire lr_clkos;

    (* FREQUENCY_PIN_CLKI = "125" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(1),
        .CLKOP_DIV(5),
        .CLKOS_DIV(5),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_CPHASE(RX3_CPHASE),
        .CLKOS_FPHASE(RX3_FPHASE),
        .FEEDBK_PATH("CLKOP")
    ) pll_lr (
        .CLKI(rxc_pad[3]), .CLKFB(lr_feedback), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(lr_clkop), .CLKOS(lr_clkos),
        .LOCK(lock_lr),
        /* verilator lint_off PINCONNECTEMPTY */
        .CLKOS2(), .CLKOS3(), .INTLOCK(), .REFCLK(), .CLKINTFB()  // not used
        /* verilator lint_on PINCONNECTEMPTY */
    );

    DCCA lr_feedback_buffer (.CLKI(lr_clkop), .CE(1'b1), .CLKO(lr_feedback));
    DCCA rx3_buffer (.CLKI(lr_clkos), .CE(1'b1), .CLKO(clk_rx[3]));

endmodule

`default_nettype wire
