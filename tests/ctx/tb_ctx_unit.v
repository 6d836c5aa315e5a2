`timescale 1ns/1ps
`default_nettype none

// Unit testbench of ctx_unit with the real frame_mover, a port FIFO model and a host model
module tb_ctx_unit;

    reg clk = 1'b0;
    always #5 clk = ~clk;
    reg rst = 1'b1;

    integer passed = 0;
    integer failed = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task check;
        input condition;
        input [8*96-1:0] name;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (cycle %0d)", name, cycle);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Lookup response stream
    reg          rsp_valid = 1'b0;
    wire         rsp_ready;
    reg  [1:0]   rsp_kind;
    reg          rsp_hit;
    reg  [15:0]  rsp_conn_id;
    reg  [287:0] rsp_meta;
    reg  [3:0]   rsp_cmd_op;
    reg  [3:0]   rsp_cmd_status;
    reg  [7:0]   rsp_cmd_tag;

    wire         disp_valid, disp_ready;
    wire [1:0]   disp_action;
    wire [287:0] disp_meta;
    wire [2:0]   disp_queue;
    wire         disp_class, disp_whole, disp_conn_valid;
    wire [10:0]  disp_trim, disp_len;
    wire [15:0]  disp_conn_id;
    wire [9:0]   disp_ticket;
    wire [2:0]   disp_kind;
    wire [6:0]   disp_cells;
    wire         park_cell_valid, park_cell_ready;
    wire [8:0]   park_cell_index;
    wire         pk_wr_en, pk_rd_en;
    wire [11:0]  pk_wr_addr, pk_rd_addr;
    wire [63:0]  pk_wr_data, pk_rd_data;
    wire         rp_valid, rp_ready, rp_last, rp_cell_valid, rp_cell_ready;
    wire [2:0]   rp_queue, rp_kind;
    wire [10:0]  rp_trim, rp_len;
    wire [15:0]  rp_conn_id;
    wire [9:0]   rp_ticket;
    wire [5:0]   rp_entry;
    wire [255:0] rp_desc;
    wire [8:0]   rp_cell_index;
    wire         rp_free_valid, rp_sent_valid;
    wire [8:0]   rp_free_index;
    wire [5:0]   rp_sent_entry;

    reg          dn_fill_valid = 1'b0;
    wire         dn_fill_ready;
    reg  [63:0]  dn_fill_data;
    reg          dn_fill_last;
    wire         fill_reserve, fill_release;
    reg  [6:0]   fill_free = 7'd56;

    reg          ctx_cmd_valid = 1'b0;
    wire         ctx_cmd_ready;
    reg  [63:0]  ctx_cmd_data;
    reg          ctx_cmd_last;
    wire         cmd_done_valid;
    wire [3:0]   cmd_done_op, cmd_done_status;
    wire [7:0]   cmd_done_tag;
    wire [15:0]  cmd_done_conn_id;

    reg          raise_valid = 1'b0;
    wire         raise_ready;
    reg  [15:0]  raise_conn_id;
    reg  [31:0]  raise_snd_nxt;

    wire         msg_valid, msg_last;
    reg          msg_ready = 1'b1;
    wire [63:0]  msg_data;
    reg          wb_done_valid = 1'b0;
    wire         wb_done_ready;
    reg  [5:0]   wb_done_tag;
    reg          wb_done_discarded;

    reg          dlv_done_valid = 1'b0;
    wire         dlv_done_ready;
    reg  [9:0]   dlv_done_ticket;
    reg          dlv_done_discarded;
    reg  [15:0]  dlv_done_conn_id;
    reg  [31:0]  dlv_done_seq;

    reg  [7:0]   credit_ok = 8'hff;
    wire         take_valid, credit_drop_valid;
    wire [2:0]   take_queue, credit_drop_queue;
    reg          link_up = 1'b1;
    reg          lo_ready = 1'b1;
    reg          link_cold_restart = 1'b0;
    reg  [2:0]   exc_queue = 3'd7;
    reg  [23:0]  miss_timeout = 24'd3600;
    reg          core_stop = 1'b0;
    wire         core_stop_done;

    wire         ack_req_valid;
    wire [1:0]   ack_req_port;
    wire [15:0]  ack_req_conn_id;
    wire         ack_req_duplicate;
    wire [31:0]  ack_req_ack, ack_req_seq, ack_req_remote_ip, ack_req_local_ip;
    wire [15:0]  ack_req_window, ack_req_remote_port, ack_req_local_port;
    wire [47:0]  ack_req_remote_mac, ack_req_local_mac;
    wire [7:0]   ack_req_ttl, ack_req_tos;
    wire [9:0]   ack_req_ticket;

    wire         drop_valid;
    wire [4:0]   drop_reason;
    wire [1:0]   drop_port;
    wire [6:0]   stat_miss_entries;
    wire         stat_operation, stat_hit, stat_miss, stat_fill_installed, stat_fill_stale;
    wire         stat_writeback, stat_fetch, stat_timeout, stat_restore;

    ctx_unit dut (
        .clk (clk), .rst (rst),
        .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_kind (rsp_kind), .rsp_hit (rsp_hit),
        .rsp_conn_id (rsp_conn_id), .rsp_meta (rsp_meta), .rsp_cmd_op (rsp_cmd_op),
        .rsp_cmd_status (rsp_cmd_status), .rsp_cmd_tag (rsp_cmd_tag),
        .disp_valid (disp_valid), .disp_ready (disp_ready), .disp_action (disp_action), .disp_meta (disp_meta),
        .disp_queue (disp_queue), .disp_class (disp_class), .disp_whole (disp_whole), .disp_trim (disp_trim),
        .disp_len (disp_len), .disp_conn_id (disp_conn_id), .disp_conn_valid (disp_conn_valid),
        .disp_ticket (disp_ticket), .disp_kind (disp_kind), .disp_cells (disp_cells),
        .park_cell_valid (park_cell_valid), .park_cell_ready (park_cell_ready), .park_cell_index (park_cell_index),
        .pk_wr_en (pk_wr_en), .pk_wr_addr (pk_wr_addr), .pk_wr_data (pk_wr_data),
        .pk_rd_en (pk_rd_en), .pk_rd_addr (pk_rd_addr), .pk_rd_data (pk_rd_data),
        .rp_valid (rp_valid), .rp_ready (rp_ready), .rp_queue (rp_queue), .rp_kind (rp_kind), .rp_trim (rp_trim),
        .rp_len (rp_len), .rp_conn_id (rp_conn_id), .rp_ticket (rp_ticket), .rp_entry (rp_entry),
        .rp_last (rp_last), .rp_desc (rp_desc), .rp_cell_valid (rp_cell_valid), .rp_cell_ready (rp_cell_ready),
        .rp_cell_index (rp_cell_index), .rp_free_valid (rp_free_valid), .rp_free_index (rp_free_index),
        .rp_sent_valid (rp_sent_valid), .rp_sent_entry (rp_sent_entry),
        .dn_fill_valid (dn_fill_valid), .dn_fill_ready (dn_fill_ready), .dn_fill_data (dn_fill_data),
        .dn_fill_last (dn_fill_last), .fill_reserve (fill_reserve), .fill_release (fill_release),
        .fill_free (fill_free),
        .ctx_cmd_valid (ctx_cmd_valid), .ctx_cmd_ready (ctx_cmd_ready), .ctx_cmd_data (ctx_cmd_data),
        .ctx_cmd_last (ctx_cmd_last), .cmd_done_valid (cmd_done_valid), .cmd_done_ready (1'b1),
        .cmd_done_op (cmd_done_op), .cmd_done_status (cmd_done_status), .cmd_done_tag (cmd_done_tag),
        .cmd_done_conn_id (cmd_done_conn_id),
        .raise_valid (raise_valid), .raise_ready (raise_ready), .raise_conn_id (raise_conn_id),
        .raise_snd_nxt (raise_snd_nxt),
        .msg_valid (msg_valid), .msg_ready (msg_ready), .msg_data (msg_data), .msg_last (msg_last),
        .wb_done_valid (wb_done_valid), .wb_done_ready (wb_done_ready), .wb_done_tag (wb_done_tag),
        .wb_done_discarded (wb_done_discarded),
        .dlv_done_valid (dlv_done_valid), .dlv_done_ready (dlv_done_ready), .dlv_done_ticket (dlv_done_ticket),
        .dlv_done_discarded (dlv_done_discarded), .dlv_done_conn_id (dlv_done_conn_id), .dlv_done_seq (dlv_done_seq),
        .credit_ok (credit_ok), .take_valid (take_valid), .take_queue (take_queue),
        .credit_drop_valid (credit_drop_valid), .credit_drop_queue (credit_drop_queue),
        .link_up (link_up), .link_cold_restart (link_cold_restart), .link_epoch (4'd0), .exc_queue (exc_queue),
        .miss_timeout_cycles (miss_timeout), .core_stop (core_stop), .core_stop_done (core_stop_done),
        .ack_req_valid (ack_req_valid), .ack_req_ready (1'b1), .ack_req_port (ack_req_port),
        .ack_req_conn_id (ack_req_conn_id), .ack_req_duplicate (ack_req_duplicate), .ack_req_ack (ack_req_ack),
        .ack_req_window (ack_req_window), .ack_req_seq (ack_req_seq), .ack_req_remote_mac (ack_req_remote_mac),
        .ack_req_local_mac (ack_req_local_mac), .ack_req_remote_ip (ack_req_remote_ip),
        .ack_req_local_ip (ack_req_local_ip), .ack_req_remote_port (ack_req_remote_port),
        .ack_req_local_port (ack_req_local_port), .ack_req_ttl (ack_req_ttl), .ack_req_tos (ack_req_tos),
        .ack_req_ticket (ack_req_ticket),
        .drop_valid (drop_valid), .drop_reason (drop_reason), .drop_port (drop_port),
        .stat_miss_entries (stat_miss_entries), .stat_operation (stat_operation), .stat_hit (stat_hit),
        .stat_miss (stat_miss), .stat_fill_installed (stat_fill_installed), .stat_fill_stale (stat_fill_stale),
        .stat_writeback (stat_writeback), .stat_fetch (stat_fetch), .stat_timeout (stat_timeout),
        .stat_restore (stat_restore)
    );

    // ------------------------------------------------------------------
    // frame_mover with a port FIFO model
    wire [3:0]   rd_en;
    wire [39:0]  rd_addr;
    reg  [255:0] rd_data;
    wire [3:0]   release_valid;
    wire [39:0]  release_ptr;
    wire         up_hi_valid, up_hi_last, lo_valid, lo_last, note_valid;
    wire [63:0]  up_hi_data, lo_data;
    wire [9:0]   note_ticket;
    wire [2:0]   note_queue;

    frame_mover mover (
        .clk (clk), .rst (rst), .take_valid (take_valid), .cold_epoch (4'd0),
        .disp_valid (disp_valid), .disp_ready (disp_ready), .disp_action (disp_action), .disp_meta (disp_meta),
        .disp_queue (disp_queue), .disp_class (disp_class), .disp_whole (disp_whole), .disp_trim (disp_trim),
        .disp_len (disp_len), .disp_conn_id (disp_conn_id), .disp_conn_valid (disp_conn_valid),
        .disp_ticket (disp_ticket), .disp_kind (disp_kind), .disp_cells (disp_cells),
        .park_cell_valid (park_cell_valid), .park_cell_ready (park_cell_ready), .park_cell_index (park_cell_index),
        .pk_wr_en (pk_wr_en), .pk_wr_addr (pk_wr_addr), .pk_wr_data (pk_wr_data),
        .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (rd_data),
        .release_valid (release_valid), .release_ptr (release_ptr),
        .up_hi_valid (up_hi_valid), .up_hi_ready (1'b1), .up_hi_data (up_hi_data), .up_hi_last (up_hi_last),
        .rp_valid (rp_valid), .rp_ready (rp_ready), .rp_queue (rp_queue), .rp_kind (rp_kind), .rp_trim (rp_trim),
        .rp_len (rp_len), .rp_conn_id (rp_conn_id), .rp_ticket (rp_ticket), .rp_entry (rp_entry),
        .rp_last (rp_last), .rp_desc (rp_desc), .rp_cell_valid (rp_cell_valid), .rp_cell_ready (rp_cell_ready),
        .rp_cell_index (rp_cell_index),
        .pk_rd_en (pk_rd_en), .pk_rd_addr (pk_rd_addr), .pk_rd_data (pk_rd_data),
        .rp_free_valid (rp_free_valid), .rp_free_index (rp_free_index),
        .rp_sent_valid (rp_sent_valid), .rp_sent_entry (rp_sent_entry),
        .lo_valid (lo_valid), .lo_ready (lo_ready), .lo_data (lo_data), .lo_last (lo_last),
        .note_valid (note_valid), .note_ticket (note_ticket), .note_queue (note_queue)
    );

    reg [63:0] port_mem [0:4095];
    integer p;
    always @(posedge clk)
        for (p = 0; p < 4; p = p + 1)
            if (rd_en[p])
                rd_data[64*p +: 64] <= port_mem[{p[1:0], rd_addr[10*p +: 10]}];

    reg [9:0] port_write [0:3];
    reg [9:0] port_free  [0:3];
    always @(posedge clk)
        for (p = 0; p < 4; p = p + 1)
            if (release_valid[p])
                port_free[p] <= release_ptr[10*p +: 10];

    // ------------------------------------------------------------------
    // Payload bytes identify their connection and sequence number
    function [7:0] payload_byte;
        input [15:0] conn;
        input [31:0] seq;
        begin
            payload_byte = seq[7:0] ^ conn[7:0] ^ {seq[10:8], 5'd0};
        end
    endfunction

    // Context of a connection as the host holds it
    reg [63:0] host_mem [0:8*4096-1];

    task host_context;
        input [15:0] conn;
        input [31:0] rcv;
        input [31:0] snd;
        input [2:0]  queue;
        input [1:0]  port;
        begin
            host_mem[8*conn+0] = {11'd0, port, queue, 32'h0200_0000, conn};
            host_mem[8*conn+1] = {8'h10, 8'd64, 32'h0200_0001, 16'h0000};
            host_mem[8*conn+2] = {32'h0a00_0000 + conn, 32'h0a01_0001};
            host_mem[8*conn+3] = {16'd1000 + conn, 16'd80, conn, 16'd0};
            host_mem[8*conn+4] = {44'd0, 4'd0, 16'hffff};
            host_mem[8*conn+5] = {32'd0, rcv};
            host_mem[8*conn+6] = 64'd0;
            host_mem[8*conn+7] = {32'd0, snd};
        end
    endtask

    // ------------------------------------------------------------------
    // Injecting frame records and commands
    reg [287:0] meta;

    task send_record;
        input [1:0]   kind;
        input         hit;
        input [15:0]  conn;
        input [287:0] m;
        begin
            @(negedge clk);
            rsp_valid   = 1'b1;
            rsp_kind    = kind;
            rsp_hit     = hit;
            rsp_conn_id = conn;
            rsp_meta    = m;
            @(posedge clk);
            while (!rsp_ready) @(posedge clk);
            @(negedge clk);
            rsp_valid = 1'b0;
        end
    endtask

    task send_command;
        input [3:0]  op;
        input [3:0]  status;
        input [7:0]  tag;
        input [15:0] conn;
        begin
            @(negedge clk);
            rsp_valid      = 1'b1;
            rsp_kind       = 2'd2;
            rsp_hit        = 1'b0;
            rsp_conn_id    = conn;
            rsp_cmd_op     = op;
            rsp_cmd_status = status;
            rsp_cmd_tag    = tag;
            @(posedge clk);
            while (!rsp_ready) @(posedge clk);
            @(negedge clk);
            rsp_valid = 1'b0;
        end
    endtask

    // A TCP frame of a connection, written into its port FIFO
    task frame;
        input [1:0]  port;
        input        known;
        input [15:0] conn;
        input [31:0] seq;
        input [10:0] payload;
        input [7:0]  flags;
        integer k, words, base, length, address;
        reg [63:0] word;
        begin
            length = 54 + payload;
            if (length < 60) length = 60;
            words = (length + 7) / 8;
            while (((port_write[port] - port_free[port]) & 10'h3ff) > 10'd600) @(posedge clk);
            base = port_write[port];
            for (k = 0; k < words * 8; k = k + 1) begin
                word[8*(k%8) +: 8] = (k >= 54 && k < 54 + payload) ? payload_byte(conn, seq + k - 54) : 8'h55;
                if (k % 8 == 7) begin
                    address = base + k / 8;
                    port_mem[{port, address[9:0]}] = word;
                end
            end
            port_write[port] = (base + words) & 10'h3ff;
            meta = 288'd0;
            meta[63:0]    = {32'h0a00_0000 + conn, 32'h0a01_0001};
            meta[127:64]  = {16'd1000 + conn, 16'd80, seq};
            meta[191:128] = {32'd7, 16'd5000, flags, 8'd54};
            meta[255:192] = {16'd0, 4'd0, 4'd0, length[10:0], payload, 18'd0};
            meta[265:256] = base[9:0];
            meta[275:266] = port_write[port];
            meta[277:276] = port;
            send_record(2'd0, known, conn, meta);
        end
    endtask

    // A record that is not IPv4/TCP (verdict 1) or a port drop (verdict 2..9)
    task other_record;
        input [1:0] port;
        input [3:0] verdict;
        integer k, base, words, address;
        begin
            base  = port_write[port];
            words = (verdict == 4'd1) ? 8 : 0;
            for (k = 0; k < words; k = k + 1) begin
                address = base + k;
                port_mem[{port, address[9:0]}] = {8{8'hee}};
            end
            port_write[port] = (base + words) & 10'h3ff;
            meta = 288'd0;
            meta[255:192] = {16'd0, verdict, 4'd0, (verdict == 4'd1) ? 11'd64 : 11'd0, 11'd0, 18'd0};
            meta[265:256] = base[9:0];
            meta[275:266] = port_write[port];
            meta[277:276] = port;
            send_record(2'd1, 1'b0, 16'd0, meta);
        end
    endtask

    // ------------------------------------------------------------------
    // Host: fetches, fills and write-backs
    reg        host_hold;          // fetches are answered only when released
    reg [15:0] fetch_conn [0:255];
    reg [31:0] fetch_fid  [0:255];
    integer    fetch_head, fetch_tail, fetches, writebacks;
    reg [63:0] wb_header;
    reg [7:0]  wb_left;
    reg [2:0]  wb_word;
    reg        wb_in, wb_fetch_next;
    reg [7:0]  last_wb_mask;
    reg [15:0] last_wb_conn;
    reg        last_wb_fetch;
    reg [7:0]  first_wb_mask;
    reg [15:0] first_wb_conn;
    integer    wb_fetches;
    reg [5:0]  wb_ack_tag [0:255];
    integer    wb_ack_head, wb_ack_tail;
    reg        wb_auto_ack;
    reg [8191:0] fetch_out;
    integer    order_faults;

    function [2:0] lowest;
        input [7:0] m;
        integer k;
        begin
            lowest = 3'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (m[k]) lowest = k[2:0];
        end
    endfunction

    always @(posedge clk) begin
        if (msg_valid && msg_ready) begin
            if (!wb_in) begin
                if (msg_data[63:60] == 4'd3) begin
                    fetch_out[msg_data[44:32]] = 1'b1;
                    fetch_conn[fetch_tail[7:0]] = msg_data[47:32];
                    fetch_fid[fetch_tail[7:0]]  = msg_data[31:0];
                    fetch_tail = fetch_tail + 1;
                    fetches = fetches + 1;
                end else if (msg_data[63:60] == 4'd2) begin
                    if (fetch_out[msg_data[44:32]])
                        order_faults = order_faults + 1;
                    wb_header     = msg_data;
                    wb_left       = msg_data[31:24];
                    wb_fetch_next = msg_data[23];
                    last_wb_mask  = msg_data[31:24];
                    last_wb_conn  = msg_data[47:32];
                    last_wb_fetch = msg_data[23];
                    if (writebacks == 0) begin
                        first_wb_mask = msg_data[31:24];
                        first_wb_conn = msg_data[47:32];
                    end
                    if (msg_data[23]) wb_fetches = wb_fetches + 1;
                    writebacks    = writebacks + 1;
                    wb_in = 1'b1;
                end
            end else if (wb_left != 8'd0) begin
                wb_word = lowest(wb_left);
                if (wb_word == 3'd7) begin
                    // the host keeps the later snd_nxt
                    if (msg_data[31:0] - host_mem[8*wb_header[47:32]+7][31:0] < 32'h8000_0000)
                        host_mem[8*wb_header[47:32]+7] = msg_data;
                end else
                    host_mem[8*wb_header[47:32]+wb_word] = msg_data;
                wb_left[wb_word] = 1'b0;
            end else if (wb_fetch_next) begin
                fetch_out[msg_data[60:48]] = 1'b1;
                fetch_conn[fetch_tail[7:0]] = msg_data[63:48];
                fetch_fid[fetch_tail[7:0]]  = msg_data[31:0];
                fetch_tail = fetch_tail + 1;
                fetches = fetches + 1;
                wb_fetch_next = 1'b0;
            end
            if (msg_last && wb_in) begin
                wb_in = 1'b0;
                wb_ack_tag[wb_ack_tail[7:0]] = wb_header[21:16];
                wb_ack_tail = wb_ack_tail + 1;
            end
        end
    end

    // A WRITEBACK of a connection whose FETCH is already out, not yet
    // answered, means the host sends the line before the write-back
    // (marked and checked in the host model above)

    // fill buffers reserved by fetches and given back
    integer fill_reserved, fill_released;
    always @(posedge clk) begin
        if (fill_reserve) fill_reserved = fill_reserved + 1;
        if (fill_release) fill_released = fill_released + 1;
    end

    // link_rx's count of reserved fill buffers, which a cold restart clears
    integer fill_held = 0;
    integer fill_late_releases = 0;
    always @(posedge clk)
        if (rst || link_cold_restart)
            fill_held = 0;
        else if (fill_reserve && !fill_release)
            fill_held = fill_held + 1;
        else if (fill_release && !fill_reserve) begin
            if (fill_held == 0)
                fill_late_releases = fill_late_releases + 1;
            else
                fill_held = fill_held - 1;
        end

    // write-back acknowledgements
    always @(posedge clk) begin
        if (wb_done_valid && wb_done_ready) begin
            wb_done_valid <= 1'b0;
        end else if (!wb_done_valid && wb_auto_ack && wb_ack_head != wb_ack_tail) begin
            wb_done_valid     <= 1'b1;
            wb_done_tag       <= wb_ack_tag[wb_ack_head[7:0]];
            wb_done_discarded <= 1'b0;
            wb_ack_head       <= wb_ack_head + 1;
        end
    end

    // one fill, header then W0..W7
    task send_fill;
        input [15:0] conn;
        input [31:0] fid;
        integer k;
        begin
            @(negedge clk);
            fetch_out[conn[12:0]] = 1'b0;
            dn_fill_valid = 1'b1;
            dn_fill_data  = {4'd1, 12'd0, conn, fid};
            dn_fill_last  = 1'b0;
            @(posedge clk);
            while (!dn_fill_ready) @(posedge clk);
            for (k = 0; k < 8; k = k + 1) begin
                @(negedge clk);
                dn_fill_data = host_mem[8*conn+k];
                dn_fill_last = (k == 7);
                @(posedge clk);
                while (!dn_fill_ready) @(posedge clk);
            end
            @(negedge clk);
            dn_fill_valid = 1'b0;
        end
    endtask

    // answer every fetch in order, unless held
    always @(posedge clk) begin
        if (!host_hold && fetch_head != fetch_tail && !dn_fill_valid && !rst) begin
            fetch_head = fetch_head + 1;
            send_fill(fetch_conn[(fetch_head-1) & 255], fetch_fid[(fetch_head-1) & 255]);
        end
    end

    // ------------------------------------------------------------------
    // Deliveries: class H from the port FIFO, class L from parking, stitched by segment
    integer    delivered, delivered_bytes, bad_payload;
    reg [15:0] dlv_conn  [0:1023];
    reg [31:0] dlv_seq   [0:1023];
    reg [10:0] dlv_len   [0:1023];
    reg [2:0]  dlv_kind  [0:1023];
    reg [2:0]  dlv_queue [0:1023];
    reg [9:0]  dlv_tick  [0:1023];

    reg [63:0] hi_header, lo_header;
    integer    hi_beat, lo_beat, hi_byte, lo_byte;
    reg [31:0] hi_seq, lo_seq;
    reg        lo_first_seen;

    task note_delivery;
        input [63:0] header;
        input [31:0] seq;
        input [10:0] length;
        begin
            dlv_conn[delivered]  = header[31:16];
            dlv_seq[delivered]   = seq;
            dlv_len[delivered]   = length;
            dlv_kind[delivered]  = header[5:3];
            dlv_queue[delivered] = header[47:45];
            dlv_tick[delivered]  = header[15:6];
            delivered = delivered + 1;
        end
    endtask

    integer k2;
    always @(posedge clk) begin
        if (up_hi_valid) begin
            if (hi_beat == 0) begin
                hi_header = up_hi_data;
                hi_byte   = 0;
            end else if (hi_beat == 1)
                hi_seq = up_hi_data[63:32];
            else if (hi_beat >= 3 && !hi_header[0])
                for (k2 = 0; k2 < 8; k2 = k2 + 1)
                    if (hi_byte + k2 < hi_header[42:32] &&
                        up_hi_data[8*k2 +: 8] !== payload_byte(hi_header[31:16], hi_seq + hi_byte + k2))
                        bad_payload = bad_payload + 1;
            if (hi_beat >= 3) hi_byte = hi_byte + 8;
            hi_beat = up_hi_last ? 0 : hi_beat + 1;
            if (up_hi_last)
                note_delivery(hi_header, hi_seq, hi_header[42:32]);
        end
        if (lo_valid && lo_ready) begin
            if (lo_beat == 0) begin
                if (lo_data[44]) begin
                    lo_header = lo_data;
                    lo_byte   = 0;
                    lo_header[42:32] = 11'd0;
                end
                lo_header[43] = lo_data[43];
                lo_header[42:32] = lo_header[42:32] + lo_data[42:32];
                lo_first_seen = lo_data[44];
            end else if (lo_beat == 1 && lo_first_seen)
                lo_seq = lo_data[63:32];
            else if (!(lo_first_seen && lo_beat <= 2)) begin
                for (k2 = 0; k2 < 8; k2 = k2 + 1)
                    if (lo_data[8*k2 +: 8] !== payload_byte(lo_header[31:16], lo_seq + lo_byte + k2) &&
                        lo_byte + k2 < 2048 && !(lo_last && lo_header[43]) && !lo_header[0])
                        bad_payload = bad_payload + 1;
                lo_byte = lo_byte + 8;
            end
            lo_beat = lo_last ? 0 : lo_beat + 1;
            if (lo_last && lo_header[43])
                note_delivery(lo_header, lo_seq, lo_header[42:32]);
        end
    end

    // delivery reports: every delivery is acknowledged after a short wait, unless held
    reg        report_hold;
    reg [9:0]  report_queue [0:1023];
    integer    report_head, report_tail;
    always @(posedge clk) begin
        if (note_valid) begin
            report_queue[report_tail & 1023] = note_ticket;
            report_tail = report_tail + 1;
        end
        if (dlv_done_valid && dlv_done_ready)
            dlv_done_valid <= 1'b0;
        else if (!dlv_done_valid && !report_hold && report_head != report_tail) begin
            dlv_done_valid     <= 1'b1;
            dlv_done_ticket    <= report_queue[report_head & 1023];
            dlv_done_discarded <= 1'b0;
            report_head         = report_head + 1;
        end
    end

    // ------------------------------------------------------------------
    // Observed outputs
    integer drops [0:31];
    integer ack_field_faults;
    integer acks, dup_acks, dones, takes, stale_fills, installs, timeouts;
    reg [31:0] last_ack_seq, last_ack_number;
    reg [15:0] last_ack_conn;
    reg [9:0]  last_ack_ticket;
    reg        last_ack_duplicate;
    reg [3:0]  last_done_op, last_done_status;
    reg [7:0]  last_done_tag;
    integer    done_cycle;
    integer    stop_done_cycle;
    integer    last_issue = -100;
    integer    min_issue_gap = 1000;
    integer    r;
    integer    fe_busy;
    reg        fe_count = 1'b0;
    always @(posedge clk)
        if (fe_count && dut.fe_state != 3'd0)
            fe_busy = fe_busy + 1;

    // a fill's end and the next header's decision in one window, and a
    // header decided on an entry within four clocks of its timeout
    integer fill_overlaps = 0;
    integer fill_near_timeout = 0;
    integer timeout_cycle = -100;
    reg [5:0] timeout_entry;
    always @(posedge clk) begin
        if (dut.fills.fill_done && dut.fills.head_done)
            fill_overlaps = fill_overlaps + 1;
        if (dut.fills.head_done && cycle - timeout_cycle <= 4 && dut.fills.match_entry == timeout_entry)
            fill_near_timeout = fill_near_timeout + 1;
        if (dut.misses.timeout_take) begin
            timeout_cycle = cycle;
            timeout_entry = dut.misses.pick_timeout[5:0];
        end
    end

    always @(posedge clk) begin
        if (drop_valid) drops[drop_reason] = drops[drop_reason] + 1;
        if (ack_req_valid) begin
            if (ack_req_remote_ip != 32'h0a00_0000 + ack_req_conn_id || ack_req_remote_port != 16'd1000 + ack_req_conn_id ||
                ack_req_remote_mac != {32'h0200_0000, ack_req_conn_id})
                ack_field_faults = ack_field_faults + 1;
            acks = acks + 1;
            if (ack_req_duplicate) dup_acks = dup_acks + 1;
            last_ack_seq    = ack_req_seq;
            last_ack_number = ack_req_ack;
            last_ack_conn   = ack_req_conn_id;
            last_ack_ticket    = ack_req_ticket;
            last_ack_duplicate = ack_req_duplicate;
        end
        if (cmd_done_valid) begin
            dones = dones + 1;
            last_done_op     = cmd_done_op;
            last_done_status = cmd_done_status;
            last_done_tag    = cmd_done_tag;
            done_cycle       = cycle;
        end
        if (take_valid) takes = takes + 1;
        if (stat_operation) begin
            if (cycle - last_issue < min_issue_gap) min_issue_gap = cycle - last_issue;
            last_issue = cycle;
        end
        if (stat_fill_stale) stale_fills = stale_fills + 1;
        if (stat_fill_installed) installs = installs + 1;
        if (stat_timeout) timeouts = timeouts + 1;
        if (core_stop_done && stop_done_cycle < 0) stop_done_cycle = cycle;
    end

    // ------------------------------------------------------------------
    // Common tasks
    task restart;
        begin
            @(negedge clk);
            rst = 1'b1;
            host_hold = 1'b0;
            report_hold = 1'b0;
            wb_auto_ack = 1'b1;
            link_up = 1'b1;
            lo_ready = 1'b1;
            credit_ok = 8'hff;
            miss_timeout = 24'd3600;
            core_stop = 1'b0;
            fetch_head = 0; fetch_tail = 0; fetches = 0; writebacks = 0; wb_fetches = 0;
            wb_in = 1'b0; wb_ack_head = 0; wb_ack_tail = 0;
            delivered = 0; delivered_bytes = 0; bad_payload = 0;
            hi_beat = 0; lo_beat = 0;
            report_head = 0; report_tail = 0;
            acks = 0; dup_acks = 0; dones = 0; takes = 0; stale_fills = 0; installs = 0; timeouts = 0;
            stop_done_cycle = -1;
            fetch_out = 8192'd0; order_faults = 0; fill_reserved = 0; fill_released = 0; ack_field_faults = 0;
            for (r = 0; r < 32; r = r + 1) drops[r] = 0;
            for (r = 0; r < 4; r = r + 1) begin
                port_write[r] = 10'd0;
                port_free[r]  = 10'd0;
            end
            for (r = 0; r < 4096; r = r + 1)
                host_context(r[15:0], 32'd1000, 32'd5000, 3'd2, 2'd1);
            repeat (4) @(posedge clk);
            @(negedge clk);
            rst = 1'b0;
            repeat (1100) @(posedge clk);
        end
    endtask

    task idle;
        input integer n;
        begin
            repeat (n) @(posedge clk);
        end
    endtask

    // count deliveries of one connection, and check they are in sequence
    integer in_order;
    task order_of;
        input [15:0] conn;
        output integer count;
        integer k;
        reg [31:0] expect;
        reg started;
        begin
            count = 0;
            in_order = 1;
            started = 1'b0;
            for (k = 0; k < delivered; k = k + 1)
                if (dlv_conn[k] == conn && dlv_kind[k] != 3'd4) begin
                    if (started && dlv_seq[k] != expect) in_order = 0;
                    expect = dlv_seq[k] + dlv_len[k];
                    started = 1'b1;
                    count = count + 1;
                end
        end
    endtask

    // a miss installs first: warm a connection into the cache
    task warm;
        input [15:0] conn;
        input [31:0] seq;
        begin
            frame(2'd0, 1'b1, conn, seq, 11'd10, 8'h10);
            idle(300);
        end
    endtask

    integer n, m, t, before;
    reg [31:0] s0;

    // ------------------------------------------------------------------
    // Review cases of the rebuilt cache, run alone with +review. A check
    // whose name starts with a fault id (C1, C2, ...) covers that fault, and
    // the faults not yet mended are listed in tests/ctx/known_misses.txt.
    integer review_ticket, review_before, offset, count;
    reg [31:0] old_fid;

    // Connection 30 ends up evicted with rcv_nxt 1110 in host memory, while
    // the delivery of 1010..1109 is still unreported (ticket in review_ticket)
    task uncached_unreported;
        begin
            warm(16'd30, 32'd1000);
            report_hold = 1'b1;
            frame(2'd0, 1'b1, 16'd30, 32'd1010, 11'd100, 8'h10);
            idle(100);
            review_ticket = dlv_tick[delivered-1];
            report_head = report_tail;
            report_hold = 1'b0;
            for (n = 1; n < 5; n = n + 1)
                warm(16'd30 + 512 * n, 32'd1000);
        end
    endtask

    task report_discard;
        input [9:0]  ticket;
        input [15:0] conn;
        input [31:0] seq;
        begin
            @(negedge clk);
            dlv_done_valid = 1'b1; dlv_done_ticket = ticket; dlv_done_discarded = 1'b1;
            dlv_done_conn_id = conn; dlv_done_seq = seq;
            @(posedge clk); while (!dlv_done_ready) @(posedge clk);
            @(negedge clk); dlv_done_valid = 1'b0;
        end
    endtask

    task flush_command;
        input [7:0] tag;
        begin
            @(negedge clk);
            ctx_cmd_valid = 1'b1; ctx_cmd_data = {4'd2, 12'd0, 4'd3, 4'd0, tag, 32'd0}; ctx_cmd_last = 1'b1;
            @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
            @(negedge clk); ctx_cmd_valid = 1'b0;
        end
    endtask

    task raise;
        input [15:0] conn;
        input [31:0] value;
        begin
            @(negedge clk);
            raise_valid = 1'b1; raise_conn_id = conn; raise_snd_nxt = value;
            @(posedge clk); while (!raise_ready) @(posedge clk);
            @(negedge clk); raise_valid = 1'b0;
        end
    endtask

    // the last delivery is connection 30's retransmission from 1010, and nothing was dropped as old
    task check_retransmission;
        input [8*96-1:0] name;
        begin
            frame(2'd1, 1'b1, 16'd30, 32'd1010, 11'd100, 8'h10);
            idle(600);
            check(delivered > 0 && dlv_conn[delivered-1] == 16'd30 && dlv_seq[delivered-1] == 32'd1010 &&
                  dlv_kind[delivered-1] != 3'd4 && drops[18] == 0, name);
        end
    endtask

    // bounded waits for a command answer and for the end of a core reset
    task wait_done;
        input integer count_wanted;
        begin
            t = cycle;
            while (dones < count_wanted && cycle - t < 12000) @(posedge clk);
            idle(200);
        end
    endtask

    task wait_stop;
        begin
            t = cycle;
            while (!core_stop_done && cycle - t < 12000) @(posedge clk);
            idle(200);
        end
    endtask

    // a context update of one word
    task update_one;
        input [7:0]  tag;
        input [15:0] conn;
        input [2:0]  index;
        input [63:0] value;
        begin
            @(negedge clk);
            ctx_cmd_valid = 1'b1; ctx_cmd_data = {4'd2, 12'd0, 4'd4, 4'd0, tag, conn, 16'd0}; ctx_cmd_last = 1'b0;
            @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
            @(negedge clk); ctx_cmd_data = 64'd1 << index;
            @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
            @(negedge clk); ctx_cmd_data = value; ctx_cmd_last = 1'b1;
            @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
            @(negedge clk); ctx_cmd_valid = 1'b0;
        end
    endtask

    // the fill buffers reserved by fetches are all given back
    task check_fill_buffers;
        input [8*96-1:0] name;
        begin
            if (fill_reserved != fill_released)
                $display("  %0d fill buffers reserved, %0d given back", fill_reserved, fill_released);
            check(fill_reserved == fill_released, name);
        end
    endtask

    // Cases of the cache without a line copy register, with dirty bits in
    // their own RAM, write-back words captured from the line RAM, the window
    // scaled at the write and the registered control paths
    integer faults_seen, seed, section;
    reg [31:0] mixed_seq [0:7];
    reg [31:0] mixed_snd [0:7];
    task review_changes;
        begin
            if (section == 0 || section == 1) begin
                // hits on eight connections at the full issue rate: the commit stage
                // takes each ACK's addresses from the line RAM's held output
                $display("review ACK fields at the full issue rate at cycle %0d", cycle);
                restart;
                for (n = 0; n < 8; n = n + 1)
                    warm(16'd40 + 512 * (n % 4) + n / 4, 32'd1000);
                min_issue_gap = 1000;
                last_issue = -100;
                for (m = 0; m < 4; m = m + 1)
                    for (n = 0; n < 8; n = n + 1)
                        frame(n[1:0], 1'b1, 16'd40 + 512 * (n % 4) + n / 4, 32'd1010 + 10 * m, 11'd10, 8'h10);
                idle(400);
                t = 0;
                for (n = 8; n < delivered; n = n + 1)
                    if (dlv_kind[n] != 3'd0 || dlv_queue[n] != 3'd2)
                        t = t + 1;
                check(delivered == 40 && t == 0 && acks == 40 && ack_field_faults == 0 && min_issue_gap == 4,
                      "review: ACK fields and queues from the held line output at one issue every 4 clocks");
            end

            if (section == 0 || section == 2) begin
                // window: an update of word 4 alone, then frames of the connection
                $display("review window after an update of word 4 at cycle %0d", cycle);
                restart;
                warm(16'd80, 32'd1000);
                update_one(8'd50, 16'd80, 3'd4, {44'd0, 4'd0, 16'd100});
                wait_done(1);
                frame(2'd0, 1'b1, 16'd80, 32'd1010, 11'd200, 8'h10);
                idle(100);
                check(drops[16] == 1 && delivered == 1, "review: window 100 from an update of word 4 drops 200 bytes");
                update_one(8'd51, 16'd80, 3'd4, {44'd0, 4'd2, 16'd100});
                frame(2'd0, 1'b1, 16'd80, 32'd1010, 11'd200, 8'h10);
                idle(100);
                check(drops[16] == 1 && delivered == 2 && dlv_seq[1] == 32'd1010,
                      "review: window 100 scaled by 2 takes 200 bytes, update and frame back to back");
                update_one(8'd52, 16'd80, 3'd4, {44'd0, 4'd15, 16'd1});
                frame(2'd0, 1'b1, 16'd80, 32'd1210, 11'd1460, 8'h10);
                idle(600);
                if (!(delivered == 3 && dlv_seq[2] == 32'd1210 && drops[16] == 1)) begin
                    $display("  %0d delivered, last seq %0d, drops:", delivered, dlv_seq[delivered-1]);
                    for (n = 0; n < 32; n = n + 1) if (drops[n] != 0) $display("    reason %0d: %0d", n, drops[n]);
                end
                check(delivered == 3 && dlv_seq[2] == 32'd1210 && drops[16] == 1,
                      "review: window 1 with a scale of 15 is capped at 14 and takes 1460 bytes");
                update_one(8'd53, 16'd80, 3'd4, {44'd0, 4'd0, 16'd10});
                frame(2'd0, 1'b1, 16'd80, 32'd2670, 11'd11, 8'h10);
                idle(100);
                check(drops[16] == 2 && delivered == 3, "review: window 10 after a window of 16384 drops 11 bytes");
                flush_command(8'd54);
                wait_done(5);
                check(dones == 5 && host_mem[8*80+4] == {44'd0, 4'd0, 16'd10} && host_mem[8*80+5][31:0] == 32'd2670,
                      "review: flush writes back the updated word 4 and the frame's rcv_nxt");
                check_fill_buffers("review: fill buffers given back after the window case");
            end

            if (section == 0 || section == 3) begin
                // a dirty victim evicted, then a frame of the victim at each clock around the install
                $display("review victim fetched around its write-back at cycle %0d", cycle);
                faults_seen = 0;
                for (offset = 0; offset < 32; offset = offset + 3) begin
                    restart;
                    for (n = 0; n < 4; n = n + 1)
                        warm(16'd7 + 512 * n, 32'd1000);
                    host_hold = 1'b1;
                    frame(2'd0, 1'b1, 16'd7 + 512 * 4, 32'd1000, 11'd10, 8'h10);
                    idle(50);
                    host_hold = 1'b0;
                    idle(offset);
                    frame(2'd1, 1'b1, 16'd7, 32'd1010, 11'd10, 8'h10);
                    idle(800);
                    order_of(16'd7, count);
                    if (!(order_faults == 0 && count == 2 && in_order == 1 && drops[17] == 0)) begin
                        $display("  offset %0d: %0d order faults, %0d deliveries of the victim, %0d gap drops",
                                 offset, order_faults, count, drops[17]);
                        faults_seen = faults_seen + 1;
                    end
                    if (fill_reserved != fill_released) faults_seen = faults_seen + 1;
                end
                check(faults_seen == 0, "review: a victim's fetch goes behind its write-back at every offset");
            end

            if (section == 0 || section == 4) begin
                // raise and frame on one line four clocks apart, then a flush
                $display("review raise and frame four clocks apart at cycle %0d", cycle);
                faults_seen = 0;
                for (offset = 0; offset < 8; offset = offset + 1) begin
                    restart;
                    warm(16'd81, 32'd1000);
                    idle(20);
                    fork
                        raise(16'd81, 32'd6000 + offset);
                        begin
                            idle(offset);
                            frame(2'd0, 1'b1, 16'd81, 32'd1010, 11'd10, 8'h10);
                        end
                    join
                    idle(100);
                    flush_command(8'd55);
                    wait_done(1);
                    if (!(dones == 1 && host_mem[8*81+5][31:0] == 32'd1020 && host_mem[8*81+7][31:0] == 32'd6000 + offset &&
                          last_ack_number == 32'd1020 && min_issue_gap == 4)) begin
                        $display("  offset %0d: host rcv_nxt %0d snd_nxt %0d, ACK %0d seq %0d", offset,
                                 host_mem[8*81+5][31:0], host_mem[8*81+7][31:0], last_ack_number, last_ack_seq);
                        faults_seen = faults_seen + 1;
                    end
                end
                check(faults_seen == 0, "review: raise and frame on one line both written back by a flush");
            end

            if (section == 0 || section == 5) begin
                // update of word 5, then a frame that needs it, then a flush
                $display("review update then frame then flush at cycle %0d", cycle);
                faults_seen = 0;
                for (offset = 0; offset < 8; offset = offset + 2) begin
                    restart;
                    warm(16'd82, 32'd1000);
                    update_one(8'd56, 16'd82, 3'd5, {32'd0, 32'd5555});
                    idle(offset);
                    frame(2'd0, 1'b1, 16'd82, 32'd5555, 11'd10, 8'h10);
                    flush_command(8'd57);
                    wait_done(2);
                    order_of(16'd82, count);
                    if (!(dones == 2 && count == 2 && host_mem[8*82+5][31:0] == 32'd5565)) begin
                        $display("  offset %0d: %0d deliveries, host rcv_nxt %0d", offset, count, host_mem[8*82+5][31:0]);
                        faults_seen = faults_seen + 1;
                    end
                end
                check(faults_seen == 0, "review: update, frame and flush on one line in order");
            end

            if (section == 0 || section == 6) begin
                // restore of a cached line, then the retransmission at once, then a flush
                $display("review restore then retransmission at cycle %0d", cycle);
                restart;
                warm(16'd83, 32'd1000);
                report_hold = 1'b1;
                frame(2'd0, 1'b1, 16'd83, 32'd1010, 11'd100, 8'h10);
                idle(100);
                review_ticket = dlv_tick[delivered-1];
                report_head = report_tail;
                report_hold = 1'b0;
                fork
                    report_discard(review_ticket, 16'd83, 32'd1010);
                    frame(2'd1, 1'b1, 16'd83, 32'd1010, 11'd100, 8'h10);
                join
                idle(300);
                flush_command(8'd58);
                wait_done(1);
                check(delivered == 3 && dlv_seq[2] == 32'd1010 && drops[18] == 0 && host_mem[8*83+5][31:0] == 32'd1110,
                      "review: restore, retransmission and flush on one line");
            end

            if (section == 0 || section == 7) begin
                // the last beat of a fill while the front end waits for a command slot,
                // then a remove of the filled connection
                $display("review fill ends while the front end waits at cycle %0d", cycle);
                faults_seen = 0;
                for (offset = 0; offset < 24; offset = offset + 3) begin
                    restart;
                    for (n = 0; n < 4; n = n + 1)
                        warm(16'd84 + n, 32'd1000);
                    wb_auto_ack = 1'b0;
                    for (n = 0; n < 4; n = n + 1)
                        send_command(4'd2, 4'd0, 8'd60 + n, 16'd84 + n);
                    idle(200);
                    host_hold = 1'b1;
                    frame(2'd0, 1'b1, 16'd9, 32'd1000, 11'd50, 8'h10);
                    idle(100);
                    fork
                        begin
                            host_hold = 1'b0;
                            idle(2);
                            host_hold = 1'b1;
                        end
                        begin
                            idle(offset);
                            send_command(4'd2, 4'd0, 8'd70, 16'd9);
                        end
                    join
                    idle(300);
                    wb_auto_ack = 1'b1;
                    idle(600);
                    if (!(dones == 5 && installs == 4 && stat_miss_entries == 7'd0 && drops[15] == 1 &&
                          fill_reserved == fill_released)) begin
                        $display("  offset %0d: %0d answers, %0d installs, %0d entries, %0d removed drops, fills %0d/%0d",
                                 offset, dones, installs, stat_miss_entries, drops[15], fill_reserved, fill_released);
                        faults_seen = faults_seen + 1;
                    end
                    send_command(4'd1, 4'd0, 8'd71, 16'd9);
                    host_context(16'd9, 32'd2000, 32'd5000, 3'd2, 2'd1);
                    host_hold = 1'b0;
                    frame(2'd1, 1'b1, 16'd9, 32'd2000, 11'd50, 8'h10);
                    idle(600);
                    order_of(16'd9, count);
                    if (!(count == 1 && dlv_seq[delivered-1] == 32'd2000)) begin
                        $display("  offset %0d: re-inserted connection delivered %0d frames", offset, count);
                        faults_seen = faults_seen + 1;
                    end
                end
                check(faults_seen == 0, "review: a fill held as pending and then removed is never installed");
            end

            if (section == 0 || section == 8) begin
                // two fills close together and a remove of the first around its fill
                $display("review fill picker with a cancel at cycle %0d", cycle);
                faults_seen = 0;
                for (offset = 0; offset < 40; offset = offset + 3) begin
                    restart;
                    host_hold = 1'b1;
                    frame(2'd0, 1'b1, 16'd85, 32'd1000, 11'd10, 8'h10);
                    frame(2'd1, 1'b1, 16'd86, 32'd1000, 11'd10, 8'h10);
                    idle(100);
                    host_hold = 1'b0;
                    idle(offset);
                    send_command(4'd2, 4'd0, 8'd72, 16'd85);
                    idle(600);
                    order_of(16'd86, count);
                    order_of(16'd85, m);
                    if (!(count == 1 && m + drops[15] == 1 && stat_miss_entries == 7'd0 && dones == 1 &&
                          fill_reserved == fill_released)) begin
                        $display("  offset %0d: %0d and %0d delivered, %0d removed drops, %0d entries, fills %0d/%0d",
                                 offset, m, count, drops[15], stat_miss_entries, fill_reserved, fill_released);
                        faults_seen = faults_seen + 1;
                    end
                end
                check(faults_seen == 0, "review: a remove around a fill leaves the other fill installed");
            end

            if (section == 0 || section == 9) begin
                // core reset by register around the last beat of a fill
                $display("review core reset around a fill at cycle %0d", cycle);
                faults_seen = 0;
                for (offset = 0; offset < 24; offset = offset + 3) begin
                    restart;
                    warm(16'd87, 32'd1000);
                    host_hold = 1'b1;
                    frame(2'd0, 1'b1, 16'd88, 32'd1000, 11'd10, 8'h10);
                    idle(100);
                    fork
                        begin
                            host_hold = 1'b0;
                            idle(2);
                            host_hold = 1'b1;
                        end
                        begin
                            idle(offset);
                            core_stop = 1'b1;
                        end
                    join
                    wait_stop;
                    order_of(16'd88, count);
                    if (!(core_stop_done && count + drops[11] == 1 && host_mem[8*87+5][31:0] == 32'd1010 &&
                          fill_reserved == fill_released)) begin
                        $display("  offset %0d: done %b, %0d delivered, %0d core drops, host rcv_nxt %0d, fills %0d/%0d",
                                 offset, core_stop_done, count, drops[11], host_mem[8*87+5][31:0],
                                 fill_reserved, fill_released);
                        faults_seen = faults_seen + 1;
                    end
                end
                check(faults_seen == 0, "review: core reset around a fill's last beat");
            end

            if (section == 0 || section == 10) begin
                // eight connections of one set in random order, with raises and
                // flushes among them, checked against host memory at the end
                $display("review mixed traffic on one set at cycle %0d", cycle);
                faults_seen = 0;
                for (m = 0; m < 2; m = m + 1) begin
                    restart;
                    seed = 11 + m;
                    for (n = 0; n < 8; n = n + 1) begin
                        mixed_seq[n] = 32'd1000;
                        mixed_snd[n] = 32'd5000;
                    end
                    for (n = 0; n < 160; n = n + 1) begin
                        r = $unsigned($random(seed)) % 8;
                        frame(n[1:0], 1'b1, 16'd3 + 512 * r, mixed_seq[r], 11'd10, 8'h10);
                        mixed_seq[r] = mixed_seq[r] + 10;
                        case ($unsigned($random(seed)) % 8)
                        0: begin
                            r = $unsigned($random(seed)) % 8;
                            mixed_snd[r] = mixed_snd[r] + 100;
                            raise(16'd3 + 512 * r, mixed_snd[r]);
                        end
                        1: flush_command(8'd90);
                        2: idle($unsigned($random(seed)) % 40);
                        default: ;
                        endcase
                    end
                    idle(3000);
                    flush_command(8'd91);
                    idle(3000);
                    t = 0;
                    for (n = 0; n < 8; n = n + 1) begin
                        order_of(16'd3 + 512 * n, count);
                        if (host_mem[8*(3+512*n)+5][31:0] != mixed_seq[n] || in_order != 1 ||
                            count != (mixed_seq[n] - 1000) / 10 || host_mem[8*(3+512*n)+7][31:0] > mixed_snd[n]) begin
                            $display("  run %0d connection %0d: host rcv_nxt %0d of %0d, %0d deliveries, in order %0d",
                                     m, 3 + 512 * n, host_mem[8*(3+512*n)+5][31:0], mixed_seq[n], count, in_order);
                            t = t + 1;
                        end
                    end
                    if (t != 0 || order_faults != 0 || drops[17] != 0 || drops[18] != 0 || stat_miss_entries != 7'd0 ||
                        fill_reserved != fill_released) begin
                        $display("  run %0d: %0d order faults, %0d gap and %0d duplicate drops, fills %0d/%0d",
                                 m, order_faults, drops[17], drops[18], fill_reserved, fill_released);
                        faults_seen = faults_seen + 1;
                    end
                end
                check(faults_seen == 0, "review: mixed traffic on one set ends with host memory right");
            end

            if (section == 0 || section == 11) begin
                // cold restart around the capture of a victim's dirty words
                $display("review cold restart around a capture at cycle %0d", cycle);
                faults_seen = 0;
                for (offset = 0; offset < 30; offset = offset + 3) begin
                    restart;
                    for (n = 0; n < 4; n = n + 1)
                        warm(16'd10 + 512 * n, 32'd1000);
                    host_hold = 1'b1;
                    frame(2'd0, 1'b1, 16'd10 + 512 * 4, 32'd1000, 11'd10, 8'h10);
                    idle(50);
                    host_hold = 1'b0;
                    idle(offset);
                    link_up = 1'b0;
                    @(negedge clk); link_cold_restart = 1'b1;
                    @(negedge clk); link_cold_restart = 1'b0;
                    idle(200);
                    fetch_head = fetch_tail;
                    link_up = 1'b1;
                    idle(12000);
                    t = 0;
                    order_of(16'd10 + 512 * 4, count);
                    for (n = 0; n < 5; n = n + 1)
                        if (host_mem[8*(10+512*n)+5][31:0] != 32'd1010 && !(n == 4 && count == 0)) begin
                            t = t + 1;
                            $display("  line of %0d: host rcv_nxt %0d", 10 + 512 * n, host_mem[8*(10+512*n)+5][31:0]);
                        end
                    if (t != 0) begin
                        $display("  offset %0d: %0d lines not written back, %0d installs, %0d write-backs",
                                 offset, t, installs, writebacks);
                        faults_seen = faults_seen + 1;
                    end
                end
                check(faults_seen == 0, "review: cold restart around a capture loses no dirty line");
            end
        end
    endtask

    // Cases of the fill receiver that maps the next header while the last
    // fill's end waits for its window, and of the registered fetching flag
    integer every, fid_a, fid_b;
    task count_all;
        input  [15:0] conn;
        output integer total;
        integer k;
        begin
            total = 0;
            for (k = 0; k < delivered; k = k + 1)
                if (dlv_conn[k] == conn)
                    total = total + 1;
        end
    endtask

    task review_fill_overlap;
        begin
            if (section == 0 || section == 12) begin
                // three fills back to back while hits keep the front end busy
                $display("review fills back to back against hits at cycle %0d", cycle);
                faults_seen = 0;
                fill_overlaps = 0;
                for (offset = 0; offset < 16; offset = offset + 2) begin
                    restart;
                    warm(16'd90, 32'd1000);
                    host_hold = 1'b1;
                    for (n = 0; n < 3; n = n + 1)
                        frame(n[1:0], 1'b1, 16'd91 + n, 32'd1000, 11'd10, 8'h10);
                    idle(100);
                    fork
                        host_hold = 1'b0;
                        begin
                            idle(offset);
                            for (n = 0; n < 12; n = n + 1)
                                frame(n[1:0], 1'b1, 16'd90, 32'd1010 + 10 * n, 11'd10, 8'h10);
                        end
                    join
                    idle(800);
                    t = 0;
                    for (n = 0; n < 3; n = n + 1) begin
                        order_of(16'd91 + n, count);
                        if (count != 1) t = t + 1;
                    end
                    order_of(16'd90, count);
                    if (!(t == 0 && count == 13 && in_order == 1 && installs == 4 && stale_fills == 0 &&
                          stat_miss_entries == 7'd0 && fill_reserved == fill_released)) begin
                        $display("  offset %0d: %0d misses lost, %0d hits, %0d installs, %0d stale, %0d entries, fills %0d/%0d",
                                 offset, t, count, installs, stale_fills, stat_miss_entries, fill_reserved, fill_released);
                        faults_seen = faults_seen + 1;
                    end
                end
                $display("  %0d fill ends shared a window with the next header", fill_overlaps);
                check(faults_seen == 0 && fill_overlaps > 0, "review: fills back to back against hits each install once");
            end

            if (section == 0 || section == 13) begin
                // A's fill, a second copy of it right behind, then B's fill, with
                // hits in between, so A's end and the copy's header can share a window
                $display("review repeated fill behind its own end at cycle %0d", cycle);
                faults_seen = 0;
                fill_overlaps = 0;
                for (offset = 0; offset < 12; offset = offset + 1) begin
                    restart;
                    warm(16'd90, 32'd1000);
                    host_hold = 1'b1;
                    frame(2'd0, 1'b1, 16'd94, 32'd1000, 11'd10, 8'h10);
                    frame(2'd1, 1'b1, 16'd95, 32'd1000, 11'd10, 8'h10);
                    idle(100);
                    fid_a = fetch_fid[(fetch_tail - 2) & 255];
                    fid_b = fetch_fid[(fetch_tail - 1) & 255];
                    fork
                        begin
                            send_fill(16'd94, fid_a);
                            send_fill(16'd94, fid_a);
                            send_fill(16'd95, fid_b);
                        end
                        begin
                            idle(offset);
                            for (n = 0; n < 6; n = n + 1)
                                frame(n[1:0], 1'b1, 16'd90, 32'd1010 + 10 * n, 11'd10, 8'h10);
                        end
                    join
                    fetch_head = fetch_tail;
                    idle(800);
                    order_of(16'd94, count);
                    order_of(16'd95, m);
                    order_of(16'd90, every);
                    if (!(count == 1 && m == 1 && every == 7 && installs == 3 && stale_fills == 1 &&
                          stat_miss_entries == 7'd0 && fill_reserved == fill_released)) begin
                        $display("  offset %0d: %0d, %0d and %0d delivered, %0d installs, %0d stale, %0d entries, fills %0d/%0d",
                                 offset, count, m, every, installs, stale_fills, stat_miss_entries,
                                 fill_reserved, fill_released);
                        faults_seen = faults_seen + 1;
                    end
                end
                $display("  %0d fill ends shared a window with the next header", fill_overlaps);
                check(faults_seen == 0 && fill_overlaps > 0,
                      "review: a fill repeated behind its own end is stale, the next one installs");
            end

            if (section == 0 || section == 14) begin
                // B's fill header decided around B's miss timeout, behind A's fill
                $display("review fill header against a timeout at cycle %0d", cycle);
                faults_seen = 0;
                fill_near_timeout = 0;
                for (offset = 0; offset < 32; offset = offset + 2) begin
                    restart;
                    miss_timeout = 24'd400;
                    host_hold = 1'b1;
                    frame(2'd0, 1'b1, 16'd96, 32'd1000, 11'd10, 8'h10);
                    idle(2);
                    frame(2'd1, 1'b1, 16'd97, 32'd1000, 11'd10, 8'h10);
                    idle(420 + offset);
                    host_hold = 1'b0;
                    idle(100);
                    frame(2'd2, 1'b1, 16'd97, 32'd1010, 11'd10, 8'h10);
                    idle(1500);
                    count_all(16'd96, count);
                    count_all(16'd97, m);
                    t = count + m;
                    for (n = 0; n < 32; n = n + 1)
                        t = t + drops[n];
                    order_of(16'd97, every);
                    if (!(t == 3 && in_order == 1 && stat_miss_entries == 7'd0 && fill_reserved == fill_released)) begin
                        $display("  offset %0d: %0d and %0d delivered, %0d dropped, %0d timeouts, %0d entries, fills %0d/%0d",
                                 offset, count, m, t - count - m, timeouts, stat_miss_entries,
                                 fill_reserved, fill_released);
                        faults_seen = faults_seen + 1;
                    end
                end
                $display("  %0d headers decided within 4 clocks of their entry's timeout", fill_near_timeout);
                check(faults_seen == 0 && fill_near_timeout > 0,
                      "review: a fill decided around its entry's timeout is taken or stale, once");
            end

            if (section == 0 || section == 15) begin
                // core reset by register while two fills pass back to back
                $display("review core reset across two fills at cycle %0d", cycle);
                faults_seen = 0;
                for (offset = 0; offset < 30; offset = offset + 3) begin
                    restart;
                    host_hold = 1'b1;
                    frame(2'd0, 1'b1, 16'd98, 32'd1000, 11'd10, 8'h10);
                    frame(2'd1, 1'b1, 16'd99, 32'd1000, 11'd10, 8'h10);
                    idle(100);
                    fork
                        host_hold = 1'b0;
                        begin
                            idle(offset);
                            core_stop = 1'b1;
                        end
                    join
                    wait_stop;
                    count_all(16'd98, count);
                    count_all(16'd99, m);
                    if (!(core_stop_done && count + m + drops[11] == 2 && fill_reserved == fill_released)) begin
                        $display("  offset %0d: done %b, %0d and %0d delivered, %0d core drops, fills %0d/%0d",
                                 offset, core_stop_done, count, m, drops[11], fill_reserved, fill_released);
                        faults_seen = faults_seen + 1;
                    end
                end
                check(faults_seen == 0, "review: core reset across two fills delivers or counts both frames");
            end

            if (section == 0 || section == 16) begin
                // link down while two fills pass back to back, then a cold restart
                $display("review link down across two fills at cycle %0d", cycle);
                faults_seen = 0;
                for (offset = 0; offset < 30; offset = offset + 4) begin
                    restart;
                    host_hold = 1'b1;
                    fill_late_releases = 0;
                    frame(2'd0, 1'b1, 16'd100, 32'd1000, 11'd10, 8'h10);
                    frame(2'd1, 1'b1, 16'd101, 32'd1000, 11'd10, 8'h10);
                    idle(100);
                    fork
                        host_hold = 1'b0;
                        begin
                            idle(offset);
                            link_up = 1'b0;
                        end
                    join
                    idle(200);
                    @(negedge clk); link_cold_restart = 1'b1;
                    @(negedge clk); link_cold_restart = 1'b0;
                    idle(200);
                    fetch_head = fetch_tail;
                    link_up = 1'b1;
                    idle(4000);
                    count_all(16'd100, count);
                    count_all(16'd101, m);
                    t = count + m;
                    for (n = 0; n < 32; n = n + 1)
                        t = t + drops[n];
                    if (!(t == 2 && stat_miss_entries == 7'd0 && fill_held == 0 && fill_late_releases == 0)) begin
                        $display("  offset %0d: %0d and %0d delivered, %0d dropped, %0d entries, %0d fills held, %0d released late",
                                 offset, count, m, t - count - m, stat_miss_entries, fill_held, fill_late_releases);
                        faults_seen = faults_seen + 1;
                    end
                end
                check(faults_seen == 0, "review: link down across two fills, then a cold restart, counts both frames");
            end
        end
    endtask

    task review_cases;
        begin
            // two frames of one connection and two of another in the same set, during the misses
            $display("review collisions at cycle %0d", cycle);
            restart;
            host_hold = 1'b1;
            frame(2'd0, 1'b1, 16'd13, 32'd1000, 11'd10, 8'h10);
            frame(2'd1, 1'b1, 16'd13 + 512, 32'd1000, 11'd10, 8'h10);
            frame(2'd2, 1'b1, 16'd13, 32'd1010, 11'd10, 8'h10);
            frame(2'd3, 1'b1, 16'd13 + 512, 32'd1010, 11'd10, 8'h10);
            idle(100);
            check(fetches == 2 && stat_miss_entries == 7'd2, "review: one entry per connection in a shared set");
            host_hold = 1'b0;
            idle(1500);
            order_of(16'd13, count);
            check(count == 2 && in_order == 1, "review: first connection of the set in order");
            order_of(16'd13 + 512, count);
            check(count == 2 && in_order == 1 && fetches == 2 && stat_miss_entries == 7'd0,
                  "review: second connection of the set in order, no second fetch");

            // a frame of the missing connection at each clock around its fill and install
            $display("review frame around install at cycle %0d", cycle);
            for (offset = 0; offset < 40; offset = offset + 3) begin
                restart;
                host_hold = 1'b1;
                frame(2'd0, 1'b1, 16'd12, 32'd1000, 11'd10, 8'h10);
                idle(50);
                host_hold = 1'b0;
                idle(offset);
                frame(2'd1, 1'b1, 16'd12, 32'd1010, 11'd10, 8'h10);
                idle(600);
                order_of(16'd12, count);
                if (count != 2 || in_order != 1 || fetches != 1)
                    $display("  offset %0d: %0d deliveries, in order %0d, %0d fetches", offset, count, in_order, fetches);
                check(count == 2 && in_order == 1 && fetches == 1, "review: frame near its install keeps order");
            end

            // parked frames replay behind a busy link while new frames arrive, then hit
            $display("review replay behind a busy link at cycle %0d", cycle);
            restart;
            lo_ready = 1'b0;
            host_hold = 1'b1;
            for (n = 0; n < 3; n = n + 1)
                frame(n[1:0], 1'b1, 16'd14, 32'd1000 + 200 * n, 11'd200, 8'h10);
            host_hold = 1'b0;
            for (n = 3; n < 8; n = n + 1) begin
                idle(60);
                frame(n[1:0], 1'b1, 16'd14, 32'd1000 + 200 * n, 11'd200, 8'h10);
            end
            idle(300);
            lo_ready = 1'b1;
            for (n = 8; n < 10; n = n + 1)
                frame(n[1:0], 1'b1, 16'd14, 32'd1000 + 200 * n, 11'd200, 8'h10);
            idle(3000);
            order_of(16'd14, count);
            check(count == 10 && in_order == 1 && fetches == 1 && bad_payload == 0,
                  "review: replays and later frames of one connection in order");

            // frames of a connection before, during and after its miss timeout
            $display("review replay meets timeout at cycle %0d", cycle);
            restart;
            miss_timeout = 24'd400;
            host_hold = 1'b1;
            for (n = 0; n < 8; n = n + 1) begin
                frame(n[1:0], 1'b1, 16'd15, 32'd1000 + 20 * n, 11'd20, 8'h10);
                idle(90);
            end
            idle(1500);
            order_of(16'd15, count);
            t = 0;
            for (n = 0; n < delivered; n = n + 1)
                if (dlv_conn[n] == 16'd15 && dlv_kind[n] == 3'd4)
                    t = t + 1;
            check(t + count + drops[13] + drops[12] == 8, "review: every frame around a timeout delivered or counted");
            for (n = 1; n < delivered; n = n + 1)
                if (dlv_conn[n] == 16'd15 && dlv_conn[n-1] == 16'd15 && dlv_seq[n] != dlv_seq[n-1] + 32'd20)
                    t = -100;
            check(t >= 0, "review: released and later frames keep their order");

            // snd_nxt raise then a flush 0 to 6 clocks later: the flush carries the raise
            $display("review flush behind raise at cycle %0d", cycle);
            for (offset = 0; offset < 7; offset = offset + 2) begin
                restart;
                warm(16'd90, 32'd1000);
                idle(20);
                fork
                    raise(16'd90, 32'd6000 + offset);
                    begin
                        idle(offset);
                        flush_command(8'd90);
                    end
                join
                wait_done(1);
                check(dones == 1 && host_mem[8*90+7][31:0] == 32'd6000 + offset,
                      "review: flush right behind a raise writes the raised snd_nxt back");
            end

            // a flush walk while a fill installs into a set of four dirty lines
            $display("review flush during install at cycle %0d", cycle);
            for (offset = 0; offset < 30; offset = offset + 6) begin
                restart;
                for (n = 0; n < 4; n = n + 1)
                    warm(16'd6 + 512 * n, 32'd1000);
                host_hold = 1'b1;
                frame(2'd0, 1'b1, 16'd6 + 512 * 4, 32'd1000, 11'd10, 8'h10);
                idle(50);
                host_hold = 1'b0;
                idle(offset);
                flush_command(8'd91);
                wait_done(1);
                t = 0;
                for (n = 0; n < 4; n = n + 1)
                    if (host_mem[8*(6+512*n)+5][31:0] != 32'd1010)
                        t = t + 1;
                order_of(16'd6 + 512 * 4, count);
                check(dones == 1 && t == 0 && count == 1, "review: flush during an install writes back every dirty line");
            end

            // core reset by register while parked frames replay behind a busy link
            $display("review core reset during replay at cycle %0d", cycle);
            restart;
            lo_ready = 1'b0;
            for (n = 0; n < 4; n = n + 1)
                frame(n[1:0], 1'b1, 16'd16, 32'd1000 + 200 * n, 11'd200, 8'h10);
            idle(300);
            core_stop = 1'b1;
            frame(2'd0, 1'b1, 16'd16, 32'd1800, 11'd200, 8'h10);
            idle(200);
            lo_ready = 1'b1;
            wait_stop;
            order_of(16'd16, count);
            check(core_stop_done && count + drops[11] == 5 && in_order == 1,
                  "review: core reset during a replay delivers or counts every frame");

            // core reset by register while a removed connection's fetch is out
            $display("review core reset after remove at cycle %0d", cycle);
            restart;
            host_hold = 1'b1;
            frame(2'd0, 1'b1, 16'd9, 32'd1000, 11'd50, 8'h10);
            idle(100);
            send_command(4'd2, 4'd0, 8'd33, 16'd9);
            core_stop = 1'b1;
            idle(200);
            host_hold = 1'b0;
            wait_stop;
            check(core_stop_done && stale_fills == 1 && installs == 0 && drops[15] + drops[11] == 1 && dones == 1,
                  "review: core reset after a remove discards the late fill and answers the remove");

            // C1: a miss timeout frees an entry that holds a restore
            $display("review C1 at cycle %0d", cycle);
            restart;
            uncached_unreported;
            check(host_mem[8*30+5][31:0] == 32'd1110, "review: connection 30 evicted with rcv_nxt 1110");
            miss_timeout = 24'd400;
            host_hold = 1'b1;
            review_before = fetches;
            report_discard(review_ticket, 16'd30, 32'd1010);
            idle(100);
            check(fetches == review_before + 1 && stat_miss_entries == 7'd1,
                  "review: restore of an uncached line takes an entry and fetches");
            idle(1500);
            check(timeouts >= 1, "review: the restore's fetch timed out");
            check(stat_miss_entries == 7'd1, "C1 entry holding a restore kept after its miss timeout");
            miss_timeout = 24'd3600;
            host_hold = 1'b0;
            idle(1000);
            check_retransmission("C1 retransmission accepted after the restore's miss timed out");

            // C2: a cold restart cancels an entry that holds a restore
            $display("review C2 at cycle %0d", cycle);
            restart;
            uncached_unreported;
            host_hold = 1'b1;
            report_discard(review_ticket, 16'd30, 32'd1010);
            idle(100);
            link_up = 1'b0;
            @(negedge clk); link_cold_restart = 1'b1;
            @(negedge clk); link_cold_restart = 1'b0;
            idle(200);
            fetch_head = fetch_tail;
            host_hold = 1'b0;
            link_up = 1'b1;
            idle(12000);
            check_retransmission("C2 retransmission accepted after a cold restart cancelled the held restore");

            // C3: a core reset cancels an entry that holds a restore
            $display("review C3 at cycle %0d", cycle);
            restart;
            uncached_unreported;
            host_hold = 1'b1;
            report_discard(review_ticket, 16'd30, 32'd1010);
            idle(100);
            core_stop = 1'b1;
            idle(50);
            host_hold = 1'b0;
            wait_stop;
            check(core_stop_done, "review: core reset done with a held restore");
            check(host_mem[8*30+5][31:0] == 32'd1010, "C3 held restore written back before the core reset ends");

            // C4: a restore of a connection whose remove was processed
            $display("review C4 at cycle %0d", cycle);
            restart;
            warm(16'd30, 32'd1000);
            report_hold = 1'b1;
            frame(2'd0, 1'b1, 16'd30, 32'd1010, 11'd100, 8'h10);
            idle(100);
            review_ticket = dlv_tick[delivered-1];
            report_head = report_tail;
            report_hold = 1'b0;
            send_command(4'd2, 4'd0, 8'd41, 16'd30);
            idle(300);
            check(dones == 0 && host_mem[8*30+5][31:0] == 32'd1110,
                  "review: remove wrote back and waits for the unreported delivery");
            review_before = fetches;
            report_discard(review_ticket, 16'd30, 32'd1010);
            idle(300);
            check(dones == 1, "review: remove answered after the discard report");
            check(fetches == review_before && stat_miss_entries == 7'd0,
                  "C4 restore of a removed connection dropped without an entry or a fetch");

            // C5: a restore waits for an entry while every entry waits to replay
            $display("review C5 at cycle %0d", cycle);
            restart;
            uncached_unreported;
            host_hold = 1'b1;
            review_before = delivered;
            for (n = 0; n < 64; n = n + 1)
                frame(n[1:0], 1'b1, 16'd100 + n, 32'd1000, 11'd6, 8'h10);
            idle(200);
            check(stat_miss_entries == 7'd64, "review: 64 entries in use");
            report_discard(review_ticket, 16'd30, 32'd1010);
            host_hold = 1'b0;
            idle(10000);
            $display("  C5: %0d of 64 delivered, %0d entries in use, restore waiting %b", delivered - review_before,
                     stat_miss_entries, dut.restore_valid);
            check(delivered == review_before + 64, "C5 parked frames of a full table replay while a restore waits");
            check(stat_miss_entries == 7'd0 && !dut.restore_valid, "C5 the restore finds an entry and is installed");

            // C6: a late fill of a removed connection, header matched just before the
            // re-inserted connection's new fetch, while its new frames park back to back
            $display("review C6 at cycle %0d", cycle);
            t = 0;
            for (offset = 0; offset < 16; offset = offset + 1) begin
                restart;
                host_hold = 1'b1;
                frame(2'd0, 1'b1, 16'd9, 32'd1000, 11'd50, 8'h10);
                idle(100);
                old_fid = fetch_fid[0];
                send_command(4'd2, 4'd0, 8'd33, 16'd9);
                idle(300);
                send_command(4'd1, 4'd0, 8'd34, 16'd9);
                idle(50);
                host_context(16'd9, 32'd1000, 32'd100, 3'd3, 2'd2);
                fork
                    begin
                        idle(offset);
                        send_fill(16'd9, old_fid);
                    end
                    for (m = 0; m < 4; m = m + 1)
                        frame(m[1:0], 1'b1, 16'd9, 32'd7000 + 40 * m, 11'd40, 8'h10);
                join
                idle(100);
                host_context(16'd9, 32'd7000, 32'd100, 3'd3, 2'd2);
                fetch_head = 1;
                host_hold = 1'b0;
                idle(1000);
                order_of(16'd9, count);
                if (!(count == 4 && in_order == 1 && stale_fills == 1))
                    $display("  offset %0d: late fill taken (%0d installs, %0d stale, %0d delivered)",
                             offset, installs, stale_fills, count);
                else
                    t = t + 1;
            end
            check(t == 16, "C6 late fill of a removed connection discarded at every offset");

            review_fill_overlap;

            // +nochanges leaves the change cases to a run of their own
            if (!$test$plusargs("nochanges"))
                review_changes;
        end
    endtask


    // ------------------------------------------------------------------
    // Credit cases. A real queue_credits drives credit_ok here, so every
    // commit path is judged against takes still on their way to it. Its
    // take_without_credit assertion stops the run on a commit without a
    // credit.
    reg          credit_model = 1'b0;
    reg          model_rebase = 1'b0;
    reg  [2:0]   model_queue = 3'd0;
    reg  [31:0]  model_given = 32'd0;
    reg          model_count_valid = 1'b0;
    wire         model_count_ready;
    reg  [63:0]  model_count_data = 64'd0;
    wire [7:0]   model_credit_ok;
    wire         model_poll_valid;
    wire [63:0]  model_poll_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         model_poll_last;
    wire [63:0]  model_table;
    /* verilator lint_on UNUSEDSIGNAL */

    queue_credits credits (
        .clk (clk), .rst (rst), .rst_credits (rst),
        .credit_ok (model_credit_ok),
        .take_valid (take_valid && credit_model), .take_queue (take_queue),
        .drop_valid (credit_drop_valid && credit_model), .drop_queue (credit_drop_queue),
        .dn_credit_valid (model_count_valid), .dn_credit_ready (model_count_ready),
        .dn_credit_data (model_count_data), .dn_credit_last (1'b1),
        .rebase_valid (model_rebase), .rebase_queue (model_queue), .rebase_given (model_given),
        .rebase_freed (32'd0), .poll_interval (16'd900), .link_epoch (4'd0),
        .poll_valid (model_poll_valid), .poll_ready (1'b1), .poll_data (model_poll_data),
        .poll_last (model_poll_last), .table_queue (3'd0), .table_data (model_table)
    );

    always @(*)
        if (credit_model)
            credit_ok = model_credit_ok;

    // credit drops and polls per queue, and the commit spacings seen
    integer credit_drops [0:7];
    integer credit_polls [0:7];
    integer last_commit = -100;
    reg [15:0] spacing_seen = 16'd0;
    always @(posedge clk) begin
        if (credit_drop_valid)
            credit_drops[credit_drop_queue] = credit_drops[credit_drop_queue] + 1;
        if (model_poll_valid)
            credit_polls[model_poll_data[47:45]] = credit_polls[model_poll_data[47:45]] + 1;
        if (credit_model && dut.pipeline.commit_now) begin
            if (cycle - last_commit < 16)
                spacing_seen[cycle - last_commit] = 1'b1;
            last_commit = cycle;
        end
    end

    // the host gives a queue its buffers, as at a cold link-up
    reg [31:0] host_freed [0:7];
    task give_buffers;
        input [2:0]  queue;
        input [31:0] buffers;
        begin
            @(negedge clk);
            model_rebase = 1'b1; model_queue = queue; model_given = buffers;
            @(negedge clk);
            model_rebase = 1'b0;
            host_freed[queue] = 32'd0;
            for (r = 0; r < 8; r = r + 1) begin
                credit_drops[r] = 0;
                credit_polls[r] = 0;
            end
            idle(4);
        end
    endtask

    // the host returns buffers with a CREDIT_COUNT
    task return_buffers;
        input [2:0]  queue;
        input [31:0] buffers;
        begin
            host_freed[queue] = host_freed[queue] + buffers;
            @(negedge clk);
            model_count_valid = 1'b1;
            model_count_data  = {4'd3, 12'd0, queue, 13'd0, host_freed[queue]};
            @(posedge clk); while (!model_count_ready) @(posedge clk);
            @(negedge clk); model_count_valid = 1'b0;
        end
    endtask

    // next in-order sequence number of the four data connections
    reg [31:0] credit_seq [0:3];
    integer    round_start;
    task advance_sequences;
        input [15:0] first_conn;
        integer c, k;
        begin
            for (c = 0; c < 4; c = c + 1)
                for (k = round_start; k < delivered; k = k + 1)
                    if (dlv_conn[k] == first_conn + c && dlv_seq[k] == credit_seq[c])
                        credit_seq[c] = credit_seq[c] + 10;
        end
    endtask

    // four in-order segments, one a port, with gap clocks between their records
    task four_segments;
        input [15:0] first_conn;
        input integer gap;
        integer c;
        begin
            round_start = delivered;
            for (c = 0; c < 4; c = c + 1) begin
                frame(c[1:0], 1'b1, first_conn + c, credit_seq[c], 11'd10, 8'h10);
                idle(gap);
            end
        end
    endtask

    integer buffers, gap, offset_cycles, returned, dropped_before, sweep_faults;

    task credit_cases;
        begin
            // K1: four segments ending together on a queue of two buffers
            $display("credit case K1 at cycle %0d", cycle);
            restart;
            for (n = 0; n < 4; n = n + 1) begin
                host_context(16'd600 + n, 32'd1000, 32'd5000, 3'd3, n[1:0]);
                warm(16'd600 + n, 32'd1000);
                credit_seq[n] = 32'd1010;
            end
            credit_model = 1'b1;
            give_buffers(3'd3, 32'd2);
            before = delivered;
            dropped_before = drops[8];
            four_segments(16'd600, 0);
            idle(300);
            advance_sequences(16'd600);
            check(delivered - before == 2 && drops[8] - dropped_before == 2 && credit_drops[3] == 2,
                  "K1 two buffers take two of four segments ending together, two no-credit drops");
            check(credit_polls[3] == 1 && credits.available[3] == 32'd0, "K1 one CREDIT_POLL, queue left at zero");

            // K2: the same with three buffers
            $display("credit case K2 at cycle %0d", cycle);
            give_buffers(3'd3, 32'd3);
            before = delivered;
            four_segments(16'd600, 0);
            idle(300);
            advance_sequences(16'd600);
            check(delivered - before == 3 && credit_drops[3] == 1 && credits.available[3] == 32'd0,
                  "K2 three buffers take three of four segments");

            // K3: SYNs and exceptions judged on the exception queue's credit
            $display("credit case K3 at cycle %0d", cycle);
            exc_queue = 3'd5;
            for (n = 0; n < 4; n = n + 1) begin
                host_context(16'd610 + n, 32'd1000, 32'd5000, 3'd3, n[1:0]);
                warm(16'd610 + n, 32'd1000);
            end
            give_buffers(3'd5, 32'd2);
            before = delivered;
            for (n = 0; n < 4; n = n + 1)
                frame(n[1:0], 1'b1, 16'd610 + n, 32'd1010, 11'd0, 8'h02);
            idle(300);
            check(delivered - before == 2 && credit_drops[5] == 2 && credits.available[5] == 32'd0,
                  "K3 SYNs back to back take two exception credits");
            give_buffers(3'd5, 32'd2);
            before = delivered;
            frame(2'd0, 1'b0, 16'd620, 32'd1, 11'd10, 8'h10);
            other_record(2'd1, 4'd1);
            frame(2'd2, 1'b1, 16'd612, 32'd1010, 11'd0, 8'h04);
            frame(2'd3, 1'b1, 16'd613, 32'd1010, 11'd0, 8'h04);
            other_record(2'd0, 4'd1);
            idle(300);
            check(delivered - before == 2 && credit_drops[5] == 3 && credits.available[5] == 32'd0,
                  "K3 passes and RSTs mixed take two exception credits");

            // K4: data and exceptions on one queue
            $display("credit case K4 at cycle %0d", cycle);
            exc_queue = 3'd3;
            give_buffers(3'd3, 32'd2);
            before = delivered;
            round_start = delivered;
            frame(2'd0, 1'b1, 16'd600, credit_seq[0], 11'd10, 8'h10);
            other_record(2'd1, 4'd1);
            frame(2'd2, 1'b1, 16'd602, credit_seq[2], 11'd10, 8'h10);
            frame(2'd3, 1'b0, 16'd621, 32'd1, 11'd10, 8'h10);
            idle(300);
            advance_sequences(16'd600);
            check(delivered - before == 2 && credit_drops[3] == 2 && credits.available[3] == 32'd0,
                  "K4 data and exceptions share two buffers");
            exc_queue = 3'd7;

            // K5: every spacing of the records, with buffers returned in the window
            $display("credit case K5 at cycle %0d", cycle);
            sweep_faults = 0;
            for (buffers = 1; buffers <= 3; buffers = buffers + 1)
                for (gap = 0; gap <= 9; gap = gap + 1) begin
                    give_buffers(3'd3, buffers);
                    before = delivered;
                    dropped_before = drops[8];
                    four_segments(16'd600, gap);
                    idle(300);
                    advance_sequences(16'd600);
                    if (delivered - before != buffers || credit_drops[3] != 4 - buffers ||
                        credits.available[3] != 32'd0) begin
                        sweep_faults = sweep_faults + 1;
                        $display("  %0d buffers, gap %0d: %0d delivered, %0d credit drops", buffers, gap,
                                 delivered - before, credit_drops[3]);
                    end
                end
            check(sweep_faults == 0, "K5 every record spacing takes exactly the buffers given");
            check(spacing_seen[4] && spacing_seen[5] && spacing_seen[6] && spacing_seen[7],
                  "K5 commits seen 4, 5, 6 and 7 clocks apart");
            for (offset_cycles = 0; offset_cycles < 40; offset_cycles = offset_cycles + 3) begin
                give_buffers(3'd3, 32'd1);
                before = delivered;
                returned = 1 + offset_cycles % 2;
                fork
                    four_segments(16'd600, offset_cycles % 4);
                    begin
                        idle(offset_cycles);
                        return_buffers(3'd3, returned);
                    end
                join
                idle(300);
                advance_sequences(16'd600);
                if (delivered - before + credit_drops[3] != 4 ||
                    credits.available[3] != 1 + returned - (delivered - before)) begin
                    sweep_faults = sweep_faults + 1;
                    $display("  return of %0d after %0d clocks: %0d delivered, %0d available", returned,
                             offset_cycles, delivered - before, credits.available[3]);
                end
            end
            check(sweep_faults == 0, "K5 buffers returned among the takes are counted once");

            // K6: replays and timeout releases of parked frames
            $display("credit case K6 at cycle %0d", cycle);
            give_buffers(3'd2, 32'd2);
            before = delivered;
            host_hold = 1'b1;
            for (n = 0; n < 4; n = n + 1)
                frame(n[1:0], 1'b1, 16'd630, 32'd1000 + 10 * n, 11'd10, 8'h10);
            idle(50);
            host_hold = 1'b0;
            idle(600);
            order_of(16'd630, m);
            check(m == 2 && delivered - before == 2 && credit_drops[2] == 1 && credits.available[2] == 32'd0,
                  "K6 replays of one entry take two buffers");
            exc_queue = 3'd6;
            give_buffers(3'd6, 32'd2);
            before = delivered;
            host_hold = 1'b1;
            for (n = 0; n < 4; n = n + 1)
                frame(n[1:0], 1'b1, 16'd640, 32'd1000 + 10 * n, 11'd10, 8'h10);
            idle(4500);
            check(timeouts >= 1 && delivered - before == 2 && credit_drops[6] == 2 && credits.available[6] == 32'd0,
                  "K6 timeout releases take two exception credits");
            fetch_head = fetch_tail;
            host_hold = 1'b0;
            exc_queue = 3'd7;
            credit_model = 1'b0;
            credit_ok = 8'hff;
            idle(200);
        end
    endtask

    // ------------------------------------------------------------------
    // Parked SYN and RST frames. Their header bytes are marked, so a whole
    // delivery is checked byte for byte against the frame.
    localparam MARKED = 16;
    reg [7:0]  marked_byte [0:MARKED*2048-1];
    reg [15:0] marked_conn [0:MARKED-1];
    integer    marked_length [0:MARKED-1];
    integer    marked_offset [0:MARKED-1];
    integer    marked_payload [0:MARKED-1];
    integer    marked_sent, marked_judged;
    reg [2:0]  judged_kind [0:MARKED-1];
    reg        judged_whole [0:MARKED-1];
    integer    judged_len [0:MARKED-1];
    integer    judged_faults [0:MARKED-1];
    reg        park_whole_of [0:7];
    reg [6:0]  park_cells_of [0:7];

    // A TCP frame of connection 600 to 607 with `options` bytes of TCP options
    task marked_frame;
        input [1:0]  port;
        input [15:0] conn;
        input [31:0] seq;
        input [10:0] payload;
        input [7:0]  flags;
        input [7:0]  options;
        integer k, words, base, length, offset, address, e;
        reg [7:0]  value;
        reg [63:0] word;
        begin
            e = marked_sent;
            offset = 54 + options;
            length = offset + payload;
            if (length < 60) length = 60;
            words = (length + 7) / 8;
            while (((port_write[port] - port_free[port]) & 10'h3ff) > 10'd600) @(posedge clk);
            base = port_write[port];
            for (k = 0; k < words * 8; k = k + 1) begin
                if (k < offset)
                    value = k[7:0] * 8'd13 + conn[7:0] * 8'd5 + 8'd1;
                else if (k < offset + payload)
                    value = payload_byte(conn, seq + k - offset);
                else
                    value = 8'h00;
                word[8*(k%8) +: 8] = value;
                if (k < length)
                    marked_byte[2048*e + k] = value;
                if (k % 8 == 7) begin
                    address = base + k / 8;
                    port_mem[{port, address[9:0]}] = word;
                end
            end
            marked_conn[e]    = conn;
            marked_length[e]  = length;
            marked_offset[e]  = offset;
            marked_payload[e] = payload;
            marked_sent = marked_sent + 1;
            port_write[port] = (base + words) & 10'h3ff;
            meta = 288'd0;
            meta[63:0]    = {32'h0a00_0000 + conn, 32'h0a01_0001};
            meta[127:64]  = {16'd1000 + conn, 16'd80, seq};
            meta[191:128] = {32'd7, 16'd5000, flags, offset[7:0]};
            meta[255:192] = {16'd0, 4'd0, 4'd0, length[10:0], payload, 18'd0};
            meta[265:256] = base[9:0];
            meta[275:266] = port_write[port];
            meta[277:276] = port;
            send_record(2'd0, 1'b1, conn, meta);
        end
    endtask

    // Both delivery streams are captured whole. Kind 3 and 4 deliveries of
    // connections 600 to 607 are judged in order against the marked frames.
    reg [7:0]  seen_hi [0:2047];
    reg [7:0]  seen_lo [0:2047];
    reg [63:0] seen_hi_header, seen_lo_header, seen_segment;
    integer    seen_hi_beat = 0, seen_lo_beat = 0, seen_hi_count, seen_lo_count, seen_lo_total;

    task judge;
        input [63:0] header;
        input        from_lo;
        input integer total;
        integer e, k, faults, start;
        reg [7:0] value;
        begin
            e = marked_judged;
            if (header[31:16] >= 16'd600 && header[31:16] < 16'd608 &&
                (header[5:3] == 3'd3 || header[5:3] == 3'd4) && e < marked_sent) begin
                faults = (header[31:16] == marked_conn[e]) ? 0 : 1;
                if (header[0])
                    faults = faults + (total != marked_length[e]);
                else
                    faults = faults + (total != marked_payload[e]);
                start = header[0] ? 0 : marked_offset[e];
                for (k = 0; k < total && k < 2048; k = k + 1) begin
                    value = from_lo ? seen_lo[k] : seen_hi[k];
                    if (value !== marked_byte[2048*e + start + k])
                        faults = faults + 1;
                end
                judged_kind[e]   = header[5:3];
                judged_whole[e]  = header[0];
                judged_len[e]    = total;
                judged_faults[e] = faults;
                marked_judged = marked_judged + 1;
            end
        end
    endtask

    integer k3;
    always @(posedge clk) begin
        if (up_hi_valid) begin
            if (seen_hi_beat == 0) begin
                seen_hi_header = up_hi_data;
                seen_hi_count  = 0;
            end else if (seen_hi_beat >= 3)
                for (k3 = 0; k3 < 8; k3 = k3 + 1) begin
                    seen_hi[seen_hi_count % 2048] = up_hi_data[8*k3 +: 8];
                    seen_hi_count = seen_hi_count + 1;
                end
            seen_hi_beat = up_hi_last ? 0 : seen_hi_beat + 1;
            if (up_hi_last)
                judge(seen_hi_header, 1'b0, seen_hi_header[42:32]);
        end
        if (lo_valid && lo_ready) begin
            if (seen_lo_beat == 0) begin
                seen_segment = lo_data;
                if (lo_data[44]) begin
                    seen_lo_header = lo_data;
                    seen_lo_count  = 0;
                    seen_lo_total  = 0;
                end
                seen_lo_total = seen_lo_total + lo_data[42:32];
            end else if (!(seen_segment[44] && seen_lo_beat <= 2))
                for (k3 = 0; k3 < 8; k3 = k3 + 1) begin
                    seen_lo[seen_lo_count % 2048] = lo_data[8*k3 +: 8];
                    seen_lo_count = seen_lo_count + 1;
                end
            seen_lo_beat = lo_last ? 0 : seen_lo_beat + 1;
            if (lo_last && seen_segment[43])
                judge(seen_lo_header, 1'b1, seen_lo_total);
        end
        if (disp_valid && disp_ready && disp_action == 2'd2 && disp_conn_id >= 16'd600 && disp_conn_id < 16'd608) begin
            park_whole_of[disp_conn_id - 16'd600] = disp_whole;
            park_cells_of[disp_conn_id - 16'd600] = disp_cells;
        end
    end

    task parked_whole_cases;
        begin
            // a SYN with options and a bare RST, each the first frame of an uncached connection
            $display("case parked SYN and RST at cycle %0d", cycle);
            restart;
            marked_sent = 0;
            marked_judged = 0;
            host_hold = 1'b1;
            marked_frame(2'd1, 16'd600, 32'd1000, 11'd0, 8'h02, 8'd12);
            marked_frame(2'd2, 16'd601, 32'd1000, 11'd0, 8'h14, 8'd0);
            idle(100);
            check(park_whole_of[0] && park_cells_of[0] == 7'd2 && park_whole_of[1] && park_cells_of[1] == 7'd2,
                  "a SYN or RST parks whole, in cells for 32 bytes and its frame");
            host_hold = 1'b0;
            idle(600);
            check(marked_judged == 2 && judged_kind[0] == 3'd3 && judged_whole[0] && judged_len[0] == 66 &&
                  judged_faults[0] == 0, "a parked SYN with options is delivered whole as kind 3");
            check(marked_judged == 2 && judged_kind[1] == 3'd3 && judged_whole[1] && judged_len[1] == 60 &&
                  judged_faults[1] == 0, "a parked bare RST is delivered whole with its padding");
            check(dut.free_total == 10'd512 && stat_miss_entries == 7'd0, "the parked SYN and RST gave back their cells");

            // a SYN of 300 payload bytes behind a live miss entry, in more cells than its payload needs
            $display("case SYN behind a miss entry at cycle %0d", cycle);
            host_hold = 1'b1;
            before = delivered;
            frame(2'd0, 1'b1, 16'd602, 32'd1000, 11'd100, 8'h10);
            marked_frame(2'd3, 16'd602, 32'd1100, 11'd300, 8'h12, 8'd20);
            idle(100);
            check(park_whole_of[2] && park_cells_of[2] == 7'd7, "the SYN behind the entry takes 7 cells");
            host_hold = 1'b0;
            idle(800);
            check(delivered == before + 2 && dlv_kind[before] == 3'd5 && dlv_len[before] == 11'd100,
                  "the data frame ahead of the SYN is replayed");
            check(marked_judged == 3 && judged_kind[2] == 3'd3 && judged_whole[2] && judged_len[2] == 374 &&
                  judged_faults[2] == 0, "the SYN behind the entry is delivered whole in two class L segments");
            check(dut.free_total == 10'd512 && stat_miss_entries == 7'd0, "the SYN behind the entry gave back its cells");

            // a miss timeout releases a parked RST and SYN with their payload only
            $display("case parked RST and SYN released at cycle %0d", cycle);
            host_hold = 1'b1;
            miss_timeout = 24'd1000;
            marked_frame(2'd0, 16'd603, 32'd1000, 11'd100, 8'h14, 8'd8);
            marked_frame(2'd1, 16'd603, 32'd1100, 11'd0, 8'h02, 8'd4);
            idle(3000);
            check(timeouts == 1 && marked_judged == 5 && judged_kind[3] == 3'd4 && !judged_whole[3] &&
                  judged_len[3] == 100 && judged_faults[3] == 0, "a released RST carries its payload from the payload offset");
            check(marked_judged == 5 && judged_kind[4] == 3'd4 && !judged_whole[4] && judged_len[4] == 0,
                  "a released bare SYN carries no bytes");
            check(dut.free_total == 10'd512 && stat_miss_entries == 7'd0, "the released frames gave back their cells");
            fetch_head = fetch_tail;
            host_hold = 1'b0;
            miss_timeout = 24'd3600;
            idle(200);

            // a SYN whose whole frame would take its entry past 64 cells
            $display("case SYN at the entry cell limit at cycle %0d", cycle);
            host_hold = 1'b1;
            before = delivered;
            frame(2'd0, 1'b1, 16'd604, 32'd1000, 11'd1460, 8'h10);
            frame(2'd1, 1'b1, 16'd604, 32'd2460, 11'd1460, 8'h10);
            frame(2'd2, 1'b1, 16'd604, 32'd3920, 11'd850, 8'h10);
            marked_frame(2'd3, 16'd604, 32'd4770, 11'd60, 8'h02, 8'd40);
            idle(300);
            check(drops[14] == 1, "a SYN of 3 cells does not park behind 62 cells");
            host_hold = 1'b0;
            idle(1500);
            order_of(16'd604, m);
            check(m == 3 && in_order == 1 && marked_judged == 5, "the frames ahead of the SYN replay in order");
            check(dut.free_total == 10'd512 && stat_miss_entries == 7'd0 && bad_payload == 0,
                  "parking empty after the cell limit case");

            // a parked SYN dropped for want of an exception queue credit
            $display("case parked SYN without credit at cycle %0d", cycle);
            host_hold = 1'b1;
            marked_frame(2'd2, 16'd605, 32'd1000, 11'd200, 8'h02, 8'd16);
            idle(100);
            credit_ok[3'd7] = 1'b0;
            host_hold = 1'b0;
            idle(600);
            check(drops[8] == 1 && marked_judged == 5 && park_cells_of[5] == 7'd5,
                  "a parked SYN of 5 cells is dropped without a credit");
            check(dut.free_total == 10'd512 && stat_miss_entries == 7'd0, "the dropped SYN gave back its cells");
            credit_ok = 8'hff;
        end
    endtask

    initial begin
        host_hold = 1'b0;
        report_hold = 1'b0;
        wb_auto_ack = 1'b1;
        wb_in = 1'b0;

        if (!$value$plusargs("section=%d", section))
            section = 0;
        if ($test$plusargs("changes")) begin
            review_changes;
            $display("RESULT tb_ctx_unit changes pass %0d fail %0d", passed, failed);
            $finish;
        end
        if ($test$plusargs("review")) begin
            review_cases;
            $display("RESULT tb_ctx_unit review pass %0d fail %0d", passed, failed);
            $finish;
        end
        if ($test$plusargs("credits")) begin
            credit_cases;
            $display("RESULT tb_ctx_unit credits pass %0d fail %0d", passed, failed);
            $finish;
        end

        // 1: hits, after the first frame of each connection installs it
        $display("case 1 at cycle %0d", cycle);
        restart;
        warm(16'd5, 32'd1000);
        check(delivered == 1 && dlv_seq[0] == 32'd1000 && dlv_kind[0] == 3'd5, "miss replayed and delivered");
        check(fetches == 1 && installs == 1, "one fetch and one install");
        frame(2'd1, 1'b1, 16'd5, 32'd1010, 11'd20, 8'h10);
        idle(100);
        check(delivered == 2 && dlv_kind[1] == 3'd0 && dlv_seq[1] == 32'd1010 && dlv_queue[1] == 3'd2,
              "hit delivered from the port FIFO");
        check(acks == 2 && last_ack_number == 32'd1030 && last_ack_seq == 32'd5000, "cumulative ACK with context fields");
        check(bad_payload == 0, "payload bytes of hits");

        // 2: back-to-back frames of one connection see each other's update
        $display("case 2 at cycle %0d", cycle);
        for (n = 0; n < 8; n = n + 1)
            frame(n[1:0], 1'b1, 16'd5, 32'd1030 + 10 * n, 11'd10, 8'h10);
        idle(300);
        order_of(16'd5, m);
        check(m == 10 && in_order == 1, "back-to-back frames all accepted in order");
        check(drops[17] == 0 && drops[18] == 0, "no gap or duplicate drops on back-to-back frames");

        // 3: misses park and replay in order
        $display("case 3 at cycle %0d", cycle);
        restart;
        host_hold = 1'b1;
        for (n = 0; n < 6; n = n + 1)
            frame(n[1:0], 1'b1, 16'd40, 32'd1000 + 100 * n, 11'd100, 8'h10);
        idle(200);
        check(delivered == 0 && fetches == 1 && stat_miss_entries == 7'd1, "six frames parked behind one fetch");
        host_hold = 1'b0;
        idle(2000);
        order_of(16'd40, m);
        check(m == 6 && in_order == 1, "parked frames replayed in order");
        check(bad_payload == 0, "payload bytes of replays");
        idle(200);
        check(stat_miss_entries == 7'd0, "entry freed after the last replay was sent");

        // 4: a fill during a burst of hits on other connections, then more frames of it
        $display("case 4 at cycle %0d", cycle);
        restart;
        warm(16'd1, 32'd1000);
        warm(16'd2, 32'd1000);
        host_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd77, 32'd1000, 11'd200, 8'h10);
        frame(2'd1, 1'b1, 16'd77, 32'd1200, 11'd200, 8'h10);
        host_hold = 1'b0;
        for (n = 0; n < 10; n = n + 1) begin
            frame(n[1:0], 1'b1, 16'd1 + n[0], 32'd1010 + 10 * (n / 2), 11'd10, 8'h10);
            if (n == 5)
                frame(2'd2, 1'b1, 16'd77, 32'd1400, 11'd200, 8'h10);
        end
        frame(2'd3, 1'b1, 16'd77, 32'd1600, 11'd200, 8'h10);
        frame(2'd0, 1'b1, 16'd77, 32'd1800, 11'd200, 8'h10);
        idle(3000);
        order_of(16'd77, m);
        check(m == 5 && in_order == 1, "fill during hits: the connection's frames keep their order");
        order_of(16'd1, m);
        check(m == 6 && in_order == 1, "hits on other connections unaffected");

        // 5: remove during a fetch, the ID is inserted again, the old fill is discarded
        $display("case 5 at cycle %0d", cycle);
        restart;
        host_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd9, 32'd1000, 11'd50, 8'h10);
        frame(2'd0, 1'b1, 16'd9, 32'd1050, 11'd50, 8'h10);
        idle(100);
        s0 = fetch_fid[0];
        send_command(4'd2, 4'd0, 8'd33, 16'd9);
        idle(300);
        check(drops[15] == 2, "parked frames dropped as connection removed");
        check(dones == 1 && last_done_op == 4'd2 && last_done_tag == 8'd33, "remove answered");
        send_command(4'd1, 4'd0, 8'd34, 16'd9);
        idle(50);
        check(dones == 2 && last_done_op == 4'd1, "insert answered");
        host_context(16'd9, 32'd7000, 32'd100, 3'd3, 2'd2);
        frame(2'd1, 1'b1, 16'd9, 32'd7000, 11'd40, 8'h10);
        idle(100);
        check(fetches == 2 && fetch_fid[1] != s0, "new fetch with a new fetch ID");
        // the old fill arrives first, carrying the old context
        host_context(16'd9, 32'd1000, 32'd100, 3'd3, 2'd2);
        send_fill(16'd9, s0);
        idle(50);
        check(stale_fills == 1 && installs == 0, "fill of the removed fetch discarded");
        host_context(16'd9, 32'd7000, 32'd100, 3'd3, 2'd2);
        fetch_head = 1;
        host_hold = 1'b0;
        idle(600);
        order_of(16'd9, m);
        check(m == 1 && dlv_seq[0] == 32'd7000 && dlv_queue[0] == 3'd3, "reinserted connection uses its new context");

        // 6: a late fill after the miss timeout is discarded
        $display("case 6 at cycle %0d", cycle);
        restart;
        miss_timeout = 24'd400;
        host_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd11, 32'd1000, 11'd30, 8'h10);
        frame(2'd1, 1'b1, 16'd11, 32'd1030, 11'd30, 8'h10);
        idle(1200);
        check(timeouts == 1, "miss timed out");
        check(delivered == 2 && dlv_kind[0] == 3'd4 && dlv_kind[1] == 3'd4 && dlv_queue[0] == 3'd7 &&
              dlv_seq[0] == 32'd1000 && dlv_seq[1] == 32'd1030, "parked frames released in order to the exception queue");
        check(stat_miss_entries == 7'd0, "timed-out entry freed");
        host_hold = 1'b0;
        idle(300);
        check(stale_fills == 1 && installs == 0, "late fill discarded");
        check(bad_payload == 0, "payload of released frames");

        // 7: snd_nxt raises on a cached, a fetched and an absent line
        $display("case 7 at cycle %0d", cycle);
        restart;
        warm(16'd20, 32'd1000);
        @(negedge clk);
        raise_valid = 1'b1; raise_conn_id = 16'd20; raise_snd_nxt = 32'd6000;
        @(posedge clk); while (!raise_ready) @(posedge clk);
        @(negedge clk); raise_valid = 1'b0;
        idle(20);
        frame(2'd0, 1'b1, 16'd20, 32'd900, 11'd10, 8'h10);      // wholly old: duplicate ACK
        idle(100);
        check(drops[18] == 1 && dup_acks == 1 && last_ack_seq == 32'd6000, "raise on a cached line reaches the ACK");
        host_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd21, 32'd1000, 11'd10, 8'h10);
        idle(50);
        @(negedge clk);
        raise_valid = 1'b1; raise_conn_id = 16'd21; raise_snd_nxt = 32'd7000;
        @(posedge clk); while (!raise_ready) @(posedge clk);
        @(negedge clk); raise_valid = 1'b0;
        host_hold = 1'b0;
        idle(400);
        check(last_ack_conn == 16'd21 && last_ack_seq == 32'd7000, "raise held in the miss entry applied at install");
        before = stat_operation;
        @(negedge clk);
        raise_valid = 1'b1; raise_conn_id = 16'd22; raise_snd_nxt = 32'd8000;
        @(posedge clk); while (!raise_ready) @(posedge clk);
        @(negedge clk); raise_valid = 1'b0;
        idle(20);
        check(fetches == 2 && host_mem[8*22+7] == {32'd0, 32'd5000}, "raise on an absent line skipped");

        // 8: eviction writes back exactly the dirty words, with the next fetch
        $display("case 8 at cycle %0d", cycle);
        restart;
        for (n = 0; n < 4; n = n + 1)
            warm(16'd3 + 512 * n, 32'd1000);
        host_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd3 + 512 * 4, 32'd1000, 11'd10, 8'h10);
        idle(50);
        fill_free = 7'd0;
        frame(2'd0, 1'b1, 16'd3 + 512 * 5, 32'd1000, 11'd10, 8'h10);
        idle(50);
        check(fetches == 5, "no fetch while no fill buffer is free");
        link_up = 1'b0;
        host_hold = 1'b0;
        idle(300);
        check(writebacks == 0 && installs == 5, "install done, write-back held while the link is down");
        link_up = 1'b1;
        fill_free = 7'd56;
        idle(800);
        check(writebacks == 2 && first_wb_mask == 8'b0110_0000 && first_wb_conn == 16'd3,
              "write-back of the LRU victim carries exactly W5 and W6");
        check(host_mem[8*3+5][31:0] == 32'd1010, "written-back rcv_nxt reached the host");
        check(wb_fetches == 1 && fetches == 6, "write-back carried the waiting fetch");
        order_of(16'd3 + 512 * 5, m);
        check(m == 1, "frame behind the carried fetch delivered");

        // 9: full miss table
        $display("case 9 at cycle %0d", cycle);
        restart;
        host_hold = 1'b1;
        for (n = 0; n < 65; n = n + 1)
            frame(n[1:0], 1'b1, 16'd100 + n, 32'd1000, 11'd6, 8'h10);
        idle(200);
        check(stat_miss_entries == 7'd64 && drops[13] == 1, "65th miss dropped as miss table full");
        host_hold = 1'b0;
        idle(6000);
        check(delivered == 64 && stat_miss_entries == 7'd0, "all 64 misses served");

        // 10: per-entry cell limit and full parking
        $display("case 10 at cycle %0d", cycle);
        restart;
        host_hold = 1'b1;
        for (n = 0; n < 3; n = n + 1)
            frame(2'd0, 1'b1, 16'd200, 32'd1000 + 1460 * n, 11'd1460, 8'h10);
        idle(400);
        check(drops[14] == 1, "third 24-cell frame passes the 64-cell limit");
        for (n = 1; n < 11; n = n + 1) begin
            frame(n[1:0], 1'b1, 16'd200 + n, 32'd1000, 11'd1460, 8'h10);
            frame(n[1:0], 1'b1, 16'd200 + n, 32'd2460, 11'd1460, 8'h10);
        end
        idle(400);
        check(drops[12] == 1, "parking full");
        host_hold = 1'b0;
        idle(20000);
        check(delivered == 21 && bad_payload == 0 && stat_miss_entries == 7'd0, "parked big frames all replayed");

        // 11: a discarded delivery restores rcv_nxt, and the retransmission is accepted
        $display("case 11 at cycle %0d", cycle);
        restart;
        warm(16'd30, 32'd1000);
        report_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd30, 32'd1010, 11'd100, 8'h10);
        frame(2'd0, 1'b1, 16'd30, 32'd1110, 11'd100, 8'h10);
        idle(100);
        check(delivered == 3, "two more deliveries committed");
        // the link reports both as discarded
        report_head = report_tail;
        @(negedge clk);
        dlv_done_valid = 1'b1; dlv_done_ticket = dlv_tick[1]; dlv_done_discarded = 1'b1;
        dlv_done_conn_id = 16'd30; dlv_done_seq = 32'd1010;
        @(posedge clk); while (!dlv_done_ready) @(posedge clk);
        @(negedge clk);
        dlv_done_ticket = dlv_tick[2]; dlv_done_seq = 32'd1110;
        @(posedge clk); while (!dlv_done_ready) @(posedge clk);
        @(negedge clk); dlv_done_valid = 1'b0;
        report_hold = 1'b0;
        idle(100);
        frame(2'd1, 1'b1, 16'd30, 32'd1010, 11'd100, 8'h10);
        idle(100);
        check(delivered == 4 && dlv_seq[3] == 32'd1010 && drops[18] == 0, "retransmission after a discard accepted");

        // 12: credit and link checks before commit
        $display("case 12 at cycle %0d", cycle);
        restart;
        warm(16'd50, 32'd1000);
        credit_ok = 8'h00;
        frame(2'd0, 1'b1, 16'd50, 32'd1010, 11'd10, 8'h10);
        idle(100);
        check(drops[8] == 1 && delivered == 1, "no credit: dropped before commit");
        credit_ok = 8'hff;
        frame(2'd0, 1'b1, 16'd50, 32'd1010, 11'd10, 8'h10);
        idle(100);
        check(delivered == 2 && dlv_seq[1] == 32'd1010, "nothing changed by the credit drop");
        link_up = 1'b0;
        frame(2'd0, 1'b1, 16'd51, 32'd1000, 11'd10, 8'h10);
        other_record(2'd1, 4'd1);
        idle(100);
        check(drops[9] == 2, "link down: miss and exception dropped");
        link_up = 1'b1;
        other_record(2'd1, 4'd1);
        other_record(2'd2, 4'd2);
        frame(2'd3, 1'b0, 16'd0, 32'd1, 11'd10, 8'h10);
        idle(200);
        check(delivered == 4 && dlv_kind[2] == 3'd1 && dlv_kind[3] == 3'd2 && dlv_queue[3] == 3'd7,
              "exception and unknown connection to the exception queue");

        // 13: flush command writes back every dirty line and answers after the acknowledgements
        $display("case 13 at cycle %0d", cycle);
        restart;
        warm(16'd60, 32'd1000);
        warm(16'd61, 32'd1000);
        @(negedge clk);
        ctx_cmd_valid = 1'b1; ctx_cmd_data = {4'd2, 12'd0, 4'd3, 4'd0, 8'd77, 32'd0}; ctx_cmd_last = 1'b1;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_valid = 1'b0;
        idle(12000);
        check(dones == 1 && last_done_op == 4'd3 && last_done_tag == 8'd77, "flush answered");
        check(writebacks == 2 && host_mem[8*60+5][31:0] == 32'd1010 && host_mem[8*61+5][31:0] == 32'd1010,
              "flush wrote back both dirty lines");

        // 14: a context update marks its words dirty
        $display("case 14 at cycle %0d", cycle);
        @(negedge clk);
        ctx_cmd_valid = 1'b1; ctx_cmd_data = {4'd2, 12'd0, 4'd4, 4'd0, 8'd78, 16'd60, 16'd0}; ctx_cmd_last = 1'b0;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_data = 64'h80;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_data = 64'd9000; ctx_cmd_last = 1'b1;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_valid = 1'b0;
        idle(100);
        check(dones == 2 && last_done_op == 4'd4, "context update answered");
        frame(2'd0, 1'b1, 16'd60, 32'd900, 11'd10, 8'h10);
        idle(100);
        check(last_ack_seq == 32'd9000, "updated snd_nxt used by the next ACK");

        // 14b: two updates back to back; the second's words must not reach the first's line
        $display("case 14b at cycle %0d", cycle);
        @(negedge clk);
        ctx_cmd_valid = 1'b1; ctx_cmd_data = {4'd2, 12'd0, 4'd4, 4'd0, 8'd79, 16'd60, 16'd0}; ctx_cmd_last = 1'b0;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_data = 64'h80;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_data = 64'd9100; ctx_cmd_last = 1'b1;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_data = {4'd2, 12'd0, 4'd4, 4'd0, 8'd80, 16'd61, 16'd0}; ctx_cmd_last = 1'b0;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_data = 64'h80;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_data = 64'd9200; ctx_cmd_last = 1'b1;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        @(negedge clk); ctx_cmd_valid = 1'b0;
        idle(100);
        check(dones == 4, "both updates answered");
        frame(2'd0, 1'b1, 16'd60, 32'd910, 11'd10, 8'h10);
        idle(100);
        check(last_ack_conn == 16'd60 && last_ack_seq == 32'd9100, "back-to-back updates kept apart");

        // 15: a remove answers after its write-back and the connection's deliveries are acknowledged
        $display("case 15 at cycle %0d", cycle);
        restart;
        warm(16'd70, 32'd1000);
        wb_auto_ack = 1'b0;
        report_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd70, 32'd1010, 11'd10, 8'h10);
        idle(50);
        send_command(4'd2, 4'd0, 8'd40, 16'd70);
        idle(300);
        check(writebacks == 1 && host_mem[8*70+5][31:0] == 32'd1020, "remove wrote back the dirty line");
        check(dones == 0, "remove not answered before the acknowledgements");
        wb_auto_ack = 1'b1;
        idle(100);
        check(dones == 0, "remove waits for the earlier delivery too");
        report_hold = 1'b0;
        idle(100);
        check(dones == 1 && last_done_op == 4'd2 && last_done_tag == 8'd40, "remove answered after both");

        // 16: a replaying connection keeps its line, and its new frames park behind the replays
        $display("case 16 at cycle %0d", cycle);
        restart;
        for (n = 1; n < 4; n = n + 1)
            warm(16'd4 + 512 * n, 32'd1000);
        lo_ready = 1'b0;
        frame(2'd0, 1'b1, 16'd4, 32'd1000, 11'd300, 8'h10);
        frame(2'd0, 1'b1, 16'd4, 32'd1300, 11'd300, 8'h10);
        idle(400);
        frame(2'd1, 1'b1, 16'd4, 32'd1600, 11'd300, 8'h10);
        host_hold = 1'b1;
        frame(2'd2, 1'b1, 16'd4 + 512 * 4, 32'd1000, 11'd10, 8'h10);
        idle(50);
        host_hold = 1'b0;
        idle(400);
        lo_ready = 1'b1;
        idle(3000);
        order_of(16'd4, m);
        check(m == 3 && in_order == 1, "frames during a replay delivered after it, in order");
        check(fetches == 5 && first_wb_conn != 16'd4, "the replaying line was not the victim");
        frame(2'd3, 1'b1, 16'd4, 32'd1900, 11'd10, 8'h10);
        idle(200);
        check(fetches == 5 && dlv_kind[delivered-1] == 3'd0, "the connection still hits afterwards");

        // 17: a flush right behind a frame update writes back the updated words
        $display("case 17 at cycle %0d", cycle);
        restart;
        warm(16'd90, 32'd1000);
        idle(20);
        fork
            frame(2'd0, 1'b1, 16'd90, 32'd1010, 11'd10, 8'h10);
            begin
                @(negedge clk);
                ctx_cmd_valid = 1'b1; ctx_cmd_data = {4'd2, 12'd0, 4'd3, 4'd0, 8'd79, 32'd0}; ctx_cmd_last = 1'b1;
                @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
                @(negedge clk); ctx_cmd_valid = 1'b0;
            end
        join
        idle(12000);
        check(dones == 1 && host_mem[8*90+5][31:0] == 32'd1020, "flush carried the update made just before it");

        // 18: cold link restart cancels misses under host reset and writes back dirty lines once up
        $display("case 18 at cycle %0d", cycle);
        restart;
        warm(16'd95, 32'd1000);
        host_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd96, 32'd1000, 11'd10, 8'h10);
        frame(2'd0, 1'b1, 16'd96, 32'd1010, 11'd10, 8'h10);
        idle(100);
        link_up = 1'b0;
        @(negedge clk); link_cold_restart = 1'b1;
        @(negedge clk); link_cold_restart = 1'b0;
        idle(200);
        check(drops[10] == 2 && stat_miss_entries == 7'd0, "parked frames counted under host reset");
        fetch_head = fetch_tail;
        host_hold = 1'b0;
        link_up = 1'b1;
        idle(12000);
        check(writebacks == 1 && host_mem[8*95+5][31:0] == 32'd1010, "dirty line written back after the cold restart");
        frame(2'd1, 1'b1, 16'd96, 32'd1000, 11'd10, 8'h10);
        idle(600);
        order_of(16'd96, m);
        check(m == 1, "traffic resumes after the cold restart");

        // 19: core reset by register drops parked frames and writes back every dirty line
        $display("case 19 at cycle %0d", cycle);
        restart;
        warm(16'd97, 32'd1000);
        host_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd98, 32'd1000, 11'd10, 8'h10);
        idle(100);
        core_stop = 1'b1;
        idle(12000);
        check(drops[11] == 1, "parked frame counted under core reset");
        check(writebacks == 1 && host_mem[8*97+5][31:0] == 32'd1010, "dirty line written back before the core clears");
        check(core_stop_done, "core reset reported done");
        host_hold = 1'b0;
        idle(200);
        check(stale_fills == 1, "the cancelled fetch's fill is discarded");

        // 20: a frame that waits while more than 511 later frames park is still replayed
        $display("case 20 at cycle %0d", cycle);
        restart;
        miss_timeout = 24'hffffff;
        host_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd99, 32'd1000, 11'd10, 8'h10);
        idle(100);
        // the host keeps this fetch back and answers every later one
        s0 = fetch_fid[fetch_head & 255];
        fetch_head = fetch_tail;
        host_hold = 1'b0;
        for (n = 0; n < 600; n = n + 1) begin
            while (stat_miss_entries > 7'd48) @(posedge clk);
            frame(n[1:0], 1'b1, 16'd200 + n[15:0], 32'd1000, 11'd10, 8'h10);
        end
        idle(3000);
        order_of(16'd99, m);
        check(m == 0 && delivered == 600, "600 later misses parked and replayed around a held one");
        host_hold = 1'b1;
        send_fill(16'd99, s0);
        idle(1000);
        order_of(16'd99, m);
        check(m == 1 && stat_miss_entries == 7'd0, "frame parked before 600 others replayed after its fill");

        // 21: a flush-all during the walk of a core reset extends that walk, and the reset waits for its answer
        $display("case 21 at cycle %0d", cycle);
        restart;
        warm(16'd97, 32'd1000);
        core_stop = 1'b1;
        wait (dut.flush_active);
        idle(400);
        @(negedge clk);
        ctx_cmd_valid = 1'b1; ctx_cmd_data = {4'd2, 12'd0, 4'd3, 4'd0, 8'd81, 32'd0}; ctx_cmd_last = 1'b1;
        @(posedge clk); while (!ctx_cmd_ready) @(posedge clk);
        t = cycle;
        @(negedge clk); ctx_cmd_valid = 1'b0;
        idle(12000);
        check(dones == 1 && last_done_op == 4'd3 && last_done_tag == 8'd81 && done_cycle - t < 3000,
              "flush-all during a core-reset walk answered within one more lap");
        check(core_stop_done && stop_done_cycle >= done_cycle, "core reset done only after the flush-all is answered");
        check(writebacks == 1 && host_mem[8*97+5][31:0] == 32'd1010, "dirty line written back once");

        // 22: front-end cycles spent per miss, with every frame missing and fills answered at once
        $display("case 22 at cycle %0d", cycle);
        restart;
        fe_busy = 0;
        fe_count = 1;
        for (n = 0; n < 48; n = n + 1)
            frame(n[1:0], 1'b1, 16'd300 + n[15:0], 32'd1000, 11'd10, 8'h10);
        while (delivered < 48) @(posedge clk);
        fe_count = 0;
        $display("front end: %0d cycles for 48 misses, %0d.%0d cycles per miss", fe_busy, fe_busy / 48,
                 (fe_busy % 48) * 10 / 48);
        check(fe_busy <= 15 * 48, "a miss costs at most 15 front-end cycles");
        idle(300);
        check(stat_miss_entries == 7'd0 && bad_payload == 0 && installs == 48 && timeouts == 0 && stale_fills == 0,
              "48 misses installed and replayed, none timed out");

        // 23: a fill finds its entry by the low bits of the fetch ID and matches the whole ID
        $display("case 23 at cycle %0d", cycle);
        restart;
        host_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd400, 32'd1000, 11'd10, 8'h10);
        frame(2'd1, 1'b1, 16'd401, 32'd1000, 11'd10, 8'h10);
        idle(100);
        s0 = fetch_fid[0];
        check(fetches == 2 && fetch_fid[1][31:6] == s0[31:6] + 26'd1 && fetch_fid[1][5:0] != s0[5:0],
              "fetch IDs count in [31:6] and name the entry in [5:0]");
        send_fill(16'd400, s0 ^ 32'h40);
        send_fill(16'd400, fetch_fid[1]);
        send_fill(16'd401, s0);
        idle(100);
        check(stale_fills == 3 && installs == 0 && delivered == 0, "fills with another count, entry or connection discarded");
        send_fill(16'd400, s0);
        send_fill(16'd401, fetch_fid[1]);
        idle(300);
        check(installs == 2 && delivered == 2 && stat_miss_entries == 7'd0, "matching fills installed and replayed");

        credit_cases;
        parked_whole_cases;

        // 24: only a discarded delivery that advanced rcv_nxt restores. The
        // link reports connection 0 for exceptions and unknown connections.
        $display("case 24 at cycle %0d", cycle);
        restart;
        report_hold = 1'b1;
        for (n = 0; n < 3; n = n + 1)
            other_record(2'd1, 4'd1);
        idle(200);
        report_head = report_tail;
        for (n = 0; n < 3; n = n + 1)
            report_discard(dlv_tick[n], 16'd0, 32'd0);
        report_hold = 1'b0;
        idle(300);
        check(delivered == 3 && fetches == 0 && stat_miss_entries == 7'd0,
              "discarded exceptions fetch nothing for an uncached connection 0");

        restart;
        host_context(16'd0, 32'h1000_0000, 32'd5000, 3'd2, 2'd1);
        warm(16'd0, 32'h1000_0000);
        warm(16'd31, 32'd1000);
        before = delivered;
        report_hold = 1'b1;
        for (n = 0; n < 3; n = n + 1)
            other_record(2'd1, 4'd1);
        frame(2'd2, 1'b0, 16'd0, 32'd1, 11'd10, 8'h10);
        frame(2'd3, 1'b1, 16'd31, 32'd900, 11'd0, 8'h12);
        idle(200);
        check(delivered == before + 5 && dlv_kind[before+3] == 3'd2 && dlv_kind[before+4] == 3'd3,
              "exceptions, an unknown connection and a SYN delivered");
        report_head = report_tail;
        for (n = before; n < before + 5; n = n + 1)
            report_discard(dlv_tick[n], (dlv_kind[n] == 3'd3) ? 16'd31 : 16'd0,
                           (dlv_kind[n] == 3'd3) ? 32'd900 : 32'd0);
        report_hold = 1'b0;
        idle(200);
        frame(2'd0, 1'b1, 16'd0, 32'h1000_000a, 11'd10, 8'h10);
        idle(200);
        check(dlv_conn[delivered-1] == 16'd0 && dlv_seq[delivered-1] == 32'h1000_000a && drops[16] == 0,
              "connection 0's next segment delivered after discarded exceptions");
        flush_command(8'd90);
        wait_done(1);
        check(host_mem[8*0+5][31:0] == 32'h1000_0014 && host_mem[8*31+5][31:0] == 32'd1010,
              "no restore from discarded exception, unknown-connection and SYN deliveries");

        // 25: a restore's entry stays past its miss timeout and fetches again
        $display("case 25 at cycle %0d", cycle);
        restart;
        warm(16'd36, 32'd1000);
        report_hold = 1'b1;
        frame(2'd0, 1'b1, 16'd36, 32'd1010, 11'd300, 8'h10);
        idle(100);
        review_ticket = dlv_tick[delivered-1];
        report_head = report_tail;
        report_hold = 1'b0;
        for (n = 1; n < 5; n = n + 1)
            warm(16'd36 + 512 * n, 32'd1000);
        check(host_mem[8*36+5][31:0] == 32'd1310, "connection 36 evicted with rcv_nxt 1310");
        miss_timeout = 24'd400;
        link_up = 1'b0;
        @(negedge clk); link_cold_restart = 1'b1;
        @(negedge clk); link_cold_restart = 1'b0;
        idle(200);
        host_hold = 1'b1;
        link_up = 1'b1;
        before = fetches;
        report_discard(review_ticket, 16'd36, 32'd1010);
        idle(1200);
        host_hold = 1'b0;
        idle(4000);
        check(timeouts >= 1 && fetches >= before + 2 && installs == 6 && stat_miss_entries == 7'd0,
              "the restore's entry fetched again after its miss timeout and installed");
        t = acks;
        frame(2'd1, 1'b1, 16'd36, 32'd1010, 11'd300, 8'h10);
        idle(600);
        check(dlv_conn[delivered-1] == 16'd36 && dlv_seq[delivered-1] == 32'd1010 && drops[18] == 0,
              "retransmission delivered after the restore's miss timeout");
        check(acks == t + 1 && last_ack_number == 32'd1310 && !last_ack_duplicate &&
              last_ack_ticket == dlv_tick[delivered-1] + 10'd1,
              "the retransmission's ACK of 1310 waits for its delivery");

        check(min_issue_gap == 4, "pipeline issues at most once every 4 clocks, and does reach that rate");
        $display("RESULT tb_ctx_unit pass %0d fail %0d", passed, failed);
        $finish;
    end

    initial begin
        #60000000;
        $display("FAIL time-out");
        $display("RESULT tb_ctx_unit pass %0d fail %0d", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
