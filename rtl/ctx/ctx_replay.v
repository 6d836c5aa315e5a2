`default_nettype none

// Replay engine. It takes the entries that have installed, timed out or been
// cancelled in turn, and walks one entry's parked frames in order. Each frame
// of a live entry is read back (its four descriptor words) and handed to the
// front end as a replay or release item; a cancelled entry's frames are
// counted and freed without the front end. The walk moves on to the next
// entry as soon as the last item is handed over. The end of each walk is
// queued and taken once the walk's last item has committed, so the last
// replayed delivery is marked and the entry stays drained until it is sent.
module ctx_replay (
    input  wire          clk,
    input  wire          rst,

    // entry choice and fields from the miss table
    input  wire [6:0]    pick_service,
    input  wire [63:0]   entry_service,
    input  wire [15:0]   pick_conn,
    input  wire [8:0]    pick_head,
    input  wire [8:0]    entry_last_cell,
    input  wire [6:0]    entry_frame_count,
    input  wire          entry_dropping,
    input  wire [1:0]    entry_reason,
    output reg  [5:0]    entry,
    output reg  [5:0]    turn,

    // side tables and descriptor reads
    output wire          side_read,
    output wire [8:0]    side_address,
    input  wire [7:0]    side_q,
    input  wire [8:0]    frame_next_q,
    input  wire          side_written,
    output wire          desc_read,
    output wire [11:0]   desc_address,
    input  wire          desc_read_now,
    input  wire [63:0]   desc_data,

    // item to the front end
    output reg           item_valid,
    input  wire          item_taken,
    output reg  [15:0]   conn,
    output reg  [5:0]    cells,
    output reg  [1:0]    port,
    output reg  [135:0]  desc,
    input  wire          pop_allowed,
    output wire          pop_take,
    output wire [8:0]    pop_head,

    // streamer jobs
    output wire          job_push,
    output wire [15:0]   job_data,
    input  wire          job_ready,

    // the end of each walk
    input  wire          desc_pop,
    input  wire          commit_now,
    input  wire          held_valid,
    output wire          drain_set,
    output wire          walk_end,
    output wire          drain_clear,
    output wire [5:0]    end_entry,
    output wire          ends_empty,
    output wire          idle,

    // counted drops of a cancelled entry's frames
    output reg           drop_pending,
    output reg  [4:0]    drop_reason,
    output reg  [1:0]    drop_port,
    input  wire          drop_taken
);

    localparam [4:0] REASON_HOST_RESET = 5'd10;
    localparam [4:0] REASON_CORE_RESET = 5'd11;
    localparam [4:0] REASON_REMOVED    = 5'd15;
    localparam [1:0] CODE_HOST = 2'd1, CODE_CORE = 2'd2;

    localparam [2:0] PFE_IDLE = 3'd0, PFE_SIDE = 3'd1, PFE_CHECK = 3'd2, PFE_DESC = 3'd3,
                     PFE_ITEM = 3'd4, PFE_POP = 3'd5, PFE_LINK = 3'd6;
    reg  [2:0]   state;
    reg  [8:0]   cursor;
    reg          was_last;
    reg  [8:0]   next_frame;
    reg  [2:0]   desc_issue;
    reg  [2:0]   desc_got;
    reg          desc_pending;
    reg  [1:0]   desc_pending_word;
    reg          link_wait;
    reg          walk_items;
    wire         ends_ready;
    reg  [7:0]   taken;
    reg  [7:0]   committed;
    reg          side_checked;
    reg          side_written_q;

    always @(posedge clk) begin
        side_checked   <= (state == PFE_CHECK);
        side_written_q <= side_written;
    end
    wire more_frames = (entry_frame_count != 7'd1);
    wire side_ready  = side_checked && side_written_q;

    assign side_read    = (state == PFE_SIDE) || (state == PFE_LINK && !link_wait);
    assign side_address = cursor;
    assign desc_read    = (state == PFE_DESC) && (desc_issue != 3'd4);
    assign desc_address = {cursor, 1'b0, desc_issue[1:0]};
    assign pop_take     = (state == PFE_POP) && pop_allowed && ends_ready && !(was_last && more_frames);
    assign pop_head     = next_frame;
    assign job_push     = ((state == PFE_CHECK) && side_ready && entry_dropping && job_ready && !drop_pending) ||
                          item_taken;
    assign job_data     = {cursor, item_taken ? cells : side_q[5:0], item_taken};
    assign idle         = (state == PFE_IDLE);

    // Walk ends, taken once every item of the walk has committed. The next
    // commit is at least 4 clocks after the last one, so an end is always
    // taken before it and the held delivery belongs to the walk that ends.
    wire         last_pop = (state == PFE_POP) && pop_allowed && ends_ready && !more_frames;
    wire         ends_valid;
    wire [13:0]  ends_head;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   ends_count;
    /* verilator lint_on UNUSEDSIGNAL */
    // The count compare after the FIFO's RAM read is registered. An end
    // taken in the last clock is not taken again from the stale compare.
    reg          end_ready;
    reg          end_taken;
    wire         end_now;
    always @(posedge clk) begin
        end_ready <= ends_valid && (committed == ends_head[7:0]);
        end_taken <= end_now;
    end
    assign       end_now = end_ready && !end_taken && ends_valid && !commit_now;
    assign drain_set   = last_pop && walk_items;
    assign walk_end    = end_now && held_valid;
    assign drain_clear = end_now && !held_valid;
    assign end_entry   = ends_head[13:8];
    assign ends_empty  = !ends_valid;

    ctx_fifo #(.WIDTH(14), .ADDR(3)) ends (
        .clk (clk), .rst (rst),
        .in_valid (drain_set), .in_ready (ends_ready), .in_data ({entry, taken}),
        .out_valid (ends_valid), .out_ready (end_now), .out_data (ends_head),
        .count (ends_count)
    );

`ifndef SYNTHESIS
    // the pick skips the walked entry, so it needs no re-read of its state
    always @(posedge clk)
        if (!rst && state == PFE_IDLE && !pick_service[6] && !entry_service[pick_service[5:0]]) begin
            $display("FAIL %m: replay pick %0d is out of service", pick_service[5:0]);
            $stop;
        end
`endif

    function [4:0] code_reason;
        input [1:0] code;
        begin
            case (code)
            CODE_HOST: code_reason = REASON_HOST_RESET;
            CODE_CORE: code_reason = REASON_CORE_RESET;
            default:   code_reason = REASON_REMOVED;
            endcase
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            state        <= PFE_IDLE;
            item_valid   <= 1'b0;
            drop_pending <= 1'b0;
            turn         <= 6'd0;
            taken        <= 8'd0;
            committed    <= 8'd0;
        end else begin
            if (item_taken)
                taken <= taken + 8'd1;
            if (desc_pop)
                committed <= committed + 8'd1;
            if (drop_taken)
                drop_pending <= 1'b0;
            case (state)
            PFE_IDLE:
                if (!pick_service[6]) begin
                    entry  <= pick_service[5:0];
                    conn       <= pick_conn;
                    cursor     <= pick_head;
                    walk_items <= 1'b0;
                    state      <= PFE_SIDE;
                    turn   <= pick_service[5:0] + 6'd1;
                end
            PFE_SIDE: begin
                was_last <= (cursor == entry_last_cell);
                state    <= PFE_CHECK;
            end
            PFE_CHECK:
                if (side_ready) begin
                    cells      <= side_q[5:0];
                    port       <= side_q[7:6];
                    next_frame <= frame_next_q;
                    if (entry_dropping) begin
                        if (job_push) begin
                            drop_pending <= 1'b1;
                            drop_reason  <= code_reason(entry_reason);
                            drop_port    <= side_q[7:6];
                            state        <= PFE_POP;
                        end
                    end else begin
                        desc_issue   <= 3'd1;
                        desc_got     <= 3'd0;
                        desc_pending <= 1'b0;
                        state        <= PFE_DESC;
                    end
                end
            PFE_DESC: begin
                desc_pending      <= desc_read_now;
                desc_pending_word <= desc_issue[1:0];
                if (desc_read_now)
                    desc_issue <= desc_issue + 3'd1;
                // descriptor words 1 to 3, only the fields a replay uses
                if (desc_pending) begin
                    case (desc_pending_word)
                    2'd1:
                        desc[31:0] <= desc_data[31:0];
                    2'd2: begin
                        desc[87:32]   <= desc_data[63:8];
                        desc[135:128] <= desc_data[7:0];
                    end
                    default: begin
                        desc[116:88]  <= {desc_data[63:48], desc_data[28:18], desc_data[1:0]};
                        desc[127:117] <= desc_data[39:29];
                    end
                    endcase
                    desc_got <= desc_got + 3'd1;
                    if (desc_got == 3'd2) begin
                        item_valid <= 1'b1;
                        state      <= PFE_ITEM;
                    end
                end
            end
            PFE_ITEM:
                if (item_taken) begin
                    item_valid <= 1'b0;
                    walk_items <= 1'b1;
                    state      <= PFE_POP;
                end
            PFE_POP:
                if (pop_allowed && ends_ready) begin
                    if (was_last && more_frames) begin
                        // the next frame was linked after our read, read the link again
                        link_wait <= 1'b0;
                        state     <= PFE_LINK;
                    end else begin
                        cursor <= next_frame;
                        state  <= more_frames ? PFE_SIDE : PFE_IDLE;
                    end
                end
            default: // PFE_LINK
                if (!link_wait)
                    link_wait <= 1'b1;
                else begin
                    next_frame <= frame_next_q;
                    was_last   <= 1'b0;
                    state      <= PFE_POP;
                end
            endcase
        end
    end

endmodule

`default_nettype wire
