// Second-level reset copies, one for each block of logic
`default_nettype none

module reset_fanout #(
    parameter COPIES = 2
) (
    input  wire              clk,
    input  wire              rst,
    output wire [COPIES-1:0] rst_copy
);

    // Each copy asserts with its input and releases one clock later, so every
    // load of a domain reset sits exactly one stage behind its synchronizer.
    // The keep is on the always block because a kept reg is still merged
    // with its twins by opt_merge.
    genvar index;
    generate
        for (index = 0; index < COPIES; index = index + 1) begin : copy
            reg held;
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    held <= 1'b1;
                else
                    held <= 1'b0;
            assign rst_copy[index] = held;
        end
    endgenerate

endmodule

`default_nettype wire
