`default_nettype none

// Round-robin merge of the class-L message sources onto up_lo, by whole
// messages. The grant is registered and the granted source's beats go into
// a two-entry output slice, whose ready is a flip-flop too, so neither
// link_tx's ready nor a source's valid passes through the merge in the
// same clock. A message ends its grant when its last beat enters the slice.
module up_mux #(
    parameter SOURCES = 7
) (
    input  wire                  clk,
    input  wire                  rst,

    input  wire [SOURCES-1:0]    in_valid,
    output reg  [SOURCES-1:0]    in_ready,
    input  wire [64*SOURCES-1:0] in_data,
    input  wire [SOURCES-1:0]    in_last,

    output reg                   out_valid,
    input  wire                  out_ready,
    output reg  [63:0]           out_data,
    output reg                   out_last
);

    reg               locked;
    reg [SOURCES-1:0] grant;
    integer           i;

    // Next requester after the current grant: the lowest one above it, or
    // failing that the lowest of all
    wire [SOURCES-1:0] above = in_valid & ~((grant << 1) - {{SOURCES-1{1'b0}}, 1'b1});
    wire [SOURCES-1:0] next  = (|above) ? (above & (~above + {{SOURCES-1{1'b0}}, 1'b1}))
                                        : (in_valid & (~in_valid + {{SOURCES-1{1'b0}}, 1'b1}));
    wire               found = |in_valid;

    // Granted source
    reg        slice_ready;
    reg        chosen_valid;
    reg        chosen_last;
    reg [63:0] chosen_data;

    always @(*) begin
        in_ready     = (locked && slice_ready) ? grant : {SOURCES{1'b0}};
        chosen_valid = locked && |(grant & in_valid);
        chosen_last  = |(grant & in_last);
        chosen_data  = 64'd0;
        for (i = 0; i < SOURCES; i = i + 1)
            chosen_data = chosen_data | ({64{grant[i]}} & in_data[64*i +: 64]);
    end

    wire take = chosen_valid && slice_ready;

    always @(posedge clk) begin
        if (rst) begin
            locked <= 1'b0;
            grant  <= {1'b1, {SOURCES-1{1'b0}}};
        end else if (!locked) begin
            if (found) begin
                locked <= 1'b1;
                grant  <= next;
            end
        end else if (take && chosen_last)
            locked <= 1'b0;
    end

    // Output slice
    reg        spare_valid;
    reg        spare_last;
    reg [63:0] spare_data;
    wire       out_free = !out_valid || out_ready;

    always @(posedge clk) begin
        if (out_free) begin
            out_data <= spare_valid ? spare_data : chosen_data;
            out_last <= spare_valid ? spare_last : chosen_last;
        end
        if (take && !out_free) begin
            spare_data <= chosen_data;
            spare_last <= chosen_last;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
            slice_ready <= 1'b0;
        end else if (out_free) begin
            out_valid   <= spare_valid || take;
            spare_valid <= 1'b0;
            slice_ready <= 1'b1;
        end else if (take) begin
            spare_valid <= 1'b1;
            slice_ready <= 1'b0;
        end
    end

endmodule

`default_nettype wire
