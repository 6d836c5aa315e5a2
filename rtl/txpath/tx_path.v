`default_nettype none
// Transmit side of the core. ACK requests wait in the held-ACK store until
// every delivery ticket before them is done, then go to their port's ACK list
// and through the builder to port_tx. Host frames from the TX_FRAME stream
// pass to port_tx behind any ACK waiting for the same port, a tracked one
// only after its snd_nxt raise was taken. The frames each port_tx finishes
// give the ACK and host frame counts and the TX_CREDIT messages. A tx125
// reset seen on any port flushes every ACK held or queued here. Each port's
// beats leave from a register of their own with a spare behind it, and the
// readies both ways are flops, so nothing crosses to a port and back in one
// clock.
module tx_path #(
    parameter TX_BUFFERS      = 2,
    parameter ACK_LIMIT       = 8,
    parameter CREDIT_INTERVAL = 180,
    parameter QUIET_CYCLES    = 2048,
    parameter FENCE_CYCLES    = 512
) (
    input  wire         clk,
    input  wire         rst,

    // ACK requests from ctx_unit
    input  wire         ack_req_valid,
    output wire         ack_req_ready,
    input  wire [1:0]   ack_req_port,
    input  wire [15:0]  ack_req_conn_id,
    input  wire         ack_req_duplicate,
    input  wire [31:0]  ack_req_ack,
    input  wire [15:0]  ack_req_window,
    input  wire [31:0]  ack_req_seq,
    input  wire [47:0]  ack_req_remote_mac,
    input  wire [47:0]  ack_req_local_mac,
    input  wire [31:0]  ack_req_remote_ip,
    input  wire [31:0]  ack_req_local_ip,
    input  wire [15:0]  ack_req_remote_port,
    input  wire [15:0]  ack_req_local_port,
    input  wire [7:0]   ack_req_ttl,
    input  wire [7:0]   ack_req_tos,
    input  wire [9:0]   ack_req_ticket,

    // delivery reports from link_tx
    input  wire         dlv_done_valid,
    output wire         dlv_done_ready,
    input  wire [9:0]   dlv_done_ticket,
    input  wire         dlv_done_discarded,

    input  wire         link_up,
    input  wire         link_cold_restart,
    input  wire [3:0]   cold_epoch,
    input  wire         ack_flush,
    output wire         ack_flush_busy,
    input  wire [3:0]   port_reset,

    // TX_FRAME messages from link_rx
    input  wire         dn_txf_valid,
    output wire         dn_txf_ready,
    input  wire [63:0]  dn_txf_data,
    input  wire         dn_txf_last,

    // snd_nxt raises to ctx_unit
    output wire         raise_valid,
    input  wire         raise_ready,
    output wire [15:0]  raise_conn_id,
    output wire [31:0]  raise_snd_nxt,

    // the four port_tx units
    output wire [3:0]   fr_valid,
    input  wire [3:0]   fr_ready,
    output wire [255:0] fr_data,
    output wire [3:0]   fr_last,
    output wire [43:0]  fr_bytes,
    input  wire [63:0]  port_frames_sent,
    input  wire [63:0]  port_frames_aborted,

    // TX_CREDIT messages
    output reg          credit_valid,
    input  wire         credit_ready,
    output reg  [63:0]  credit_data,
    output wire         credit_last,
    output wire [7:0]   tx_buffers,

    // statistics
    output wire [3:0]   stat_ack_sent,
    output wire [3:0]   stat_duplicate_sent,
    output wire [3:0]   stat_ack_replaced,
    output wire [3:0]   stat_ack_aborted,
    output wire [2:0]   stat_ack_flushed,
    output wire [3:0]   stat_ack_dropped,
    output wire [3:0]   stat_host_sent,
    output wire [3:0]   stat_host_aborted,
    output wire         stat_raise_skipped
);

    // Reset copies
    wire rst_done_map;
    wire rst_ack_queue;
    wire rst_builder;
    wire rst_host_frame;
    wire rst_accounts;

    reset_fanout #(
        .COPIES(5)
    ) reset_copies (
        .clk(clk),
        .rst(rst),
        .rst_copy({rst_accounts, rst_host_frame, rst_builder, rst_ack_queue, rst_done_map})
    );

    assign tx_buffers  = TX_BUFFERS[7:0];
    assign credit_last = 1'b1;

    // ------------------------------------------------------------------
    // tickets
    wire [9:0] retire_pointer;
    wire       retire_valid;
    wire [9:0] retire_ticket;
    wire       retire_discarded;

    tx_done_map done_map (
        .clk              (clk),
        .rst              (rst_done_map),
        .done_valid       (dlv_done_valid),
        .done_ready       (dlv_done_ready),
        .done_ticket      (dlv_done_ticket),
        .done_discarded   (dlv_done_discarded),
        .retire_pointer   (retire_pointer),
        .retire_valid     (retire_valid),
        .retire_ticket    (retire_ticket),
        .retire_discarded (retire_discarded)
    );

    // ------------------------------------------------------------------
    // held ACKs
    wire [287:0] request_record = {
        ack_req_remote_mac, ack_req_local_mac, ack_req_tos, ack_req_ttl,
        ack_req_local_ip, ack_req_remote_ip, ack_req_local_port, ack_req_remote_port,
        ack_req_seq, ack_req_ack, ack_req_window
    };

    wire [3:0]   port_open;
    wire [3:0]   port_waiting;
    wire [3:0]   port_popped;
    wire         record_ready;
    wire         word_valid;
    wire [1:0]   word_index;
    wire [71:0]  word_data;
    wire [1:0]   word_port;
    wire         word_duplicate;
    wire         queue_flushed;
    wire         queue_purged;
    wire [1:0]   builder_flushed;

    tx_ack_queue #(.FENCE_CYCLES(FENCE_CYCLES)) ack_queue (
        .clk               (clk),
        .rst               (rst_ack_queue),
        .request_valid     (ack_req_valid),
        .request_ready     (ack_req_ready),
        .request_port      (ack_req_port),
        .request_conn_id   (ack_req_conn_id),
        .request_duplicate (ack_req_duplicate),
        .request_ticket    (ack_req_ticket),
        .request_record    (request_record),
        .retire_pointer    (retire_pointer),
        .retire_valid      (retire_valid),
        .retire_ticket     (retire_ticket),
        .retire_discarded  (retire_discarded),
        .cold_restart      (link_cold_restart),
        .flush_request     (ack_flush),
        .flush_busy        (ack_flush_busy),
        .port_reset        (port_reset),
        .port_open         (port_open),
        .port_waiting      (port_waiting),
        .port_popped       (port_popped),
        .record_ready      (record_ready),
        .word_valid        (word_valid),
        .word_index        (word_index),
        .word_data         (word_data),
        .word_port         (word_port),
        .word_duplicate    (word_duplicate),
        .stat_replaced     (stat_ack_replaced),
        .stat_flushed      (queue_flushed),
        .stat_purged       (queue_purged),
        .stat_dropped      (stat_ack_dropped)
    );

    // ------------------------------------------------------------------
    // ACK builder
    wire        ack_valid;
    wire        ack_ready;
    wire [63:0] ack_data;
    wire        ack_last;
    wire [1:0]  ack_port;
    wire        ack_duplicate;
    wire [3:0]  builder_busy;
    wire [3:0]  builder_record;
    wire [3:0]  builder_emit;
    wire [3:0]  ack_withdraw;

    tx_ack_builder builder (
        .clk              (clk),
        .rst              (rst_builder),
        .record_ready     (record_ready),
        .word_valid       (word_valid),
        .word_index       (word_index),
        .word_data        (word_data),
        .word_port        (word_port),
        .word_duplicate   (word_duplicate),
        .resetting        (|port_reset),
        .withdraw         (|ack_withdraw),
        .out_valid        (ack_valid),
        .out_ready        (ack_ready),
        .out_data         (ack_data),
        .out_last         (ack_last),
        .out_port         (ack_port),
        .out_duplicate    (ack_duplicate),
        .port_busy        (builder_busy),
        .record_busy      (builder_record),
        .emit_busy        (builder_emit),
        .stat_flushed     (builder_flushed)
    );

    // ACKs flushed in this clock
    assign stat_ack_flushed = {2'd0, queue_flushed} + {2'd0, queue_purged} +
                              {2'd0, builder_flushed[0]} + {2'd0, builder_flushed[1]};

    // ------------------------------------------------------------------
    // host frames
    wire [3:0]  host_open;
    wire        host_valid;
    wire        host_ready;
    wire [63:0] host_data;
    wire        host_last;
    wire [10:0] host_bytes;
    wire [1:0]  host_port;
    wire [3:0]  host_active;
    wire [3:0]  host_starting;

    // The TX_FRAME stream passes a skid register, so that dn_txf_ready is a
    // flop and a port's fr_ready never reaches link_rx within a clock.
    reg         txf_open;
    reg         skid_valid;
    reg  [63:0] skid_data;
    reg         skid_last;
    wire        txf_ready;
    wire        txf_valid = skid_valid || (dn_txf_valid && txf_open);
    wire [63:0] txf_data  = skid_valid ? skid_data : dn_txf_data;
    wire        txf_last  = skid_valid ? skid_last : dn_txf_last;
    wire        skid_next = skid_valid ? !txf_ready : dn_txf_valid && txf_open && !txf_ready;

    assign dn_txf_ready = txf_open;

    always @(posedge clk) begin
        if (rst_host_frame) begin
            txf_open   <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            txf_open   <= !skid_next;
            skid_valid <= skid_next;
        end
        if (!skid_valid) begin
            skid_data <= dn_txf_data;
            skid_last <= dn_txf_last;
        end
    end

    tx_host_frame host_frame (
        .clk                (clk),
        .rst                (rst_host_frame),
        .in_valid           (txf_valid),
        .in_ready           (txf_ready),
        .in_data            (txf_data),
        .in_last            (txf_last),
        .start_open         (host_open),
        .out_valid          (host_valid),
        .out_ready          (host_ready),
        .out_data           (host_data),
        .out_last           (host_last),
        .out_bytes          (host_bytes),
        .out_port           (host_port),
        .port_active        (host_active),
        .port_starting      (host_starting),
        .raise_valid        (raise_valid),
        .raise_ready        (raise_ready),
        .raise_conn_id      (raise_conn_id),
        .raise_snd_nxt      (raise_snd_nxt),
        .stat_raise_skipped (stat_raise_skipped)
    );

    // ------------------------------------------------------------------
    // ports: a port carries a host frame or an ACK, never both at once
    wire [3:0]  synced;
    wire [3:0]  room;
    wire [19:0] ack_outstanding;
    wire [19:0] host_outstanding;
    wire [3:0]  freed;
    wire [3:0]  handed;
    wire [7:0]  handed_kind;
    wire [3:0]  spare_full;
    wire [3:0]  stage_host;

    // A port takes a beat whenever its spare register is empty, which is a
    // flop, so the host frame path and the builder never wait on logic beside
    // the port.
    assign host_ready = !spare_full[host_port];
    assign ack_ready  = !spare_full[ack_port];

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            wire host_here = host_active[p];
            wire ack_here  = ack_valid && ack_port == p && !host_here;
            reg  ack_limit;
            reg  host_allowed;

            // port register and its spare
            reg        stage_valid;
            reg [63:0] stage_data;
            reg        stage_last;
            reg [10:0] stage_bytes;
            reg [1:0]  stage_kind;
            reg        frame_begun;
            reg        spare_valid;
            reg [63:0] spare_data;
            reg        spare_last;
            reg [10:0] spare_bytes;
            reg [1:0]  spare_kind;

            wire        arriving       = host_here ? host_valid : ack_here;
            wire [63:0] arriving_data  = host_here ? host_data : ack_data;
            wire        arriving_last  = host_here ? host_last : ack_last;
            wire [10:0] arriving_bytes = host_here ? host_bytes : 11'd60;
            wire [1:0]  arriving_kind  = host_here ? 2'd2 : {1'b0, ack_duplicate};

            wire stage_ack   = stage_valid && stage_kind != 2'd2;
            wire spare_ack   = spare_valid && spare_kind != 2'd2;
            wire stage_moves = !stage_valid || fr_ready[p];

            // On a tx125 reset the beats of an ACK whose first beat no port has
            // taken are dropped, from the register and from the spare, where
            // such a first beat can also wait behind another frame's last beat.
            wire drop_stage = |port_reset && stage_ack && !frame_begun && !fr_ready[p];
            wire drop_spare = |port_reset && spare_ack && (stage_last || drop_stage);
            wire take       = arriving && !spare_valid && !ack_withdraw[p];

            assign spare_full[p]   = spare_valid;
            assign stage_host[p]   = stage_valid && stage_kind == 2'd2 || spare_valid && spare_kind == 2'd2;
            assign ack_withdraw[p] = drop_stage || drop_spare;

            always @(posedge clk) begin
                if (rst_accounts) begin
                    stage_valid <= 1'b0;
                    spare_valid <= 1'b0;
                    frame_begun <= 1'b0;
                end else begin
                    if (stage_valid && fr_ready[p])
                        frame_begun <= !stage_last;
                    if (drop_stage)
                        stage_valid <= 1'b0;
                    else if (stage_moves)
                        stage_valid <= spare_valid && !drop_spare || take;
                    if (spare_valid)
                        spare_valid <= !(drop_spare || stage_moves);
                    else
                        spare_valid <= take && !stage_moves;
                end
                if (stage_moves) begin
                    stage_data  <= spare_valid ? spare_data : arriving_data;
                    stage_last  <= spare_valid ? spare_last : arriving_last;
                    stage_bytes <= spare_valid ? spare_bytes : arriving_bytes;
                    stage_kind  <= spare_valid ? spare_kind : arriving_kind;
                end
                if (!spare_valid) begin
                    spare_data  <= arriving_data;
                    spare_last  <= arriving_last;
                    spare_bytes <= arriving_bytes;
                    spare_kind  <= arriving_kind;
                end
            end

            // ACKs in the port and on their way to it, a clock late, which is
            // safe because a port's pops are at least seven clocks apart
            always @(posedge clk)
                ack_limit <= ack_outstanding[5*p +: 5] + {4'd0, port_popped[p]} + {4'd0, builder_record[p]} +
                             {4'd0, builder_emit[p]} + {4'd0, stage_ack && stage_last || spare_ack && spare_last} < ACK_LIMIT;

            // A host frame may start on a port one clock after the port was
            // seen open. The ACK queue picks a port only where it was open and
            // waiting a clock before, which kept the host start closed, and a
            // start in this clock closes the port to the queue.
            always @(posedge clk)
                if (rst_accounts)
                    host_allowed <= 1'b0;
                else
                    host_allowed <= synced[p] && room[p] && !builder_busy[p] && !port_popped[p] &&
                                    !(port_waiting[p] && ack_limit);

            // an ACK that may go now goes before the next host frame
            assign port_open[p] = synced[p] && room[p] && !host_here && !host_starting[p] && ack_limit;
            assign host_open[p] = host_allowed;

            assign fr_valid[p]           = stage_valid;
            assign fr_data[64*p +: 64]   = stage_data;
            assign fr_last[p]            = stage_last;
            assign fr_bytes[11*p +: 11]  = stage_bytes;

            assign handed[p]             = stage_valid && fr_ready[p] && stage_last;
            assign handed_kind[2*p +: 2] = stage_kind;

            tx_port_account #(.QUIET_CYCLES(QUIET_CYCLES)) account (
                .clk                 (clk),
                .rst                 (rst_accounts),
                .handed              (handed[p]),
                .handed_kind         (handed_kind[2*p +: 2]),
                .frames_sent         (port_frames_sent[16*p +: 16]),
                .frames_aborted      (port_frames_aborted[16*p +: 16]),
                .synced              (synced[p]),
                .room                (room[p]),
                .ack_outstanding     (ack_outstanding[5*p +: 5]),
                .host_outstanding    (host_outstanding[5*p +: 5]),
                .freed               (freed[p]),
                .stat_ack_sent       (stat_ack_sent[p]),
                .stat_duplicate_sent (stat_duplicate_sent[p]),
                .stat_ack_aborted    (stat_ack_aborted[p]),
                .stat_host_sent      (stat_host_sent[p]),
                .stat_host_aborted   (stat_host_aborted[p])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // TX_CREDIT, at most one a port every CREDIT_INTERVAL clocks
    // Each port counts the buffers freed since its last TX_CREDIT, and the
    // cumulative counts sit in a small RAM. The ports are visited in turn, one
    // a clock, and a port that is due adds its count to its total and sends it.
    // A count is formed only with the link up and carries the cold-restart
    // count in its sequence field, so that link_tx drops one that a cold
    // restart overtook before it was numbered.
    reg  [1:0]  credit_turn;
    reg  [31:0] total_ram [0:3];
    reg  [3:0]  total_valid;
    wire [31:0] total_now = total_valid[credit_turn] ? total_ram[credit_turn] : 32'd0;
    wire [3:0]  credit_due;
    wire [31:0] pending_all;
    wire [7:0]  pending_now = pending_all[8*credit_turn +: 8];
    wire        credit_send = !credit_valid && credit_due[credit_turn] && link_up;
    wire [31:0] total_next  = total_now + {24'd0, pending_now};

    always @(posedge clk)
        if (credit_send)
            total_ram[credit_turn] <= total_next;

    generate
        for (p = 0; p < 4; p = p + 1) begin : credit
            reg  [7:0] pending;
            reg  [7:0] interval;
            reg        announce;
            reg        synced_before;
            reg        due;
            reg        waiting;
            wire       sent_here = credit_send && credit_turn == p;
            wire       in_hand   = credit_valid && credit_data[47:46] == p;
            wire       empty     = host_outstanding[5*p +: 5] == 5'd0 && !host_active[p] && !stage_host[p];

            // After a cold restart the host waits for a port's first count and
            // takes it as its base, so that count is held back until the port
            // is empty. The flag is a clock late, which is safe because the
            // turn comes back to a port only four clocks after it sent.
            assign credit_due[p] = due;
            assign pending_all[8*p +: 8] = pending;

            // A TX_CREDIT still in hand when the link goes down is handed on
            // after the next link-up, and its interval starts then. Every
            // count formed before a cold restart is dropped by link_tx, so
            // the restart always announces a fresh one.
            always @(posedge clk) begin
                if (rst_accounts) begin
                    pending       <= 8'd0;
                    interval      <= 8'd0;
                    announce      <= 1'b0;
                    synced_before <= 1'b0;
                    due           <= 1'b0;
                    waiting       <= 1'b0;
                end else begin
                    synced_before <= synced[p];
                    due           <= synced[p] && interval == 8'd0 && !sent_here &&
                                     (announce ? empty : pending != 8'd0);
                    pending       <= (sent_here ? 8'd0 : pending) + {7'd0, freed[p]};

                    if (sent_here)
                        waiting <= 1'b1;
                    else if (link_up && !in_hand)
                        waiting <= 1'b0;

                    if (sent_here)
                        interval <= CREDIT_INTERVAL[7:0];
                    else if (interval != 8'd0 && !waiting)
                        interval <= interval - 8'd1;

                    if (link_cold_restart || (synced[p] && !synced_before))
                        announce <= 1'b1;
                    else if (sent_here || !synced[p])
                        announce <= 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_accounts) begin
            credit_valid <= 1'b0;
            credit_turn  <= 2'd0;
            total_valid  <= 4'd0;
        end else begin
            credit_turn <= credit_turn + 2'd1;
            if (credit_valid && credit_ready)
                credit_valid <= 1'b0;
            if (credit_send) begin
                credit_valid             <= 1'b1;
                credit_data              <= {4'd8, 8'd0, cold_epoch, credit_turn, 14'd0, total_next};
                total_valid[credit_turn] <= 1'b1;
            end
        end
    end

endmodule
`default_nettype wire
