`default_nettype none
// Upstream block framer in the link_tx word clock. Beats from the crossing FIFO
// are staged three at a time and packed into 200-bit blocks sent as five 40-bit
// words. A message never carries idle beats, so when the next beats of an open
// message are late an ALIGN block is sent in its place. TRAIN blocks go out, and
// the FIFO is drained and discarded, whenever training is requested. Beats are
// taken in the first three words of a block and the next block is planned in the
// fourth.
module link_tx_framer (
    input  wire        clk,
    input  wire        rst,

    input  wire        fifo_valid,
    input  wire [65:0] fifo_data,
    output wire        fifo_pop,

    input  wire        train_request,
    input  wire        rx_locked,
    output reg         data_mode,
    output wire        heartbeat,

    output wire [39:0] tx_word
);
    localparam [1:0] BEAT_LAST = 2'd3;
    localparam [63:0] ALIGN_BEAT = 64'hA55A_C33C_0FF0_9669;
    localparam [63:0] TRAIN_BEAT1 = 64'hF0E1_D2C3_B4A5_9687;
    localparam [63:0] TRAIN_BEAT2 = 64'h1E2D_3C4B_5A69_7887;

    reg  [4:0]   word_phase;     // one-hot word of the block
    reg  [199:0] block;
    reg  [39:0]  word_out;
    reg  [9:0]   block_count;
    reg  [2:0]   beat_clock;
    reg          in_message;

    reg  [63:0]  stage_data [0:2];
    reg  [1:0]   stage_type [0:2];
    reg  [1:0]   stage_count;

    wire block_end = word_phase[4];
    wire plan_word = word_phase[3];

    // Staging fills in words 0 to 2, so the plan made in word 3 still holds in word 4.
    // The word window and the room test are registered a cycle ahead to keep the pop,
    // which enables every staging register, one LUT deep.
    reg       take_window;
    reg       stage_room;
    reg [2:0] next_slot;        // one-hot staging register the next beat goes to
    wire      stage_take = fifo_valid && data_mode && take_window && stage_room;
    assign fifo_pop = stage_take || (fifo_valid && !data_mode);

    // how many staged beats the next block can carry
    wire closed0 = !in_message;
    wire closed1 = (stage_type[0] == BEAT_LAST);
    wire closed2 = (stage_type[1] == BEAT_LAST);
    reg  [1:0] send_count;
    always @* begin
        case (stage_count)
            2'd3:    send_count = 2'd3;
            2'd2:    send_count = closed2 ? 2'd2 : (closed1 ? 2'd1 : 2'd0);
            2'd1:    send_count = closed1 ? 2'd1 : 2'd0;
            default: send_count = 2'd0;
        endcase
    end
    wire stall_message = (send_count == 2'd0) && !closed0;
    wire align_due = (block_count == 10'd1023);

    wire send_data = data_mode && !train_request && !align_due && !stall_message;
    // A block that carries beats never stalls, so the counts skip stall_message.
    wire send_beats = data_mode && !train_request && !align_due;

    reg          planned_train;
    reg          planned_data;
    reg  [1:0]   planned_count;
    reg  [2:0]   planned_slots;   // staging registers the block carries
    reg          planned_open;
    reg  [1:0]   planned_shift;   // staging registers refilled from above when the block goes

    always @(posedge clk) begin
        if (plan_word) begin
            planned_train <= !data_mode || train_request;
            planned_data  <= send_data;
            planned_count <= send_beats ? send_count : 2'd0;
            planned_slots <= {send_beats && send_count == 2'd3, send_beats && send_count[1],
                              send_beats && send_count != 2'd0};
            planned_shift <= {send_beats && send_count == 2'd1,
                              send_beats && (send_count == 2'd1 || send_count == 2'd2)};
            planned_open  <= (send_count == 2'd3) ? (stage_type[2] != BEAT_LAST) :
                             (send_count == 2'd2) ? !closed2 :
                             (send_count == 2'd1) ? !closed1 : in_message;
        end
    end

    // next block, built in the last word from the plan
    reg [199:0] next_block;
    always @* begin
        next_block = 200'd0;
        if (planned_train) begin
            next_block[1:0]     = 2'b10;
            next_block[7:2]     = 6'b101010;
            next_block[71:8]    = {32'h544F_4554, 31'd0, rx_locked};
            next_block[135:72]  = TRAIN_BEAT1;
            next_block[199:136] = TRAIN_BEAT2;
        end else if (!planned_data) begin
            next_block[1:0]     = 2'b10;
            next_block[7:2]     = 6'b000000;
            next_block[71:8]    = ALIGN_BEAT;
            next_block[135:72]  = ALIGN_BEAT;
            next_block[199:136] = ALIGN_BEAT;
        end else begin
            next_block[1:0] = 2'b01;
            if (planned_slots[0]) begin
                next_block[3:2]   = stage_type[0];
                next_block[71:8]  = stage_data[0];
            end
            if (planned_slots[1]) begin
                next_block[5:4]    = stage_type[1];
                next_block[135:72] = stage_data[1];
            end
            if (planned_slots[2]) begin
                next_block[7:6]     = stage_type[2];
                next_block[199:136] = stage_data[2];
            end
        end
    end

    // stage count after this word
    reg [1:0] stage_count_next;
    always @* begin
        stage_count_next = stage_count;
        if (block_end) begin
            if (planned_train)
                stage_count_next = 2'd0;
            else if (planned_data)
                stage_count_next = stage_count - planned_count;
        end else if (stage_take) begin
            stage_count_next = stage_count + 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            word_phase  <= 5'b00001;
            word_out    <= 40'd0;
            block_count <= 10'd0;
            data_mode   <= 1'b0;
            in_message  <= 1'b0;
            stage_count <= 2'd0;
            take_window <= 1'b1;
            stage_room  <= 1'b1;
            next_slot   <= 3'b001;
            beat_clock  <= 3'd0;
        end else begin
            beat_clock  <= beat_clock + 1'b1;
            stage_count <= stage_count_next;
            stage_room  <= (stage_count_next != 2'd3);
            next_slot   <= {stage_count_next == 2'd2, stage_count_next == 2'd1, stage_count_next == 2'd0};
            take_window <= word_phase[4] || word_phase[0] || word_phase[1];
            word_phase  <= {word_phase[3:0], word_phase[4]};
            word_out    <= ({40{word_phase[0]}} & block[39:0])    | ({40{word_phase[1]}} & block[79:40]) |
                           ({40{word_phase[2]}} & block[119:80])  | ({40{word_phase[3]}} & block[159:120]) |
                           ({40{word_phase[4]}} & block[199:160]);

            if (block_end) begin
                block_count <= block_count + 1'b1;
                data_mode   <= !train_request;
                if (planned_train)
                    in_message <= 1'b0;
                else if (planned_data)
                    in_message <= planned_open;
            end
        end
    end

    // The block is loaded whole and sent a word at a time through word_out,
    // which costs less than shifting all 200 bits.
    always @(posedge clk)
        if (rst)
            block <= 200'd0;
        else if (block_end)
            block <= next_block;

    // staging registers, shifted by what the block carried
    always @(posedge clk) begin
        if (block_end && planned_shift[0]) begin
            stage_data[0] <= planned_shift[1] ? stage_data[1] : stage_data[2];
            stage_type[0] <= planned_shift[1] ? stage_type[1] : stage_type[2];
        end else if (stage_take && next_slot[0]) begin
            stage_data[0] <= fifo_data[63:0];
            stage_type[0] <= fifo_data[65:64];
        end

        if (block_end && planned_shift[1]) begin
            stage_data[1] <= stage_data[2];
            stage_type[1] <= stage_type[2];
        end else if (stage_take && next_slot[1]) begin
            stage_data[1] <= fifo_data[63:0];
            stage_type[1] <= fifo_data[65:64];
        end

        if (stage_take && next_slot[2]) begin
            stage_data[2] <= fifo_data[63:0];
            stage_type[2] <= fifo_data[65:64];
        end
    end

    assign tx_word   = word_out;
    assign heartbeat = beat_clock[2];
endmodule
`default_nettype wire
