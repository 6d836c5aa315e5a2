`default_nettype none

// Parking buffer and its lists. A parked frame takes its cells one a clock,
// fresh ones first and then from the free list, and its cells are linked in
// a cell list while the frame is linked to the one parked before it in the
// same entry. The streamer walks a replayed frame's cells for frame_mover,
// or frees a dropped frame's cells, once the frame's outcome is known.
module ctx_parking (
    input  wire          clk,
    input  wire          rst,

    // park sequence, driven by the front end
    input  wire          park_start,
    input  wire [5:0]    park_cells,
    input  wire          park_active,
    output wire          park_cells_done,
    input  wire          park_push,
    input  wire [1:0]    park_port,
    input  wire          park_linked,
    input  wire [8:0]    park_last_cell,
    output reg  [8:0]    park_first,
    output wire [9:0]    free_total,
    output reg  [9:0]    park_issued,

    // cells handed to frame_mover for a PARK disposition
    output wire          park_cell_valid,
    input  wire          park_cell_ready,
    output wire [8:0]    park_cell_index,
    input  wire          disp_fire,
    input  wire          disp_ready,
    input  wire          disp_park,

    // parking RAM, frame_mover first, descriptor reads in idle clocks
    input  wire          pk_wr_en,
    input  wire [11:0]   pk_wr_addr,
    input  wire [63:0]   pk_wr_data,
    input  wire          pk_rd_en,
    input  wire [11:0]   pk_rd_addr,
    output wire [63:0]   pk_rd_data,
    input  wire          desc_read,
    input  wire [11:0]   desc_address,
    output wire          desc_read_now,

    // frame side tables, read by the replay engine
    input  wire          side_read,
    input  wire [8:0]    side_address,
    output wire [7:0]    side_fields,
    output wire [8:0]    frame_next_q,
    output wire          side_written,

    // streamer jobs and frame outcomes
    input  wire          job_push,
    input  wire [15:0]   job_data,
    output wire          job_ready,
    output wire          job_pending,
    input  wire          outcome_push,
    input  wire          outcome_deliver,
    output wire [3:0]    outcome_count,
    output wire          streamer_idle,

    // cells to frame_mover for a replay, and cells freed by it
    output wire          rp_cell_valid,
    input  wire          rp_cell_ready,
    output wire [8:0]    rp_cell_index,
    input  wire          rp_free_valid,
    input  wire [8:0]    rp_free_index
);

    // ------------------------------------------------------------------
    // Cell allocation
    reg  [9:0]   fresh;            // cells never handed out yet
    reg  [5:0]   park_left;
    reg  [8:0]   park_previous;
    reg          park_started;
    wire         free_head_valid;
    wire [8:0]   free_head;
    wire [9:0]   free_count;
    wire         cell_available = !fresh[9] || free_head_valid;
    wire [8:0]   cell_next = !fresh[9] ? fresh[8:0] : free_head;
    wire         cell_take = park_active && (park_left != 6'd0) && cell_available;
    wire         free_pop  = cell_take && fresh[9];
    assign free_total      = (10'd512 - fresh) + free_count;
    assign park_cells_done = park_active && ((park_left == 6'd0) || (park_left == 6'd1 && cell_available));

    reg  [9:0]   park_done;
    always @(posedge clk) begin
        if (rst) begin
            fresh       <= 10'd0;
            park_issued <= 10'd0;
        end else begin
            if (park_start) begin
                park_left    <= park_cells;
                park_started <= 1'b0;
            end
            if (cell_take) begin
                park_left     <= park_left - 6'd1;
                park_previous <= cell_next;
                park_started  <= 1'b1;
                if (!park_started)
                    park_first <= cell_next;
                if (!fresh[9])
                    fresh <= fresh + 10'd1;
            end
            if (park_push)
                park_issued <= park_issued + 10'd1;
        end
    end

    // frame_mover finishes a PARK when it next shows ready
    reg mover_parking;
    always @(posedge clk) begin
        if (rst) begin
            mover_parking <= 1'b0;
            park_done     <= 10'd0;
        end else if (disp_ready) begin
            if (mover_parking)
                park_done <= park_done + 10'd1;
            mover_parking <= disp_fire && disp_park;
        end
    end

    // ------------------------------------------------------------------
    // Side tables
    wire [8:0]   cell_link_q;
    wire [17:0]  side_q;
    assign side_fields = side_q[7:0];
    wire         link_read;
    wire [8:0]   link_address;

    // per frame, at its first cell: park number, port, cells
    ctx_ram #(.WIDTH(18), .ADDR(9)) side_ram (
        .clk (clk),
        .wr_en (park_push), .wr_addr (park_first), .wr_data ({park_issued, park_port, park_cells}),
        .rd_en (side_read), .rd_addr (side_address), .rd_data (side_q)
    );

    // first cell of the frame parked after this one
    ctx_ram #(.WIDTH(9), .ADDR(9)) frame_next_ram (
        .clk (clk),
        .wr_en (park_push && park_linked), .wr_addr (park_last_cell),
        .wr_data (park_first),
        .rd_en (side_read), .rd_addr (side_address), .rd_data (frame_next_q)
    );

    // next cell of the same frame
    ctx_ram #(.WIDTH(9), .ADDR(9)) cell_link_ram (
        .clk (clk),
        .wr_en (cell_take && park_started), .wr_addr (park_previous), .wr_data (cell_next),
        .rd_en (link_read), .rd_addr (link_address), .rd_data (cell_link_q)
    );

    // A frame is still being parked while its park number lies between the
    // parks done and the parks issued. A test of its age against half the
    // number range fails once more than 511 frames park behind a waiting frame.
    wire [9:0]   park_ahead = side_q[17:8] - park_done;
    wire [9:0]   park_open  = park_issued - park_done;
    assign side_written     = (park_ahead >= park_open);

    assign desc_read_now = desc_read && !pk_rd_en;
    ctx_ram #(.WIDTH(64), .ADDR(12)) parking_ram (
        .clk (clk),
        .wr_en (pk_wr_en), .wr_addr (pk_wr_addr), .wr_data (pk_wr_data),
        .rd_en (pk_rd_en || desc_read_now), .rd_addr (pk_rd_en ? pk_rd_addr : desc_address),
        .rd_data (pk_rd_data)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire spare_ready_cells, spare_ready_free, spare_ready_outcome;
    wire [9:0] spare_count_cells;
    wire [3:0] spare_count_jobs;
    /* verilator lint_on UNUSEDSIGNAL */
    ctx_fifo #(.WIDTH(9), .ADDR(9)) park_cell_fifo (
        .clk (clk), .rst (rst),
        .in_valid (cell_take), .in_ready (spare_ready_cells), .in_data (cell_next),
        .out_valid (park_cell_valid), .out_ready (park_cell_ready), .out_data (park_cell_index),
        .count (spare_count_cells)
    );

    // free cells: released by replays, or by the streamer for dropped frames
    wire         streamer_free;
    wire [8:0]   streamer_cell;
    wire         streamer_free_now = streamer_free && !rp_free_valid;
    ctx_fifo #(.WIDTH(9), .ADDR(9)) free_fifo (
        .clk (clk), .rst (rst),
        .in_valid (rp_free_valid || streamer_free_now), .in_ready (spare_ready_free),
        .in_data (rp_free_valid ? rp_free_index : streamer_cell),
        .out_valid (free_head_valid), .out_ready (free_pop), .out_data (free_head),
        .count (free_count)
    );

    // ------------------------------------------------------------------
    // Streamer jobs: {cell, cells, needs an outcome}
    wire         job_valid;
    wire [15:0]  job_head;
    wire         job_pop;
    ctx_fifo #(.WIDTH(16), .ADDR(3)) job_fifo (
        .clk (clk), .rst (rst),
        .in_valid (job_push), .in_ready (job_ready), .in_data (job_data),
        .out_valid (job_valid), .out_ready (job_pop), .out_data (job_head),
        .count (spare_count_jobs)
    );
    assign job_pending = job_valid;

    wire         outcome_valid;
    wire         outcome_head;
    wire         outcome_pop;
    ctx_fifo #(.WIDTH(1), .ADDR(3)) outcome_fifo (
        .clk (clk), .rst (rst),
        .in_valid (outcome_push), .in_ready (spare_ready_outcome), .in_data (outcome_deliver),
        .out_valid (outcome_valid), .out_ready (outcome_pop), .out_data (outcome_head),
        .count (outcome_count)
    );

    // Streamer: hands a delivered frame's cells to frame_mover, frees a dropped frame's cells
    localparam [1:0] ST_IDLE = 2'd0, ST_OUTCOME = 2'd1, ST_CELL = 2'd2, ST_LINK = 2'd3;
    reg  [1:0]   st_state;
    reg          st_deliver;
    reg  [5:0]   st_left;
    reg  [8:0]   st_cell;
    wire         st_step = (st_state == ST_CELL) && (st_deliver ? rp_cell_ready : streamer_free_now);
    assign rp_cell_valid = (st_state == ST_CELL) && st_deliver;
    assign rp_cell_index = st_cell;
    assign job_pop       = (st_state == ST_IDLE) && job_valid;
    assign outcome_pop   = (st_state == ST_OUTCOME) && outcome_valid;
    assign streamer_free = (st_state == ST_CELL) && !st_deliver;
    assign streamer_cell = st_cell;
    assign link_read     = st_step && (st_left != 6'd1);
    assign link_address  = st_cell;
    assign streamer_idle = (st_state == ST_IDLE);

    always @(posedge clk) begin
        if (rst)
            st_state <= ST_IDLE;
        else case (st_state)
            ST_IDLE:
                if (job_valid) begin
                    st_cell    <= job_head[15:7];
                    st_left    <= job_head[6:1];
                    st_deliver <= 1'b0;
                    st_state   <= job_head[0] ? ST_OUTCOME : ST_CELL;
                end
            ST_OUTCOME:
                if (outcome_valid) begin
                    st_deliver <= outcome_head;
                    st_state   <= ST_CELL;
                end
            ST_CELL:
                if (st_step) begin
                    st_left  <= st_left - 6'd1;
                    st_state <= (st_left == 6'd1) ? ST_IDLE : ST_LINK;
                end
            default: begin // ST_LINK
                st_cell  <= cell_link_q;
                st_state <= ST_CELL;
            end
        endcase
    end

endmodule

`default_nettype wire
