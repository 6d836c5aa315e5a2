`default_nettype none

// MDIO masters for the two management buses, bus 0 with PHY0 to PHY2 at
// addresses 0 to 2 and bus 1 with PHY3 at address 3. Each bus polls the basic
// status register of its PHYs in turn for the link bit, one every
// POLL_CYCLES, and polls all of them back to back after a reset or a PHY
// interrupt. Between polls it runs the clause 22 read or write that the
// register block asks for. MDC is the core clock divided by 40 (2.25 MHz).
module mdio_poll #(
    parameter HALF_PERIOD = 20,
    parameter POLL_CYCLES = 90000
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        poll_now,
    output wire [1:0]  mdc,
    output wire [1:0]  mdio_out,
    output wire [1:0]  mdio_oe,
    input  wire [1:0]  mdio_in,
    output reg  [3:0]  link_status,

    input  wire [1:0]  command_valid,
    input  wire [26:0] command,
    output wire [1:0]  busy,
    output wire [1:0]  no_answer,
    output wire [31:0] read_data
);

    localparam [4:0] BASIC_STATUS = 5'd1;

    wire [1:0] link_done;
    wire [1:0] link_bit;
    wire [3:0] link_phy;

    genvar bus;
    generate
        for (bus = 0; bus < 2; bus = bus + 1) begin : master
            // PHY addresses polled on this bus
            localparam [1:0] FIRST_PHY = (bus == 0) ? 2'd0 : 2'd3;
            localparam [1:0] LAST_PHY  = (bus == 0) ? 2'd2 : 2'd3;
            localparam [1:0] PHYS      = LAST_PHY - FIRST_PHY + 2'd1;

            reg [16:0] wait_count;
            reg [5:0]  divider;
            reg        clock_level;
            reg [6:0]  bit_index;
            reg        running;
            reg        requested;
            reg        pending;
            reg [26:0] pending_command;
            reg        writing;
            reg [4:0]  phy;
            reg [4:0]  register;
            reg [15:0] write_value;
            reg [1:0]  poll_phy;
            reg [1:0]  sweep_left;
            reg [15:0] shift;
            reg        answered;
            (* async_reg = "true" *) reg [1:0] in_sync;
            reg        poll_done;       // a poll has finished
            reg        status_link;
            reg [15:0] last_read;
            reg        last_no_answer;

            // Frame: 32 preamble ones, start 01, opcode, PHY and register
            // address, turnaround, 16 data bits. A read leaves the bus from
            // the turnaround on.
            wire [63:0] frame = {32'hFFFF_FFFF, 2'b01, writing ? 2'b01 : 2'b10, phy, register,
                                 2'b10, write_value};
            wire        driving   = running && (writing || bit_index < 7'd46);
            wire [5:0]  frame_bit = 6'd63 - bit_index[5:0];
            wire        bus_out   = driving ? frame[frame_bit] : 1'b1;

            assign mdc[bus]                 = clock_level;
            assign mdio_out[bus]            = bus_out;
            assign mdio_oe[bus]             = driving;
            assign busy[bus]                = pending || (running && requested);
            assign no_answer[bus]           = last_no_answer;
            assign read_data[16*bus +: 16]  = last_read;
            assign link_done[bus]           = poll_done;
            assign link_bit[bus]            = status_link;
            assign link_phy[2*bus +: 2]     = phy[1:0];

            always @(posedge clk) begin
                poll_done <= 1'b0;
                if (rst) begin
                    wait_count     <= 17'd0;
                    divider        <= 6'd0;
                    clock_level    <= 1'b0;
                    bit_index      <= 7'd0;
                    running        <= 1'b0;
                    requested      <= 1'b0;
                    pending        <= 1'b0;
                    writing        <= 1'b0;
                    poll_phy       <= FIRST_PHY;
                    sweep_left     <= PHYS;
                    in_sync        <= 2'b11;
                    last_read      <= 16'd0;
                    last_no_answer <= 1'b0;
                end else begin
                    in_sync <= {in_sync[0], mdio_in[bus]};

                    if (command_valid[bus]) begin
                        pending         <= 1'b1;
                        pending_command <= command;
                    end
                    if (poll_now)
                        sweep_left <= PHYS;

                    if (!running) begin
                        if (wait_count != POLL_CYCLES[16:0])
                            wait_count <= wait_count + 17'd1;
                        bit_index   <= 7'd0;
                        divider     <= 6'd0;
                        clock_level <= 1'b0;
                        answered    <= 1'b1;
                        // A requested access goes first; the next poll waits for it
                        if (pending && !command_valid[bus]) begin
                            pending     <= 1'b0;
                            running     <= 1'b1;
                            requested   <= 1'b1;
                            writing     <= pending_command[26];
                            phy         <= pending_command[25:21];
                            register    <= pending_command[20:16];
                            write_value <= pending_command[15:0];
                        end else if (wait_count == POLL_CYCLES[16:0] || sweep_left != 2'd0) begin
                            if (sweep_left != 2'd0 && !poll_now)
                                sweep_left <= sweep_left - 2'd1;
                            wait_count  <= 17'd0;
                            running     <= 1'b1;
                            requested   <= 1'b0;
                            writing     <= 1'b0;
                            phy         <= {3'd0, poll_phy};
                            register    <= BASIC_STATUS;
                            write_value <= 16'd0;
                        end
                    end else if (divider == HALF_PERIOD[5:0] - 6'd1) begin
                        divider     <= 6'd0;
                        clock_level <= ~clock_level;

                        // Data changes after the falling edge and is sampled
                        // at the rising edge.
                        if (clock_level) begin
                            bit_index <= bit_index + 7'd1;
                            if (bit_index == 7'd63) begin
                                running    <= 1'b0;
                                poll_done <= !requested;
                                if (requested && !writing) begin
                                    last_read      <= shift;
                                    last_no_answer <= !answered;
                                end
                                // Bit 2 of the basic status register: link up
                                status_link <= shift[2];
                                if (!requested)
                                    poll_phy <= (poll_phy == LAST_PHY) ? FIRST_PHY : poll_phy + 2'd1;
                                requested <= 1'b0;
                            end
                        end else if (bit_index == 7'd47) begin
                            // The PHY drives the second turnaround bit low
                            answered <= !in_sync[1];
                        end else if (bit_index >= 7'd48) begin
                            shift <= {shift[14:0], in_sync[1]};
                        end
                    end else begin
                        divider <= divider + 6'd1;
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk)
        if (rst)
            link_status <= 4'd0;
        else begin
            if (link_done[0])
                link_status[link_phy[1:0]] <= link_bit[0];
            if (link_done[1])
                link_status[link_phy[3:2]] <= link_bit[1];
        end

endmodule

`default_nettype wire
