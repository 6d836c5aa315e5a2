`default_nettype none
// Held-ACK store with 128 slots. A request is written as a 288-bit record
// into a free slot and joins the held list in arrival order, or is dropped and
// counted when no slot is free. The head of the held list is released to its
// port's list once the retire pointer has reached its ticket. The pop side
// takes a port's list head, discards it if a newer cumulative ACK of the same
// connection was released behind it, and streams the record words to the
// builder. Discards, cold restarts and tx125 resets flush what is held.
module tx_ack_queue #(
    parameter FENCE_CYCLES = 512
) (
    input  wire         clk,
    input  wire         rst,

    input  wire         request_valid,
    output wire         request_ready,
    input  wire [1:0]   request_port,
    input  wire [15:0]  request_conn_id,
    input  wire         request_duplicate,
    input  wire [9:0]   request_ticket,
    input  wire [287:0] request_record,

    input  wire [9:0]   retire_pointer,
    input  wire         retire_valid,
    input  wire [9:0]   retire_ticket,
    input  wire         retire_discarded,

    input  wire         cold_restart,
    input  wire         flush_request,
    output wire         flush_busy,
    input  wire [3:0]   port_reset,

    input  wire [3:0]   port_open,
    output wire [3:0]   port_waiting,
    output wire [3:0]   port_popped,
    input  wire         record_ready,
    output wire         word_valid,
    output wire [1:0]   word_index,
    output wire [71:0]  word_data,
    output wire [1:0]   word_port,
    output wire         word_duplicate,

    output reg  [3:0]   stat_replaced,
    output reg          stat_flushed,
    output reg          stat_purged,
    output reg  [3:0]   stat_dropped
);

    localparam SLOTS = 128;

    wire request_take;
    wire request_store;
    wire request_drop;
    reg  [1:0] write_step;
    reg  [6:0] write_slot;
    reg  [1:0] write_source;

    // ------------------------------------------------------------------
    // free slots
    // Never used slots go first, then two free lists, one filled by the
    // held-list flush and one by the pop side, so both can free a slot in the
    // same clock.
    reg  [7:0] fresh;
    reg  [6:0] flush_free_ram [0:SLOTS-1];
    reg  [6:0] flush_free_write;
    reg  [6:0] flush_free_read;
    reg  [7:0] flush_free_stored;
    reg  [6:0] pop_free_ram [0:SLOTS-1];
    reg  [6:0] pop_free_write;
    reg  [6:0] pop_free_read;
    reg  [7:0] pop_free_stored;
    wire       flush_free_push;
    wire [6:0] flush_free_slot;
    wire       pop_free_push;
    wire [6:0] pop_free_slot;

    always @(posedge clk) begin
        if (flush_free_push)
            flush_free_ram[flush_free_write] <= flush_free_slot;
        if (pop_free_push)
            pop_free_ram[pop_free_write] <= pop_free_slot;
    end

    wire       take_fresh = fresh[7] == 1'b0;
    wire       take_flush = !take_fresh && flush_free_stored != 8'd0;
    wire       take_pop   = !take_fresh && !take_flush && pop_free_stored != 8'd0;
    wire       free_valid = take_fresh || take_flush || take_pop;
    wire [6:0] free_slot  = take_fresh ? fresh[6:0] :
                            take_flush ? flush_free_ram[flush_free_read] : pop_free_ram[pop_free_read];

    // ------------------------------------------------------------------
    // slot contents
    // record, four words of 72 bits a slot
    (* no_rw_check *)
    reg [71:0] record_ram [0:511];
    reg        record_we;
    reg [8:0]  record_waddr;
    reg [71:0] record_wdata;
    wire       record_re;
    wire [8:0] record_raddr;
    reg [71:0] record_q;

    always @(posedge clk) begin
        if (record_we)
            record_ram[record_waddr] <= record_wdata;
        if (record_re)
            record_q <= record_ram[record_raddr];
    end

    // kind of each slot
    reg        duplicate_ram [0:SLOTS-1];

    always @(posedge clk)
        if (request_store)
            duplicate_ram[write_slot] <= request_duplicate;

    // port and connection of each released slot, written at release so that a
    // slot still held never looks like a queued ACK
    (* ram_style = "distributed" *)
    reg [17:0] owner_ram [0:SLOTS-1];
    wire       owner_we;
    wire [6:0] owner_waddr;
    wire [17:0] owner_wdata;

    always @(posedge clk)
        if (owner_we)
            owner_ram[owner_waddr] <= owner_wdata;

    // Newest released cumulative ACK by connection[9:0]. A release that meets
    // the pop side's read of its entry may give either value, and both are safe.
    (* no_rw_check *)
    reg  [6:0] newest_ram [0:1023];
    wire       newest_we;
    wire [9:0] newest_waddr;
    wire [6:0] newest_wdata;
    wire [9:0] newest_raddr;
    reg  [6:0] newest_q;

    always @(posedge clk) begin
        if (newest_we)
            newest_ram[newest_waddr] <= newest_wdata;
        newest_q <= newest_ram[newest_raddr];
    end

    // port lists, linked through the slots
    reg  [6:0] link_ram [0:SLOTS-1];
    wire       link_we;
    wire [6:0] link_waddr;
    wire [6:0] link_wdata;

    always @(posedge clk)
        if (link_we)
            link_ram[link_waddr] <= link_wdata;

    integer i;
    initial begin
        for (i = 0; i < 1024; i = i + 1)
            newest_ram[i] = 7'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            owner_ram[i] = 18'd0;
            link_ram[i]  = 7'd0;
        end
    end

    // ------------------------------------------------------------------
    // held list: {slot, ticket, port, duplicate, connection}
    reg  [35:0] held_ram [0:SLOTS-1];
    reg  [6:0]  held_write;
    reg  [6:0]  held_read;
    reg  [7:0]  held_stored;
    reg         held_push;
    reg  [35:0] held_push_data;
    reg  [35:0] head;
    reg         head_valid;
    wire        held_pop;

    always @(posedge clk)
        if (held_push)
            held_ram[held_write] <= held_push_data;

    // show-ahead: the head register is refilled from the RAM's registered read
    wire head_load = (!head_valid || held_pop) && held_stored != 8'd0;

    always @(posedge clk) begin
        if (rst) begin
            held_write  <= 7'd0;
            held_read   <= 7'd0;
            held_stored <= 8'd0;
            head_valid  <= 1'b0;
        end else begin
            if (held_push)
                held_write <= held_write + 7'd1;
            held_stored <= held_stored + {7'd0, held_push} - {7'd0, head_load};
            if (head_load) begin
                head       <= held_ram[held_read];
                held_read  <= held_read + 7'd1;
                head_valid <= 1'b1;
            end else if (held_pop) begin
                head_valid <= 1'b0;
            end
        end
    end

    // the head is copied out of the block RAM's output register, which is slow
    reg  [35:0] head_copy;
    reg         copy_valid;

    always @(posedge clk) begin
        head_copy  <= head;
        copy_valid <= !rst && head_valid && !held_pop;
    end

    wire [6:0]  head_slot      = head_copy[35:29];
    wire [9:0]  head_ticket    = head_copy[28:19];
    wire [1:0]  head_port      = head_copy[18:17];
    wire        head_duplicate = head_copy[16];
    wire [15:0] head_conn_id   = head_copy[15:0];

    // ------------------------------------------------------------------
    // tx125 reset: every ACK held or queued when a port's reset begins is
    // flushed, in every port, so none from before the reset leaves after it
    wire       resetting = |port_reset;
    reg        resetting_before;
    wire       purge_start = resetting && !resetting_before;
    reg  [7:0] held_purge;

    always @(posedge clk)
        resetting_before <= !rst && resetting;

    // ------------------------------------------------------------------
    // flush fence
    reg  [9:0] fence_count;
    reg  [9:0] flush_mark;
    wire       discard_now = retire_valid && retire_discarded;
    wire       fence_start = cold_restart || flush_request || discard_now || purge_start;
    wire       fenced      = fence_count != 10'd0;
    wire       flush_on    = fenced || fence_start;
    wire [9:0] mark_now    = discard_now ? retire_ticket :
                             (cold_restart || flush_request || purge_start) ? retire_pointer - 10'd1 : flush_mark;

    always @(posedge clk) begin
        if (rst) begin
            fence_count <= 10'd0;
            flush_mark  <= 10'd0;
        end else if (fence_start) begin
            fence_count <= FENCE_CYCLES[9:0];
            flush_mark  <= mark_now;
        end else if (fenced) begin
            fence_count <= fence_count - 10'd1;
        end
    end

    assign flush_busy = flush_on;

    // head decision, made one clock and carried out the next, because the
    // head comes straight from the block RAM's output register
    wire [9:0] after_mark   = head_ticket - mark_now;
    wire [9:0] after_retire = head_ticket - retire_pointer;
    wire       flush_now    = (flush_on && after_mark != 10'd0 && !after_mark[9]) ||
                              purge_start || held_purge != 8'd0;
    wire       free_now     = after_retire == 10'd0 || after_retire[9];
    reg        decided;
    reg        decided_flush;
    reg        decided_release;
    wire       head_flush   = decided && decided_flush;
    wire       head_release = decided && decided_release;
    assign held_pop = head_flush || head_release;

    // ------------------------------------------------------------------
    // intake
    // The record is written from the request itself, one word a clock, and
    // the request is taken with the last word, so no copy of it is kept. With
    // no free slot the request is taken at once and dropped, so a full store
    // never holds the context unit back.
    wire store_fresh = request_store && write_source == 2'd0;
    wire store_flush = request_store && write_source == 2'd1;
    wire store_pop   = request_store && write_source == 2'd2;
    wire write_open  = request_valid && (free_valid || write_step != 2'd0);

    assign request_ready = !rst && (fenced ? (write_step == 2'd0 && !head_flush) :
                                    write_step == 2'd3 || (write_step == 2'd0 && !free_valid));
    assign request_take  = request_valid && request_ready;
    assign request_store = request_take && !fenced && write_step == 2'd3;
    assign request_drop  = request_take && !fenced && write_step == 2'd0;

    // ------------------------------------------------------------------
    // port lists
    reg  [6:0] list_head [0:3];
    reg  [6:0] list_tail [0:3];
    reg  [7:0] list_count [0:3];
    reg  [7:0] list_purge [0:3];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : waiting_flags
            assign port_waiting[p] = list_count[p] != 8'd0;
        end
    endgenerate

    // ------------------------------------------------------------------
    // pop side
    // A pop takes the head of a list picked from last clock's candidates. The
    // next clock advances the list head and reads the slot's owner, and the
    // three after look up the newest cumulative ACK of that connection and
    // check whether it is a later slot of the same port. A live record is
    // then read to the builder once it has room. A pick never follows a pop
    // directly.
    localparam [2:0] POP_IDLE    = 3'd0,
                     POP_CHECK   = 3'd1,
                     POP_MATCH   = 3'd2,
                     POP_COMPARE = 3'd3,
                     POP_DECIDE  = 3'd4,
                     POP_WAIT    = 3'd5,
                     POP_READ    = 3'd6;
    reg  [2:0]  pop_state;
    reg  [3:0]  candidates;
    reg  [1:0]  pop_port;
    reg  [6:0]  pop_slot;
    reg         pop_advance;
    reg         pop_purged;
    reg  [17:0] pop_owner;
    reg         pop_duplicate;
    reg  [2:0]  pop_word;
    reg  [1:0]  pop_turn;
    reg  [6:0]  newest_copy;
    reg  [6:0]  owner_address;
    reg         pop_replaced;

    reg  [1:0] pop_pick;
    reg        pop_any;
    integer k;
    integer j;

    always @(*) begin
        pop_any  = 1'b0;
        pop_pick = 2'd0;
        for (k = 3; k >= 0; k = k - 1)
            if (candidates[(pop_turn + k[1:0]) & 2'd3]) begin
                pop_any  = 1'b1;
                pop_pick = pop_turn + k[1:0];
            end
    end

    // One read port serves both owner reads, so the table is not doubled. Its
    // address is a register loaded for each read.
    wire        pop_now      = pop_state == POP_IDLE && pop_any;
    wire [17:0] owner_read   = owner_ram[owner_address];
    wire [17:0] slot_owner   = owner_read;
    wire [17:0] newest_owner = owner_read;
    wire        replaced     = !pop_duplicate && newest_copy != pop_slot && newest_owner == pop_owner;
    wire        pop_cut      = pop_purged || resetting;
    wire        match_drop   = pop_state == POP_DECIDE && (pop_cut || pop_replaced);
    wire        wait_drop    = pop_state == POP_WAIT && resetting;

    assign record_re    = pop_state == POP_READ && pop_word < 3'd4;
    assign record_raddr = {pop_slot, pop_word[1:0]};

    // words leave the block RAM a clock after their read
    assign word_valid     = pop_state == POP_READ && pop_word != 3'd0;
    assign word_index     = pop_word[1:0] - 2'd1;
    assign word_data      = record_q;
    assign word_port      = pop_port;
    assign word_duplicate = pop_duplicate;

    // list append and the owner and newest tables work in the clock of the release
    assign link_we      = head_release && list_count[head_port] != 8'd0;
    assign link_waddr   = list_tail[head_port];
    assign link_wdata   = head_slot;
    assign owner_we     = head_release;
    assign owner_waddr  = head_slot;
    assign owner_wdata  = {head_port, head_conn_id};
    assign newest_we    = head_release && !head_duplicate;
    assign newest_waddr = head_conn_id[9:0];
    assign newest_wdata = head_slot;
    assign newest_raddr = slot_owner[9:0];

    assign flush_free_push = head_flush;
    assign flush_free_slot = head_slot;
    assign pop_free_push   = match_drop || wait_drop || (pop_state == POP_READ && pop_word == 3'd4);
    assign pop_free_slot   = pop_slot;

    assign port_popped[0] = pop_state != POP_IDLE && pop_port == 2'd0;
    assign port_popped[1] = pop_state != POP_IDLE && pop_port == 2'd1;
    assign port_popped[2] = pop_state != POP_IDLE && pop_port == 2'd2;
    assign port_popped[3] = pop_state != POP_IDLE && pop_port == 2'd3;

    // ------------------------------------------------------------------
    always @(posedge clk) begin
        held_push     <= 1'b0;
        record_we     <= 1'b0;
        stat_replaced <= 4'd0;
        stat_flushed  <= 1'b0;
        stat_purged   <= 1'b0;
        stat_dropped  <= 4'd0;

        if (rst) begin
            fresh             <= 8'd0;
            flush_free_write  <= 7'd0;
            flush_free_read   <= 7'd0;
            flush_free_stored <= 8'd0;
            pop_free_write    <= 7'd0;
            pop_free_read     <= 7'd0;
            pop_free_stored   <= 8'd0;
            write_step        <= 2'd0;
            decided           <= 1'b0;
            held_purge        <= 8'd0;
            pop_state         <= POP_IDLE;
            pop_turn          <= 2'd0;
            candidates        <= 4'd0;
            for (j = 0; j < 4; j = j + 1) begin
                list_count[j] <= 8'd0;
                list_purge[j] <= 8'd0;
            end
        end else begin
            // intake: one record word a clock, the slot chosen at the first
            if (request_take && fenced)
                stat_flushed <= 1'b1;
            if (request_drop)
                stat_dropped[request_port] <= 1'b1;
            if (!fenced && write_open) begin
                record_we    <= 1'b1;
                record_waddr <= {write_step == 2'd0 ? free_slot : write_slot, write_step};
                case (write_step)
                    2'd0: record_wdata <= request_record[71:0];
                    2'd1: record_wdata <= request_record[143:72];
                    2'd2: record_wdata <= request_record[215:144];
                    default: record_wdata <= request_record[287:216];
                endcase
                write_step <= write_step + 2'd1;
                if (write_step == 2'd0) begin
                    write_slot   <= free_slot;
                    write_source <= take_fresh ? 2'd0 : take_flush ? 2'd1 : 2'd2;
                end
            end else if (fenced) begin
                write_step <= 2'd0;
            end
            if (request_store) begin
                if (store_fresh)
                    fresh <= fresh + 8'd1;
                held_push      <= 1'b1;
                held_push_data <= {write_slot, request_ticket, request_port, request_duplicate, request_conn_id};
            end

            // held list head
            if (head_flush)
                stat_flushed <= 1'b1;
            decided         <= copy_valid && !decided;
            decided_flush   <= flush_now;
            decided_release <= !flush_now && free_now;
            if (head_release)
                list_tail[head_port] <= head_slot;

            // the purge takes every entry the held list has after this clock
            if (purge_start)
                held_purge <= held_stored + {7'd0, head_valid} + {7'd0, held_push} + {7'd0, request_store}
                            - {7'd0, held_pop};
            else if (held_pop && held_purge != 8'd0)
                held_purge <= held_purge - 8'd1;

            // free lists
            if (flush_free_push)
                flush_free_write <= flush_free_write + 7'd1;
            if (store_flush)
                flush_free_read <= flush_free_read + 7'd1;
            flush_free_stored <= flush_free_stored + {7'd0, flush_free_push} - {7'd0, store_flush};
            if (pop_free_push)
                pop_free_write <= pop_free_write + 7'd1;
            if (store_pop)
                pop_free_read <= pop_free_read + 7'd1;
            pop_free_stored <= pop_free_stored + {7'd0, pop_free_push} - {7'd0, store_pop};

            // pick, and a purged list is emptied whether its port is open or not
            for (j = 0; j < 4; j = j + 1)
                candidates[j] <= port_waiting[j] && (port_open[j] || list_purge[j] != 8'd0) && !pop_now;
            if (pop_now) begin
                pop_turn    <= pop_pick + 2'd1;
                pop_state   <= POP_CHECK;
                pop_port    <= pop_pick;
                pop_slot    <= list_head[pop_pick];
                owner_address <= list_head[pop_pick];
                pop_advance <= list_count[pop_pick] != 8'd1;
                pop_purged  <= list_purge[pop_pick] != 8'd0 || purge_start;
            end else if (purge_start) begin
                pop_purged  <= 1'b1;
            end

            case (pop_state)
                POP_CHECK: begin
                    if (pop_advance)
                        list_head[pop_port] <= link_ram[pop_slot];
                    pop_owner     <= slot_owner;
                    pop_duplicate <= duplicate_ram[pop_slot];
                    pop_state     <= POP_MATCH;
                end
                // the block RAM's output is copied first, because it is slow
                POP_MATCH: begin
                    newest_copy   <= newest_q;
                    owner_address <= newest_q;
                    pop_state     <= POP_COMPARE;
                end
                POP_COMPARE: begin
                    pop_replaced <= replaced;
                    pop_state    <= POP_DECIDE;
                end
                POP_DECIDE:
                    if (pop_cut) begin
                        stat_purged <= 1'b1;
                        pop_state   <= POP_IDLE;
                    end else if (pop_replaced) begin
                        stat_replaced[pop_port] <= 1'b1;
                        pop_state               <= POP_IDLE;
                    end else begin
                        pop_state <= POP_WAIT;
                    end
                POP_WAIT:
                    if (resetting) begin
                        stat_purged <= 1'b1;
                        pop_state   <= POP_IDLE;
                    end else if (record_ready) begin
                        pop_state <= POP_READ;
                        pop_word  <= 3'd0;
                    end
                POP_READ: begin
                    pop_word <= pop_word + 3'd1;
                    if (pop_word == 3'd4)
                        pop_state <= POP_IDLE;
                end
                default: ;
            endcase

            // list heads, counts and purges
            for (j = 0; j < 4; j = j + 1) begin
                if (head_release && head_port == j[1:0] &&
                    (list_count[j] == 8'd0 || (pop_now && pop_pick == j[1:0] && list_count[j] == 8'd1)))
                    list_head[j] <= head_slot;
                list_count[j] <= list_count[j]
                               + {7'd0, head_release && head_port == j[1:0]}
                               - {7'd0, pop_now && pop_pick == j[1:0]};
                if (purge_start)
                    list_purge[j] <= list_count[j]
                                   + {7'd0, head_release && head_port == j[1:0]}
                                   - {7'd0, pop_now && pop_pick == j[1:0]};
                else if (pop_now && pop_pick == j[1:0] && list_purge[j] != 8'd0)
                    list_purge[j] <= list_purge[j] - 8'd1;
            end
        end
    end

endmodule
`default_nettype wire
