`default_nettype none

// Register file behind REG_REQ/REG_RSP messages, and the 48-bit statistics
// counters in one block RAM, changed only by a three-stage read-add-write
// pipeline that forwards the two results not yet readable. Drop events wait in
// a short queue per source, and every other count is a running count, from a
// port or kept here in eight bits, whose growth a scan hands to the pipeline.
// A counter read goes through the same pipeline, so it sees every event
// accepted before it and none after. The counting side is reset only with the
// statistics, so a core reset by register loses no event.
module regs_stats #(
    parameter DROP_PORTS = 4
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      rst_stats,

    input  wire                      dn_reg_valid,
    output wire                      dn_reg_ready,
    /* verilator lint_off UNUSEDSIGNAL */ input  wire [63:0] dn_reg_data, /* verilator lint_on UNUSEDSIGNAL */ // reserved bits
    input  wire                      dn_reg_last,

    output reg                       rsp_valid,
    input  wire                      rsp_ready,
    output reg  [63:0]               rsp_data,
    output reg                       rsp_last,

    output reg  [2:0]                exception_queue,
    output reg  [15:0]               poll_interval,
    output reg  [15:0]               miss_timeout,
    output reg  [8:0]                reset_request,
    output reg                       snapshot_start,
    output reg  [3:0]                snapshot_epoch,
    input  wire                      snapshot_done,

    input  wire                      link_up,
    input  wire [2:0]                link_state,
    input  wire [31:0]               host_boot_count,
    input  wire [7:0]                credit_ok,
    input  wire [2:0]                stash_used,
    input  wire [6:0]                miss_entries,
    input  wire                      operation_issued,

    input  wire [3:0]                phy_link,
    input  wire                      phy_interrupt,
    output reg  [1:0]                mdio_command_valid,
    output reg  [26:0]               mdio_command,
    input  wire [1:0]                mdio_busy,
    input  wire [1:0]                mdio_no_answer,
    input  wire [31:0]               mdio_read_data,

    input  wire [DROP_PORTS-1:0]     drop_valid,
    input  wire [5*DROP_PORTS-1:0]   drop_reason,
    input  wire [2*DROP_PORTS-1:0]   drop_port,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]              frames_count,
    input  wire [127:0]              sent_count,
    input  wire [127:0]              aborted_count,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0]               overflow_count,

    input  wire                      credit_drop_valid,
    input  wire [2:0]                credit_drop_queue,

    input  wire                      note_valid,
    input  wire [9:0]                note_ticket,
    input  wire [2:0]                note_queue,
    input  wire [1:0]                note_port,
    input  wire                      dlv_done_valid,
    input  wire [9:0]                dlv_done_ticket,
    input  wire                      dlv_done_discarded,

    input  wire [9:0]                stat_pulse,
    input  wire [1:0]                stale_reports,
    input  wire [3:0]                ack_dropped
);

    // Reset copies
    wire rst_registers;
    wire rst_counters;
    wire rst_events;

    reset_fanout #(
        .COPIES(1)
    ) register_reset_copy (
        .clk(clk),
        .rst(rst),
        .rst_copy(rst_registers)
    );

    reset_fanout #(
        .COPIES(2)
    ) statistics_reset_copies (
        .clk(clk),
        .rst(rst_stats),
        .rst_copy({rst_events, rst_counters})
    );

    localparam [3:0]  TYPE_REG_REQ = 4'd4;
    localparam [3:0]  TYPE_REG_RSP = 4'd5;

    localparam [15:0] ADDR_IDENT         = 16'h0000;
    localparam [15:0] ADDR_STATUS        = 16'h0001;
    localparam [15:0] ADDR_EXCEPTION     = 16'h0002;
    localparam [15:0] ADDR_POLL          = 16'h0003;
    localparam [15:0] ADDR_MISS          = 16'h0004;
    localparam [15:0] ADDR_RESET         = 16'h0005;
    localparam [15:0] ADDR_SNAPSHOT      = 16'h0006;
    localparam [15:0] ADDR_STATS         = 16'h0007;
    localparam [15:0] ADDR_MISS_USE      = 16'h0008;
    localparam [15:0] ADDR_OPERATIONS    = 16'h0009;
    localparam [15:0] ADDR_PHY           = 16'h000A;
    localparam [15:0] ADDR_HOST_LINK     = 16'h000B;
    localparam [15:0] ADDR_MDIO0_COMMAND = 16'h000C;
    localparam [15:0] ADDR_MDIO0_STATUS  = 16'h000D;
    localparam [15:0] ADDR_MDIO1_COMMAND = 16'h000E;
    localparam [15:0] ADDR_MDIO1_STATUS  = 16'h000F;
    localparam [7:0]  PAGE_COUNTERS      = 8'h10;

    localparam [63:0] IDENT = 64'h4855_4E49_0001_0000;

    localparam LANES = DROP_PORTS;

    // Scanned sources: 4 each of frames, overflows, frames sent and frames
    // aborted from the ports, then the local counts, which are 8 deliveries
    // by queue, 8 credit drops, 4 deliveries by port, 10 pulses, the stale
    // link reports and 4 ACKs dropped by a full held-ACK store, by port
    localparam SLOTS      = 51;
    localparam PORT_SLOTS = 16;
    localparam LOCALS     = 35;
    localparam STALE      = 30;

    //------------------------------------------------------------------
    // Counter pipeline
    //------------------------------------------------------------------

    reg [47:0] counters [0:255];

    reg        select_valid;
    reg [7:0]  select_index;
    reg [15:0] select_amount;
    reg        select_read;
    reg        select_clear;

    reg        op_valid;
    reg [7:0]  op_index;
    reg [15:0] op_amount;
    reg        op_read;
    reg        op_clear;

    reg        s1_valid, s1_read, s1_clear;
    reg [7:0]  s1_index;
    reg [15:0] s1_amount;
    reg [47:0] ram_q;

    reg        s2_valid, s2_read, s2_clear;
    reg [7:0]  s2_index;
    reg [15:0] s2_amount;
    reg [47:0] s2_ram;

    reg        v1, v2;
    reg [7:0]  index1, index2;
    reg [47:0] result1, result2;

    wire [47:0] s2_base = (v1 && index1 == s2_index) ? result1 :
                          (v2 && index2 == s2_index) ? result2 : s2_ram;
    wire [47:0] s2_result = s2_clear ? 48'd0 : s2_base + {32'd0, s2_amount};

    // Read and write sit in separate processes: a collision needs no defined
    // result, because the pipeline forwards the write that shares the read's edge.
    always @(posedge clk)
        ram_q <= counters[op_index];

    always @(posedge clk)
        if (s2_valid)
            counters[s2_index] <= s2_result;

    // A read in flight at a core reset is forgotten, as its request is.
    always @(posedge clk) begin
        if (rst_counters) begin
            op_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            v1       <= 1'b0;
            v2       <= 1'b0;
        end else begin
            op_valid  <= select_valid;
            s1_valid  <= op_valid;
            s2_valid  <= s1_valid;
            v1        <= s2_valid;
            v2        <= v1;
        end

        op_index  <= select_index;
        op_amount <= select_amount;
        op_clear  <= select_clear;
        s1_index  <= op_index;
        s1_amount <= op_amount;
        s1_clear  <= op_clear;
        s2_index  <= s1_index;
        s2_amount <= s1_amount;
        s2_clear  <= s1_clear;
        s2_ram    <= ram_q;
        index1    <= s2_index;
        result1   <= s2_result;
        index2    <= index1;
        result2   <= result1;

        if (rst_registers) begin
            op_read <= 1'b0;
            s1_read <= 1'b0;
            s2_read <= 1'b0;
        end else begin
            op_read <= select_read;
            s1_read <= op_read;
            s2_read <= s1_read;
        end
    end

    //------------------------------------------------------------------
    // Clear sweep after a statistics reset
    //------------------------------------------------------------------

    // The sweep also zeroes the scan's record of what it has taken.
    reg       clearing;
    reg [7:0] clear_index;

    always @(posedge clk) begin
        if (rst_counters) begin
            clearing    <= 1'b1;
            clear_index <= 8'd0;
        end else if (clearing) begin
            clear_index <= clear_index + 8'd1;
            if (clear_index == 8'd255)
                clearing <= 1'b0;
        end
    end

    //------------------------------------------------------------------
    // Deliveries: the queue and port of each ticket, kept from its note
    // until the host acknowledges it
    //------------------------------------------------------------------

    // The table read is registered once more, as block RAM output is slow.
    reg [4:0] ticket_table [0:1023];
    reg [4:0] done_read;
    reg [4:0] done_entry;
    reg       done_pending;
    reg       done_valid;

    always @(posedge clk)
        if (note_valid)
            ticket_table[note_ticket] <= {note_port, note_queue};

    always @(posedge clk) begin
        done_read  <= ticket_table[dlv_done_ticket];
        done_entry <= done_read;
    end

    always @(posedge clk) begin
        if (rst_counters) begin
            done_pending <= 1'b0;
            done_valid   <= 1'b0;
        end else begin
            done_pending <= dlv_done_valid && !dlv_done_discarded;
            done_valid   <= done_pending;
        end
    end

    //------------------------------------------------------------------
    // Drop event queues, a head register and sixteen stored per source
    //------------------------------------------------------------------

    wire [LANES-1:0]   lane_pending;
    wire [7*LANES-1:0] lane_head;
    wire [LANES-1:0]   lane_lost;
    reg  [LANES-1:0]   lane_take;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : queue
            reg [6:0] store [0:15];
            reg [3:0] write_point;
            reg [3:0] read_point;
            reg [4:0] stored;
            reg [6:0] head;
            reg       head_valid;

            wire [6:0] code       = {drop_port[2*lane +: 2], drop_reason[5*lane +: 5]};
            wire       valid      = drop_valid[lane];
            wire       refill     = lane_take[lane] || !head_valid;
            wire       from_store = refill && (stored != 5'd0);
            wire       bypass     = refill && !from_store;
            wire       to_store   = valid && !bypass && (stored != 5'd16 || from_store);

            assign lane_pending[lane]     = head_valid;
            assign lane_head[7*lane +: 7] = head;
            assign lane_lost[lane]        = valid && !bypass && !to_store;

            always @(posedge clk)
                if (to_store)
                    store[write_point] <= code;

            always @(posedge clk) begin
                if (rst_events) begin
                    write_point <= 4'd0;
                    read_point  <= 4'd0;
                    stored      <= 5'd0;
                    head_valid  <= 1'b0;
                end else begin
                    if (from_store) begin
                        head       <= store[read_point];
                        read_point <= read_point + 4'd1;
                        head_valid <= 1'b1;
                    end else if (refill) begin
                        head       <= code;
                        head_valid <= valid;
                    end
                    if (to_store)
                        write_point <= write_point + 4'd1;
                    stored <= stored + {4'd0, to_store} - {4'd0, from_store};
                end
            end
        end
    endgenerate

    // Round robin among the heads: the lowest waiting one above the lane
    // served last, or failing that the lowest of all
    reg  [LANES-1:0] last_served;
    wire [LANES-1:0] lane_one   = {{LANES-1{1'b0}}, 1'b1};
    wire [LANES-1:0] lane_above = lane_pending & ~((last_served << 1) - lane_one);
    wire [LANES-1:0] lane_grant = (|lane_above) ? (lane_above & (~lane_above + lane_one))
                                                : (lane_pending & (~lane_pending + lane_one));
    reg  [6:0]       lane_index;
    integer          pick;

    always @(*) begin
        lane_index = 7'd0;
        for (pick = 0; pick < LANES; pick = pick + 1)
            lane_index = lane_index | ({7{lane_grant[pick]}} & lane_head[7*pick +: 7]);
    end

    //------------------------------------------------------------------
    // Running counts and the scan
    //------------------------------------------------------------------

    // Local counts run from the statistics reset, so an event in a core
    // reset still counts. Each source gives at most one a cycle, or two for
    // the stale reports, so eight bits cover several scan rounds.
    reg [LOCALS-1:0] local_event;
    reg [7:0]        local_count [0:LOCALS-1];
    integer          kind;
    integer          count_index;

    always @(*) begin
        for (kind = 0; kind < 8; kind = kind + 1) begin
            local_event[kind]     = done_valid && done_entry[2:0] == kind[2:0];
            local_event[8 + kind] = credit_drop_valid && credit_drop_queue == kind[2:0];
        end
        for (kind = 0; kind < 4; kind = kind + 1)
            local_event[16 + kind] = done_valid && done_entry[4:3] == kind[1:0];
        local_event[29:20] = stat_pulse;
        local_event[STALE] = 1'b0;
        local_event[34:31] = ack_dropped;
    end

    always @(posedge clk)
        if (rst_events) begin
            for (count_index = 0; count_index < LOCALS; count_index = count_index + 1)
                local_count[count_index] <= 8'd0;
        end else begin
            for (count_index = 0; count_index < LOCALS; count_index = count_index + 1)
                if (count_index != STALE)
                    local_count[count_index] <= local_count[count_index] + {7'd0, local_event[count_index]};
            local_count[STALE] <= local_count[STALE] + {6'd0, stale_reports};
        end

    // Port counts by their low 16 bits, which the scan revisits long
    // before they can wrap
    reg  [5:0]  scan;
    reg  [15:0] scan_count;
    wire [5:0]  local_index = scan - 6'd16;
    reg  [15:0] seen [0:63];
    reg  [15:0] seen_count;

    always @(*) begin
        if (scan[5:4] != 2'd0)
            scan_count = {8'd0, local_count[local_index]};
        else
            case (scan[3:2])
                2'd0:    scan_count = frames_count[32*scan[1:0] +: 16];
                2'd1:    scan_count = overflow_count[16*scan[1:0] +: 16];
                2'd2:    scan_count = sent_count[32*scan[1:0] +: 16];
                default: scan_count = aborted_count[32*scan[1:0] +: 16];
            endcase
    end

    function [7:0] slot_counter;
        input [5:0] slot;
        begin
            if (slot < 6'd16)
                case (slot[3:2])
                    2'd0:    slot_counter = {1'b0, slot[1:0], 5'd31};
                    2'd1:    slot_counter = {1'b0, slot[1:0], 5'd6};
                    2'd2:    slot_counter = {1'b0, slot[1:0], 5'd29};
                    default: slot_counter = {1'b0, slot[1:0], 5'd30};
                endcase
            else if (slot < 6'd32)
                slot_counter = {4'h8, slot[3:0]};
            else if (slot < 6'd36)
                slot_counter = {1'b0, slot[1:0], 5'd28};
            else
                slot_counter = 8'h90 + {2'd0, slot - 6'd36};
        end
    endfunction

    // Sample, then growth since the last take, then the candidate
    reg        sampled_valid;
    reg [5:0]  sampled_slot;
    reg [15:0] sampled_count;
    reg        candidate_valid;
    reg [5:0]  candidate_slot;
    reg [15:0] candidate_count;
    reg [15:0] candidate_amount;
    reg        taken_valid;
    reg [5:0]  taken_slot;
    reg [15:0] taken_count;
    wire [15:0] growth     = sampled_count - seen_count;
    wire        local_slot = (sampled_slot >= PORT_SLOTS);

    //------------------------------------------------------------------
    // Operation select: sweep, register read, queued event, scanned count
    //------------------------------------------------------------------

    reg        read_request;
    reg [7:0]  read_index;
    wire       take_read      = !clearing && read_request;
    // The choice between a queued event and a scanned count looks only at
    // whether any event waits, to keep the round robin out of the scan's
    // paths.
    reg        prefer_scan;
    wire       some_event     = |lane_pending;
    wire       take_event     = !clearing && !read_request && some_event && !(candidate_valid && prefer_scan);
    wire       take_candidate = !clearing && !read_request && candidate_valid && !take_event;

    always @(*) begin
        lane_take     = take_event ? lane_grant : {LANES{1'b0}};
        select_valid  = clearing || read_request || some_event || candidate_valid;
        select_read   = take_read;
        select_clear  = clearing;
        select_amount = 16'd0;
        select_index  = 8'd0;
        if (clearing)
            select_index = clear_index;
        else if (read_request)
            select_index = read_index;
        else if (take_event) begin
            select_index  = {1'b0, lane_index};
            select_amount = 16'd1;
        end else begin
            select_index  = slot_counter(candidate_slot);
            select_amount = candidate_amount;
        end
    end

    always @(posedge clk) begin
        if (rst_events) begin
            scan            <= 6'd0;
            sampled_valid   <= 1'b0;
            candidate_valid <= 1'b0;
            taken_valid     <= 1'b0;
            prefer_scan     <= 1'b0;
            last_served     <= {1'b1, {LANES-1{1'b0}}};
        end else begin
            // Events and scanned counts take turns when both wait
            if (some_event && candidate_valid && !clearing && !read_request)
                prefer_scan <= !prefer_scan;

            if (take_event)
                last_served <= lane_grant;

            scan          <= (scan == SLOTS - 1) ? 6'd0 : scan + 6'd1;
            sampled_valid <= !clearing;
            sampled_slot  <= scan;
            sampled_count <= scan_count;

            // A candidate not taken this cycle is simply dropped and found
            // again on the next round.
            candidate_valid  <= sampled_valid && (growth & (local_slot ? 16'h00FF : 16'hFFFF)) != 16'd0;
            candidate_slot   <= sampled_slot;
            candidate_count  <= sampled_count;
            candidate_amount <= growth & (local_slot ? 16'h00FF : 16'hFFFF);

            // The take is recorded a cycle later, well before the scan
            // comes back to the same slot.
            taken_valid <= take_candidate;
            taken_slot  <= candidate_slot;
            taken_count <= candidate_count;
        end
    end

    // The port counts are not cleared with the statistics, so the clear
    // takes each one's present value as its base. The scan visits every slot
    // several times while the sweep runs.
    always @(posedge clk) begin
        seen_count <= seen[scan];
        if (clearing)
            seen[scan] <= (scan < PORT_SLOTS) ? scan_count : 16'd0;
        else if (taken_valid)
            seen[taken_slot] <= taken_count;
    end

    reg events_lost;
    reg clear_lost;

    always @(posedge clk) begin
        if (rst_counters)
            events_lost <= 1'b0;
        else if (|lane_lost)
            events_lost <= 1'b1;
        else if (clear_lost)
            events_lost <= 1'b0;
    end

    // Counter read result, caught as it leaves the pipeline
    reg [47:0] counter_value;
    reg        counter_ready;

    always @(posedge clk) begin
        if (rst_registers)
            counter_ready <= 1'b0;
        else
            counter_ready <= s2_valid && s2_read;
        if (s2_valid && s2_read)
            counter_value <= s2_base;
    end

    //------------------------------------------------------------------
    // Snapshot status, kept across a core reset by register
    //------------------------------------------------------------------

    reg        snapshot_busy;
    reg        snapshot_finished;
    reg        snapshot_abandoned;
    reg [31:0] snapshot_cycles;
    reg        snapshot_begin;

    always @(posedge clk) begin
        if (rst_counters) begin
            snapshot_busy      <= 1'b0;
            snapshot_finished  <= 1'b0;
            snapshot_abandoned <= 1'b0;
            snapshot_cycles    <= 32'd0;
        end else if (rst_registers) begin
            if (snapshot_busy)
                snapshot_abandoned <= 1'b1;
            snapshot_busy <= 1'b0;
        end else begin
            if (snapshot_busy)
                snapshot_cycles <= snapshot_cycles + 32'd1;
            if (snapshot_begin) begin
                snapshot_busy      <= 1'b1;
                snapshot_finished  <= 1'b0;
                snapshot_abandoned <= 1'b0;
                snapshot_cycles    <= 32'd0;
            end else if (snapshot_done && snapshot_busy) begin
                snapshot_busy     <= 1'b0;
                snapshot_finished <= 1'b1;
            end
        end
    end

    //------------------------------------------------------------------
    // Register requests
    //------------------------------------------------------------------

    localparam [2:0] REQ_HEADER = 3'd0;
    localparam [2:0] REQ_DATA   = 3'd1;
    localparam [2:0] REQ_SKIP   = 3'd2;
    localparam [2:0] REQ_WAIT   = 3'd3;
    localparam [2:0] REQ_REPLY  = 3'd4;
    localparam [2:0] REQ_LAST   = 3'd5;

    reg [2:0]  req_state;
    reg [7:0]  req_tag;
    reg [3:0]  req_epoch;
    reg [15:0] req_address;
    reg        req_write;
    reg [26:0] req_value;
    reg [1:0]  wait_count;
    reg [8:0]  reset_pending;
    reg [2:0]  stash_peak;
    reg [6:0]  miss_peak;
    reg [31:0] operations;
    reg [26:0] mdio_last [0:1];

    assign dn_reg_ready = !rst_registers && ((req_state == REQ_HEADER) || (req_state == REQ_DATA) || (req_state == REQ_SKIP));

    wire is_counter = (req_address[15:8] == PAGE_COUNTERS);

    reg [63:0] register_value;
    always @(*) begin
        case (req_address)
            ADDR_IDENT:         register_value = IDENT;
            ADDR_STATUS:        register_value = {41'd0, stash_peak, 1'b0, stash_used, credit_ok, 7'd0, link_up};
            ADDR_EXCEPTION:     register_value = {61'd0, exception_queue};
            ADDR_POLL:          register_value = {48'd0, poll_interval};
            ADDR_MISS:          register_value = {48'd0, miss_timeout};
            ADDR_SNAPSHOT:      register_value = {snapshot_cycles, 29'd0, snapshot_abandoned, snapshot_finished,
                                                  snapshot_busy};
            ADDR_STATS:         register_value = {63'd0, events_lost};
            ADDR_MISS_USE:      register_value = {48'd0, 1'b0, miss_peak, 1'b0, miss_entries};
            ADDR_OPERATIONS:    register_value = {32'd0, operations};
            ADDR_PHY:           register_value = {55'd0, phy_interrupt, 4'd0, phy_link};
            ADDR_HOST_LINK:     register_value = {host_boot_count, 29'd0, link_state};
            ADDR_MDIO0_COMMAND: register_value = {37'd0, mdio_last[0]};
            ADDR_MDIO0_STATUS:  register_value = {46'd0, mdio_no_answer[0], mdio_busy[0], mdio_read_data[15:0]};
            ADDR_MDIO1_COMMAND: register_value = {37'd0, mdio_last[1]};
            ADDR_MDIO1_STATUS:  register_value = {46'd0, mdio_no_answer[1], mdio_busy[1], mdio_read_data[31:16]};
            default:            register_value = 64'd0;
        endcase
    end

    always @(posedge clk) begin
        if (rst_registers) begin
            req_state          <= REQ_HEADER;
            rsp_valid          <= 1'b0;
            read_request       <= 1'b0;
            exception_queue    <= 3'd7;
            poll_interval      <= 16'd900;
            miss_timeout       <= 16'd3600;
            reset_request      <= 9'd0;
            reset_pending      <= 9'd0;
            snapshot_start     <= 1'b0;
            snapshot_begin     <= 1'b0;
            clear_lost         <= 1'b0;
            stash_peak         <= 3'd0;
            miss_peak          <= 7'd0;
            operations         <= 32'd0;
            mdio_command_valid <= 2'd0;
            mdio_last[0]       <= 27'd0;
            mdio_last[1]       <= 27'd0;
        end else begin
            reset_request      <= 9'd0;
            snapshot_start     <= 1'b0;
            snapshot_begin     <= 1'b0;
            clear_lost         <= 1'b0;
            mdio_command_valid <= 2'd0;
            if (stash_used > stash_peak)
                stash_peak <= stash_used;
            if (miss_entries > miss_peak)
                miss_peak <= miss_entries;
            if (operation_issued)
                operations <= operations + 32'd1;
            if (take_read)
                read_request <= 1'b0;

            case (req_state)
            REQ_HEADER:
                if (dn_reg_valid) begin
                    req_tag     <= dn_reg_data[47:40];
                    req_epoch   <= dn_reg_data[51:48];
                    req_address <= dn_reg_data[39:24];
                    req_write   <= dn_reg_data[23] && dn_reg_data[63:60] == TYPE_REG_REQ;
                    if (dn_reg_last)
                        req_state <= REQ_WAIT;
                    else if (dn_reg_data[23])
                        req_state <= REQ_DATA;
                    else
                        req_state <= REQ_SKIP;
                    wait_count <= 2'd0;
                end

            REQ_DATA:
                if (dn_reg_valid) begin
                    req_value <= dn_reg_data[26:0];
                    req_state <= dn_reg_last ? REQ_WAIT : REQ_SKIP;
                end

            REQ_SKIP:
                if (dn_reg_valid && dn_reg_last)
                    req_state <= REQ_WAIT;

            REQ_WAIT: begin
                // Writes take effect here; a counter read goes through the pipeline
                if (wait_count == 2'd0) begin
                    if (req_write) begin
                        case (req_address)
                            ADDR_EXCEPTION: exception_queue <= req_value[2:0];
                            ADDR_POLL:      poll_interval   <= req_value[15:0];
                            ADDR_MISS:      miss_timeout    <= req_value[15:0];
                            ADDR_RESET:     reset_pending   <= req_value[8:0];
                            ADDR_SNAPSHOT:
                                if (req_value[0] && !snapshot_busy) begin
                                    snapshot_start <= 1'b1;
                                    snapshot_epoch <= req_epoch;
                                    snapshot_begin <= 1'b1;
                                end
                            ADDR_STATS:     clear_lost <= req_value[0];
                            ADDR_MDIO0_COMMAND:
                                if (!mdio_busy[0]) begin
                                    mdio_command_valid[0] <= 1'b1;
                                    mdio_command          <= req_value[26:0];
                                    mdio_last[0]          <= req_value[26:0];
                                end
                            ADDR_MDIO1_COMMAND:
                                if (!mdio_busy[1]) begin
                                    mdio_command_valid[1] <= 1'b1;
                                    mdio_command          <= req_value[26:0];
                                    mdio_last[1]          <= req_value[26:0];
                                end
                            default: ;
                        endcase
                    end
                    if (is_counter) begin
                        read_request <= 1'b1;
                        read_index   <= req_address[7:0];
                        wait_count   <= 2'd1;
                    end else
                        wait_count <= 2'd3;
                end else if (wait_count == 2'd3) begin
                    if (!rsp_valid || rsp_ready) begin
                        rsp_valid <= 1'b1;
                        rsp_data  <= {TYPE_REG_RSP, 8'd0, req_epoch, req_tag, req_address, 24'd0};
                        rsp_last  <= 1'b0;
                        req_state <= REQ_REPLY;
                    end
                end
            end

            REQ_REPLY:
                if (rsp_ready) begin
                    rsp_data  <= is_counter ? {16'd0, counter_value} : register_value;
                    rsp_last  <= 1'b1;
                    req_state <= REQ_LAST;
                end

            default:
                if (rsp_ready) begin
                    rsp_valid     <= 1'b0;
                    req_state     <= REQ_HEADER;
                    // A reset is requested only once its response has left
                    reset_request <= reset_pending;
                    reset_pending <= 9'd0;
                end
            endcase

            if (counter_ready && req_state == REQ_WAIT)
                wait_count <= 2'd3;
        end
    end

endmodule

`default_nettype wire
