`default_nettype none

// Miss table of 64 entries. Only what is compared or scanned every clock is
// in registers: the connection IDs for the match, the entry states and their
// flag bits. Every field read one entry at a time is in distributed RAM with
// one write port, read after a registered index. The front end's decision is
// registered and applied in the next clock (the front clock), in which the
// engines change no entry, and entry changes reach the entries through ten
// index ports.
module ctx_miss_table (
    input  wire          clk,
    input  wire          rst,
    input  wire [23:0]   now,
    input  wire [23:0]   miss_timeout_cycles,
    input  wire          change_window,

    // match of the front end's item, registered in the probe clock
    input  wire          probe,
    input  wire [15:0]   probe_conn,
    output reg           cam_hit,
    output reg  [5:0]    cam_index,
    output reg  [3:0]    pinned,

    // reads for the front end's look clock
    input  wire          look_install,
    input  wire          look_parked,
    output wire [2:0]    cam_state,
    output wire [6:0]    cam_cells,
    output wire          cam_raise_held,
    output wire [31:0]   cam_raise,
    output wire          cam_restore_held,
    output wire [31:0]   cam_restore,
    input  wire [5:0]    install_entry,
    output wire [2:0]    install_state,
    output wire          install_raise_held,
    output wire [31:0]   install_raise,
    output wire          install_restore_held,
    output wire [31:0]   install_restore,
    input  wire [5:0]    parked_entry,
    output wire [2:0]    parked_state,
    output wire [1:0]    parked_reason,

    // front-end decisions
    output reg  [6:0]    pick_free,
    input  wire          decide,
    output reg           front_busy,
    input  wire          alloc,
    input  wire [15:0]   alloc_conn,
    input  wire          hold_restore,
    input  wire          hold_raise,
    input  wire [31:0]   hold_value,
    input  wire          restore_older,
    input  wire          raise_newer,
    input  wire          cancel,
    input  wire          cancel_all,
    input  wire [1:0]    cancel_code,
    input  wire          block,
    input  wire          install_take,
    input  wire          install_issue,
    input  wire [5:0]    install_issue_entry,
    input  wire [1:0]    install_issue_way,

    // parking
    input  wire          park_push,
    input  wire [5:0]    park_entry,
    input  wire [5:0]    park_cells,
    input  wire [8:0]    park_first,
    output wire [6:0]    park_frames,
    output wire [8:0]    park_last_cell,

    // fetches
    output reg  [6:0]    pick_waiting,
    output wire [15:0]   waiting_conn,
    output reg           waiting_moved,
    input  wire          fetch_take,
    input  wire [31:0]   fetch_id,

    // fills and installs
    input  wire [5:0]    match_entry,
    output wire [31:0]   match_fid,
    output wire [15:0]   match_conn,
    output reg           match_fetching,
    input  wire          fill_accept,
    input  wire          fill_done,
    input  wire [5:0]    fill_target,
    output wire [63:0]   filled,
    input  wire [5:0]    load_entry,
    output wire [15:0]   load_conn,
    input  wire          unblock_writeback,

    // replay engine
    output reg  [6:0]    pick_service,
    output reg  [63:0]   service,
    input  wire [5:0]    turn_service,
    output wire [15:0]   service_conn,
    output wire [8:0]    service_head,
    input  wire [5:0]    replay_entry,
    input  wire          replay_busy,
    output wire [8:0]    replay_last_cell,
    output reg  [6:0]    replay_frames,
    output reg           replay_dropping,
    output wire [1:0]    replay_reason,
    input  wire          pop_take,
    input  wire [8:0]    pop_head,
    input  wire [5:0]    pop_cells,
    input  wire          drain_set,
    input  wire          drain_clear,
    input  wire [5:0]    drain_clear_entry,
    input  wire          rp_sent_valid,
    input  wire [5:0]    rp_sent_entry,

    output wire          timeout_ready,
    output wire          timeout_applying,
    output wire          unblock_now,
    output wire          none_used,
    output reg           restore_dropping,

    // fill buffers given back
    output reg           fill_release,
    output reg           stat_timeout,
    output reg  [6:0]    stat_miss_entries
);

    localparam [2:0] ENTRY_FREE      = 3'd0;
    localparam [2:0] ENTRY_WAITING   = 3'd1;
    localparam [2:0] ENTRY_FETCHING  = 3'd2;
    localparam [2:0] ENTRY_FILLING   = 3'd3;
    localparam [2:0] ENTRY_FILLED    = 3'd4;
    localparam [2:0] ENTRY_REPLAYING = 3'd5;
    localparam [2:0] ENTRY_RELEASING = 3'd6;
    localparam [2:0] ENTRY_DROPPING  = 3'd7;
    localparam [1:0] CODE_REMOVED = 2'd0, CODE_CORE = 2'd2;

    integer i;

    // ------------------------------------------------------------------
    // Registers: state, match and flag bits
    // States and reasons are plain registers with one next-state function
    // each, rather than arrays written from many places, which synthesis
    // would turn into a long chain of write ports per entry.
    wire [191:0] states;
    wire [127:0] reasons;
    wire [127:0] ways;
    reg  [15:0]  conn  [0:63];
    reg  [63:0]  has_frames;
    reg  [63:0]  drain;
    reg  [63:0]  blocked;
    reg  [63:0]  expired;
    reg  [63:0]  holds_restore;

    reg  [63:0]  used, live, waiting, idle_end, fetching_now, filled_now, dropping;
    always @(*)
        for (i = 0; i < 64; i = i + 1) begin
            fetching_now[i] = (states[3*i +: 3] == ENTRY_FETCHING);
            dropping[i]     = (states[3*i +: 3] == ENTRY_DROPPING);
            used[i]         = (states[3*i +: 3] != ENTRY_FREE);
            live[i]         = (states[3*i +: 3] != ENTRY_FREE) &&
                              ((states[3*i +: 3] != ENTRY_DROPPING) || holds_restore[i]);
            waiting[i]      = (states[3*i +: 3] == ENTRY_WAITING);
            filled_now[i]   = (states[3*i +: 3] == ENTRY_FILLED) && !blocked[i];
            service[i]      = (states[3*i +: 3] >= ENTRY_REPLAYING) && has_frames[i] && !drain[i];
            idle_end[i]     = (states[3*i +: 3] >= ENTRY_REPLAYING) && !has_frames[i] && !drain[i];
        end

    // ------------------------------------------------------------------
    // Front port: the decision's changes, applied a clock later
    // The entry is kept until the next decision, so a park of the decided
    // frame, pushed some clocks later, uses the same index.
    reg          front_alloc;
    reg          front_cancel;
    reg          front_cancel_all;
    reg          front_raise;
    reg          front_restore;
    reg          front_block;
    reg          front_install;
    reg          front_cancel_fetching;
    reg  [1:0]   front_code;
    reg  [5:0]   front_entry;
    reg  [15:0]  front_conn;
    reg  [31:0]  front_value;
    always @(posedge clk) begin
        if (rst) begin
            front_alloc      <= 1'b0;
            front_cancel     <= 1'b0;
            front_cancel_all <= 1'b0;
            front_raise      <= 1'b0;
            front_restore    <= 1'b0;
            front_block      <= 1'b0;
            front_install    <= 1'b0;
            front_busy       <= 1'b0;
        end else begin
            front_alloc      <= alloc;
            front_cancel     <= cancel;
            front_cancel_all <= cancel_all;
            front_raise      <= hold_raise && raise_newer && !alloc;
            front_restore    <= alloc ? hold_restore : (hold_restore && restore_older);
            front_block      <= block;
            front_install    <= install_take;
            front_busy       <= alloc || cancel || cancel_all || hold_raise || hold_restore || block;
        end
        front_cancel_fetching <= cancel && cam_state == ENTRY_FETCHING;
        front_code            <= cancel_code;
        front_conn            <= alloc_conn;
        front_value           <= hold_value;
        if (decide)
            front_entry <= look_install ? install_entry : alloc ? pick_free[5:0] : cam_index;
    end

`ifndef SYNTHESIS
    // index sharing checks
    always @(posedge clk)
        if (park_push && park_entry != front_entry) begin
            $display("FAIL %m: park of entry %0d while the front port holds entry %0d", park_entry, front_entry);
            $stop;
        end
    always @(posedge clk)
        if (fill_done && fill_accept && fill_target == match_entry) begin
            $display("FAIL %m: fill of entry %0d ends in the clock its next fill is accepted", fill_target);
            $stop;
        end
`endif

    // ------------------------------------------------------------------
    // Distributed RAM fields
    (* ram_style = "distributed" *)
    reg  [15:0]  conn_copy [0:63];
    (* ram_style = "distributed" *)
    reg  [31:0]  fid       [0:63];
    (* ram_style = "distributed" *)
    reg  [23:0]  start     [0:63];
    (* ram_style = "distributed" *)
    reg  [31:0]  raise     [0:63];
    (* ram_style = "distributed" *)
    reg  [31:0]  restore   [0:63];
    (* ram_style = "distributed" *)
    reg  [8:0]   head      [0:63];
    (* ram_style = "distributed" *)
    reg  [8:0]   last      [0:63];
    (* ram_style = "distributed" *)
    reg  [6:0]   frames    [0:63];
    (* ram_style = "distributed" *)
    reg  [6:0]   cells     [0:63];

    wire [5:0]   cam_e = cam_index;
    reg  [6:0]   replay_cells_left;
    reg  [15:0]  wait_conn_q;
    reg  [6:0]   wait_entry_q;

    always @(posedge clk)
        if (front_alloc)
            conn_copy[front_entry] <= front_conn;

    // the reaper restarts the wait of an entry it returns to waiting
    reg          reap_take;
    reg  [6:0]   pick_end;
    always @(posedge clk)
        if (front_alloc || reap_take)
            start[front_alloc ? front_entry : pick_end[5:0]] <= now;

    reg          fetch_apply;
    reg  [5:0]   fetch_apply_entry;
    reg  [31:0]  fetch_apply_id;
    always @(posedge clk)
        if (fetch_apply)
            fid[fetch_apply_entry] <= fetch_apply_id;

    always @(posedge clk)
        if (front_raise)
            raise[front_entry] <= front_value;

    // Held flags, written by the front port only: an allocation sets them
    // up, a hold sets one and an install decision clears both. A freed entry
    // keeps stale flags, which nothing reads before its next allocation.
    (* ram_style = "distributed" *)
    reg          raise_held   [0:63];
    (* ram_style = "distributed" *)
    reg          restore_held [0:63];
    always @(posedge clk)
        if (front_alloc || front_raise || front_install)
            raise_held[front_entry] <= front_raise;
    always @(posedge clk)
        if (front_alloc || front_restore || front_install)
            restore_held[front_entry] <= front_restore;

    always @(posedge clk)
        if (front_restore)
            restore[front_entry] <= front_value;

    // head: a pop and a park's first frame never fall in one clock
    wire         head_from_park = park_push && (frames[park_entry] == 7'd0);
    always @(posedge clk)
        if (pop_take || head_from_park)
            head[pop_take ? replay_entry : park_entry] <= pop_take ? pop_head : park_first;

    always @(posedge clk)
        if (park_push)
            last[park_entry] <= park_first;

    // Frame and cell counts, one write a clock: an allocation clears them,
    // a park adds a frame and the replay engine takes one away
    reg          count_we;
    reg  [5:0]   count_entry;
    reg  [6:0]   count_frames;
    reg  [6:0]   count_cells;
    assign park_frames = frames[park_entry];
    wire [6:0]   park_cells_now = cells[park_entry];
    always @(*) begin
        count_we     = 1'b1;
        count_entry  = front_entry;
        count_frames = 7'd0;
        count_cells  = 7'd0;
        if (front_alloc)
            count_we = 1'b1;
        else if (park_push) begin
            count_entry  = park_entry;
            count_frames = park_frames + 7'd1;
            count_cells  = park_cells_now + {1'b0, park_cells};
        end else begin
            count_we     = pop_take;
            count_entry  = replay_entry;
            count_frames = replay_frames - 7'd1;
            count_cells  = replay_cells_left - {1'b0, pop_cells};
        end
    end
    always @(posedge clk)
        if (count_we) begin
            frames[count_entry] <= count_frames;
            cells[count_entry]  <= count_cells;
        end

    // Look reads: the item's kind picks the one entry it needs, so each
    // field has one read port for the look clock
    wire [5:0]   look_entry = look_install ? install_entry : look_parked ? parked_entry : cam_e;
    wire [5:0]   held_entry = look_install ? install_entry : cam_e;
    assign cam_state            = states[3*look_entry +: 3];
    assign install_state        = cam_state;
    assign parked_state         = cam_state;
    assign parked_reason        = reasons[2*look_entry +: 2];
    assign cam_cells            = cells[cam_e];
    assign cam_raise_held       = raise_held[held_entry];
    assign cam_raise            = raise[held_entry];
    assign cam_restore_held     = restore_held[held_entry];
    assign cam_restore          = restore[held_entry];
    assign install_raise_held   = cam_raise_held;
    assign install_raise        = cam_raise;
    assign install_restore_held = cam_restore_held;
    assign install_restore      = cam_restore;

    assign park_last_cell       = last[park_entry];
    assign match_fid            = fid[match_entry];
    assign match_conn           = conn_copy[match_entry];
    assign load_conn            = conn_copy[load_entry];
    assign service_conn         = conn_copy[pick_service[5:0]];
    assign service_head         = head[pick_service[5:0]];
    assign replay_last_cell     = last[replay_entry];
    assign replay_reason        = reasons[2*replay_entry +: 2];
    assign waiting_conn         = wait_conn_q;

    // The entry's counts are read a clock early. Only a park changes them
    // behind the engine's back, so no pop is made in the clock after a park.
    always @(posedge clk) begin
        replay_frames     <= replay_busy ? frames[replay_entry] : 7'd0;
        replay_cells_left <= replay_busy ? cells[replay_entry] : 7'd0;
        replay_dropping   <= dropping[replay_entry];
    end

    // ------------------------------------------------------------------
    // Match: connection IDs of live entries, and the ways pinned by replaying entries
    reg  [63:0]  cam_vector;
    reg  [3:0]   pinned_now;
    reg          set_match;
    reg  [5:0]   cam_found;
    // A replaying entry pins its line. The line's set is the low part of the
    // connection, so the pin check shares the match's compare (pins are only
    // used by installs, whose set is that of their connection).
    always @(*) begin
        pinned_now = 4'd0;
        cam_found  = 6'd0;
        for (i = 0; i < 64; i = i + 1) begin
            set_match     = (conn[i][8:0] == probe_conn[8:0]);
            cam_vector[i] = live[i] && set_match && (conn[i][15:9] == probe_conn[15:9]);
            pinned_now = pinned_now | ({4{states[3*i +: 3] == ENTRY_REPLAYING && set_match}} &
                                       (4'd1 << ways[2*i +: 2]));
            // one live entry per connection
            if (cam_vector[i])
                cam_found = cam_found | i[5:0];
        end
    end

    always @(posedge clk)
        if (probe) begin
            cam_hit   <= |cam_vector;
            cam_index <= cam_found;
            pinned    <= pinned_now;
        end

    // ------------------------------------------------------------------
    // Registered picks, one clock old. A user takes a pick only when no change
    // that could void it was made at the last edge, so it needs no re-read.
    // Fetch and replay go round the entries from the one after their last,
    // because a lowest-first pick starves high entries under sustained misses.
    reg  [5:0]   turn_waiting;
    reg  [6:0]   pick_timeout;
    wire [6:0]   free_now, waiting_now, service_now, end_now, timeout_now;
    ctx_first      free_pick    (.vector(~used), .index(free_now));
    // The entry being walked is skipped by the replay pick. Its service bit
    // is the only one that can fall (at its last pop), so the pick the engine
    // finds on going idle is still in service and is taken without a re-read.
    wire [63:0]  walk_at;
    ctx_first_from waiting_pick (.clk(clk), .vector(waiting), .start(turn_waiting), .skip(64'd0),
                                 .index(waiting_now));
    ctx_first_from service_pick (.clk(clk), .vector(service), .start(turn_service), .skip(walk_at),
                                 .index(service_now));
    ctx_first      end_pick     (.vector(idle_end), .index(end_now));
    ctx_first      timeout_pick (.vector(expired & (waiting | fetching_now)), .index(timeout_now));

    // population count as an adder tree
    function [6:0] ones;
        input [63:0] vector;
        reg   [47:0] level1;
        reg   [31:0] level2;
        reg   [19:0] level3;
        reg   [11:0] level4;
        integer k;
        begin
            for (k = 0; k < 16; k = k + 1)
                level1[3*k +: 3] = {2'd0, vector[4*k]} + {2'd0, vector[4*k+1]} +
                                   {2'd0, vector[4*k+2]} + {2'd0, vector[4*k+3]};
            for (k = 0; k < 8; k = k + 1)
                level2[4*k +: 4] = {1'b0, level1[6*k +: 3]} + {1'b0, level1[6*k+3 +: 3]};
            for (k = 0; k < 4; k = k + 1)
                level3[5*k +: 5] = {1'b0, level2[8*k +: 4]} + {1'b0, level2[8*k+4 +: 4]};
            for (k = 0; k < 2; k = k + 1)
                level4[6*k +: 6] = {1'b0, level3[10*k +: 5]} + {1'b0, level3[10*k+5 +: 5]};
            ones = {1'b0, level4[5:0]} + {1'b0, level4[11:6]};
        end
    endfunction

    function [3:0] ones_of_eight;
        input [7:0] vector;
        begin
            ones_of_eight = {1'b0, {1'b0, {1'b0, vector[0]} + {1'b0, vector[1]}} +
                                   {1'b0, {1'b0, vector[2]} + {1'b0, vector[3]}}} +
                            {1'b0, {1'b0, {1'b0, vector[4]} + {1'b0, vector[5]}} +
                                   {1'b0, {1'b0, vector[6]} + {1'b0, vector[7]}}};
        end
    endfunction

    always @(posedge clk) begin
        pick_free         <= free_now;
        pick_waiting      <= waiting_now;
        pick_service      <= service_now;
        pick_end          <= end_now;
        pick_timeout      <= timeout_now;
    end


    // fetch picks are a clock old, so a pick that moved is left for a clock
    reg  [6:0]   pick_waiting_seen;
    reg          moved_q;

    // the connection read a clock ago must be the one of the current pick
    always @(*)
        waiting_moved = moved_q || (pick_waiting != wait_entry_q);
    reg          timeout_take;
    reg          timeout_apply;
    reg  [5:0]   timeout_apply_entry;
    always @(posedge clk) begin
        moved_q           <= fetch_take || fetch_apply || timeout_take || timeout_apply || cancel || cancel_all ||
                             front_cancel || front_cancel_all || (pick_waiting != pick_waiting_seen);
        pick_waiting_seen <= pick_waiting;
        // An idle value between a RAM read and its register keeps synthesis
        // from moving the register into the RAM's address, which would put
        // the read and the logic after it in one clock.
        wait_conn_q       <= pick_waiting[6] ? 16'd0 : conn_copy[pick_waiting[5:0]];
        wait_entry_q      <= pick_waiting;
    end

    // ------------------------------------------------------------------
    // Miss timeout: a scan of one entry a clock marks expired entries, and an
    // expired entry still waiting or fetching is released in a free clock.
    // An allocation clears the mark and cancels a scan of its entry in flight.
    reg  [5:0]   scan_index;
    reg  [23:0]  waited;
    reg  [5:0]   scan_checked;
    reg          scan_live;
    reg          timeout_moved;
    reg          timeout_fetching_q;
    reg          timeout_fetch_same_q;
    wire         scan_expired = scan_live && (waited >= miss_timeout_cycles) &&
                                !(front_alloc && front_entry == scan_checked);

    always @(*)
        timeout_take = change_window && timeout_ready;

    // A fetch taken for the same entry in the same clock is applied with
    // the timeout. The entry ends releasing, the OR of the two states, and
    // the fetch's fill buffer is given back as for a fetching entry. The
    // fetch is seen as applied, a clock after it was taken, to keep the
    // fetch's late handshake out of this path.
    wire         timeout_was_fetching = timeout_fetching_q || (timeout_fetch_same_q && fetch_apply);

    always @(posedge clk) begin
        waited        <= now - start[scan_index];
        scan_checked  <= scan_index;
        timeout_moved <= timeout_take || timeout_apply || fill_accept || front_cancel || front_cancel_all;
        timeout_fetching_q   <= timeout_take && fetching_now[pick_timeout[5:0]];
        timeout_fetch_same_q <= timeout_take && pick_waiting[5:0] == pick_timeout[5:0];
        if (rst) begin
            scan_index    <= 6'd0;
            scan_live     <= 1'b0;
            stat_timeout  <= 1'b0;
        end else begin
            stat_timeout <= timeout_take;
            scan_index   <= scan_index + 6'd1;
            scan_live    <= !(front_alloc && front_entry == scan_index) &&
                            !(reap_take && pick_end[5:0] == scan_index);
        end
    end

    // Reaper: frees an entry with nothing left to replay and nothing on the
    // link. An entry that holds a restore goes back to waiting instead, after
    // its timeout release or its cancel by a cold restart or core reset,
    // because only its install can apply the restore.
    reg          end_moved;
    always @(*)
        reap_take = change_window && !pick_end[6] && !end_moved &&
                    !(replay_busy && replay_entry == pick_end[5:0]);
    always @(posedge clk)
        end_moved <= reap_take || park_push || drain_set;

    reg          unblock;
    always @(posedge clk)
        unblock <= reap_take || unblock_writeback;
    assign unblock_now  = unblock;

    // Entries in use: only an allocation takes a free entry and only the
    // reaper frees one, and the two never fall in one clock
    always @(posedge clk)
        if (rst)
            stat_miss_entries <= 7'd0;
        else if (front_alloc)
            stat_miss_entries <= stat_miss_entries + 7'd1;
        else if (reap_take && !holds_restore[pick_end[5:0]])
            stat_miss_entries <= stat_miss_entries - 7'd1;

    // intake waits while a cancelled entry that holds a restore drops its
    // frames, so that no new frame parks on it to be dropped
    always @(posedge clk)
        restore_dropping <= !rst && ((dropping & holds_restore) != 64'd0);

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && stat_miss_entries != ones(used)) begin
            $display("FAIL %m: %0d entries counted, %0d in use", stat_miss_entries, ones(used));
            $stop;
        end
`endif

    assign timeout_ready    = !pick_timeout[6] && !timeout_moved && !fetch_apply;
    assign timeout_applying = timeout_apply;
    assign none_used    = (stat_miss_entries == 7'd0);

    // fill reservations given back: consumed fills, timeouts and cancels of fetches out
    reg  [6:0]   release_owed;
    reg  [6:0]   release_later;

    // Fetching entries for a core-reset cancel, counted over two clocks from
    // the look clock. Its decision takes exactly one clock, and only a fetch
    // applied in the look clock adds a fetching entry before the front clock.
    reg  [6:0]   cancel_fetching;
    reg  [31:0]  fetching_eighths;
    reg          fetch_added;
    integer      k;
    always @(posedge clk) begin
        for (k = 0; k < 8; k = k + 1)
            fetching_eighths[4*k +: 4] <= ones_of_eight(fetching_now[8*k +: 8]);
        fetch_added     <= fetch_apply;
        cancel_fetching <= {3'd0, fetching_eighths[3:0]} + {3'd0, fetching_eighths[7:4]} +
                           {3'd0, fetching_eighths[11:8]} + {3'd0, fetching_eighths[15:12]} +
                           {3'd0, fetching_eighths[19:16]} + {3'd0, fetching_eighths[23:20]} +
                           {3'd0, fetching_eighths[27:24]} + {3'd0, fetching_eighths[31:28]} +
                           {6'd0, fetch_added};
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && front_cancel_all && front_code == CODE_CORE && cancel_fetching != ones(fetching_now)) begin
            $display("FAIL %m: %0d fetching entries counted for the cancel, %0d found", cancel_fetching,
                     ones(fetching_now));
            $stop;
        end
`endif
    wire [6:0]   release_events =
        {6'd0, fill_done} +
        {6'd0, timeout_was_fetching} +
        {6'd0, front_cancel_fetching} +
        ((front_cancel_all && front_code == CODE_CORE) ? cancel_fetching : 7'd0);

    always @(posedge clk) begin
        if (rst) begin
            release_owed  <= 7'd0;
            release_later <= 7'd0;
            fill_release  <= 1'b0;
        end else begin
            fill_release  <= (release_owed != 7'd0);
            release_later <= release_events;
            release_owed  <= release_owed + release_later - {6'd0, release_owed != 7'd0};
        end
    end

    // ------------------------------------------------------------------
    // State changes
    always @(posedge clk) begin
        if (rst) begin
            fetch_apply   <= 1'b0;
            timeout_apply <= 1'b0;
            turn_waiting  <= 6'd0;
        end else begin
            fetch_apply         <= fetch_take;
            fetch_apply_entry   <= pick_waiting[5:0];
            fetch_apply_id      <= fetch_id;
            timeout_apply       <= timeout_take;
            timeout_apply_entry <= pick_timeout[5:0];
            if (fetch_take)
                turn_waiting <= pick_waiting[5:0] + 6'd1;

            // Fetches and timeouts are applied a clock after they are
            // taken, which may be the probe clock; neither changes what the
            // probe reads.
            if (front_alloc)
                conn[front_entry] <= front_conn;
        end
    end

    // The fill head's entry is still fetching, registered with this edge's
    // changes applied, so the fill engine need not read the state behind its
    // index. It is wrong only in the clock after the head's index moves.
    wire match_fetched = fetch_apply && fetch_apply_entry == match_entry;
    wire match_left    = fill_accept || front_cancel_all || (front_cancel && front_entry == match_entry) ||
                         (timeout_apply && timeout_apply_entry == match_entry);
    always @(posedge clk)
        if (rst || match_left)
            match_fetching <= 1'b0;
        else
            match_fetching <= match_fetched || fetching_now[match_entry];

`ifndef SYNTHESIS
    reg  [5:0]   match_entry_q;
    always @(posedge clk) begin
        match_entry_q <= match_entry;
        if (!rst && match_entry == match_entry_q && match_fetching != fetching_now[match_entry]) begin
            $display("FAIL %m: entry %0d fetching is %0d, tracked as %0d", match_entry,
                     fetching_now[match_entry], match_fetching);
            $stop;
        end
    end
`endif

    // ------------------------------------------------------------------
    // Entry state and cancel reason, through eleven index ports
    // The front end changes entries only in the front clock and the engines
    // never in it, and no two engine events meet on one entry in a clock
    // (each needs its own state), so each group's new state is an OR of its
    // events. The one exception, a fetch and a timeout applied together,
    // ORs to releasing, as wanted. A fill's end has its own index port,
    // because the next fill's head is matched while the end waits for its
    // window, and the two can be taken in one clock on different entries.
    wire [63:0]  front_at, fill_at, done_at, replay_at, freed_at, release_at, fetched_at, pop_at;
    wire [63:0]  sent_at, drain_clear_at, expired_at;
    ctx_decode front_decode       (.enable(1'b1),          .index(front_entry),         .onehot(front_at));
    ctx_decode fill_decode        (.enable(1'b1),          .index(match_entry),         .onehot(fill_at));
    ctx_decode done_decode        (.enable(fill_done),     .index(fill_target),         .onehot(done_at));
    ctx_decode freed_decode       (.enable(reap_take),     .index(pick_end[5:0]),       .onehot(freed_at));
    ctx_decode release_decode     (.enable(timeout_apply), .index(timeout_apply_entry), .onehot(release_at));
    ctx_decode fetched_decode     (.enable(fetch_apply),   .index(fetch_apply_entry),   .onehot(fetched_at));
    ctx_decode pop_decode         (.enable(1'b1),          .index(replay_entry),        .onehot(pop_at));
    ctx_decode walk_decode        (.enable(replay_busy),   .index(replay_entry),        .onehot(walk_at));
    ctx_decode sent_decode        (.enable(rp_sent_valid), .index(rp_sent_entry),       .onehot(sent_at));
    ctx_decode drain_clear_decode (.enable(drain_clear),   .index(drain_clear_entry),   .onehot(drain_clear_at));
    ctx_decode expired_decode     (.enable(scan_expired),  .index(scan_checked),        .onehot(expired_at));

    // The install's entry is decoded at its decision, so the issue, late in
    // its clock, meets a one-hot register at each entry.
    wire [63:0]  install_decoded;
    reg  [63:0]  install_at;
    ctx_decode install_decode (.enable(1'b1), .index(install_entry), .onehot(install_decoded));
    always @(posedge clk)
        if (decide)
            install_at <= install_decoded;
    assign replay_at = {64{install_issue}} & install_at;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && install_issue && install_at != (64'd1 << install_issue_entry)) begin
            $display("FAIL %m: install of entry %0d issued with another entry decoded", install_issue_entry);
            $stop;
        end
`endif

    wire         pop_last = pop_take && replay_frames == 7'd1;
    assign filled = filled_now & ~({64{front_block}} & front_at);

    // Restore flag: set by a hold or an allocation with one, cleared by any
    // other allocation, an install decision and a remove, which frees the
    // entry with its restore. A cancel of every entry keeps it.
    wire         hold_change = front_alloc || front_restore || front_install || front_cancel;

    genvar e;
    generate
        for (e = 0; e < 64; e = e + 1) begin : entry
            reg  [2:0] state;
            reg  [1:0] reason;
            reg  [1:0] way;
            assign states[3*e +: 3]  = state;
            assign reasons[2*e +: 2] = reason;
            assign ways[2*e +: 2]    = way;

            wire drop_all    = front_cancel_all && state != ENTRY_FREE;
            wire drop_now    = drop_all || (front_cancel && front_at[e]);
            wire alloc_now   = front_alloc && front_at[e];
            wire replay_now  = replay_at[e];
            wire freed_now   = freed_at[e];
            wire release_now = release_at[e];
            wire full_now    = done_at[e] && state == ENTRY_FILLING;
            wire filling_now = fill_accept && fill_at[e];
            wire fetched_now = fetched_at[e];
            wire front_now   = drop_now || alloc_now;
            wire rewait_now  = freed_now && holds_restore[e];
            wire engine_now  = replay_now || freed_now || release_now || full_now || filling_now || fetched_now;
            wire [2:0] front_state  = ({3{drop_now}} & ENTRY_DROPPING) | ({3{alloc_now}} & ENTRY_WAITING);
            wire [2:0] engine_state = ({3{replay_now}} & ENTRY_REPLAYING) | ({3{release_now}} & ENTRY_RELEASING) |
                                      ({3{full_now}} & ENTRY_FILLED) | ({3{filling_now}} & ENTRY_FILLING) |
                                      ({3{fetched_now}} & ENTRY_FETCHING) | ({3{rewait_now}} & ENTRY_WAITING);

            always @(posedge clk)
                if (rst)
                    state <= ENTRY_FREE;
                else if (front_now)
                    state <= front_state;
                else if (engine_now)
                    state <= engine_state;

            // flag bits, the front end's change last
            always @(posedge clk)
                if (rst) begin
                    has_frames[e] <= 1'b0;
                    drain[e]      <= 1'b0;
                    blocked[e]    <= 1'b0;
                    expired[e]    <= 1'b0;
                end else if (alloc_now) begin
                    has_frames[e] <= 1'b0;
                    drain[e]      <= 1'b0;
                    blocked[e]    <= 1'b0;
                    expired[e]    <= 1'b0;
                end else begin
                    if (park_push && front_at[e])
                        has_frames[e] <= 1'b1;
                    else if (pop_last && pop_at[e])
                        has_frames[e] <= 1'b0;

                    if (drain_set && pop_at[e])
                        drain[e] <= 1'b1;
                    else if (sent_at[e] || drain_clear_at[e])
                        drain[e] <= 1'b0;

                    if (front_block && front_at[e])
                        blocked[e] <= 1'b1;
                    else if (unblock)
                        blocked[e] <= 1'b0;

                    if (freed_now)
                        expired[e] <= 1'b0;
                    else if (expired_at[e])
                        expired[e] <= 1'b1;
                end

            always @(posedge clk)
                if (rst)
                    holds_restore[e] <= 1'b0;
                else if (hold_change && front_at[e])
                    holds_restore[e] <= front_restore;

            always @(posedge clk)
                if (replay_now)
                    way <= install_issue_way;

            always @(posedge clk)
                if (drop_all)
                    reason <= front_code;
                else if ((front_cancel && front_at[e]) || alloc_now)
                    reason <= CODE_REMOVED;
        end
    endgenerate

endmodule


`default_nettype wire
