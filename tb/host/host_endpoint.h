// The host: its memory of connection contexts, queues and credits, commands,
// registers and transmit frames, on top of its end of the link
#pragma once
#include "link_end.h"
#include "tx_credit_ledger.h"
#include "../models/sim.h"
#include "../model/frame.h"
#include <array>
#include <map>
#include <set>

typedef std::array<uint64_t, 8> Context;

struct Delivery {
    int queue = 0, conn_id = 0, ticket = 0, kind = 0, port = 0;
    bool whole = false;
    uint32_t seq = 0, ack = 0;
    uint16_t window = 0, stamp = 0;
    uint8_t flags = 0;
    int total = 0, segments = 0;
    Bytes payload;
    ps_t first_time = 0;
    // last beat at the host's pins: first transmission, first good copy, and
    // taken in sequence order (latest over the segments)
    ps_t last_time = 0, good_time = 0, in_order_time = 0;
    int link_seq = 0;
};

enum CommandOp { CMD_INSERT = 1, CMD_REMOVE = 2, CMD_FLUSH = 3, CMD_UPDATE = 4 };

struct CommandRecord {
    int op, tag, conn;
    ps_t issued = 0, answered = 0;
    bool done = false;
    int status = -1;
    uint32_t boot = 0;
    bool lost = false;              // unanswered at a reboot, its tag is not used again
};

struct RegisterRecord {
    int address;
    bool write;
    uint64_t data = 0;
    bool done = false;
    ps_t issued = 0, answered = 0;
    uint32_t boot = 0;
    bool lost = false;
};

class HostEndpoint {
public:
    static const int SNAPSHOT_REGISTER = 0x0006;
    explicit HostEndpoint(Scheduler& sched);
    LinkEnd link{LinkEnd::HOST};

    // behaviour
    ps_t fetch_latency = us(5);
    // buffers of each queue, taken up at the next LINK_INIT, which offers those not in use
    int queue_buffers[8] = {64, 64, 64, 64, 64, 64, 64, 64};
    int announced_buffers[8] = {64, 64, 64, 64, 64, 64, 64, 64};
    ps_t process_delay = ns(200);
    ps_t credit_interval = ns(500);

    // memory
    std::map<int, Context> memory;
    std::set<int> known_ids;        // IDs the host has inserted at some time

    // events for the checker
    std::function<void(const Delivery&)> on_delivery;    // committed: covered by a link ACK
    std::function<void(const Delivery&)> on_discarded;   // lost in a host reboot before its ACK
    std::function<void(int conn, uint32_t fetch_id)> on_fetch;
    std::function<void(int conn, int mask)> on_writeback;
    std::function<void(const CommandRecord&)> on_command_done;
    std::function<void(bool cold)> on_link_up;
    std::function<void()> on_reboot;

    // actions
    int insert(int conn, const Key& key, const Context& context);
    int remove(int conn);
    int flush();
    int update(int conn, int mask, const Context& words);
    int read_register(int address);
    int write_register(int address, uint64_t data);
    void transmit(int port, bool tracked, int conn, const Bytes& frame);
    void hold_queue(int queue, ps_t duration);
    void reboot(ps_t quiet);
    void retrain();

    // faults
    int lose_credit_messages = 0;        // next N CREDIT_COUNT messages are never sent
    std::set<int> ignore_fetch;          // connections whose fetches are never answered
    std::map<int, ps_t> extra_fill_delay;
    std::map<int, ps_t> next_fill_latency;   // the next fetch of a connection only, in place of fetch_latency
    int corrupt_upstream_count = 0;      // received messages to damage (next DELIVERs)
    bool corrupt_upstream_until_down = false;   // every DELIVER copy until the link goes down or a reboot
    uint64_t upstream_lost = 0;                 // DELIVER copies damaged under it
    int corrupt_downstream_count = 0;
    int drop_downstream_count = 0, repeat_downstream_count = 0, drop_upstream_count = 0;

    // state and counters
    std::map<int, CommandRecord> commands;
    std::map<int, RegisterRecord> registers;
    uint64_t deliveries = 0, discarded = 0, fills_sent = 0, fetches = 0, writebacks = 0,
             credit_polls = 0, credit_messages = 0, credit_messages_lost = 0, late_fetch_errors = 0,
             stale_responses = 0;
    uint32_t freed[8] = {0};
    int in_use[8] = {0};
    int tx_buffers = 2;             // per port, TX_BUFFERS of the transmit path (no register decodes it yet)
    uint32_t tx_credit_base[4] = {0};
    uint32_t tx_credit_freed[4] = {0};
    uint32_t tx_sent[4] = {0};
    bool tx_credit_seen[4] = {false, false, false, false};
    // TX_CREDIT rule: a new count only, at most one per port per 2 us
    bool check_tx_credits = true;
    ps_t tx_credit_time[4] = {0};
    bool tx_credit_timed[4] = {false, false, false, false};
    bool tx_credit_after_warm[4] = {false, false, false, false};
    uint64_t tx_credit_messages = 0, tx_credit_errors = 0;
    TxCreditLedger* tx_ledger = nullptr;   // held by the bench, so a reboot leaves it alone
    uint64_t credit_polls_queue[8] = {0};
    size_t tx_waiting() const { size_t n = 0; for (auto& q : tx_queue_) n += q.size(); return n; }
    size_t commands_waiting() const { return command_queue_.size() + outstanding_commands_; }
    size_t registers_waiting() const { return register_queue_.size() + outstanding_registers_; }
    int fills_pending = 0;
    int core_reset_tag = -1;        // register write that resets the core by register
    uint32_t last_fetch_id = 0;
    bool any_fetch = false;
    std::vector<std::pair<int, Context>> snapshot;  // unused slots skipped
    uint64_t snapshot_beats = 0;
    bool snapshot_done = false;
    uint64_t credit_table[8] = {0};   // from the last snapshot: available, taken
    std::vector<uint64_t> snapshot_table;   // source 0 beats of the current snapshot, in order
    uint64_t snapshot_misplaced = 0;        // segments whose offset does not follow the last
    uint32_t snapshot_freed[8] = {0};       // the host's freed counts when the credit beats came
    ps_t snapshot_done_time = 0;
    // A reboot closes the snapshot, so SNAPSHOTs before this boot's own start are stale
    bool snapshot_open = false;
    uint32_t snapshot_boot = 0;             // boot that wrote the last start
    ps_t snapshot_start_time = 0;
    uint64_t stale_snapshots = 0;

    bool quiet() const;   // nothing waiting on the host side
    ps_t now() const { return sched_.now; }

private:
    void upstream(const Message& m);
    void deliver_segment(const Message& m);
    void fetch(int conn, uint32_t fetch_id);
    void apply_writeback(int conn, int mask, const std::vector<uint64_t>& words);
    void commit_through(int seq);
    void free_buffer(int queue);
    void credit_tick();
    void send_credit(int queue);
    void pump();
    void send_command(const Message& m);
    int next_tag();
    int next_register_tag();

    Scheduler& sched_;
    int next_tag_ = 1, next_register_tag_ = 1;
    int outstanding_commands_ = 0, outstanding_registers_ = 0;
    std::deque<Message> command_queue_, register_queue_;
    std::deque<int> register_order_;   // tags of this boot's unanswered register requests, oldest first
    std::deque<std::pair<bool, Message>> tx_queue_[4];
    std::map<int, Delivery> partial_;
    std::deque<Delivery> uncommitted_;
    ps_t hold_until_[8] = {0};
    uint32_t announced_[8] = {0};
    bool credit_tick_running_ = false;
    uint64_t generation_ = 0;       // bumps on reboot, cancels pending work
};
