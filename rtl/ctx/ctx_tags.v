`default_nettype none

// Tag array and probe. Each set holds per way {valid, may be dirty, tag}, and
// its pseudo-LRU bits sit in a RAM of their own. The front end reads both in
// its probe clock, the hit, victim and flush choices are registered in its
// look clock, and the new tag word is written when the operation issues. The
// victim's and flushed way's tags are taken from the registered set in the
// decision clock, so the look clock holds only the choices made from the
// block RAMs' outputs.
module ctx_tags (
    input  wire          clk,
    input  wire          sweeping,
    input  wire [8:0]    sweep_index,

    input  wire          probe,
    input  wire          look,
    input  wire [8:0]    set,
    input  wire [6:0]    tag,
    input  wire [3:0]    pinned,
    input  wire [3:0]    flush_ways_done,
    input  wire          install_dirty,

    output reg           line_hit,
    output reg  [1:0]    hit_way,
    output reg           victim_valid,
    output reg  [1:0]    victim_way,
    output reg           victim_found,
    output wire [6:0]    victim_tag,
    output reg           flush_found,
    output reg  [1:0]    flush_way,
    output wire [6:0]    flush_tag,
    output wire [2:0]    plru_q,

    // tag words for the decision
    output reg  [35:0]   tag_dirty_hit,
    output reg  [35:0]   tag_clear_hit,
    output reg  [35:0]   tag_flushed,
    output reg  [35:0]   tag_install,

    // writes at issue
    input  wire          tag_write,
    input  wire [8:0]    write_set,
    input  wire [35:0]   write_tag,
    input  wire          plru_write,
    input  wire [2:0]    write_plru
);

    integer i;

    wire [35:0]  tag_q;

    // written in the issue clock, read in the probe clock
    ctx_ram #(.WIDTH(36), .ADDR(9), .DISJOINT(1)) tag_ram (
        .clk     (clk),
        .wr_en   (tag_write || sweeping),
        .wr_addr (sweeping ? sweep_index : write_set),
        .wr_data (sweeping ? 36'd0 : write_tag),
        .rd_en   (probe),
        .rd_addr (set),
        .rd_data (tag_q)
    );

    // Pseudo-LRU bits, read with the tags in the probe clock. A read a clock
    // earlier would put the item choice on the block RAM's address and need
    // a bypass for the write of an issue in the same clock.
    ctx_ram #(.WIDTH(3), .ADDR(9), .DISJOINT(1)) plru_ram (
        .clk     (clk),
        .wr_en   (plru_write),
        .wr_addr (write_set),
        .wr_data (write_plru),
        .rd_en   (probe),
        .rd_addr (set),
        .rd_data (plru_q)
    );
    wire [1:0]   lru_way = plru_q[0] ? {1'b1, plru_q[2]} : {1'b0, plru_q[1]};

    // hit
    wire [8:0]   way_tag [0:3];
    assign way_tag[0] = tag_q[8:0];
    assign way_tag[1] = tag_q[17:9];
    assign way_tag[2] = tag_q[26:18];
    assign way_tag[3] = tag_q[35:27];
    reg  [3:0]   hit_now;
    reg  [3:0]   valid_now;
    reg  [1:0]   hit_way_now;
    always @(*) begin
        hit_way_now = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            valid_now[i] = way_tag[i][8];
            hit_now[i]   = way_tag[i][8] && (way_tag[i][6:0] == tag);
            if (hit_now[i])
                hit_way_now = i[1:0];
        end
    end

    // Victim for an install: an invalid way, else the pseudo-LRU way, else any unpinned way
    // The choice among valid ways uses registers only, in parallel with the RAM read.
    reg  [1:0]   victim_now;
    reg          victim_found_now;
    reg  [1:0]   unpinned_way;
    reg          unpinned_found;
    always @(*) begin
        unpinned_found = !pinned[lru_way];
        unpinned_way   = lru_way;
        if (!unpinned_found)
            for (i = 3; i >= 0; i = i - 1)
                if (!pinned[i]) begin
                    unpinned_found = 1'b1;
                    unpinned_way   = i[1:0];
                end

        victim_found_now = unpinned_found;
        victim_now       = unpinned_way;
        for (i = 3; i >= 0; i = i - 1)
            if (!valid_now[i]) begin
                victim_found_now = 1'b1;
                victim_now       = i[1:0];
            end
    end

    // Flush: the first way of the set that is valid, may be dirty and is not yet done
    reg  [1:0]   flush_now;
    reg          flush_found_now;
    always @(*) begin
        flush_now       = 2'd0;
        flush_found_now = 1'b0;
        for (i = 3; i >= 0; i = i - 1)
            if (way_tag[i][8] && way_tag[i][7] && !flush_ways_done[i]) begin
                flush_now       = i[1:0];
                flush_found_now = 1'b1;
            end
    end

    reg  [35:0]  tag_look;
    always @(posedge clk)
        if (look) begin
            line_hit     <= |hit_now;
            hit_way      <= hit_way_now;
            victim_valid <= &valid_now;
            victim_way   <= victim_now;
            victim_found <= victim_found_now;
            flush_found  <= flush_found_now;
            flush_way    <= flush_now;
            tag_look     <= tag_q;
        end

    assign victim_tag = tag_look[9*victim_way +: 7];
    assign flush_tag  = tag_look[9*flush_way +: 7];

    // tag words to write: hit way marked dirty, hit way invalidated, flushed
    // way marked clean, victim way installed
    always @(*)
        for (i = 0; i < 4; i = i + 1) begin
            tag_dirty_hit[9*i +: 9] = {tag_look[9*i + 8], tag_look[9*i + 7] | (hit_way == i[1:0]),
                                       tag_look[9*i +: 7]};
            tag_clear_hit[9*i +: 9] = {tag_look[9*i + 8] & (hit_way != i[1:0]), tag_look[9*i +: 8]};
            tag_flushed[9*i +: 9]   = {tag_look[9*i + 8], tag_look[9*i + 7] & (flush_way != i[1:0]),
                                       tag_look[9*i +: 7]};
            tag_install[9*i +: 9]   = (victim_way == i[1:0]) ? {1'b1, install_dirty, tag} : tag_look[9*i +: 9];
        end

endmodule

`default_nettype wire
