`default_nettype none

// Turns a stream of 64-bit source words, whose first wanted byte sits at lane
// `shift` of the first word, into beats starting at lane 0. The caller issues
// its reads only while `space` is high and presents each word on in_valid a
// fixed latency later, so the four-word buffer can never overflow. Bytes past
// the job's length are zero in the last beat.
module byte_aligner (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [2:0]  shift,
    input  wire [8:0]  words,
    input  wire [8:0]  beats,
    input  wire [2:0]  tail,
    output wire        busy,

    input  wire        issue,
    output wire        space,
    input  wire        in_valid,
    input  wire [63:0] in_data,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [63:0] out_data,
    output reg         out_last
);

    // Word buffer
    reg [63:0] buffer [0:3];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  count;
    reg [2:0]  reserved;

    wire        head_valid = (count != 3'd0);
    wire [63:0] head = buffer[read_pointer];
    reg         pop;

    assign space = (reserved < 3'd4);

    always @(posedge clk) begin
        if (in_valid)
            buffer[write_pointer] <= in_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
            reserved      <= 3'd0;
        end else begin
            if (in_valid)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count    <= count + {2'd0, in_valid} - {2'd0, pop};
            reserved <= reserved + {2'd0, issue} - {2'd0, pop};
        end
    end

    // Alignment state
    reg [63:0] previous;
    reg        have_previous;
    reg [8:0]  words_left;
    reg [8:0]  beats_left;
    reg [2:0]  job_shift;
    reg [2:0]  job_tail;

    // Count flags, kept beside the counts so that the emit decision does
    // not wait for a 9-bit compare
    reg        words_pending;
    reg        beats_pending;
    reg        beat_final;

    assign busy = beats_pending || have_previous;

    wire slot_free = !out_valid || out_ready;

    // Beat assembly from the previous word and the buffer head
    wire [119:0] pair = {words_pending ? head[55:0] : 56'd0, previous};
    reg  [63:0]  shifted;
    reg  [63:0]  masked;
    integer b;
    always @(*) begin
        case (job_shift)
            3'd0: shifted = pair[63:0];
            3'd1: shifted = pair[71:8];
            3'd2: shifted = pair[79:16];
            3'd3: shifted = pair[87:24];
            3'd4: shifted = pair[95:32];
            3'd5: shifted = pair[103:40];
            3'd6: shifted = pair[111:48];
            default: shifted = pair[119:56];
        endcase
        for (b = 0; b < 8; b = b + 1)
            masked[8*b +: 8] = (beat_final && job_tail != 3'd0 && b >= job_tail) ?
                               8'd0 : shifted[8*b +: 8];
    end

    reg emit;
    always @(*) begin
        pop  = 1'b0;
        emit = 1'b0;
        if (beats_pending) begin
            if (!have_previous)
                pop = head_valid;
            else if (words_pending) begin
                pop  = head_valid && slot_free;
                emit = pop;
            end else
                emit = slot_free;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            have_previous <= 1'b0;
            words_left    <= 9'd0;
            beats_left    <= 9'd0;
            words_pending <= 1'b0;
            beats_pending <= 1'b0;
            beat_final    <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            if (out_valid && out_ready)
                out_valid <= 1'b0;

            if (start) begin
                words_left    <= words;
                beats_left    <= beats;
                words_pending <= (words != 9'd0);
                beats_pending <= (beats != 9'd0);
                beat_final    <= (beats == 9'd1);
                job_shift     <= shift;
                job_tail      <= tail;
                have_previous <= 1'b0;
            end else begin
                if (pop) begin
                    previous      <= head;
                    have_previous <= 1'b1;
                    words_left    <= words_left - 9'd1;
                    words_pending <= (words_left != 9'd1);
                end
                if (emit) begin
                    beats_left    <= beats_left - 9'd1;
                    beats_pending <= !beat_final;
                    beat_final    <= (beats_left == 9'd2);
                    if (!words_pending)
                        have_previous <= 1'b0;
                    if (beat_final && words_left == 9'd1)
                        have_previous <= 1'b0;
                end
            end

            if (emit) begin
                out_valid <= 1'b1;
                out_data  <= masked;
                out_last  <= beat_final;
            end
        end
    end

endmodule

`default_nettype wire
