// Reset generation for every clock domain
`default_nettype none

module toe_resets #(
    parameter MONITOR_WINDOW = 2500,
    parameter RX_EXPECTED = 12500,
    parameter RX_TOLERANCE = 125,
    parameter LINK_RX_EXPECTED = 15000,
    parameter LINK_RX_TOLERANCE = 150,
    parameter REQUEST_CYCLES = 16,
    parameter CORE_COPIES = 21
) (
    input  wire       clk_ref,
    input  wire       board_reset_n,
    input  wire       lock_ul,
    input  wire       lock_ur,
    input  wire       lock_ll,
    input  wire       lock_lr,
    input  wire       link_tx_ready,
    input  wire       link_rx_ready,

    input  wire [3:0] clk_rx,
    input  wire       clk_tx125,
    input  wire       clk_sram,
    input  wire       clk_link_tx,
    input  wire       clk_link_rx,
    input  wire       clk_core,

    input  wire [8:0] reset_request,

    output wire       rst_ref,
    output wire [3:0] rst_rx,
    output wire       rst_tx125,
    output wire [3:0] rst_tx125_port,
    output wire       rst_sram,
    output wire [1:0] rst_sram_copy,
    output wire       rst_link_tx,
    output wire [1:0] rst_link_tx_copy,
    output wire       rst_link_rx,
    output wire [1:0] rst_link_rx_copy,
    output wire       rst_core,
    output wire [CORE_COPIES-1:0] rst_core_copy,
    output wire       rst_core_cold,
    output wire [3:0] rx_clock_ok,
    output wire       link_rx_clock_ok
);

    // Every domain has its own synchronizer. Its asynchronous input is the OR
    // of the board reset, the lock of the PLL that drives it, the activity
    // monitor of a received clock, and a stretched request from the core
    // registers. Release is synchronous to the domain clock, so a domain
    // whose clock has stopped stays in reset until the clock returns.

    localparam REQUEST_RX = 0;
    localparam REQUEST_TX125 = 4;
    localparam REQUEST_SRAM = 5;
    localparam REQUEST_LINK_TX = 6;
    localparam REQUEST_LINK_RX = 7;
    localparam REQUEST_CORE = 8;
    localparam [4:0] REQUEST_LAST = REQUEST_CYCLES - 1;

    // Board reset. A second copy feeds the asynchronous inputs below, so
    // that rst_ref itself is only ever used as a synchronous reset.
    wire board_reset;

    reset_synchronizer board_sync (
        .clk(clk_ref),
        .reset_async(~board_reset_n),
        .rst(rst_ref),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_copy()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    reset_synchronizer board_async_sync (
        .clk(clk_ref),
        .reset_async(~board_reset_n),
        .rst(board_reset),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_copy()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // Received clock monitors
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : rx_monitor
            clock_monitor #(
                .WINDOW(MONITOR_WINDOW),
                .EXPECTED(RX_EXPECTED),
                .TOLERANCE(RX_TOLERANCE)
            ) monitor (
                .clk_ref(clk_ref),
                .rst_ref(rst_ref),
                .reset_async(board_reset),
                .clk_monitored(clk_rx[index]),
                .clock_ok(rx_clock_ok[index])
            );
        end
    endgenerate

    clock_monitor #(
        .WINDOW(MONITOR_WINDOW),
        .EXPECTED(LINK_RX_EXPECTED),
        .TOLERANCE(LINK_RX_TOLERANCE)
    ) link_rx_monitor (
        .clk_ref(clk_ref),
        .rst_ref(rst_ref),
        .reset_async(board_reset),
        .clk_monitored(clk_link_rx),
        .clock_ok(link_rx_clock_ok)
    );

    // Reference-domain causes, one register each so the reset inputs cannot glitch
    reg [3:0] rx_bad;
    reg link_tx_bad;
    reg link_rx_bad;

    always @(posedge clk_ref)
        if (rst_ref) begin
            rx_bad <= 4'hf;
            link_tx_bad <= 1'b1;
            link_rx_bad <= 1'b1;
        end else begin
            rx_bad <= ~rx_clock_ok;
            link_tx_bad <= ~link_tx_ready;
            link_rx_bad <= ~(link_rx_clock_ok & link_rx_ready);
        end

    // Core requests, stretched in the core domain. The stretcher runs on the
    // cold reset only, so a core request cannot cut its own pulse short.
    reg [4:0] request_count [0:8];
    reg [8:0] request_level;
    integer request_index;
    wire rst_stretcher;

    reset_fanout #(
        .COPIES(1)
    ) stretcher_reset_copy (
        .clk(clk_core),
        .rst(rst_core_cold),
        .rst_copy(rst_stretcher)
    );

    always @(posedge clk_core)
        for (request_index = 0; request_index < 9; request_index = request_index + 1)
            if (rst_stretcher) begin
                request_count[request_index] <= 5'd0;
                request_level[request_index] <= 1'b0;
            end else if (reset_request[request_index]) begin
                request_count[request_index] <= REQUEST_LAST;
                request_level[request_index] <= 1'b1;
            end else if (request_count[request_index] != 5'd0)
                request_count[request_index] <= request_count[request_index] - 5'd1;
            else
                request_level[request_index] <= 1'b0;

    // Domain synchronizers. A PLL_LL lock loss also holds every rx domain, so
    // that both sides of each port FIFO restart and the port counts clear with
    // the core.
    wire [3:0] rx_lock_bad = {~lock_lr | ~lock_ll, {3{~lock_ll}}};

    generate
        for (index = 0; index < 4; index = index + 1) begin : rx_reset
            reset_synchronizer sync (
                .clk(clk_rx[index]),
                .reset_async(board_reset | rx_bad[index] | rx_lock_bad[index] |
                             request_level[REQUEST_RX + index]),
                .rst(rst_rx[index]),
                /* verilator lint_off PINCONNECTEMPTY */
                .rst_copy()
                /* verilator lint_on PINCONNECTEMPTY */
            );
        end
    endgenerate

    reset_synchronizer tx125_sync (
        .clk(clk_tx125),
        .reset_async(board_reset | ~lock_ul | request_level[REQUEST_TX125]),
        .rst(rst_tx125),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_copy()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // One more tx125 synchronizer for each port, so that no tx125 net joins
    // the ports and each port's transmit logic can sit beside its own bank.
    generate
        for (index = 0; index < 4; index = index + 1) begin : tx125_port_reset
            reset_synchronizer sync (
                .clk(clk_tx125),
                .reset_async(board_reset | ~lock_ul | request_level[REQUEST_TX125]),
                .rst(rst_tx125_port[index]),
                /* verilator lint_off PINCONNECTEMPTY */
                .rst_copy()
                /* verilator lint_on PINCONNECTEMPTY */
            );
        end
    endgenerate

    reset_synchronizer #(.COPIES(2)) sram_sync (
        .clk(clk_sram),
        .reset_async(board_reset | ~lock_ul | request_level[REQUEST_SRAM]),
        .rst(rst_sram),
        .rst_copy(rst_sram_copy)
    );

    reset_synchronizer #(.COPIES(2)) link_tx_sync (
        .clk(clk_link_tx),
        .reset_async(board_reset | ~lock_ur | link_tx_bad | request_level[REQUEST_LINK_TX]),
        .rst(rst_link_tx),
        .rst_copy(rst_link_tx_copy)
    );

    reset_synchronizer #(.COPIES(2)) link_rx_sync (
        .clk(clk_link_rx),
        .reset_async(board_reset | link_rx_bad | request_level[REQUEST_LINK_RX]),
        .rst(rst_link_rx),
        .rst_copy(rst_link_rx_copy)
    );

    reset_synchronizer core_cold_sync (
        .clk(clk_core),
        .reset_async(board_reset | ~lock_ll),
        .rst(rst_core_cold),
        /* verilator lint_off PINCONNECTEMPTY */
        .rst_copy()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    reset_synchronizer #(.COPIES(CORE_COPIES)) core_sync (
        .clk(clk_core),
        .reset_async(board_reset | ~lock_ll | request_level[REQUEST_CORE]),
        .rst(rst_core),
        .rst_copy(rst_core_copy)
    );

endmodule

`default_nettype wire
