`default_nettype none

// Fill receiver and install loader. A fill header is matched here, away from
// the front end: the low 6 bits of its fetch ID name the miss entry that sent
// that fetch, and the fill is taken only if that entry is still fetching
// with the same fetch ID and connection. The body goes into the entry's own
// slot of the fill RAM. Filled entries are loaded in turn into a staging
// line, and a second line loads the next one while the first installs.
module ctx_fill (
    input  wire          clk,
    input  wire          rst,

    // fills from link_rx
    input  wire          dn_fill_valid,
    output wire          dn_fill_ready,
    input  wire [63:0]   dn_fill_data,
    input  wire          dn_fill_last,

    // miss table: the matched entry's fields and state
    output reg  [5:0]    match_entry,
    input  wire [31:0]   match_fid,
    input  wire [15:0]   match_conn,
    input  wire          match_fetching,
    input  wire          change_window,
    output wire          fill_accept,
    output wire          fill_done,
    output reg  [5:0]    fill_target,
    output reg           stat_fill_stale,

    // installs
    input  wire [63:0]   entry_filled,
    output reg  [5:0]    load_entry,
    input  wire [15:0]   load_conn,
    output wire          install_valid,
    output reg  [5:0]    install_entry,
    output reg  [15:0]   install_conn,
    output reg  [511:0]  install_line,
    input  wire          install_issued,
    input  wire          install_declined,
    input  wire          install_finished
);

    integer i;

    // ------------------------------------------------------------------
    // Header match: map read, field compare, then the state change in a free clock
    localparam [1:0] HEAD_IDLE = 2'd0, HEAD_MAP = 2'd1, HEAD_DECIDE = 2'd3;
    reg  [1:0]   head_state;
    reg          body;
    reg          accept;
    reg  [2:0]   word;
    reg          fields_match;
    reg  [15:0]  head_conn;
    reg  [31:0]  head_fid;

    wire head_done = (head_state == HEAD_DECIDE) && change_window;
    assign fill_accept = head_done && fields_match && match_fetching;

    // The last beat of a taken fill is held as pending and its entry
    // changes in the next change window, so the link's handshake never
    // waits for the window. The next header is mapped meanwhile, and its
    // decision and the pending end can share a window, so a fill needs only
    // one window of its own.
    reg  done_pending;
    assign dn_fill_ready = body || head_done;
    wire beat = dn_fill_valid && body;
    assign fill_done = done_pending && change_window;

    always @(posedge clk) begin
        if (rst) begin
            head_state      <= HEAD_IDLE;
            body            <= 1'b0;
            done_pending    <= 1'b0;
            stat_fill_stale <= 1'b0;
        end else begin
            stat_fill_stale <= 1'b0;
            case (head_state)
            HEAD_IDLE:
                if (dn_fill_valid && !body) begin
                    head_conn   <= dn_fill_data[47:32];
                    head_fid    <= dn_fill_data[31:0];
                    match_entry <= dn_fill_data[5:0];
                    head_state  <= HEAD_MAP;
                end
            HEAD_MAP: begin
                fields_match <= (match_fid == head_fid) && (match_conn == head_conn);
                head_state   <= HEAD_DECIDE;
            end
            default:
                if (change_window) begin
                    body        <= 1'b1;
                    accept      <= fill_accept;
                    fill_target <= match_entry;
                    word        <= 3'd0;
                    head_state  <= HEAD_IDLE;
                end
            endcase
            if (beat) begin
                word <= word + 3'd1;
                if (dn_fill_last) begin
                    body            <= 1'b0;
                    done_pending    <= accept;
                    stat_fill_stale <= !accept;
                end
            end
            if (fill_done)
                done_pending <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Fill RAM: a slot is written while its entry fills and read once it has filled
    wire [63:0] fill_read;
    reg         loading;
    reg  [3:0]  load_step;

    ctx_ram #(.WIDTH(64), .ADDR(9), .DISJOINT(1)) fill_ram (
        .clk     (clk),
        .wr_en   (beat && accept),
        .wr_addr ({fill_target, word}),
        .wr_data (dn_fill_data),
        .rd_en   (loading),
        .rd_addr ({load_entry, load_step[2:0]}),
        .rd_data (fill_read)
    );

    // ------------------------------------------------------------------
    // Install loader: filled entries in turn, skipping the one staged
    reg  [5:0]   turn;
    reg  [6:0]   pick;
    reg  [63:0]  candidates;
    reg          staged;        // install_line holds a filled entry
    reg          busy;          // its install has issued
    reg          next_loaded;   // next_line holds a filled entry
    reg  [511:0] next_line;
    reg  [5:0]   next_entry;
    reg  [15:0]  next_conn;

    always @(posedge clk) begin
        candidates <= entry_filled;
        if (staged)
            candidates[install_entry] <= 1'b0;
        if (next_loaded || loading)
            candidates[load_entry] <= 1'b0;
    end
    wire [6:0]   pick_now;
    ctx_first_from filled_pick (.clk(clk), .vector(candidates), .start(turn), .skip(64'd0), .index(pick_now));
    always @(posedge clk)
        pick <= pick_now;

    // The decision on the staged line is registered before it reaches the
    // line's 512 enables, so the line is offered again only a clock later.
    reg          issued;
    reg          declined;
    assign install_valid = staged && !busy && !issued && !declined;
    wire   stage_free    = !staged || (declined || install_finished);

    always @(posedge clk) begin
        if (rst) begin
            staged      <= 1'b0;
            busy        <= 1'b0;
            next_loaded <= 1'b0;
            loading     <= 1'b0;
            load_step   <= 4'd0;
            turn        <= 6'd0;
            issued      <= 1'b0;
            declined    <= 1'b0;
        end else begin
            issued   <= install_issued;
            declined <= install_declined;

            // read the next filled entry into the second line
            // The pick is two clocks old and not checked again. A stale one
            // loads an entry that is staged, cancelled or blocked by now,
            // and its install is then declined, since it is no longer filled.
            if (!next_loaded && !loading && !pick[6]) begin
                loading    <= 1'b1;
                load_entry <= pick[5:0];
                turn       <= pick[5:0] + 6'd1;
                load_step  <= 4'd0;
            end
            if (loading) begin
                load_step <= load_step + 4'd1;
                if (load_step == 4'd1)
                    next_conn <= load_conn;
                for (i = 0; i < 8; i = i + 1)
                    if ({28'd0, load_step} == i + 1)
                        next_line[64*i +: 64] <= fill_read;
                if (load_step == 4'd8) begin
                    loading     <= 1'b0;
                    next_loaded <= 1'b1;
                    next_entry  <= load_entry;
                end
            end

            // the staged line is released when its decision or its install is done
            if (issued)
                busy <= 1'b1;
            if (declined || install_finished) begin
                staged <= 1'b0;
                busy   <= 1'b0;
            end
            if (next_loaded && stage_free) begin
                staged        <= 1'b1;
                busy          <= 1'b0;
                install_entry <= next_entry;
                install_conn  <= next_conn;
                next_loaded   <= 1'b0;
            end
        end
    end

    // The staged line is loaded by word, each word with its own copy of the
    // two flags that decide the load, so the wide load enable stays local.
    // A decline is taken a clock late, as the staged flag takes it, because
    // it comes straight from the front end's decision.
    wire stage_done = declined || install_finished;
    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : install_word
            (* keep *) reg word_staged;
            (* keep *) reg word_next;
            (* keep *)
            always @(posedge clk)
                if (rst) begin
                    word_staged <= 1'b0;
                    word_next   <= 1'b0;
                end else begin
                    if (loading && load_step == 4'd8)
                        word_next <= 1'b1;
                    if (stage_done)
                        word_staged <= 1'b0;
                    if (word_next && (!word_staged || stage_done)) begin
                        word_staged <= 1'b1;
                        word_next   <= 1'b0;
                    end
                end

            always @(posedge clk)
                if (!rst && word_next && (!word_staged || stage_done))
                    install_line[64*w +: 64] <= next_line[64*w +: 64];
        end
    endgenerate

endmodule

`default_nettype wire
