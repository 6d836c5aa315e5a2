// Behavioural model of the ECP5 block RAM for gate-level simulation
`timescale 1ps/1ps
`default_nettype none

// The array is 1,024 words of 18 bits. A port of width 9 takes half a word
// (address bit 3 picks the upper half), width 36 takes two words with the
// lower address in the low half, and widths 1, 2 and 4 use the 16 data bits
// of each word. This is the layout that the Yosys block RAM mapping assumes,
// with {DIB, DIA} and {DOB, DOA} as the 36-bit bus and ADA[3:0] as its byte
// enables. Mixing widths of 1 to 4 with 9 to 36 in one block, output
// registers and chip-select decoding are not modelled and print a message
// that the gate-level run treats as a failure.
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter [127:0] REGMODE_A = "NOREG",
    parameter [127:0] REGMODE_B = "NOREG",
    parameter [127:0] RESETMODE = "SYNC",
    parameter [127:0] CSDECODE_A = "0b000",
    parameter [127:0] CSDECODE_B = "0b000",
    parameter [127:0] WRITEMODE_A = "NORMAL",
    parameter [127:0] WRITEMODE_B = "NORMAL",
    parameter [127:0] CLKAMUX = "CLKA",
    parameter [127:0] CLKBMUX = "CLKB",
    /* verilator lint_off UNUSEDPARAM */
    parameter [127:0] ASYNC_RESET_RELEASE = "SYNC",
    parameter [127:0] GSR = "ENABLED",
    parameter [127:0] INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0,
    parameter WID = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                             ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                             ADB4, ADB3, ADB2, ADB1, ADB0};
    wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire select_b = {CSB2, CSB1, CSB0} == 3'b000;
    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = OCEA ^ OCEB;
    /* verilator lint_on UNUSEDSIGNAL */

    // Both ports write the array, on their own clocks
    /* verilator lint_off MULTIDRIVEN */
    reg [17:0] memory [0:1023];
    /* verilator lint_on MULTIDRIVEN */
    reg [17:0] out_a;
    reg [17:0] out_b;

    // Initial contents. One loop over the words, too long for Verilator to
    // unroll, keeps the model small in a netlist with many blocks.
    localparam [20479:0] INITIAL = {
        INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A,
        INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34,
        INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30, INITVAL_2F, INITVAL_2E,
        INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
        INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22,
        INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C,
        INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18, INITVAL_17, INITVAL_16,
        INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
        INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A,
        INITVAL_09, INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
        INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    localparam NARROW_A = DATA_WIDTH_A < 9;
    localparam NARROW_B = DATA_WIDTH_B < 9;

    integer word;
    initial begin
        for (word = 0; word < 1024; word = word + 1)
            memory[word] = INITIAL[word * 20 +: 18];
        out_a = 18'd0;
        out_b = 18'd0;
        if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $display("DP16KD %m: not modelled: REGMODE %0s/%0s, CSDECODE %0s/%0s",
                     REGMODE_A, REGMODE_B, CSDECODE_A, CSDECODE_B);
        if (NARROW_A != NARROW_B)
            $display("DP16KD %m: not modelled: widths %0d and %0d in one block", DATA_WIDTH_A, DATA_WIDTH_B);
    end

    // Word, bit offset and width of an access
    /* verilator lint_off UNUSEDSIGNAL */
    function [9:0] word_of(input integer width, input [13:0] address);
        case (width)
            36: word_of = {address[13:5], 1'b0};
            18: word_of = address[13:4];
            9: word_of = address[13:4];
            4: word_of = address[13:4];
            2: word_of = address[13:4];
            default: word_of = address[13:4];
        endcase
    endfunction

    function [4:0] offset_of(input integer width, input [13:0] address);
        case (width)
            9: offset_of = address[3] ? 5'd9 : 5'd0;
            4: offset_of = {1'b0, address[3:2], 2'b00};
            2: offset_of = {1'b0, address[3:1], 1'b0};
            1: offset_of = {1'b0, address[3:0]};
            default: offset_of = 5'd0;
        endcase
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    function [17:0] width_mask(input integer width);
        width_mask = width >= 18 ? 18'h3ffff : (18'h1 << width) - 18'h1;
    endfunction

    // Port A: 36-bit writes on {DIB, DIA} with byte enables on ADA[3:0],
    // otherwise a read and write port of its own width
    wire [9:0] word_a = word_of(DATA_WIDTH_A, address_a);
    wire [4:0] offset_a = offset_of(DATA_WIDTH_A, address_a);
    wire [17:0] mask_a = DATA_WIDTH_A == 36 ? {{9{address_a[1]}}, {9{address_a[0]}}} :
                         DATA_WIDTH_A == 18 ? {{9{address_a[1]}}, {9{address_a[0]}}} :
                         width_mask(DATA_WIDTH_A) << offset_a;
    wire [17:0] mask_a_high = {{9{address_a[3]}}, {9{address_a[2]}}};
    wire [17:0] write_a = DATA_WIDTH_A >= 18 ? data_a : data_a << offset_a;
    wire [17:0] merged_a = (memory[word_a] & ~mask_a) | (write_a & mask_a);

    // RESETMODE "SYNC" clears the output on a clock edge, ahead of the
    // clock enable, and blocks a write on that edge; "ASYNC" clears it at once.
    wire clear_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
    wire clear_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;

    always @(posedge clock_a or posedge clear_a)
        if (clear_a || RSTA)
            out_a <= 18'd0;
        else if (CEA && select_a) begin
            if (WEA) begin
                memory[word_a] <= merged_a;
                if (DATA_WIDTH_A == 36)
                    memory[word_a + 10'd1] <= (memory[word_a + 10'd1] & ~mask_a_high) | (data_b & mask_a_high);
                else if (WRITEMODE_A == "WRITETHROUGH")
                    out_a <= merged_a >> offset_a;
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    out_a <= memory[word_a] >> offset_a;
            end else if (DATA_WIDTH_A != 36)
                out_a <= memory[word_a] >> offset_a;
        end

    // Port B: 36-bit reads on {DOB, DOA}, otherwise its own width on DOB
    wire [9:0] word_b = word_of(DATA_WIDTH_B, address_b);
    wire [4:0] offset_b = offset_of(DATA_WIDTH_B, address_b);
    wire [17:0] mask_b = DATA_WIDTH_B == 18 ? {{9{address_b[1]}}, {9{address_b[0]}}} :
                         width_mask(DATA_WIDTH_B) << offset_b;
    wire [17:0] merged_b = (memory[word_b] & ~mask_b) | ((data_b << offset_b) & mask_b);
    reg [17:0] out_b_high;

    initial out_b_high = 18'd0;

    always @(posedge clock_b or posedge clear_b)
        if (clear_b || RSTB) begin
            out_b <= 18'd0;
            out_b_high <= 18'd0;
        end else if (CEB && select_b) begin
            if (DATA_WIDTH_B == 36) begin
                out_b <= memory[word_b];
                out_b_high <= memory[word_b + 10'd1];
            end else if (WEB) begin
                memory[word_b] <= merged_b;
                if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= merged_b >> offset_b;
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    out_b <= memory[word_b] >> offset_b;
            end else
                out_b <= memory[word_b] >> offset_b;
        end

    wire [17:0] width_a_mask = width_mask(DATA_WIDTH_A);
    wire [17:0] width_b_mask = width_mask(DATA_WIDTH_B);
    wire [17:0] pins_a = DATA_WIDTH_B == 36 ? out_b : out_a & width_a_mask;
    wire [17:0] pins_b = DATA_WIDTH_B == 36 ? out_b_high : out_b & width_b_mask;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;

endmodule

`default_nettype wire
