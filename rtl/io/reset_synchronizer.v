// Asynchronous assertion, synchronous release, with copies of the last stage
`default_nettype none

module reset_synchronizer #(
    parameter STAGES = 3,
    parameter COPIES = 0
) (
    input  wire              clk,
    input  wire              reset_async,
    output wire              rst,
    output wire [((COPIES > 0) ? COPIES : 1)-1:0] rst_copy
);

    reg [STAGES-1:0] chain;

    // Kept, so that synchronizers with the same clock and inputs stay apart
    // and each can sit beside its own logic.
    (* keep *)
    always @(posedge clk or posedge reset_async)
        if (reset_async)
            chain <= {STAGES{1'b1}};
        else
            chain <= {chain[STAGES-2:0], 1'b0};

    assign rst = chain[STAGES-1];

    // Each copy is a last stage of its own, equal to rst in every cycle, so
    // a reset net with thousands of loads can be split by unit.
    genvar index;
    generate
        if (COPIES == 0) begin : no_copy
            assign rst_copy = 1'b0;
        end
        for (index = 0; index < COPIES; index = index + 1) begin : copy
            reg held;
            (* keep *)
            always @(posedge clk or posedge reset_async)
                if (reset_async)
                    held <= 1'b1;
                else
                    held <= chain[STAGES-2];
            assign rst_copy[index] = held;
        end
    endgenerate

endmodule

`default_nettype wire
