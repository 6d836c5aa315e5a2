`default_nettype none
// Connection lookup in the two-way cuckoo table. Up to eight requests sit in
// an in-order buffer; each lookup reads its two buckets, then the stored key
// of every tag match, and finally checks the stash when it reaches the head.
// A miss whose lookup saw an update step on the way is looked up again.
// Insert and remove steps get the SRAM after every four lookups.

module lookup_engine #(
    parameter META_W      = 288,
    parameter RD_LATENCY  = 5,
    parameter BUCKET_BITS = 14
) (
    input  wire              clk,
    input  wire              rst,

    input  wire              req_valid,
    output wire              req_ready,
    input  wire [1:0]        req_kind,
    input  wire [95:0]       req_key,
    input  wire [11:0]       req_vlan,
    input  wire [META_W-1:0] req_meta,
    input  wire [3:0]        req_cmd_op,
    input  wire [15:0]       req_cmd_conn_id,
    input  wire [7:0]        req_cmd_tag,

    output reg               rsp_valid,
    input  wire              rsp_ready,
    output reg  [1:0]        rsp_kind,
    output reg               rsp_hit,
    output reg  [15:0]       rsp_conn_id,
    output wire [META_W-1:0] rsp_meta,
    output reg  [3:0]        rsp_cmd_op,
    output reg  [3:0]        rsp_cmd_status,
    output reg  [7:0]        rsp_cmd_tag,

    input  wire              clk_sram,
    input  wire              rst_sram,
    output wire [18:0]       ctl_a,
    output wire              ctl_we_n,
    output wire              ctl_adv_ld_n,
    output wire              ctl_ce_n,
    output wire [35:0]       ctl_wdata,
    output wire              ctl_wdata_oe,
    input  wire [35:0]       cap_rdata,
    input  wire              cap_rvalid,

    input  wire              snap_req,
    output wire              snap_valid,
    input  wire              snap_ready,
    output wire [63:0]       snap_data,
    output wire              snap_last,
    output wire              snap_done,

    output wire              stat_insert,
    output wire              stat_insert_fail,
    output wire              stat_remove,
    output reg  [2:0]        stat_stash_used,
    output reg               stat_lookups,
    output reg  [2:0]        stat_sram_words
);

    // Reset copies
    wire rst_engine;
    wire rst_update;
    wire rst_snapshot;
    wire rst_core_side;
    wire rst_sram_side;

    reset_fanout #(
        .COPIES(4)
    ) core_reset_copies (
        .clk(clk),
        .rst(rst),
        .rst_copy({rst_core_side, rst_snapshot, rst_update, rst_engine})
    );

    reset_fanout #(
        .COPIES(1)
    ) sram_reset_copy (
        .clk(clk_sram),
        .rst(rst_sram),
        .rst_copy(rst_sram_side)
    );

    localparam N = 8;

    localparam [1:0] KIND_LOOKUP  = 2'd0;
    localparam [1:0] KIND_COMMAND = 2'd2;

    localparam [1:0] OP_WRITE = 2'd0;
    localparam [1:0] OP_READ4 = 2'd2;

    localparam [1:0] SOURCE_LOOKUP   = 2'd0;
    localparam [1:0] SOURCE_UPDATE   = 2'd1;
    localparam [1:0] SOURCE_SNAPSHOT = 2'd2;


    // entry states
    localparam [3:0]
        E_FREE        = 4'd0,
        E_HASH        = 4'd1,
        E_NEED_BUCKET = 4'd2,
        E_WAIT_BUCKET = 4'd3,
        E_NEED_KEY    = 4'd4,
        E_WAIT_KEY    = 4'd5,
        E_MISS        = 4'd6,
        E_CHECK       = 4'd7,
        E_DONE        = 4'd8,
        E_DECIDE      = 4'd9;

    integer i, j, k, m, e;

    // SRAM controller
    wire        cmd_ready;
    wire        rd_valid;
    wire [6:0]  rd_tag;
    wire [1:0]  rd_word;
    wire [35:0] rd_data;
    wire        link_up;
    wire        link_abort;

    reg         q_valid;
    reg  [1:0]  q_op;
    reg  [18:0] q_addr;
    reg  [35:0] q_wdata;
    reg  [6:0]  q_tag;

    sram_ctrl #(.RD_LATENCY(RD_LATENCY)) sram (
        .clk_core(clk), .rst_core(rst_core_side),
        .cmd_valid(q_valid), .cmd_ready(cmd_ready),
        .cmd_op(q_op), .cmd_addr(q_addr), .cmd_wdata(q_wdata), .cmd_tag(q_tag),
        .rd_valid(rd_valid), .rd_tag(rd_tag), .rd_word(rd_word), .rd_data(rd_data),
        .link_up(link_up), .link_abort(link_abort),
        .clk_sram(clk_sram), .rst_sram(rst_sram_side),
        .ctl_a(ctl_a), .ctl_we_n(ctl_we_n), .ctl_adv_ld_n(ctl_adv_ld_n), .ctl_ce_n(ctl_ce_n),
        .ctl_wdata(ctl_wdata), .ctl_wdata_oe(ctl_wdata_oe),
        .cap_rdata(cap_rdata), .cap_rvalid(cap_rvalid)
    );

    // update engine
    wire         u_cmd_ready;
    wire         u_bundle_req;
    wire         u_urgent;
    wire         u_sram_valid;
    reg          u_grant;
    wire [1:0]   u_op;
    wire [18:0]  u_addr;
    wire [35:0]  u_wdata;
    wire [3:0]   u_pos;
    wire         u_last;
    wire         u_rsp_reserve_next;
    wire         u_hash_next;
    wire         u_rsp_valid;
    wire [3:0]   u_rsp_op;
    wire [3:0]   u_rsp_status;
    wire [7:0]   u_rsp_tag;
    wire [15:0]  u_rsp_conn_id;
    wire [3:0]   stash_valid;
    wire [383:0] stash_key;
    wire [63:0]  stash_id;
    wire         step_pulse;
    wire [18:0]  step_tag_home;
    wire [18:0]  step_tag_victim;
    wire         recovering;
    wire         rsp_room;
    wire         u_hash_busy;
    wire [95:0]  u_hash_key;
    wire [13:0]  hash_a, hash_b;
    wire [18:0]  hash_tag;

    lookup_update #(.BUCKET_BITS(BUCKET_BITS)) update (
        .clk(clk), .rst(rst_update),
        .cmd_valid(req_valid && req_kind == KIND_COMMAND), .cmd_ready(u_cmd_ready),
        .cmd_op(req_cmd_op), .cmd_key(req_key), .cmd_conn_id(req_cmd_conn_id), .cmd_tag(req_cmd_tag),
        .bundle_req(u_bundle_req), .urgent(u_urgent),
        .sram_valid(u_sram_valid), .sram_grant(u_grant),
        .sram_op(u_op), .sram_addr(u_addr), .sram_wdata(u_wdata), .sram_pos(u_pos), .sram_last(u_last),
        .ret_valid(rd_valid && rd_tag[6:5] == SOURCE_UPDATE), .ret_pos(rd_tag[3:0] + {2'b00, rd_word}),
        .ret_data(rd_data),
        .link_abort(link_abort),
        .rsp_room(rsp_room), .rsp_reserve_next(u_rsp_reserve_next),
        .rsp_valid(u_rsp_valid), .rsp_op(u_rsp_op), .rsp_status(u_rsp_status),
        .rsp_tag(u_rsp_tag), .rsp_conn_id(u_rsp_conn_id),
        .hash_busy(u_hash_busy), .hash_next(u_hash_next), .hash_key(u_hash_key),
        .hash_a(hash_a), .hash_b(hash_b), .hash_tag(hash_tag),
        .stash_valid(stash_valid), .stash_key(stash_key), .stash_id(stash_id),
        .step_pulse(step_pulse), .step_tag_home(step_tag_home), .step_tag_victim(step_tag_victim),
        .recovering(recovering),
        .stat_insert(stat_insert), .stat_insert_fail(stat_insert_fail), .stat_remove(stat_remove)
    );

    // snapshot
    wire        s_req;
    wire [18:0] s_addr;
    reg         s_grant;

    lookup_snapshot #(.BUCKET_BITS(BUCKET_BITS)) snapshot (
        .clk(clk), .rst(rst_snapshot), .link_abort(link_abort),
        .snap_req(snap_req), .snap_valid(snap_valid), .snap_ready(snap_ready),
        .snap_data(snap_data), .snap_last(snap_last), .snap_done(snap_done),
        .sram_req(s_req), .sram_addr(s_addr), .sram_grant(s_grant),
        .ret_valid(rd_valid && rd_tag[6:5] == SOURCE_SNAPSHOT), .ret_data(rd_data),
        .stash_valid(stash_valid), .stash_key(stash_key), .stash_id(stash_id)
    );

    // in-order buffer
    reg [3:0]        head, tail;
    reg [3:0]        ent_state      [0:N-1];
    reg [1:0]        ent_kind       [0:N-1];
    reg [13:0]       ent_bucket_a   [0:N-1];
    reg [13:0]       ent_bucket_b   [0:N-1];
    reg [18:0]       ent_tag        [0:N-1];
    reg [7:0]        ent_mask       [0:N-1];
    reg [15:0]       ent_conn_id    [0:N-1];
    reg [N-1:0]      ent_key_ok;
    reg [N-1:0]      ent_changed;
    reg [N-1:0]      ent_hit;

    reg [95:0]       key_mem  [0:N-1];
    reg [META_W-1:0] meta_mem [0:N-1];
    reg [15:0]       id_mem   [0:N*8-1];

    // The count includes the entry whose response is on the outputs, so its
    // metadata stays in place until the response is taken.
    reg  [3:0] count;
    reg  [2:0] out_index;
    assign rsp_room  = count != 4'd8;

    // A command response and a lookup may enter in the same cycle, the
    // response first; a reserved entry keeps room for the response.
    wire is_command  = req_kind == KIND_COMMAND;
    // The engine keeps its own copies of the update engine's reservation and
    // hash loan, so the request side sees flip-flops placed beside it. Out of
    // reset they equal rsp_reserve and hash_busy.
    reg  reserve_seen, hash_block;
    always @(posedge clk) begin
        reserve_seen <= u_rsp_reserve_next;
        hash_block   <= u_hash_next;
    end

    wire frame_room  = count <= 4'd6 || (count == 4'd7 && !reserve_seen);
    assign req_ready = !rst_engine && (is_command ? u_cmd_ready : frame_room && !hash_block);
    wire alloc       = req_valid && !is_command && frame_room && !hash_block && !rst_engine;
    wire [2:0] alloc_index = u_rsp_valid ? tail[2:0] + 3'd1 : tail[2:0];
    wire [2:0] append_index = tail[2:0];

    always @(posedge clk) begin
        if (alloc) begin
            key_mem[alloc_index]  <= req_key;
            meta_mem[alloc_index] <= req_meta;
        end
    end

    // command responses, by the entry they take
    reg [31:0] command_mem [0:N-1];

    always @(posedge clk)
        if (u_rsp_valid)
            command_mem[append_index] <= {u_rsp_op, u_rsp_status, u_rsp_tag, u_rsp_conn_id};

    // Key hashes arrive one cycle after allocation. The update engine
    // borrows the hash unit for single cycles, and no frame is taken then.
    reg         hashing;
    reg  [2:0]  hashing_index;

    lookup_hash #(.BUCKET_BITS(BUCKET_BITS)) hash (
        .clk(clk), .key(u_hash_busy ? u_hash_key : req_key),
        .bucket_a(hash_a), .bucket_b(hash_b), .tag(hash_tag)
    );

    // Oldest entry that wants the SRAM, chosen two cycles ahead: first the
    // entry, then its next tag match and ID. An entry issued in the last two
    // cycles still looks needy to this choice, so it is skipped.
    reg  [N-1:0] need;
    reg  [N-1:0] active;
    reg          lookups_active;
    reg  [N-1:0] at_or_after_head;
    reg  [2:0]   first_late, first_any;
    reg          found_late, found_any;
    always @(*) begin
        for (i = 0; i < N; i = i + 1) begin
            need[i]             = ent_state[i] == E_NEED_BUCKET || ent_state[i] == E_NEED_KEY;
            active[i]           = ent_state[i] >= E_HASH && ent_state[i] <= E_WAIT_KEY;
            at_or_after_head[i] = i[2:0] >= head[2:0];
        end
        found_late = 1'b0;
        found_any  = 1'b0;
        first_late = 3'd0;
        first_any  = 3'd0;
        for (i = N - 1; i >= 0; i = i - 1) begin
            if (need[i] && at_or_after_head[i]) begin
                found_late = 1'b1;
                first_late = i[2:0];
            end
            if (need[i]) begin
                found_any = 1'b1;
                first_any = i[2:0];
            end
        end
    end

    reg        choice_found;
    reg [2:0]  choice;

    wire [7:0] choice_mask = ent_mask[choice];
    reg  [2:0] choice_match;
    always @(*) begin
        choice_match = 3'd0;
        for (j = 7; j >= 0; j = j - 1)
            if (choice_mask[j])
                choice_match = j[2:0];
    end

    reg        pick_found;
    reg [2:0]  pick;
    reg        pick_bucket;
    reg [2:0]  pick_match;
    reg [15:0] pick_id;
    reg [1:0]  issued_recent;
    reg [2:0]  issued_index_1, issued_index_2;

    // SRAM scheduling
    reg  [5:0] credit_used;
    reg  [2:0] lookups_since;
    reg        locked;
    reg        pair_pending;
    reg  [2:0] pair_index;

    // Credit is checked against constants: a bucket pair takes 8 words, a
    // key read or snapshot read 4, and an update bundle is allowed for its
    // largest size of 9.
    // The limits (24, 28 and 23 of 32 words) are spelt out bit by bit, so the
    // compares map to a LUT level each and not to a carry chain.
    wire credit_pair   = !credit_used[5] && !(credit_used[4] && credit_used[3] && credit_used[2:0] != 3'd0);
    wire credit_four   = !credit_used[5] && !(credit_used[4] && credit_used[3] && credit_used[2] &&
                                              credit_used[1:0] != 2'd0);
    wire credit_bundle = !credit_used[5] && !(credit_used[4] && credit_used[3]);
    wire q_free        = !q_valid || cmd_ready;
    wire can_select    = link_up && q_free && !locked && !pair_pending;
    // Once an update bundle has its turn, lookups hold off until the read
    // credit it needs has drained back, so it cannot be starved.
    wire update_turn   = u_bundle_req && lookups_since[2];
    wire pick_fresh    = pick_found && !(issued_recent[0] && issued_index_1 == pick) &&
                                       !(issued_recent[1] && issued_index_2 == pick);
    wire lookup_ok     = pick_fresh && !u_urgent && !update_turn &&
                         (pick_bucket ? credit_pair : credit_four);
    wire update_ok     = u_bundle_req && credit_bundle &&
                         (u_urgent || lookups_since[2] || !lookups_active);
    wire snapshot_ok   = s_req && !u_bundle_req && !pick_found && !u_urgent && credit_four;

    wire start_update  = can_select && update_ok;
    wire start_lookup  = can_select && !update_ok && lookup_ok;
    wire start_snap    = can_select && !update_ok && !lookup_ok && snapshot_ok;
    wire issue_pair_b  = link_up && q_free && pair_pending;
    wire issue_key     = start_lookup && !pick_bucket;
    wire issue_pair_a  = start_lookup && pick_bucket;

    always @(*) begin
        u_grant = link_up && q_free && u_sram_valid && (locked || start_update);
        s_grant = start_snap;
    end

    wire [3:0] loaded_reads = !u_grant ? 4'd0 :
                              u_op == OP_READ4 ? 4'd4 : u_op == OP_WRITE ? 4'd0 : 4'd1;
    wire [5:0] credit_take  = (issue_pair_a ? 6'd8 : 6'd0) | (issue_key ? 6'd4 : 6'd0) |
                              (start_snap ? 6'd4 : 6'd0) | {2'b00, loaded_reads};
    wire [5:0] credit_next  = credit_used + credit_take - {5'd0, rd_valid};

    // While any lookup is on its way through the SRAM, an update bundle
    // waits for its turn after four lookups, so that steps take at most
    // the budget's share of the SRAM. With no lookup in flight it goes at once.
    always @(posedge clk)
        lookups_active <= |active;

    always @(posedge clk) begin
        issued_recent  <= {issued_recent[0], issue_key || issue_pair_a};
        issued_index_1 <= pick;
        issued_index_2 <= issued_index_1;
        choice_found   <= (found_late || found_any) && !rst_engine && !link_abort;
        choice         <= found_late ? first_late : first_any;
        pick_found     <= choice_found && !rst_engine && !link_abort;
        pick           <= choice;
        pick_bucket    <= ent_state[choice] == E_NEED_BUCKET;
        pick_match     <= choice_match;
        pick_id        <= id_mem[{choice, choice_match}];
    end

    always @(posedge clk) begin
        if (rst_engine) begin
            q_valid       <= 1'b0;
            locked        <= 1'b0;
            pair_pending  <= 1'b0;
            credit_used   <= 6'd0;
            lookups_since <= 3'd0;
        end else if (link_abort) begin
            q_valid      <= 1'b0;
            locked       <= 1'b0;
            pair_pending <= 1'b0;
            credit_used  <= 6'd0;
        end else begin
            credit_used <= credit_next;

            if (q_valid && cmd_ready)
                q_valid <= 1'b0;

            if (u_grant) begin
                q_valid <= 1'b1;
                q_op    <= u_op;
                q_addr  <= u_addr;
                q_wdata <= u_wdata;
                q_tag   <= {SOURCE_UPDATE, 1'b0, u_pos};
                locked  <= !u_last;
                if (start_update)
                    lookups_since <= 3'd0;
            end else if (issue_pair_b) begin
                q_valid      <= 1'b1;
                q_op         <= OP_READ4;
                q_addr       <= {3'b001, ent_bucket_b[pair_index], 2'b00};
                q_tag        <= {SOURCE_LOOKUP, 2'b01, pair_index};
                pair_pending <= 1'b0;
            end else if (issue_pair_a) begin
                q_valid       <= 1'b1;
                q_op          <= OP_READ4;
                q_addr        <= {3'b000, ent_bucket_a[pick], 2'b00};
                q_tag         <= {SOURCE_LOOKUP, 2'b00, pick};
                pair_pending  <= 1'b1;
                pair_index    <= pick;
                if (!lookups_since[2])
                    lookups_since <= lookups_since + 1'b1;
            end else if (issue_key) begin
                q_valid <= 1'b1;
                q_op    <= OP_READ4;
                q_addr  <= 19'h20000 + {1'b0, pick_id, 2'b00};
                q_tag   <= {SOURCE_LOOKUP, 2'b10, pick};
            end else if (start_snap) begin
                q_valid <= 1'b1;
                q_op    <= OP_READ4;
                q_addr  <= s_addr;
                q_tag   <= {SOURCE_SNAPSHOT, 5'd0};
            end
        end
    end

    // returned words for lookups, one register stage
    wire        ret_lookup = rd_valid && rd_tag[6:5] == SOURCE_LOOKUP;
    wire [2:0]  ret_index  = rd_tag[2:0];
    wire        ret_is_key = rd_tag[4];
    wire [95:0] ret_key    = key_mem[ret_index];
    reg  [31:0] ret_key_word;
    always @(*) begin
        case (rd_word)
            2'd0:    ret_key_word = ret_key[95:64];
            2'd1:    ret_key_word = ret_key[63:32];
            default: ret_key_word = ret_key[31:0];
        endcase
    end

    reg         r1_valid;
    reg         r1_key;
    reg  [2:0]  r1_index;
    reg  [2:0]  r1_pos;
    reg         r1_last;
    reg         r1_match;
    reg  [15:0] r1_id;
    reg         r1_equal;
    reg         r1_store_valid;

    always @(posedge clk) begin
        r1_valid       <= ret_lookup && !link_abort && !rst_engine;
        r1_key         <= ret_is_key;
        r1_index       <= ret_index;
        r1_pos         <= {rd_tag[3], rd_word};
        r1_last        <= (ret_is_key || rd_tag[3]) && rd_word == 2'd3;
        r1_match       <= rd_data[35] && rd_data[34:16] == ent_tag[ret_index];
        r1_id          <= rd_data[15:0];
        r1_equal       <= rd_word == 2'd3 || rd_data[31:0] == ret_key_word;
        r1_store_valid <= rd_data[35];
    end

    always @(posedge clk)
        if (r1_valid && !r1_key)
            id_mem[{r1_index, r1_pos}] <= r1_id;

    // stash check at the head, over two cycles
    wire [2:0]  head_index = head[2:0];
    wire [95:0] head_key   = key_mem[head_index];
    reg  [15:0] stash_equal;
    reg  [3:0]  check_valid;
    reg  [63:0] check_id;
    reg         check_changed;

    always @(posedge clk) begin
        for (m = 0; m < 16; m = m + 1)
            stash_equal[m] <= stash_key[m*24 +: 24] == head_key[(m%4)*24 +: 24];
        check_valid   <= stash_valid;
        check_id      <= stash_id;
        check_changed <= ent_changed[head_index];
    end

    reg        stash_found;
    reg [15:0] stash_conn;
    always @(*) begin
        stash_found = 1'b0;
        stash_conn  = 16'd0;
        for (k = 0; k < 4; k = k + 1)
            if (check_valid[k] && &stash_equal[k*4 +: 4]) begin
                stash_found = 1'b1;
                stash_conn  = check_id[k*16 +: 16];
            end
    end

    // the decision is registered once more, out of the per-entry state logic
    reg        decide_found;
    reg [15:0] decide_conn;
    reg        decide_changed;
    always @(posedge clk) begin
        decide_found   <= stash_found;
        decide_conn    <= stash_conn;
        decide_changed <= check_changed;
    end

    wire head_state_done = ent_state[head_index] == E_DONE;
    wire retire = head_state_done && (!rsp_valid || rsp_ready);

    // entry state
    always @(posedge clk) begin
        hashing       <= alloc && req_kind == KIND_LOOKUP;
        hashing_index <= alloc_index;

        for (e = 0; e < N; e = e + 1) begin
            // Only a step that moved an entry with this tag can hide the
            // key, so only such a step makes a miss look again.
            if (step_pulse && (ent_tag[e] == step_tag_home || ent_tag[e] == step_tag_victim))
                ent_changed[e] <= 1'b1;

            if (rst_engine) begin
                ent_state[e] <= E_FREE;
            end else if (link_abort && (ent_state[e] == E_WAIT_BUCKET ||
                                        ent_state[e] == E_NEED_KEY ||
                                        ent_state[e] == E_WAIT_KEY)) begin
                ent_state[e] <= E_NEED_BUCKET;
            end else begin
                // command response
                if (u_rsp_valid && append_index == e[2:0]) begin
                    ent_state[e] <= E_DONE;
                    ent_kind[e]  <= KIND_COMMAND;
                    ent_hit[e]   <= 1'b0;
                end

                // frame
                if (alloc && alloc_index == e[2:0]) begin
                    ent_state[e] <= req_kind == KIND_LOOKUP ? E_HASH : E_DONE;
                    ent_kind[e]  <= req_kind;
                    ent_hit[e]   <= 1'b0;
                end
                if (hashing && hashing_index == e[2:0]) begin
                    ent_state[e]     <= E_NEED_BUCKET;
                    ent_bucket_a[e] <= hash_a;
                    ent_bucket_b[e] <= hash_b;
                    ent_tag[e]     <= hash_tag;
                end

                // SRAM issue
                if (issue_pair_a && pick == e[2:0]) begin
                    ent_state[e] <= E_WAIT_BUCKET;
                    ent_mask[e]  <= 8'd0;
                    ent_changed[e]      <= 1'b0;
                end
                if (issue_key && pick == e[2:0]) begin
                    ent_state[e]    <= E_WAIT_KEY;
                    ent_conn_id[e]  <= pick_id;
                    ent_key_ok[e]   <= 1'b1;
                end

                // The key of the first tag match is asked for as soon as its
                // slot word is in, while the other bucket words still come.
                // They always come before any key word of the lookup.
                if ((issue_key && pick == e[2:0]) || (r1_valid && r1_index == e[2:0] && !r1_key))
                    ent_mask[e] <= (ent_mask[e] & ~(issue_key && pick == e[2:0] ? 8'd1 << pick_match : 8'd0)) |
                                   (r1_valid && r1_index == e[2:0] && !r1_key ? {7'd0, r1_match} << r1_pos : 8'd0);

                // returned words
                if (r1_valid && r1_index == e[2:0]) begin
                    if (!r1_key) begin
                        if (ent_state[e] == E_WAIT_BUCKET && (r1_match || r1_last))
                            ent_state[e] <= (ent_mask[e] != 8'd0 || r1_match) ? E_NEED_KEY : E_MISS;
                    end else if (!r1_last) begin
                        ent_key_ok[e] <= ent_key_ok[e] && r1_equal;
                    end else if (ent_key_ok[e] && r1_store_valid) begin
                        ent_state[e] <= E_DONE;
                        ent_hit[e]   <= 1'b1;
                    end else begin
                        ent_state[e] <= ent_mask[e] != 8'd0 ? E_NEED_KEY : E_MISS;
                    end
                end

                // head: stash, then retry or retire
                if (head_index == e[2:0]) begin
                    if (ent_state[e] == E_MISS) begin
                        ent_state[e] <= E_CHECK;
                    end else if (ent_state[e] == E_CHECK) begin
                        ent_state[e] <= E_DECIDE;
                    end else if (ent_state[e] == E_DECIDE) begin
                        if (decide_found) begin
                            ent_state[e]     <= E_DONE;
                            ent_hit[e]              <= 1'b1;
                            ent_conn_id[e] <= decide_conn;
                        end else if (decide_changed) begin
                            ent_state[e] <= E_NEED_BUCKET;
                        end else begin
                            ent_state[e] <= E_DONE;
                        end
                    end else if (retire) begin
                        ent_state[e] <= E_FREE;
                    end
                end
            end
        end
    end

    // head, tail and the response register
    always @(posedge clk) begin
        stat_lookups    <= 1'b0;
        stat_sram_words <= (q_valid && cmd_ready) ? (q_op == OP_READ4 ? 3'd4 : 3'd1) : 3'd0;
        stat_stash_used <= {2'b00, stash_valid[0]} + {2'b00, stash_valid[1]} +
                           {2'b00, stash_valid[2]} + {2'b00, stash_valid[3]};
        if (rst_engine) begin
            head      <= 4'd0;
            tail      <= 4'd0;
            count     <= 4'd0;
            out_index <= 3'd0;
            rsp_valid <= 1'b0;
        end else begin
            tail  <= tail + {3'd0, u_rsp_valid} + {3'd0, alloc};
            count <= count + {3'd0, u_rsp_valid} + {3'd0, alloc} - {3'd0, rsp_valid && rsp_ready};
            if (rsp_valid && rsp_ready)
                rsp_valid <= 1'b0;
            if (retire) begin
                head           <= head + 1'b1;
                rsp_valid      <= 1'b1;
                rsp_kind       <= ent_kind[head_index];
                rsp_hit        <= ent_hit[head_index];
                out_index      <= head_index;
                if (ent_kind[head_index] == KIND_COMMAND) begin
                    {rsp_cmd_op, rsp_cmd_status, rsp_cmd_tag, rsp_conn_id} <= command_mem[head_index];
                end else begin
                    {rsp_cmd_op, rsp_cmd_status, rsp_cmd_tag} <= 16'd0;
                    rsp_conn_id <= ent_hit[head_index] ? ent_conn_id[head_index] : 16'd0;
                end
                stat_lookups   <= ent_kind[head_index] == KIND_LOOKUP;
            end
        end
    end

    assign rsp_meta = meta_mem[out_index];

    /* verilator lint_off UNUSEDSIGNAL */ // reserved for the VLAN release
    wire [11:0] unused_vlan = req_vlan;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_off UNUSEDSIGNAL */ // shown through the stash and queue stalls
    wire unused_recovering = recovering;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
`default_nettype wire
