`default_nettype none
// Insert, remove and recovery for the cuckoo table. Each step is a short
// program of at most nine SRAM commands, built from frozen operands and
// pushed as one bundle, so an SRAM-side reset just replays the program.
// Steps that move an entry write a journal record first and clear it last;
// after a core reset the journalled step is redone and the stash is
// reloaded from its mirror before lookups resume.

module lookup_update #(
    parameter BUCKET_BITS = 14
) (
    input  wire         clk,
    input  wire         rst,

    // commands from the request port
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [3:0]   cmd_op,
    input  wire [95:0]  cmd_key,
    input  wire [15:0]  cmd_conn_id,
    input  wire [7:0]   cmd_tag,

    // SRAM bundle, one command at a time while granted
    output wire         bundle_req,
    output wire         urgent,
    output wire         sram_valid,
    input  wire         sram_grant,
    output wire [1:0]   sram_op,
    output wire [18:0]  sram_addr,
    output wire [35:0]  sram_wdata,
    output wire [3:0]   sram_pos,
    output wire         sram_last,

    // read words for this unit
    input  wire         ret_valid,
    input  wire [3:0]   ret_pos,
    input  wire [35:0]  ret_data,

    input  wire         link_abort,

    // responses into the in-order stream
    input  wire         rsp_room,
    output wire         rsp_reserve_next,
    output reg          rsp_valid,
    output reg  [3:0]   rsp_op,
    output reg  [3:0]   rsp_status,
    output reg  [7:0]   rsp_tag,
    output reg  [15:0]  rsp_conn_id,

    // the engine's hash unit, lent for the S_HASH cycle
    output reg          hash_busy,
    output wire         hash_next,
    output reg  [95:0]  hash_key,
    input  wire [13:0]  hash_a,
    input  wire [13:0]  hash_b,
    input  wire [18:0]  hash_tag,

    // stash and table state
    output reg  [3:0]   stash_valid,
    output wire [383:0] stash_key,
    output wire [63:0]  stash_id,
    output wire         step_pulse,
    output wire [18:0]  step_tag_home,
    output wire [18:0]  step_tag_victim,
    output wire         recovering,

    output reg          stat_insert,
    output reg          stat_insert_fail,
    output reg          stat_remove
);

    // SRAM map
    localparam [18:0] KEY_BASE   = 19'h20000;
    localparam [18:0] MIRROR_BASE = 19'h60000;
    localparam [18:0] JOURNAL_0  = 19'h60004;
    localparam [18:0] JOURNAL_1  = 19'h60005;
    localparam [18:0] SIGNATURE  = 19'h60006;
    localparam [35:0] FORMATTED  = 36'hC_0FFE_E5A5;
    localparam [18:0] ARRAY_END  = (19'd4 << BUCKET_BITS) - 19'd1;

    localparam [1:0] OP_WRITE = 2'd0;
    localparam [1:0] OP_READ1 = 2'd1;
    localparam [1:0] OP_READ4 = 2'd2;

    // journal kinds
    localparam [2:0] J_ADMIT        = 3'd1;
    localparam [2:0] J_PLACE        = 3'd2;
    localparam [2:0] J_DISPLACE     = 3'd3;
    localparam [2:0] J_REMOVE_SLOT  = 3'd4;
    localparam [2:0] J_REMOVE_STASH = 3'd5;

    // what the program changes in the core when its commit command goes out
    localparam [2:0] C_NONE         = 3'd0;
    localparam [2:0] C_ADMIT        = 3'd1;
    localparam [2:0] C_PLACE        = 3'd2;
    localparam [2:0] C_DISPLACE     = 3'd3;
    localparam [2:0] C_REMOVE_SLOT  = 3'd4;
    localparam [2:0] C_REMOVE_STASH = 3'd5;

    localparam [3:0] STATUS_OK        = 4'd0;
    localparam [3:0] STATUS_FULL      = 4'd1;
    localparam [3:0] STATUS_NOT_FOUND = 4'd2;
    localparam [3:0] STATUS_DUPLICATE = 4'd3;
    localparam [3:0] STATUS_BAD       = 4'd15;

    localparam [3:0] OP_INSERT = 4'd1;
    localparam [3:0] OP_REMOVE = 4'd2;

    localparam [5:0] MAX_STEPS = 6'd32;

    localparam [4:0]
        S_REC_START   = 5'd0,
        S_REC_JOURNAL = 5'd1,
        S_REC_KEY     = 5'd2,
        S_REC_REDO    = 5'd3,
        S_REC_LOAD    = 5'd4,
        S_REC_STASH   = 5'd5,
        S_IDLE        = 5'd6,
        S_HASH        = 5'd7,
        S_PUSH        = 5'd8,
        S_WAIT        = 5'd9,
        S_PROBE       = 5'd10,
        S_PROBE_CHECK = 5'd11,
        S_DUP_NEXT    = 5'd12,
        S_DUP_CHECK   = 5'd13,
        S_HASH_TAKEN  = 5'd14,
        S_BUILT       = 5'd16,
        S_WALK        = 5'd15,
        S_VICTIM_KEY  = 5'd17,
        S_DISPLACE    = 5'd18,
        S_INSERT_DONE = 5'd19,
        S_RM_KEY      = 5'd21,
        S_RM_HASHED   = 5'd22,
        S_RM_FIND     = 5'd23,
        S_RM_DONE     = 5'd24,
        S_RM_MISSING  = 5'd25,
        S_RESPOND     = 5'd26,
        S_FORMAT      = 5'd27,
        S_BUILD       = 5'd28,
        S_DISPATCH    = 5'd29,
        S_REPLACE     = 5'd30,
        S_REPLACE_KEY = 5'd31;

    // programs
    localparam [4:0]
        B_REC_START  = 5'd0,
        B_REC_KEY    = 5'd1,
        B_REC_MIRROR = 5'd2,
        B_REC_REDO   = 5'd3,
        B_REC_STASH  = 5'd4,
        B_SIGNATURE  = 5'd5,
        B_PROBE      = 5'd6,
        B_DUP_KEY    = 5'd7,
        B_ADMIT      = 5'd8,
        B_VICTIM_KEY = 5'd9,
        B_PLACE      = 5'd10,
        B_DISPLACE   = 5'd11,
        B_RM_KEY     = 5'd12,
        B_RM_STASH   = 5'd13,
        B_RM_BUCKETS = 5'd14,
        B_RM_SLOT    = 5'd15,
        B_RM_MISSING = 5'd16,
        B_BUCKETS    = 5'd17,
        B_REPLACE_KEY = 5'd18;

    function [18:0] mirror_addr;
        input [1:0] entry;
        mirror_addr = {MIRROR_BASE[18:2], entry};
    endfunction

    function [18:0] key_addr;
        input [15:0] id;
        input [1:0]  word;
        key_addr = KEY_BASE + {1'b0, id, word};
    endfunction

    // command queue
    reg  [123:0] queue_mem [0:3];
    reg  [2:0]   queue_wr, queue_rd;
    wire         queue_empty = (queue_wr == queue_rd);
    wire         queue_full  = (queue_wr[1:0] == queue_rd[1:0]) && (queue_wr[2] != queue_rd[2]);
    wire [123:0] queue_head  = queue_mem[queue_rd[1:0]];
    reg          queue_pop;

    assign cmd_ready = !rst && !queue_full;

    always @(posedge clk)
        if (cmd_valid && cmd_ready)
            queue_mem[queue_wr[1:0]] <= {cmd_op, cmd_key, cmd_conn_id, cmd_tag};

    always @(posedge clk) begin
        if (rst) begin
            queue_wr <= 3'd0;
            queue_rd <= 3'd0;
        end else begin
            if (cmd_valid && cmd_ready)
                queue_wr <= queue_wr + 1'b1;
            if (queue_pop)
                queue_rd <= queue_rd + 1'b1;
        end
    end

    // read buffer: 0..3 bucket A, 4..7 bucket B, 8..11 key store, 12..15 journal and mirror
    reg [35:0] buffer [0:15];
    integer b;

    always @(posedge clk)
        if (ret_valid)
            buffer[ret_pos] <= ret_data;

    // Program of the current step, built one command a cycle into LUT RAM
    // and replayed from it after an SRAM-side reset.
    reg [60:0]  prog_mem [0:15];
    reg [3:0]   build_index;
    reg [3:0]   prog_count;
    reg [3:0]   prog_commit;
    reg [2:0]   prog_change;
    reg         prog_marker;
    reg [4:0]   prog_return;
    reg [3:0]   prog_index;
    reg [3:0]   pending;
    reg         committed;
    reg         replay;

    // insert and remove state
    reg [4:0]  state;
    reg [4:0]  after_hash;
    reg [3:0]  cur_op;
    reg [95:0] cur_key;
    reg [15:0] cur_id;
    reg [7:0]  cur_tag;
    reg [1:0]  slot_entry;
    reg [5:0]  step;
    reg [95:0] home_key;
    reg [15:0] home_id;
    reg [18:0] home_tag;
    reg [13:0] home_bucket_a, home_bucket_b;
    reg [13:0] victim_bucket_a, victim_bucket_b;
    reg [95:0] victim_key;
    reg [15:0] victim_id;
    reg [18:0] victim_tag;
    reg [16:0] target;
    reg        bucket_a_ok, bucket_b_ok;
    reg [7:0]  dup_mask;
    reg        dup_stash;
    reg        silent;
    reg [15:0] remove_id;
    reg [18:0] remove_tag;
    reg [2:0]  reload_index;
    reg [15:0] lfsr;
    reg [18:0] format_addr;
    reg [4:0]  build;
    reg [15:0] probe_id;
    reg        replace_due;
    reg        replacing;
    reg [1:0]  replace_next;

    reg    recover_flag;

    // Hash of whichever key the step needs. hash_key is set on the way into
    // S_HASH, and the engine's hash unit takes it in the following cycle
    // (S_HASH_TAKEN), for which hash_busy comes from a register of its own.
    assign hash_next = state == S_HASH;
    always @(posedge clk)
        hash_busy <= !rst && hash_next;

    reg [95:0] stash_key_mem [0:3];
    reg [15:0] stash_id_mem  [0:3];
    assign stash_key = {stash_key_mem[3], stash_key_mem[2], stash_key_mem[1], stash_key_mem[0]};
    assign stash_id  = {stash_id_mem[3], stash_id_mem[2], stash_id_mem[1], stash_id_mem[0]};
    assign recovering = recover_flag;
    assign urgent = recover_flag || replay;
    // An entry of the response order is kept free from the cycle after a
    // command leaves idle until its response is in, and no response goes
    // out before that reservation is visible.
    reg    reserve;
    assign rsp_reserve_next = (state != S_IDLE && !recover_flag && !replacing) || rsp_valid;
    always @(posedge clk)
        reserve <= !rst && rsp_reserve_next;

    // Two-entry buffer between the program and the scheduler. Loading
    // depends only on its registered count, so the grant reaches this buffer
    // and the commit flags but never the step logic.
    reg  [63:0] out_mem [0:1];
    reg         out_wr, out_rd;
    reg  [1:0]  out_count;
    wire [63:0] out_head   = out_mem[out_rd];
    wire        formatting = state == S_FORMAT;
    wire [60:0] prog_entry = prog_mem[prog_index];
    wire        marker_ok  = !prog_marker || committed || (rsp_room && reserve);
    wire        load_prog  = state == S_PUSH && out_count != 2'd2 && (prog_index != 4'd0 || marker_ok);
    wire        load_format = formatting && out_count != 2'd2;
    wire        load       = load_prog || load_format;
    wire [63:0] load_entry = load_format ?
                             {3'b110, OP_WRITE, format_addr, format_addr == SIGNATURE ? FORMATTED : 36'd0, 4'd0} :
                             {prog_index == 4'd0, prog_index == prog_count - 1'b1,
                              prog_index == prog_commit && !committed, prog_entry};

    always @(posedge clk)
        if (load)
            out_mem[out_wr] <= load_entry;

    assign sram_valid = out_count != 2'd0;
    assign bundle_req = sram_valid && out_head[63];
    assign sram_last  = out_head[62];
    assign sram_op    = out_head[60:59];
    assign sram_addr  = out_head[58:40];
    assign sram_wdata = out_head[39:4];
    assign sram_pos   = out_head[3:0];
    wire   push       = sram_valid && sram_grant;

    // The core-side effects of a step follow its commit command by one
    // cycle. No lookup command can enter the FIFO in between, because the
    // commit is never the last command of its bundle. The lookups see a step
    // on the same edge as the stash registers do.
    reg apply_commit;
    assign step_pulse = apply_commit;

    // tags of the two entries a step can move between slot and stash, taken
    // when its program is built
    reg [18:0] step_home, step_victim;
    assign step_tag_home   = step_home;
    assign step_tag_victim = step_victim;
    wire [3:0] push_words = sram_op == OP_READ4 ? 4'd4 : sram_op == OP_READ1 ? 4'd1 : 4'd0;

    // bucket scans
    reg        free_found;
    reg [2:0]  free_pos;
    reg [7:0]  tag_match;
    reg        remove_found;
    reg [2:0]  remove_pos;
    reg        stash_free_found;
    reg [1:0]  stash_free;
    reg        stash_hit_found;
    reg [1:0]  stash_hit;
    reg [2:0]  dup_first;
    integer    i;

    always @(*) begin
        free_found = 1'b0;
        free_pos   = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (!buffer[i][35] && (i < 4 ? bucket_a_ok : bucket_b_ok)) begin
                free_found = 1'b1;
                free_pos   = i[2:0];
            end
        for (i = 0; i < 8; i = i + 1)
            tag_match[i] = buffer[i][35] && buffer[i][34:16] == home_tag;
        remove_found = 1'b0;
        remove_pos   = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (buffer[i][35] && buffer[i][34:16] == remove_tag && buffer[i][15:0] == remove_id) begin
                remove_found = 1'b1;
                remove_pos   = i[2:0];
            end
        stash_free_found = 1'b0;
        stash_free       = 2'd0;
        stash_hit_found  = 1'b0;
        stash_hit        = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (!stash_valid[i]) begin
                stash_free_found = 1'b1;
                stash_free       = i[1:0];
            end
            if (stash_valid[i] && stash_id_mem[i] == remove_id) begin
                stash_hit_found = 1'b1;
                stash_hit       = i[1:0];
            end
        end
        dup_first = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (dup_mask[i])
                dup_first = i[2:0];
    end

    // stash entry for the next walk after a remove, round robin
    reg [1:0] replace_pick;
    always @(*) begin
        replace_pick = replace_next;
        for (i = 3; i >= 0; i = i - 1)
            if (stash_valid[replace_next + i[1:0]])
                replace_pick = replace_next + i[1:0];
    end

    wire [95:0] read_key   = {buffer[8][31:0], buffer[9][31:0], buffer[10][31:0]};
    wire        read_valid = buffer[11][35];
    wire        journal_valid  = buffer[12][35];
    wire [2:0]  journal_kind   = buffer[12][34:32];
    wire [1:0]  journal_entry  = buffer[12][26:25];
    wire [16:0] journal_slot   = buffer[12][16:0];
    wire [15:0] journal_victim = buffer[13][31:16];
    wire [15:0] journal_home   = buffer[13][15:0];

    // victim choice for a displacement
    wire        victim_array = (bucket_a_ok && bucket_b_ok) ? lfsr[0] : bucket_b_ok;
    wire [2:0]  victim_pos   = {victim_array, lfsr[2:1]};
    reg  [15:0] victim_slot_id;
    reg  [15:0] dup_id;
    reg         mirror_valid;
    reg  [15:0] mirror_id;

    always @(*) begin
        victim_slot_id = buffer[{1'b0, victim_pos}][15:0];
        dup_id         = buffer[{1'b0, dup_first}][15:0];
        mirror_valid   = buffer[{2'b11, reload_index[1:0]}][35];
        mirror_id      = buffer[{2'b11, reload_index[1:0]}][15:0];
    end

    // Scan results, registered. Every state that uses them is entered at
    // least a cycle after the buffer and the registers they read settled.
    reg        free_found_r, remove_found_r, stash_hit_found_r;
    reg [2:0]  free_pos_r, remove_pos_r;
    reg [1:0]  stash_hit_r;
    reg        victim_array_r;
    reg [1:0]  victim_slot_r;
    reg [15:0] victim_slot_id_r;

    always @(posedge clk) begin
        free_found_r      <= free_found;
        free_pos_r        <= free_pos;
        remove_found_r    <= remove_found;
        remove_pos_r      <= remove_pos;
        stash_hit_found_r <= stash_hit_found;
        stash_hit_r       <= stash_hit;
        victim_array_r    <= victim_array;
        victim_slot_r     <= victim_pos[1:0];
        victim_slot_id_r  <= victim_slot_id;
    end

    // command number build_index of the program chosen by build
    reg [60:0] entry;
    reg [3:0]  b_count, b_commit;
    reg [2:0]  b_change;
    reg        b_marker;
    reg [4:0]  b_return;

    always @(*) begin
        entry = 61'd0;
        {b_count, b_commit, b_change, b_marker, b_return} = {4'd1, 4'hF, C_NONE, 1'b0, S_IDLE};
        case (build)
            B_REC_START: begin
                case (build_index)
                    4'd0: entry = {OP_READ1, JOURNAL_0, 36'd0, 4'd12};
                    4'd1: entry = {OP_READ1, JOURNAL_1, 36'd0, 4'd13};
                    4'd2: entry = {OP_READ1, SIGNATURE, 36'd0, 4'd14};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd3, 4'hF, C_NONE, 1'b0, S_REC_JOURNAL};
            end
            B_REC_KEY: begin
                case (build_index)
                    4'd0: entry = {OP_READ4, key_addr(journal_home, 2'd0), 36'd0, 4'd8};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd1, 4'hF, C_NONE, 1'b0, S_REC_KEY};
            end
            B_REC_MIRROR: begin
                case (build_index)
                    4'd0: entry = {OP_READ4, MIRROR_BASE, 36'd0, 4'd12};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd1, 4'hF, C_NONE, 1'b0, S_REC_LOAD};
            end
            B_REC_REDO: begin
                case (journal_kind)
                    J_ADMIT: begin
                        case (build_index)
                            4'd0: entry = {OP_WRITE, key_addr(journal_home, 2'd3), {1'b1, 35'd0}, 4'd0};
                            4'd1: entry = {OP_WRITE, mirror_addr(journal_entry), {1'b1, 19'd0, journal_home}, 4'd0};
                            default: ;
                        endcase
                    end
                    J_PLACE: begin
                        case (build_index)
                            4'd0: entry = {OP_WRITE, {2'b00, journal_slot}, {1'b1, home_tag, journal_home}, 4'd0};
                            4'd1: entry = {OP_WRITE, mirror_addr(journal_entry), 36'd0, 4'd0};
                            default: ;
                        endcase
                    end
                    J_DISPLACE: begin
                        case (build_index)
                            4'd0: entry = {OP_WRITE, {2'b00, journal_slot}, {1'b1, home_tag, journal_home}, 4'd0};
                            4'd1: entry = {OP_WRITE, mirror_addr(journal_entry), {1'b1, 19'd0, journal_victim}, 4'd0};
                            default: ;
                        endcase
                    end
                    J_REMOVE_SLOT: begin
                        case (build_index)
                            4'd0: entry = {OP_WRITE, {2'b00, journal_slot}, 36'd0, 4'd0};
                            4'd1: entry = {OP_WRITE, key_addr(journal_home, 2'd3), 36'd0, 4'd0};
                            default: ;
                        endcase
                    end
                    default: begin
                        case (build_index)
                            4'd0: entry = {OP_WRITE, mirror_addr(journal_entry), 36'd0, 4'd0};
                            4'd1: entry = {OP_WRITE, key_addr(journal_home, 2'd3), 36'd0, 4'd0};
                            default: ;
                        endcase
                    end
                endcase
                case (build_index)
                    4'd2: entry = {OP_WRITE, JOURNAL_0, 36'd0, 4'd0};
                    4'd3: entry = {OP_READ4, MIRROR_BASE, 36'd0, 4'd12};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd4, 4'hF, C_NONE, 1'b0, S_REC_LOAD};
            end
            B_REC_STASH: begin
                case (build_index)
                    4'd0: entry = {OP_READ4, key_addr(mirror_id, 2'd0), 36'd0, 4'd8};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd1, 4'hF, C_NONE, 1'b0, S_REC_STASH};
            end
            B_SIGNATURE: begin
                case (build_index)
                    4'd0: entry = {OP_READ1, SIGNATURE, 36'd0, 4'd14};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd1, 4'hF, C_NONE, 1'b0, S_REC_JOURNAL};
            end
            B_PROBE: begin
                case (build_index)
                    4'd0: entry = {OP_READ1, key_addr(cur_id, 2'd3), 36'd0, 4'd11};
                    4'd1: entry = {OP_READ4, {3'b000, home_bucket_a, 2'd0}, 36'd0, 4'd0};
                    4'd2: entry = {OP_READ4, {3'b001, home_bucket_b, 2'd0}, 36'd0, 4'd4};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd3, 4'hF, C_NONE, 1'b0, S_PROBE_CHECK};
            end
            B_DUP_KEY: begin
                case (build_index)
                    4'd0: entry = {OP_READ4, key_addr(probe_id, 2'd0), 36'd0, 4'd8};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd1, 4'hF, C_NONE, 1'b0, S_DUP_CHECK};
            end
            B_ADMIT: begin
                case (build_index)
                    4'd0: entry = {OP_WRITE, key_addr(cur_id, 2'd0), {4'd0, cur_key[95:64]}, 4'd0};
                    4'd1: entry = {OP_WRITE, key_addr(cur_id, 2'd1), {4'd0, cur_key[63:32]}, 4'd0};
                    4'd2: entry = {OP_WRITE, key_addr(cur_id, 2'd2), {4'd0, cur_key[31:0]}, 4'd0};
                    4'd3: entry = {OP_WRITE, JOURNAL_1, {20'd0, cur_id}, 4'd0};
                    4'd4: entry = {OP_WRITE, JOURNAL_0, {1'b1, J_ADMIT, 5'd0, slot_entry, 25'd0}, 4'd0};
                    4'd5: entry = {OP_WRITE, key_addr(cur_id, 2'd3), {1'b1, 35'd0}, 4'd0};
                    4'd6: entry = {OP_WRITE, mirror_addr(slot_entry), {1'b1, 19'd0, cur_id}, 4'd0};
                    4'd7: entry = {OP_WRITE, JOURNAL_0, 36'd0, 4'd0};
                    4'd8: entry = {OP_READ1, JOURNAL_0, 36'd0, 4'd12};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd9, 4'd6, C_ADMIT, 1'b0, S_WALK};
            end
            B_VICTIM_KEY: begin
                case (build_index)
                    4'd0: entry = {OP_READ4, key_addr(victim_id, 2'd0), 36'd0, 4'd8};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd1, 4'hF, C_NONE, 1'b0, S_VICTIM_KEY};
            end
            B_PLACE: begin
                case (build_index)
                    4'd0: entry = {OP_WRITE, JOURNAL_1, {20'd0, home_id}, 4'd0};
                    4'd1: entry = {OP_WRITE, JOURNAL_0, {1'b1, J_PLACE, step[4:0], slot_entry, 8'd0, target}, 4'd0};
                    4'd2: entry = {OP_WRITE, {2'b00, target}, {1'b1, home_tag, home_id}, 4'd0};
                    4'd3: entry = {OP_WRITE, mirror_addr(slot_entry), 36'd0, 4'd0};
                    4'd4: entry = {OP_WRITE, JOURNAL_0, 36'd0, 4'd0};
                    4'd5: entry = {OP_READ1, JOURNAL_0, 36'd0, 4'd12};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd6, 4'd2, C_PLACE, 1'b0, S_INSERT_DONE};
            end
            B_DISPLACE: begin
                // the victim goes on to its bucket in the other array
                case (build_index)
                    4'd0: entry = {OP_WRITE, JOURNAL_1, {4'd0, victim_id, home_id}, 4'd0};
                    4'd1: entry = {OP_WRITE, JOURNAL_0, {1'b1, J_DISPLACE, step[4:0], slot_entry, 8'd0, target}, 4'd0};
                    4'd2: entry = {OP_WRITE, {2'b00, target}, {1'b1, home_tag, home_id}, 4'd0};
                    4'd3: entry = {OP_WRITE, mirror_addr(slot_entry), {1'b1, 19'd0, victim_id}, 4'd0};
                    4'd4: entry = {OP_WRITE, JOURNAL_0, 36'd0, 4'd0};
                    4'd5: entry = target[16] ? {OP_READ4, {3'b000, victim_bucket_a, 2'd0}, 36'd0, 4'd0} : {OP_READ4, {3'b001, victim_bucket_b, 2'd0}, 36'd0, 4'd4};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd6, 4'd2, C_DISPLACE, 1'b0, S_WALK};
            end
            B_RM_KEY: begin
                case (build_index)
                    4'd0: entry = {OP_READ4, key_addr(remove_id, 2'd0), 36'd0, 4'd8};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd1, 4'hF, C_NONE, 1'b0, S_RM_KEY};
            end
            B_RM_STASH: begin
                case (build_index)
                    4'd0: entry = {OP_WRITE, JOURNAL_1, {20'd0, remove_id}, 4'd0};
                    4'd1: entry = {OP_WRITE, JOURNAL_0, {1'b1, J_REMOVE_STASH, 5'd0, slot_entry, 25'd0}, 4'd0};
                    4'd2: entry = {OP_WRITE, mirror_addr(slot_entry), 36'd0, 4'd0};
                    4'd3: entry = {OP_WRITE, key_addr(remove_id, 2'd3), 36'd0, 4'd0};
                    4'd4: entry = {OP_WRITE, JOURNAL_0, 36'd0, 4'd0};
                    4'd5: entry = {OP_READ1, JOURNAL_0, 36'd0, 4'd12};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd6, 4'd2, C_REMOVE_STASH, !silent, S_RM_DONE};
            end
            B_RM_BUCKETS: begin
                case (build_index)
                    4'd0: entry = {OP_READ4, {3'b000, home_bucket_a, 2'd0}, 36'd0, 4'd0};
                    4'd1: entry = {OP_READ4, {3'b001, home_bucket_b, 2'd0}, 36'd0, 4'd4};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd2, 4'hF, C_NONE, 1'b0, S_RM_FIND};
            end
            B_REPLACE_KEY: begin
                case (build_index)
                    4'd0: entry = {OP_READ4, key_addr(probe_id, 2'd0), 36'd0, 4'd8};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd1, 4'hF, C_NONE, 1'b0, S_REPLACE_KEY};
            end
            B_BUCKETS: begin
                case (build_index)
                    4'd0: entry = {OP_READ4, {3'b000, home_bucket_a, 2'd0}, 36'd0, 4'd0};
                    4'd1: entry = {OP_READ4, {3'b001, home_bucket_b, 2'd0}, 36'd0, 4'd4};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd2, 4'hF, C_NONE, 1'b0, S_WALK};
            end
            B_RM_SLOT: begin
                case (build_index)
                    4'd0: entry = {OP_WRITE, JOURNAL_1, {20'd0, remove_id}, 4'd0};
                    4'd1: entry = {OP_WRITE, JOURNAL_0, {1'b1, J_REMOVE_SLOT, 5'd0, 2'd0, 8'd0, target}, 4'd0};
                    4'd2: entry = {OP_WRITE, {2'b00, target}, 36'd0, 4'd0};
                    4'd3: entry = {OP_WRITE, key_addr(remove_id, 2'd3), 36'd0, 4'd0};
                    4'd4: entry = {OP_WRITE, JOURNAL_0, 36'd0, 4'd0};
                    4'd5: entry = {OP_READ1, JOURNAL_0, 36'd0, 4'd12};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd6, 4'd2, C_REMOVE_SLOT, !silent, S_RM_DONE};
            end
            default: begin
                // key store says present but no slot holds it
                case (build_index)
                    4'd0: entry = {OP_WRITE, key_addr(remove_id, 2'd3), 36'd0, 4'd0};
                    4'd1: entry = {OP_READ1, JOURNAL_0, 36'd0, 4'd12};
                    default: ;
                endcase
                {b_count, b_commit, b_change, b_marker, b_return} = {4'd2, 4'hF, C_NONE, 1'b0, S_RM_MISSING};
            end
        endcase
    end

    // one register stage between the decode and the program RAM
    reg [60:0] entry_held;
    reg [3:0]  entry_index;
    reg        entry_write;

    always @(posedge clk) begin
        entry_held  <= entry;
        entry_index <= build_index;
        entry_write <= state == S_BUILD;
    end

    always @(posedge clk)
        if (entry_write)
            prog_mem[entry_index] <= entry_held;

    always @(posedge clk) begin
        if (rst || link_abort) begin
            out_wr    <= 1'b0;
            out_rd    <= 1'b0;
            out_count <= 2'd0;
        end else begin
            if (load)
                out_wr <= !out_wr;
            if (push)
                out_rd <= !out_rd;
            out_count <= out_count + {1'b0, load} - {1'b0, push};
        end
    end

    always @(posedge clk) begin
        queue_pop        <= 1'b0;
        rsp_valid        <= 1'b0;
        apply_commit     <= 1'b0;
        stat_insert      <= 1'b0;
        stat_insert_fail <= 1'b0;
        stat_remove      <= 1'b0;
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

        if (apply_commit && !rst) begin
            case (prog_change)
                C_ADMIT: begin
                    stash_valid[slot_entry]   <= 1'b1;
                    stash_key_mem[slot_entry] <= home_key;
                    stash_id_mem[slot_entry]  <= home_id;
                end
                C_PLACE:
                    stash_valid[slot_entry] <= 1'b0;
                C_DISPLACE: begin
                    stash_key_mem[slot_entry] <= victim_key;
                    stash_id_mem[slot_entry]  <= victim_id;
                    home_key <= victim_key;
                    home_id  <= victim_id;
                    home_tag <= victim_tag;
                    home_bucket_a <= victim_bucket_a;
                    home_bucket_b <= victim_bucket_b;
                end
                C_REMOVE_STASH:
                    stash_valid[slot_entry] <= 1'b0;
                default: ;
            endcase
            // the remove's place in the response order
            if (prog_marker) begin
                rsp_valid   <= 1'b1;
                rsp_op      <= OP_REMOVE;
                rsp_status  <= STATUS_OK;
                rsp_tag     <= cur_tag;
                rsp_conn_id <= cur_id;
            end
        end

        if (push && out_head[61] && !rst && !link_abort) begin
            committed    <= 1'b1;
            apply_commit <= 1'b1;
        end
        if (push && sram_last)
            replay <= 1'b0;

        if (rst) begin
            state         <= S_REC_START;
            recover_flag  <= 1'b1;
            stash_valid   <= 4'd0;
            pending       <= 4'd0;
            replay        <= 1'b0;
            silent        <= 1'b0;
            replace_due   <= 1'b0;
            replacing     <= 1'b0;
            replace_next  <= 2'd0;
            lfsr          <= 16'hACE1;
            prog_index    <= 4'd0;
            build_index   <= 4'd0;
            prog_return   <= S_IDLE;
            committed     <= 1'b0;
        end else if (link_abort && state == S_FORMAT) begin
            state <= S_REC_START;
        end else if (link_abort && (state == S_PUSH || state == S_WAIT)) begin
            // Replay the whole program: every write in it is absolute, so a
            // partly executed step comes out the same.
            state      <= S_PUSH;
            prog_index <= 4'd0;
            pending    <= 4'd0;
            replay     <= 1'b1;
        end else begin
            if (ret_valid && !push)
                pending <= pending - 1'b1;
            else if (push && !ret_valid)
                pending <= pending + push_words;
            else if (push && ret_valid)
                pending <= pending + push_words - 1'b1;

            case (state)
                // recovery after a core reset
                S_REC_START: begin
                    format_addr <= 19'd0;
                    build       <= B_REC_START;
                    state       <= S_BUILD;
                end
                S_REC_JOURNAL: begin
                    reload_index <= 3'd0;
                    if (buffer[14] != FORMATTED)
                        state <= S_FORMAT;
                    else begin
                        build <= journal_valid ? B_REC_KEY : B_REC_MIRROR;
                        state <= S_BUILD;
                    end
                end
                S_REC_KEY: begin
                    hash_key   <= read_key;
                    after_hash <= S_REC_REDO;
                    state      <= S_HASH;
                end
                S_REC_REDO: begin
                    home_tag     <= hash_tag;
                    reload_index <= 3'd0;
                    build        <= B_REC_REDO;
                    state        <= S_BUILD;
                end
                S_REC_LOAD: begin
                    if (reload_index == 3'd4) begin
                        recover_flag <= 1'b0;
                        state        <= S_IDLE;
                    end else if (mirror_valid) begin
                        build <= B_REC_STASH;
                        state <= S_BUILD;
                    end else begin
                        stash_valid[reload_index[1:0]] <= 1'b0;
                        reload_index <= reload_index + 1'b1;
                    end
                end
                S_REC_STASH: begin
                    stash_valid[reload_index[1:0]]   <= 1'b1;
                    stash_key_mem[reload_index[1:0]] <= read_key;
                    stash_id_mem[reload_index[1:0]]  <= mirror_id;
                    reload_index <= reload_index + 1'b1;
                    state        <= S_REC_LOAD;
                end

                // Clear both slot arrays, every key store valid bit, the
                // stash mirror and the journal, then sign the table.
                S_FORMAT:
                    if (load_format) begin
                        if (format_addr == SIGNATURE) begin
                            build <= B_SIGNATURE;
                            state <= S_BUILD;
                        end else if (format_addr == ARRAY_END) begin
                            format_addr <= 19'h10000;
                        end else if (format_addr == (19'h10000 | ARRAY_END)) begin
                            format_addr <= KEY_BASE + 19'd3;
                        end else if (format_addr == 19'h5FFFF) begin
                            format_addr <= MIRROR_BASE;
                        end else begin
                            format_addr <= format_addr + (format_addr[18] != format_addr[17] ? 19'd4 : 19'd1);
                        end
                    end

                S_HASH:
                    state <= S_HASH_TAKEN;
                S_HASH_TAKEN:
                    state <= after_hash;
                S_BUILT:
                    state <= S_PUSH;

                // The program is written from registered operands only, a
                // cycle after the state that chose it.
                S_BUILD: begin
                    build_index <= build_index + 1'b1;
                    if (build_index == b_count - 1'b1) begin
                        build_index <= 4'd0;
                        prog_count  <= b_count;
                        prog_commit <= b_commit;
                        prog_change <= b_change;
                        prog_marker <= b_marker;
                        prog_return <= b_return;
                        step_home   <= home_tag;
                        step_victim <= b_change == C_DISPLACE ? victim_tag : home_tag;
                        prog_index  <= 4'd0;
                        committed   <= 1'b0;
                        state       <= S_BUILT;
                        if (build == B_DISPLACE)
                            step <= step + 1'b1;
                    end
                end

                // one bundle, then wait for its reads
                S_PUSH: begin
                    if (load_prog) begin
                        prog_index <= prog_index + 1'b1;
                        if (prog_index == prog_count - 1'b1)
                            state <= S_WAIT;
                    end
                end
                S_WAIT:
                    if (pending == 4'd0 && !ret_valid && out_count == 2'd0)
                        state <= prog_return;

                S_IDLE: begin
                    silent      <= 1'b0;
                    replacing   <= 1'b0;
                    replace_due <= 1'b0;
                    if (replace_due && stash_valid != 4'd0) begin
                        // another walk for an entry left in the stash
                        replacing    <= 1'b1;
                        slot_entry   <= replace_pick;
                        replace_next <= replace_pick + 1'b1;
                        home_id      <= stash_id_mem[replace_pick];
                        probe_id     <= stash_id_mem[replace_pick];
                        step         <= 6'd0;
                        build        <= B_REPLACE_KEY;
                        state        <= S_BUILD;
                    end else if (!queue_empty) begin
                        queue_pop <= 1'b1;
                        cur_op    <= queue_head[123:120];
                        cur_key   <= queue_head[119:24];
                        cur_id    <= queue_head[23:8];
                        cur_tag   <= queue_head[7:0];
                        state     <= S_DISPATCH;
                    end
                end
                S_DISPATCH: begin
                    if (cur_op == OP_INSERT) begin
                        if (!stash_free_found) begin
                            rsp_status <= STATUS_FULL;
                            state      <= S_RESPOND;
                        end else begin
                            slot_entry <= stash_free;
                            home_key   <= cur_key;
                            home_id    <= cur_id;
                            hash_key   <= cur_key;
                            step       <= 6'd0;
                            after_hash <= S_PROBE;
                            state      <= S_HASH;
                        end
                    end else if (cur_op == OP_REMOVE) begin
                        remove_id <= cur_id;
                        build     <= B_RM_KEY;
                        state     <= S_BUILD;
                    end else begin
                        rsp_status <= STATUS_BAD;
                        state      <= S_RESPOND;
                    end
                end

                // insert: probe the key store and both buckets
                S_PROBE: begin
                    home_tag      <= hash_tag;
                    home_bucket_a <= hash_a;
                    home_bucket_b <= hash_b;
                    dup_stash     <= 1'b0;
                    for (b = 0; b < 4; b = b + 1)
                        if (stash_valid[b] && (stash_key_mem[b] == home_key || stash_id_mem[b] == home_id))
                            dup_stash <= 1'b1;
                    build <= B_PROBE;
                    state <= S_BUILD;
                end
                S_PROBE_CHECK: begin
                    bucket_a_ok <= 1'b1;
                    bucket_b_ok <= 1'b1;
                    dup_mask    <= tag_match;
                    if (read_valid || dup_stash) begin
                        rsp_status <= STATUS_DUPLICATE;
                        state      <= S_RESPOND;
                    end else begin
                        state <= S_DUP_NEXT;
                    end
                end
                S_DUP_NEXT: begin
                    if (dup_mask == 8'd0) begin
                        build <= B_ADMIT;
                    end else begin
                        dup_mask[dup_first] <= 1'b0;
                        probe_id <= dup_id;
                        build    <= B_DUP_KEY;
                    end
                    state <= S_BUILD;
                end
                S_DUP_CHECK: begin
                    if (read_valid && read_key == home_key) begin
                        rsp_status <= STATUS_DUPLICATE;
                        state      <= S_RESPOND;
                    end else begin
                        state <= S_DUP_NEXT;
                    end
                end

                // place the homeless entry or displace an occupant
                S_WALK: begin
                    if (free_found_r) begin
                        target <= {free_pos_r[2], free_pos_r[2] ? home_bucket_b : home_bucket_a, free_pos_r[1:0]};
                        build  <= B_PLACE;
                        state  <= S_BUILD;
                    end else if (step == MAX_STEPS && replacing) begin
                        state <= S_IDLE;
                    end else if (step == MAX_STEPS) begin
                        // Give up: the last homeless entry keeps its stash
                        // entry and the new key is taken out again.
                        silent    <= 1'b1;
                        remove_id <= cur_id;
                        build     <= B_RM_KEY;
                        state     <= S_BUILD;
                    end else begin
                        target    <= {victim_array_r, victim_array_r ? home_bucket_b : home_bucket_a, victim_slot_r};
                        victim_id <= victim_slot_id_r;
                        build     <= B_VICTIM_KEY;
                        state     <= S_BUILD;
                    end
                end
                S_INSERT_DONE: begin
                    rsp_status <= STATUS_OK;
                    state      <= replacing ? S_IDLE : S_RESPOND;
                end
                S_REPLACE_KEY: begin
                    home_key   <= read_key;
                    hash_key   <= read_key;
                    after_hash <= S_REPLACE;
                    state      <= S_HASH;
                end
                S_REPLACE: begin
                    home_tag      <= hash_tag;
                    home_bucket_a <= hash_a;
                    home_bucket_b <= hash_b;
                    bucket_a_ok   <= 1'b1;
                    bucket_b_ok   <= 1'b1;
                    build         <= B_BUCKETS;
                    state         <= S_BUILD;
                end
                S_VICTIM_KEY: begin
                    victim_key <= read_key;
                    hash_key   <= read_key;
                    after_hash <= S_DISPLACE;
                    state      <= S_HASH;
                end
                S_DISPLACE: begin
                    victim_tag      <= hash_tag;
                    victim_bucket_a <= hash_a;
                    victim_bucket_b <= hash_b;
                    bucket_a_ok     <= target[16];
                    bucket_b_ok     <= !target[16];
                    build           <= B_DISPLACE;
                    state           <= S_BUILD;
                end

                // remove by connection ID
                S_RM_KEY: begin
                    if (!read_valid) begin
                        state <= S_RM_MISSING;
                    end else begin
                        hash_key   <= read_key;
                        after_hash <= S_RM_HASHED;
                        state      <= S_HASH;
                    end
                end
                S_RM_HASHED: begin
                    remove_tag    <= hash_tag;
                    home_bucket_a <= hash_a;
                    home_bucket_b <= hash_b;
                    if (stash_hit_found_r) begin
                        slot_entry <= stash_hit_r;
                        build      <= B_RM_STASH;
                    end else begin
                        build      <= B_RM_BUCKETS;
                    end
                    state <= S_BUILD;
                end
                S_RM_FIND: begin
                    target <= {remove_pos_r[2], remove_pos_r[2] ? home_bucket_b : home_bucket_a, remove_pos_r[1:0]};
                    build  <= remove_found_r ? B_RM_SLOT : B_RM_MISSING;
                    state  <= S_BUILD;
                end
                S_RM_DONE: begin
                    replace_due <= 1'b1;
                    if (silent) begin
                        rsp_status <= STATUS_FULL;
                        state      <= S_RESPOND;
                    end else begin
                        stat_remove <= 1'b1;
                        state       <= S_IDLE;
                    end
                end
                S_RM_MISSING: begin
                    rsp_status <= silent ? STATUS_FULL : STATUS_NOT_FOUND;
                    state      <= S_RESPOND;
                end

                S_RESPOND: begin
                    if (rsp_room && reserve) begin
                        rsp_valid     <= 1'b1;
                        rsp_op        <= cur_op;
                        rsp_tag       <= cur_tag;
                        rsp_conn_id   <= cur_id;
                        stat_insert      <= cur_op == OP_INSERT && rsp_status == STATUS_OK;
                        stat_insert_fail <= cur_op == OP_INSERT && rsp_status == STATUS_FULL;
                        state <= S_IDLE;
                    end
                end
                default:
                    state <= S_IDLE;
            endcase
        end
    end

endmodule
`default_nettype wire
