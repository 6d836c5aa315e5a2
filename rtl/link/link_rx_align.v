`default_nettype none
// Downstream receiver in the link_rx word clock. Training first sweeps the DELAYF
// taps of all ten lanes together, marking a tap good when a lane repeats itself
// exactly one TRAIN block later, and centres each lane in its longest good run.
// Each lane then slides a 4-bit window over its last 24 bits until it matches the
// TRAIN pattern against one shared block-word counter, which aligns words, blocks
// and lanes at once. Once locked, blocks are checked and their beats are passed on.
module link_rx_align #(
    parameter START_WAIT = 2048,
    parameter SETTLE = 8,
    parameter WINDOW = 256,
    parameter MIN_EYE = 8
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [39:0] rx_word,

    output reg  [9:0]  dly_loadn,
    output reg  [9:0]  dly_move,
    output reg  [9:0]  dly_direction,

    input  wire        retrain_request,
    output reg         locked,
    output reg         peer_locked,
    output reg         peer_train,
    output wire        heartbeat,

    output reg         beat_valid,
    output reg  [65:0] beat_data,
    output reg         block_error
);
    localparam LANES = 10;
    localparam [63:0] ALIGN_BEAT  = 64'hA55A_C33C_0FF0_9669;
    localparam [63:0] TRAIN_BEAT0 = {32'h544F_4554, 32'd0};
    localparam [63:0] TRAIN_BEAT1 = 64'hF0E1_D2C3_B4A5_9687;
    localparam [63:0] TRAIN_BEAT2 = 64'h1E2D_3C4B_5A69_7887;
    localparam [199:0] TRAIN_BLOCK = {TRAIN_BEAT2, TRAIN_BEAT1, TRAIN_BEAT0, 6'b101010, 2'b10};
    // bit 8 is the sender's rx_locked flag
    localparam [199:0] TRAIN_MASK  = ~(200'd1 << 8);
    localparam [199:0] ALIGN_BLOCK = {ALIGN_BEAT, ALIGN_BEAT, ALIGN_BEAT, 6'b000000, 2'b10};

    localparam [3:0] T_HOLD = 4'd0, T_WAIT = 4'd1, T_SETTLE = 4'd2, T_MEASURE = 4'd3,
                     T_RECORD = 4'd4, T_MOVE = 4'd5, T_CHECK_EYE = 4'd6, T_CENTER = 4'd7,
                     T_SEARCH = 4'd8, T_SPREAD = 4'd9, T_VERIFY = 4'd10, T_LOCKED = 4'd11,
                     T_JUDGE = 4'd13, T_RESTART = 4'd14;

    reg  [3:0]  state;
    reg  [15:0] count;
    reg  [6:0]  tap;
    reg  [1:0]  move_phase;
    reg  [2:0]  attempts;
    reg  [2:0]  beat_clock;

    // per-lane history, newest nibble in [23:20]
    reg  [23:0] history [0:LANES-1];
    reg  [LANES-1:0] unstable;
    reg  [6:0]  target     [0:LANES-1];
    reg  [4:0]  slip       [0:LANES-1];   // bits of delay, whole words in [4:2]
    reg  [5:0]  match_run    [0:LANES-1];
    reg  [LANES-1:0] slip_wait;
    reg  [LANES-1:0] slip_hold;
    reg  [LANES-1:0] lane_quiet;
    reg  [LANES-1:0] lane_miss;
    reg  [LANES-1:0] lane_align;

    reg  [39:0] aligned;
    reg  [2:0]  block_word;
    reg         train_words_ok, align_words_ok;
    reg  [159:0] assembly;
    reg  [199:2] block;           // the kind bits are kept in block_is_data
    reg         block_ready;
    reg  [4:0]  slip_min, slip_max;
    reg  [3:0]  spread_lane;
    reg  [4:0]  spread_pick;
    reg         spread_pick_valid;
    reg         spread_wide;
    reg         restart_fresh;    // the first search after centring starts every lane at slip 0

    integer l, h, m, n, a, b;

    // Eye search state of each lane, {best length, best start, run length, run
    // start}, kept in a small LUT RAM and updated one lane every two cycles (read,
    // then write), since the sweep leaves plenty of time between taps.
    reg  [29:0] eye [0:15];
    reg  [3:0]  lane_index;
    reg         eye_phase;
    reg         eye_fail;
    reg  [29:0] eye_read;
    wire [7:0]  best_length = eye_read[29:22];
    wire [6:0]  best_start  = eye_read[21:15];
    wire [7:0]  run_length  = eye_read[14:7];
    wire [6:0]  run_start   = eye_read[6:0];
    wire        lane_stable = !unstable[0];
    wire [7:0]  run_next    = run_length + 1'b1;
    wire [6:0]  start_next  = (run_length == 8'd0) ? tap : run_start;
    // the run grown by this tap beats the best exactly when it was at least as long
    wire        run_better  = lane_stable && (run_length >= best_length);
    reg         eye_write;
    reg  [29:0] eye_data;

    always @* begin
        eye_write = 1'b0;
        eye_data  = 30'd0;
        if (state == T_WAIT) begin
            eye_write = 1'b1;
        end else if (state == T_RECORD) begin
            eye_write = eye_phase;
            eye_data  = {run_better ? run_next : best_length,
                         run_better ? start_next : best_start,
                         lane_stable ? run_next : 8'd0,
                         lane_stable ? start_next : run_start};
        end
    end

    always @(posedge clk) begin
        if (eye_write)
            eye[lane_index] <= eye_data;
        eye_read <= eye[lane_index];
    end

    // aligned words, whole words of delay first, then bits
    reg  [6:0]  segment       [0:LANES-1];
    reg  [1:0]  segment_shift [0:LANES-1];
    always @(posedge clk) begin
        for (h = 0; h < LANES; h = h + 1) begin
            history[h] <= {rx_word[4*h +: 4], history[h][23:4]};
            case (slip[h][4:2])
                3'd0:    segment[h] <= history[h][23:17];
                3'd1:    segment[h] <= history[h][19:13];
                3'd2:    segment[h] <= history[h][15:9];
                3'd3:    segment[h] <= history[h][11:5];
                default: segment[h] <= history[h][7:1];
            endcase
            segment_shift[h] <= slip[h][1:0];
            aligned[4*h +: 4] <= segment[h][3 - segment_shift[h] +: 4];
        end
    end

    // Shared block-word counter, which skips a word after a wide TRAIN search.
    // The word enables are registered from the next count. The block register
    // loads from 13 copies of block_end, one per 16 bits, because a single
    // enable net to 200 flip-flops was the slowest path of this clock. Each copy
    // is its own kept process, or Yosys merges them back into one.
    localparam END_COPIES = 13;

    reg        block_end;
    reg        word_skip;         // in T_JUDGE with spread_wide, set on the way in
    reg  [2:0] word_after;
    reg  [3:0] assembly_slot;

    // a table rather than adders, which Yosys would give carry chains
    always @* begin
        case ({word_skip, block_word})
            4'b0_000: word_after = 3'd1;
            4'b0_001: word_after = 3'd2;
            4'b0_010: word_after = 3'd3;
            4'b0_011: word_after = 3'd4;
            4'b1_000: word_after = 3'd2;
            4'b1_001: word_after = 3'd3;
            4'b1_010: word_after = 3'd4;
            default:  word_after = 3'd0;
        endcase
    end
    wire [2:0] block_word_next = rst ? 3'd0 : word_after;

    reg  [END_COPIES-1:0] block_load;

    always @(posedge clk) begin
        block_word    <= block_word_next;
        block_end     <= (block_word_next == 3'd4);
        assembly_slot <= (block_word_next[2] == 1'b0) ? (4'd1 << block_word_next[1:0]) : 4'd0;
    end

    genvar copy;
    generate
        for (copy = 0; copy < END_COPIES; copy = copy + 1) begin : end_copy
            (* keep *)
            always @(posedge clk)
                block_load[copy] <= (block_word_next == 3'd4);
        end
    endgenerate

    // Expected TRAIN and ALIGN words, registered with the count they belong to.
    // They leave rst out to keep their decode short, so they lag the count
    // for one cycle after a reset, long before the search or a lock reads them.
    reg [39:0] train_word, train_word_mask, align_word;
    always @(posedge clk) begin
        case (word_after)
            3'd0:    begin train_word <= TRAIN_BLOCK[39:0];    train_word_mask <= TRAIN_MASK[39:0];    end
            3'd1:    begin train_word <= TRAIN_BLOCK[79:40];   train_word_mask <= TRAIN_MASK[79:40];   end
            3'd2:    begin train_word <= TRAIN_BLOCK[119:80];  train_word_mask <= TRAIN_MASK[119:80];  end
            3'd3:    begin train_word <= TRAIN_BLOCK[159:120]; train_word_mask <= TRAIN_MASK[159:120]; end
            default: begin train_word <= TRAIN_BLOCK[199:160]; train_word_mask <= TRAIN_MASK[199:160]; end
        endcase
        case (word_after)
            3'd0:    align_word <= ALIGN_BLOCK[39:0];
            3'd1:    align_word <= ALIGN_BLOCK[79:40];
            3'd2:    align_word <= ALIGN_BLOCK[119:80];
            3'd3:    align_word <= ALIGN_BLOCK[159:120];
            default: align_word <= ALIGN_BLOCK[199:160];
        endcase
    end
    wire [39:0] word_mismatch = (aligned ^ train_word) & train_word_mask;

    // The window takes two words and a lane's mismatch is registered before the
    // search acts on it, so a lane that slipped waits three words for its new
    // word. lane_quiet says it has not slipped in the last three, and it is
    // formed from the next slip_wait so that the slip decision starts at a register.
    wire [LANES-1:0] slip_start = (state == T_SEARCH) ? (lane_quiet & lane_miss) : {LANES{1'b0}};
    wire [LANES-1:0] slip_wait_next = (state == T_RESTART) ? {LANES{1'b1}} :
                                      (state == T_SEARCH) ? slip_start : slip_wait;
    always @(posedge clk) begin
        slip_hold  <= slip_wait;
        lane_quiet <= ~(slip_wait_next | slip_wait | slip_hold);
        for (n = 0; n < LANES; n = n + 1)
            lane_miss[n] <= (word_mismatch[4*n +: 4] != 4'd0);
    end

    // Each word is compared lane by lane into registers before it is accumulated,
    // so the block's verdict and block_ready come a word after the block register
    // is loaded. The block still holds for the three beats sent after block_ready.
    always @(posedge clk)
        for (a = 0; a < LANES; a = a + 1)
            lane_align[a] <= (aligned[4*a +: 4] == align_word[4*a +: 4]);
    wire word_train_ok = (lane_miss == {LANES{1'b0}});
    wire word_align_ok = (lane_align == {LANES{1'b1}});
    reg  word_first, word_last;
    wire train_so_far = word_train_ok && (word_first || train_words_ok);
    wire align_so_far = word_align_ok && (word_first || align_words_ok);

    // Registered, so a lane that slips in the word after its 32nd match still
    // counts once. The TRAIN blocks checked in T_VERIFY send such a search back.
    reg all_matched;
    always @(posedge clk) begin
        all_matched <= (state != T_RESTART);
        for (m = 0; m < LANES; m = m + 1)
            if (!match_run[m][5])
                all_matched <= 1'b0;
    end

    wire [199:0] full_block = {aligned, assembly};

    // block checks while locked
    reg         block_is_data, block_is_align, block_is_train;
    reg         block_bad;        // none of the three, which the gap registers take as their enable
    reg  [11:0] check_age;
    reg  [1:0]  train_run;
    reg  [2:0]  beat_pending;

    // Bad blocks are judged over a sliding window. The gaps between the last
    // eight bad blocks are kept, each saturating at 256, so eight bad blocks fall
    // within 256 blocks exactly when the newest seven gaps add up to 255 or less.
    reg  [8:0]  since_bad;
    reg  [8:0]  gap [0:6];
    reg  [10:0] gap_sum;
    reg  [10:0] gap_older;        // gap_sum less the oldest gap, ready a cycle after each change
    reg         burst;
    wire [10:0] gap_sum_next = gap_older + {2'd0, since_bad};
    integer g;

    wire lose_lock = burst || check_age[11];

    always @(posedge clk) begin
        dly_move    <= 10'd0;
        block_ready <= 1'b0;
        word_skip   <= 1'b0;
        beat_clock  <= beat_clock + 1'b1;

        // block assembly
        if (assembly_slot[0]) assembly[39:0]    <= aligned;
        if (assembly_slot[1]) assembly[79:40]   <= aligned;
        if (assembly_slot[2]) assembly[119:80]  <= aligned;
        if (assembly_slot[3]) assembly[159:120] <= aligned;
        word_first     <= (block_word == 3'd0);
        word_last      <= block_end;
        train_words_ok <= train_so_far;
        align_words_ok <= align_so_far;
        for (b = 2; b < 200; b = b + 1)
            if (block_load[b / 16])
                block[b] <= full_block[b];
        if (block_end)
            block_is_data <= (full_block[1:0] == 2'b01);
        if (word_last) begin
            block_is_train <= train_so_far;
            block_is_align <= align_so_far;
            block_bad      <= !block_is_data && !train_so_far && !align_so_far;
            block_ready    <= 1'b1;
        end

        case (state)
            T_HOLD: begin
                dly_loadn     <= 10'd0;
                locked        <= 1'b0;
                count         <= 16'd0;
                restart_fresh <= 1'b0;
                if (!retrain_request)
                    state <= T_WAIT;
            end

            T_WAIT: begin
                dly_loadn     <= 10'h3FF;
                dly_direction <= 10'd0;
                tap           <= 7'd0;
                attempts      <= 3'd0;
                count         <= count + 1'b1;
                lane_index    <= lane_index + 1'b1;
                if (count == START_WAIT - 1) begin
                    count <= 16'd0;
                    state <= T_SETTLE;
                end
            end

            T_SETTLE: begin
                count    <= count + 1'b1;
                unstable <= {LANES{1'b0}};
                if (count == SETTLE - 1) begin
                    count <= 16'd0;
                    state <= T_MEASURE;
                end
            end

            T_MEASURE: begin
                count      <= count + 1'b1;
                lane_index <= 4'd0;
                eye_phase  <= 1'b0;
                for (l = 0; l < LANES; l = l + 1)
                    if (history[l][23:20] != history[l][3:0])
                        unstable[l] <= 1'b1;
                if (count == WINDOW - 1) begin
                    count <= 16'd0;
                    state <= T_RECORD;
                end
            end

            // one lane every two cycles, its stability flag shifted down to bit 0
            T_RECORD: begin
                eye_phase <= !eye_phase;
                if (eye_phase) begin
                    unstable   <= unstable >> 1;
                    lane_index <= lane_index + 1'b1;
                end
                if (eye_phase && lane_index == LANES - 1) begin
                    lane_index <= 4'd0;
                    eye_fail   <= 1'b0;
                    move_phase <= 2'd0;
                    state      <= (tap == 7'd127) ? T_CHECK_EYE : T_MOVE;
                end
            end

            T_MOVE: begin
                move_phase <= move_phase + 1'b1;
                dly_move   <= (move_phase[1] == 1'b0) ? 10'h3FF : 10'd0;
                if (move_phase == 2'd3) begin
                    tap   <= tap + 1'b1;
                    state <= T_SETTLE;
                end
            end

            T_CHECK_EYE: begin
                eye_phase <= !eye_phase;
                if (eye_phase) begin
                    target[lane_index] <= best_start + best_length[7:1];
                    lane_index         <= lane_index + 1'b1;
                    if (best_length < MIN_EYE)
                        eye_fail <= 1'b1;
                end
                if (eye_phase && lane_index == LANES - 1) begin
                    state         <= (eye_fail || best_length < MIN_EYE) ? T_HOLD : T_CENTER;
                    tap           <= 7'd127;
                    dly_direction <= 10'h3FF;
                    move_phase    <= 2'd0;
                end
            end

            T_CENTER: begin
                move_phase <= move_phase + 1'b1;
                for (l = 0; l < LANES; l = l + 1)
                    dly_move[l] <= (move_phase[1] == 1'b0) && (target[l] < tap);
                if (move_phase == 2'd3) begin
                    tap <= tap - 1'b1;
                    if (tap == 7'd1) begin
                        state         <= T_RESTART;
                        restart_fresh <= 1'b1;
                    end
                end
            end

            // The search restarts from a state of its own, so clearing the lanes'
            // match counts and slips hangs on one state decode rather than on each decision.
            T_RESTART: begin
                count         <= 16'd0;
                restart_fresh <= 1'b0;
                for (l = 0; l < LANES; l = l + 1) begin
                    match_run[l] <= 6'd0;
                    if (restart_fresh)
                        slip[l] <= 5'd0;
                end
                slip_wait <= {LANES{1'b1}};
                state     <= T_SEARCH;
            end

            // every lane slips one bit at a time until it follows the block-word counter
            T_SEARCH: begin
                count     <= count + 1'b1;
                slip_wait <= {LANES{1'b0}};
                for (l = 0; l < LANES; l = l + 1) begin
                    if (lane_quiet[l]) begin
                        if (slip_start[l]) begin
                            slip[l]      <= (slip[l] == 5'd19) ? 5'd0 : slip[l] + 1'b1;
                            match_run[l]   <= 6'd0;
                            slip_wait[l] <= 1'b1;
                        end else if (!match_run[l][5]) begin
                            match_run[l] <= match_run[l] + 1'b1;
                        end
                    end
                end
                if (all_matched) begin
                    spread_lane       <= 4'd0;
                    spread_pick_valid <= 1'b0;
                    state             <= T_SPREAD;
                end else if (count[12]) begin
                    state <= T_HOLD;
                end
            end

            // lanes straddling the ends of the window would sit in different blocks;
            // each lane's slip is picked a cycle before it is compared
            T_SPREAD: begin
                if (spread_lane == LANES && !spread_pick_valid) begin
                    spread_wide <= (slip_max - slip_min >= 5'd10);
                    word_skip   <= (slip_max - slip_min >= 5'd10);
                    state       <= T_JUDGE;
                end else begin
                    spread_pick_valid <= (spread_lane != LANES);
                    if (spread_lane != LANES) begin
                        spread_pick <= slip[spread_lane];
                        spread_lane <= spread_lane + 1'b1;
                    end
                end
            end

            T_JUDGE: begin
                count <= 16'd0;
                if (spread_wide) begin
                    attempts   <= attempts + 1'b1;
                    state      <= (attempts == 3'd3) ? T_HOLD : T_RESTART;
                end else begin
                    state <= T_VERIFY;
                end
            end

            // checked on the registered block, a cycle after it is complete
            T_VERIFY: begin
                if (block_ready) begin
                    if (!block_is_train) begin
                        attempts <= attempts + 1'b1;
                        state    <= (attempts == 3'd3) ? T_HOLD : T_RESTART;
                    end else begin
                        count <= count + 1'b1;
                        if (count == 16'd15)
                            state <= T_LOCKED;
                    end
                end
            end

            T_LOCKED: begin
                locked <= 1'b1;
                if (lose_lock)
                    state <= T_HOLD;
            end

            default: state <= T_HOLD;
        endcase

        if (retrain_request) begin
            state     <= T_HOLD;
            word_skip <= 1'b0;
        end

        if (rst) begin
            state         <= T_HOLD;
            word_skip     <= 1'b0;
            locked        <= 1'b0;
            dly_loadn     <= 10'd0;
            dly_direction <= 10'd0;
            dly_move      <= 10'd0;
            beat_clock    <= 3'd0;
        end
    end

    // Lowest and highest slip over the lanes, kept apart from the state case so
    // that their enables are a short decode. A pick is never pending in the
    // cycle that T_SPREAD ends.
    always @(posedge clk) begin
        if (state == T_SEARCH && all_matched) begin
            slip_min <= 5'd31;
            slip_max <= 5'd0;
        end else if (state == T_SPREAD && spread_pick_valid) begin
            if (spread_pick < slip_min) slip_min <= spread_pick;
            if (spread_pick > slip_max) slip_max <= spread_pick;
        end
    end

    // gaps between bad blocks, oldest in gap[6]
    always @(posedge clk) begin
        gap_older <= gap_sum - {2'd0, gap[6]};
        if (!locked) begin
            for (g = 0; g < 7; g = g + 1)
                gap[g] <= 9'd256;
        end else if (block_ready && block_bad) begin
            gap[0] <= since_bad;
            for (g = 1; g < 7; g = g + 1)
                gap[g] <= gap[g - 1];
        end
    end

    // block decode and error policy
    always @(posedge clk) begin
        beat_valid  <= 1'b0;
        block_error <= 1'b0;

        // decoding follows the registered locked flag, a cycle behind the state
        if (!locked) begin
            beat_pending  <= 3'd0;
            since_bad     <= 9'd256;
            gap_sum       <= 11'd1792;
            burst         <= 1'b0;
            check_age     <= 12'd0;
            train_run     <= 2'd0;
            peer_train    <= 1'b0;
            if (state != T_VERIFY)
                peer_locked <= 1'b0;
            else if (block_ready && block_is_train)
                peer_locked <= block[8];
        end else if (block_ready) begin
            check_age <= check_age + 1'b1;
            if (!since_bad[8])
                since_bad <= since_bad + 1'b1;

            // the beats are sent from the block register, which holds for four more words
            if (block_bad) begin
                block_error <= 1'b1;
                since_bad   <= 9'd1;
                gap_sum     <= gap_sum_next;
                if (gap_sum_next[10:8] == 3'd0)
                    burst <= 1'b1;
            end else if (block_is_data) begin
                beat_pending  <= {block[7:6] != 2'd0, block[5:4] != 2'd0, block[3:2] != 2'd0};
                train_run     <= 2'd0;
                peer_train    <= 1'b0;
            end else if (block_is_align) begin
                check_age  <= 12'd0;
                train_run  <= 2'd0;
                peer_train <= 1'b0;
            end else begin
                check_age   <= 12'd0;
                peer_locked <= block[8];
                if (train_run != 2'd2)
                    train_run <= train_run + 1'b1;
                else
                    peer_train <= 1'b1;
            end
        end else if (beat_pending != 3'd0) begin
            beat_valid <= 1'b1;
            if (beat_pending[0]) begin
                beat_data       <= {block[3:2], block[71:8]};
                beat_pending[0] <= 1'b0;
            end else if (beat_pending[1]) begin
                beat_data       <= {block[5:4], block[135:72]};
                beat_pending[1] <= 1'b0;
            end else begin
                beat_data       <= {block[7:6], block[199:136]};
                beat_pending[2] <= 1'b0;
            end
        end

        if (rst) begin
            beat_valid  <= 1'b0;
            peer_locked <= 1'b0;
            peer_train  <= 1'b0;
        end
    end

    assign heartbeat = beat_clock[2];
endmodule
`default_nettype wire
