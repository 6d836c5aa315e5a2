`default_nettype none
// SRAM controller for the connection table. Commands from the core cross in
// one FIFO and read words come back in another; each read carries a tag that
// returns with its data. A reset of either side holds both FIFOs empty until
// the other side has seen it, so their pointers always restart together.

module sram_ctrl #(
    parameter RD_LATENCY = 5,   // cycles from ctl_a of a read to cap_rvalid
    parameter CMD_ADDR_W = 4,
    parameter RET_ADDR_W = 5
) (
    input  wire        clk_core,
    input  wire        rst_core,

    // core side: op 0 write, 1 read one word, 2 read four words
    input  wire        cmd_valid,
    output wire        cmd_ready,
    input  wire [1:0]  cmd_op,
    input  wire [18:0] cmd_addr,
    input  wire [35:0] cmd_wdata,
    input  wire [6:0]  cmd_tag,

    output wire        rd_valid,
    output wire [6:0]  rd_tag,
    output wire [1:0]  rd_word,
    output wire [35:0] rd_data,

    output wire        link_up,
    output reg         link_abort,

    input  wire        clk_sram,
    input  wire        rst_sram,

    output reg  [18:0] ctl_a,
    output wire        ctl_we_n,
    output reg         ctl_adv_ld_n,
    output wire        ctl_ce_n,
    output reg  [35:0] ctl_wdata,
    output reg         ctl_wdata_oe,
    input  wire [35:0] cap_rdata,
    input  wire        cap_rvalid
);

    localparam OP_WRITE = 2'd0;
    localparam OP_READ4 = 2'd2;

    // Link handshake, core side. REQUEST asks the SRAM side to hold; once it
    // reports that it holds and is out of its own reset, WAIT drops the
    // request and UP follows when the hold ends.
    localparam LINK_REQUEST = 2'd0;
    localparam LINK_WAIT    = 2'd1;
    localparam LINK_UP      = 2'd2;

    reg [1:0] link_state;
    reg [1:0] release_count;
    reg       request_c;
    (* async_reg = "true" *) reg hold_c1, hold_c2, release_c1, release_c2;
    reg       hold_s, need_s, release_s;

    always @(posedge clk_core) begin
        hold_c1    <= hold_s;
        hold_c2    <= hold_c1;
        release_c1 <= release_s;
        release_c2 <= release_c1;
    end

    always @(posedge clk_core) begin
        link_abort <= 1'b0;
        if (rst_core) begin
            link_state    <= LINK_REQUEST;
            request_c     <= 1'b1;
            release_count <= 2'd0;
        end else begin
            case (link_state)
                LINK_REQUEST:
                    if (release_c2) begin
                        release_count <= release_count + 1'b1;
                        if (release_count == 2'd3) begin
                            link_state <= LINK_WAIT;
                            request_c  <= 1'b0;
                        end
                    end else begin
                        release_count <= 2'd0;
                    end
                LINK_WAIT:
                    if (!hold_c2)
                        link_state <= LINK_UP;
                default:
                    if (hold_c2) begin
                        link_state    <= LINK_REQUEST;
                        request_c     <= 1'b1;
                        release_count <= 2'd0;
                        link_abort    <= 1'b1;
                    end
            endcase
        end
    end

    // request_c is its own register, equal to (link_state == LINK_REQUEST)
    // in every cycle, because a decode of the state could glitch into the
    // clk_sram synchronizer below.
    wire clear_c   = (link_state != LINK_UP) && hold_c2;
    assign link_up = (link_state == LINK_UP);

    // SRAM side of the handshake
    (* async_reg = "true" *) reg request_s1, request_s2;

    always @(posedge clk_sram) begin
        request_s1 <= request_c;
        request_s2 <= request_s1;
        if (rst_sram)
            need_s <= 1'b1;
        else if (request_s2)
            need_s <= 1'b0;
        hold_s    <= rst_sram || request_s2 || need_s;
        release_s <= !rst_sram && request_s2 && hold_s;
    end

    // crossing FIFOs
    wire [63:0] cmd_fifo_data;
    wire        cmd_fifo_valid;
    wire        cmd_fifo_ready;
    wire        cmd_fifo_w_ready;

    assign cmd_ready = link_up && cmd_fifo_w_ready;

    lookup_async_fifo #(.WIDTH(64), .ADDR_W(CMD_ADDR_W)) command_fifo (
        .clk_w(clk_core), .clear_w(clear_c),
        .w_valid(cmd_valid && link_up), .w_ready(cmd_fifo_w_ready),
        .w_data({cmd_op, cmd_addr, cmd_wdata, cmd_tag}),
        .clk_r(clk_sram), .clear_r(hold_s),
        .r_valid(cmd_fifo_valid), .r_ready(cmd_fifo_ready), .r_data(cmd_fifo_data)
    );

    wire [44:0] ret_fifo_data;
    wire        ret_fifo_valid;
    wire        ret_push;
    wire [44:0] ret_push_data;
    wire        ret_w_ready;

    lookup_async_fifo #(.WIDTH(45), .ADDR_W(RET_ADDR_W)) return_fifo (
        .clk_w(clk_sram), .clear_w(hold_s),
        .w_valid(ret_push), .w_ready(ret_w_ready), .w_data(ret_push_data),
        .clk_r(clk_core), .clear_r(clear_c),
        .r_valid(ret_fifo_valid), .r_ready(1'b1), .r_data(ret_fifo_data)
    );

    assign rd_valid = ret_fifo_valid && link_up;
    assign rd_tag   = ret_fifo_data[44:38];
    assign rd_word  = ret_fifo_data[37:36];
    assign rd_data  = ret_fifo_data[35:0];

    // command issue
    wire [1:0]  head_op    = cmd_fifo_data[63:62];
    wire [18:0] head_addr  = cmd_fifo_data[61:43];
    wire [35:0] head_wdata = cmd_fifo_data[42:7];
    wire [6:0]  head_tag   = cmd_fifo_data[6:0];

    reg  [1:0]  burst_left;
    reg  [18:0] burst_addr;
    reg  [1:0]  burst_word;
    reg  [6:0]  burst_tag;

    // Nothing new is issued from the first cycle of a reset on.
    wire stop = hold_s || rst_sram;

    // A read after a write waits one deselect cycle, because our drive of
    // the write word lasts until the capture edge, after the SRAM may start
    // driving the read. A write may follow a read directly (timing budget).
    reg  write_issued;
    wire turnaround = cmd_fifo_valid && head_op != OP_WRITE && write_issued;

    assign cmd_fifo_ready = !stop && (burst_left == 2'd0) && !turnaround;
    wire start = cmd_fifo_valid && cmd_fifo_ready;
    wire issue_burst = !stop && (burst_left != 2'd0);
    wire issue_read  = issue_burst || (start && head_op != OP_WRITE);
    wire issue_write = start && head_op == OP_WRITE;

    always @(posedge clk_sram) begin
        if (stop) begin
            burst_left <= 2'd0;
        end else if (issue_burst) begin
            burst_left <= burst_left - 1'b1;
            burst_addr <= burst_addr + 1'b1;
            burst_word <= burst_word + 1'b1;
        end else if (start && head_op == OP_READ4) begin
            burst_left <= 2'd3;
            burst_addr <= head_addr + 1'b1;
            burst_word <= 2'd1;
            burst_tag  <= head_tag;
        end
    end

    // Address and control. ADV/LD# stays low so that every cycle loads a
    // command or, with CE# high, a deselect. The enables are kept active
    // high because flip-flops power up at zero, which must mean idle.
    reg chip_enable, write_enable;

    always @(posedge clk_sram)
        write_issued <= issue_write;

    always @(posedge clk_sram) begin
        ctl_adv_ld_n <= 1'b0;
        chip_enable  <= issue_read || issue_write;
        write_enable <= issue_write;
    end

    // The address moves only with a command, so it is never unknown at the
    // pins after a reset.
    always @(posedge clk_sram)
        if (rst_sram)
            ctl_a <= 19'd0;
        else if (issue_read || issue_write)
            ctl_a <= issue_burst ? burst_addr : head_addr;

    assign ctl_ce_n = !chip_enable;
    assign ctl_we_n = !write_enable;

    // Write data follows its address by two clocks. This pipeline has no
    // reset, so a write whose address went out just before a reset still
    // gets its data.
    reg [35:0] wdata_0, wdata_1;
    reg        wdata_oe_0, wdata_oe_1;

    always @(posedge clk_sram) begin
        wdata_0      <= head_wdata;
        wdata_oe_0   <= issue_write;
        wdata_1      <= wdata_0;
        wdata_oe_1   <= wdata_oe_0;
        ctl_wdata    <= wdata_1;
        ctl_wdata_oe <= wdata_oe_1;
    end

    // read tags wait for their data
    reg [RD_LATENCY:0] line_valid;
    reg [8:0]          line_tag [0:RD_LATENCY];
    integer k;

    always @(posedge clk_sram) begin
        if (hold_s)
            line_valid <= {(RD_LATENCY+1){1'b0}};
        else
            line_valid <= {line_valid[RD_LATENCY-1:0], issue_read};
        line_tag[0] <= issue_burst ? {burst_tag, burst_word} : {head_tag, 2'd0};
        for (k = 1; k <= RD_LATENCY; k = k + 1)
            line_tag[k] <= line_tag[k-1];
    end

    // The core never has more reads outstanding than the return FIFO holds,
    // so ret_w_ready is only a guard. cap_rvalid duplicates line_valid and
    // is left to the testbench to check.
    assign ret_push      = line_valid[RD_LATENCY] && !hold_s && ret_w_ready;
    assign ret_push_data = {line_tag[RD_LATENCY], cap_rdata};

    /* verilator lint_off UNUSED */
    wire unused_cap_rvalid = cap_rvalid;
    /* verilator lint_on UNUSED */

endmodule
`default_nettype wire
