`timescale 1ps/1ps
`default_nettype none
// Developer testbench of lookup_engine against a behavioural SRAM

module tb_lookup;

    parameter BUCKET_BITS = 9;
    parameter RD_LATENCY  = 5;
    parameter FULL_SIZE   = 0;   // 1: a shorter run on the full-size table

    localparam META_W = 288;

    // clocks: core 90 MHz, SRAM 125 MHz
    reg clk = 1'b0;
    reg clk_sram = 1'b0;
    always #5556 clk = !clk;
    always #4000 clk_sram = !clk_sram;

    reg rst = 1'b1;
    reg rst_sram = 1'b1;

    reg               req_valid = 1'b0;
    wire              req_ready;
    reg  [1:0]        req_kind = 2'd0;
    reg  [95:0]       req_key = 96'd0;
    reg  [META_W-1:0] req_meta = {META_W{1'b0}};
    reg  [3:0]        req_cmd_op = 4'd0;
    reg  [15:0]       req_cmd_conn_id = 16'd0;
    reg  [7:0]        req_cmd_tag = 8'd0;

    wire              rsp_valid;
    reg               rsp_ready = 1'b1;
    wire [1:0]        rsp_kind;
    wire              rsp_hit;
    wire [15:0]       rsp_conn_id;
    wire [META_W-1:0] rsp_meta;
    wire [3:0]        rsp_cmd_op;
    wire [3:0]        rsp_cmd_status;
    wire [7:0]        rsp_cmd_tag;

    wire [18:0] ctl_a;
    wire        ctl_we_n, ctl_adv_ld_n, ctl_ce_n, ctl_wdata_oe;
    wire [35:0] ctl_wdata, cap_rdata;
    wire        cap_rvalid;

    reg         snap_req = 1'b0;
    wire        snap_valid;
    reg         snap_ready = 1'b1;
    wire [63:0] snap_data;
    wire        snap_last, snap_done;

    wire        stat_insert, stat_insert_fail, stat_remove, stat_lookups;
    wire [2:0]  stat_stash_used, stat_sram_words;

    reg         plant_fault = 1'b0;
    wire        write_seen;
    wire [18:0] write_addr;
    wire [35:0] write_data;

    lookup_engine #(.META_W(META_W), .RD_LATENCY(RD_LATENCY), .BUCKET_BITS(BUCKET_BITS)) dut (
        .clk(clk), .rst(rst),
        .req_valid(req_valid), .req_ready(req_ready), .req_kind(req_kind), .req_key(req_key),
        .req_vlan(12'd0), .req_meta(req_meta), .req_cmd_op(req_cmd_op),
        .req_cmd_conn_id(req_cmd_conn_id), .req_cmd_tag(req_cmd_tag),
        .rsp_valid(rsp_valid), .rsp_ready(rsp_ready), .rsp_kind(rsp_kind), .rsp_hit(rsp_hit),
        .rsp_conn_id(rsp_conn_id), .rsp_meta(rsp_meta), .rsp_cmd_op(rsp_cmd_op),
        .rsp_cmd_status(rsp_cmd_status), .rsp_cmd_tag(rsp_cmd_tag),
        .clk_sram(clk_sram), .rst_sram(rst_sram),
        .ctl_a(ctl_a), .ctl_we_n(ctl_we_n), .ctl_adv_ld_n(ctl_adv_ld_n), .ctl_ce_n(ctl_ce_n),
        .ctl_wdata(ctl_wdata), .ctl_wdata_oe(ctl_wdata_oe), .cap_rdata(cap_rdata), .cap_rvalid(cap_rvalid),
        .snap_req(snap_req), .snap_valid(snap_valid), .snap_ready(snap_ready), .snap_data(snap_data),
        .snap_last(snap_last), .snap_done(snap_done),
        .stat_insert(stat_insert), .stat_insert_fail(stat_insert_fail), .stat_remove(stat_remove),
        .stat_stash_used(stat_stash_used), .stat_lookups(stat_lookups), .stat_sram_words(stat_sram_words)
    );

    sram_model #(.RD_LATENCY(RD_LATENCY)) sram (
        .clk_sram(clk_sram), .rst_sram(rst_sram),
        .ctl_a(ctl_a), .ctl_we_n(ctl_we_n), .ctl_adv_ld_n(ctl_adv_ld_n), .ctl_ce_n(ctl_ce_n),
        .ctl_wdata(ctl_wdata), .ctl_wdata_oe(ctl_wdata_oe), .cap_rdata(cap_rdata), .cap_rvalid(cap_rvalid),
        .plant_fault(plant_fault), .write_seen(write_seen), .write_addr(write_addr), .write_data(write_data)
    );

    // ------------------------------------------------------------------
    // results
    reg     reset_pending = 1'b0;
    integer passed = 0;
    integer failed = 0;
    integer errors = 0;      // running count of mismatches inside a test

    task check_point;
        input [8*48-1:0] name;
        begin
            if (errors == 0 && sram.errors == 0) begin
                passed = passed + 1;
                $display("PASS %0s", name);
                $fflush;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d mismatches, %0d SRAM protocol errors)", name, errors, sram.errors);
                $fflush;
            end
            errors = 0;
            sram.errors = 0;
        end
    endtask

    // ------------------------------------------------------------------
    // keys: index k in the low 20 bits makes every key distinct
    function [31:0] mix;
        input [31:0] x;
        input [31:0] salt;
        reg [31:0] h;
        begin
            h = x * 32'h9E3779B1 + salt * 32'h85EBCA77;
            h = h ^ (h >> 15);
            h = h * 32'hC2B2AE3D;
            h = h ^ (h >> 13);
            mix = h;
        end
    endfunction

    function [95:0] key_of;
        input [31:0] k;
        reg [31:0] w;
        begin
            w = mix(k, 3);
            key_of = {mix(k, 1), mix(k, 2), w[31:20], k[19:0]};
        end
    endfunction

    localparam NKEYS = 8192;          // keys that may be inserted
    localparam ABSENT_BASE = 32'h80000; // keys never inserted

    localparam [1:0] K_ABSENT = 2'd0, K_PRESENT = 2'd1, K_INSERTING = 2'd2, K_REMOVING = 2'd3;
    reg [1:0]  kstate [0:NKEYS-1];
    reg [15:0] kid    [0:NKEYS-1];
    reg [31:0] id_key [0:65535];      // key index + 1, 0 when the ID is free

    // command table by tag
    reg        cmd_busy [0:255];
    reg [3:0]  cmd_op   [0:255];
    reg [31:0] cmd_k    [0:255];
    reg [15:0] cmd_id   [0:255];
    reg [3:0]  cmd_want [0:255];      // expected status, 15 for OK or TABLE_FULL
    integer    commands_out = 0;
    reg [7:0]  next_tag = 8'd0;

    integer lookups_sent = 0;
    integer lookups_done = 0;
    integer next_seq = 0;
    integer want_seq = 0;
    integer inserts_ok = 0, inserts_full = 0, inserts_dup = 0, removes_ok = 0, not_found = 0;
    integer hits = 0, misses = 0;
    integer stat_lookup_count = 0, stat_word_count = 0;
    integer i, j, k, n;

    // latency from the request's transfer to its response's, in core cycles
    time    sent_time [0:1023];
    reg     measuring = 1'b0;
    integer latency, latency_sum, latency_count, latency_max, latency_min;

    task latency_start;
        begin
            latency_sum = 0;
            latency_count = 0;
            latency_max = 0;
            latency_min = 1000000;
            measuring = 1'b1;
        end
    endtask

    task latency_report;
        input [8*40-1:0] name;
        begin
            measuring = 1'b0;
            $display("tb: latency %0s: %0d lookups, min %0d, mean %0d.%01d, max %0d core cycles", name,
                     latency_count, latency_min, latency_sum / latency_count,
                     (latency_sum * 10 / latency_count) % 10, latency_max);
        end
    endtask

    // ------------------------------------------------------------------
    // request driver: signals change at the falling edge, transfers happen
    // at the next rising edge when ready was high at the falling edge
    task send;
        input [1:0]  kind;
        input [31:0] key_index;
        input [3:0]  op;
        input [15:0] id;
        input [3:0]  want;
        begin
            @(negedge clk);
            req_valid = 1'b1;
            req_kind  = kind;
            req_key   = key_of(key_index);
            req_cmd_op = op;
            req_cmd_conn_id = id;
            req_cmd_tag = next_tag;
            req_meta  = {{8{next_seq[31:0]}}, key_index, next_seq[31:0]} ;
            #1;
            while (!req_ready && !reset_pending) begin
                @(negedge clk);
                #1;
            end
            if (reset_pending) begin
                // a reset cut in; the request is dropped
                req_valid = 1'b0;
            end else if (kind == 2'd2) begin
                cmd_busy[next_tag] = 1'b1;
                cmd_op[next_tag]   = op;
                cmd_k[next_tag]    = key_index;
                cmd_id[next_tag]   = id;
                cmd_want[next_tag] = want;
                commands_out = commands_out + 1;
                next_tag = next_tag + 1'b1;
            end else begin
                next_seq = next_seq + 1;
                if (kind == 2'd0)
                    lookups_sent = lookups_sent + 1;
            end
            if (!reset_pending) begin
                @(posedge clk);
                if (kind != 2'd2)
                    sent_time[(next_seq - 1) % 1024] = $time;
                #1;
                req_valid = 1'b0;
            end
        end
    endtask

    task lookup;
        input [31:0] key_index;
        send(2'd0, key_index, 4'd0, 16'd0, 4'd0);
    endtask

    // stream of lookups over the first keys, sent while commands wait
    reg     background = 1'b0;
    integer background_upto = 1;

    task spin;
        begin
            if (background)
                lookup(($random & 32'h7FFFFFFF) % background_upto);
            else
                @(negedge clk);
        end
    endtask

    task wait_commands;
        integer guard;
        begin
            guard = 0;
            while (commands_out != 0 && guard < 400000) begin
                spin;
                guard = guard + 1;
            end
        end
    endtask

    task insert;
        input [31:0] key_index;
        input [15:0] id;
        input [3:0]  want;
        begin
            while (commands_out >= 4)
                spin;
            if (want == 4'd15) begin
                kstate[key_index] = K_INSERTING;
                kid[key_index]    = id;
                id_key[id]        = key_index + 1;
            end
            send(2'd2, key_index, 4'd1, id, want);
        end
    endtask

    task remove;
        input [15:0] id;
        input [3:0]  want;
        begin
            while (commands_out >= 4)
                spin;
            if (want == 4'd0)
                kstate[id_key[id] - 1] = K_REMOVING;
            send(2'd2, id_key[id] == 0 ? 32'd0 : id_key[id] - 1, 4'd2, id, want);
        end
    endtask

    // ------------------------------------------------------------------
    // response checker
    reg [31:0] r_seq, r_key;
    reg [7:0]  t;
    reg        last_hit;
    always @(posedge clk) begin
        if (!rst && rsp_valid && rsp_ready) begin
            if (rsp_kind == 2'd2) begin
                t = rsp_cmd_tag;
                if (!cmd_busy[t] || cmd_op[t] != rsp_cmd_op || cmd_id[t] != rsp_conn_id) begin
                    errors = errors + 1;
                    $display("tb: unexpected command response tag %0d op %0d id %0d", t, rsp_cmd_op, rsp_conn_id);
                end else begin
                    cmd_busy[t] = 1'b0;
                    commands_out = commands_out - 1;
                    if (cmd_want[t] == 4'd15 ? rsp_cmd_status > 4'd1 : rsp_cmd_status != cmd_want[t]) begin
                        errors = errors + 1;
                        $display("tb: command op %0d id %0d key %0d status %0d, expected %0d",
                                 rsp_cmd_op, rsp_conn_id, cmd_k[t], rsp_cmd_status, cmd_want[t]);
                    end
                    if (cmd_op[t] == 4'd1 && cmd_want[t] == 4'd15) begin
                        if (rsp_cmd_status == 4'd0) begin
                            kstate[cmd_k[t]] = K_PRESENT;
                            inserts_ok = inserts_ok + 1;
                        end else begin
                            kstate[cmd_k[t]] = K_ABSENT;
                            id_key[cmd_id[t]] = 0;
                            inserts_full = inserts_full + 1;
                        end
                    end else if (cmd_op[t] == 4'd1) begin
                        inserts_dup = inserts_dup + 1;
                    end else if (cmd_op[t] == 4'd2 && rsp_cmd_status == 4'd0) begin
                        kstate[cmd_k[t]] = K_ABSENT;
                        id_key[cmd_id[t]] = 0;
                        removes_ok = removes_ok + 1;
                    end else begin
                        not_found = not_found + 1;
                    end
                end
            end else begin
                r_seq = rsp_meta[31:0];
                r_key = rsp_meta[63:32];
                if (r_seq != want_seq || rsp_meta[287:64] != {7{r_seq}}) begin
                    errors = errors + 1;
                    $display("tb: response out of order or meta changed: seq %0d, expected %0d", r_seq, want_seq);
                end
                want_seq = r_seq + 1;
                if (rsp_kind == 2'd0 && measuring) begin
                    latency = ($time - sent_time[r_seq % 1024]) / 11112;
                    latency_sum = latency_sum + latency;
                    latency_count = latency_count + 1;
                    if (latency > latency_max) latency_max = latency;
                    if (latency < latency_min) latency_min = latency;
                end
                if (rsp_kind == 2'd1) begin
                    if (rsp_hit) begin
                        errors = errors + 1;
                        $display("tb: PASS request came back as a hit");
                    end
                end else begin
                    lookups_done = lookups_done + 1;
                    last_hit = rsp_hit;
                    if (rsp_hit) hits = hits + 1; else misses = misses + 1;
                    if (r_key >= NKEYS) begin
                        if (rsp_hit) begin
                            errors = errors + 1;
                            $display("tb: absent key %0d hit id %0d", r_key, rsp_conn_id);
                        end
                    end else case (kstate[r_key])
                        K_PRESENT:
                            if (!rsp_hit || rsp_conn_id != kid[r_key]) begin
                                errors = errors + 1;
                                $display("tb: key %0d (id %0d) not found: hit %0d id %0d at %0t",
                                         r_key, kid[r_key], rsp_hit, rsp_conn_id, $time);
                            end
                        K_ABSENT:
                            if (rsp_hit) begin
                                errors = errors + 1;
                                $display("tb: removed or absent key %0d hit id %0d at %0t", r_key, rsp_conn_id, $time);
                            end
                        default:
                            if (rsp_hit && rsp_conn_id != kid[r_key]) begin
                                errors = errors + 1;
                                $display("tb: key %0d in transition hit wrong id %0d", r_key, rsp_conn_id);
                            end
                    endcase
                end
            end
        end
    end

    // statistics and controller checks
    always @(posedge clk) begin
        if (stat_lookups) stat_lookup_count = stat_lookup_count + 1;
        stat_word_count = stat_word_count + stat_sram_words;
    end

    always @(posedge clk_sram) begin
        if (dut.sram.line_valid[RD_LATENCY] && !dut.sram.hold_s && cap_rvalid !== 1'b1) begin
            errors = errors + 1;
            $display("tb: read data expected but cap_rvalid low at %0t", $time);
        end
    end

    // random response stalls
    reg stall_enable = 1'b0;
    always @(negedge clk)
        rsp_ready = stall_enable ? ($random % 4 != 0) : 1'b1;

    // ------------------------------------------------------------------
    // common tasks
    task wait_idle;
        integer guard;
        begin
            guard = 0;
            // a reset that cuts in ends the wait, and the reset case takes over
            while ((commands_out != 0 || want_seq != next_seq) && guard < 4000000 && !reset_pending) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (guard >= 4000000) begin
                errors = errors + 1;
                $display("tb: timed out waiting for responses (%0d commands, seq %0d of %0d)",
                         commands_out, want_seq, next_seq);
            end
        end
    endtask

    task wait_recovered;
        integer guard;
        begin
            guard = 0;
            while (dut.update.recover_flag !== 1'b0 && guard < 2000000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (guard >= 2000000) begin
                errors = errors + 1;
                $display("tb: recovery did not finish");
            end
        end
    endtask

    function [15:0] free_id;
        input integer seed;
        reg [15:0] id;
        begin
            id = seed[15:0];
            while (id_key[id] != 0)
                id = id + 16'd7919;
            free_id = id;
        end
    endfunction

    // look up every inserted-or-not key and some never inserted
    task check_all;
        input integer upto;
        begin
            for (j = 0; j < upto; j = j + 1)
                lookup(j);
            for (j = 0; j < 64; j = j + 1)
                lookup(ABSENT_BASE + j);
            wait_idle;
        end
    endtask

    // after a core reset: lost commands and requests, keys settled by lookup
    task settle_keys;
        integer guard;
        begin
            wait_recovered;
            wait_commands;
            wait_idle;
            for (j = 0; j < NKEYS; j = j + 1)
                if (kstate[j] == K_INSERTING || kstate[j] == K_REMOVING) begin
                    lookup(j);
                    guard = 0;
                    while (want_seq != next_seq && guard < 100000) begin
                        @(negedge clk);
                        guard = guard + 1;
                    end
                    if (last_hit) begin
                        kstate[j] = K_PRESENT;
                        id_key[kid[j]] = j + 1;
                    end else begin
                        kstate[j] = K_ABSENT;
                        id_key[kid[j]] = 0;
                    end
                end
        end
    endtask


    // ------------------------------------------------------------------
    // reset triggers: rst or rst_sram in the middle of a displacement
    reg        arm_sram_trigger = 1'b0;
    reg        trigger_core = 1'b0;     // which reset the SRAM-side trigger pulls
    integer    trigger_after = 0;       // writes of the step seen before the reset
    integer    trigger_count = 0;
    reg        trigger_armed = 1'b0;
    reg        trigger_fired = 1'b0;

    always @(posedge clk_sram) begin
        if (arm_sram_trigger && write_seen) begin
            if (write_addr == 19'h60004 && write_data[35] && write_data[34:32] == 3'd3) begin
                trigger_armed = 1'b1;
                trigger_count = 0;
            end else if (trigger_armed) begin
                trigger_count = trigger_count + 1;
            end
            if (trigger_armed && trigger_count == trigger_after) begin
                if (trigger_core) rst <= 1'b1; else rst_sram <= 1'b1;
                trigger_fired = 1'b1;
                reset_pending = 1'b1;
                trigger_armed = 1'b0;
                arm_sram_trigger = 1'b0;
            end
        end
    end

    reg        arm_core_trigger = 1'b0;
    integer    core_trigger_index = 0;
    always @(posedge clk) begin
        if (arm_core_trigger && dut.update.push && dut.update.prog_change == 3'd3 &&
            dut.update.prog_index == core_trigger_index) begin
            rst <= 1'b1;
            trigger_fired = 1'b1;
            reset_pending = 1'b1;
            arm_core_trigger = 1'b0;
        end
    end

    // pick keys to insert that are absent, IDs that are free
    integer next_key = 0;

    task fill_until_failures;
        input integer failures;
        input integer limit;
        integer start_full;
        begin
            start_full = inserts_full;
            while (inserts_full - start_full < failures && next_key < limit) begin
                if (kstate[next_key] == K_ABSENT)
                    insert(next_key, free_id(next_key * 13 + 5), 4'd15);
                next_key = next_key + 1;
                background_upto = next_key;
                spin;
                spin;
            end
            wait_commands;
            wait_idle;
        end
    endtask

    // remove whatever sits in the stash, so inserts can start again
    task drain_stash;
        begin
            for (i = 0; i < 4; i = i + 1)
                if (dut.update.stash_valid[i])
                    remove(dut.update.stash_id[i*16 +: 16], 4'd0);
            wait_idle;
        end
    endtask

    function in_stash;
        input [15:0] id;
        begin
            in_stash = 1'b0;
            for (k = 0; k < 4; k = k + 1)
                if (dut.update.stash_valid[k] && dut.update.stash_id[k*16 +: 16] == id)
                    in_stash = 1'b1;
        end
    endfunction

    // the update engine back in idle with no walk due
    task wait_update_idle;
        integer guard;
        begin
            guard = 0;
            while ((dut.update.state != 5'd6 || dut.update.replace_due) && guard < 400000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            repeat (2) @(negedge clk);
        end
    endtask

    // Stage times of one lookup, for the latency breakdown: picked at
    // allocation while tracing_one is set, printed when it retires.
    reg        tracing_one = 1'b0;
    reg        traced = 1'b0;
    reg [2:0]  trace_index;
    realtime   stage_time [0:15];
    integer    stage;
    always @(posedge clk) begin
        if (tracing_one && !traced && dut.alloc && req_kind == 2'd0) begin
            traced = 1'b1;
            trace_index = dut.alloc_index;
            for (stage = 0; stage < 16; stage = stage + 1) stage_time[stage] = 0.0;
            stage_time[0] = $realtime;
        end else if (tracing_one && traced) begin
            if (dut.ent_state[trace_index] == 4'd2 && stage_time[1] == 0.0) stage_time[1] = $realtime;
            if (dut.issue_pair_a && dut.pick == trace_index && stage_time[2] == 0.0) stage_time[2] = $realtime;
            if (dut.q_valid && dut.cmd_ready && dut.q_tag == {5'b00000, trace_index} && stage_time[3] == 0.0)
                stage_time[3] = $realtime;
            if (dut.rd_valid && dut.rd_tag == {4'b0000, trace_index} && dut.rd_word == 2'd0 && stage_time[6] == 0.0)
                stage_time[6] = $realtime;
            if (dut.rd_valid && dut.rd_tag == {4'b0001, trace_index} && dut.rd_word == 2'd3 && stage_time[7] == 0.0)
                stage_time[7] = $realtime;
            if (dut.ent_state[trace_index] == 4'd4 && stage_time[8] == 0.0) stage_time[8] = $realtime;
            if (dut.issue_key && dut.pick == trace_index && stage_time[9] == 0.0) stage_time[9] = $realtime;
            if (dut.q_valid && dut.cmd_ready && dut.q_tag == {4'b0010, trace_index} && stage_time[10] == 0.0)
                stage_time[10] = $realtime;
            if (dut.rd_valid && dut.rd_tag == {4'b0010, trace_index} && dut.rd_word == 2'd3 && stage_time[13] == 0.0)
                stage_time[13] = $realtime;
            if (dut.ent_state[trace_index] == 4'd8 && stage_time[14] == 0.0) stage_time[14] = $realtime;
            if (dut.rsp_valid && dut.rsp_ready && dut.out_index == trace_index && stage_time[14] != 0.0 &&
                stage_time[15] == 0.0) begin
                stage_time[15] = $realtime;
                tracing_one = 1'b0;
                $display("tb: stages of one lookup at idle, ns after the request (core cycles of 11.11 ns):");
                $display("tb:   hashed, needs buckets %0.1f; bucket read issued %0.1f; into the command FIFO %0.1f",
                         (stage_time[1] - stage_time[0]) / 1000.0, (stage_time[2] - stage_time[0]) / 1000.0, (stage_time[3] - stage_time[0]) / 1000.0);
                $display("tb:   taken by the SRAM side %0.1f; first word returned %0.1f (SRAM side) %0.1f (core side)",
                         (stage_time[4] - stage_time[0]) / 1000.0, (stage_time[5] - stage_time[0]) / 1000.0, (stage_time[6] - stage_time[0]) / 1000.0);
                $display("tb:   last bucket word %0.1f; needs key %0.1f; key read issued %0.1f; into the FIFO %0.1f",
                         (stage_time[7] - stage_time[0]) / 1000.0, (stage_time[8] - stage_time[0]) / 1000.0,
                         (stage_time[9] - stage_time[0]) / 1000.0, (stage_time[10] - stage_time[0]) / 1000.0);
                $display("tb:   key taken by the SRAM side %0.1f; last key word %0.1f (SRAM side) %0.1f (core side)",
                         (stage_time[11] - stage_time[0]) / 1000.0, (stage_time[12] - stage_time[0]) / 1000.0, (stage_time[13] - stage_time[0]) / 1000.0);
                $display("tb:   hit decided %0.1f; response %0.1f", (stage_time[14] - stage_time[0]) / 1000.0,
                         (stage_time[15] - stage_time[0]) / 1000.0);
            end
        end
    end
    always @(posedge clk_sram)
        if (tracing_one && traced) begin
            if (dut.sram.start && dut.sram.head_tag == {5'b00000, trace_index} && stage_time[4] == 0.0)
                stage_time[4] = $realtime;
            if (dut.sram.ret_push && dut.sram.ret_push_data[44:36] == {4'b0000, trace_index, 2'd0} && stage_time[5] == 0.0)
                stage_time[5] = $realtime;
            if (dut.sram.start && dut.sram.head_tag == {4'b0010, trace_index} && stage_time[11] == 0.0)
                stage_time[11] = $realtime;
            if (dut.sram.ret_push && dut.sram.ret_push_data[44:36] == {4'b0010, trace_index, 2'd3} && stage_time[12] == 0.0)
                stage_time[12] = $realtime;
        end

    // SRAM cycles taken by words and by deselects inserted between a write
    // and a read
    integer deselects = 0;
    integer write_bundles = 0;
    reg     counting = 1'b0;
    reg     bundle_has_write = 1'b0;
    always @(posedge clk_sram)
        if (counting && dut.sram.turnaround && !dut.sram.stop && dut.sram.burst_left == 2'd0)
            deselects = deselects + 1;
    always @(posedge clk)
        if (counting && dut.update.push) begin
            if (dut.update.out_head[63])
                bundle_has_write = 1'b0;
            if (dut.update.sram_op == 2'd0 && !bundle_has_write) begin
                bundle_has_write = 1'b1;
                write_bundles = write_bundles + 1;
            end
        end

    task line_rate_case;
        integer last_lookup, start_words, start_sram_cycle, sram_cycles, done_start, step_start;
        integer total, rate_tenths, remove_next, removed_key;
        reg     insert_due;
        begin
            deselects = 0;
            write_bundles = 0;
            counting = 1'b1;
            start_words = sram.words;
            start_sram_cycle = sram.cycle;
            done_start = lookups_done;
            step_start = displacements;
            last_lookup = cycle_count - 15;
            remove_next = 0;
            insert_due = 1'b0;
            removed_key = 0;
            latency_start;
            j = 0;
            while (j < 3000) begin
                if (cycle_count - last_lookup >= 15) begin
                    last_lookup = cycle_count;
                    pick = ($random & 32'h7FFFFFFF) % NKEYS;
                    while (kstate[pick] != K_PRESENT) pick = (pick + 1) % NKEYS;
                    lookup(pick);
                    j = j + 1;
                end else if (commands_out == 0 && insert_due) begin
                    insert(removed_key, free_id(removed_key * 17 + 3), 4'd15);
                    insert_due = 1'b0;
                end else if (commands_out == 0) begin
                    while (kstate[remove_next % NKEYS] != K_PRESENT) remove_next = remove_next + 1;
                    removed_key = remove_next % NKEYS;
                    remove(kid[removed_key], 4'd0);
                    remove_next = remove_next + 1;
                    insert_due = 1'b1;
                end else begin
                    @(negedge clk);
                end
            end
            wait_idle;
            counting = 1'b0;
            latency_report("line rate with update steps");
            sram_cycles = sram.cycle - start_sram_cycle;
            total = sram.words - start_words + deselects;
            rate_tenths = (total * 10000.0) / (sram_cycles * 8.0);
            $display("tb: line rate: %0d lookups in %0d SRAM cycles, %0d words and %0d deselects (%0d bundles with writes, %0d displacements), %0d.%01d M cycles/s",
                     lookups_done - done_start, sram_cycles, sram.words - start_words, deselects, write_bundles,
                     displacements - step_start, rate_tenths / 10, rate_tenths % 10);
            if (rate_tenths > 875 || deselects > write_bundles || write_bundles == 0) begin
                errors = errors + 1;
                $display("tb: SRAM cycles above the 87.5 M/s budget, or more deselects than bundles with writes");
            end
        end
    endtask

    // a lookup waiting as the reset ends must go in at the first cycle
    task first_cycle_lookup;
        input core;
        begin
            @(negedge clk);
            req_valid = 1'b1;
            req_kind  = 2'd0;
            req_key   = key_of(ABSENT_BASE + 1);
            req_meta  = {{8{next_seq[31:0]}}, ABSENT_BASE + 32'd1, next_seq[31:0]};
            // the engine's reset copy releases a clock after rst
            if (core) begin
                rst = 1'b0;
                @(negedge clk);
            end
            #1;
            if (!req_ready && core) begin
                errors = errors + 1;
                $display("tb: request not taken in the first cycle after reset");
            end
            while (!req_ready) begin
                @(negedge clk);
                #1;
            end
            next_seq = next_seq + 1;
            lookups_sent = lookups_sent + 1;
            @(posedge clk);
            #1;
            req_valid = 1'b0;
        end
    endtask

    // one reset in the middle of a displacement, then every key checked
    task reset_case;
        input        use_core;
        input        sram_side;
        input integer point;
        integer guard;
        integer tries;
        begin
            trigger_fired = 1'b0;
            drain_stash;
            // free a few slots so the stash never fills during the case
            n = 0;
            for (j = 0; j < NKEYS && n < 2; j = j + 1)
                if (kstate[j] == K_PRESENT) begin
                    remove(kid[j], 4'd0);
                    n = n + 1;
                end
            wait_idle;
            if (sram_side) begin
                trigger_core  = use_core;
                trigger_after = point;
                arm_sram_trigger = 1'b1;
            end else begin
                core_trigger_index = point;
                arm_core_trigger = 1'b1;
            end
            // inserts until one of them displaces and the trigger fires
            tries = 0;
            while (!trigger_fired && tries < 400) begin
                while (kstate[next_key % NKEYS] != K_ABSENT)
                    next_key = next_key + 1;
                if (stat_stash_used >= 3'd3 && !trigger_fired)
                    drain_stash;
                if (!trigger_fired)
                    insert(next_key % NKEYS, free_id(next_key * 31 + 7), 4'd15);
                next_key = next_key + 1;
                background_upto = next_key > NKEYS ? NKEYS : next_key;
                tries = tries + 1;
                guard = 0;
                while (!trigger_fired && commands_out != 0 && guard < 20000) begin
                    spin;
                    guard = guard + 1;
                end
            end
            arm_sram_trigger = 1'b0;
            arm_core_trigger = 1'b0;
            if (!trigger_fired) begin
                errors = errors + 1;
                $display("tb: no displacement happened for the reset case");
            end else if (use_core) begin
                background = 1'b0;
                repeat (3) @(negedge clk);
                for (i = 0; i < 256; i = i + 1)
                    cmd_busy[i] = 1'b0;
                commands_out = 0;
                want_seq = next_seq;
                reset_pending = 1'b0;
                first_cycle_lookup(1'b1);
                settle_keys;
            end else begin
                repeat (4) @(negedge clk_sram);
                rst_sram = 1'b0;
                reset_pending = 1'b0;
                first_cycle_lookup(1'b0);
                settle_keys;
            end
            background = 1'b0;
            wait_idle;
            check_all(NKEYS);
        end
    endtask

    // ------------------------------------------------------------------
    // snapshot against the SRAM contents
    integer beats;
    integer snap_errors;
    reg     snap_seen_last;
    reg [16:0] expect_addr;
    always @(posedge clk) begin
        if (snap_valid && snap_ready && !rst) begin
            if (beats < (8 << BUCKET_BITS)) begin
                expect_addr = beats < (4 << BUCKET_BITS) ? beats : (17'h10000 | (beats - (4 << BUCKET_BITS)));
                if (snap_data[63:36] != 28'd0 || snap_data[35:0] != sram.mem[expect_addr] || snap_last)
                    snap_errors = snap_errors + 1;
            end else begin
                i = (beats - (8 << BUCKET_BITS)) / 2;
                if (!dut.update.stash_valid[i] ? snap_data != 64'd0 :
                    ((beats % 2 == 0) ? snap_data != dut.update.stash_key[i*96 + 32 +: 64]
                                      : snap_data != {dut.update.stash_key[i*96 +: 32], 15'd0, 1'b1,
                                                      dut.update.stash_id[i*16 +: 16]}))
                    snap_errors = snap_errors + 1;
                if (snap_last != (beats == (8 << BUCKET_BITS) + 7))
                    snap_errors = snap_errors + 1;
                if (snap_last)
                    snap_seen_last = 1'b1;
            end
            beats = beats + 1;
        end
    end

    task snapshot_check;
        integer guard;
        begin
            beats = 0;
            snap_errors = 0;
            snap_seen_last = 1'b0;
            @(negedge clk);
            snap_req = 1'b1;
            @(negedge clk);
            snap_req = 1'b0;
            guard = 0;
            while (!snap_done && guard < 3000000) begin
                @(posedge clk);
                #1;
                guard = guard + 1;
            end
            if (beats != (8 << BUCKET_BITS) + 8 || snap_errors != 0 || !snap_seen_last) begin
                errors = errors + 1;
                $display("tb: snapshot gave %0d beats, %0d wrong", beats, snap_errors);
            end
        end
    endtask

    // ------------------------------------------------------------------
    integer start_cycle, cycles, start_lookups;
    integer start_stash, start_ok;
    integer cycle_count = 0;
    always @(posedge clk) begin
        cycle_count = cycle_count + 1;
        if (trace && cycle_count % 20000 == 0)
            $display("trace %0d: rst_sram %0d hold %0d need %0d rel %0d req_s %0d | update state %0d link %0d recovering %0d format %h rob %0d credit %0d seq %0d/%0d cmds %0d",
                     cycle_count, rst_sram, dut.sram.hold_s, dut.sram.need_s, dut.sram.release_s, dut.sram.request_s2,
                     dut.update.state, dut.sram.link_state, dut.update.recover_flag,
                     dut.update.format_addr, dut.count, dut.credit_used, want_seq, next_seq, commands_out);
    end
    reg trace = 1'b0;
    always @(posedge clk)
        if (trace && (dut.alloc || dut.u_rsp_valid || dut.retire))
            $display("t%0d alloc %0d@%0d seq %0d append %0d@%0d retire %0d@%0d count %0d st %h",
                     cycle_count, dut.alloc, dut.alloc_index, req_meta[31:0], dut.u_rsp_valid, dut.append_index,
                     dut.retire, dut.head_index, dut.count, dut.ent_state);
    initial trace = $test$plusargs("trace");

    integer pick;
    initial begin
        if ($test$plusargs("plant_fault"))
            plant_fault = 1'b1;
        for (i = 0; i < NKEYS; i = i + 1) begin
            kstate[i] = K_ABSENT;
            kid[i] = 16'd0;
        end
        for (i = 0; i < 65536; i = i + 1)
            id_key[i] = 0;
        for (i = 0; i < 256; i = i + 1)
            cmd_busy[i] = 1'b0;

        // power-up: both resets, then an access in the first cycle
        repeat (20) @(negedge clk);
        rst_sram = 1'b0;
        req_valid = 1'b1;
        req_kind = 2'd0;
        req_key = key_of(ABSENT_BASE);
        req_meta = {{8{32'd0}}, ABSENT_BASE, 32'd0};
        @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        #1;
        if (!req_ready) begin
            errors = errors + 1;
            $display("tb: request not taken in the first cycle after reset");
        end
        @(posedge clk); #1;
        req_valid = 1'b0;
        next_seq = 1;
        lookups_sent = 1;
        send(2'd1, 32'd0, 4'd0, 16'd0, 4'd0);
        insert(0, 16'd100, 4'd15);
        wait_recovered;
        wait_idle;
        if (kstate[0] != K_PRESENT) begin
            errors = errors + 1;
            $display("tb: first insert failed");
        end
        lookup(0);
        wait_idle;
        check_point("first access after power-up reset and format");

        // fill with lookups running alongside
        background = 1'b1;
        stall_enable = 1'b1;
        if (FULL_SIZE) begin
            for (next_key = 1; next_key < 3000; next_key = next_key + 1) begin
                insert(next_key, free_id(next_key * 13 + 5), 4'd15);
                background_upto = next_key;
            end
            wait_commands;
            wait_idle;
        end else begin
            next_key = 1;
            fill_until_failures(40, NKEYS);
        end
        background = 1'b0;
        wait_idle;
        $display("tb: %0d inserted, %0d failed, %0d displacement steps, stash %0d, %0d lookups",
                 inserts_ok, inserts_full, displacements, stat_stash_used, lookups_done);
        if (!FULL_SIZE && (inserts_full == 0 || displacements == 0)) begin
            errors = errors + 1;
            $display("tb: the fill never displaced or never failed");
        end
        check_point("fill by inserts with lookups alongside");

        check_all(NKEYS);
        check_point("every key found, absent keys missed");

        // Removes give the entries left in the stash another walk, one
        // remove at a time, until the stash is empty; inserts then succeed.
        if (!FULL_SIZE) begin
            start_stash = stat_stash_used;
            start_ok = inserts_ok;
            n = 0;
            for (pick = 0; pick < NKEYS && n < 200 && stat_stash_used != 3'd0; pick = pick + 3)
                if (kstate[pick] == K_PRESENT && !in_stash(kid[pick])) begin
                    remove(kid[pick], 4'd0);
                    n = n + 1;
                    wait_idle;
                    wait_update_idle;
                end
            $display("tb: %0d removes, each followed by a walk, took the stash from %0d to %0d entries",
                     n, start_stash, stat_stash_used);
            if (start_stash == 3'd0 || stat_stash_used != 3'd0) begin
                errors = errors + 1;
                $display("tb: the stash was not emptied by walks after removes");
            end
            check_all(NKEYS);
            // room for the inserts that follow, about 5% of the slots
            n = 0;
            for (pick = 1; pick < NKEYS && n < (200 << BUCKET_BITS) / 512; pick = pick + 5)
                if (kstate[pick] == K_PRESENT) begin
                    remove(kid[pick], 4'd0);
                    n = n + 1;
                end
            wait_idle;
            wait_update_idle;
            for (j = 0; j < 8; j = j + 1) begin
                while (kstate[next_key % NKEYS] != K_ABSENT) next_key = next_key + 1;
                insert(next_key % NKEYS, free_id(next_key * 13 + 5), 4'd15);
                next_key = next_key + 1;
            end
            wait_idle;
            $display("tb: %0d of 8 inserts after the stash emptied succeeded", inserts_ok - start_ok);
            if (inserts_ok - start_ok != 8) begin
                errors = errors + 1;
                $display("tb: an insert failed with the stash empty and 5%% of the slots free");
            end
            check_all(NKEYS);
            check_point("stash entries placed again after removes");
        end

        // duplicates, with room in the stash so the probe runs
        drain_stash;
        pick = 0;
        while (kstate[pick] != K_PRESENT) pick = pick + 1;
        insert(pick, free_id(777), 4'd3);
        while (kstate[next_key % NKEYS] != K_ABSENT) next_key = next_key + 1;
        insert(next_key % NKEYS, kid[pick], 4'd3);
        remove(free_id(999), 4'd2);
        wait_idle;
        check_all(NKEYS);
        check_point("duplicate key, duplicate ID, remove of a free ID");

        // response stalls with PASS requests mixed in
        for (j = 0; j < 600; j = j + 1)
            if (j % 5 == 0) send(2'd1, j, 4'd0, 16'd0, 4'd0); else lookup(($random & 32'h7FFFFFFF) % NKEYS);
        wait_idle;
        stall_enable = 1'b0;
        check_point("in-order responses with stalls and PASS");

        // remove while lookups of the same key are in flight
        n = 0;
        for (pick = 0; pick < NKEYS && n < 20; pick = pick + 1)
            if (kstate[pick] == K_PRESENT) begin
                lookup(pick); lookup(pick); lookup(pick);
                remove(kid[pick], 4'd0);
                for (j = 0; j < 6; j = j + 1) lookup(pick);
                n = n + 1;
            end
        wait_idle;
        check_all(NKEYS);
        check_point("remove while lookups are in flight");

        // removes and inserts with lookups alongside
        background = 1'b1;
        n = 0;
        for (pick = 0; pick < NKEYS && n < 300; pick = pick + 7)
            if (kstate[pick] == K_PRESENT) begin
                remove(kid[pick], 4'd0);
                n = n + 1;
            end
        wait_commands;
        wait_idle;
        if (!FULL_SIZE) begin
            drain_stash;
            fill_until_failures(4, NKEYS);
        end
        background = 1'b0;
        wait_idle;
        check_all(NKEYS);
        check_point("removes and refill with lookups alongside");

        // SRAM words counted
        wait_idle;
        repeat (20) @(negedge clk);
        i = sram.words;
        stat_word_count = 0;
        stat_lookup_count = 0;
        start_lookups = lookups_done;
        check_all(NKEYS);
        repeat (40) @(negedge clk);
        if (sram.words - i != stat_word_count || stat_lookup_count != lookups_done - start_lookups) begin
            errors = errors + 1;
            $display("tb: SRAM words %0d counted %0d; lookups %0d counted %0d", sram.words - i,
                     stat_word_count, lookups_done - start_lookups, stat_lookup_count);
        end
        check_point("SRAM word and lookup statistics");

        // lookup rate, present keys back to back
        start_cycle = cycle_count;
        start_lookups = lookups_done;
        i = sram.words;
        latency_start;
        for (j = 0; j < 3000; j = j + 1) begin
            pick = ($random & 32'h7FFFFFFF) % NKEYS;
            lookup(pick);
        end
        wait_idle;
        latency_report("back to back");
        cycles = cycle_count - start_cycle;
        $display("tb: %0d lookups in %0d core cycles (%0d.%02d cycles each), %0d SRAM words",
                 lookups_done - start_lookups, cycles, cycles / 3000, (cycles % 3000) * 100 / 3000, sram.words - i);
        if (cycles > 3000 * 151 / 10) begin
            errors = errors + 1;
            $display("tb: below 5.95 M lookups/s at 90 MHz");
        end
        check_point("lookup rate at 90 MHz core, 125 MHz SRAM");

        // latency of single lookups with nothing else running
        latency_start;
        tracing_one = 1'b1;
        traced = 1'b0;
        n = 0;
        for (pick = 0; pick < NKEYS && n < 64; pick = pick + 1)
            if (kstate[pick] == K_PRESENT) begin
                lookup(pick);
                wait_idle;
                repeat (4) @(negedge clk);
                n = n + 1;
            end
        latency_report("idle, present keys");
        latency_start;
        for (j = 0; j < 64; j = j + 1) begin
            lookup(ABSENT_BASE + j);
            wait_idle;
            repeat (4) @(negedge clk);
        end
        latency_report("idle, absent keys");
        check_point("lookup latency at idle");

        // Line rate with update steps: a lookup of a present key every 15
        // core cycles, and removes and inserts one after another beside
        // them, each key inserted again once its remove is answered.
        wait_idle;
        line_rate_case;
        check_point("SRAM cycles at line rate with update steps");

        if (!FULL_SIZE) begin
            // resets in the middle of a displacement step
            replays = 0;
            for (k = 0; k < 4; k = k + 1) begin
                background = 1'b1;
                reset_case(1'b0, 1'b1, k);
                check_point("SRAM reset during a displacement step");
            end
            redos = 0;
            for (k = 0; k < 4; k = k + 1) begin
                background = 1'b1;
                reset_case(1'b1, 1'b1, k);
                check_point("core reset during a displacement step");
            end
            for (k = 1; k < 6; k = k + 1) begin
                background = 1'b1;
                reset_case(1'b1, 1'b0, k);
                check_point("core reset at a displacement push");
            end
            $display("tb: %0d bundle replays after SRAM resets, %0d journal redos after core resets", replays, redos);
            if (replays < 4 || redos == 0) begin
                errors = errors + 1;
                $display("tb: the reset cases did not reach the replay or redo paths");
            end
            check_point("resets reached bundle replay and journal redo");
        end

        wait_idle;
        snapshot_check;
        check_point("snapshot of slot arrays and stash");

        $display("tb: %0d lookups (%0d hits), %0d inserts, %0d failed, %0d duplicates, %0d removes, %0d not found",
                 lookups_done, hits, inserts_ok, inserts_full, inserts_dup, removes_ok, not_found);
        $display("lookup: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    integer displacements = 0;
    integer redos = 0;
    integer replays = 0;
    reg     replay_seen = 1'b0;
    always @(posedge clk) begin
        if (dut.update.step_pulse && dut.update.prog_change == 3'd3)
            displacements = displacements + 1;
        if (dut.update.state == 5'd3)
            redos = redos + 1;
        if (dut.update.replay && !replay_seen)
            replays = replays + 1;
        replay_seen = dut.update.replay;
    end

endmodule
`default_nettype wire
