#include "ref_model.h"
#include <algorithm>
#include <cstdio>
#include <cstdlib>

const char* reason_names[REASONS] = {
    "fcs", "length", "mac_error", "ip_checksum", "tcp_checksum", "header", "rx_fifo_full", "port_reset",
    "no_credit", "link_down", "host_reset", "core_reset", "parking_full", "miss_table_full",
    "cell_limit", "removed", "out_of_window", "gap", "duplicate", "ack_only", "closed"};

int reason_by_name(const std::string& name) {
    for (int r = 0; r < REASONS; r++) if (name == reason_names[r]) return r;
    return -1;
}

static int verdict_reason(Verdict v) {
    switch (v) {
    case V_FCS: return R_FCS;
    case V_LENGTH: return R_LENGTH;
    case V_MAC_ERROR: return R_MAC_ERROR;
    case V_IP_CHECKSUM: return R_IP_CHECKSUM;
    case V_TCP_CHECKSUM: return R_TCP_CHECKSUM;
    case V_HEADER: return R_HEADER;
    case V_FIFO_FULL: return R_FIFO_FULL;
    case V_PORT_RESET: return R_PORT_RESET;
    default: return -1;
    }
}

static const uint32_t LOCAL_IP = 0xC0A80A01;
static const uint16_t LOCAL_PORT = 3260;

ModelConn& RefModel::add_connection(int id, int port, int queue, int key_variant) {
    // an ID used again gets a fresh record; its old frames keep their key
    if (conns_.count(id)) {
        ModelConn& old = conns_[id];
        resolve_before(old, 0);
        by_key_.erase(old.key);
        retired_.push_back(old);
        for (auto& kv : frames_)
            if (kv.second.conn == id && kv.second.state == FS_QUEUED) {
                kv.second.conn = -1;   // now an unknown key
            }
    }
    conns_[id] = ModelConn();
    ModelConn& c = conns_[id];
    c.id = id;
    c.port = port;
    c.key.src_ip = 0x0A000000u | (uint32_t)((id + key_variant * 65536u) * 2654435761u >> 8 & 0xFFFFFF);
    c.key.dst_ip = LOCAL_IP;
    c.key.src_port = (uint16_t)(1024 + id % 60000);
    c.key.dst_port = LOCAL_PORT;
    c.queue = queue;
    c.salt = (uint32_t)id * 7919u + 17u;
    c.initial_rcv_nxt = (id % 5 == 3) ? 0xFFFFF000u + (uint32_t)id : 0x01000000u * (uint32_t)(id % 13) + (uint32_t)id * 1000u;
    c.rcv_nxt = c.next_seq = c.initial_rcv_nxt;
    c.snd_nxt = 0x50000000u + (uint32_t)id * 100u;
    c.snd_history.insert(c.snd_nxt);
    by_key_[c.key] = id;
    return c;
}

Context RefModel::initial_context(const ModelConn& c) const {
    Context w{};
    uint64_t remote_mac = 0x020000000100ull + (uint64_t)c.id;
    w[0] = remote_mac | (uint64_t)(c.queue & 7) << 48 | (uint64_t)(c.port & 3) << 51;
    w[1] = 0x020000000001ull | 64ull << 48;
    w[2] = (uint64_t)c.key.src_ip << 32 | c.key.dst_ip;
    w[3] = (uint64_t)c.key.src_port << 48 | (uint64_t)c.key.dst_port << 32 | (uint64_t)(c.id & 0xFFFF) << 16;
    w[4] = c.window & 0xFFFF;
    w[5] = c.initial_rcv_nxt;
    w[6] = 0;
    w[7] = c.snd_nxt;
    return w;
}

void RefModel::insert_issued(int id) {
    ModelConn& c = conns_[id];
    c.changing = true;
    c.change_from = sched_.now;
    c.rcv_nxt = c.initial_rcv_nxt;
    c.fin = c.closed = false;
}
void RefModel::insert_answered(int id, int status) {
    ModelConn& c = conns_[id];
    c.changing = false;
    c.change_to = sched_.now;
    if (status == 0) c.present = c.ever_present = true;
}
void RefModel::remove_issued(int id) {
    ModelConn& c = conns_[id];
    c.changing = true;
    c.change_from = sched_.now;
}
void RefModel::remove_answered(int id, int) {
    ModelConn& c = conns_[id];
    c.changing = false;
    c.change_to = sched_.now;
    c.present = false;
}

void RefModel::add_frame(ModelFrame& f) {
    f.bytes = build_frame(f.spec);
    f.verdict = expected_verdict(f.spec);
    frames_sent++;
}

uint64_t RefModel::make_tcp_at(int id, uint32_t seq, int payload, uint8_t flags, int port) {
    ModelConn& c = conns_[id];
    uint64_t serial = next_serial_++;
    ModelFrame& f = frames_[serial];
    f.serial = serial;
    f.port = port;
    f.conn = id;
    f.spec.kind = KIND_TCP;
    f.spec.key = c.key;
    f.spec.remote_mac = 0x020000000100ull + (uint64_t)id;
    f.spec.seq = seq;
    f.spec.ack = (uint32_t)serial;
    f.spec.flags = flags;
    f.spec.payload = payload_for(c.salt, seq, payload);
    add_frame(f);
    uint32_t end = seq + payload + ((flags & (F_SYN | F_FIN)) ? 1 : 0);
    if ((int32_t)(end - c.next_seq) > 0) c.next_seq = end;
    return serial;
}

uint64_t RefModel::make_tcp(int id, int payload, uint8_t flags, int port) {
    return make_tcp_at(id, conns_[id].next_seq, payload, flags, port);
}

uint64_t RefModel::make_raw(int port, FrameSpec spec) {
    uint64_t serial = next_serial_++;
    ModelFrame& f = frames_[serial];
    f.serial = serial;
    f.port = port;
    f.spec = spec;
    f.spec.ack = (uint32_t)serial;
    if (by_key_.count(spec.key) && spec.kind == KIND_TCP) f.conn = by_key_[spec.key];
    add_frame(f);
    return serial;
}

uint64_t RefModel::make_unknown(int port, int payload) {
    FrameSpec s;
    s.key.src_ip = 0x0B000000u | (uint32_t)(next_serial_ & 0xFFFFFF);
    s.key.dst_ip = LOCAL_IP;
    s.key.src_port = 7;
    s.key.dst_port = LOCAL_PORT;
    s.seq = 1;
    s.payload = payload_for(99, (uint32_t)next_serial_, payload);
    return make_raw(port, s);
}

uint64_t RefModel::make_non_tcp(int port, FrameKind kind, int payload) {
    FrameSpec s;
    s.kind = kind;
    s.key.src_ip = 0x0C000001;
    s.key.dst_ip = LOCAL_IP;
    s.key.src_port = 53;
    s.key.dst_port = 53;
    s.payload = payload_for(77, (uint32_t)next_serial_, payload < 8 ? 8 : payload);
    for (int i = 0; i < 8; i++) s.payload[i] = (uint8_t)(next_serial_ >> (8 * i));
    return make_raw(port, s);
}

void RefModel::frame_ended(uint64_t serial, ps_t t, bool cut) {
    ModelFrame& f = frames_[serial];
    f.end_time = t;
    f.cut = cut;
    if (cut) {
        f.state = FS_PENDING;
        return;
    }
    int r = verdict_reason(f.verdict);
    if (r >= 0) {
        f.state = FS_DROPPED;
        f.reason = r;
        frames_dropped++;
        return;
    }
    f.state = FS_PENDING;
    if (f.verdict != V_TCP_OK || f.conn < 0) {
        f.maybe_known = false;
        f.maybe_unknown = true;
        return;
    }
    ModelConn& c = conns_[f.conn];
    bool in_window = c.changing ? t + table_margin >= c.change_from
                                : (t + table_margin >= c.change_from && t <= c.change_to + table_margin);
    f.maybe_known = c.present || in_window;
    f.maybe_unknown = !c.present || in_window;
    if (f.maybe_known) c.pending.push_back(serial);
}

// Acceptance rules, tried in order; L counts a FIN as one
int RefModel::tcp_rule(const ModelFrame& f, const ModelConn& c, uint32_t& trim) const {
    trim = 0;
    uint8_t flags = f.spec.flags;
    if (flags & (F_SYN | F_RST)) return SYN_RST;
    uint32_t length = (uint32_t)f.spec.payload.size() + ((flags & F_FIN) ? 1 : 0);
    uint32_t seq = f.spec.seq, next = c.rcv_nxt;
    int32_t end_after_next = (int32_t)(seq + length - next);
    if (c.closed) return R_CLOSED;
    if (length == 0) return R_ACK_ONLY;
    bool past_window = (int64_t)end_after_next > (int64_t)c.window;
    if ((int32_t)(seq - next) > 0) return past_window ? R_OUT_OF_WINDOW : R_GAP;
    if (end_after_next <= 0) return R_DUPLICATE;
    if (past_window) return R_OUT_OF_WINDOW;
    if (c.fin) return R_CLOSED;   // data beyond a received FIN
    trim = next - seq;
    return ACCEPT;
}

void RefModel::drop_by_rule(ModelFrame& f, ModelConn& c) {
    uint32_t trim;
    int rule = tcp_rule(f, c, trim);
    f.state = FS_DROPPED;
    frames_dropped++;
    bool reordered = f.other_order_reason != -2 && f.other_order_reason != rule;
    if (rule >= 0 && allowed_free.empty() && !f.maybe_unknown && !reordered) {
        f.reason = rule;
    } else if (reordered) {
        f.free_drop = true;
        f.reason = rule >= 0 ? rule : -1;
        f.allowed = free_mask() | (rule >= 0 ? 1u << rule : 0) |
                    (f.other_order_reason >= 0 ? 1u << f.other_order_reason : 0);
    } else {
        f.free_drop = true;
        f.reason = rule >= 0 ? rule : -1;
        f.allowed = free_mask() | (rule >= 0 ? 1u << rule : 0);
    }
}

// Resolves the frames of c that came before serial (all, for serial 0). An
// earlier frame of another port that ended within the cross-port margin of
// serial may still follow it, so it stays pending, and the reason it would
// have had in arrival order is kept as an alternative.
void RefModel::resolve_before(ModelConn& c, uint64_t serial) {
    std::deque<uint64_t> passed;
    const ModelFrame* target = serial && frames_.count(serial) ? &frames_[serial] : nullptr;
    while (!c.pending.empty()) {
        uint64_t s = c.pending.front();
        c.pending.pop_front();
        if (s == serial) {
            // a close later frame of another port may have gone first
            for (uint64_t later : c.pending) {
                ModelFrame& h = frames_[later];
                ps_t apart = h.end_time > target->end_time ? h.end_time - target->end_time : target->end_time - h.end_time;
                if (h.state == FS_PENDING && h.port != target->port && !h.cut && apart < cross_port_margin) {
                    uint32_t trim;
                    h.other_order_reason = tcp_rule(h, c, trim);
                }
            }
            for (auto it = passed.rbegin(); it != passed.rend(); ++it) c.pending.push_front(*it);
            return;
        }
        ModelFrame& g = frames_[s];
        if (g.state != FS_PENDING) continue;
        bool close = target && g.port != target->port && !g.cut &&
                     (g.end_time > target->end_time ? g.end_time - target->end_time : target->end_time - g.end_time) <
                         cross_port_margin;
        if (close) {
            uint32_t trim;
            g.other_order_reason = tcp_rule(g, c, trim);
            passed.push_back(s);
            continue;
        }
        drop_by_rule(g, c);
    }
    for (auto it = passed.rbegin(); it != passed.rend(); ++it) c.pending.push_front(*it);
}

uint64_t RefModel::serial_of(const Delivery& d) const {
    if (!d.whole) return d.ack;
    ParsedFrame p = parse_frame(d.payload);
    if (p.is_tcp) return p.ack;
    // non-TCP frames carry their serial in the first payload bytes
    size_t at = d.payload.size() >= 42 ? 42 : 0;
    if (d.payload.size() > 13 && d.payload[12] == 0x08 && d.payload[13] == 0x06) at = 22;
    uint64_t s = 0;
    for (int i = 0; i < 8 && at + i < d.payload.size(); i++) s |= (uint64_t)d.payload[at + i] << (8 * i);
    return s;
}

void RefModel::check_payload(const ModelFrame& f, const Delivery& d, int trim) {
    const Bytes& p = f.spec.payload;
    if (d.payload.size() != p.size() - trim) {
        TB_ERROR("frame %llu (conn %d): delivered %zu payload bytes, expected %zu", (unsigned long long)f.serial,
                 f.conn, d.payload.size(), p.size() - trim);
        return;
    }
    for (size_t i = 0; i < d.payload.size(); i++)
        if (d.payload[i] != p[trim + i]) {
            TB_ERROR("frame %llu (conn %d): payload byte %zu is %02x, expected %02x", (unsigned long long)f.serial,
                     f.conn, i, d.payload[i], p[trim + i]);
            return;
        }
}

void RefModel::delivered(const Delivery& d) {
    uint64_t serial = serial_of(d);
    static const bool trace = getenv("TB_MODEL_TRACE") != nullptr;
    if (trace)
        fprintf(stderr, "%.4f us: delivery of frame %llu, kind %d, connection %d, seq %u, %zu bytes, ticket %d\n",
                sched_.now / 1e6, (unsigned long long)serial, d.kind, d.conn_id, d.seq, d.payload.size(), d.ticket);
    auto it = frames_.find(serial);
    if (it == frames_.end()) {
        TB_ERROR("delivery ticket %d (kind %d, conn %d, %zu bytes) matches no frame sent", d.ticket, d.kind,
                 d.conn_id, d.payload.size());
        return;
    }
    ModelFrame& f = it->second;
    if (f.state != FS_PENDING) {
        TB_ERROR("frame %llu delivered %s (kind %d)", (unsigned long long)serial,
                 f.state == FS_DELIVERED ? "twice" : f.state == FS_QUEUED ? "before it was sent" : "after its drop",
                 d.kind);
        return;
    }
    if (d.port != f.port)
        TB_ERROR("frame %llu delivered (kind %d) with port %d, sent on %d", (unsigned long long)serial, d.kind, d.port, f.port);
    if (cold_up_time_ && f.end_time < crash_time_)
        TB_ERROR("frame %llu (connection %d, kind %d) ended at %.3f us, before the host crashed at %.3f us, and was "
                 "delivered after the cold link-up at %.3f us", (unsigned long long)serial, f.conn, d.kind,
                 f.end_time / 1e6, crash_time_ / 1e6, cold_up_time_ / 1e6);
    bool exception = d.kind == K_NOT_TCP || d.kind == K_UNKNOWN || d.kind == K_SYN_RST || d.kind == K_TIMEOUT;
    if (exception && d.queue != exception_queue)
        TB_ERROR("frame %llu (kind %d) went to queue %d, exception queue is %d", (unsigned long long)serial, d.kind,
                 d.queue, exception_queue);
    if (d.whole) {
        Bytes expect(f.bytes.begin(), f.bytes.end() - 4);
        if (d.payload != expect)
            TB_ERROR("frame %llu delivered whole with different bytes (%zu, expected %zu)", (unsigned long long)serial,
                     d.payload.size(), expect.size());
    }
    ModelConn* c = f.conn >= 0 ? &conns_[f.conn] : nullptr;
    if (!d.whole && (d.flags != f.spec.flags || d.window != f.spec.window))
        TB_ERROR("frame %llu delivered with flags %02x window %u, sent with %02x and %u", (unsigned long long)serial,
                 d.flags, d.window, f.spec.flags, f.spec.window);
    switch (d.kind) {
    case K_NOT_TCP:
        if (f.verdict != V_EXCEPTION) TB_ERROR("frame %llu delivered as not TCP", (unsigned long long)serial);
        if (!d.whole) TB_ERROR("frame %llu: exception delivery without the whole frame", (unsigned long long)serial);
        break;
    case K_UNKNOWN:
        if (f.verdict != V_TCP_OK || !f.maybe_unknown)
            TB_ERROR("frame %llu of connection %d delivered as unknown", (unsigned long long)serial, f.conn);
        if (!d.whole) TB_ERROR("frame %llu: unknown-connection delivery (kind 2) without the whole frame", (unsigned long long)serial);
        if (c && f.maybe_known) resolve_before(*c, serial);
        break;
    case K_SYN_RST:
        if (!c || !f.maybe_known || !(f.spec.flags & (F_SYN | F_RST))) {
            TB_ERROR("frame %llu delivered as SYN/RST of a tracked connection", (unsigned long long)serial);
            break;
        }
        if (!d.whole)
            TB_ERROR("frame %llu (connection %d, flags %02x): SYN/RST delivery (kind 3) without the whole frame, %zu bytes",
                     (unsigned long long)serial, f.conn, f.spec.flags, d.payload.size());
        resolve_before(*c, serial);
        c->closed = true;
        break;
    case K_TIMEOUT:
        if (!c || !f.maybe_known) {
            TB_ERROR("frame %llu released by timeout, not of a tracked connection", (unsigned long long)serial);
            break;
        }
        resolve_before(*c, serial);
        check_payload(f, d, 0);
        break;
    case K_HIT:
    case K_REPLAY: {
        if (!c || !f.maybe_known) {
            TB_ERROR("frame %llu delivered as a hit, but its connection is not in the table", (unsigned long long)serial);
            break;
        }
        if (d.conn_id != f.conn) TB_ERROR("frame %llu delivered for connection %d, sent for %d", (unsigned long long)serial, d.conn_id, f.conn);
        if (d.queue != c->queue) TB_ERROR("frame %llu went to queue %d, connection %d uses %d", (unsigned long long)serial, d.queue, f.conn, c->queue);
        resolve_before(*c, serial);
        uint32_t trim;
        int rule = tcp_rule(f, *c, trim);
        if (rule != ACCEPT) {
            TB_ERROR("frame %llu (conn %d, seq %u, %zu bytes) delivered; rcv_nxt %u makes it %s",
                     (unsigned long long)serial, f.conn, f.spec.seq, f.spec.payload.size(), c->rcv_nxt,
                     rule >= 0 ? reason_names[rule] : "an exception");
            break;
        }
        if (d.seq != c->rcv_nxt)
            TB_ERROR("frame %llu (conn %d) delivered from sequence %u, rcv_nxt is %u", (unsigned long long)serial, f.conn,
                     d.seq, c->rcv_nxt);
        check_payload(f, d, (int)trim);
        c->rcv_nxt = f.spec.seq + (uint32_t)f.spec.payload.size();
        if (f.spec.flags & F_FIN) { c->rcv_nxt++; c->fin = true; }
        c->delivered_bytes += d.payload.size();
        if (d.kind == K_REPLAY) replay_times.push_back({f.end_time, d.last_time});
        if (d.kind == K_HIT) {
            ps_t latency = d.last_time - f.end_time;
            latencies.push_back({latency, serial});
            hit_times.push_back({serial, f.conn, f.port, (int)f.spec.payload.size(), f.end_time, d.last_time, d.good_time,
                                 d.in_order_time});
            hits_timed++;
            if (latency > worst_latency) { worst_latency = latency; worst_latency_serial = serial; }
            worst_in_order = std::max(worst_in_order, d.in_order_time - f.end_time);
            if (check_latency && latency > latency_bound)
                TB_ERROR("frame %llu (port %d, %zu payload bytes, ended %.3f us): hit's first transmission wholly on the link %.2f us after its "
                         "last byte, bound %.2f us", (unsigned long long)serial, f.port, f.spec.payload.size(),
                         f.end_time / 1e6, latency / 1e6, latency_bound / 1e6);
        }
        break;
    }
    default:
        TB_ERROR("frame %llu delivered with kind %d", (unsigned long long)serial, d.kind);
    }
    f.state = FS_DELIVERED;
    f.delivered_queue = d.queue;
    f.delivered_kind = d.kind;
    f.delivered_time = d.in_order_time;
    frames_delivered++;
}

void RefModel::discarded(const Delivery&) {
    // The adapter counts it under host reset and restores rcv_nxt; the frame
    // stays pending and later resolves as a drop or as a delivery.
}

void RefModel::host_transmits(int port, const Bytes& frame) { host_tx_[port].push_back(frame); }

void RefModel::snd_nxt_written(int conn, uint32_t value) {
    if (conns_.count(conn)) conns_[conn].snd_history.insert(value);
}

void RefModel::transmitted(int port, const Bytes& frame, ps_t) {
    static const bool trace = getenv("TB_TX_TRACE") != nullptr;
    if (trace) {
        ParsedFrame t = parse_frame(frame);
        fprintf(stderr, "%.4f us: port %d sends %zu bytes, %s seq %u ack %u, %d payload bytes\n", sched_.now / 1e6, port,
                frame.size(), !host_tx_[port].empty() && host_tx_[port].front() == frame ? "host frame" : "ACK", t.seq,
                t.ack, t.payload_length);
    }
    if (!host_tx_[port].empty() && host_tx_[port].front() == frame) {
        host_tx_[port].pop_front();
        ParsedFrame h = parse_frame(frame);
        Key hk;
        hk.src_ip = h.key.dst_ip;
        hk.dst_ip = h.key.src_ip;
        hk.src_port = h.key.dst_port;
        hk.dst_port = h.key.src_port;
        if (h.is_tcp && by_key_.count(hk)) {
            ModelConn& c = conns_[by_key_[hk]];
            c.sent_floor = h.seq + (uint32_t)h.payload_length;
            c.sent_floor_set = true;
        }
        return;
    }
    if (host_aborts_allowed) {
        // the host frames ahead of this one were aborted
        auto it = std::find(host_tx_[port].begin(), host_tx_[port].end(), frame);
        if (it != host_tx_[port].end()) {
            host_tx_[port].erase(host_tx_[port].begin(), it + 1);
            return;
        }
    }
    ParsedFrame p = parse_frame(frame);
    Key k;
    k.src_ip = p.key.dst_ip;
    k.dst_ip = p.key.src_ip;
    k.src_port = p.key.dst_port;
    k.dst_port = p.key.src_port;
    if (!p.is_tcp || !by_key_.count(k)) {
        TB_ERROR("port %d sent a frame that is neither a host frame nor an ACK (%s)", port, hex(frame, 60).c_str());
        return;
    }
    ModelConn& c = conns_[by_key_[k]];
    if (!p.ip_checksum_ok || !p.tcp_checksum_ok)
        TB_ERROR("ACK for connection %d with a bad %s checksum", c.id, p.ip_checksum_ok ? "TCP" : "IP");
    if (!(p.flags & F_ACK) || p.payload_length != 0)
        TB_ERROR("ACK for connection %d: flags %02x, %d payload bytes", c.id, p.flags, p.payload_length);
    uint32_t limit = c.rcv_nxt;
    if ((int32_t)(p.ack - limit) > 0)
        TB_ERROR("ACK for connection %d acknowledges %u, the host has only %u", c.id, p.ack, limit);
    if (!c.snd_history.count(p.seq))
        TB_ERROR("ACK for connection %d carries sequence %u, never its snd_nxt", c.id, p.seq);
    if (c.sent_floor_set && (int32_t)(p.seq - c.sent_floor) < 0)
        TB_ERROR("ACK for connection %d carries sequence %u, behind %u of the host frame that left before it", c.id,
                 p.seq, c.sent_floor);
    // the whole layout, against an ACK built from the context
    FrameSpec a;
    a.key = p.key;
    a.local_mac = 0x020000000100ull + (uint64_t)c.id;
    a.remote_mac = 0x020000000001ull;
    a.seq = p.seq;
    a.ack = p.ack;
    a.flags = F_ACK;
    a.window = (uint16_t)c.window;
    a.ip_id = 0;
    Bytes expect = build_frame(a);
    expect.resize(expect.size() - 4);
    if (expect != frame)
        TB_ERROR("ACK for connection %d differs from the layout: %s, expected %s", c.id, hex(frame, 60).c_str(),
                 hex(expect, 60).c_str());
    if (port != c.port) TB_ERROR("ACK for connection %d left on port %d, its context names %d", c.id, port, c.port);
    if (c.acks_seen && p.ack == c.last_ack_seen) c.duplicate_acks++;
    c.acks_seen++;
    acks_sent++;
    c.last_ack_seen = p.ack;
}

void RefModel::finish() {
    for (auto& kv : conns_) resolve_before(kv.second, 0);
    for (auto& kv : frames_) {
        ModelFrame& f = kv.second;
        if (f.state != FS_PENDING) continue;
        f.state = FS_DROPPED;
        f.free_drop = true;
        f.allowed = free_mask();
        if (f.cut) f.allowed |= 1u << R_PORT_RESET | 1u << R_LENGTH | 1u << R_FCS | 1u << R_MAC_ERROR | 1u << UNSEEN;
        frames_dropped++;
    }
}

bool RefModel::all_resolved() const { return unresolved() == 0; }

std::string RefModel::undelivered(const std::set<int>& ids) const {
    std::string why;
    int count = 0;
    for (auto& kv : frames_) {
        const ModelFrame& f = kv.second;
        bool normal = f.state == FS_DELIVERED && (f.delivered_kind == K_HIT || f.delivered_kind == K_REPLAY);
        if (f.conn < 0 || !ids.count(f.conn) || normal || f.state == FS_WITHDRAWN) continue;
        if (++count <= 4)
            why += "frame " + std::to_string(f.serial) + " of connection " + std::to_string(f.conn) + " on port " +
                   std::to_string(f.port) +
                   (f.state == FS_DROPPED ? " dropped" : f.state == FS_DELIVERED ? " delivered as an exception" : " not delivered") + "; ";
    }
    if (count > 4) why += std::to_string(count - 4) + " more; ";
    return why;
}

std::string RefModel::undelivered_from(uint64_t serial, int& missing, int& made) const {
    std::string why;
    missing = made = 0;
    for (auto it = frames_.lower_bound(serial); it != frames_.end(); ++it) {
        const ModelFrame& f = it->second;
        if (f.state == FS_WITHDRAWN) continue;
        made++;
        if (f.state == FS_DELIVERED) continue;
        if (++missing > 4) continue;
        why += "frame " + std::to_string(f.serial) + " (port " + std::to_string(f.port) + ", " +
               (f.conn >= 0 ? "connection " + std::to_string(f.conn)
                            : std::string(f.spec.kind == KIND_TCP ? "unknown connection" : "not TCP")) + ")" +
               (f.state == FS_DROPPED && f.reason >= 0 ? std::string(" dropped under ") + reason_names[f.reason] : "") + "; ";
    }
    if (missing > 4) why += std::to_string(missing - 4) + " more; ";
    return why;
}

size_t RefModel::unresolved() const {
    size_t n = 0;
    for (auto& kv : frames_) if (kv.second.state == FS_PENDING || kv.second.state == FS_QUEUED) n++;
    return n;
}

ExpectedCounts RefModel::expected() const {
    ExpectedCounts e;
    for (auto& kv : frames_) {
        const ModelFrame& f = kv.second;
        if (f.state != FS_QUEUED && f.state != FS_WITHDRAWN) e.port_frames[f.port]++;
        if (f.state == FS_DELIVERED) {
            e.delivered[f.delivered_queue]++;
            e.delivered_port[f.port]++;
        }
        else if (f.state == FS_DROPPED) {
            if (f.free_drop || f.cut) { e.free_drops++; e.free_groups[f.allowed]++; }
            else e.deterministic[f.reason]++;
        }
    }
    return e;
}

// The free drops must fit the counters left over after the deterministic
// ones: a small max-flow from groups of frames (by allowed reasons) to reasons.
std::string RefModel::compare(const uint64_t drops[REASONS], const uint64_t delivered_count[8], uint64_t unseen) const {
    ExpectedCounts e = expected();
    char text[256];
    std::string why;
    for (int q = 0; q < 8; q++)
        if (delivered_count[q] != e.delivered[q]) {
            snprintf(text, sizeof text, "queue %d: %llu delivered, model %llu; ", q, (unsigned long long)delivered_count[q],
                     (unsigned long long)e.delivered[q]);
            why += text;
        }
    const int N = REASONS + 1;
    int64_t residual[N];
    residual[UNSEEN] = (int64_t)unseen;
    int64_t total = (int64_t)unseen;
    for (int r = 0; r < REASONS; r++) {
        residual[r] = (int64_t)drops[r] - (int64_t)e.deterministic[r];
        if (residual[r] < 0) {
            snprintf(text, sizeof text, "%s: %llu counted, model at least %llu; ", reason_names[r],
                     (unsigned long long)drops[r], (unsigned long long)e.deterministic[r]);
            why += text;
        }
        total += residual[r] > 0 ? residual[r] : 0;
    }
    if (!why.empty()) return why;
    if ((uint64_t)total != e.free_drops) {
        snprintf(text, sizeof text, "%lld drops beyond the determined ones, model has %llu frames whose reason timing decides; ",
                 (long long)total, (unsigned long long)e.free_drops);
        why += text;
    }
    std::vector<std::pair<uint32_t, int64_t>> groups(e.free_groups.begin(), e.free_groups.end());
    // augmenting paths over group -> reason edges
    std::vector<std::vector<int64_t>> flow(groups.size(), std::vector<int64_t>(N, 0));
    std::vector<int64_t> left(groups.size());
    for (size_t g = 0; g < groups.size(); g++) left[g] = groups[g].second;
    std::vector<int64_t> capacity(residual, residual + N);
    bool progress = true;
    while (progress) {
        progress = false;
        for (size_t g = 0; g < groups.size(); g++) {
            if (left[g] == 0) continue;
            // breadth-first search: group -> reason (capacity) or reason -> other group (undo flow)
            std::vector<int> from_reason(N, -2), from_group(groups.size(), -2);
            std::vector<int> queue_groups = {(int)g};
            from_group[g] = -1;
            int found = -1;
            for (size_t qi = 0; qi < queue_groups.size() && found < 0; qi++) {
                int gg = queue_groups[qi];
                for (int r = 0; r < N && found < 0; r++) {
                    if (!(groups[gg].first >> r & 1) || from_reason[r] != -2) continue;
                    from_reason[r] = gg;
                    if (capacity[r] > 0) { found = r; break; }
                    for (size_t h = 0; h < groups.size(); h++)
                        if (flow[h][r] > 0 && from_group[h] == -2) { from_group[h] = r; queue_groups.push_back((int)h); }
                }
            }
            if (found < 0) continue;
            int r = found;
            capacity[r]--;
            while (true) {
                int gg = from_reason[r];
                flow[gg][r]++;
                if (from_group[gg] == -1) break;
                int back = from_group[gg];
                flow[gg][back]--;
                r = back;
            }
            left[g]--;
            progress = true;
        }
    }
    for (size_t g = 0; g < groups.size(); g++)
        if (left[g] > 0) {
            std::string names;
            for (int r = 0; r < N; r++)
                if (groups[g].first >> r & 1) names += std::string(r == UNSEEN ? "unseen" : reason_names[r]) + " ";
            snprintf(text, sizeof text, "%lld frames that could only be dropped under { %s} find no such counts; ",
                     (long long)left[g], names.c_str());
            why += text;
        }
    for (int r = 0; r < N; r++)
        if (capacity[r] > 0) {
            snprintf(text, sizeof text, "%s: %lld more counted than the model can place; ", r == UNSEEN ? "unseen" : reason_names[r],
                     (long long)capacity[r]);
            why += text;
        }
    return why;
}

std::vector<ps_t> RefModel::delivery_times(ps_t from, bool ends) const {
    std::vector<ps_t> times;
    for (auto& kv : frames_) {
        const ModelFrame& f = kv.second;
        if (f.end_time < from || f.state == FS_WITHDRAWN || f.state == FS_QUEUED) continue;
        if (ends) times.push_back(f.end_time);
        else if (f.state == FS_DELIVERED) times.push_back(f.delivered_time);
    }
    std::sort(times.begin(), times.end());
    return times;
}
