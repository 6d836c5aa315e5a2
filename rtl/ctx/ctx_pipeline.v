`default_nettype none

// Data pipeline and commit. An operation issues at most once every 4 clocks,
// reads its line in the next clock and writes it 4 clocks after the issue, so
// the next operation on the line reads the new data without a bypass. The
// TCP step takes the words straight from the line RAM. A commit stage after
// the write turns the result into a disposition, an ACK request, a replay
// record or a drop. The operation travels as a few control fields; the frame
// fields are plain copies of the front end's item registers.
module ctx_pipeline (
    input  wire          clk,
    input  wire          rst,

    // operation from the front end's decision
    input  wire          decide,
    input  wire          load,
    input  wire [3:0]    kind,
    input  wire [10:0]   line,
    input  wire [15:0]   conn,
    input  wire [5:0]    entry,
    input  wire [1:0]    slot,
    input  wire [4:0]    reason,
    input  wire          victim,
    input  wire          held_raise,
    input  wire          held_restore,
    input  wire [31:0]   value,
    input  wire [31:0]   value2,
    input  wire [6:0]    victim_tag,
    input  wire [2:0]    pass_kind,
    input  wire          op_commit,
    input  wire          op_disp,
    input  wire          op_wb,
    input  wire          op_tag_we,
    input  wire [35:0]   op_tag,
    input  wire          op_plru_we,
    input  wire [2:0]    op_plru,
    input  wire [31:0]   seq,
    input  wire [31:0]   ack,
    input  wire [15:0]   window,
    input  wire [7:0]    flags,
    input  wire [10:0]   payload,
    input  wire [10:0]   length,
    input  wire [1:0]    port,

    input  wire          in_issue_state,
    output reg           iss_valid,
    output wire          pipe_busy,
    output reg           iss_wb,
    output reg           issue_now,
    output reg           commit_inflight,
    output reg           disp_inflight,
    output reg           wb_op_inflight,
    input  wire [15:0]   fetch_conn,
    output wire          fetch_conflict,
    output wire          update_in_pipe,

    // tag writes at the issue edge
    output wire          tag_write,
    output wire [8:0]    tag_set,
    output wire [35:0]   tag_data,
    output wire          plru_write,
    output wire [2:0]    plru_data,

    // sources of whole lines
    input  wire [511:0]  install_line,
    input  wire [511:0]  update_words,
    input  wire [7:0]    update_mask,

    // write-back buffer
    input  wire [6:0]    wb_pick,
    input  wire          wb_stage_busy,
    output wire          wb_reserve,
    output wire          capture_valid,
    output wire [5:0]    capture_slot,
    output reg  [7:0]    capture_mask,
    output wire          capture_some,
    output wire [15:0]   capture_conn,
    output wire [511:0]  capture_words,

    // state and credit
    input  wire [7:0]    credit_ok,
    input  wire [2:0]    exc_queue,
    input  wire          link_up,
    input  wire [10:0]   ticket_next,
    input  wire [10:0]   retire,
    output wire          ticket_take,
    output wire          ticket_advance,
    output reg           take_valid,
    output reg  [2:0]    take_queue,
    output reg           credit_drop_valid,
    output reg  [2:0]    credit_drop_queue,
    output reg           slot_arm,
    output reg  [1:0]    slot_arm_index,
    output reg           install_finished,
    output reg           stat_operation,
    output reg           stat_fill_installed,

    // immediate dispositions from the front end
    input  wire          fe_push,
    input  wire [65:0]   fe_record,
    output wire          dec_room,

    // frame meta, in frame order
    input  wire          meta_push,
    input  wire [287:0]  meta_data,
    output wire          meta_room,

    // dispositions
    output wire          disp_valid,
    input  wire          disp_ready,
    output wire [1:0]    disp_action,
    output wire [287:0]  disp_meta,
    output wire [2:0]    disp_queue,
    output wire          disp_class,
    output wire          disp_whole,
    output wire [10:0]   disp_trim,
    output wire [10:0]   disp_len,
    output wire [15:0]   disp_conn_id,
    output wire          disp_conn_valid,
    output wire [9:0]    disp_ticket,
    output wire [2:0]    disp_kind,
    output wire [6:0]    disp_cells,

    // replays: descriptors of items taken, records out
    input  wire          desc_push,
    input  wire [135:0]  desc_data,
    output wire          commit_now,
    output wire          desc_pop,
    output wire          outcome_push,
    output wire          outcome_deliver,
    input  wire [3:0]    outcome_count,
    output reg           held_valid,
    input  wire          walk_end,
    output wire [4:0]    rp_count,
    output wire          rp_valid,
    input  wire          rp_ready,
    output wire [196:0]  rp_record,

    // ACK requests
    output wire          ack_req_valid,
    input  wire          ack_req_ready,
    output wire [316:0]  ack_req_record,

    // drop events: the pipeline first, then the front end, then cancelled parked frames
    input  wire          fe_drop_pending,
    input  wire [4:0]    fe_drop_reason,
    input  wire [1:0]    fe_drop_port,
    input  wire          replay_drop_pending,
    input  wire [4:0]    replay_drop_reason,
    input  wire [1:0]    replay_drop_port,
    output wire          fe_drop_taken,
    output wire          replay_drop_taken,
    output reg           drop_valid,
    output reg  [4:0]    drop_reason,
    output reg  [1:0]    drop_port
);

    localparam [1:0] ACTION_DISCARD = 2'd0;
    localparam [1:0] ACTION_DELIVER = 2'd1;

    localparam [2:0] KIND_HIT       = 3'd0;
    localparam [2:0] KIND_SYN_RST   = 3'd3;
    localparam [2:0] KIND_TIMEOUT   = 3'd4;
    localparam [2:0] KIND_REPLAY    = 3'd5;

    localparam [4:0] REASON_NO_CREDIT  = 5'd8;
    localparam [4:0] REASON_LINK_DOWN  = 5'd9;

    localparam [3:0] PIPE_FRAME   = 4'd0;
    localparam [3:0] PIPE_REPLAY  = 4'd1;
    localparam [3:0] PIPE_PASS    = 4'd2;
    localparam [3:0] PIPE_RELEASE = 4'd3;
    localparam [3:0] PIPE_DROP    = 4'd4;
    localparam [3:0] PIPE_INSTALL = 4'd5;
    localparam [3:0] PIPE_RAISE   = 4'd6;
    localparam [3:0] PIPE_RESTORE = 4'd7;
    localparam [3:0] PIPE_UPDATE  = 4'd8;
    localparam [3:0] PIPE_FLUSH   = 4'd9;
    localparam [3:0] PIPE_REMOVE  = 4'd10;
    localparam [3:0] PIPE_INVAL   = 4'd11;

    integer i;

    function later;
        input [31:0] a;
        input [31:0] b;
        reg   [31:0] d;
        begin
            d = a - b;
            later = !d[31] && (d != 32'd0);
        end
    endfunction

    // ------------------------------------------------------------------
    // Issue register
    reg  [3:0]   iss_kind;
    reg  [10:0]  iss_line;
    reg  [15:0]  iss_conn;
    reg  [5:0]   iss_entry;
    reg  [1:0]   iss_slot;
    reg  [4:0]   iss_reason;
    reg          iss_victim;
    reg          iss_held_raise, iss_held_restore;
    reg  [31:0]  iss_value, iss_value2;
    reg  [6:0]   iss_vtag;
    reg  [2:0]   iss_pkind;
    reg          iss_commit, iss_disp, iss_tag_we, iss_plru_we;
    reg  [35:0]  iss_tag;
    reg  [2:0]   iss_plru;
    reg  [31:0]  iss_seq, iss_ack;
    reg  [15:0]  iss_window;
    reg  [7:0]   iss_flags;
    reg  [10:0]  iss_payload, iss_length;
    reg  [1:0]   iss_port;

    // The fields are loaded in every decision clock, in which the register
    // is always empty, so their wide enable does not wait for the decision.
    always @(posedge clk) begin
        if (rst)
            iss_valid <= 1'b0;
        else if (issue_now)
            iss_valid <= 1'b0;
        else if (load)
            iss_valid <= 1'b1;
        if (decide) begin
            iss_kind         <= kind;
            iss_line         <= line;
            iss_conn         <= conn;
            iss_entry        <= entry;
            iss_slot         <= slot;
            iss_reason       <= reason;
            iss_victim       <= victim;
            iss_held_raise   <= held_raise;
            iss_held_restore <= held_restore;
            iss_value        <= value;
            iss_value2       <= value2;
            iss_vtag         <= victim_tag;
            iss_pkind        <= pass_kind;
            iss_commit       <= op_commit;
            iss_disp         <= op_disp;
            iss_wb           <= op_wb;
            iss_tag_we       <= op_tag_we;
            iss_tag          <= op_tag;
            iss_plru_we      <= op_plru_we;
            iss_plru         <= op_plru;
            iss_seq          <= seq;
            iss_ack          <= ack;
            iss_window       <= window;
            iss_flags        <= flags;
            iss_payload      <= payload;
            iss_length       <= length;
            iss_port         <= port;
        end
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && decide && iss_valid) begin
            $display("FAIL %m: decision while the issue register holds an operation");
            $stop;
        end
`endif

    // at most once every 4 clocks, with room for the results
    reg  [1:0]   cooldown;
    wire [4:0]   dec_count;
    wire [3:0]   ack_count;
    wire [10:0]  tickets_out = ticket_next - retire;
    // Registered with one entry less, because each queue takes at most one
    // entry a clock, so the limits still hold at the issue.
    // A decision record enters its FIFO through the write stage, a clock
    // after the commit. Besides this issue's own record, the decision count
    // read by the test misses at most one record, from a commit issued 4 to 7
    // clocks earlier (issues are 4 clocks apart), and the front end pushes
    // nothing from this operation's decision to its commit. At 13 the FIFO
    // still holds 15 entries at most.
    reg          commit_room;
    always @(posedge clk)
        commit_room <= (dec_count <= 5'd13) && (ack_count <= 4'd5) && (rp_count <= 5'd5) &&
                       (outcome_count <= 4'd5) && (tickets_out < 11'd507);
    wire         wb_issue_ok = !wb_pick[6] && !wb_stage_busy && !wb_op_inflight;
    always @(*)
        issue_now = iss_valid && in_issue_state && (cooldown == 2'd0) &&
                    (!iss_commit || commit_room) && (!iss_wb || wb_issue_ok);

    always @(posedge clk) begin
        if (rst)
            cooldown <= 2'd0;
        else if (issue_now)
            cooldown <= 2'd3;
        else if (cooldown != 2'd0)
            cooldown <= cooldown - 2'd1;
    end

    assign tag_write  = issue_now && iss_tag_we;
    assign plru_write = issue_now && iss_plru_we;
    assign tag_set    = iss_line[10:2];
    assign tag_data   = iss_tag;
    assign plru_data  = iss_plru;
    assign wb_reserve = issue_now && iss_wb;

    // ------------------------------------------------------------------
    // Stages. Issues are 4 clocks apart, so the fields taken at the issue
    // serve stages one to four, and only the commit stage needs a copy.
    reg          v1, v2, v3, v4, v5;
    reg          p1_free;
    reg          c1, c2, c3, c4, c5;        // commit ops
    reg          s1d, s2d, s3d, s4d, s5d;   // disposition ops
    reg          w1, w2, w3;                // write-back ops before the capture

    reg  [3:0]   p1_kind;
    reg  [10:2]  p1_line;      // the RAMs take their own copies of the whole line
    reg  [15:0]  p1_conn;
    reg  [5:0]   p1_entry;
    reg  [1:0]   p1_slot;
    reg  [4:0]   p1_reason;
    reg          p1_held_raise, p1_held_restore, p1_wb, p1_capture;
    reg  [5:0]   p1_wb_slot;
    reg  [31:0]  p1_value, p1_value2;
    reg  [6:0]   p1_vtag;
    reg  [2:0]   p1_pkind;
    reg  [31:0]  p1_seq, p1_ack;
    reg  [15:0]  p1_window;
    reg  [7:0]   p1_flags;
    reg  [10:0]  p1_payload, p1_length;
    reg  [1:0]   p1_port;

    reg  [3:0]   p5_kind;
    reg  [15:0]  p5_conn;
    reg  [2:1]   p5_flags;
    reg  [10:0]  p5_payload, p5_length;
    reg  [1:0]   p5_port;
    reg  [2:0]   p5_pkind;
    reg  [5:0]   p5_entry;
    reg  [4:0]   p5_reason;

    always @(posedge clk) begin
        if (rst) begin
            v1 <= 1'b0; v2 <= 1'b0; v3 <= 1'b0; v4 <= 1'b0; v5 <= 1'b0;
            c1 <= 1'b0; c2 <= 1'b0; c3 <= 1'b0; c4 <= 1'b0; c5 <= 1'b0;
            s1d <= 1'b0; s2d <= 1'b0; s3d <= 1'b0; s4d <= 1'b0; s5d <= 1'b0;
            w1 <= 1'b0; w2 <= 1'b0; w3 <= 1'b0;
        end else begin
            v1 <= issue_now;
            c1 <= issue_now && iss_commit;
            s1d <= issue_now && iss_disp;
            w1 <= issue_now && iss_wb;
            v2 <= v1; v3 <= v2; v4 <= v3; v5 <= v4;
            c2 <= c1; c3 <= c2; c4 <= c3; c5 <= c4;
            s2d <= s1d; s3d <= s2d; s4d <= s3d; s5d <= s4d;
            w2 <= w1; w3 <= w2;
        end
        // Stage fields are read up to stage 4 only, so they are loaded in
        // every clock outside stages 1 to 3, which takes each issue without
        // issue_now on their wide enable.
        p1_free <= !issue_now && !v1 && !v2;
        if (p1_free) begin
            p1_kind         <= iss_kind;
            p1_line         <= iss_line[10:2];
            p1_conn         <= iss_conn;
            p1_entry        <= iss_entry;
            p1_slot         <= iss_slot;
            p1_reason       <= iss_reason;
            p1_held_raise   <= iss_held_raise;
            p1_held_restore <= iss_held_restore;
            p1_wb           <= iss_wb;
            p1_capture      <= (iss_kind == PIPE_INSTALL && iss_victim) || iss_kind == PIPE_FLUSH ||
                               iss_kind == PIPE_REMOVE;
            p1_wb_slot      <= wb_pick[5:0];
            p1_value        <= iss_value;
            p1_value2       <= iss_value2;
            p1_vtag         <= iss_vtag;
            p1_pkind        <= iss_pkind;
            p1_seq          <= iss_seq;
            p1_ack          <= iss_ack;
            p1_window       <= iss_window;
            p1_flags        <= iss_flags;
            p1_payload      <= iss_payload;
            p1_length       <= iss_length;
            p1_port         <= iss_port;
        end
        if (v4) begin
            p5_kind    <= p1_kind;
            p5_conn    <= p1_conn;
            p5_flags   <= p1_flags[2:1];
            p5_payload <= p1_payload;
            p5_length  <= p1_length;
            p5_port    <= p1_port;
            p5_pkind   <= p1_pkind;
            p5_entry   <= p1_entry;
            p5_reason  <= p1_reason;
        end
    end

    assign pipe_busy = iss_valid || v1 || v2 || v3 || v4 || v5;

    // A write-back of this connection not yet captured. The compare is
    // registered, so a write-back loaded in the clock before blocks every
    // fetch for a clock. The fetch connection only changes after a clock in
    // which the cache holds every fetch back.
    reg conflict_q, wb_loaded;
    always @(posedge clk) begin
        conflict_q <= (iss_valid && iss_wb && {iss_vtag, iss_line[10:2]} == fetch_conn) ||
                      ((w1 || w2 || w3) && {p1_vtag, p1_line[10:2]} == fetch_conn);
        wb_loaded  <= load && op_wb;
    end
    assign fetch_conflict = conflict_q || wb_loaded;

    always @(*) begin
        commit_inflight = (iss_valid && iss_commit) || c1 || c2 || c3 || c4 || c5;
        disp_inflight   = (iss_valid && iss_disp) || s1d || s2d || s3d || s4d || s5d;
        wb_op_inflight  = w1 || w2 || w3;
    end

    // The mask and words of an update are read by its operation up to the
    // write stage, so the next update's mask and words wait until then. The
    // flag is registered and turns on at the load, a clock before the
    // update reaches the issue register, so it covers the update a clock
    // longer than needed.
    reg update_busy;
    always @(posedge clk)
        if (rst)
            update_busy <= 1'b0;
        else
            update_busy <= (load && kind == PIPE_UPDATE) || (iss_valid && iss_kind == PIPE_UPDATE) ||
                           ((v1 || v2 || v3) && p1_kind == PIPE_UPDATE);
    assign update_in_pipe = update_busy;

    // ------------------------------------------------------------------
    // Line storage: eight words of 64 bits, and the eight dirty bits of the
    // line in a RAM of their own, so a flush writes no word.
    // The read ports are enabled only at stage 1 and hold their output until
    // the next operation's read. Issues are at least 4 clocks apart, so
    // line_read stays the line of this operation from stage 2 to the commit
    // stage, and it is used there without a copy. The read_hold assertion
    // below checks this.
    wire [511:0] line_read;
    wire [7:0]   line_dirty;
    reg  [7:0]   write_enable;
    reg  [511:0] write_line;
    reg          dirty_write;
    reg  [7:0]   dirty_line;

    // Word 4 also keeps the receive window scaled by its shift, formed at
    // the write, so the TCP step adds it to rcv_nxt straight from the RAM.
    wire [29:0]  read_window;
    wire [3:0]   write_scale = (write_line[275:272] > 4'd14) ? 4'd14 : write_line[275:272];
    wire [29:0]  write_window = {14'd0, write_line[271:256]} << write_scale;

    // Each word RAM and the dirty RAM address their eight to eleven block
    // RAMs from a copy of the line of their own, loaded with p1_line, so no one
    // register drives the address pins of every block RAM of the cache.
    wire [98:0] line_addr;
    genvar g;
    generate
        for (g = 0; g < 9; g = g + 1) begin : line_copy
            (* keep *) reg [10:0] addr;
            (* keep *)
            always @(posedge clk)
                if (p1_free)
                    addr <= iss_line;
            assign line_addr[11*g +: 11] = addr;
        end
    endgenerate

    generate
        for (g = 0; g < 8; g = g + 1) begin : word_ram
            // a line is written 4 clocks after its read, the next read is a clock later
            if (g == 4) begin : window
                ctx_ram #(.WIDTH(94), .ADDR(11), .DISJOINT(1)) line_ram (
                    .clk     (clk),
                    .wr_en   (write_enable[g]),
                    .wr_addr (line_addr[11*g +: 11]),
                    .wr_data ({write_window, write_line[64*g +: 64]}),
                    .rd_en   (v1),
                    .rd_addr (line_addr[11*g +: 11]),
                    .rd_data ({read_window, line_read[64*g +: 64]})
                );
            end else begin : plain
                ctx_ram #(.WIDTH(64), .ADDR(11), .DISJOINT(1)) line_ram (
                    .clk     (clk),
                    .wr_en   (write_enable[g]),
                    .wr_addr (line_addr[11*g +: 11]),
                    .wr_data (write_line[64*g +: 64]),
                    .rd_en   (v1),
                    .rd_addr (line_addr[11*g +: 11]),
                    .rd_data (line_read[64*g +: 64])
                );
            end
        end
    endgenerate

    ctx_ram #(.WIDTH(8), .ADDR(11), .DISJOINT(1)) dirty_ram (
        .clk     (clk),
        .wr_en   (dirty_write),
        .wr_addr (line_addr[98:88]),
        .wr_data (dirty_line),
        .rd_en   (v1),
        .rd_addr (line_addr[98:88]),
        .rd_data (line_dirty)
    );

`ifndef SYNTHESIS
    // read_hold: no read of the line between stage 1 and the commit stage
    always @(posedge clk)
        if (!rst && v1 && (v2 || v3 || v4)) begin
            $display("FAIL %m: line read while an operation is in stages 2 to 4");
            $stop;
        end
`endif

    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] lw0 = line_read[63:0];      // MAC, queue and port
    wire [63:0] lw1 = line_read[127:64];
    wire [63:0] lw2 = line_read[191:128];
    wire [63:0] lw3 = line_read[255:192];   // TCP ports
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] lw5 = line_read[351:320];   // rcv_nxt
    wire [31:0] lw7 = line_read[479:448];   // snd_nxt

    // TCP receive update as the modify step. Its first step takes the words
    // straight from the line RAM in the clock after the read, so its three
    // steps end in the write clock and the loop stays at 4 clocks.
    // Dirty bits, queue and held-value differences of the line, registered
    // a clock after the read so no RAM output drives a select or an enable.
    // The compares end a clock later, in the clock before the write stage.
    reg  [7:0]  dirty_q;
    reg         dirty_any;
    reg  [2:0]  line_queue;
    reg  [31:0] raise_distance, restore_distance;
    always @(posedge clk) begin
        dirty_q          <= line_dirty;
        dirty_any        <= |line_dirty;
        line_queue       <= lw0[50:48];
        raise_distance   <= p1_value - lw7;
        restore_distance <= lw5 - p1_value;
    end
    wire raise_later   = !raise_distance[31] && (raise_distance != 32'd0);
    wire restore_later = !restore_distance[31] && (restore_distance != 32'd0);

    // Credit judge
    // A take reaches credit_ok two clocks after its commit, and the commit of
    // the operation issued 4 clocks earlier falls in stage 1. So the flags are
    // sampled in stage 3 and no earlier, where they count every earlier take.
    // The TCP step reads them in its last step and a pass or release at the
    // commit, a clock later. The credit_late assertion below checks the gap.
    reg queue_credit, exception_credit;
    always @(posedge clk) begin
        queue_credit     <= credit_ok[line_queue];
        exception_credit <= credit_ok[exc_queue];
    end

`ifndef SYNTHESIS
    // credit_late: no take on its way to credit_ok while a judge samples it
    always @(posedge clk)
        if (!rst && (v3 || v4) && (take_valid || ticket_take)) begin
            $display("FAIL %m: credit sampled with a take on its way");
            $stop;
        end
`endif

    wire [63:0] tcp_w5, tcp_w6;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  tcp_dirty;   // W5 and W6 only
    wire        tcp_take;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [1:0]  tcp_decision;
    wire [10:0] tcp_trim, tcp_len;
    wire [4:0]  tcp_reason;
    wire [1:0]  tcp_ack_request;
    wire [31:0] tcp_ack_number, tcp_ack_sequence;
    wire [15:0] tcp_ack_window;

    // The read port still holds the line in the last step, so the old words
    // come from it there rather than through the step registers.
    tcp_rx_update #(.LATENCY(2), .PRESCALED(1), .HOLD(1)) modify (
        .clk                 (clk),
        .rst                 (rst),
        .w4                  (line_read[319:256]),
        .w4_window           (read_window),
        .w5                  (line_read[383:320]),
        .w6                  (line_read[447:384]),
        .w7                  (line_read[511:448]),
        .held_w5             (line_read[383:320]),
        .held_w6             (line_read[447:384]),
        .held_window         (line_read[271:256]),
        .held_snd_nxt        (line_read[479:448]),
        .seg_seq             (p1_seq),
        .seg_ack             (p1_ack),
        .seg_flags           (p1_flags),
        .seg_window          (p1_window),
        .seg_len             (p1_payload),
        .credit_ok           (queue_credit),
        .exception_credit_ok (exception_credit),
        .link_up             (link_up),
        .new_w5              (tcp_w5),
        .new_w6              (tcp_w6),
        .dirty               (tcp_dirty),
        .decision            (tcp_decision),
        .deliver_trim        (tcp_trim),
        .deliver_len         (tcp_len),
        .drop_reason         (tcp_reason),
        .ack_request         (tcp_ack_request),
        .ack_number          (tcp_ack_number),
        .ack_window          (tcp_ack_window),
        .ack_sequence        (tcp_ack_sequence),
        .credit_take         (tcp_take)
    );

    // stage 3: the words to write and the write-back capture
    reg  [7:0]   s4_enable;
    wire [1:0]   s4_raise;       // snd_nxt in word 7 replaced, one copy per half word
    wire [1:0]   s4_restore;     // rcv_nxt in word 5 replaced, one copy per half word
    always @(*)
        capture_mask = p1_capture ? dirty_q : 8'd0;
    assign capture_some = p1_capture && dirty_any;

    // An install's line is held by the fill stage from its decision until
    // the install finishes, so its compares are taken a clock early.
    reg          install_raise_later, install_restore_later;
    always @(posedge clk) begin
        install_raise_later   <= p1_held_raise && later(p1_value, install_line[479:448]);
        install_restore_later <= p1_held_restore && later(install_line[351:320], p1_value2);
    end

    always @(posedge clk) begin
        s4_enable <= 8'd0;
        if (v3) begin
            case (p1_kind)
            PIPE_RAISE:
                if (raise_later)
                    s4_enable[7] <= 1'b1;
            PIPE_RESTORE:
                if (restore_later)
                    s4_enable[5] <= 1'b1;
            PIPE_INSTALL:
                s4_enable <= 8'hff;
            PIPE_UPDATE:
                s4_enable <= update_mask;
            default: ;
            endcase
        end
    end

    generate
        for (g = 0; g < 2; g = g + 1) begin : s4_copy
            (* keep *) reg raise;
            (* keep *) reg restore;
            (* keep *)
            always @(posedge clk) begin
                raise   <= 1'b0;
                restore <= 1'b0;
                if (v3) begin
                    case (p1_kind)
                    PIPE_RAISE:   raise   <= raise_later;
                    PIPE_RESTORE: restore <= restore_later;
                    PIPE_INSTALL: begin
                        raise   <= install_raise_later;
                        restore <= install_restore_later;
                    end
                    default: ;
                    endcase
                end
            end
            assign s4_raise[g]   = raise;
            assign s4_restore[g] = restore;
        end
    endgenerate

    assign capture_valid = v3 && p1_wb;
    assign capture_slot  = p1_wb_slot;
    assign capture_conn  = {p1_vtag, p1_line[10:2]};
    assign capture_words = line_read;

    // stage 4: the line is built from its source here rather than copied a
    // stage earlier, and frame updates take words 5 and 6 from the TCP step.
    // The source selects are copies of the kind, one per word, to keep their
    // fanout local. Each is loaded at the issue, as the kind is.
    localparam [2:0] DIRTY_NONE = 3'd0, DIRTY_INSTALL = 3'd1, DIRTY_FLUSH = 3'd2, DIRTY_UPDATE = 3'd3,
                     DIRTY_FRAME = 3'd4, DIRTY_KEEP = 3'd5;
    reg  [2:0]   dirty_kind;
    always @(posedge clk)
        if (issue_now)
            case (iss_kind)
            PIPE_INSTALL:              dirty_kind <= DIRTY_INSTALL;
            PIPE_FLUSH:                dirty_kind <= DIRTY_FLUSH;
            PIPE_UPDATE:               dirty_kind <= DIRTY_UPDATE;
            PIPE_FRAME, PIPE_REPLAY:   dirty_kind <= DIRTY_FRAME;
            PIPE_RAISE, PIPE_RESTORE:  dirty_kind <= DIRTY_KEEP;
            default:                   dirty_kind <= DIRTY_NONE;
            endcase

    wire [7:0]   word_install;
    wire [7:0]   word_update;
    wire [6:5]   word_frame;
    generate
        for (g = 0; g < 8; g = g + 1) begin : word_select
            (* keep *) reg install;
            (* keep *) reg update;
            (* keep *)
            always @(posedge clk)
                if (issue_now) begin
                    install <= (iss_kind == PIPE_INSTALL);
                    update  <= (iss_kind == PIPE_UPDATE);
                end
            assign word_install[g] = install;
            assign word_update[g]  = update;
        end
        for (g = 5; g < 7; g = g + 1) begin : frame_select
            (* keep *) reg frame;
            (* keep *)
            always @(posedge clk)
                if (issue_now)
                    frame <= (iss_kind == PIPE_FRAME) || (iss_kind == PIPE_REPLAY);
            assign word_frame[g] = frame;
        end
    endgenerate

    // Words other than 5 and 6 are written only by installs, updates and
    // raises, so only those two take the old line.
    always @(*) begin
        for (i = 0; i < 8; i = i + 1)
            if (word_update[i])
                write_line[64*i +: 64] = update_words[64*i +: 64];
            else if (word_install[i] || (i != 5 && i != 6))
                write_line[64*i +: 64] = install_line[64*i +: 64];
            else
                write_line[64*i +: 64] = line_read[64*i +: 64];
        if (s4_raise[0])
            write_line[479:448] = p1_value;
        if (s4_raise[1] && !word_install[7])
            write_line[511:480] = 32'd0;
        if (s4_restore[0])
            write_line[335:320] = word_install[5] ? p1_value2[15:0] : p1_value[15:0];
        if (s4_restore[1])
            write_line[351:336] = word_install[5] ? p1_value2[31:16] : p1_value[31:16];
        write_enable = v4 ? s4_enable : 8'd0;
        if (v4 && word_frame[5])
            write_line[383:320] = tcp_w5;
        if (v4 && word_frame[6]) begin
            write_enable        = 8'b0110_0000;
            write_line[447:384] = tcp_w6;
        end
    end

    // dirty bits: set by what the adapter or the host changed, cleared by an
    // install and a flush
    always @(*) begin
        dirty_write = v4 && (dirty_kind != 3'd0);
        dirty_line  = dirty_q;
        case (dirty_kind)
        DIRTY_INSTALL: dirty_line = 8'd0;
        DIRTY_FLUSH:   dirty_line = 8'd0;
        DIRTY_UPDATE:  dirty_line = dirty_q | update_mask;
        DIRTY_FRAME:   dirty_line = dirty_q | {1'b0, tcp_dirty[6:5], 5'd0};
        default: ;
        endcase
        if (s4_raise[0])
            dirty_line[7] = 1'b1;
        if (s4_restore[1])
            dirty_line[5] = 1'b1;
    end

    // ------------------------------------------------------------------
    // Commit at the end of the pipeline
    wire [135:0] desc_head;
    reg          commit_deliver;
    reg  [2:0]   commit_queue;
    reg          commit_whole;
    reg  [10:0]  commit_trim;
    reg  [10:0]  commit_len;
    reg  [2:0]   commit_kind;
    reg          commit_drop;
    reg  [4:0]   commit_reason;
    reg  [2:0]   commit_drop_queue;
    reg          commit_ack;
    wire [9:0]   commit_ticket = ticket_next[9:0];

    // results of the TCP step, held for the commit stage
    reg  [1:0]   t5_decision;
    reg  [10:0]  t5_trim, t5_len;
    reg  [4:0]   t5_reason;
    reg  [1:0]   t5_ack_request;
    reg  [31:0]  t5_ack_number, t5_ack_sequence;
    reg  [15:0]  t5_ack_window;
    always @(posedge clk) begin
        t5_decision     <= tcp_decision;
        t5_trim         <= tcp_trim;
        t5_len          <= tcp_len;
        t5_reason       <= tcp_reason;
        t5_ack_request  <= tcp_ack_request;
        t5_ack_number   <= tcp_ack_number;
        t5_ack_sequence <= tcp_ack_sequence;
        t5_ack_window   <= tcp_ack_window;
    end
    assign commit_now = v5 && c5;
    wire   to_replay  = (p5_kind == PIPE_REPLAY) || (p5_kind == PIPE_RELEASE) || (p5_kind == PIPE_DROP);

    always @(*) begin
        commit_deliver    = 1'b0;
        commit_queue      = line_queue;
        commit_whole      = 1'b0;
        commit_trim       = 11'd0;
        commit_len        = 11'd0;
        commit_kind       = KIND_HIT;
        commit_drop       = 1'b0;
        commit_reason     = 5'd0;
        commit_drop_queue = line_queue;
        commit_ack        = 1'b0;
        case (p5_kind)
        PIPE_FRAME, PIPE_REPLAY: begin
            commit_ack    = (t5_ack_request != 2'd0);
            commit_reason = t5_reason;
            commit_kind   = (p5_kind == PIPE_REPLAY) ? KIND_REPLAY : KIND_HIT;
            if (p5_flags[1] || p5_flags[2])
                commit_drop_queue = exc_queue;
            if (t5_decision == 2'd1) begin
                commit_deliver = 1'b1;
                commit_trim    = t5_trim;
                commit_len     = t5_len;
            end else if (t5_decision == 2'd2) begin
                commit_deliver = 1'b1;
                commit_queue   = exc_queue;
                commit_kind    = KIND_SYN_RST;
                commit_whole   = 1'b1;
                commit_len     = p5_length;
            end else
                commit_drop = 1'b1;
        end
        PIPE_PASS, PIPE_RELEASE: begin
            commit_queue      = exc_queue;
            commit_drop_queue = exc_queue;
            commit_kind       = (p5_kind == PIPE_PASS) ? p5_pkind : KIND_TIMEOUT;
            commit_whole      = (p5_kind == PIPE_PASS);
            commit_len        = (p5_kind == PIPE_PASS) ? p5_length : p5_payload;
            if (!link_up) begin
                commit_drop   = 1'b1;
                commit_reason = REASON_LINK_DOWN;
            end else if (!exception_credit) begin
                commit_drop   = 1'b1;
                commit_reason = REASON_NO_CREDIT;
            end else
                commit_deliver = 1'b1;
        end
        default: begin // parked frame of a cancelled entry
            commit_drop   = 1'b1;
            commit_reason = p5_reason;
        end
        endcase
    end

    assign ticket_take     = commit_now && commit_deliver;
    // only an in-order delivery moves rcv_nxt, so only its discard restores
    assign ticket_advance  = ((p5_kind == PIPE_FRAME) || (p5_kind == PIPE_REPLAY)) && (t5_decision == 2'd1);
    assign desc_pop        = commit_now && to_replay;
    assign outcome_push    = commit_now && to_replay;
    assign outcome_deliver = commit_deliver;

    // decision records, in frame order, joined with the frame meta on output
    reg          dec_push;
    reg  [65:0]  dec_record;
    always @(*) begin
        dec_push   = 1'b0;
        dec_record = fe_record;
        if (fe_push)
            dec_push = 1'b1;
        else if (commit_now && !to_replay) begin
            dec_push   = 1'b1;
            dec_record = {commit_deliver ? ACTION_DELIVER : ACTION_DISCARD, commit_queue, 1'b0, commit_whole,
                          commit_trim, commit_len, (p5_kind == PIPE_PASS) ? 16'd0 : p5_conn,
                          (p5_kind != PIPE_PASS), commit_deliver ? commit_ticket : 10'd0, commit_kind, 7'd0};
        end
    end

    // Write stage. The FIFO is written from flip-flops, so the credit and
    // link selects of the commit end here instead of at the block RAM input.
    reg          dec_stage_push;
    reg  [65:0]  dec_stage_record;
    always @(posedge clk) begin
        if (rst)
            dec_stage_push <= 1'b0;
        else
            dec_stage_push <= dec_push;
        dec_stage_record <= dec_record;
    end

    wire         ack_push   = commit_now && commit_ack;
    wire [316:0] ack_record = {lw0[52:51], p5_conn, (t5_ack_request == 2'd2), t5_ack_number, t5_ack_window,
                               t5_ack_sequence, lw0[47:0], lw1[47:0], lw2[63:32], lw2[31:0], lw3[63:48], lw3[47:32],
                               lw1[55:48], lw1[63:56], commit_deliver ? commit_ticket + 10'd1 : commit_ticket};

    wire [196:0] replay_record = {commit_queue, commit_kind, commit_trim, commit_len, p5_conn, commit_ticket,
                                  p5_entry, 1'b0, desc_head};

    reg          pipe_drop_pending;
    reg  [4:0]   pipe_drop_reason;
    reg  [1:0]   pipe_drop_port;
    reg  [196:0] held_record;
    always @(posedge clk) begin
        if (rst) begin
            take_valid          <= 1'b0;
            credit_drop_valid   <= 1'b0;
            pipe_drop_pending   <= 1'b0;
            held_valid          <= 1'b0;
            slot_arm            <= 1'b0;
            install_finished    <= 1'b0;
            stat_fill_installed <= 1'b0;
            stat_operation      <= 1'b0;
        end else begin
            take_valid          <= 1'b0;
            credit_drop_valid   <= 1'b0;
            slot_arm            <= 1'b0;
            install_finished    <= 1'b0;
            stat_fill_installed <= 1'b0;
            stat_operation      <= issue_now;
            if (pipe_drop_pending)
                pipe_drop_pending <= 1'b0;

            if (commit_now) begin
                if (commit_deliver) begin
                    take_valid <= 1'b1;
                    take_queue <= commit_queue;
                end
                if (commit_drop) begin
                    pipe_drop_pending <= 1'b1;
                    pipe_drop_reason  <= commit_reason;
                    pipe_drop_port    <= p5_port;
                    if (commit_reason == REASON_NO_CREDIT) begin
                        credit_drop_valid <= 1'b1;
                        credit_drop_queue <= commit_drop_queue;
                    end
                end
                if (to_replay && commit_deliver) begin
                    held_valid  <= 1'b1;
                    held_record <= replay_record;
                end
            end
            if (walk_end)
                held_valid <= 1'b0;

            if (v4 && (p1_kind == PIPE_REMOVE || p1_kind == PIPE_INVAL || p1_kind == PIPE_UPDATE)) begin
                slot_arm       <= 1'b1;
                slot_arm_index <= p1_slot;
            end
            if (v4 && p1_kind == PIPE_INSTALL) begin
                install_finished    <= 1'b1;
                stat_fill_installed <= 1'b1;
            end
        end
    end

    // a replayed delivery is passed on once the next outcome of its entry is known
    reg          held_push;
    reg  [196:0] held_push_record;
    always @(*) begin
        held_push        = 1'b0;
        held_push_record = held_record;
        if (commit_now && to_replay && commit_deliver && held_valid)
            held_push = 1'b1;
        else if (walk_end) begin
            held_push = 1'b1;
            held_push_record[136] = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Output queues
    /* verilator lint_off UNUSEDSIGNAL */
    wire spare_ready_meta, spare_ready_ack, spare_ready_rp, spare_ready_desc;
    wire [3:0] spare_count_desc;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]   meta_count;
    wire         meta_valid;
    wire [287:0] meta_head;
    assign meta_room = (meta_count < 6'd30);
    wire   disp_fire = disp_valid && disp_ready;

    ctx_fifo #(.WIDTH(288), .ADDR(5), .BLOCK(1), .LATE(1)) meta_fifo (
        .clk (clk), .rst (rst),
        .in_valid (meta_push), .in_ready (spare_ready_meta), .in_data (meta_data),
        .out_valid (meta_valid), .out_ready (disp_fire), .out_data (meta_head),
        .count (meta_count)
    );

    wire         dec_valid;
    wire [65:0]  dec_head;
    wire         dec_in_ready;

    // The count misses the record in the write stage, so it is added. A
    // front-end push can come in the clock after a commit push, while that
    // record is still staged, and nothing else pushes in the clock of the
    // test. At 14 the FIFO holds 15 entries at most, one spare as before.
    assign dec_room = dec_in_ready && (dec_count + {4'd0, dec_stage_push} <= 5'd14);

    ctx_fifo #(.WIDTH(66), .ADDR(4), .BLOCK(1), .LATE(1)) decision_fifo (
        .clk (clk), .rst (rst),
        .in_valid (dec_stage_push), .in_ready (dec_in_ready), .in_data (dec_stage_record),
        .out_valid (dec_valid), .out_ready (disp_fire), .out_data (dec_head),
        .count (dec_count)
    );

`ifndef SYNTHESIS
    // staged_lost: the room tests leave space for every staged record
    always @(posedge clk)
        if (!rst && dec_stage_push && !dec_in_ready) begin
            $display("FAIL %m: decision record staged while the decision FIFO is full");
            $stop;
        end
`endif

    assign disp_valid      = dec_valid && meta_valid;
    assign disp_meta       = meta_head;
    assign disp_action     = dec_head[65:64];
    assign disp_queue      = dec_head[63:61];
    assign disp_class      = dec_head[60];
    assign disp_whole      = dec_head[59];
    assign disp_trim       = dec_head[58:48];
    assign disp_len        = dec_head[47:37];
    assign disp_conn_id    = dec_head[36:21];
    assign disp_conn_valid = dec_head[20];
    assign disp_ticket     = dec_head[19:10];
    assign disp_kind       = dec_head[9:7];
    assign disp_cells      = dec_head[6:0];

    ctx_fifo #(.WIDTH(317), .ADDR(3), .BLOCK(1), .LATE(1)) ack_fifo (
        .clk (clk), .rst (rst),
        .in_valid (ack_push), .in_ready (spare_ready_ack), .in_data (ack_record),
        .out_valid (ack_req_valid), .out_ready (ack_req_ready), .out_data (ack_req_record),
        .count (ack_count)
    );

    // deeper than the commit check needs, so a walk's end always has room
    ctx_fifo #(.WIDTH(197), .ADDR(4)) replay_fifo (
        .clk (clk), .rst (rst),
        .in_valid (held_push), .in_ready (spare_ready_rp), .in_data (held_push_record),
        .out_valid (rp_valid), .out_ready (rp_ready), .out_data (rp_record),
        .count (rp_count)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire desc_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    ctx_fifo #(.WIDTH(136), .ADDR(3)) desc_fifo (
        .clk (clk), .rst (rst),
        .in_valid (desc_push), .in_ready (spare_ready_desc), .in_data (desc_data),
        .out_valid (desc_valid), .out_ready (desc_pop), .out_data (desc_head),
        .count (spare_count_desc)
    );

    // ------------------------------------------------------------------
    // Drop events
    assign fe_drop_taken     = fe_drop_pending && !pipe_drop_pending;
    assign replay_drop_taken = replay_drop_pending && !pipe_drop_pending && !fe_drop_pending;

    always @(posedge clk) begin
        if (rst)
            drop_valid <= 1'b0;
        else begin
            drop_valid <= pipe_drop_pending || fe_drop_pending || replay_drop_pending;
            if (pipe_drop_pending) begin
                drop_reason <= pipe_drop_reason;
                drop_port   <= pipe_drop_port;
            end else if (fe_drop_pending) begin
                drop_reason <= fe_drop_reason;
                drop_port   <= fe_drop_port;
            end else begin
                drop_reason <= replay_drop_reason;
                drop_port   <= replay_drop_port;
            end
        end
    end

endmodule

`default_nettype wire
