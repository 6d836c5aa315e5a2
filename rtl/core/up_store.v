`default_nettype none

// Store-and-forward buffer in front of one up_mux source. A message is offered
// only once its last beat is in, and then leaves at one beat a clock, so a source
// that writes its beats slowly never holds the upstream sender between them.
// Messages must be shorter than the buffer.
module up_store #(
    parameter ADDR_BITS = 5
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire        in_last,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire        out_last
);
    localparam DEPTH = 1 << ADDR_BITS;

    (* ram_style = "distributed" *)
    reg  [64:0]          mem [0:DEPTH-1];
    reg  [ADDR_BITS:0]   write_pointer;
    reg  [ADDR_BITS:0]   read_pointer;
    reg  [ADDR_BITS:0]   whole;          // messages complete and not wholly taken
    reg  [64:0]          head;
    reg                  head_valid;

    wire push = in_valid && in_ready;
    wire pop  = out_valid && out_ready;
    wire move = (read_pointer != write_pointer) && (!head_valid || pop);

    // The room test is registered from the pointers' next values, so in_ready
    // is the same in every clock as the test on the pointers themselves, but
    // leaves a flip-flop: the writer sits far from this buffer.
    wire [ADDR_BITS:0] write_next = write_pointer + {{ADDR_BITS{1'b0}}, push};
    wire [ADDR_BITS:0] read_next  = read_pointer + {{ADDR_BITS{1'b0}}, move};
    reg                room;

    always @(posedge clk)
        room <= rst || ((write_next - read_next) != DEPTH[ADDR_BITS:0]);

    assign in_ready  = !rst && room;
    assign out_valid = head_valid && (whole != {(ADDR_BITS + 1){1'b0}});
    assign out_data  = head[63:0];
    assign out_last  = head[64];

    always @(posedge clk)
        if (push)
            mem[write_pointer[ADDR_BITS-1:0]] <= {in_last, in_data};

    always @(posedge clk)
        if (move)
            head <= mem[read_pointer[ADDR_BITS-1:0]];

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {(ADDR_BITS + 1){1'b0}};
            read_pointer  <= {(ADDR_BITS + 1){1'b0}};
            whole         <= {(ADDR_BITS + 1){1'b0}};
            head_valid    <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (move)
                read_pointer <= read_pointer + 1'b1;
            if (move)
                head_valid <= 1'b1;
            else if (pop)
                head_valid <= 1'b0;
            whole <= whole + {{ADDR_BITS{1'b0}}, push && in_last} - {{ADDR_BITS{1'b0}}, pop && out_last};
        end
    end

endmodule

`default_nettype wire
