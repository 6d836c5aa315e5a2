`default_nettype none

// Write-back buffer and the WRITEBACK and FETCH sender. A slot is reserved
// when its operation issues and takes the line's dirty words straight from
// the line RAM's read port after the read stage, one buffer RAM per word.
// Queued slots go upstream in order, the last one carrying the next waiting
// fetch, and a slot is freed only when the link acknowledges its message.
module ctx_writeback (
    input  wire          clk,
    input  wire          rst,

    // reservation and capture from the data pipeline
    input  wire          reserve,
    output reg  [6:0]    pick,
    input  wire          capture_valid,
    input  wire [5:0]    capture_slot,
    input  wire [7:0]    capture_mask,
    input  wire          capture_some,
    input  wire [15:0]   capture_conn,
    input  wire [511:0]  capture_words,
    output reg           stage_busy,
    output reg  [63:0]   used,
    output reg  [63:0]   freeing,

    // fetches of waiting miss entries
    input  wire          fetch_wanted,
    input  wire          fetch_clear,
    input  wire [15:0]   fetch_conn,
    input  wire [5:0]    fetch_entry,
    output wire          fetch_take,
    output wire [31:0]   fetch_id,
    output reg           fill_reserve,

    // messages and link reports
    input  wire          link_up,
    input  wire          link_cold_restart,
    input  wire [3:0]    link_epoch,
    output reg           msg_valid,
    input  wire          msg_ready,
    output reg  [63:0]   msg_data,
    output reg           msg_last,
    input  wire          wb_done_valid,
    output wire          wb_done_ready,
    input  wire [5:0]    wb_done_tag,
    input  wire          wb_done_discarded,

    output reg           stat_writeback
);

    localparam [1:0] WB_FREE = 2'd0, WB_RESERVED = 2'd1, WB_QUEUED = 2'd2, WB_SENT = 2'd3;

    integer i;

    reg  [1:0]   slot_state [0:63];
    reg  [63:0]  old;

    // slot fields, one write a clock at the capture
    (* ram_style = "distributed" *)
    reg  [15:0]  slot_conn [0:63];
    (* ram_style = "distributed" *)
    reg  [7:0]   slot_mask [0:63];
    always @(posedge clk)
        if (capture_valid && capture_some) begin
            slot_conn[capture_slot] <= capture_conn;
            slot_mask[capture_slot] <= capture_mask;
        end

    always @(*)
        for (i = 0; i < 64; i = i + 1)
            used[i] = (slot_state[i] != WB_FREE);

    // lowest free slot, registered
    wire [6:0] pick_now;
    ctx_first free_pick (.vector(~used), .index(pick_now));
    always @(posedge clk)
        pick <= pick_now;

    // capture of the dirty words, queued a clock later
    reg  [5:0]   stage_slot;
    reg  [15:0]  stage_conn;
    wire copy_end     = stage_busy;
    wire capture      = capture_valid && capture_some;
    wire capture_none = capture_valid && !capture_some;

    localparam [2:0] SEND_IDLE = 3'd0, SEND_HEAD = 3'd1, SEND_READ = 3'd2, SEND_LOAD = 3'd3,
                     SEND_WORD = 3'd4, SEND_LAST = 3'd5;
    reg  [2:0]   send_state;
    reg  [5:0]   send_slot;
    reg  [7:0]   send_left;
    reg          send_fetch;
    reg  [63:0]  send_fetch_beat;
    reg          send_is_writeback;
    wire [63:0]  buffer_read;
    wire         queue_valid;
    wire [5:0]   queue_head;
    wire [6:0]   queue_count;
    wire         resend = wb_done_valid && wb_done_ready && wb_done_discarded;
    wire         send_start;
    // The next word to send is kept one-hot beside the words left, so the
    // buffer RAMs' slow outputs see a plain AND-OR select.
    reg  [7:0]   send_word;
    reg          send_left_none;
    function [7:0] lowest;
        input [7:0] bits;
        integer k;
        begin
            lowest = 8'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (bits[k])
                    lowest = 8'd1 << k;
        end
    endfunction
    assign wb_done_ready = !copy_end;

    // a slot is written while reserved and read once queued
    wire [511:0] slot_words;
    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : word_buffer
            ctx_ram #(.WIDTH(64), .ADDR(6), .DISJOINT(1), .BLOCK(1)) buffer_ram (
                .clk     (clk),
                .wr_en   (capture && capture_mask[w]),
                .wr_addr (capture_slot),
                .wr_data (capture_words[64*w +: 64]),
                .rd_en   (send_state == SEND_READ),
                .rd_addr (send_slot),
                .rd_data (slot_words[64*w +: 64])
            );
        end
    endgenerate
    reg  [63:0]  word_chosen;
    always @(*) begin
        word_chosen = 64'd0;
        for (i = 0; i < 8; i = i + 1)
            word_chosen = word_chosen | ({64{send_word[i]}} & slot_words[64*i +: 64]);
    end
    assign buffer_read = word_chosen;

    /* verilator lint_off UNUSEDSIGNAL */
    wire queue_in_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    ctx_fifo #(.WIDTH(6), .ADDR(6)) send_queue (
        .clk (clk), .rst (rst),
        .in_valid (copy_end || resend), .in_ready (queue_in_ready), .in_data (copy_end ? stage_slot : wb_done_tag),
        .out_valid (queue_valid), .out_ready (send_start), .out_data (queue_head),
        .count (queue_count)
    );

    // Slot fields of the queue head, read from a registered copy of the
    // head so that two RAM reads never fall in one clock. A send starts only
    // when the fields belong to the head shown now. A queued slot's fields
    // never change, so an equal index is enough.
    reg  [5:0]   head_slot;
    reg  [5:0]   head_read_slot;
    reg  [15:0]  head_conn;
    reg  [7:0]   head_mask;
    always @(posedge clk) begin
        if (rst) begin
            head_slot      <= 6'd0;
            head_read_slot <= 6'd0;
        end else begin
            head_slot      <= queue_valid ? queue_head : 6'd0;
            head_read_slot <= head_slot;
        end
        head_conn <= slot_conn[head_slot];
        head_mask <= slot_mask[head_slot];
    end
    reg          head_seen;
    always @(posedge clk)
        head_seen <= queue_valid;
    wire         head_fresh = head_seen && (head_read_slot == queue_head);

    // A fetch goes out only behind every write-back that could be for its
    // connection: those queued by the send order, the one being copied and
    // those still in the pipeline by their connection. Old write-backs are
    // only added by a cold restart, which blocks the clock after it.
    reg  old_none;
    reg  stage_conflict;
    always @(posedge clk) begin
        old_none       <= (old == 64'd0) && !link_cold_restart;
        stage_conflict <= stage_busy && stage_conn == fetch_conn;
    end
    wire fetch_ready     = fetch_wanted && link_up && !fill_reserve && fetch_clear && old_none && !stage_conflict;
    assign send_start    = (send_state == SEND_IDLE) && link_up && queue_valid && head_fresh;
    wire attach          = send_start && (queue_count == 7'd1) && fetch_ready;
    wire send_fetch_only = (send_state == SEND_IDLE) && !queue_valid && fetch_ready;
    assign fetch_take    = attach || send_fetch_only;

    // No reset ever clears the fetch counter, so a fill from before a core
    // reset can never match a fetch issued after it. It starts at zero when
    // the device is configured. The fetch ID carries the entry in its low
    // bits, so a fill finds its entry without a search.
    reg  [25:0]  fetch_counter;
    initial fetch_counter = 26'd0;
    assign fetch_id = {fetch_counter, fetch_entry};

    always @(posedge clk) begin
        if (fetch_take)
            fetch_counter <= fetch_counter + 26'd1;

        if (rst) begin
            send_state     <= SEND_IDLE;
            msg_valid      <= 1'b0;
            fill_reserve   <= 1'b0;
            stat_writeback <= 1'b0;
            stage_busy     <= 1'b0;
            old            <= 64'd0;
            freeing        <= 64'd0;
        end else begin
            fill_reserve   <= fetch_take;
            stat_writeback <= 1'b0;
            freeing        <= 64'd0;

            // capture, then the queue
            stage_busy <= capture;
            if (capture) begin
                stage_slot <= capture_slot;
                stage_conn <= capture_conn;
            end

            // link reports
            if (wb_done_valid && wb_done_ready) begin
                old[wb_done_tag] <= 1'b0;
                if (!wb_done_discarded)
                    freeing[wb_done_tag] <= 1'b1;
            end
            if (link_cold_restart)
                for (i = 0; i < 64; i = i + 1)
                    if (slot_state[i] == WB_SENT)
                        old[i] <= 1'b1;

            // sender
            if (msg_valid && msg_ready)
                msg_valid <= 1'b0;
            case (send_state)
            SEND_IDLE:
                if (send_start) begin
                    send_slot         <= queue_head;
                    send_left         <= head_mask;
                    send_left_none    <= (head_mask == 8'd0);
                    send_word         <= lowest(head_mask);
                    send_fetch        <= attach;
                    send_fetch_beat   <= {fetch_conn, 16'd0, fetch_id};
                    send_is_writeback <= 1'b1;
                    msg_valid <= 1'b1;
                    msg_last  <= 1'b0;
                    send_state <= SEND_HEAD;
                    stat_writeback <= 1'b1;
                end else if (send_fetch_only) begin
                    send_is_writeback <= 1'b0;
                    msg_valid  <= 1'b1;
                    msg_last   <= 1'b1;
                    send_state <= SEND_LAST;
                end
            SEND_HEAD:
                if (msg_ready)
                    send_state <= SEND_READ;
            SEND_READ:
                send_state <= SEND_LOAD;
            // the slot's words stay on the buffer RAMs' outputs, one a clock
            SEND_LOAD: begin
                msg_valid      <= 1'b1;
                msg_last       <= (send_left == send_word) && !send_fetch;
                send_left      <= send_left & ~send_word;
                send_left_none <= (send_left == send_word);
                send_word      <= lowest(send_left & ~send_word);
                send_state     <= SEND_WORD;
            end
            SEND_WORD:
                if (msg_ready) begin
                    if (!send_left_none) begin
                        msg_valid      <= 1'b1;
                        msg_last       <= (send_left == send_word) && !send_fetch;
                        send_left      <= send_left & ~send_word;
                        send_left_none <= (send_left == send_word);
                        send_word      <= lowest(send_left & ~send_word);
                    end else if (send_fetch) begin
                        msg_valid  <= 1'b1;
                        msg_last   <= 1'b1;
                        send_state <= SEND_LAST;
                    end else
                        send_state <= SEND_IDLE;
                end
            default: // SEND_LAST
                if (msg_ready)
                    send_state <= SEND_IDLE;
            endcase
        end
    end

    // Message words, with the buffer RAMs' slow outputs on the shortest path.
    // No beat is offered in the idle state, so a header is loaded in every
    // idle clock and only msg_valid waits for the start.
    wire load_word  = (send_state == SEND_LOAD) || ((send_state == SEND_WORD) && msg_ready && !send_left_none);
    wire load_fetch = (send_state == SEND_WORD) && msg_ready && send_left_none && send_fetch;
    always @(posedge clk)
        if (!rst) begin
            if (load_word)
                msg_data <= buffer_read;
            else if (send_state == SEND_IDLE)
                msg_data <= queue_valid ? {4'd2, 12'd0, head_conn, head_mask, attach, 1'b0, queue_head, 16'd0} :
                                          {4'd3, 8'd0, link_epoch, fetch_conn, fetch_id};
            else if (load_fetch)
                msg_data <= send_fetch_beat;
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && send_state == SEND_IDLE && msg_valid) begin
            $display("FAIL %m: a beat is still offered in the idle state");
            $stop;
        end
`endif

    // Slot states, one next-state function each
    wire sent_now = msg_ready && (((send_state == SEND_WORD) && send_left_none && !send_fetch) ||
                                  ((send_state == SEND_LAST) && send_is_writeback));
    wire done_now = wb_done_valid && wb_done_ready;
    genvar s;
    generate
        for (s = 0; s < 64; s = s + 1) begin : slot
            always @(posedge clk)
                if (rst)
                    slot_state[s] <= WB_FREE;
                else if (sent_now && send_slot == s)
                    slot_state[s] <= WB_SENT;
                else if (done_now && wb_done_tag == s)
                    slot_state[s] <= wb_done_discarded ? WB_QUEUED : WB_FREE;
                else if (copy_end && stage_slot == s)
                    slot_state[s] <= WB_QUEUED;
                else if (capture_none && capture_slot == s)
                    slot_state[s] <= WB_FREE;
                else if (reserve && pick[5:0] == s)
                    slot_state[s] <= WB_RESERVED;
        end
    endgenerate

endmodule


`default_nettype wire
