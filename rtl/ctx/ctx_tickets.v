`default_nettype none

// Delivery tickets, command completions, the flush walk and the core reset
// and cold restart sequences. Every committed delivery takes the next ticket,
// link reports mark tickets done, and a retire pointer passes over done ones.
// A command is answered once the tickets committed before it have retired and
// the write-backs it waited on are acknowledged. The flush walk steps one set
// at a time through the front end.
module ctx_tickets (
    input  wire          clk,
    input  wire          rst,
    input  wire          sweeping,
    input  wire [9:0]    sweep_index,

    // tickets
    input  wire          ticket_take,
    input  wire          ticket_advance,
    output reg  [10:0]   ticket_next,
    output reg  [10:0]   retire,
    input  wire          dlv_done_valid,
    output wire          dlv_done_ready,
    input  wire [9:0]    dlv_done_ticket,
    input  wire          dlv_done_discarded,
    input  wire [15:0]   dlv_done_conn_id,
    input  wire [31:0]   dlv_done_seq,

    // restores of discarded deliveries
    output wire          restore_valid,
    output wire [47:0]   restore_data,
    input  wire          restore_pop,

    // pending command slots
    output reg  [2:0]    slot_pick,
    input  wire          slot_decide,
    input  wire          slot_take,
    input  wire          slot_take_armed,
    input  wire [3:0]    slot_op,
    input  wire [3:0]    slot_status,
    input  wire [7:0]    slot_tag,
    input  wire [15:0]   slot_conn,
    input  wire [10:0]   slot_mark,
    input  wire [63:0]   slot_wbmask,
    input  wire          slot_arm,
    input  wire [1:0]    slot_arm_index,
    input  wire [63:0]   wb_used,
    input  wire [63:0]   wb_freeing,
    output wire          slots_free,

    // completions
    output reg           cmd_done_valid,
    input  wire          cmd_done_ready,
    output reg  [3:0]    cmd_done_op,
    output reg  [3:0]    cmd_done_status,
    output reg  [7:0]    cmd_done_tag,
    output reg  [15:0]   cmd_done_conn_id,

    // flush and update commands
    input  wire          ctx_cmd_valid,
    output wire          ctx_cmd_ready,
    input  wire [63:0]   ctx_cmd_data,
    input  wire          ctx_cmd_last,
    input  wire          update_in_pipe,
    output wire          update_valid,
    input  wire          update_taken,
    output reg  [15:0]   update_conn,
    output reg  [7:0]    update_tag,
    output reg  [7:0]    update_mask,
    output wire [511:0]  update_words,

    // flush walk
    output reg           flush_active,
    output reg  [8:0]    flush_set,
    output reg  [3:0]    flush_ways_done,
    input  wire          flush_step_now,
    input  wire          flush_way_now,
    input  wire [1:0]    flush_way,
    input  wire          writebacks_idle,

    // cold restart and core reset by register
    input  wire          link_up,
    input  wire          link_cold_restart,
    input  wire          core_stop,
    output reg           core_stop_done,
    input  wire          cancel_taken,
    output wire          cancel_request,
    output wire [1:0]    cancel_code,
    input  wire          quiet,
    output wire          intake_on,
    output wire          core_draining
);

    localparam [3:0] OP_REMOVE = 4'd2;
    localparam [3:0] OP_FLUSH  = 4'd3;
    localparam [3:0] OP_UPDATE = 4'd4;
    localparam [1:0] CODE_HOST = 2'd1, CODE_CORE = 2'd2;

    integer i;

    localparam [1:0] PC_FREE = 2'd0, PC_WAIT = 2'd1, PC_ARMED = 2'd2;
    reg  [1:0]   pc_state  [0:3];
    reg  [3:0]   pc_op     [0:3];
    reg  [3:0]   pc_status [0:3];
    reg  [7:0]   pc_tag    [0:3];
    reg  [15:0]  pc_conn   [0:3];

    // ------------------------------------------------------------------
    // Tickets: a report writes its lap bit, the retire pointer advances over done tickets
    wire        ticket_map_q;
    reg  [10:0] retire_checked;
    wire [9:0]  report_offset = dlv_done_ticket - retire[9:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] report_full   = retire + {1'b0, report_offset};   // lap bit only
    /* verilator lint_on UNUSEDSIGNAL */
    wire        report_write  = dlv_done_valid && dlv_done_ready;
    wire        restore_in_ready;
    wire        advance_known;
    // A discarded report also waits out the decision clock, in which a
    // remove's slot may be taken without showing in the slot states yet.
    assign dlv_done_ready = !sweeping && (!dlv_done_discarded || (restore_in_ready && advance_known && !slot_decide));

    ctx_ram #(.WIDTH(1), .ADDR(10)) ticket_map (
        .clk     (clk),
        .wr_en   (report_write || sweeping),
        .wr_addr (sweeping ? sweep_index : dlv_done_ticket),
        .wr_data (sweeping ? 1'b1 : report_full[10]),
        .rd_en   (1'b1),
        .rd_addr (retire[9:0]),
        .rd_data (ticket_map_q)
    );

    always @(posedge clk) begin
        if (rst) begin
            ticket_next    <= 11'd0;
            retire         <= 11'd0;
            retire_checked <= 11'h7ff;
        end else begin
            if (ticket_take)
                ticket_next <= ticket_next + 11'd1;
            retire_checked <= retire;
            if (!sweeping && retire_checked == retire && ticket_map_q == retire[10] && retire != ticket_next)
                retire <= retire + 11'd1;
        end
    end

    // Restores of discarded deliveries. Every ticket keeps whether its commit
    // advanced rcv_nxt, because exception, SYN/RST and timeout deliveries
    // advance nothing and report the header's connection field (0 for kinds
    // 1 and 2). The bit is read at the report's ticket a clock ahead.
    wire        ticket_advanced;
    reg  [9:0]  advance_ticket;
    reg         advance_fresh;
    ctx_ram #(.WIDTH(1), .ADDR(10)) advance_map (
        .clk     (clk),
        .wr_en   (ticket_take),
        .wr_addr (ticket_next[9:0]),
        .wr_data (ticket_advance),
        .rd_en   (1'b1),
        .rd_addr (dlv_done_ticket),
        .rd_data (ticket_advanced)
    );
    always @(posedge clk) begin
        advance_ticket <= dlv_done_ticket;
        advance_fresh  <= !report_write;
    end
    assign advance_known = advance_fresh && (advance_ticket == dlv_done_ticket);

    // The remove wrote the line back and ends the connection's context.
    // Its slot waits for the tickets committed before it, so it is still
    // pending when one of them is reported discarded.
    reg         remove_pending;
    always @(*) begin
        remove_pending = 1'b0;
        for (i = 0; i < 4; i = i + 1)
            if (pc_state[i] != PC_FREE && pc_op[i] == OP_REMOVE && pc_status[i] == 4'd0 &&
                pc_conn[i] == dlv_done_conn_id)
                remove_pending = 1'b1;
    end
    wire        restore_push = report_write && dlv_done_discarded && ticket_advanced && !remove_pending;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0] restore_count;
    /* verilator lint_on UNUSEDSIGNAL */
    ctx_fifo #(.WIDTH(48), .ADDR(4)) restore_fifo (
        .clk (clk), .rst (rst),
        .in_valid (restore_push), .in_ready (restore_in_ready),
        .in_data ({dlv_done_conn_id, dlv_done_seq}),
        .out_valid (restore_valid), .out_ready (restore_pop), .out_data (restore_data),
        .count (restore_count)
    );

    // ------------------------------------------------------------------
    // Pending command slots
    reg  [10:0]  pc_mark   [0:3];
    reg  [63:0]  pc_wbmask [0:3];
    assign slots_free = (pc_state[0] == PC_FREE) && (pc_state[1] == PC_FREE) && (pc_state[2] == PC_FREE) &&
                        (pc_state[3] == PC_FREE);

    reg  [3:0]   pc_ready;
    reg          done_found;
    reg  [1:0]   done_index;
    wire [10:0]  pc_age [0:3];
    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : slot_age
            assign pc_age[h] = retire - pc_mark[h];
        end
    endgenerate

    // A slot once ready stays ready, so readiness is registered and only
    // the slot state is checked live, which stops a second completion.
    always @(posedge clk)
        for (i = 0; i < 4; i = i + 1)
            pc_ready[i] <= (pc_state[i] == PC_ARMED) && (pc_wbmask[i] == 64'd0) && !pc_age[i][10];

    always @(*) begin
        done_index = 2'd0;
        done_found = 1'b0;
        for (i = 3; i >= 0; i = i - 1)
            if (pc_ready[i] && pc_state[i] == PC_ARMED) begin
                done_index = i[1:0];
                done_found = 1'b1;
            end
    end

    reg          flush_by_command;
    reg          flush_command_done;
    reg  [7:0]   flush_command_tag;
    wire done_slot_free   = !cmd_done_valid || cmd_done_ready;
    wire cmd_done_take    = done_slot_free && done_found;
    wire flush_done_taken = done_slot_free && !done_found && flush_command_done;

    // The slot pick is registered from the slots as this clock's completion
    // leaves them. A take in this clock is left out, which is safe because
    // the front end decides again three clocks later at the earliest.
    reg  [3:0]   free_next;
    always @(*)
        for (i = 0; i < 4; i = i + 1)
            free_next[i] = (pc_state[i] == PC_FREE) || (cmd_done_take && done_index == i[1:0]);
    always @(posedge clk) begin
        slot_pick <= 3'd4;
        for (i = 3; i >= 0; i = i - 1)
            if (free_next[i])
                slot_pick <= i[2:0];
    end

`ifndef SYNTHESIS
    reg  [2:0]   slot_pick_now;
    always @(*) begin
        slot_pick_now = 3'd4;
        for (i = 3; i >= 0; i = i - 1)
            if (pc_state[i] == PC_FREE)
                slot_pick_now = i[2:0];
    end
    always @(posedge clk)
        if (!rst && slot_decide && slot_pick != slot_pick_now) begin
            $display("FAIL %m: slot pick %0d, free slot %0d", slot_pick, slot_pick_now);
            $stop;
        end
`endif

    always @(posedge clk) begin
        if (rst) begin
            for (i = 0; i < 4; i = i + 1)
                pc_state[i] <= PC_FREE;
            cmd_done_valid <= 1'b0;
        end else begin
            for (i = 0; i < 4; i = i + 1)
                pc_wbmask[i] <= pc_wbmask[i] & ~wb_freeing;
            // A free slot's fields are never read, so the picked one is
            // written in every decision clock and only its state waits for
            // the decision.
            if (slot_take)
                pc_state[slot_pick[1:0]]  <= slot_take_armed ? PC_ARMED : PC_WAIT;
            if (slot_decide && !slot_pick[2]) begin
                pc_op[slot_pick[1:0]]     <= slot_op;
                pc_status[slot_pick[1:0]] <= slot_status;
                pc_tag[slot_pick[1:0]]    <= slot_tag;
                pc_conn[slot_pick[1:0]]   <= slot_conn;
                pc_mark[slot_pick[1:0]]   <= slot_mark;
                pc_wbmask[slot_pick[1:0]] <= slot_wbmask & ~wb_freeing;
            end
            // armed at the end of the pipeline
            if (slot_arm) begin
                pc_state[slot_arm_index]  <= PC_ARMED;
                pc_mark[slot_arm_index]   <= ticket_next;
                pc_wbmask[slot_arm_index] <= wb_used & ~wb_freeing;
            end
            if (cmd_done_take)
                pc_state[done_index] <= PC_FREE;

            if (cmd_done_valid && cmd_done_ready)
                cmd_done_valid <= 1'b0;
            if (cmd_done_take) begin
                cmd_done_valid   <= 1'b1;
                cmd_done_op      <= pc_op[done_index];
                cmd_done_status  <= pc_status[done_index];
                cmd_done_tag     <= pc_tag[done_index];
                cmd_done_conn_id <= pc_conn[done_index];
            end else if (flush_done_taken) begin
                cmd_done_valid   <= 1'b1;
                cmd_done_op      <= OP_FLUSH;
                cmd_done_status  <= 4'd0;
                cmd_done_tag     <= flush_command_tag;
                cmd_done_conn_id <= 16'd0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Flush and context update commands
    localparam [2:0] UPD_IDLE = 3'd0, UPD_MASK = 3'd1, UPD_WORDS = 3'd2, UPD_READY = 3'd3, UPD_SKIP = 3'd4;
    reg  [2:0]   update_state;
    reg  [7:0]   update_left;
    reg  [2:0]   update_next;
    reg  [63:0]  update_word [0:7];
    reg          flush_wait_end;
    reg  [9:0]   flush_left;
    reg  [1:0]   flush_owner;      // bit 0 cold restart, bit 1 core reset
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [1:0]   flush_finished;   // a cold restart's walk needs no report
    /* verilator lint_on UNUSEDSIGNAL */

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : update_word_out
            assign update_words[64*w +: 64] = update_word[w];
        end
    endgenerate

    always @(*) begin
        update_next = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (update_left[i])
                update_next = i[2:0];
    end
    assign update_valid = (update_state == UPD_READY);
    wire   cmd_header   = (update_state == UPD_IDLE) && ctx_cmd_valid;
    wire   flush_header = cmd_header && (ctx_cmd_data[47:44] == OP_FLUSH);
    // The mask and words of an update are read by its operation up to the
    // write stage, so the next update's mask and words wait until then.
    assign ctx_cmd_ready = (update_state == UPD_IDLE) ? (!flush_header || !flush_by_command)
                         : (update_state == UPD_MASK || update_state == UPD_WORDS) ? !update_in_pipe
                         : (update_state == UPD_SKIP);
    wire   cmd_beat     = ctx_cmd_valid && ctx_cmd_ready;

    always @(posedge clk) begin
        if (rst)
            update_state <= UPD_IDLE;
        else case (update_state)
            UPD_IDLE:
                if (cmd_beat) begin
                    update_conn <= ctx_cmd_data[31:16];
                    update_tag  <= ctx_cmd_data[39:32];
                    if (ctx_cmd_data[47:44] == OP_UPDATE && !ctx_cmd_last)
                        update_state <= UPD_MASK;
                    else if (!ctx_cmd_last)
                        update_state <= UPD_SKIP;
                end
            UPD_MASK:
                if (cmd_beat) begin
                    update_mask  <= ctx_cmd_data[7:0];
                    update_left  <= ctx_cmd_data[7:0];
                    update_state <= ctx_cmd_last ? UPD_READY : UPD_WORDS;
                end
            UPD_WORDS:
                if (cmd_beat) begin
                    update_word[update_next] <= ctx_cmd_data;
                    update_left[update_next] <= 1'b0;
                    if (ctx_cmd_last)
                        update_state <= UPD_READY;
                end
            UPD_SKIP:
                if (cmd_beat && ctx_cmd_last)
                    update_state <= UPD_IDLE;
            default: // UPD_READY
                if (update_taken)
                    update_state <= UPD_IDLE;
        endcase
    end

    // Flush walker: one set a step, every way with a possibly dirty word goes through the pipeline
    wire flush_request = flush_header && cmd_beat;
    reg  cold_start, core_start;
    wire flush_start   = flush_request || cold_start || core_start;

    always @(posedge clk) begin
        if (rst) begin
            flush_active       <= 1'b0;
            flush_by_command   <= 1'b0;
            flush_command_done <= 1'b0;
            flush_wait_end     <= 1'b0;
            flush_set          <= 9'd0;
            flush_ways_done    <= 4'd0;
            flush_left         <= 10'd0;
            flush_owner        <= 2'd0;
            flush_finished     <= 2'd0;
        end else begin
            flush_finished <= 2'd0;
            if (flush_request) begin
                flush_by_command  <= 1'b1;
                flush_command_tag <= ctx_cmd_data[39:32];
            end

            if (flush_way_now)
                flush_ways_done[flush_way] <= 1'b1;
            if (flush_step_now) begin
                flush_set       <= flush_set + 9'd1;
                flush_ways_done <= 4'd0;
                flush_left      <= flush_left - 10'd1;
                if (flush_left == 10'd1) begin
                    flush_active   <= 1'b0;
                    flush_wait_end <= 1'b1;
                end
            end

            // A request during a walk makes the walk one whole lap from where
            // it is, rather than a second walk after it. The lap takes one set
            // more, so the set in progress is walked again from its first way.
            if (flush_start) begin
                flush_active   <= 1'b1;
                flush_wait_end <= 1'b0;
                flush_left     <= flush_active ? 10'd513 : 10'd512;
                if (cold_start)
                    flush_owner[0] <= 1'b1;
                if (core_start)
                    flush_owner[1] <= 1'b1;
            end

            // after the walk, wait for every write-back it may have made
            if (flush_wait_end && !flush_active && writebacks_idle && !flush_start) begin
                flush_wait_end <= 1'b0;
                flush_finished <= flush_owner;
                flush_owner    <= 2'd0;
                if (flush_by_command)
                    flush_command_done <= 1'b1;
            end
            if (flush_command_done && flush_done_taken) begin
                flush_command_done <= 1'b0;
                flush_by_command   <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Cold link restart and core reset by register
    localparam [2:0] CORE_RUN = 3'd0, CORE_CANCEL = 3'd1, CORE_DRAIN = 3'd2, CORE_FLUSH = 3'd3, CORE_DONE = 3'd4;
    reg  [2:0]   core_phase;
    reg          cold_cancel;
    reg          core_cancel;
    reg          cold_wait;
    reg          cold_flush_due;
    reg  [10:0]  cold_mark;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0]  cold_age = retire - cold_mark;   // sign only
    /* verilator lint_on UNUSEDSIGNAL */

    assign cancel_request = cold_cancel || core_cancel;
    assign cancel_code    = cold_cancel ? CODE_HOST : CODE_CORE;
    // Intake goes on during a core reset by register, so that the records
    // still queued in the lookup are dropped and counted before the reset.
    // It stops while a discard report waits for its ticket's advance bit, so
    // a frame cannot pass the restore that the report may queue.
    assign intake_on      = !sweeping && !cold_wait && !restore_valid && !cancel_request &&
                            !(dlv_done_valid && dlv_done_discarded);
    assign core_draining  = (core_phase != CORE_RUN) || core_stop;

    always @(posedge clk) begin
        if (rst) begin
            core_phase     <= CORE_RUN;
            cold_cancel    <= 1'b0;
            core_cancel    <= 1'b0;
            cold_wait      <= 1'b0;
            cold_flush_due <= 1'b0;
            cold_start     <= 1'b0;
            core_start     <= 1'b0;
            core_stop_done <= 1'b0;
        end else begin
            cold_start <= 1'b0;
            core_start <= 1'b0;

            if (link_cold_restart) begin
                cold_cancel    <= 1'b1;
                cold_wait      <= 1'b1;
                cold_mark      <= ticket_next;
                cold_flush_due <= 1'b1;
            end else if (cold_wait && !cold_age[10] && !restore_valid)
                cold_wait <= 1'b0;
            if (cancel_taken) begin
                if (cold_cancel)
                    cold_cancel <= 1'b0;
                else
                    core_cancel <= 1'b0;
            end
            if (cold_flush_due && link_up && !cold_cancel) begin
                cold_flush_due <= 1'b0;
                cold_start     <= 1'b1;
            end

            case (core_phase)
            CORE_RUN:
                if (core_stop && !sweeping) begin
                    core_cancel <= 1'b1;
                    core_phase  <= CORE_CANCEL;
                end
            CORE_CANCEL:
                if (!core_cancel && !cold_cancel)
                    core_phase <= CORE_DRAIN;
            CORE_DRAIN:
                if (quiet) begin
                    core_start <= 1'b1;
                    core_phase <= CORE_FLUSH;
                end
            CORE_FLUSH:
                if (flush_finished[1])
                    core_phase <= CORE_DONE;
            // every accepted command is answered before the core is reset
            default:
                if (!cmd_done_valid && !flush_command_done && !flush_by_command && slots_free &&
                    update_state == UPD_IDLE)
                    core_stop_done <= 1'b1;
            endcase
        end
    end

endmodule

`default_nettype wire
