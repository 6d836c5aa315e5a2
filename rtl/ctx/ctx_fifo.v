`default_nettype none

// Show-ahead FIFO. Up to 64 entries it normally sits in distributed RAM and
// the head is read straight from the RAM. Deeper ones, and any with BLOCK
// set, sit in block RAM with a registered read of the entry the output will
// show next, and a write to that entry in the same clock is forwarded. Either
// way the head is valid the clock after its write. LATE drops the forwarding
// of a wide block FIFO, so a head written in the clock it was read is shown
// a clock later instead.
module ctx_fifo #(
    parameter WIDTH = 8,
    parameter ADDR  = 4,
    parameter BLOCK = 0,
    parameter LATE  = 0
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data,

    output reg  [ADDR:0]    count
);

    reg  [ADDR-1:0] write_pointer;
    reg  [ADDR-1:0] read_pointer;

    wire push = in_valid && in_ready;
    wire pop  = out_valid && out_ready;
    wire [ADDR-1:0] read_next = read_pointer + {{(ADDR-1){1'b0}}, pop};

    // the head's RAM read collided with its write in the clock before
    wire            head_stale;

    assign in_ready  = !rst && (count != (1 << ADDR));
    assign out_valid = (count != 0) && !head_stale;

    // forwarding select, one register for each 36-bit slice of the width
    localparam SLICES = (WIDTH + 35) / 36;

    generate
        if ((BLOCK || ADDR > 6) && LATE) begin : late_read
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] mem [0:(1<<ADDR)-1];
            reg [WIDTH-1:0] ram_q;
            reg             stale;

            always @(posedge clk)
                if (push)
                    mem[write_pointer] <= in_data;

            always @(posedge clk) begin
                ram_q <= mem[read_next];
                stale <= !rst && push && (write_pointer == read_next);
            end

            assign out_data   = ram_q;
            assign head_stale = stale;
        end else if (BLOCK || ADDR > 6) begin : block_read
            // A read of the entry written in the same clock is forwarded, so
            // the RAM's own result for that collision is never used.
            (* ram_style = "block", no_rw_check *)
            reg [WIDTH-1:0] mem [0:(1<<ADDR)-1];
            reg [WIDTH-1:0] ram_q;
            reg [WIDTH-1:0] forward_data;

            always @(posedge clk)
                if (push)
                    mem[write_pointer] <= in_data;

            always @(posedge clk) begin
                ram_q        <= mem[read_next];
                forward_data <= in_data;
            end

            assign head_stale = 1'b0;

            genvar s;
            for (s = 0; s < SLICES; s = s + 1) begin : slice
                localparam LOW  = 36 * s;
                localparam HIGH = (36 * s + 35 < WIDTH) ? 36 * s + 35 : WIDTH - 1;
                (* keep *) reg forward;
                (* keep *)
                always @(posedge clk)
                    forward <= push && (write_pointer == read_next);
                assign out_data[HIGH:LOW] = forward ? forward_data[HIGH:LOW] : ram_q[HIGH:LOW];
            end
        end else begin : distributed_read
            reg [WIDTH-1:0] mem [0:(1<<ADDR)-1];

            assign head_stale = 1'b0;

            always @(posedge clk)
                if (push)
                    mem[write_pointer] <= in_data;

            assign out_data = mem[read_pointer];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {ADDR{1'b0}};
            read_pointer  <= {ADDR{1'b0}};
            count         <= {(ADDR+1){1'b0}};
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            read_pointer <= read_next;
            count <= count + {{ADDR{1'b0}}, push} - {{ADDR{1'b0}}, pop};
        end
    end

endmodule

`default_nettype wire
