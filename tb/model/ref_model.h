// Reference model: the frames the PHYs send, the connections the host has
// inserted, and the outcome each frame must have
#pragma once
#include "frame.h"
#include "../models/sim.h"
#include "../host/host_endpoint.h"
#include <map>
#include <set>

enum DropReason {
    R_FCS, R_LENGTH, R_MAC_ERROR, R_IP_CHECKSUM, R_TCP_CHECKSUM, R_HEADER, R_FIFO_FULL, R_PORT_RESET,
    R_NO_CREDIT, R_LINK_DOWN, R_HOST_RESET, R_CORE_RESET, R_PARKING_FULL, R_MISS_TABLE_FULL,
    R_CELL_LIMIT, R_REMOVED, R_OUT_OF_WINDOW, R_GAP, R_DUPLICATE, R_ACK_ONLY, R_CLOSED, REASONS
};
extern const char* reason_names[REASONS];
static const int UNSEEN = REASONS;   // pseudo reason: never reached the MAC
int reason_by_name(const std::string& name);

enum DeliveryKind { K_HIT = 0, K_NOT_TCP = 1, K_UNKNOWN = 2, K_SYN_RST = 3, K_TIMEOUT = 4, K_REPLAY = 5 };

struct ModelConn {
    int id = 0;
    Key key;
    int queue = 0;
    int port = 0;                  // W0[52:51], where its ACKs leave
    uint32_t salt = 0;
    uint32_t initial_rcv_nxt = 0;
    uint32_t rcv_nxt = 0;          // after the host's committed deliveries
    uint32_t window = 65535;
    uint32_t snd_nxt = 0;
    std::set<uint32_t> snd_history;
    bool fin = false, closed = false;
    uint32_t next_seq = 0;         // the remote's next new sequence number
    // table state: windows of time in which lookups may go either way
    bool present = false, ever_present = false;
    ps_t change_from = 0, change_to = 0;   // last insert or remove, issue to answer
    bool changing = false;
    std::deque<uint64_t> pending;  // frames in arrival order, not yet resolved
    uint64_t delivered_bytes = 0;
    int acks_seen = 0, duplicate_acks = 0;
    uint32_t last_ack_seen = 0;
    // snd_nxt after the latest host frame of this connection seen on the wire;
    // every later ACK must carry at least this
    uint32_t sent_floor = 0;
    bool sent_floor_set = false;
    int fetches = 0;
};

enum FrameState { FS_QUEUED, FS_PENDING, FS_DELIVERED, FS_DROPPED, FS_WITHDRAWN };

struct ModelFrame {
    uint64_t serial = 0;
    int port = 0;
    FrameSpec spec;
    Bytes bytes;               // with FCS
    Verdict verdict = V_TCP_OK;
    int conn = -1;             // tracked connection whose key it carries, or -1
    bool maybe_unknown = false, maybe_known = true;
    ps_t end_time = 0;
    bool cut = false;
    FrameState state = FS_QUEUED;
    int reason = -1;           // deterministic drop reason
    bool free_drop = false;    // dropped under a reason that timing decides
    uint32_t allowed = 0;      // reasons it may be counted under, for a free drop
    int other_order_reason = -2;   // its TCP rule had it gone before a close frame of another port
    int delivered_queue = -1, delivered_kind = -1;
    ps_t delivered_time = 0;
};

struct ExpectedCounts {
    uint64_t deterministic[REASONS] = {0};
    uint64_t free_drops = 0;
    std::map<uint32_t, uint64_t> free_groups;   // allowed-reason mask -> frames
    uint64_t delivered[8] = {0};
    uint64_t port_frames[4] = {0};
    uint64_t delivered_port[4] = {0};   // by the port the frame came in on
};

class RefModel {
public:
    RefModel(Scheduler& sched, HostEndpoint& host) : sched_(sched), host_(host) {}

    int exception_queue = 7;
    ps_t table_margin = us(1);
    // Frames of different ports that end closer than this may enter the core in either order
    ps_t cross_port_margin = ns(40);
    std::set<int> allowed_free;          // reasons a scenario lets timing choose
    ps_t latency_bound = 0;              // hits: last byte to wholly on the link
    bool check_latency = false;

    // connections
    ModelConn& add_connection(int id, int port_hint, int queue, int key_variant = 0);
    ModelConn* connection(int id) { return conns_.count(id) ? &conns_[id] : nullptr; }
    Context initial_context(const ModelConn& c) const;
    void insert_issued(int id);
    void insert_answered(int id, int status);
    void remove_issued(int id);
    void remove_answered(int id, int status);
    std::map<int, ModelConn>& connections() { return conns_; }

    // frames
    uint64_t make_tcp(int conn, int payload, uint8_t flags, int port);
    uint64_t make_tcp_at(int conn, uint32_t seq, int payload, uint8_t flags, int port);
    uint64_t make_raw(int port, FrameSpec spec);
    uint64_t make_unknown(int port, int payload);
    uint64_t make_non_tcp(int port, FrameKind kind, int payload);
    ModelFrame& frame(uint64_t serial) { return frames_[serial]; }
    void frame_ended(uint64_t serial, ps_t t, bool cut);
    void frame_withdrawn(uint64_t serial) { frames_[serial].state = FS_WITHDRAWN; frames_sent--; }

    // host side
    void delivered(const Delivery& d);
    void discarded(const Delivery& d);
    void transmitted(int port, const Bytes& frame, ps_t t);
    // A cold restart discards every delivery committed before it, so no frame
    // that ended before the host crashed may be delivered after the cold link-up
    void host_crashed(ps_t t) { crash_time_ = t; cold_up_time_ = 0; }
    void cold_link_up(ps_t t) { if (crash_time_ && !cold_up_time_) cold_up_time_ = t; }
    void host_transmits(int port, const Bytes& frame);
    size_t host_frames_waiting(int port) const { return host_tx_[port].size(); }
    void snd_nxt_written(int conn, uint32_t value);

    // end of a run
    void finish();
    // when the host took each delivered frame that ended at or after from, in order,
    // or (ends) when each frame sent since then ended at its PHY
    std::vector<ps_t> delivery_times(ps_t from, bool ends = false) const;
    ExpectedCounts expected() const;
    bool all_resolved() const;
    // Counters read from the device against the model; empty string when they agree
    // unseen: frames the ports never recorded (a port held in reset by its clock monitor)
    std::string compare(const uint64_t drops[REASONS], const uint64_t delivered[8], uint64_t unseen = 0) const;
    uint32_t free_mask() const { uint32_t m = 0; for (int r : allowed_free) m |= 1u << r; return m; }
    size_t unresolved() const;
    // frames of these connections not delivered as a hit or replay, for a report
    std::string undelivered(const std::set<int>& ids) const;
    // frames made from this serial on that were not delivered under any kind
    std::string undelivered_from(uint64_t serial, int& missing, int& made) const;
    uint64_t next_serial() const { return next_serial_; }
    uint64_t cut_frames(int port) const {
        uint64_t n = 0;
        for (auto& kv : frames_) if (kv.second.cut && kv.second.port == port) n++;
        return n;
    }
    uint64_t frames_sent = 0, frames_delivered = 0, frames_dropped = 0, hits_timed = 0;
    uint64_t acks_sent = 0;
    bool host_aborts_allowed = false;  // a tx125 reset may abort queued host frames
    ps_t worst_latency = 0;              // to the first transmission's last beat
    uint64_t worst_latency_serial = 0;
    ps_t worst_in_order = 0;             // to the host taking it in sequence order
    std::vector<std::pair<ps_t, uint64_t>> latencies;  // (latency, serial) for hits
    struct HitTime { uint64_t serial; int conn, port, payload; ps_t end, first, good, in_order; };
    std::vector<HitTime> hit_times;
    std::vector<std::pair<ps_t, ps_t>> replay_times;   // (frame end, first transmission) of replayed frames

private:
    void resolve_before(ModelConn& c, uint64_t serial);
    void drop_by_rule(ModelFrame& f, ModelConn& c);
    int tcp_rule(const ModelFrame& f, const ModelConn& c, uint32_t& trim) const;
    uint64_t serial_of(const Delivery& d) const;
    void check_payload(const ModelFrame& f, const Delivery& d, int trim);
    void add_frame(ModelFrame& f);

    Scheduler& sched_;
    HostEndpoint& host_;
    std::map<int, ModelConn> conns_;
    std::map<Key, int> by_key_;
    std::map<uint64_t, ModelFrame> frames_;
    uint64_t next_serial_ = 1000;
    std::deque<Bytes> host_tx_[4];
    std::vector<ModelConn> retired_;
    ps_t crash_time_ = 0, cold_up_time_ = 0;
};

static const int ACCEPT = -1, SYN_RST = -2;
