`timescale 1ns/1ps
`default_nettype none
// Testbench of tx_path with four port_tx units as the sink
module tb_tx_path;

    localparam QUIET  = 64;
    localparam FENCE  = 64;
    localparam CREDIT = 180;

    reg clk = 1'b0;
    reg clk_tx125 = 1'b0;
    always #5.5 clk = ~clk;
    reg tx125_running = 1'b1;
    always #4.0 if (tx125_running) clk_tx125 = ~clk_tx125;

    reg rst = 1'b1;
    reg rst_tx125 = 1'b1;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (at %0t)", name, $time);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // device under test
    reg          ack_req_valid = 1'b0;
    wire         ack_req_ready;
    reg  [1:0]   ack_req_port = 2'd0;
    reg  [15:0]  ack_req_conn_id = 16'd0;
    reg          ack_req_duplicate = 1'b0;
    reg  [31:0]  ack_req_ack = 32'd0;
    reg  [15:0]  ack_req_window = 16'd0;
    reg  [31:0]  ack_req_seq = 32'd0;
    reg  [47:0]  ack_req_remote_mac = 48'd0;
    reg  [47:0]  ack_req_local_mac = 48'd0;
    reg  [31:0]  ack_req_remote_ip = 32'd0;
    reg  [31:0]  ack_req_local_ip = 32'd0;
    reg  [15:0]  ack_req_remote_port = 16'd0;
    reg  [15:0]  ack_req_local_port = 16'd0;
    reg  [7:0]   ack_req_ttl = 8'd0;
    reg  [7:0]   ack_req_tos = 8'd0;
    reg  [9:0]   ack_req_ticket = 10'd0;

    reg          dlv_done_valid = 1'b0;
    wire         dlv_done_ready;
    reg  [9:0]   dlv_done_ticket = 10'd0;
    reg          dlv_done_discarded = 1'b0;
    reg          link_up = 1'b1;
    reg          link_cold_restart = 1'b0;
    reg  [3:0]   cold_epoch = 4'd0;
    reg          ack_flush = 1'b0;
    wire         ack_flush_busy;

    reg          dn_txf_valid = 1'b0;
    wire         dn_txf_ready;
    reg  [63:0]  dn_txf_data = 64'd0;
    reg          dn_txf_last = 1'b0;

    wire         raise_valid;
    reg          raise_ready = 1'b0;
    wire [15:0]  raise_conn_id;
    wire [31:0]  raise_snd_nxt;

    wire [3:0]   fr_valid;
    wire [3:0]   fr_ready;
    wire [255:0] fr_data;
    wire [3:0]   fr_last;
    wire [43:0]  fr_bytes;
    wire [127:0] frames_sent;
    wire [127:0] frames_aborted;

    wire         credit_valid;
    wire         credit_ready;
    wire [63:0]  credit_data;
    wire         credit_last;
    wire [7:0]   tx_buffers;

    wire [3:0]   stat_ack_sent, stat_duplicate_sent, stat_ack_replaced, stat_ack_aborted;
    wire [3:0]   stat_host_sent, stat_host_aborted, stat_ack_dropped;
    wire [2:0]   stat_ack_flushed;
    wire         stat_raise_skipped;
    wire [3:0]   port_reset;

    tx_path #(
        .QUIET_CYCLES    (QUIET),
        .FENCE_CYCLES    (FENCE),
        .CREDIT_INTERVAL (CREDIT)
    ) dut (
        .clk (clk), .rst (rst),
        .ack_req_valid (ack_req_valid), .ack_req_ready (ack_req_ready),
        .ack_req_port (ack_req_port), .ack_req_conn_id (ack_req_conn_id),
        .ack_req_duplicate (ack_req_duplicate), .ack_req_ack (ack_req_ack),
        .ack_req_window (ack_req_window), .ack_req_seq (ack_req_seq),
        .ack_req_remote_mac (ack_req_remote_mac), .ack_req_local_mac (ack_req_local_mac),
        .ack_req_remote_ip (ack_req_remote_ip), .ack_req_local_ip (ack_req_local_ip),
        .ack_req_remote_port (ack_req_remote_port), .ack_req_local_port (ack_req_local_port),
        .ack_req_ttl (ack_req_ttl), .ack_req_tos (ack_req_tos), .ack_req_ticket (ack_req_ticket),
        .dlv_done_valid (dlv_done_valid), .dlv_done_ready (dlv_done_ready),
        .dlv_done_ticket (dlv_done_ticket), .dlv_done_discarded (dlv_done_discarded),
        .link_up (link_up), .link_cold_restart (link_cold_restart), .cold_epoch (cold_epoch), .ack_flush (ack_flush),
        .ack_flush_busy (ack_flush_busy),
        .port_reset (port_reset),
        .dn_txf_valid (dn_txf_valid), .dn_txf_ready (dn_txf_ready),
        .dn_txf_data (dn_txf_data), .dn_txf_last (dn_txf_last),
        .raise_valid (raise_valid), .raise_ready (raise_ready),
        .raise_conn_id (raise_conn_id), .raise_snd_nxt (raise_snd_nxt),
        .fr_valid (fr_valid), .fr_ready (fr_ready), .fr_data (fr_data), .fr_last (fr_last), .fr_bytes (fr_bytes),
        .port_frames_sent ({frames_sent[111:96], frames_sent[79:64], frames_sent[47:32], frames_sent[15:0]}),
        .port_frames_aborted ({frames_aborted[111:96], frames_aborted[79:64], frames_aborted[47:32], frames_aborted[15:0]}),
        .credit_valid (credit_valid), .credit_ready (credit_ready), .credit_data (credit_data),
        .credit_last (credit_last), .tx_buffers (tx_buffers),
        .stat_ack_sent (stat_ack_sent), .stat_duplicate_sent (stat_duplicate_sent),
        .stat_ack_replaced (stat_ack_replaced), .stat_ack_aborted (stat_ack_aborted),
        .stat_ack_flushed (stat_ack_flushed), .stat_ack_dropped (stat_ack_dropped), .stat_host_sent (stat_host_sent),
        .stat_host_aborted (stat_host_aborted), .stat_raise_skipped (stat_raise_skipped)
    );

    // wire check: every frame handed to a port leaves on its GMII once, in order
    reg         wire_check = 1'b0;
    reg  [31:0] handed_sig  [0:1023];
    integer     handed_len  [0:1023];
    integer     handed_head [0:3];
    integer     handed_tail [0:3];
    reg  [7:0]  wire_byte   [0:8191];
    integer     wire_count  [0:3];
    integer     wire_port_frames [0:3];
    integer     wire_gap_max [0:3];
    integer     wire_frames = 0;
    integer     wire_bad = 0;
    integer     wire_cut = 0;
    integer     wire_skipped = 0;
    integer     held_beats = 0;
    integer     withdrawn = 0;

    genvar gp;
    generate
        for (gp = 0; gp < 4; gp = gp + 1) begin : ports
            wire [7:0] tx_data;
            wire       tx_en, tx_er;
            port_tx sink (
                .clk_tx125 (clk_tx125), .rst_tx125 (rst_tx125),
                .tx_data (tx_data), .tx_en (tx_en), .tx_er (tx_er),
                .clk_core (clk), .rst_core (rst),
                .fr_valid (fr_valid[gp]), .fr_ready (fr_ready[gp]), .fr_data (fr_data[64*gp +: 64]),
                .fr_last (fr_last[gp]), .fr_bytes (fr_bytes[11*gp +: 11]),
                .frames_sent (frames_sent[32*gp +: 32]), .frames_aborted (frames_aborted[32*gp +: 32]),
                .tx_reset (port_reset[gp])
            );

            // GMII side, sampled away from the edge that moves it
            reg     wire_open = 1'b0;
            integer wire_idle = 0;
            always @(negedge clk_tx125) begin
                if (tx_en && (wire_open || wire_check)) begin
                    if (!wire_open) begin
                        wire_count[gp] = 0;
                        if (wire_port_frames[gp] > 0 && wire_idle > wire_gap_max[gp])
                            wire_gap_max[gp] = wire_idle;
                    end
                    wire_open = 1'b1;
                    if (wire_count[gp] < 2048)
                        wire_byte[gp*2048 + wire_count[gp]] = tx_data;
                    wire_count[gp] = wire_count[gp] + 1;
                    wire_idle = 0;
                end else begin
                    if (wire_open)
                        wire_frame_end(gp);
                    wire_open = 1'b0;
                    wire_idle = wire_idle + 1;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // expected ACKs, by request
    integer     requests = 0;
    reg [1:0]   exp_port      [0:1023];
    reg [15:0]  exp_conn      [0:1023];
    reg         exp_duplicate [0:1023];
    reg [31:0]  exp_ack       [0:1023];
    reg [31:0]  exp_seq       [0:1023];
    reg [15:0]  exp_window    [0:1023];
    reg [47:0]  exp_rmac      [0:1023];
    reg [47:0]  exp_lmac      [0:1023];
    reg [31:0]  exp_rip       [0:1023];
    reg [31:0]  exp_lip       [0:1023];
    reg [15:0]  exp_lport     [0:1023];
    reg [7:0]   exp_ttl       [0:1023];
    reg [7:0]   exp_tos       [0:1023];
    integer     exp_seen      [0:1023];

    // ACKs on the ports, in order
    integer     acks_seen = 0;
    integer     log_request [0:4095];
    integer     log_port    [0:4095];
    integer     ack_bad = 0;

    // host frames: sent bytes and per-port order
    integer     host_frames = 0;
    reg [7:0]   host_byte   [0:262143];
    integer     host_length [0:127];
    integer     host_port   [0:127];
    integer     host_done_time [0:127];
    integer     host_checked = 0;
    integer     host_bad = 0;
    integer     host_next [0:3];
    integer     host_order [0:511];
    integer     host_order_count [0:3];

    // capture of frames handed to each port
    reg [7:0]   capture [0:8191];
    integer     capture_length [0:3];

    integer     cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    function [15:0] fold(input [31:0] sum);
        reg [31:0] s;
        begin
            s = sum;
            s = {16'd0, s[15:0]} + {16'd0, s[31:16]};
            s = {16'd0, s[15:0]} + {16'd0, s[31:16]};
            fold = s[15:0];
        end
    endfunction

    function [15:0] word_at(input integer port, input integer index);
        word_at = {capture[port*2048 + index], capture[port*2048 + index + 1]};
    endfunction

    task check_ack(input integer port);
        integer i, r, found, errors;
        reg [31:0] sum;
        reg [15:0] conn;
        reg [31:0] ackno;
        begin
            errors = 0;
            // IPv4 header checksum over bytes 14..33
            sum = 0;
            for (i = 14; i < 34; i = i + 2)
                sum = sum + word_at(port, i);
            if (fold(sum) != 16'hFFFF) begin
                errors = errors + 1;
                $display("tb: port %0d ACK IPv4 checksum bad (sum %h)", port, fold(sum));
            end
            // TCP checksum with the pseudo-header
            sum = 32'h0006 + 32'd20;
            for (i = 26; i < 34; i = i + 2)
                sum = sum + word_at(port, i);
            for (i = 34; i < 54; i = i + 2)
                sum = sum + word_at(port, i);
            if (fold(sum) != 16'hFFFF) begin
                errors = errors + 1;
                $display("tb: port %0d ACK TCP checksum bad (sum %h)", port, fold(sum));
            end

            conn  = word_at(port, 36);
            ackno = {word_at(port, 42), word_at(port, 44)};
            found = -1;
            for (r = 0; r < requests; r = r + 1)
                if (exp_conn[r] == conn && exp_ack[r] == ackno && exp_port[r] == port[1:0] && exp_seen[r] == 0 && found < 0)
                    found = r;
            if (found < 0) begin
                errors = errors + 1;
                $display("tb: port %0d unexpected ACK conn %0d ack %h", port, conn, ackno);
            end else begin
                r = found;
                if ({capture[port*2048+0], capture[port*2048+1], capture[port*2048+2],
                     capture[port*2048+3], capture[port*2048+4], capture[port*2048+5]} != exp_rmac[r]) errors = errors + 1;
                if ({capture[port*2048+6], capture[port*2048+7], capture[port*2048+8],
                     capture[port*2048+9], capture[port*2048+10], capture[port*2048+11]} != exp_lmac[r]) errors = errors + 1;
                if (word_at(port, 12) != 16'h0800) errors = errors + 1;
                if (word_at(port, 14) != {8'h45, exp_tos[r]}) errors = errors + 1;
                if (word_at(port, 16) != 16'd40) errors = errors + 1;
                if (word_at(port, 18) != 16'h0000) errors = errors + 1;
                if (word_at(port, 20) != 16'h4000) errors = errors + 1;
                if (word_at(port, 22) != {exp_ttl[r], 8'h06}) errors = errors + 1;
                if ({word_at(port, 26), word_at(port, 28)} != exp_lip[r]) errors = errors + 1;
                if ({word_at(port, 30), word_at(port, 32)} != exp_rip[r]) errors = errors + 1;
                if (word_at(port, 34) != exp_lport[r]) errors = errors + 1;
                if ({word_at(port, 38), word_at(port, 40)} != exp_seq[r]) errors = errors + 1;
                if (word_at(port, 46) != 16'h5010) errors = errors + 1;
                if (word_at(port, 48) != exp_window[r]) errors = errors + 1;
                if (word_at(port, 52) != 16'h0000) errors = errors + 1;
                for (i = 54; i < 60; i = i + 1)
                    if (capture[port*2048 + i] != 8'd0) errors = errors + 1;
                exp_seen[r] = exp_seen[r] + 1;
                log_request[acks_seen] = r;
                log_port[acks_seen] = port;
                acks_seen = acks_seen + 1;
            end
            if (errors != 0) begin
                ack_bad = ack_bad + 1;
                $display("tb: port %0d ACK with %0d field errors", port, errors);
            end
        end
    endtask

    task check_host(input integer port);
        integer i, id, errors;
        begin
            errors = 0;
            if (host_next[port] >= host_order_count[port]) begin
                errors = 1;
                $display("tb: port %0d unexpected host frame", port);
            end else begin
                id = host_order[port*128 + host_next[port]];
                host_next[port] = host_next[port] + 1;
                if (capture_length[port] != host_length[id])
                    errors = errors + 1;
                for (i = 0; i < host_length[id]; i = i + 1)
                    if (capture[port*2048 + i] != host_byte[id*2048 + i])
                        errors = errors + 1;
                host_done_time[id] = cycle;
                host_checked = host_checked + 1;
            end
            if (errors != 0) begin
                host_bad = host_bad + 1;
                $display("tb: port %0d host frame with %0d byte errors", port, errors);
            end
        end
    endtask

    // wire check tasks
    // A frame with a bad FCS was cut by a tx125 reset. A good one is matched
    // against the oldest frame handed over, and the frames it passes were
    // discarded in the port.
    task automatic wire_frame_end(input integer port);
        integer i, k, length, slot, found;
        reg [31:0] sig, crc;
        begin
            length = wire_count[port] - 12;
            crc = 32'hFFFF_FFFF;
            for (i = 8; i < wire_count[port] - 4 && i < 2048; i = i + 1) begin
                crc = crc ^ {24'd0, wire_byte[port*2048 + i]};
                for (k = 0; k < 8; k = k + 1)
                    crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'd0);
            end
            if (length < 60 || wire_count[port] > 2048 ||
                ~crc != {wire_byte[port*2048 + wire_count[port] - 1], wire_byte[port*2048 + wire_count[port] - 2],
                         wire_byte[port*2048 + wire_count[port] - 3], wire_byte[port*2048 + wire_count[port] - 4]}) begin
                wire_cut = wire_cut + 1;
            end else begin
                found = 0;
                while (!found && handed_head[port] < handed_tail[port]) begin
                    slot = port*256 + handed_head[port] % 256;
                    handed_head[port] = handed_head[port] + 1;
                    sig = 32'd0;
                    for (i = 0; i < handed_len[slot] && i < 2040; i = i + 1)
                        sig = sig * 32'd31 + {24'd0, wire_byte[port*2048 + 8 + i]};
                    if (length == (handed_len[slot] < 60 ? 60 : handed_len[slot]) && sig == handed_sig[slot])
                        found = 1;
                    else
                        wire_skipped = wire_skipped + 1;
                end
                if (found) begin
                    wire_frames = wire_frames + 1;
                    wire_port_frames[port] = wire_port_frames[port] + 1;
                end else begin
                    wire_bad = wire_bad + 1;
                    $display("tb: port %0d sent a frame of %0d bytes that matches nothing handed over", port, length);
                end
            end
        end
    endtask

    function integer wire_left(input integer unused);
        wire_left = handed_tail[0] - handed_head[0] + handed_tail[1] - handed_head[1] +
                    handed_tail[2] - handed_head[2] + handed_tail[3] - handed_head[3];
    endfunction

    function integer wire_handed(input integer unused);
        wire_handed = handed_tail[0] + handed_tail[1] + handed_tail[2] + handed_tail[3];
    endfunction

    task record_handed(input integer port, input integer length);
        integer i, slot;
        reg [31:0] sig;
        begin
            slot = port*256 + handed_tail[port] % 256;
            handed_tail[port] = handed_tail[port] + 1;
            sig = 32'd0;
            for (i = 0; i < length && i < 2040; i = i + 1)
                sig = sig * 32'd31 + {24'd0, capture[port*2048 + i]};
            handed_sig[slot] = sig;
            handed_len[slot] = length;
        end
    endtask

    task wire_check_start;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                handed_head[i] = 0;
                handed_tail[i] = 0;
                wire_port_frames[i] = 0;
                wire_gap_max[i] = 0;
            end
            wire_frames = 0;
            wire_bad = 0;
            wire_cut = 0;
            wire_skipped = 0;
            held_beats = 0;
            withdrawn = 0;
            wire_check = 1'b1;
        end
    endtask

    // port monitors, sampled after the drivers have moved and before the edge that transfers
    integer mp, lane;
    always @(negedge clk) begin
        #2;
        for (mp = 0; mp < 4; mp = mp + 1)
            if (!rst && fr_valid[mp] && fr_ready[mp]) begin
                for (lane = 0; lane < 8; lane = lane + 1)
                    if (capture_length[mp] + lane < 2048)
                        capture[mp*2048 + capture_length[mp] + lane] = fr_data[64*mp + 8*lane +: 8];
                capture_length[mp] = capture_length[mp] + 8;
                if (fr_last[mp]) begin
                    capture_length[mp] = fr_bytes[11*mp +: 11];
                    if (wire_check)
                        record_handed(mp, capture_length[mp]);
                    if (fr_bytes[11*mp +: 11] == 11'd60 && capture[mp*2048 + 47] == 8'h10)
                        check_ack(mp);
                    else
                        check_host(mp);
                    capture_length[mp] = 0;
                end
            end
        for (mp = 0; mp < 4; mp = mp + 1)
            if (!rst && wire_check && fr_valid[mp] && !fr_ready[mp])
                held_beats = held_beats + 1;
        if (!rst && wire_check && dut.ack_withdraw != 4'd0)
            withdrawn = withdrawn + 1;
        if (rst)
            for (mp = 0; mp < 4; mp = mp + 1)
                capture_length[mp] = 0;
    end

    // a port carries a host frame or an ACK, never both at once
    integer port_shared = 0;
    always @(negedge clk)
        if (!rst && (dut.builder_busy & dut.host_active) != 4'd0)
            port_shared = port_shared + 1;

    // statistics
    integer count_ack_sent = 0, count_duplicate_sent = 0, count_replaced = 0, count_flushed = 0;
    integer count_ack_aborted = 0, count_host_sent = 0, count_host_aborted = 0, count_skipped = 0;
    integer count_dropped = 0;
    integer count_dropped_port [0:3];
    integer sp;
    always @(negedge clk) begin
        for (sp = 0; sp < 4; sp = sp + 1) begin
            count_ack_sent       = count_ack_sent + stat_ack_sent[sp];
            count_duplicate_sent = count_duplicate_sent + stat_duplicate_sent[sp];
            count_replaced       = count_replaced + stat_ack_replaced[sp];
            count_ack_aborted    = count_ack_aborted + stat_ack_aborted[sp];
            count_host_sent      = count_host_sent + stat_host_sent[sp];
            count_host_aborted   = count_host_aborted + stat_host_aborted[sp];
            count_dropped        = count_dropped + stat_ack_dropped[sp];
            count_dropped_port[sp] = count_dropped_port[sp] + stat_ack_dropped[sp];
        end
        count_flushed = count_flushed + stat_ack_flushed;
        count_skipped = count_skipped + stat_raise_skipped;
    end

    // raises
    reg     raise_hold = 1'b0;
    integer raises = 0;
    reg [15:0] raise_log_conn [0:63];
    reg [31:0] raise_log_value [0:63];
    integer raise_log_time [0:63];
    always @(negedge clk) begin
        raise_ready = !raise_hold;
        #1;
        if (raise_valid && raise_ready) begin
            raise_log_conn[raises]  = raise_conn_id;
            raise_log_value[raises] = raise_snd_nxt;
            raise_log_time[raises]  = cycle;
            raises = raises + 1;
        end
    end

    // TX_CREDIT messages
    integer credits = 0;
    reg [31:0] credit_count [0:3];
    integer credit_time [0:3];
    integer credit_gap_bad = 0;
    integer credit_format_bad = 0;
    integer credit_messages [0:3];
    integer cp;
    always @(negedge clk) begin
        if (credit_valid && credit_ready) begin
            cp = credit_data[47:46];
            if (credit_data[63:60] != 4'd8 || credit_data[59:52] != 8'd0 || credit_data[51:48] != cold_epoch ||
                credit_data[45:32] != 14'd0 || !credit_last || !link_up)
                credit_format_bad = credit_format_bad + 1;
            if (credit_messages[cp] != 0 && cycle - credit_time[cp] < CREDIT)
                credit_gap_bad = credit_gap_bad + 1;
            credit_count[cp] = credit_data[31:0];
            credit_time[cp] = cycle;
            credit_messages[cp] = credit_messages[cp] + 1;
            credits = credits + 1;
        end
    end

    // Upstream model. With link_model set, TX_CREDITs wait in a three-entry
    // queue, as in up_mux and link_tx, and go to the host only while link_up
    // and link_hold is low. One of an earlier cold-restart count is dropped
    // at the head, as link_tx does.
    reg        link_model = 1'b0;
    reg        link_hold = 1'b0;
    integer    link_dropped = 0;
    reg [63:0] up_queue [0:2];
    integer    up_count = 0;
    integer    link_messages [0:3];
    reg [31:0] link_count [0:3];
    integer    link_time [0:3];
    integer    link_gap_bad = 0;
    integer    lp, lq;
    assign credit_ready = !link_model || up_count < 3;

    always @(posedge clk)
        if (link_model) begin
            if (link_up && !link_hold && up_count > 0) begin
                lp = up_queue[0][47:46];
                if (up_queue[0][51:48] != cold_epoch) begin
                    link_dropped = link_dropped + 1;
                end else begin
                    if (link_messages[lp] != 0 && cycle - link_time[lp] < CREDIT)
                        link_gap_bad = link_gap_bad + 1;
                    link_messages[lp] = link_messages[lp] + 1;
                    link_count[lp] = up_queue[0][31:0];
                    link_time[lp] = cycle;
                end
                for (lq = 0; lq < 2; lq = lq + 1)
                    up_queue[lq] = up_queue[lq + 1];
                up_count = up_count - 1;
            end
            if (credit_valid && credit_ready) begin
                up_queue[up_count] = credit_data;
                up_count = up_count + 1;
            end
        end

    task clear_link_counts;
        begin
            for (lq = 0; lq < 4; lq = lq + 1)
                link_messages[lq] = 0;
            link_gap_bad = 0;
        end
    endtask

    // ------------------------------------------------------------------
    // drivers: inputs change at the falling edge, ready is sampled before the rising one
    task wait_cycles(input integer n);
        integer i;
        begin
            for (i = 0; i < n; i = i + 1)
                @(negedge clk);
        end
    endtask

    integer accepted_cycle;

    task issue_ack(input [1:0] port, input [15:0] conn, input duplicate, input [31:0] ackno, input [9:0] ticket);
        reg taken;
        begin
            exp_port[requests]      = port;
            exp_conn[requests]      = conn;
            exp_duplicate[requests] = duplicate;
            exp_ack[requests]       = ackno;
            exp_seq[requests]       = $random;
            exp_window[requests]    = $random;
            exp_rmac[requests]      = {$random, $random};
            exp_lmac[requests]      = {$random, $random};
            exp_rip[requests]       = $random;
            exp_lip[requests]       = $random;
            exp_lport[requests]     = $random;
            exp_ttl[requests]       = $random;
            exp_tos[requests]       = $random;
            exp_seen[requests]      = 0;
            ack_req_valid       = 1'b1;
            ack_req_port        = port;
            ack_req_conn_id     = conn;
            ack_req_duplicate   = duplicate;
            ack_req_ack         = ackno;
            ack_req_ticket      = ticket;
            ack_req_seq         = exp_seq[requests];
            ack_req_window      = exp_window[requests];
            ack_req_remote_mac  = exp_rmac[requests];
            ack_req_local_mac   = exp_lmac[requests];
            ack_req_remote_ip   = exp_rip[requests];
            ack_req_local_ip    = exp_lip[requests];
            ack_req_remote_port = conn;
            ack_req_local_port  = exp_lport[requests];
            ack_req_ttl         = exp_ttl[requests];
            ack_req_tos         = exp_tos[requests];
            requests = requests + 1;
            taken = 1'b0;
            while (!taken) begin
                #1;
                taken = ack_req_ready;
                accepted_cycle = cycle;
                @(negedge clk);
            end
            ack_req_valid = 1'b0;
        end
    endtask

    task report_done(input [9:0] ticket, input discarded);
        reg taken;
        begin
            dlv_done_valid     = 1'b1;
            dlv_done_ticket    = ticket;
            dlv_done_discarded = discarded;
            taken = 1'b0;
            while (!taken) begin
                #1;
                taken = dlv_done_ready;
                @(negedge clk);
            end
            dlv_done_valid = 1'b0;
        end
    endtask

    // link_tx counts the restart once its walk is done, before the link is up
    task pulse_cold_restart;
        begin
            link_cold_restart = 1'b1;
            @(negedge clk);
            link_cold_restart = 1'b0;
            cold_epoch = cold_epoch + 4'd1;
        end
    endtask

    // host frame: Ethernet, optional tag, IPv4 with ihl words, TCP, payload
    task make_host_frame(input integer port, input integer vlan, input integer ihl, input [31:0] seq,
                         input [7:0] flags, input integer payload, output integer id);
        integer i, ip, tcp, length;
        begin
            id = host_frames;
            host_frames = host_frames + 1;
            ip = vlan ? 18 : 14;
            tcp = ip + 4*ihl;
            length = tcp + 20 + payload;
            for (i = 0; i < length; i = i + 1)
                host_byte[id*2048 + i] = $random;
            if (vlan) begin
                host_byte[id*2048 + 12] = 8'h81; host_byte[id*2048 + 13] = 8'h00;
                host_byte[id*2048 + 16] = 8'h08; host_byte[id*2048 + 17] = 8'h00;
            end else begin
                host_byte[id*2048 + 12] = 8'h08; host_byte[id*2048 + 13] = 8'h00;
            end
            host_byte[id*2048 + ip]     = {4'd4, ihl[3:0]};
            host_byte[id*2048 + ip + 2] = (4*ihl + 20 + payload) >> 8;
            host_byte[id*2048 + ip + 3] = (4*ihl + 20 + payload) & 255;
            host_byte[id*2048 + ip + 9] = 8'd6;
            host_byte[id*2048 + tcp + 4] = seq[31:24];
            host_byte[id*2048 + tcp + 5] = seq[23:16];
            host_byte[id*2048 + tcp + 6] = seq[15:8];
            host_byte[id*2048 + tcp + 7] = seq[7:0];
            host_byte[id*2048 + tcp + 12] = 8'h50;
            host_byte[id*2048 + tcp + 13] = flags;
            host_length[id] = length;
            host_port[id] = port;
            host_done_time[id] = -1;
        end
    endtask

    task send_host_frame(input integer id, input tracked, input [15:0] conn);
        integer beat, beats, i, port;
        reg taken;
        reg [63:0] data;
        begin
            port = host_port[id];
            host_order[port*128 + host_order_count[port]] = id;
            host_order_count[port] = host_order_count[port] + 1;
            beats = (host_length[id] + 7) / 8;
            for (beat = -1; beat < beats; beat = beat + 1) begin
                if (beat < 0) begin
                    data = {4'd5, 12'd0, port[1:0], tracked, 13'd0, conn, 5'd0, host_length[id][10:0]};
                end else begin
                    data = 64'd0;
                    for (i = 0; i < 8; i = i + 1)
                        if (8*beat + i < host_length[id])
                            data[8*i +: 8] = host_byte[id*2048 + 8*beat + i];
                end
                dn_txf_valid = 1'b1;
                dn_txf_data  = data;
                dn_txf_last  = beat == beats - 1;
                taken = 1'b0;
                while (!taken && !rst) begin
                    #1;
                    taken = dn_txf_ready;
                    @(negedge clk);
                end
                if (rst)
                    beat = beats;
            end
            dn_txf_valid = 1'b0;
            dn_txf_last  = 1'b0;
        end
    endtask

    function integer seen_ack(input [15:0] conn, input [31:0] ackno);
        integer r, n;
        begin
            n = 0;
            for (r = 0; r < requests; r = r + 1)
                if (exp_conn[r] == conn && exp_ack[r] == ackno)
                    n = n + exp_seen[r];
            seen_ack = n;
        end
    endfunction

    function integer log_index(input [15:0] conn, input [31:0] ackno);
        integer i;
        begin
            log_index = -1;
            for (i = 0; i < acks_seen; i = i + 1)
                if (exp_conn[log_request[i]] == conn && exp_ack[log_request[i]] == ackno && log_index < 0)
                    log_index = i;
        end
    endfunction

    function [15:0] random_conn(input integer c);
        random_conn = 16'd1300 + c % 4 + (c >= 4 ? 16'd1024 : 16'd0);
    endfunction

    // ------------------------------------------------------------------
    integer ticket;
    integer t0, base_count, before_replaced, before_flushed, before_dup, id, id2, id3, i, n;

    // random phase: eight connections, one port each, cumulative and duplicate ACKs
    integer     random_first, random_last, random_sent, random_replaced, random_flushed, random_dropped;
    integer     random_aborted, random_ok, random_order_bad, random_last_bad, c, r, k2, last_index;
    reg [31:0]  conn_ackno [0:7];
    integer     conn_last_cumulative [0:7];
    integer     outstanding [0:15];
    integer     outstanding_count;
    reg         duplicate_now;
    integer release_cycle;
    integer host_index;
    integer reset_index;
    reg     held_last_port, held_ack_port;
    reg [31:0] expect_raise;

    initial begin
        for (i = 0; i < 4; i = i + 1) begin
            capture_length[i] = 0;
            host_next[i] = 0;
            host_order_count[i] = 0;
            credit_messages[i] = 0;
            credit_count[i] = 0;
            link_messages[i] = 0;
            link_count[i] = 0;
            count_dropped_port[i] = 0;
        end
        ticket = 0;

        // reset, then an ACK request and a ticket report in the first clock after it
        wait_cycles(20);
        rst_tx125 = 1'b0;
        wait_cycles(5);
        rst = 1'b0;
        // the unit's reset copies release a clock after rst
        release_cycle = cycle + 1;
        fork
            issue_ack(2'd0, 16'd100, 1'b0, 32'h1000_0001, 10'd1);
            report_done(10'd0, 1'b0);
        join
        check(accepted_cycle == release_cycle + 3, "first clock after reset: ACK request taken with its fourth word");
        ticket = 1;
        wait_cycles(1300);
        check(seen_ack(16'd100, 32'h1000_0001) == 1, "first clock after reset: ACK released after its ticket");

        // checksums and fields of built ACKs on all ports
        for (i = 0; i < 24; i = i + 1)
            issue_ack(i % 4, 16'd200 + i, 1'b0, 32'h2000_0000 + i * 7919, ticket[9:0]);
        wait_cycles(600);
        n = 0;
        for (i = 0; i < 24; i = i + 1)
            n = n + (seen_ack(16'd200 + i, 32'h2000_0000 + i * 7919) == 1);
        check(n == 24 && ack_bad == 0, "ACK checksums and fields");

        // held until every earlier ticket is done, then released in order
        t0 = ticket;
        ticket = ticket + 3;
        issue_ack(2'd1, 16'd300, 1'b0, 32'h3000_0001, t0 + 2);
        issue_ack(2'd1, 16'd301, 1'b0, 32'h3000_0002, t0 + 3);
        report_done(t0 + 2, 1'b0);
        report_done(t0 + 1, 1'b0);
        wait_cycles(300);
        check(seen_ack(16'd300, 32'h3000_0001) == 0 && seen_ack(16'd301, 32'h3000_0002) == 0,
              "ACK held while an earlier ticket is outstanding");
        report_done(t0, 1'b0);
        wait_cycles(300);
        check(seen_ack(16'd300, 32'h3000_0001) == 1 && seen_ack(16'd301, 32'h3000_0002) == 1 &&
              log_index(16'd300, 32'h3000_0001) < log_index(16'd301, 32'h3000_0002),
              "ACKs released in order once the tickets retire");

        // cumulative replacement behind a host frame that holds port 2
        raise_hold = 1'b1;
        make_host_frame(2, 0, 5, 32'h5555_0000, 8'h18, 100, id);
        before_replaced = count_replaced;
        fork
            send_host_frame(id, 1'b1, 16'd400);
            begin
                wait_cycles(40);
                issue_ack(2'd2, 16'd401, 1'b0, 32'h4000_0001, ticket[9:0]);
                issue_ack(2'd2, 16'd401, 1'b0, 32'h4000_0002, ticket[9:0]);
                issue_ack(2'd2, 16'd401, 1'b0, 32'h4000_0003, ticket[9:0]);
                issue_ack(2'd2, 16'd402, 1'b1, 32'h4100_0001, ticket[9:0]);
                issue_ack(2'd2, 16'd402, 1'b1, 32'h4100_0001, ticket[9:0]);
                issue_ack(2'd2, 16'd402, 1'b1, 32'h4100_0001, ticket[9:0]);
                wait_cycles(100);
                check(seen_ack(16'd401, 32'h4000_0003) == 0 && raises == 0,
                      "frame's last beat held until the raise is taken");
                raise_hold = 1'b0;
            end
        join
        wait_cycles(800);
        check(seen_ack(16'd401, 32'h4000_0001) == 0 && seen_ack(16'd401, 32'h4000_0002) == 0 &&
              seen_ack(16'd401, 32'h4000_0003) == 1 && count_replaced - before_replaced == 2,
              "newer cumulative ACK replaces the queued one");
        check(seen_ack(16'd402, 32'h4100_0001) == 3, "three duplicate ACKs in a row all leave");
        expect_raise = 32'h5555_0000 + 100;
        check(raises == 1 && raise_log_conn[0] == 16'd400 && raise_log_value[0] == expect_raise &&
              host_done_time[id] > raise_log_time[0] && host_bad == 0,
              "tracked host frame raises snd_nxt before leaving");

        // raise values with SYN, FIN, a tag and IPv4 options
        make_host_frame(3, 1, 6, 32'hFFFF_FFF0, 8'h03, 40, id);
        send_host_frame(id, 1'b1, 16'd410);
        make_host_frame(3, 0, 5, 32'h0000_1234, 8'h11, 0, id2);
        send_host_frame(id2, 1'b1, 16'd411);
        make_host_frame(3, 0, 5, 32'h0000_9999, 8'h18, 64, id3);
        send_host_frame(id3, 1'b0, 16'd412);
        wait_cycles(800);
        expect_raise = 32'hFFFF_FFF0 + 40 + 2;
        check(raises == 3 && raise_log_conn[1] == 16'd410 && raise_log_value[1] == expect_raise &&
              raise_log_conn[2] == 16'd411 && raise_log_value[2] == 32'h0000_1235 && host_bad == 0 &&
              host_checked == 4,
              "raise with SYN and FIN, a tag, options, and none untracked");

        // cold restart flushes held ACKs, counted, and none leaves later
        before_flushed = count_flushed;
        t0 = ticket;
        ticket = ticket + 2;
        issue_ack(2'd0, 16'd500, 1'b0, 32'h5000_0001, t0 + 1);
        issue_ack(2'd1, 16'd501, 1'b1, 32'h5000_0002, t0 + 2);
        issue_ack(2'd3, 16'd502, 1'b0, 32'h5000_0003, t0 + 2);
        wait_cycles(20);
        pulse_cold_restart;
        issue_ack(2'd0, 16'd503, 1'b0, 32'h5000_0004, t0 + 2);
        report_done(t0, 1'b0);
        report_done(t0 + 1, 1'b0);
        wait_cycles(FENCE + 300);
        check(seen_ack(16'd500, 32'h5000_0001) == 0 && seen_ack(16'd501, 32'h5000_0002) == 0 &&
              seen_ack(16'd502, 32'h5000_0003) == 0 && seen_ack(16'd503, 32'h5000_0004) == 0 &&
              count_flushed - before_flushed == 4,
              "cold restart flushes every held ACK, counted");
        issue_ack(2'd0, 16'd504, 1'b0, 32'h5000_0005, ticket[9:0]);
        wait_cycles(200);
        check(seen_ack(16'd504, 32'h5000_0005) == 1, "ACKs flow again after the flush");

        // discarded ticket: the ACK behind it is flushed, the one base_count leaves
        before_flushed = count_flushed;
        t0 = ticket;
        ticket = ticket + 3;
        issue_ack(2'd2, 16'd600, 1'b0, 32'h6000_0001, t0 + 1);
        issue_ack(2'd2, 16'd601, 1'b0, 32'h6000_0002, t0 + 2);
        issue_ack(2'd2, 16'd602, 1'b1, 32'h6000_0003, t0 + 3);
        report_done(t0 + 1, 1'b1);
        report_done(t0 + 2, 1'b0);
        report_done(t0, 1'b0);
        issue_ack(2'd2, 16'd603, 1'b0, 32'h6000_0004, t0 + 3);
        wait_cycles(FENCE + 300);
        check(seen_ack(16'd600, 32'h6000_0001) == 1 && seen_ack(16'd601, 32'h6000_0002) == 0 &&
              seen_ack(16'd602, 32'h6000_0003) == 0 && seen_ack(16'd603, 32'h6000_0004) == 0 &&
              count_flushed - before_flushed == 3,
              "discarded ticket flushes the ACKs that wait on it");

        // TX_CREDIT counts, with a tx125 reset flushing host frames
        wait_cycles(400);
        base_count = credit_count[1];
        make_host_frame(1, 0, 5, 32'h7000_0000, 8'h18, 1400, id);
        send_host_frame(id, 1'b0, 16'd0);
        wait_cycles(1500);
        check(credit_count[1] == base_count + 1 && credit_format_bad == 0, "TX_CREDIT counts a sent host frame");
        base_count = credit_count[1];
        n = count_host_aborted;
        before_dup = count_ack_aborted;
        for (i = 0; i < 3; i = i + 1) begin
            make_host_frame(1, 0, 5, 32'h7100_0000 + i, 8'h18, 700, id);
            send_host_frame(id, 1'b0, 16'd0);
        end
        issue_ack(2'd1, 16'd700, 1'b1, 32'h7000_0001, ticket[9:0]);
        wait_cycles(150);
        rst_tx125 = 1'b1;
        wait_cycles(40);
        rst_tx125 = 1'b0;
        wait_cycles(1000);
        check(credit_count[1] == base_count + 3 && count_host_aborted - n == 3 && count_ack_aborted - before_dup == 1 &&
              credit_gap_bad == 0,
              "TX_CREDIT returns host frames flushed by a tx125 reset");
        make_host_frame(1, 0, 5, 32'h7200_0000, 8'h18, 64, id);
        send_host_frame(id, 1'b0, 16'd0);
        wait_cycles(600);
        check(credit_count[1] == base_count + 4 && host_bad == 0, "host frames flow after the tx125 reset");

        // tx125 reset with ACKs in the port, in its list and held: all flushed and counted
        t0 = ticket;
        ticket = ticket + 1;
        before_flushed = count_flushed;
        before_dup = count_ack_aborted;
        n = count_host_aborted;
        make_host_frame(2, 0, 5, 32'h7300_0000, 8'h18, 1400, id);
        send_host_frame(id, 1'b0, 16'd0);
        for (i = 0; i < 12; i = i + 1)
            issue_ack(2'd2, 16'd720 + i, 1'b0, 32'h7300_0001 + i, t0);
        for (i = 0; i < 3; i = i + 1)
            issue_ack(i, 16'd740 + i, 1'b1, 32'h7400_0001 + i, t0 + 1);
        wait_cycles(200);
        base_count = acks_seen;
        rst_tx125 = 1'b1;
        wait_cycles(40);
        rst_tx125 = 1'b0;
        report_done(t0, 1'b0);
        wait_cycles(FENCE + 600);
        n = count_host_aborted - n;
        $display("tb: tx125 reset: %0d ACKs handed before, %0d after, %0d aborted, %0d flushed, %0d host aborted",
                 base_count, acks_seen - base_count, count_ack_aborted - before_dup, count_flushed - before_flushed, n);
        id2 = 0;
        for (i = 0; i < 12; i = i + 1)
            id2 = id2 + seen_ack(16'd720 + i, 32'h7300_0001 + i);
        check(acks_seen == base_count && id2 == 8 && count_ack_aborted - before_dup == 8 &&
              count_flushed - before_flushed == 7 && n == 1,
              "tx125 reset flushes ACKs held, queued and in port (8), counted");
        for (i = 0; i < 16; i = i + 1)
            issue_ack(i % 4, 16'd750 + i, 1'b0, 32'h7500_0001 + i, ticket[9:0]);
        wait_cycles(600);
        n = 0;
        for (i = 0; i < 16; i = i + 1)
            n = n + seen_ack(16'd750 + i, 32'h7500_0001 + i);
        check(n == 16 && acks_seen == base_count + 16,
              "ACKs flow after the tx125 reset, none from before it");

        // a full held-ACK store takes a new request at once, drops it and counts it by port
        t0 = ticket;
        ticket = ticket + 1;
        n = count_dropped;
        for (i = 0; i < 128; i = i + 1)
            issue_ack(i % 4, 16'd1000 + i, 1'b1, 32'h9000_0000 + i, t0 + 1);
        id2 = 0;
        for (i = 0; i < 8; i = i + 1) begin
            t0 = cycle;
            issue_ack(i % 4, 16'd1200 + i, 1'b1, 32'h9100_0000 + i, ticket[9:0]);
            if (accepted_cycle - t0 > 1)
                id2 = id2 + 1;
        end
        wait_cycles(2);
        $display("tb: full store: %0d dropped (%0d %0d %0d %0d), %0d slow", count_dropped - n,
                 count_dropped_port[0], count_dropped_port[1], count_dropped_port[2], count_dropped_port[3], id2);
        check(count_dropped - n == 8 && id2 == 0 && count_dropped_port[0] == 2 && count_dropped_port[1] == 2 &&
              count_dropped_port[2] == 2 && count_dropped_port[3] == 2,
              "full held-ACK store drops a new ACK at once, counted by port");
        report_done(ticket - 1, 1'b0);
        wait_cycles(3000);
        n = 0;
        id2 = 0;
        for (i = 0; i < 128; i = i + 1)
            n = n + (seen_ack(16'd1000 + i, 32'h9000_0000 + i) == 1);
        for (i = 0; i < 8; i = i + 1)
            id2 = id2 + seen_ack(16'd1200 + i, 32'h9100_0000 + i);
        check(n == 128 && id2 == 0, "held ACKs leave once their ticket retires, dropped ones never");

        // random traffic: every request ends sent or replaced, in request order per
        // connection, and the newest cumulative ACK of each connection always leaves.
        // Connections c and c + 4 share their low 10 bits and their port.
        for (c = 0; c < 8; c = c + 1) begin
            conn_ackno[c] = 32'hA000_0000 + c * 32'h0100_0000;
            conn_last_cumulative[c] = -1;
        end
        outstanding_count = 0;
        random_first = requests;
        random_sent = count_ack_sent;
        random_replaced = count_replaced;
        random_flushed = count_flushed;
        random_dropped = count_dropped;
        random_aborted = count_ack_aborted;
        for (i = 0; i < 400; i = i + 1) begin
            c = $unsigned($random) % 8;
            duplicate_now = ($unsigned($random) % 10) < 3;
            // now and then a delivery ticket stays open for a while
            if (($unsigned($random) % 8) == 0 && outstanding_count < 16) begin
                outstanding[outstanding_count] = ticket;
                outstanding_count = outstanding_count + 1;
                ticket = ticket + 1;
            end
            if (duplicate_now) begin
                issue_ack(c % 4, random_conn(c), 1'b1, conn_ackno[c] + 32'h8000_0000 + i, ticket[9:0]);
            end else begin
                conn_ackno[c] = conn_ackno[c] + 1 + ($unsigned($random) % 1000);
                conn_last_cumulative[c] = requests;
                issue_ack(c % 4, random_conn(c), 1'b0, conn_ackno[c], ticket[9:0]);
            end
            if (outstanding_count > 0 && ($unsigned($random) % 6) == 0) begin
                k2 = $unsigned($random) % outstanding_count;
                report_done(outstanding[k2], 1'b0);
                outstanding[k2] = outstanding[outstanding_count - 1];
                outstanding_count = outstanding_count - 1;
            end
            if (($unsigned($random) % 50) == 0) begin
                make_host_frame($unsigned($random) % 4, 0, 5, 32'hB000_0000 + i, 8'h18, 200, id);
                send_host_frame(id, 1'b0, 16'd0);
            end
            wait_cycles($unsigned($random) % 12);
        end
        while (outstanding_count > 0) begin
            report_done(outstanding[outstanding_count - 1], 1'b0);
            outstanding_count = outstanding_count - 1;
        end
        random_last = requests;
        wait_cycles(8000);
        random_order_bad = 0;
        random_last_bad = 0;
        random_ok = 0;
        for (c = 0; c < 8; c = c + 1) begin
            last_index = -1;
            for (k2 = 0; k2 < acks_seen; k2 = k2 + 1) begin
                r = log_request[k2];
                if (r >= random_first && r < random_last && exp_conn[r] == random_conn(c)) begin
                    if (r <= last_index)
                        random_order_bad = random_order_bad + 1;
                    last_index = r;
                end
            end
            if (conn_last_cumulative[c] >= 0 && exp_seen[conn_last_cumulative[c]] != 1)
                random_last_bad = random_last_bad + 1;
        end
        for (r = random_first; r < random_last; r = r + 1)
            if (exp_seen[r] == 1)
                random_ok = random_ok + 1;
            else if (exp_seen[r] > 1)
                random_order_bad = random_order_bad + 1;
        $display("tb: random: %0d requests, %0d sent, %0d replaced, %0d handed, order errors %0d, newest missing %0d",
                 random_last - random_first, count_ack_sent - random_sent, count_replaced - random_replaced,
                 random_ok, random_order_bad, random_last_bad);
        check(count_ack_sent - random_sent + count_replaced - random_replaced == random_last - random_first &&
              random_ok == count_ack_sent - random_sent && count_flushed == random_flushed &&
              count_dropped == random_dropped && count_ack_aborted == random_aborted && ack_bad == 0,
              "random traffic: every ACK request sent or replaced, once");
        check(random_order_bad == 0 && random_last_bad == 0,
              "random traffic: request order kept, newest cumulative ACK sent");

        // minimum-size ACKs at line rate on all four ports: 64 held behind one
        // ticket and released together leave every port with the 12-byte gap
        wait_cycles(3000);
        wire_check_start;
        t0 = ticket;
        ticket = ticket + 1;
        n = count_ack_sent;
        for (i = 0; i < 64; i = i + 1)
            issue_ack(i % 4, 16'd1400 + i, 1'b0, 32'hC000_0000 + i, t0 + 1);
        report_done(t0, 1'b0);
        wait_cycles(2500);
        n = count_ack_sent - n;
        $display("tb: line rate: %0d ACKs on the wires, largest gaps %0d %0d %0d %0d clocks, %0d bad",
                 wire_frames, wire_gap_max[0], wire_gap_max[1], wire_gap_max[2], wire_gap_max[3], wire_bad);
        check(wire_frames == 64 && n == 64 && wire_bad == 0 && wire_cut + wire_skipped + wire_left(0) == 0 &&
              wire_gap_max[0] == 12 && wire_gap_max[1] == 12 &&
              wire_gap_max[2] == 12 && wire_gap_max[3] == 12,
              "minimum-size ACKs at line rate on all four ports");

        // back-pressure: host frames keep port 2's FIFO full while ACKs go to
        // every port, and each frame handed over leaves its wire once, in order
        wire_check_start;
        n = count_ack_sent;
        k2 = count_host_sent;
        fork
            for (host_index = 0; host_index < 12; host_index = host_index + 1) begin
                make_host_frame(2, 0, 5, 32'hC100_0000 + host_index, 8'h18,
                                host_index < 4 ? 1400 + 10 * host_index : 6, id);
                send_host_frame(id, 1'b0, 16'd0);
            end
            for (i = 0; i < 48; i = i + 1) begin
                issue_ack(i % 4, 16'd1500 + i, i % 5 == 0, 32'hC200_0000 + i, ticket[9:0]);
                repeat (i % 3) @(negedge clk);
            end
        join
        wait_cycles(8000);
        n = count_ack_sent - n;
        k2 = count_host_sent - k2;
        $display("tb: back-pressure: %0d handed, %0d on the wires, %0d ACKs and %0d host frames counted, %0d bad, %0d beats held",
                 wire_handed(0), wire_frames, n, k2, wire_bad + wire_cut + wire_skipped + wire_left(0), held_beats);
        check(held_beats > 1000 && wire_frames == 60 && wire_handed(0) == 60 && wire_bad == 0 &&
              wire_cut + wire_skipped + wire_left(0) == 0 && n == 48 && k2 == 12 && ack_bad == 0 && host_bad == 0,
              "back-pressure: every frame handed over leaves its port once");

        // tx125 resets in mid-traffic: every ACK request ends sent, aborted or
        // flushed, every host frame sent or aborted, and no frame leaves twice
        wait_cycles(2000);
        wire_check_start;
        before_dup = count_ack_aborted;
        before_flushed = count_flushed;
        before_replaced = count_replaced;
        n = count_ack_sent;
        k2 = count_host_sent;
        id2 = count_host_aborted;
        id3 = count_dropped;
        fork
            for (host_index = 0; host_index < 16; host_index = host_index + 1) begin
                make_host_frame(host_index % 4, 0, 5, 32'hC300_0000 + host_index, 8'h18,
                                host_index % 2 == 1 ? 6 : 300 + 40 * host_index, id);
                send_host_frame(id, 1'b0, 16'd0);
            end
            for (i = 0; i < 80; i = i + 1) begin
                issue_ack(i % 4, 16'd1600 + i, i % 5 == 0, 32'hC400_0000 + i, ticket[9:0]);
                repeat (i % 4) @(negedge clk);
            end
            for (reset_index = 0; reset_index < 16; reset_index = reset_index + 1) begin
                repeat (60 + (53 * reset_index) % 150) @(negedge clk);
                rst_tx125 = 1'b1;
                repeat (12 + reset_index) @(negedge clk);
                rst_tx125 = 1'b0;
            end
        join
        wait_cycles(FENCE + 6000);
        n = count_ack_sent - n;
        k2 = count_host_sent - k2;
        id2 = count_host_aborted - id2;
        before_dup = count_ack_aborted - before_dup;
        before_flushed = count_flushed - before_flushed;
        $display("tb: tx125 resets in traffic: %0d handed, %0d on the wires, %0d cut, %0d discarded; ACKs %0d sent, %0d aborted, %0d flushed; host frames %0d sent, %0d aborted; %0d ACKs withdrawn from a port register",
                 wire_handed(0), wire_frames, wire_cut, wire_skipped + wire_left(0), n, before_dup, before_flushed,
                 k2, id2, withdrawn);
        check(withdrawn > 0 && wire_bad == 0 && ack_bad == 0 && host_bad == 0 && wire_frames == n + k2 &&
              wire_skipped + wire_left(0) == before_dup + id2 && wire_handed(0) == wire_frames + before_dup + id2 &&
              n + before_dup + before_flushed == 80 && k2 + id2 == 16 &&
              count_replaced == before_replaced && count_dropped == id3,
              "tx125 resets in traffic: no frame lost or doubled at the ports");

        // With the tx125 clock stopped no FIFO drains. Port 2 takes three host
        // frames and then holds the fifth beat of an ACK, port 1 two host frames
        // and then holds the last beat of a third. The clock starts again and a
        // tx125 reset comes while both beats still wait in the port registers.
        wait_cycles(3000);
        wire_check_start;
        before_dup = count_ack_aborted;
        before_flushed = count_flushed;
        n = count_ack_sent;
        k2 = count_host_sent;
        id2 = count_host_aborted;
        tx125_running = 1'b0;
        fork
            begin
                for (host_index = 0; host_index < 3; host_index = host_index + 1) begin
                    make_host_frame(2, 0, 5, 32'hC500_0000 + host_index, 8'h18, host_index < 2 ? 1458 : 946, id);
                    send_host_frame(id, 1'b0, 16'd0);
                end
                issue_ack(2'd2, 16'd1700, 1'b0, 32'hC600_0000, ticket[9:0]);
                for (host_index = 0; host_index < 3; host_index = host_index + 1) begin
                    make_host_frame(1, 0, 5, 32'hC700_0000 + host_index, 8'h18, host_index < 2 ? 1458 : 1002, id);
                    send_host_frame(id, 1'b0, 16'd0);
                end
            end
            begin
                wait_cycles(1500);
                #2;
                held_last_port = fr_valid[1] && fr_last[1] && !fr_ready[1];
                held_ack_port = fr_valid[2] && !fr_last[2] && !fr_ready[2] && fr_bytes[22 +: 11] == 11'd60;
                tx125_running = 1'b1;
                wait_cycles(4);
                rst_tx125 = 1'b1;
                wait_cycles(40);
                rst_tx125 = 1'b0;
            end
        join
        wait_cycles(FENCE + 3000);
        n = count_ack_sent - n;
        k2 = count_host_sent - k2;
        id2 = count_host_aborted - id2;
        before_dup = count_ack_aborted - before_dup;
        before_flushed = count_flushed - before_flushed;
        $display("tb: clock stopped: last beat held %0d, ACK held in mid-frame %0d; %0d handed, %0d on the wires, %0d discarded; ACKs %0d sent, %0d aborted, %0d flushed; host frames %0d sent, %0d aborted",
                 held_last_port, held_ack_port, wire_handed(0), wire_frames, wire_skipped + wire_left(0),
                 n, before_dup, before_flushed, k2, id2);
        check(held_last_port && held_ack_port && wire_bad == 0 && ack_bad == 0 && host_bad == 0 &&
              wire_frames == n + k2 && wire_skipped + wire_left(0) == before_dup + id2 &&
              wire_handed(0) == wire_frames + before_dup + id2 && n + before_dup + before_flushed == 1 &&
              k2 + id2 == 6 && count_dropped == id3,
              "beats held through a tx125 reset: none lost or doubled");
        for (i = 0; i < 8; i = i + 1)
            issue_ack(i % 4, 16'd1710 + i, 1'b0, 32'hC800_0000 + i, ticket[9:0]);
        make_host_frame(1, 0, 5, 32'hC900_0000, 8'h18, 100, id);
        send_host_frame(id, 1'b0, 16'd0);
        wait_cycles(1500);
        n = 0;
        for (i = 0; i < 8; i = i + 1)
            n = n + seen_ack(16'd1710 + i, 32'hC800_0000 + i);
        check(n == 8 && wire_bad == 0 && host_bad == 0 && host_next[1] == host_order_count[1],
              "frames flow after the held beats");

        // Port 3 holds the last beat of a host frame with the tx125 clock
        // stopped, and an ACK for port 3 follows, so its first beat waits in
        // the spare register. The reset must withdraw it from there.
        wait_cycles(3000);
        wire_check_start;
        before_dup = count_ack_aborted;
        before_flushed = count_flushed;
        n = count_ack_sent;
        k2 = count_host_sent;
        id2 = count_host_aborted;
        tx125_running = 1'b0;
        fork
            begin
                for (host_index = 0; host_index < 3; host_index = host_index + 1) begin
                    make_host_frame(3, 0, 5, 32'hCA00_0000 + host_index, 8'h18, host_index < 2 ? 1458 : 1002, id);
                    send_host_frame(id, 1'b0, 16'd0);
                end
                issue_ack(2'd3, 16'd1720, 1'b0, 32'hCB00_0000, ticket[9:0]);
            end
            begin
                wait_cycles(1500);
                #2;
                held_last_port = fr_valid[3] && fr_last[3] && !fr_ready[3];
                tx125_running = 1'b1;
                wait_cycles(4);
                rst_tx125 = 1'b1;
                wait_cycles(40);
                rst_tx125 = 1'b0;
            end
        join
        wait_cycles(FENCE + 3000);
        n = count_ack_sent - n;
        k2 = count_host_sent - k2;
        id2 = count_host_aborted - id2;
        before_dup = count_ack_aborted - before_dup;
        before_flushed = count_flushed - before_flushed;
        $display("tb: ACK behind a held last beat: last beat held %0d, %0d withdrawn; %0d handed, %0d on the wires; ACKs %0d sent, %0d aborted, %0d flushed; host frames %0d sent, %0d aborted",
                 held_last_port, withdrawn, wire_handed(0), wire_frames, n, before_dup, before_flushed, k2, id2);
        check(held_last_port && withdrawn > 0 && seen_ack(16'd1720, 32'hCB00_0000) == 0 && wire_bad == 0 &&
              ack_bad == 0 && host_bad == 0 && wire_frames == n + k2 && n + before_dup + before_flushed == 1 &&
              k2 + id2 == 3 && count_dropped == id3,
              "ACK behind a held last beat: withdrawn from the spare register");
        wire_check = 1'b0;

        // A host frame for port 0 starts 0 to 47 clocks after an ACK for port
        // 0 is requested, so one of them starts in the clock after the ACK
        // joins the port's list.
        wait_cycles(FENCE + 1000);
        for (i = 0; i < 48; i = i + 1) begin
            make_host_frame(0, 0, 5, 32'hCC00_0000 + i, 8'h18, 64, id);
            fork
                issue_ack(2'd0, 16'd1730 + i, 1'b0, 32'hCD00_0000 + i, ticket[9:0]);
                begin
                    repeat (i) @(negedge clk);
                    send_host_frame(id, 1'b0, 16'd0);
                end
            join
            wait_cycles(150);
        end
        wait_cycles(1000);
        n = 0;
        for (i = 0; i < 48; i = i + 1)
            n = n + seen_ack(16'd1730 + i, 32'hCD00_0000 + i);
        $display("tb: ACK beside a host frame start: %0d of 48 ACKs seen, %0d clocks with both on one port",
                 n, port_shared);
        check(n == 48 && port_shared == 0 && ack_bad == 0 && host_bad == 0 && host_next[0] == host_order_count[0],
              "ACK beside a host frame start: never both on one port");


        // core reset in mid-traffic, then a request in the first clock after it
        t0 = ticket;
        issue_ack(2'd3, 16'd800, 1'b0, 32'h8000_0001, t0 + 1);
        make_host_frame(0, 0, 5, 32'h8000_0000, 8'h18, 1000, id);
        fork
            send_host_frame(id, 1'b0, 16'd0);
            begin
                wait_cycles(30);
                rst = 1'b1;
            end
        join
        host_order_count[0] = host_order_count[0] - 1;
        wait_cycles(10);
        ticket = 0;
        rst = 1'b0;
        release_cycle = cycle + 1;
        issue_ack(2'd3, 16'd801, 1'b0, 32'h8000_0002, 10'd0);
        check(accepted_cycle == release_cycle + 3, "first clock after a core reset: ACK request taken with its fourth word");
        wait_cycles(1400);
        check(seen_ack(16'd800, 32'h8000_0001) == 0 && seen_ack(16'd801, 32'h8000_0002) == 1 && ack_bad == 0,
              "core reset drops held ACKs and the next one leaves");
        make_host_frame(0, 0, 5, 32'h8100_0000, 8'h18, 64, id);
        send_host_frame(id, 1'b0, 16'd0);
        wait_cycles(300);
        check(host_bad == 0 && host_next[0] == host_order_count[0], "host frames flow after a core reset");

        // statistics against what the ports carried
        wait_cycles(500);
        check(count_ack_sent == acks_seen - count_ack_aborted && count_duplicate_sent >= 3 && count_skipped == 0,
              "ACK statistics match the frames on the ports");

        // Board reset with the link down, then a cold link-up. Each port's
        // first TX_CREDIT waits upstream and is the only one the host gets.
        link_up = 1'b0;
        link_model = 1'b1;
        clear_link_counts;
        rst = 1'b1;
        wait_cycles(10);
        rst = 1'b0;
        wait_cycles(QUIET + 3 * CREDIT);
        pulse_cold_restart;
        wait_cycles(4);
        link_up = 1'b1;
        wait_cycles(4 * CREDIT);
        $display("tb: cold link-up after reset: %0d, %0d, %0d and %0d TX_CREDITs on the link",
                 link_messages[0], link_messages[1], link_messages[2], link_messages[3]);
        check(link_messages[0] == 1 && link_messages[1] == 1 && link_messages[2] == 1 && link_messages[3] == 1 &&
              link_count[0] == 0 && link_count[3] == 0 && link_gap_bad == 0,
              "cold link-up after reset: one TX_CREDIT a port");

        // A buffer freed while the link is down is counted once the link is
        // up again, in the one TX_CREDIT that the cold restart announces.
        // The other ports announce their counts once, since their last ones
        // went to the old host.
        clear_link_counts;
        make_host_frame(2, 0, 5, 32'h9000_0000, 8'h18, 600, id);
        fork
            send_host_frame(id, 1'b0, 16'd0);
            begin
                wait_cycles(20);
                link_up = 1'b0;
            end
        join
        wait_cycles(1000);
        pulse_cold_restart;
        wait_cycles(4);
        link_up = 1'b1;
        wait_cycles(4 * CREDIT);
        $display("tb: buffer freed with the link down: %0d, %0d, %0d and %0d TX_CREDITs, port 2 count %0d",
                 link_messages[0], link_messages[1], link_messages[2], link_messages[3], link_count[2]);
        check(link_messages[2] == 1 && link_count[2] == 1 && link_messages[0] == 1 && link_count[0] == 0 &&
              link_gap_bad == 0,
              "count freed with the link down: one TX_CREDIT after link-up");

        // A cold restart while a host frame is still in flight announces the
        // count once the port is empty, and only then
        clear_link_counts;
        make_host_frame(3, 0, 5, 32'h9100_0000, 8'h18, 1400, id);
        fork
            send_host_frame(id, 1'b0, 16'd0);
            begin
                wait_cycles(30);
                link_up = 1'b0;
                wait_cycles(4);
                pulse_cold_restart;
                wait_cycles(4);
                link_up = 1'b1;
            end
        join
        wait_cycles(1500 + 4 * CREDIT);
        $display("tb: cold restart with a frame in flight: %0d TX_CREDITs for port 3, count %0d",
                 link_messages[3], link_count[3]);
        check(link_messages[3] == 1 && link_count[3] == 1 && link_gap_bad == 0,
              "frame in flight at a cold restart: count sent once port empty");

        // A count formed while the second of two host frames is still in
        // flight waits upstream when the link goes down. The cold restart
        // drops it, and the host's first count is the one formed once the
        // port is empty.
        clear_link_counts;
        link_dropped = 0;
        make_host_frame(3, 0, 5, 32'h9200_0000, 8'h18, 1200, id);
        make_host_frame(3, 0, 5, 32'h9300_0000, 8'h18, 1200, id2);
        wait_cycles(4 * CREDIT);
        link_hold = 1'b1;
        send_host_frame(id, 1'b0, 16'd0);
        send_host_frame(id2, 1'b0, 16'd0);
        wait(credit_messages[3] != 0 && credit_count[3] == link_count[3] + 1);
        link_up = 1'b0;
        wait_cycles(3000);
        pulse_cold_restart;
        wait_cycles(4);
        link_up = 1'b1;
        link_hold = 1'b0;
        wait_cycles(3000 + 4 * CREDIT);
        $display("tb: count formed with a frame in flight, then a cold restart: %0d TX_CREDITs for port 3, count %0d, %0d dropped",
                 link_messages[3], link_messages[3] != 0 ? link_count[3] : 0, link_dropped);
        check(link_messages[3] == 1 && link_count[3] == 3 && link_dropped >= 1 && link_gap_bad == 0,
              "stale count dropped at a cold restart, fresh one sent");
        link_model = 1'b0;

        $display("tb: %0d ACK requests, %0d ACKs on the ports, %0d host frames, %0d TX_CREDIT messages",
                 requests, acks_seen, host_checked, credits);
        $display("txpath: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL time-out");
        $display("txpath: %0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
`default_nettype wire
