// Bad-block window of link_rx_align: eight bad blocks in a row at every phase
`timescale 1ns/1ps
`default_nettype none

module window_tb;
    localparam [63:0] TRAIN_BEAT0 = {32'h544F_4554, 32'd0};
    localparam [63:0] TRAIN_BEAT1 = 64'hF0E1_D2C3_B4A5_9687;
    localparam [63:0] TRAIN_BEAT2 = 64'h1E2D_3C4B_5A69_7887;
    // bit 8 is the sender's lock flag
    localparam [199:0] TRAIN_BLOCK = {TRAIN_BEAT2, TRAIN_BEAT1, TRAIN_BEAT0 | 64'd1, 6'b101010, 2'b10};
    localparam [199:0] DATA_BLOCK  = {192'd0, 6'b000000, 2'b01};
    localparam [199:0] BAD_BLOCK   = {192'd0, 6'b000000, 2'b00};
    localparam PHASES = 256;
    localparam BURST = 8;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #2.5 clk = ~clk;

    // block source, word 0 first
    reg  [199:0] block = TRAIN_BLOCK;
    reg  [2:0]   word_index = 3'd0;
    reg          send_data = 1'b0;
    integer      bad_left = 0;
    integer      blocks_sent = 0;
    wire [39:0]  word = block[40 * word_index +: 40];

    always @(posedge clk) begin
        word_index <= (word_index == 3'd4) ? 3'd0 : word_index + 1'b1;
        if (word_index == 3'd4) begin
            blocks_sent <= blocks_sent + 1;
            if (bad_left > 0) begin
                block    <= BAD_BLOCK;
                bad_left <= bad_left - 1;
            end else begin
                block <= send_data ? DATA_BLOCK : TRAIN_BLOCK;
            end
        end
    end

    // lane n arrives n mod 3 bits late
    reg  [39:0] previous = 40'd0;
    reg  [39:0] rx_word;
    integer lane;
    always @(posedge clk) begin
        previous <= word;
        for (lane = 0; lane < 10; lane = lane + 1)
            rx_word[4 * lane +: 4] <= {word[4 * lane +: 4], previous[4 * lane +: 4]} >> (4 - lane % 3);
    end

    wire [9:0]  dly_loadn, dly_move, dly_direction;
    wire        locked, peer_locked, peer_train, heartbeat;
    wire        beat_valid, block_error;
    wire [65:0] beat_data;

    link_rx_align #(.START_WAIT(16), .SETTLE(2), .WINDOW(8)) dut (
        .clk(clk), .rst(rst), .rx_word(rx_word),
        .dly_loadn(dly_loadn), .dly_move(dly_move), .dly_direction(dly_direction),
        .retrain_request(1'b0), .locked(locked), .peer_locked(peer_locked), .peer_train(peer_train),
        .heartbeat(heartbeat), .beat_valid(beat_valid), .beat_data(beat_data), .block_error(block_error));

    task wait_blocks(input integer count);
        integer target;
        begin
            target = blocks_sent + count;
            while (blocks_sent < target) @(posedge clk);
        end
    endtask

    integer phase, start, missed, early, errors_seen;
    reg seven_only;

    always @(posedge clk)
        if (block_error)
            errors_seen = errors_seen + 1;

    initial begin
        missed = 0;
        early = 0;
        seven_only = $test$plusargs("seven");
        repeat (10) @(posedge clk);
        rst = 1'b0;

        // Each phase trains, then sends data blocks and, that many blocks after
        // the lock, a run of bad blocks that must take the lock away.
        for (phase = 0; phase < PHASES; phase = phase + 1) begin
            send_data = 1'b0;
            start = blocks_sent;
            while (!locked && blocks_sent - start < 4000) @(posedge clk);
            if (!locked) begin
                $display("FAIL phase %0d: no lock", phase);
                $finish;
            end
            send_data = 1'b1;
            wait_blocks(phase);
            if (!locked) begin
                $display("FAIL phase %0d: lock lost on good blocks", phase);
                $finish;
            end
            errors_seen = 0;
            bad_left = seven_only ? BURST - 1 : BURST;
            wait_blocks(BURST + 8);
            if (locked) begin
                if (!seven_only) begin
                    $display("miss phase %0d: lock held through %0d bad blocks", phase, errors_seen);
                    missed = missed + 1;
                end
                // a run too short to count leaves the receiver locked, so force a retrain
                send_data = 1'b0;
                bad_left = 16 * BURST;
                while (locked) @(posedge clk);
                bad_left = 0;
            end else if (seven_only || errors_seen < BURST) begin
                $display("early phase %0d: lock lost after %0d bad blocks", phase, errors_seen);
                early = early + 1;
            end
        end

        if (missed == 0 && early == 0)
            $display("window: PASS");
        else
            $display("window: FAIL, %0d of %0d phases missed, %0d early", missed, PHASES, early);
        $finish;
    end

    initial begin
        #200_000_000;
        $display("window: FAIL, time-out");
        $finish;
    end
endmodule
`default_nettype wire
