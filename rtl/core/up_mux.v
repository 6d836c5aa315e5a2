`default_nettype none

// Round-robin merge of the class-L message sources onto up_lo, by whole
// messages. The grant is registered, and the granted source then passes
// straight through, so a source's beat is accepted exactly when link_tx
// accepts it.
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

    always @(*) begin
        in_ready  = locked ? (grant & {SOURCES{out_ready}}) : {SOURCES{1'b0}};
        out_valid = locked && |(grant & in_valid);
        out_last  = |(grant & in_last);
        out_data  = 64'd0;
        for (i = 0; i < SOURCES; i = i + 1)
            out_data = out_data | ({64{grant[i]}} & in_data[64*i +: 64]);
    end

    always @(posedge clk) begin
        if (rst) begin
            locked <= 1'b0;
            grant  <= {1'b1, {SOURCES-1{1'b0}}};
        end else if (!locked) begin
            if (found) begin
                locked <= 1'b1;
                grant  <= next;
            end
        end else if (out_valid && out_ready && out_last)
            locked <= 1'b0;
    end

endmodule

`default_nettype wire
