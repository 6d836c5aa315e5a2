`timescale 1ns/1ps
`default_nettype none

// frame_mover: deliveries at every byte offset with trims, parking (whole
// frames too), replay segments, release order, back-pressure on both link inputs and the commit
// epoch across a cold restart
module tb_frame_mover;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    integer seed;
    integer errors;
    integer checks;

    // Port FIFO model
    reg  [63:0]  fifo_mem [0:4095];
    reg  [255:0] rd_data;
    wire [3:0]   rd_en;
    wire [39:0]  rd_addr;
    integer p;
    always @(posedge clk)
        for (p = 0; p < 4; p = p + 1)
            if (rd_en[p])
                rd_data[64*p +: 64] <= fifo_mem[p*1024 + rd_addr[10*p +: 10]];

    // Parking RAM model
    reg  [63:0] park_mem [0:4095];
    wire        pk_wr_en;
    wire [11:0] pk_wr_addr;
    wire [63:0] pk_wr_data;
    wire        pk_rd_en;
    wire [11:0] pk_rd_addr;
    reg  [63:0] pk_rd_data;
    always @(posedge clk) begin
        if (pk_wr_en)
            park_mem[pk_wr_addr] <= pk_wr_data;
        if (pk_rd_en)
            pk_rd_data <= park_mem[pk_rd_addr];
    end

    // Records
    localparam MAXREC = 400;
    reg [1:0]   r_action [0:MAXREC-1];
    reg [255:0] r_desc   [0:MAXREC-1];
    reg [9:0]   r_addr   [0:MAXREC-1];
    reg [9:0]   r_next   [0:MAXREC-1];
    reg [1:0]   r_port   [0:MAXREC-1];
    reg [2:0]   r_queue  [0:MAXREC-1];
    reg         r_whole  [0:MAXREC-1];
    reg [10:0]  r_trim   [0:MAXREC-1];
    reg [10:0]  r_len    [0:MAXREC-1];
    reg [15:0]  r_conn   [0:MAXREC-1];
    reg [9:0]   r_ticket [0:MAXREC-1];
    reg [2:0]   r_kind   [0:MAXREC-1];
    reg [8:0]   r_cell0  [0:MAXREC-1];
    integer     record_count;
    integer     record_sent;

    reg [9:0] port_pointer [0:3];

    // Expected class-H beats
    localparam MAXBEAT = 40000;
    reg [64:0] expect_hi [0:MAXBEAT-1];
    integer    expect_hi_count;
    integer    got_hi_count;
    reg [64:0] expect_lo [0:MAXBEAT-1];
    integer    expect_lo_count;
    integer    got_lo_count;

    // Expected releases per port
    reg [9:0] expect_release [0:4*MAXREC-1];
    integer   expect_release_count [0:3];
    integer   got_release_count [0:3];

    // Park cells handed out and expected contents
    reg [8:0] park_cells [0:2047];
    integer   park_cells_count;
    integer   park_cells_given;
    reg [63:0] expect_park_word [0:4095];
    reg [7:0]  expect_park_bytes [0:4095];
    reg        expect_park_valid [0:4095];

    // Commits and the link's cold-restart epoch
    reg          take_valid;
    reg  [3:0]   cold_epoch;
    reg  [3:0]   expect_epoch;
    integer      takes_owed;
    always @(posedge clk) begin
        take_valid <= (takes_owed > 0);
        if (takes_owed > 0)
            takes_owed = takes_owed - 1;
    end

    // DUT
    reg          disp_valid;
    wire         disp_ready;
    reg  [1:0]   disp_action;
    reg  [287:0] disp_meta;
    reg  [2:0]   disp_queue;
    reg          disp_whole;
    reg  [10:0]  disp_trim, disp_len;
    reg  [15:0]  disp_conn_id;
    reg  [9:0]   disp_ticket;
    reg  [2:0]   disp_kind;

    wire         park_cell_valid;
    wire         park_cell_ready;
    wire [8:0]   park_cell_index;
    wire [3:0]   release_valid;
    wire [39:0]  release_ptr;
    wire         up_hi_valid, up_hi_last;
    reg          up_hi_ready;
    wire [63:0]  up_hi_data;

    reg          rp_valid;
    wire         rp_ready;
    reg  [2:0]   rp_queue, rp_kind;
    reg  [10:0]  rp_trim, rp_len;
    reg  [15:0]  rp_conn_id;
    reg  [9:0]   rp_ticket;
    reg  [5:0]   rp_entry;
    reg          rp_last;
    reg  [255:0] rp_desc;
    wire         rp_cell_valid;
    wire         rp_cell_ready;
    wire [8:0]   rp_cell_index;
    wire         rp_free_valid;
    wire [8:0]   rp_free_index;
    wire         rp_sent_valid;
    wire [5:0]   rp_sent_entry;
    wire         lo_valid, lo_last;
    reg          lo_ready;
    wire [63:0]  lo_data;
    wire         note_valid;
    wire [9:0]   note_ticket;
    wire [2:0]   note_queue;
    wire [1:0]   note_port;

    frame_mover dut (
        .clk(clk), .rst(rst),
        .take_valid(take_valid), .cold_epoch(cold_epoch),
        .disp_valid(disp_valid), .disp_ready(disp_ready), .disp_action(disp_action),
        .disp_meta(disp_meta), .disp_queue(disp_queue), .disp_class(1'b0), .disp_whole(disp_whole),
        .disp_trim(disp_trim), .disp_len(disp_len), .disp_conn_id(disp_conn_id),
        .disp_conn_valid(1'b1), .disp_ticket(disp_ticket), .disp_kind(disp_kind), .disp_cells(7'd0),
        .park_cell_valid(park_cell_valid), .park_cell_ready(park_cell_ready),
        .park_cell_index(park_cell_index),
        .pk_wr_en(pk_wr_en), .pk_wr_addr(pk_wr_addr), .pk_wr_data(pk_wr_data),
        .rd_en(rd_en), .rd_addr(rd_addr), .rd_data(rd_data),
        .release_valid(release_valid), .release_ptr(release_ptr),
        .up_hi_valid(up_hi_valid), .up_hi_ready(up_hi_ready), .up_hi_data(up_hi_data),
        .up_hi_last(up_hi_last),
        .rp_valid(rp_valid), .rp_ready(rp_ready), .rp_queue(rp_queue), .rp_kind(rp_kind),
        .rp_trim(rp_trim), .rp_len(rp_len), .rp_conn_id(rp_conn_id), .rp_ticket(rp_ticket),
        .rp_entry(rp_entry), .rp_last(rp_last), .rp_desc(rp_desc),
        .rp_cell_valid(rp_cell_valid), .rp_cell_ready(rp_cell_ready), .rp_cell_index(rp_cell_index),
        .pk_rd_en(pk_rd_en), .pk_rd_addr(pk_rd_addr), .pk_rd_data(pk_rd_data),
        .rp_free_valid(rp_free_valid), .rp_free_index(rp_free_index),
        .rp_sent_valid(rp_sent_valid), .rp_sent_entry(rp_sent_entry),
        .lo_valid(lo_valid), .lo_ready(lo_ready), .lo_data(lo_data), .lo_last(lo_last),
        .note_valid(note_valid), .note_ticket(note_ticket), .note_queue(note_queue),
        .note_port(note_port)
    );

    // Park cell stream
    assign park_cell_valid = (park_cells_given < park_cells_count);
    assign park_cell_index = park_cells[park_cells_given];
    always @(posedge clk)
        if (park_cell_valid && park_cell_ready)
            park_cells_given <= park_cells_given + 1;

    // Replay cell stream
    reg [8:0] rp_cells [0:2047];
    integer   rp_cells_count;
    integer   rp_cells_given;
    assign rp_cell_valid = (rp_cells_given < rp_cells_count);
    assign rp_cell_index = rp_cells[rp_cells_given];
    always @(posedge clk)
        if (rp_cell_valid && rp_cell_ready)
            rp_cells_given <= rp_cells_given + 1;

    reg [7:0] freed_count [0:511];
    integer   popped_count [0:511];
    integer   sent_count;
    integer   sent_expected;
    integer   note_count;
    integer   c;

    always @(posedge clk) begin
        if (rp_cell_valid && rp_cell_ready)
            popped_count[rp_cell_index] <= popped_count[rp_cell_index] + 1;
        if (rp_free_valid)
            freed_count[rp_free_index] <= freed_count[rp_free_index] + 1;
        if (rp_sent_valid)
            sent_count <= sent_count + 1;
        if (note_valid)
            note_count <= note_count + 1;
    end

    // Back-pressure
    integer hi_stall, lo_stall;
    always @(posedge clk) begin
        up_hi_ready <= (($random(seed) & 255) >= hi_stall);
        lo_ready    <= (($random(seed) & 255) >= lo_stall);
    end

    // Sinks
    always @(posedge clk) begin
        if (!rst && up_hi_valid && up_hi_ready) begin
            checks = checks + 1;
            if (got_hi_count >= expect_hi_count) begin
                errors = errors + 1;
                $display("FAIL hi: unexpected beat %h", up_hi_data);
            end else if ({up_hi_last, up_hi_data} !== expect_hi[got_hi_count]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL hi beat %0d: got %b %h expected %b %h", got_hi_count,
                             up_hi_last, up_hi_data, expect_hi[got_hi_count][64],
                             expect_hi[got_hi_count][63:0]);
            end
            got_hi_count = got_hi_count + 1;
        end
        if (!rst && lo_valid && lo_ready) begin
            checks = checks + 1;
            if (got_lo_count >= expect_lo_count) begin
                errors = errors + 1;
                $display("FAIL lo: unexpected beat %h", lo_data);
            end else if ({lo_last, lo_data} !== expect_lo[got_lo_count]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("FAIL lo beat %0d: got %b %h expected %b %h", got_lo_count,
                             lo_last, lo_data, expect_lo[got_lo_count][64],
                             expect_lo[got_lo_count][63:0]);
            end
            got_lo_count = got_lo_count + 1;
        end
        for (p = 0; p < 4; p = p + 1)
            if (!rst && release_valid[p]) begin
                checks = checks + 1;
                if (got_release_count[p] >= expect_release_count[p] ||
                    release_ptr[10*p +: 10] !== expect_release[p*MAXREC + got_release_count[p]]) begin
                    errors = errors + 1;
                    $display("FAIL release port %0d #%0d: %0d", p, got_release_count[p],
                             release_ptr[10*p +: 10]);
                end
                got_release_count[p] = got_release_count[p] + 1;
            end
    end

    // Frame bytes in the port FIFO
    function [7:0] fifo_byte;
        input integer port;
        input [9:0] word;
        input integer k;
        reg [9:0] w;
        reg [63:0] d;
        begin
            w = word + k / 8;
            d = fifo_mem[port*1024 + w];
            fifo_byte = d[8*(k % 8) +: 8];
        end
    endfunction

    task push_hi;
        input last;
        input [63:0] data;
        begin
            expect_hi[expect_hi_count] = {last, data};
            expect_hi_count = expect_hi_count + 1;
        end
    endtask

    task push_lo;
        input last;
        input [63:0] data;
        begin
            expect_lo[expect_lo_count] = {last, data};
            expect_lo_count = expect_lo_count + 1;
        end
    endtask

    // Build one record in a port FIFO and its expected effects
    task add_record;
        input integer port;
        input [1:0]   action;
        input integer frame_len;
        input integer offset;
        input integer whole;
        input integer trim;
        input integer len;
        integer words, k, n, first, w, cells, i;
        reg [9:0] addr;
        reg [63:0] d0, d1, d2, d3, beat;
        reg [31:0] seq;
        integer payload, parked, start;
        begin
            n = record_count;
            addr = port_pointer[port] + 10'd4;
            words = (frame_len + 7) / 8;
            for (k = 0; k < words; k = k + 1)
                fifo_mem[port*1024 + ((addr + k) % 1024)] = {$random(seed), $random(seed)};
            payload = frame_len - offset;
            seq = $random(seed);
            d0 = {$random(seed), $random(seed)};
            d1 = {$random(seed), seq};
            d2 = {$random(seed), 16'h0000 | $random(seed), 8'h10 | ($random(seed) & 8'h09), offset[7:0]};
            d3 = {16'h0000 | $random(seed), 4'd0, 4'd0, frame_len[10:0], payload[10:0], 18'd0};
            r_desc[n]   = {d3, d2, d1, d0};
            r_addr[n]   = addr;
            r_next[n]   = addr + words;
            r_port[n]   = port;
            r_action[n] = action;
            r_queue[n]  = $random(seed);
            r_whole[n]  = whole;
            r_trim[n]   = trim;
            r_len[n]    = len;
            r_conn[n]   = $random(seed);
            r_ticket[n] = n;
            r_kind[n]   = whole ? 3'd1 : 3'd0;
            port_pointer[port] = addr + words;
            expect_release[port*MAXREC + expect_release_count[port]] = addr + words;
            expect_release_count[port] = expect_release_count[port] + 1;

            if (action == 2'd1) begin
                push_hi(1'b0, {4'd1, 8'd0, expect_epoch, r_queue[n], 1'b1, 1'b1, len[10:0], r_conn[n], r_ticket[n],
                               r_kind[n], port[1:0], whole[0]});
                push_hi(1'b0, {seq + (whole ? 32'd0 : trim[31:0]), d2[63:32]});
                push_hi(len == 0, {d2[31:8], len[10:0], 13'd0, d3[63:48]});
                first = whole ? 0 : offset + trim;
                for (k = 0; k < len; k = k + 8) begin
                    beat = 64'd0;
                    for (i = 0; i < 8; i = i + 1)
                        if (k + i < len)
                            beat[8*i +: 8] = fifo_byte(port, addr, first + k + i);
                    push_hi(k + 8 >= len, beat);
                end
            end

            // A whole park (SYN or RST) keeps the frame from byte 0 instead of the payload
            if (action == 2'd2) begin
                parked = whole ? frame_len : payload;
                start  = whole ? 0 : offset;
                cells  = (32 + parked + 63) / 64;
                r_cell0[n] = park_cells_count;
                for (k = 0; k < cells; k = k + 1) begin
                    park_cells[park_cells_count] = (park_cells_count * 37) % 256;
                    park_cells_count = park_cells_count + 1;
                end
                // Words of the cell chain
                for (w = 0; w < 4 + (parked + 7) / 8; w = w + 1) begin
                    i = park_cells[r_cell0[n] + w / 8] * 8 + (w % 8);
                    if (w == 3) begin
                        expect_park_word[i]  = {d3[63:2], port[1:0]};
                        expect_park_bytes[i] = 8;
                    end else if (w < 4) begin
                        expect_park_word[i]  = r_desc[n][64*w +: 64];
                        expect_park_bytes[i] = 8;
                    end else begin
                        beat = 64'd0;
                        for (k = 0; k < 8; k = k + 1)
                            if ((w - 4) * 8 + k < parked)
                                beat[8*k +: 8] = fifo_byte(port, addr, start + (w - 4) * 8 + k);
                        expect_park_word[i]  = beat;
                        expect_park_bytes[i] = (parked - (w - 4) * 8 >= 8) ? 8 : parked - (w - 4) * 8;
                    end
                    expect_park_valid[i] = 1'b1;
                end
            end
            record_count = record_count + 1;
        end
    endtask

    // Disposition driver
    integer gap;
    always @(posedge clk) begin
        if (rst) begin
            disp_valid <= 1'b0;
        end else begin
            if (disp_valid && disp_ready) begin
                disp_valid  <= 1'b0;
                record_sent = record_sent + 1;
            end
            if ((!disp_valid || disp_ready) && record_sent < record_count && ($random(seed) & 3) >= gap) begin
                disp_valid   <= 1'b1;
                disp_action  <= r_action[record_sent];
                disp_meta    <= {10'd0, r_port[record_sent], r_next[record_sent], r_addr[record_sent],
                                 r_desc[record_sent]};
                disp_queue   <= r_queue[record_sent];
                disp_whole   <= r_whole[record_sent];
                disp_trim    <= r_trim[record_sent];
                disp_len     <= r_len[record_sent];
                disp_conn_id <= r_conn[record_sent];
                disp_ticket  <= r_ticket[record_sent];
                disp_kind    <= r_kind[record_sent];
            end
        end
    end

    // Replay records
    localparam MAXRP = 200;
    reg [255:0] q_desc  [0:MAXRP-1];
    reg [10:0]  q_trim  [0:MAXRP-1];
    reg [10:0]  q_len   [0:MAXRP-1];
    reg [2:0]   q_kind  [0:MAXRP-1];
    reg         q_last  [0:MAXRP-1];
    integer     rp_count, rp_sent_index;
    integer     next_cell;

    task add_replay;
        input integer payload;
        input integer trim;
        input integer len;
        input integer kind;
        input integer last;
        integer cells, k, w, i, n, first_cell, segment, left, s, bytes, port;
        reg [63:0] d0, d1, d2, d3, beat;
        reg [31:0] seq;
        reg [7:0] bytes_of [0:2047];
        begin
            n = rp_count;
            cells = (32 + payload + 63) / 64;
            seq = $random(seed);
            d0 = {$random(seed), $random(seed)};
            d1 = {$random(seed), seq};
            d2 = {$random(seed), 16'h0000 | $random(seed), 8'h18, 8'd54};
            port = $random(seed) & 3;
            d3 = {16'h0000 | $random(seed), 4'd0, 4'd0, 11'd0, payload[10:0], 16'd0, port[1:0]};
            q_desc[n] = {d3, d2, d1, d0};
            q_trim[n] = trim;
            q_len[n]  = len;
            q_kind[n] = kind;
            q_last[n] = last;
            first_cell = rp_cells_count;
            for (k = 0; k < cells; k = k + 1) begin
                rp_cells[rp_cells_count] = 256 + next_cell;
                next_cell = (next_cell + 5) % 256;
                rp_cells_count = rp_cells_count + 1;
            end
            for (k = 0; k < payload; k = k + 1)
                bytes_of[k] = $random(seed);
            for (w = 0; w < cells * 8; w = w + 1) begin
                i = rp_cells[first_cell + w / 8] * 8 + (w % 8);
                if (w < 4)
                    park_mem[i] = q_desc[n][64*w +: 64];
                else begin
                    beat = {$random(seed), $random(seed)};
                    for (k = 0; k < 8; k = k + 1)
                        if ((w - 4) * 8 + k < payload)
                            beat[8*k +: 8] = bytes_of[(w - 4) * 8 + k];
                    park_mem[i] = beat;
                end
            end
            // Expected segments
            left = len;
            s = 0;
            segment = 0;
            while (segment == 0 || left > 0) begin
                bytes = (left > 256) ? 256 : left;
                push_lo(1'b0, {4'd1, 8'd0, expect_epoch, 3'd6, segment == 0 ? 1'b1 : 1'b0, left <= 256 ? 1'b1 : 1'b0,
                               bytes[10:0], 16'h5A00 | n[7:0], n[9:0], kind[2:0], port[1:0], 1'b0});
                if (segment == 0) begin
                    push_lo(1'b0, {seq + trim[31:0], d2[63:32]});
                    push_lo(len == 0, {d2[31:8], len[10:0], 13'd0, d3[63:48]});
                end
                for (k = 0; k < bytes; k = k + 8) begin
                    beat = 64'd0;
                    for (i = 0; i < 8; i = i + 1)
                        if (k + i < bytes)
                            beat[8*i +: 8] = bytes_of[trim + s + k + i];
                    push_lo(k + 8 >= bytes, beat);
                end
                s = s + bytes;
                left = left - bytes;
                segment = segment + 1;
            end
            if (last)
                sent_expected = sent_expected + 1;
            rp_count = rp_count + 1;
        end
    endtask

    // A SYN (kind 3, replayed whole) or RST (kind 4, released) parked whole.
    // The release carries the payload from the payload offset.
    task add_whole_replay;
        input integer length;
        input integer offset;
        input integer payload;
        input integer kind;
        input integer last;
        integer cells, k, w, i, n, first_cell, segment, left, s, bytes, port, start, len;
        reg [63:0] d0, d1, d2, d3, beat;
        reg [31:0] seq;
        reg [7:0] bytes_of [0:2047];
        begin
            n = rp_count;
            cells = (32 + length + 63) / 64;
            start = (kind == 3) ? 0 : offset;
            len   = (kind == 3) ? length : payload;
            seq = $random(seed);
            d0 = {$random(seed), $random(seed)};
            d1 = {$random(seed), seq};
            d2 = {$random(seed), 16'h0000 | $random(seed), (kind == 3) ? 8'h02 : 8'h14, offset[7:0]};
            port = $random(seed) & 3;
            d3 = {16'h0000 | $random(seed), 8'd0, length[10:0], payload[10:0], 16'd0, port[1:0]};
            q_desc[n] = {d3, d2, d1, d0};
            q_trim[n] = 0;
            q_len[n]  = len;
            q_kind[n] = kind;
            q_last[n] = last;
            first_cell = rp_cells_count;
            for (k = 0; k < cells; k = k + 1) begin
                rp_cells[rp_cells_count] = 256 + next_cell;
                next_cell = (next_cell + 5) % 256;
                rp_cells_count = rp_cells_count + 1;
            end
            for (k = 0; k < length; k = k + 1)
                bytes_of[k] = $random(seed);
            for (w = 0; w < cells * 8; w = w + 1) begin
                i = rp_cells[first_cell + w / 8] * 8 + (w % 8);
                if (w < 4)
                    park_mem[i] = q_desc[n][64*w +: 64];
                else begin
                    beat = {$random(seed), $random(seed)};
                    for (k = 0; k < 8; k = k + 1)
                        if ((w - 4) * 8 + k < length)
                            beat[8*k +: 8] = bytes_of[(w - 4) * 8 + k];
                    park_mem[i] = beat;
                end
            end
            left = len;
            s = 0;
            segment = 0;
            while (segment == 0 || left > 0) begin
                bytes = (left > 256) ? 256 : left;
                push_lo(1'b0, {4'd1, 8'd0, expect_epoch, 3'd6, segment == 0 ? 1'b1 : 1'b0, left <= 256 ? 1'b1 : 1'b0,
                               bytes[10:0], 16'h5A00 | n[7:0], n[9:0], kind[2:0], port[1:0], kind == 3});
                if (segment == 0) begin
                    push_lo(1'b0, {seq, d2[63:32]});
                    push_lo(len == 0, {d2[31:8], len[10:0], 13'd0, d3[63:48]});
                end
                for (k = 0; k < bytes; k = k + 8) begin
                    beat = 64'd0;
                    for (i = 0; i < 8; i = i + 1)
                        if (k + i < bytes)
                            beat[8*i +: 8] = bytes_of[start + s + k + i];
                    push_lo(k + 8 >= bytes, beat);
                end
                s = s + bytes;
                left = left - bytes;
                segment = segment + 1;
            end
            if (last)
                sent_expected = sent_expected + 1;
            rp_count = rp_count + 1;
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            rp_valid <= 1'b0;
        end else begin
            if (rp_valid && rp_ready) begin
                rp_valid <= 1'b0;
                rp_sent_index = rp_sent_index + 1;
            end
            if ((!rp_valid || rp_ready) && rp_sent_index < rp_count && ($random(seed) & 3) >= gap) begin
                rp_valid   <= 1'b1;
                rp_queue   <= 3'd6;
                rp_kind    <= q_kind[rp_sent_index];
                rp_trim    <= q_trim[rp_sent_index];
                rp_len     <= q_len[rp_sent_index];
                rp_conn_id <= 16'h5A00 | rp_sent_index[7:0];
                rp_ticket  <= rp_sent_index[9:0];
                rp_entry   <= rp_sent_index[5:0];
                rp_last    <= q_last[rp_sent_index];
                rp_desc    <= q_desc[rp_sent_index];
            end
        end
    end

    // Each note names one delivery, once, with its queue and port. A replay
    // note that meets a port delivery's note in the same clock is counted.
    reg     hi_noted [0:MAXREC-1];
    reg     lo_noted [0:MAXREC-1];
    integer note_errors, note_meets;
    always @(posedge clk) begin
        if (!rst && note_valid) begin
            if (note_ticket < record_count && r_action[note_ticket] == 2'd1 && !hi_noted[note_ticket] &&
                note_queue == r_queue[note_ticket] && note_port == r_port[note_ticket])
                hi_noted[note_ticket] = 1'b1;
            else if (note_ticket < rp_count && !lo_noted[note_ticket] && note_queue == 3'd6 &&
                     note_port == q_desc[note_ticket][193:192])
                lo_noted[note_ticket] = 1'b1;
            else begin
                note_errors = note_errors + 1;
                $display("FAIL note ticket %0d queue %0d port %0d matches no delivery still owed",
                         note_ticket, note_queue, note_port);
            end
        end
        if (!rst && dut.hi_note && dut.lo_note_valid)
            note_meets = note_meets + 1;
    end

    task wait_idle;
        integer t;
        begin
            t = 0;
            while ((record_sent < record_count || got_hi_count < expect_hi_count ||
                    rp_sent_index < rp_count || got_lo_count < expect_lo_count) && t < 200000) begin
                @(posedge clk);
                t = t + 1;
            end
            repeat (20) @(posedge clk);
            if (t >= 200000) begin
                errors = errors + 1;
                $display("FAIL time-out: records %0d/%0d hi %0d/%0d lo %0d/%0d", record_sent, record_count,
                         got_hi_count, expect_hi_count, got_lo_count, expect_lo_count);
            end
        end
    endtask

    // every parked word as expected, every park cell taken
    task check_park;
        integer w, b;
        begin
            for (w = 0; w < 4096; w = w + 1)
                if (expect_park_valid[w]) begin
                    checks = checks + 1;
                    for (b = 0; b < expect_park_bytes[w]; b = b + 1)
                        if (park_mem[w][8*b +: 8] !== expect_park_word[w][8*b +: 8]) begin
                            errors = errors + 1;
                            if (errors < 20)
                                $display("FAIL park word %0d byte %0d: %h expected %h", w, b,
                                         park_mem[w], expect_park_word[w]);
                        end
                end
            if (park_cells_given != park_cells_count) begin
                errors = errors + 1;
                $display("FAIL park cells popped %0d of %0d", park_cells_given, park_cells_count);
            end
        end
    endtask

    integer i, j, off, plen, trim, len, fl, port, action;
    integer phase_errors;
    integer pass_count, fail_count;

    task report;
        input [8*40-1:0] name;
        begin
            if (errors == phase_errors) begin
                pass_count = pass_count + 1;
                $display("PASS %0s", name);
            end else begin
                fail_count = fail_count + 1;
                $display("FAIL %0s (%0d errors)", name, errors - phase_errors);
            end
            phase_errors = errors;
        end
    endtask

    initial begin
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) ;
        errors = 0; checks = 0; phase_errors = 0; pass_count = 0; fail_count = 0;
        record_count = 0; record_sent = 0;
        expect_hi_count = 0; got_hi_count = 0; expect_lo_count = 0; got_lo_count = 0;
        park_cells_count = 0; park_cells_given = 0;
        rp_cells_count = 0; rp_cells_given = 0; rp_count = 0; rp_sent_index = 0;
        sent_count = 0; sent_expected = 0; note_count = 0; next_cell = 0;
        note_errors = 0; note_meets = 0;
        takes_owed = 0; cold_epoch = 4'd0; expect_epoch = 4'd0;
        for (i = 0; i < MAXREC; i = i + 1) begin
            hi_noted[i] = 1'b0;
            lo_noted[i] = 1'b0;
        end
        hi_stall = 0; lo_stall = 0; gap = 0;
        for (i = 0; i < 4; i = i + 1) begin
            expect_release_count[i] = 0;
            got_release_count[i] = 0;
            port_pointer[i] = 10'd1000 - 10'd4 * i[9:0];
        end
        for (i = 0; i < 4096; i = i + 1) begin
            expect_park_valid[i] = 1'b0;
            park_mem[i] = 64'd0;
        end
        for (i = 0; i < 512; i = i + 1) begin
            freed_count[i] = 0;
            popped_count[i] = 0;
        end
        repeat (5) @(posedge clk);
        rst = 1'b0;

        // Every payload offset lane, with trims, no back-pressure
        for (off = 54; off < 62; off = off + 1)
            for (j = 0; j < 4; j = j + 1) begin
                fl = 60 + ($random(seed) & 255);
                plen = fl - off;
                trim = (j == 0) ? 0 : ($random(seed) & 32'h7fff) % (plen + 1);
                add_record(j, 2'd1, fl, off, 0, trim, plen - trim);
            end
        wait_idle;
        report("deliver offsets 0..7 with trims");

        // Minimum-size frames back to back: 64-byte frames, 6-byte payloads
        for (j = 0; j < 40; j = j + 1)
            add_record(j % 4, 2'd1, 60, 54, 0, 0, 6);
        i = 0;
        while (record_sent < record_count) begin
            @(posedge clk);
            i = i + 1;
        end
        wait_idle;
        if (i > 40 * 15) begin
            errors = errors + 1;
            $display("FAIL minimum-size rate: %0d cycles for 40 records", i);
        end
        $display("INFO 40 minimum-size deliveries took %0d cycles", i);
        report("minimum-size rate");

        // Maximum-size whole frames must stream at one beat a cycle
        for (j = 0; j < 8; j = j + 1)
            add_record(j % 4, 2'd1, 1514, 54, 1, 0, 1514);
        while (!(up_hi_valid && up_hi_ready)) @(posedge clk);
        i = 0;
        c = got_hi_count;
        while (got_hi_count < expect_hi_count) begin
            @(posedge clk);
            i = i + 1;
        end
        wait_idle;
        $display("INFO %0d beats of maximum-size deliveries in %0d cycles", got_hi_count - c, i);
        if ((got_hi_count - c) * 100 < i * 97) begin
            errors = errors + 1;
            $display("FAIL maximum-size beat rate below 97%%");
        end
        report("maximum-size beat rate");

        // Whole frames, zero-length deliveries, discards
        for (j = 0; j < 12; j = j + 1) begin
            fl = 60 + ($random(seed) & 1023);
            add_record(j % 4, 2'd1, fl, 54, 1, 0, fl);
            add_record((j + 1) % 4, 2'd0, 60, 54, 0, 0, 0);
            add_record((j + 2) % 4, 2'd1, 80, 58, 0, 22, 0);
        end
        wait_idle;
        report("whole, zero-length, discard");

        // Random mix under back-pressure, wrapping the port FIFOs
        hi_stall = 100; gap = 2;
        for (j = 0; j < 120; j = j + 1) begin
            port = $random(seed) & 3;
            off = 54 + (($random(seed) & 15) % 10);
            fl = 60 + (($random(seed) & 32'hffff) % 1459);
            plen = fl - off;
            action = (($random(seed) & 7) == 0) ? 0 : 1;
            trim = (($random(seed) & 3) == 0) ? ($random(seed) & 32'hffff) % (plen + 1) : 0;
            add_record(port, action[1:0], fl, off, 0, trim, plen - trim);
            if (j % 10 == 9)
                wait_idle;
        end
        wait_idle;
        report("random deliveries with back-pressure");

        // Parking
        hi_stall = 0; gap = 1;
        for (j = 0; j < 30; j = j + 1) begin
            off = 54 + (j % 8);
            fl = 60 + (($random(seed) & 32'hffff) % 400);
            if (j % 10 == 3) fl = off;
            add_record(j % 4, 2'd2, fl, off, 0, 0, 0);
            if (j % 3 == 0)
                add_record((j + 1) % 4, 2'd1, 100, 54, 0, 0, 46);
        end
        wait_idle;
        check_park;
        report("park");

        // SYN and RST frames parked whole, at every payload offset lane
        for (j = 0; j < 16; j = j + 1) begin
            off = 54 + (j % 8) + 8 * (j % 3);
            fl = off + (($random(seed) & 32'hffff) % 300);
            if (j % 5 == 1) fl = 60;
            add_record(j % 4, 2'd2, fl, off, 1, 0, 0);
            if (j % 4 == 0)
                add_record((j + 1) % 4, 2'd1, 100, 54, 0, 0, 46);
        end
        // a last delivery, so the wait covers the last park
        add_record(0, 2'd1, 100, 54, 0, 0, 46);
        wait_idle;
        check_park;
        report("park whole frames");

        // Replay and timeout release, with segments and trims
        lo_stall = 60; gap = 1;
        add_replay(6, 0, 6, 5, 0);
        add_replay(0, 0, 0, 5, 0);
        add_replay(256, 0, 256, 5, 0);
        add_replay(257, 0, 257, 4, 0);
        add_replay(1460, 0, 1460, 5, 1);
        add_replay(1460, 700, 760, 5, 0);
        add_replay(600, 523, 77, 5, 0);
        add_replay(100, 100, 0, 5, 1);
        wait_idle;
        // Batches of eight fit in the 256 cells the testbench uses for replays
        for (j = 0; j < 32; j = j + 1) begin
            if (j % 8 == 0)
                wait_idle;
            plen = ($random(seed) & 32'hffff) % 1461;
            trim = (($random(seed) & 1) == 0) ? 0 : ($random(seed) & 32'hffff) % (plen + 1);
            add_replay(plen, trim, plen - trim, 5, j % 5 == 4);
        end
        // Concurrent hits while replays run
        for (j = 0; j < 20; j = j + 1)
            add_record(j % 4, 2'd1, 200, 54, 0, 0, 146);
        wait_idle;
        if (rp_cells_given != rp_cells_count) begin
            errors = errors + 1;
            $display("FAIL replay cells popped %0d of %0d", rp_cells_given, rp_cells_count);
        end
        for (i = 0; i < 512; i = i + 1)
            if (freed_count[i] != popped_count[i]) begin
                errors = errors + 1;
                $display("FAIL cell %0d freed %0d times, popped %0d", i, freed_count[i], popped_count[i]);
            end
        if (sent_count != sent_expected) begin
            errors = errors + 1;
            $display("FAIL rp_sent %0d expected %0d", sent_count, sent_expected);
        end
        report("replay segments and cell frees");

        // Replays and releases of frames parked whole, at every payload offset lane
        lo_stall = 60; gap = 1;
        for (j = 0; j < 24; j = j + 1) begin
            if (j % 8 == 0)
                wait_idle;
            off = 54 + (j % 8) + 8 * (j % 3);
            plen = (j % 6 == 5) ? 0 : ($random(seed) & 32'hffff) % 400;
            fl = (off + plen < 60) ? 60 : off + plen;
            add_whole_replay(fl, off, plen, (j % 2 == 0) ? 3 : 4, j % 4 == 3);
        end
        wait_idle;
        if (rp_cells_given != rp_cells_count) begin
            errors = errors + 1;
            $display("FAIL replay cells popped %0d of %0d", rp_cells_given, rp_cells_count);
        end
        for (i = 0; i < 512; i = i + 1)
            if (freed_count[i] != popped_count[i]) begin
                errors = errors + 1;
                $display("FAIL cell %0d freed %0d times, popped %0d", i, freed_count[i], popped_count[i]);
            end
        if (sent_count != sent_expected) begin
            errors = errors + 1;
            $display("FAIL rp_sent %0d expected %0d", sent_count, sent_expected);
        end
        report("replays of frames parked whole");

        // Short replays beside minimum-size hits, so that notes meet
        hi_stall = 0; lo_stall = 0; gap = 0;
        c = note_meets;
        for (j = 0; j < 40; j = j + 1) begin
            add_replay(j % 3, 0, j % 3, 5, 0);
            add_record(j % 4, 2'd1, 60, 54, 0, 0, 6);
        end
        wait_idle;
        if (note_meets == c) begin
            errors = errors + 1;
            $display("FAIL no replay note met a port delivery's note");
        end
        report("replay notes beside hits");

        // Release order and delivery notes
        for (p = 0; p < 4; p = p + 1)
            if (got_release_count[p] != expect_release_count[p]) begin
                errors = errors + 1;
                $display("FAIL port %0d releases %0d expected %0d", p, got_release_count[p],
                         expect_release_count[p]);
            end
        c = 0;
        for (i = 0; i < record_count; i = i + 1)
            if (r_action[i] == 2'd1)
                c = c + 1;
        if (note_count != c + rp_count) begin
            errors = errors + 1;
            $display("FAIL notes %0d expected %0d", note_count, c + rp_count);
        end
        errors = errors + note_errors;
        $display("INFO %0d replay notes met a port delivery's note", note_meets);
        report("release order and notes");

        // Back-to-back deliveries leave no idle cycle on the class-H input
        // between messages, so link_tx never sees a gap to start a resend in
        for (j = 0; j < 8; j = j + 1)
            add_record(j % 4, 2'd1, 1514 - 8 * j, 54 + j, j % 2, 0, (j % 2) ? 1514 - 8 * j : 1460 - 9 * j);
        while (!(up_hi_valid && up_hi_ready)) @(posedge clk);
        i = 0;
        c = 0;
        while (got_hi_count < expect_hi_count) begin
            if (up_hi_valid && up_hi_ready)
                c = up_hi_last;
            @(posedge clk);
            if (!up_hi_valid && c && got_hi_count < expect_hi_count)
                i = i + 1;
        end
        wait_idle;
        $display("INFO %0d idle cycles on the class-H input between 8 back-to-back deliveries", i);
        if (i > 0) begin
            errors = errors + 1;
            $display("FAIL class-H input idle for %0d cycles between back-to-back deliveries", i);
        end
        report("back-to-back deliveries");

        // Cold restart: hits and a replay committed before the epoch moves keep
        // the old epoch, although most are taken after it, because their
        // commits are still owed. Once none is owed, new commits take the new one.
        hi_stall = 256; lo_stall = 256; gap = 0;
        takes_owed = 5;
        repeat (10) @(posedge clk);
        for (j = 0; j < 4; j = j + 1)
            add_record(j, 2'd1, 300, 54, 0, 0, 246);
        add_replay(100, 0, 100, 5, 1);
        repeat (40) @(posedge clk);
        cold_epoch = 4'd1;
        repeat (40) @(posedge clk);
        hi_stall = 0; lo_stall = 0;
        wait_idle;
        expect_epoch = 4'd1;
        takes_owed = 3;
        repeat (10) @(posedge clk);
        add_record(1, 2'd1, 120, 54, 0, 0, 66);
        add_record(2, 2'd1, 60, 54, 1, 0, 60);
        add_replay(40, 0, 40, 5, 1);
        wait_idle;
        report("commit epoch across a cold restart");

        $display("RESULT tb_frame_mover checks %0d pass %0d fail %0d", checks, pass_count, fail_count);
        $finish;
    end

endmodule

`default_nettype wire
