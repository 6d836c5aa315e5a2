`default_nettype none
// Gray-pointer FIFO between two clocks, with a registered read stage

module lookup_async_fifo #(
    parameter WIDTH  = 64,
    parameter ADDR_W = 4
) (
    input  wire             clk_w,
    input  wire             clear_w,
    input  wire             w_valid,
    output wire             w_ready,
    input  wire [WIDTH-1:0] w_data,

    input  wire             clk_r,
    input  wire             clear_r,
    output reg              r_valid,
    input  wire             r_ready,
    output reg  [WIDTH-1:0] r_data
);

    localparam DEPTH = 1 << ADDR_W;

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // The pointers are cleared only while the other side is held, which the
    // owner of the two clear inputs guarantees, so a cleared pointer never
    // reaches a synchronizer that is in use.
    reg [ADDR_W:0] w_bin, w_gray;
    reg [ADDR_W:0] r_bin, r_gray;
    (* async_reg = "true" *) reg [ADDR_W:0] r_gray_w1, r_gray_w2;
    (* async_reg = "true" *) reg [ADDR_W:0] w_gray_r1, w_gray_r2;

    wire [ADDR_W:0] w_bin_next = w_bin + 1'b1;
    wire [ADDR_W:0] r_bin_next = r_bin + 1'b1;

    // Write side. The room for a word comes from a register: the FIFO is
    // not full after this cycle's push, against the read pointer as last
    // synchronized, so the writer's ready has no gray compare behind it.
    reg  room;
    assign w_ready = room && !clear_w;
    wire push = w_valid && w_ready;
    wire [ADDR_W:0] w_gray_after = push ? w_bin_next ^ (w_bin_next >> 1) : w_gray;

    always @(posedge clk_w)
        room <= !clear_w && w_gray_after != {~r_gray_w2[ADDR_W:ADDR_W-1], r_gray_w2[ADDR_W-2:0]};

    always @(posedge clk_w) begin
        r_gray_w1 <= r_gray;
        r_gray_w2 <= r_gray_w1;
        if (clear_w) begin
            w_bin  <= {(ADDR_W+1){1'b0}};
            w_gray <= {(ADDR_W+1){1'b0}};
        end else if (push) begin
            w_bin  <= w_bin_next;
            w_gray <= w_bin_next ^ (w_bin_next >> 1);
        end
    end

    always @(posedge clk_w)
        if (push)
            mem[w_bin[ADDR_W-1:0]] <= w_data;

    // read side
    wire empty = (r_gray == w_gray_r2);
    wire load  = !empty && (!r_valid || r_ready);

    always @(posedge clk_r) begin
        w_gray_r1 <= w_gray;
        w_gray_r2 <= w_gray_r1;
        if (clear_r) begin
            r_bin   <= {(ADDR_W+1){1'b0}};
            r_gray  <= {(ADDR_W+1){1'b0}};
            r_valid <= 1'b0;
        end else begin
            if (load) begin
                r_bin  <= r_bin_next;
                r_gray <= r_bin_next ^ (r_bin_next >> 1);
            end
            if (load)
                r_valid <= 1'b1;
            else if (r_ready)
                r_valid <= 1'b0;
        end
    end

    always @(posedge clk_r)
        if (load)
            r_data <= mem[r_bin[ADDR_W-1:0]];

endmodule
`default_nettype wire
