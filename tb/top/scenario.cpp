#include "scenario.h"
#include "registers.h"
#include "../model/table.h"
#include <algorithm>
#include <fstream>
#include <map>
#include <sstream>
#include <cstring>

ps_t parse_time(const std::string& s, bool& ok) {
    char* end = nullptr;
    double v = strtod(s.c_str(), &end);
    std::string unit = end ? end : "";
    ok = end != s.c_str();
    if (unit == "ps") return (ps_t)v;
    if (unit == "ns") return ns(v);
    if (unit == "us") return us(v);
    if (unit == "ms") return us(v * 1000);
    ok = false;
    return 0;
}

std::vector<int> parse_range(const std::string& s, bool& ok) {
    std::vector<int> out;
    ok = true;
    std::stringstream in(s);
    std::string part;
    while (std::getline(in, part, ',')) {
        size_t dash = part.find('-');
        char* end;
        if (dash == std::string::npos) {
            long v = strtol(part.c_str(), &end, 0);
            if (*end) ok = false;
            out.push_back((int)v);
        } else {
            long a = strtol(part.substr(0, dash).c_str(), &end, 0);
            if (*end) ok = false;
            long b = strtol(part.substr(dash + 1).c_str(), &end, 0);
            if (*end) ok = false;
            for (long v = a; v <= b; v++) out.push_back((int)v);
        }
    }
    if (out.empty()) ok = false;
    return out;
}

bool Scenario::load(const std::string& file, std::string& error) {
    path = file;
    name = file.substr(file.find_last_of('/') + 1);
    if (name.size() > 4 && name.substr(name.size() - 4) == ".scn") name.resize(name.size() - 4);
    std::ifstream in(file);
    if (!in) { error = "cannot open " + file; return false; }
    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        line++;
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.resize(hash);
        std::stringstream words(text);
        Command c;
        c.line = line;
        std::string w;
        while (words >> w) c.words.push_back(w);
        if (!c.words.empty()) commands.push_back(c);
    }
    if (commands.empty()) { error = "no commands in " + file; return false; }
    return true;
}

static uint8_t parse_flags(const std::string& s) {
    uint8_t f = 0;
    for (char ch : s) {
        switch (ch) {
        case 'A': f |= F_ACK; break;
        case 'P': f |= F_PSH; break;
        case 'F': f |= F_FIN; break;
        case 'S': f |= F_SYN; break;
        case 'R': f |= F_RST; break;
        default: return 0xFF;
        }
    }
    return f;
}

static FrameFault parse_fault(const std::string& s) {
    static const char* names[] = {"none", "fcs", "runt", "giant", "mac", "nosfd", "ipcsum", "tcpcsum", "ihl",
                                  "iplength", "offset", "truncated"};
    for (int i = 0; i < 12; i++) if (s == names[i]) return (FrameFault)i;
    return (FrameFault)-1;
}

std::string Scenario::wait_for(Bench& bench, const std::function<bool()>& done, ps_t timeout, const std::string& what) {
    ps_t deadline = bench.now() + timeout;
    if (deadline > limit_) deadline = limit_;
    if (bench.run_until(done, deadline)) return "";
    char text[300];
    snprintf(text, sizeof text, "time-out at %.2f us waiting for %s (link %s, %llu SRAM writes and %llu reads so far)",
             bench.now() / 1e6, what.c_str(), bench.host.link.up() ? "up" : "down",
             (unsigned long long)bench.sram.writes, (unsigned long long)bench.sram.reads);
    return text;
}

bool Scenario::quiet(Bench& bench) {
    for (int p = 0; p < 4; p++) if (!bench.phy[p]->idle()) return false;
    HostEndpoint& h = bench.host;
    if (!h.quiet() || h.fills_pending > 0 || !h.link.idle() || !h.link.up()) return false;
    if (h.deliveries != last_deliveries_ || h.link.blocks_received == 0) {
        last_deliveries_ = h.deliveries;
        last_activity_ = bench.now();
        return false;
    }
    return bench.now() >= last_activity_ + us(3);
}

std::string Scenario::send(Bench& bench, const Command& c) {
    const auto& w = c.words;
    RefModel& m = bench.model;
    bool ok = true;
    std::vector<int> ports;
    if (w[1] == "all") ports = {0, 1, 2, 3};
    else ports = parse_range(w[1], ok);
    if (!ok || w.size() < 3) return "bad port";
    std::string what = w[2];
    std::vector<int> ids;
    size_t i = 3;
    if (what == "conn") {
        if (w.size() < 4) return "conn needs an ID";
        ids = parse_range(w[3], ok);
        if (!ok) return "bad connection list";
        for (int id : ids) if (!m.connection(id)) return "connection " + std::to_string(id) + " not defined";
        i = 4;
    } else if (what != "unknown" && what != "udp" && what != "arp" && what != "fragment") {
        return "unknown frame kind " + what;
    }
    int size = 64, payload = -1, count = 1, gap = 12;
    uint8_t flags = F_ACK;
    int64_t seq_offset = 0;
    bool seq_set = false, resend = false, random_pick = false, old = false;
    int vlan = -1, options = 0;
    std::set<int> rewound;
    FrameFault fault = FAULT_NONE;
    for (; i < w.size(); i++) {
        const std::string& k = w[i];
        if (i + 1 >= w.size()) return "missing value after " + k;
        const std::string& v = w[++i];
        if (k == "size") size = atoi(v.c_str());
        else if (k == "payload") payload = atoi(v.c_str());
        else if (k == "count") count = atoi(v.c_str());
        else if (k == "gap") gap = atoi(v.c_str());
        else if (k == "flags") { flags = parse_flags(v); if (flags == 0xFF) return "bad flags " + v; }
        else if (k == "seq" && v == "resend") resend = true;
        else if (k == "seq" && v == "old") old = true;
        else if (k == "seq") { seq_offset = strtoll(v.c_str(), nullptr, 0); seq_set = true; }
        else if (k == "fault") { fault = parse_fault(v); if ((int)fault < 0) return "bad fault " + v; }
        else if (k == "vlan") vlan = atoi(v.c_str());
        else if (k == "options") {
            options = atoi(v.c_str());
            if (options < 0 || options > 40 || options % 4) return "options takes a multiple of 4 up to 40";
        }
        else if (k == "pick" && v == "random") random_pick = true;
        else return "unknown send option " + k;
    }
    if (payload < 0) payload = payload_for_size(size, vlan >= 0);

    for (int n = 0; n < count; n++) {
        for (size_t pi = 0; pi < ports.size(); pi++) {
            int port = ports[pi];
            uint64_t serial;
            if (what == "conn") {
                // each port takes its own share of the connections, so that a
                // connection's frames stay on one port and in order
                std::vector<int> share;
                for (size_t k = pi; k < ids.size(); k += ports.size()) share.push_back(ids[k]);
                if (share.empty()) continue;
                int id = share[n % share.size()];
                if (random_pick) {
                    pick_state_ ^= pick_state_ << 13;
                    pick_state_ ^= pick_state_ >> 7;
                    pick_state_ ^= pick_state_ << 17;
                    id = share[pick_state_ % share.size()];
                }
                ModelConn& conn = *m.connection(id);
                uint32_t seq = conn.next_seq;
                if (seq_set && n == 0) seq = (uint32_t)(conn.next_seq + seq_offset);
                // a retransmission that ends where the host's data ends, so wholly old
                if (old) seq = conn.rcv_nxt - (uint32_t)payload;
                if (resend && !rewound.count(id)) {
                    // the remote goes back to what the host has acknowledged
                    rewound.insert(id);
                    seq = conn.rcv_nxt;
                    conn.next_seq = seq;
                }
                if (fault == FAULT_NONE) serial = m.make_tcp_at(id, seq, payload, flags, port);
                else {
                    serial = m.make_tcp_at(id, seq, payload, flags, port);
                    ModelFrame& f = m.frame(serial);
                    f.spec.fault = fault;
                    f.bytes = build_frame(f.spec);
                    f.verdict = expected_verdict(f.spec);
                    // a dropped frame does not move the remote on
                    conn.next_seq = seq;
                }
            } else if (what == "unknown") {
                serial = m.make_unknown(port, payload);
            } else {
                FrameKind kind = what == "udp" ? KIND_UDP : what == "arp" ? KIND_ARP : KIND_FRAGMENT;
                serial = m.make_non_tcp(port, kind, payload);
            }
            ModelFrame& f = m.frame(serial);
            if (vlan >= 0) {
                f.spec.vlan = true;
                f.spec.vlan_id = (uint16_t)vlan;
                f.bytes = build_frame(f.spec);
            }
            if (options && what == "conn") {
                f.spec.tcp_options = syn_options(options);
                f.bytes = build_frame(f.spec);
            }
            if (what != "conn" && fault != FAULT_NONE) {
                f.spec.fault = fault;
                f.bytes = build_frame(f.spec);
                f.verdict = expected_verdict(f.spec);
            }
            int error_byte = fault == FAULT_MAC_ERROR ? 30 : -1;
            bench.phy[port]->send(f.bytes, (int64_t)serial, gap, error_byte, fault == FAULT_NO_SFD);
        }
    }
    return "";
}

std::string Scenario::read_registers(Bench& bench, const std::vector<int>& addresses, std::vector<uint64_t>& values) {
    std::vector<int> tags;
    for (int a : addresses) {
        if (a < 0) return "register map not available (the register block has not published it)";
        tags.push_back(bench.host.read_register(a));
    }
    std::string e = wait_for(bench, [&] {
        for (int t : tags) if (!bench.host.registers[t].done) return false;
        return true;
    }, us(200), "register responses");
    if (!e.empty()) return e;
    values.clear();
    for (int t : tags) values.push_back(bench.host.registers[t].data & 0xFFFFFFFFFFFFull);
    return "";
}

std::string Scenario::check_counts(Bench& bench) {
    checked_counts_ = true;
    RegisterMap& r = register_map;
    if (!r.known) return "counter check cannot run: register map not available";
    std::vector<int> addresses;
    for (int reason = 0; reason < REASONS; reason++)
        for (int port = 0; port < 4; port++) addresses.push_back(r.drop_counter(reason, port));
    for (int q = 0; q < 8; q++) addresses.push_back(r.delivery_counter(q));
    for (int q = 0; q < 8; q++) addresses.push_back(r.credit_drop_counter(q));
    for (int port = 0; port < 4; port++) addresses.push_back(r.frames_received(port));
    for (int port = 0; port < 4; port++) addresses.push_back(r.port_deliveries(port));
    std::vector<uint64_t> v;
    std::string e = read_registers(bench, addresses, v);
    if (!e.empty()) return e;
    uint64_t drops[REASONS] = {0}, delivered[8] = {0}, per_port_drops[4] = {0}, credit_drops = 0;
    size_t k = 0;
    for (int reason = 0; reason < REASONS; reason++)
        for (int port = 0; port < 4; port++) {
            drops[reason] += v[k];
            per_port_drops[port] += v[k++];
        }
    for (int q = 0; q < 8; q++) delivered[q] = v[k++];
    for (int q = 0; q < 8; q++) credit_drops += v[k++];
    bench.model.finish();
    ExpectedCounts expect = bench.model.expected();
    std::string why;
    uint64_t unseen = 0;
    for (int port = 0; port < 4; port++) {
        uint64_t records = v[k++];
        if (records + v[R_FIFO_FULL * 4 + port] < expect.port_frames[port] && bench.model.cut_frames(port))
            unseen += std::min<uint64_t>(bench.model.cut_frames(port), expect.port_frames[port] - records - v[R_FIFO_FULL * 4 + port]);
        uint64_t fifo_full = v[R_FIFO_FULL * 4 + port];
        // the frame count holds the records written; frames lost with no room for
        // a descriptor are only in the rx fifo full count
        if (records > expect.port_frames[port] ||
            records + fifo_full + bench.model.cut_frames(port) < expect.port_frames[port])
            why += "port " + std::to_string(port) + ": " + std::to_string(records) + " records, " +
                   std::to_string(expect.port_frames[port]) + " frames sent; ";
    }
    // Every frame has one outcome on its own port. The drops and deliveries of a
    // port equal its records plus its overflows, which only rx fifo full counts,
    // and equal the frames its PHY sent unless some were cut and never seen.
    for (int port = 0; port < 4; port++) {
        uint64_t records = v[k - 4 + port], port_delivered = v[k + port];
        uint64_t outcomes = per_port_drops[port] + port_delivered, fifo_full = v[R_FIFO_FULL * 4 + port];
        uint64_t sent = expect.port_frames[port], cut = bench.model.cut_frames(port);
        if (outcomes >= records && outcomes <= records + fifo_full && outcomes <= sent && outcomes + cut >= sent) continue;
        why += "port " + std::to_string(port) + ": " + std::to_string(per_port_drops[port]) + " drops (" +
               std::to_string(fifo_full) + " rx fifo full) and " + std::to_string(port_delivered) + " deliveries for " +
               std::to_string(records) + " frames received, " + std::to_string(sent) + " sent" +
               (cut ? " (" + std::to_string(cut) + " cut)" : std::string());
        if (outcomes > records + fifo_full)
            why += ", outcomes exceed frames by " + std::to_string(outcomes - records - fifo_full);
        else if (outcomes < records)
            why += ", " + std::to_string(records - outcomes) + " without an outcome";
        why += "; ";
    }
    k += 4;
    if (credit_drops != drops[R_NO_CREDIT])
        why += "credit drops per queue add up to " + std::to_string(credit_drops) + ", no credit drops " +
               std::to_string(drops[R_NO_CREDIT]) + "; ";
    why += bench.model.compare(drops, delivered, unseen);
    if (why.empty()) {
        std::string e = check_register_counts(bench);
        if (!e.empty()) return e;
    }
    std::string summary = "counts:";
    for (int reason = 0; reason < REASONS; reason++)
        if (drops[reason]) summary += std::string(" ") + reason_names[reason] + "=" + std::to_string(drops[reason]);
    for (int q = 0; q < 8; q++)
        if (delivered[q]) summary += " q" + std::to_string(q) + "=" + std::to_string(delivered[q]);
    reports_.push_back(summary);
    return why.empty() ? "" : "counters disagree with the model: " + why;
}

std::string Scenario::check_memory(Bench& bench) {
    checked_memory_ = true;
    int tag = bench.host.flush();
    std::string e = wait_for(bench, [&] { return bench.host.commands[tag].done; }, us(100), "flush-all response");
    if (!e.empty()) return e;
    if (bench.host.commands[tag].status != 0) return "flush-all answered status " + std::to_string(bench.host.commands[tag].status);
    std::string why;
    for (auto& kv : bench.model.connections()) {
        ModelConn& c = kv.second;
        if (!c.ever_present || !bench.host.memory.count(c.id)) continue;
        uint32_t held = (uint32_t)bench.host.memory[c.id][5];
        uint32_t sent = (uint32_t)bench.host.memory[c.id][7];
        if (sent != c.snd_nxt)
            why += "connection " + std::to_string(c.id) + " snd_nxt " + std::to_string(sent) + " in host memory, model " +
                   std::to_string(c.snd_nxt) + "; ";
        if (held != c.rcv_nxt) {
            why += "connection " + std::to_string(c.id) + " rcv_nxt " + std::to_string(held) + " in host memory, model " +
                   std::to_string(c.rcv_nxt) + "; ";
            if (why.size() > 400) break;
        }
    }
    return why.empty() ? "" : "host memory after flush: " + why;
}

// Every connection in the table is in one of its two buckets, or among the
// at most four in the stash, and its key store words hold its key
std::string Scenario::check_table(Bench& bench) {
    int homeless = 0;
    std::string why;
    for (auto& kv : bench.model.connections()) {
        ModelConn& c = kv.second;
        if (!c.present) continue;
        std::string problem;
        int where = table_find(bench.sram.memory, c.key, c.id, problem);
        if (!problem.empty()) why += problem + "; ";
        else if (where < 0) homeless++;
    }
    if (homeless > 4) why += std::to_string(homeless) + " connections in no slot, more than the stash holds";
    return why.empty() ? "" : "SRAM table: " + why;
}

std::string Scenario::execute(Bench& bench, const Command& c) {
    const auto& w = c.words;
    const std::string& op = w[0];
    HostEndpoint& host = bench.host;
    RefModel& m = bench.model;
    bool ok = true;
    auto arg = [&](size_t i) -> std::string { return i < w.size() ? w[i] : ""; };
    auto time_arg = [&](size_t i, ps_t fallback) -> ps_t {
        if (i >= w.size()) return fallback;
        bool good;
        ps_t t = parse_time(w[i], good);
        if (!good) ok = false;
        return t;
    };

    if (op == "limit") { limit_ = time_arg(1, 0); }
    else if (op == "set") {
        std::string k = arg(1);
        if (k == "fetch_latency") host.fetch_latency = time_arg(2, 0);
        else if (k == "process_delay") host.process_delay = time_arg(2, 0);
        else if (k == "credit_interval") host.credit_interval = time_arg(2, 0);
        else if (k == "buffers") {
            if (host.link.link_ups) return "set buffers takes effect at link-up, so it must come before linkup";
            std::vector<int> qs = parse_range(arg(2), ok);
            for (int q : qs) if (q >= 0 && q < 8) host.queue_buffers[q] = atoi(arg(3).c_str());
        }
        else if (k == "tx_buffers") host.tx_buffers = atoi(arg(2).c_str());
        else if (k == "host_ppm") bench.host_ppm = atof(arg(2).c_str());
        else if (k == "ref_ppm") bench.ref_ppm = atof(arg(2).c_str());
        else if (k == "jitter") bench.lane_jitter_ps = atoi(arg(2).c_str());
        else if (k == "skew") {
            if (w.size() != 12) return "skew needs 10 values";
            for (int l = 0; l < 10; l++) bench.lane_skew_ps[l] = atoi(w[2 + l].c_str());
        }
        else if (k == "exception_queue") {
            m.exception_queue = atoi(arg(2).c_str());
            host.write_register(register_map.exception_queue, (uint64_t)m.exception_queue);
        }
        else if (k == "miss_timeout") {
            ps_t t = time_arg(2, 0);
            host.write_register(register_map.miss_timeout, (uint64_t)(t * 90 / 1000000));
        }
        else if (k == "latency") { m.latency_bound = time_arg(2, 0); m.check_latency = true; }
        else if (k == "cross_port_margin") m.cross_port_margin = time_arg(2, 0);
        else if (k == "up_expect") {
            // +D or -D: from the adapter's own next number in its LINK_INIT
            std::string v = arg(2);
            if (v.empty()) return "set up_expect N, +D or -D";
            int n = (int)strtol(v.c_str(), nullptr, 0);
            host.link.expect_up_relative = v[0] == '+' || v[0] == '-';
            host.link.expect_up_offset = n;
            host.link.expect_up = host.link.expect_up_relative ? -1 : n & 0xFFF;
        }
        else if (k == "tx_credit_check") host.check_tx_credits = arg(2) != "off";
        else if (k == "sram") {
            if (arg(2) == "random") bench.sram.fill_random(7);
            else if (arg(2) == "zero") std::fill(bench.sram.memory.begin(), bench.sram.memory.end(), 0);
            else return "sram takes random or zero";
        }
        else return "unknown setting " + k;
    }
    else if (op == "phy") {
        int p = atoi(arg(1).c_str());
        if (p < 0 || p > 3) return "bad port";
        if (arg(2) == "stop") { bench.phy[p]->stop_clock(time_arg(3, 0)); }
        else {
            for (size_t i = 2; i + 1 < w.size(); i += 2) {
                if (w[i] == "ppm") bench.phy[p]->ppm = atof(w[i + 1].c_str());
                else if (w[i] == "drift") bench.phy[p]->drift_ppm = atof(w[i + 1].c_str());
                else if (w[i] == "period") bench.phy[p]->drift_period_us = time_arg(i + 1, 0) / 1e6;
                else return "unknown phy option " + w[i];
            }
        }
    }
    else if (op == "allow") {
        for (size_t i = 1; i < w.size(); i++) {
            if (w[i] == "tx_abort") {
                tx_abort_allowed_ = true;
                m.host_aborts_allowed = true;
                for (int p = 0; p < 4; p++) bench.phy[p]->cut_allowed = true;
                continue;
            }
            if (w[i] == "table_full") { bench.allow_table_full = true; continue; }
            int r = reason_by_name(w[i]);
            if (r < 0) return "unknown reason " + w[i];
            m.allowed_free.insert(r);
        }
    }
    else if (op == "linkup") {
        return wait_for(bench, [&] { return host.link.up(); }, time_arg(1, limit_), "link-up");
    }
    else if (op == "conn") {
        std::vector<int> ids = parse_range(arg(1), ok);
        int port = 0, queue = 0, rekey = 0;
        bool spread = false, rcv_set = false;
        uint32_t rcv_nxt = 0;
        for (size_t i = 2; i + 1 < w.size(); i += 2) {
            if (w[i] == "key") rekey = atoi(w[i + 1].c_str());
            else if (w[i] == "rcv_nxt") { rcv_nxt = (uint32_t)strtoull(w[i + 1].c_str(), nullptr, 0); rcv_set = true; }
            else if (w[i] == "port") { if (w[i + 1] == "spread") spread = true; else port = atoi(w[i + 1].c_str()); }
            else if (w[i] == "queue") queue = atoi(w[i + 1].c_str());
            else return "unknown conn option " + w[i];
        }
        for (int id : ids) {
            if (m.connection(id) && m.connection(id)->present) return "connection " + std::to_string(id) + " is in the table";
            ModelConn& added = m.add_connection(id, spread ? id % 4 : port, queue, rekey);
            if (rcv_set) added.initial_rcv_nxt = added.rcv_nxt = added.next_seq = rcv_nxt;
        }
    }
    else if (op == "insert" || op == "remove") {
        std::vector<int> ids = parse_range(arg(1), ok);
        for (int id : ids) {
            ModelConn* conn = m.connection(id);
            if (!conn) return "connection " + std::to_string(id) + " not defined";
            if (op == "insert") {
                m.insert_issued(id);
                host.insert(id, conn->key, m.initial_context(*conn));
            } else {
                m.remove_issued(id);
                host.remove(id);
            }
        }
    }
    else if (op == "preload") {
        // straight into the SRAM table and host memory, as if inserted earlier
        std::vector<int> ids = parse_range(arg(1), ok);
        int queue = 0;
        bool spread = false;
        int port = 0;
        for (size_t i = 2; i + 1 < w.size(); i += 2) {
            if (w[i] == "port") { if (w[i + 1] == "spread") spread = true; else port = atoi(w[i + 1].c_str()); }
            else if (w[i] == "queue") queue = atoi(w[i + 1].c_str());
            else return "unknown preload option " + w[i];
        }
        int homeless = 0;
        for (int id : ids) {
            ModelConn& conn = m.add_connection(id, spread ? id % 4 : port, queue);
            if (!table_preload(bench.sram.memory, conn.key, id)) { homeless++; continue; }
            conn.present = conn.ever_present = true;
            host.memory[id] = m.initial_context(conn);
            host.known_ids.insert(id);
        }
        if (homeless) reports_.push_back("preload: " + std::to_string(homeless) + " keys found both buckets full and were left out");
    }
    else if (op == "update") {
        // the host brings rcv_nxt in the context up to what it has received
        std::vector<int> ids = parse_range(arg(1), ok);
        if (!ok) return "bad connection list";
        for (int id : ids) {
            ModelConn* conn = m.connection(id);
            if (!conn || !host.memory.count(id)) return "connection " + std::to_string(id) + " has no context";
            Context words = host.memory[id];
            words[5] = (words[5] & ~0xFFFFFFFFull) | conn->rcv_nxt;
            host.update(id, 1 << 5, words);
        }
    }
    else if (op == "mark") {
        if (register_map.lookups >= 0 && host.link.up()) {
            std::vector<uint64_t> v;
            std::string e = read_registers(bench, {register_map.lookups}, v);
            if (!e.empty()) return e;
            mark_lookups_ = v[0];
        }
        mark_serial_ = m.next_serial();
        for (int q = 0; q < 8; q++) {
            mark_polls_[q] = host.credit_polls_queue[q];
            mark_freed_[q] = host.freed[q];
        }
        mark_time_ = bench.now();
        mark_delivered_ = m.frames_delivered;
        mark_sram_ = bench.sram.reads + bench.sram.writes;
        mark_reads_ = bench.sram.reads;
        mark_fetches_ = host.fetches;
        mark_turnarounds_ = bench.sram.turnarounds;
        mark_beats_ = host.link.message_beats_received;
    }
    else if (op == "flush") { host.flush(); }
    else if (op == "wait" || op == "at") {
        std::string what = arg(1);
        if (op == "at") {
            ps_t t = time_arg(1, 0);
            if (!ok) return "bad time";
            if (t > limit_) return "scenario limit reached before this time";
            if (t > bench.now()) bench.run_until([] { return false; }, t);
            return "";
        }
        if (what == "commands")
            return wait_for(bench, [&] { return host.commands_waiting() == 0; }, time_arg(2, limit_), "command responses");
        if (what == "registers")
            return wait_for(bench, [&] { return host.registers_waiting() == 0; }, time_arg(2, limit_), "register responses");
        if (what == "quiet") {
            last_deliveries_ = ~0ull;
            return wait_for(bench, [&] { return quiet(bench); }, time_arg(2, limit_), "quiet");
        }
        if (what == "downstream")
            return wait_for(bench, [&] { return host.link.on_wire(); }, time_arg(2, limit_), "downstream messages on the wire");
        if (what == "link_down")
            return wait_for(bench, [&] { return !host.link.up(); }, time_arg(2, limit_), "link down");
        if (what == "link_up")
            return wait_for(bench, [&] { return host.link.up(); }, time_arg(2, limit_), "link up");
        if (what == "sent")
            return wait_for(bench, [&] {
                for (int p = 0; p < 4; p++) if (!bench.phy[p]->idle()) return false;
                return true;
            }, time_arg(2, limit_), "PHYs to send their frames");
        ps_t t = time_arg(1, 0);
        if (!ok) return "bad wait";
        ps_t end = bench.now() + t;
        if (end > limit_) return "scenario limit reached in a wait";
        bench.run_until([] { return false; }, end);
    }
    else if (op == "send") { return send(bench, c); }
    else if (op == "host") {
        std::string k = arg(1);
        if (k == "reboot") {
            m.host_crashed(bench.now());
            host.reboot(time_arg(2, us(1)));
        }
        else if (k == "retrain") host.retrain();
        else if (k == "clockstop") bench.stop_host_clock(time_arg(2, us(1)));
        else if (k == "hold") host.hold_queue(atoi(arg(2).c_str()), time_arg(3, 0));
        else if (k == "lose_credits") host.lose_credit_messages += atoi(arg(2).c_str());
        else if (k == "corrupt_up" && arg(2) == "all") host.corrupt_upstream_until_down = true;
        else if (k == "corrupt_up") host.corrupt_upstream_count += atoi(arg(2).c_str());
        else if (k == "corrupt_down") host.corrupt_downstream_count += atoi(arg(2).c_str());
        else if (k == "drop_down") host.drop_downstream_count += atoi(arg(2).c_str());
        else if (k == "repeat_down") host.repeat_downstream_count += atoi(arg(2).c_str());
        else if (k == "drop_up") host.drop_upstream_count += atoi(arg(2).c_str());
        else if (k == "ignore_fetch") { for (int id : parse_range(arg(2), ok)) host.ignore_fetch.insert(id); }
        else if (k == "answer_fetch") { for (int id : parse_range(arg(2), ok)) host.ignore_fetch.erase(id); }
        else if (k == "fill_delay") { for (int id : parse_range(arg(2), ok)) host.extra_fill_delay[id] = time_arg(3, 0); }
        else if (k == "slow_fetch") { for (int id : parse_range(arg(2), ok)) host.next_fill_latency[id] = time_arg(3, 0); }
        else return "unknown host action " + k;
    }
    else if (op == "reset") {
        static const char* domains[] = {"rx0", "rx1", "rx2", "rx3", "tx125", "sram125", "link_tx", "link_rx", "core"};
        int bit = -1;
        for (int d = 0; d < 9; d++) if (arg(1) == domains[d]) bit = d;
        if (bit < 0) return "unknown reset domain " + arg(1);
        if (register_map.reset_request < 0) return "reset of " + arg(1) + " cannot run: register map not available";
        // "watch" reports the first access after the release, "access N"
        // steers a receive port's next frame into cycle N after it
        if (arg(2) == "watch" || arg(2) == "access") {
            if (!watch_.attached()) return "reset watch cannot run: " + watch_error_;
            std::string name = arg(1) == "core" ? "core" : arg(1);
            std::string e = watch_.arm(name, arg(2) == "access" ? atoi(arg(3).c_str()) : -1);
            if (!e.empty()) return e;
        } else if (!arg(2).empty()) return "reset takes watch or access N";
        int tag = host.write_register(register_map.reset_request, 1ull << bit);
        if (arg(1) == "core") host.core_reset_tag = tag;
    }
    else if (op == "watch") {
        // a reset that something other than a register request brings
        if (!watch_.attached()) return "reset watch cannot run: " + watch_error_;
        std::string e = watch_.arm(arg(1), -1);
        if (!e.empty()) return e;
    }
    else if (op == "lockloss") {
        // PLL_LL reports a lost lock for a while, as the reset logic sees it
        if (!watch_.attached()) return "lock loss cannot run: " + watch_error_;
        ps_t hold = time_arg(1, us(1));
        if (arg(2) == "watch") {
            std::string e = watch_.arm("core_cold", -1);
            if (!e.empty()) return e;
        }
        std::string e = watch_.force_lock_loss(true);
        if (!e.empty()) return e;
        bench.tx_ledger.core_reset(true);
        bench.sched.after(hold, [this] { watch_.force_lock_loss(false); });
    }
    else if (op == "regread") {
        int count = arg(2) == "count" ? atoi(arg(3).c_str()) : 1;
        int address = (int)strtol(arg(1).c_str(), nullptr, 0);
        for (int i = 0; i < count; i++) host.read_register(address + i);
    }
    else if (op == "regwrite") {
        host.write_register((int)strtol(arg(1).c_str(), nullptr, 0), strtoull(arg(2).c_str(), nullptr, 0));
    }
    else if (op == "tx") {
        int port = atoi(arg(1).c_str());
        if (arg(2) == "conn") {
            int id = atoi(arg(3).c_str());
            ModelConn* conn = m.connection(id);
            if (!conn) return "connection not defined";
            int payload = arg(4) == "payload" ? atoi(arg(5).c_str()) : 0;
            FrameSpec s;
            s.key.src_ip = conn->key.dst_ip;
            s.key.dst_ip = conn->key.src_ip;
            s.key.src_port = conn->key.dst_port;
            s.key.dst_port = conn->key.src_port;
            s.local_mac = 0x020000000100ull + (uint64_t)id;   // destination: the remote
            s.remote_mac = 0x020000000001ull;
            s.seq = conn->snd_nxt;
            s.ack = conn->rcv_nxt;
            s.flags = F_ACK | F_PSH;
            s.payload = payload_for(conn->salt ^ 0x5555, s.seq, payload);
            Bytes frame = build_frame(s);
            frame.resize(frame.size() - 4);
            conn->snd_nxt += payload;
            m.snd_nxt_written(id, conn->snd_nxt);
            m.host_transmits(port, frame);
            host.transmit(port, true, id, frame);
        } else {
            size_t at = arg(2) == "raw" ? 3 : 2;
            int size = arg(at) == "size" ? atoi(arg(at + 1).c_str()) : 64;
            FrameSpec s;
            s.kind = KIND_UDP;
            s.key.src_ip = 0xC0A80A01;
            s.key.dst_ip = 0xC0A80A63;
            s.payload = payload_for(3, (uint32_t)bench.now(), payload_for_size(size, false) + 12);
            Bytes frame = build_frame(s);
            frame.resize(frame.size() - 4);
            m.host_transmits(port, frame);
            host.transmit(port, false, 0, frame);
        }
    }
    else if (op == "expect") {
        if (arg(1) == "ack") {
            int id = atoi(arg(2).c_str());
            ModelConn* conn = m.connection(id);
            if (!conn) return "connection not defined";
            ps_t within = time_arg(4, us(20));
            return wait_for(bench, [conn] { return conn->acks_seen > 0 && conn->last_ack_seen == conn->rcv_nxt; }, within,
                            "an ACK of rcv_nxt for connection " + std::to_string(id));
        }
        if (arg(1) == "no_ack") {
            // no ACK of any connection may leave a port for this long
            ps_t span = time_arg(2, us(20));
            if (!ok) return "bad time";
            uint64_t before = m.acks_sent;
            std::map<int, int> seen;
            for (auto& kv : m.connections()) seen[kv.first] = kv.second.acks_seen;
            ps_t end = bench.now() + span;
            if (end > limit_) return "scenario limit reached in expect no_ack";
            bench.run_until([] { return false; }, end);
            if (m.acks_sent == before) return "";
            std::string which;
            for (auto& kv : m.connections())
                if (kv.second.acks_seen != seen[kv.first])
                    which += " " + std::to_string(kv.first) + " (ack " + std::to_string(kv.second.last_ack_seen) + ")";
            return std::to_string(m.acks_sent - before) + " ACKs left the ports within " +
                   std::to_string(span / 1000000) + " us, none expected; connections" + which;
        }
        if (arg(1) == "counter") {
            std::map<std::string, int> names = {{"lookups", register_map.lookups}, {"stale_fills", register_map.stale_fills},
                                                {"cold_restarts", register_map.cold_restarts},
                                                {"warm_restarts", register_map.warm_restarts}};
            if (!names.count(arg(2)) || arg(3) != "atleast") return "expect counter NAME atleast N";
            std::vector<uint64_t> v;
            std::string e = read_registers(bench, {names[arg(2)]}, v);
            if (!e.empty()) return e;
            uint64_t least = strtoull(arg(4).c_str(), nullptr, 0);
            if (v[0] < least)
                return "counter " + arg(2) + " is " + std::to_string(v[0]) + ", expected at least " + std::to_string(least);
            reports_.push_back("counter " + arg(2) + " = " + std::to_string(v[0]));
            return "";
        }
        if (arg(1) == "restart") {
            // the one link-up since the last such check, counted by the adapter as warm or cold
            if (arg(2) != "warm" && arg(2) != "cold") return "expect restart warm/cold";
            uint64_t ups = host.link.link_ups - restart_ups_;
            if (ups != 1)
                return "restart check cannot decide: the host saw " + std::to_string(ups) +
                       " link-ups since the last check, expected exactly one";

            // The restart pulse reaches its counter some 100 cycles after the
            // adapter's link-up, which follows the host's, so read 5 us later.
            ps_t settled = last_link_up_ + us(5);
            if (settled > limit_) return "scenario limit reached before the restart counters settle";
            if (settled > bench.now()) bench.run_until([] { return false; }, settled);
            if (host.link.link_ups - restart_ups_ != 1) return "restart check cannot decide: the link went down again";
            std::vector<uint64_t> v;
            std::string e = read_registers(bench, {register_map.warm_restarts, register_map.cold_restarts}, v);
            if (!e.empty()) return e;
            uint64_t warm = v[0] - restart_warm_, cold = v[1] - restart_cold_;
            restart_ups_ = host.link.link_ups;
            restart_warm_ = v[0];
            restart_cold_ = v[1];
            reports_.push_back("restart counters: warm " + std::to_string(v[0]) + ", cold " + std::to_string(v[1]));
            bool want_cold = arg(2) == "cold";
            if (warm != (want_cold ? 0u : 1u) || cold != (want_cold ? 1u : 0u))
                return "the adapter counted the link-up as " + std::to_string(warm) + " warm and " + std::to_string(cold) +
                       " cold restarts, expected one " + arg(2);
            return "";
        }
        if (arg(1) == "delivered" && arg(2) == "since_mark") {
            // every frame sent since the mark delivered, under any kind
            int missing, made;
            std::string why = m.undelivered_from(mark_serial_, missing, made);
            if (made == 0) return "no frame was sent since the mark";
            reports_.push_back(std::to_string(made - missing) + " of " + std::to_string(made) +
                               " frames sent since the mark delivered");
            if (!missing) return "";
            why = std::to_string(missing) + " of " + std::to_string(made) + " frames sent since the mark not delivered: " + why;
            why.resize(why.size() - 2);
            std::vector<int> addresses;
            for (int q = 0; q < 8; q++) addresses.push_back(register_map.credit_drop_counter(q));
            std::vector<uint64_t> v;
            if (host.link.up() && read_registers(bench, addresses, v).empty()) {
                for (int q = 0; q < 8; q++) {
                    if (!v[q]) continue;
                    char text[200];
                    snprintf(text, sizeof text,
                             "; queue %d: %llu credit drops in all, %llu CREDIT_POLLs since the mark, the host's freed "
                             "count %u (%u at the mark)", q, (unsigned long long)v[q],
                             (unsigned long long)(host.credit_polls_queue[q] - mark_polls_[q]), host.freed[q], mark_freed_[q]);
                    why += text;
                }
            }
            return why;
        }
        if (arg(1) == "delivered") {
            // every frame of these connections delivered
            std::vector<int> ids = parse_range(arg(2), ok);
            if (!ok) return "bad connection list";
            std::string why = m.undelivered(std::set<int>(ids.begin(), ids.end()));
            return why.empty() ? "" : "not every frame delivered: " + why;
        }
        if (arg(1) == "dupacks" || arg(1) == "fetches") {
            int id = atoi(arg(2).c_str());
            ModelConn* conn = m.connection(id);
            if (!conn) return "connection not defined";
            if (arg(3) != "atleast") return "expect " + arg(1) + " ID atleast N";
            int least = atoi(arg(4).c_str());
            int seen = arg(1) == "dupacks" ? conn->duplicate_acks : conn->fetches;
            reports_.push_back(arg(1) + " of connection " + std::to_string(id) + " = " + std::to_string(seen));
            if (seen < least)
                return "connection " + std::to_string(id) + ": " + std::to_string(seen) + " " + arg(1) + ", expected at least " +
                       std::to_string(least);
            return "";
        }
        if (arg(1) == "naks") {
            if (arg(2) != "atmost") return "expect naks atmost N";
            uint64_t most = strtoull(arg(3).c_str(), nullptr, 0);
            reports_.push_back("NAKs sent by the host since the last link-up: " + std::to_string(host.link.naks_since_up));
            if (host.link.naks_since_up > most)
                return "the host sent " + std::to_string(host.link.naks_since_up) + " NAKs since the last link-up, expected at most " +
                       std::to_string(most);
            return "";
        }
        if (arg(1) == "credit_polls") {
            int q = atoi(arg(2).c_str());
            if (q < 0 || q > 7 || arg(3) != "atleast") return "expect credit_polls Q atleast N";
            uint64_t least = strtoull(arg(4).c_str(), nullptr, 0);
            reports_.push_back("credit polls for queue " + arg(2) + ": " + std::to_string(host.credit_polls_queue[q]));
            if (host.credit_polls_queue[q] < least)
                return "queue " + arg(2) + ": " + std::to_string(host.credit_polls_queue[q]) + " credit polls, expected at least " +
                       std::to_string(least);
            return "";
        }
        if (arg(1) == "tx_credits") {
            // every port's first TX_CREDIT after the last cold link-up or core reset has come
            std::string missing;
            for (int p = 0; p < 4; p++) if (!host.tx_credit_seen[p]) missing += " " + std::to_string(p);
            reports_.push_back("TX_CREDIT messages: " + std::to_string(host.tx_credit_messages));
            return missing.empty() ? "" : "no TX_CREDIT for port" + missing;
        }
        if (arg(1) == "host_frames") {
            // host frames of a port not yet seen on its wire, to show a reboot or reset landed mid-transmit
            int port = atoi(arg(2).c_str());
            if (port < 0 || port > 3 || arg(3) != "atleast") return "expect host_frames P atleast N";
            size_t least = strtoull(arg(4).c_str(), nullptr, 0);
            size_t waiting = m.host_frames_waiting(port);
            char text[96];
            snprintf(text, sizeof text, "port %d: %zu host frames not yet on the wire at %.3f us", port, waiting,
                     bench.now() / 1e6);
            reports_.push_back(text);
            if (waiting < least)
                return "port " + arg(2) + ": " + std::to_string(waiting) + " host frames not yet on the wire, expected at least " +
                       std::to_string(least);
            return "";
        }
        if (arg(1) == "cold_ups") {
            if (arg(2) != "atleast") return "expect cold_ups atleast N";
            uint64_t least = strtoull(arg(3).c_str(), nullptr, 0);
            if (host.link.cold_ups < least)
                return "host saw " + std::to_string(host.link.cold_ups) + " cold link-ups, expected at least " + std::to_string(least);
            return "";
        }
        if (arg(1) == "counters") {
            // every drop, delivery and port frame counter at most N, as after a clear
            RegisterMap& r = register_map;
            if (!r.known) return "counter check cannot run: register map not available";
            if (arg(2) != "atmost") return "expect counters atmost N";
            uint64_t most = strtoull(arg(3).c_str(), nullptr, 0);
            std::vector<int> addresses;
            for (int reason = 0; reason < REASONS; reason++)
                for (int port = 0; port < 4; port++) addresses.push_back(r.drop_counter(reason, port));
            for (int q = 0; q < 8; q++) addresses.push_back(r.delivery_counter(q));
            for (int port = 0; port < 4; port++) addresses.push_back(r.frames_received(port));
            if (r.lookups >= 0) addresses.push_back(r.lookups);
            std::vector<uint64_t> v;
            std::string e = read_registers(bench, addresses, v);
            if (!e.empty()) return e;
            uint64_t high = 0;
            for (auto x : v) high = std::max(high, x);
            reports_.push_back("largest counter after the clear: " + std::to_string(high));
            std::string why;
            for (size_t i = 0; i < v.size(); i++)
                if (v[i] > most) {
                    char text[80];
                    snprintf(text, sizeof text, "register %04x reads %llu; ", addresses[i], (unsigned long long)v[i]);
                    why += text;
                }
            return why.empty() ? "" : "counters above " + std::to_string(most) + " after the clear: " + why;
        }
        if (arg(1) == "rate") {
            // expect rate NAME atleast|atmost X, in M per second, against the latest report
            if (!rates_.count(arg(2))) return "no rate " + arg(2) + " reported before this line";
            double limit = atof(arg(4).c_str()), value = rates_[arg(2)];
            bool least = arg(3) == "atleast";
            if (!least && arg(3) != "atmost") return "expect rate NAME atleast|atmost X";
            char text[200];
            snprintf(text, sizeof text, "%s %.4f M/s, target %s %.4f M/s", arg(2).c_str(), value,
                     least ? "at least" : "at most", limit);
            if (least ? value < limit : value > limit) return text;
            reports_.push_back(std::string("met: ") + text);
            return "";
        }
        if (arg(1) == "drops" && arg(2) == "none") {
            RegisterMap& r = register_map;
            if (!r.known) return "drop check cannot run: register map not available";
            std::vector<int> addresses;
            for (int reason = 0; reason < REASONS; reason++)
                for (int port = 0; port < 4; port++) addresses.push_back(r.drop_counter(reason, port));
            std::vector<uint64_t> v;
            std::string e = read_registers(bench, addresses, v);
            if (!e.empty()) return e;
            std::string found;
            for (int reason = 0; reason < REASONS; reason++) {
                uint64_t n = v[4 * reason] + v[4 * reason + 1] + v[4 * reason + 2] + v[4 * reason + 3];
                if (n) found += std::string(found.empty() ? "" : ", ") + reason_names[reason] + " " + std::to_string(n);
            }
            if (!found.empty()) return "frames dropped: " + found;
            reports_.push_back("no frame dropped");
            return "";
        }
        return "unknown expectation " + arg(1);
    }
    else if (op == "check") {
        if (arg(1) == "counts") return check_counts(bench);
        if (arg(1) == "memory") return check_memory(bench);
        if (arg(1) == "table") return check_table(bench);
        if (arg(1) == "answers") {
            // check answers insert|remove ok|full|not_found|duplicate N: at least N since the mark
            static const std::map<std::string, int> codes = {{"ok", 0}, {"full", 1}, {"not_found", 2}, {"duplicate", 3}};
            int kind = arg(2) == "insert" ? CMD_INSERT : arg(2) == "remove" ? CMD_REMOVE : 0;
            auto code = codes.find(arg(3));
            if (!kind || code == codes.end() || arg(4).empty()) return "check answers needs insert or remove, a status and a count";
            int want = atoi(arg(4).c_str()), count = 0;
            for (auto& kv : host.commands)
                if (kv.second.op == kind && kv.second.done && kv.second.issued >= mark_time_ && kv.second.status == code->second)
                    count++;
            std::string text = "answers: " + std::to_string(count) + " " + arg(2) + " " + arg(3) + " since the mark";
            if (count < want) return text + ", expected at least " + arg(4);
            reports_.push_back(text);
            return "";
        }
        if (arg(1) == "stash") {
            // check stash N: at most N entries valid in the SRAM's stash mirror
            if (arg(2).empty()) return "check stash needs a count";
            int used = 0;
            for (int i = 0; i < 4; i++) used += (bench.sram.memory[0x60000 + i] >> 35) & 1;
            std::string text = "stash: " + std::to_string(used) + " entries in use";
            if (used > atoi(arg(2).c_str())) return text + ", expected at most " + arg(2);
            reports_.push_back(text);
            return "";
        }
        if (arg(1) == "latency") {
            // check latency T [resend T2]: every hit's first transmission within T, and
            // the good copy of every damaged one within T2
            ps_t bound = time_arg(2, us(10));
            ps_t resend_bound = arg(3) == "resend" ? time_arg(4, 0) : 0;
            if (arg(3) != "" && arg(3) != "resend") return "check latency T [resend T]";
            list_latencies(bench);
            if (m.hits_timed == 0) return "no hit was timed";
            char text[200];
            std::string problems;
            if (m.worst_latency > bound) {
                snprintf(text, sizeof text, "worst hit %.2f us from last byte to its first transmission wholly on the link, bound %.2f us",
                         m.worst_latency / 1e6, bound / 1e6);
                problems = text;
            }
            int damaged = 0;
            ps_t worst_resend = 0;
            if (resend_bound) {
                ps_t& worst = worst_resend;
                for (auto& h : m.hit_times)
                    if (h.good != h.first) { damaged++; worst = std::max(worst, h.good - h.end); }
                if (!damaged) problems += std::string(problems.empty() ? "" : "; ") + "no hit was damaged, so no resend was timed";
                else if (worst > resend_bound) {
                    snprintf(text, sizeof text, "damaged hit's resent copy %.2f us after its last byte, bound %.2f us",
                             worst / 1e6, resend_bound / 1e6);
                    problems += std::string(problems.empty() ? "" : "; ") + text;
                }
            }
            if (!problems.empty()) return problems;
            snprintf(text, sizeof text, "latency: %llu hits, worst %.2f us to the first transmission (bound %.2f us), %.2f us in order",
                     (unsigned long long)m.hits_timed, m.worst_latency / 1e6, bound / 1e6, m.worst_in_order / 1e6);
            reports_.push_back(text);
            if (damaged) {
                snprintf(text, sizeof text, "latency: %d damaged hits, resent copy at worst %.2f us after the last byte (bound %.2f us)",
                         damaged, worst_resend / 1e6, resend_bound / 1e6);
                reports_.push_back(text);
            }
        }
        else return "unknown check " + arg(1);
    }
    else if (op == "nocheck") {
        if (arg(1) == "counts") skip_counts_ = true;
        else if (arg(1) == "memory") skip_memory_ = true;
        else return "unknown check " + arg(1);
    }
    else if (op == "report") {
        if (arg(1) == "rates") {
            double seconds = (bench.now() - mark_time_) / 1e12;
            if (seconds <= 0) return "rates need a mark before them";
            char text[600];
            snprintf(text, sizeof text,
                     "rates over %.1f us: %.3f M frames delivered/s, %.3f M SRAM words/s (at the pins), %.3f M fetches/s, "
                     "%llu frames sent in all",
                     seconds * 1e6, (m.frames_delivered - mark_delivered_) / seconds / 1e6,
                     (bench.sram.reads + bench.sram.writes - mark_sram_) / seconds / 1e6,
                     (host.fetches - mark_fetches_) / seconds / 1e6, (unsigned long long)m.frames_sent);
            reports_.push_back(text);
            rates_.clear();
            rates_["sram_words"] = (bench.sram.reads + bench.sram.writes - mark_sram_) / seconds / 1e6;
            rates_["sram_cycles"] = rates_["sram_words"] + (bench.sram.turnarounds - mark_turnarounds_) / seconds / 1e6;
            rates_["sram_writes"] = (bench.sram.writes - (mark_sram_ - mark_reads_)) / seconds / 1e6;
            rates_["upstream_beats"] = (host.link.message_beats_received - mark_beats_) / seconds / 1e6;
            rates_["fetches"] = (host.fetches - mark_fetches_) / seconds / 1e6;
            // Sustained delivery rate: the slope of a least-squares line through the
            // delivery times against their count, leaving out the first and last 5%.
            // The first frames find the pipeline empty and the last ones drain it, so a
            // plain first-to-last rate is off by their latency difference (about 140 ppm
            // of an 8.6 ms run, more than the PHYs' offset).
            auto sustained = [](const std::vector<ps_t>& times) {
                size_t skip = times.size() / 20, n = times.size() - 2 * skip;
                if (n <= 100) return 0.0;
                double sum_i = 0, sum_t = 0, sum_ii = 0, sum_it = 0;
                for (size_t i = 0; i < n; i++) {
                    double t = (times[skip + i] - times[skip]) / 1e6;   // us
                    sum_i += i; sum_t += t; sum_ii += (double)i * i; sum_it += i * t;
                }
                double slope = (n * sum_it - sum_i * sum_t) / (n * sum_ii - sum_i * sum_i);   // us a frame
                return slope > 0 ? 1 / slope : 0.0;
            };
            std::vector<ps_t> times = m.delivery_times(mark_time_);
            rates_["frames"] = sustained(times);
            rates_["offered"] = sustained(m.delivery_times(mark_time_, true));
            double span = times.size() > 1 ? (times.back() - times.front()) / 1e6 : 0;
            double replay_sum = 0;
            size_t replays = 0;
            for (auto& r : m.replay_times)
                if (r.first >= mark_time_) { replay_sum += (r.second - r.first) / 1e6; replays++; }
            rates_["replay_latency"] = replays ? replay_sum / replays : 0;
            snprintf(text, sizeof text,
                     "rates: %.4f M frames delivered/s sustained against %.4f M/s ended at the PHYs (%zu frames delivered "
                     "over %.1f us, %.3f M/s first to last), "
                     "%.3f M SRAM cycles/s with a deselect at each read/write change (%.3f M writes/s), "
                     "%.3f M upstream beats/s of messages "
                     "(%.1f%% of 90 M), %zu replayed frames on the link %.2f us after their last byte on average, "
                     "host fetch latency %.1f us (assumed)",
                     rates_["frames"], rates_["offered"], times.size(), span, span > 0 ? (times.size() - 1) / span : 0.0,
                     rates_["sram_cycles"], rates_["sram_writes"], rates_["upstream_beats"], rates_["upstream_beats"] / 0.9, replays,
                     rates_["replay_latency"], host.fetch_latency / 1e6);
            reports_.push_back(text);
            if (register_map.lookups < 0) {
                // 12 SRAM reads per lookup when every slot word and key is read once
                snprintf(text, sizeof text, "rates: about %.3f M lookups/s from SRAM reads at 12 words a lookup (no lookup counter is decoded)",
                         (bench.sram.reads - mark_reads_) / 12.0 / seconds / 1e6);
                reports_.push_back(text);
            }
            else {
                std::vector<uint64_t> v;
                ps_t read_at = bench.now();
                std::string e = read_registers(bench, {register_map.lookups}, v);
                if (!e.empty()) return e;
                rates_["lookups"] = (v[0] - mark_lookups_) / ((read_at - mark_time_) / 1e12) / 1e6;
                snprintf(text, sizeof text, "rates: %.3f M lookups/s from the lookup counter (%llu lookups)",
                         rates_["lookups"], (unsigned long long)(v[0] - mark_lookups_));
                reports_.push_back(text);
            }
        } else if (arg(1) == "credits") {
            host.snapshot_done = false;
            host.write_register(0x0006, 1);
            std::string e = wait_for(bench, [&] { return host.snapshot_done; }, us(3000), "the snapshot's credit table");
            if (!e.empty()) return e;
            std::string text = "credits (available/taken):";
            for (int q = 0; q < 8; q++)
                text += " q" + std::to_string(q) + " " + std::to_string((int32_t)(host.credit_table[q] >> 32)) + "/" +
                        std::to_string((uint32_t)host.credit_table[q]);
            reports_.push_back(text);
            fprintf(stderr, "%s\n", text.c_str());
        } else if (arg(1) == "occupancy") {
            if (register_map.occupancy_miss_table < 0) return "occupancy report cannot run: no occupancy registers";
            std::vector<uint64_t> v;
            std::string e = read_registers(bench, {register_map.occupancy_miss_table, register_map.occupancy_pipeline}, v);
            if (!e.empty()) return e;
            reports_.push_back("occupancy: miss entries in use " + std::to_string(v[0] & 0x7f) + ", peak " +
                                  std::to_string((v[0] >> 8) & 0x7f) + ", context operations issued " + std::to_string(v[1]));
        } else return "unknown report " + arg(1);
    }
    else if (op == "mdio" || op == "snapshot" || op == "regs") return registers_command(bench, c);
    else return "unknown command " + op;
    if (!ok) return "bad argument";
    return "";
}

std::string Scenario::finish(Bench& bench) {
    std::string e = wait_for(bench, [&] { return quiet(bench); }, limit_, "quiet at the end");
    if (!e.empty()) return e;
    for (auto& kv : bench.host.commands)
        if (!kv.second.done) return "command tag " + std::to_string(kv.first) + " never answered";
    // Quiet covers the receive side and the link only, so a host frame can
    // still be in its port's FIFO or on the wire (a 1,518-byte frame takes 12 us).
    if (!tx_abort_allowed_)
        wait_for(bench, [&] {
            for (int p = 0; p < 4; p++) if (bench.model.host_frames_waiting(p)) return false;
            return true;
        }, us(100), "host frames");
    for (int p = 0; p < 4; p++)
        if (bench.model.host_frames_waiting(p) && !tx_abort_allowed_) return "port " + std::to_string(p) + ": " + std::to_string(bench.model.host_frames_waiting(p)) +
                                           " host frames never sent";
    if (watch_.attached()) {
        e = watch_.finish(reports_);
        if (!e.empty()) return "reset watch: " + e;
        // a frame steered into the first cycle after a reset is handled normally
        for (auto& d : watch_.domains()) {
            if (!d.armed || d.target < 0) continue;
            if (d.steered_serial < 0) return "reset watch: " + d.name + ": no frame was steered";
            ModelFrame& f = bench.model.frame((uint64_t)d.steered_serial);
            // one that starts in the last reset cycle must not be accepted,
            // and the counters must hold it
            if (d.target == 0 && f.state == FS_DELIVERED)
                return "reset watch: " + d.name + ": frame " + std::to_string(d.steered_serial) +
                       ", started in the last reset cycle, was delivered";
            if (d.target > 0 && f.state != FS_DELIVERED)
                return "reset watch: " + d.name + ": frame " + std::to_string(d.steered_serial) + " of connection " +
                       std::to_string(f.conn) + ", steered into cycle " + std::to_string(d.target) +
                       ", was not delivered (" + (f.state == FS_DROPPED && f.reason >= 0 ? reason_names[f.reason] : "not delivered") + ")";
        }
    }
    if (!skip_memory_ && !checked_memory_) {
        e = check_memory(bench);
        if (!e.empty()) return e;
    }
    if (!skip_counts_ && !checked_counts_) {
        e = check_counts(bench);
        if (!e.empty()) return e;
    }
    return "";
}

// Every timed hit, once per run, whether or not the run passes
void Scenario::list_latencies(Bench& bench) {
    RefModel& m = bench.model;
    if (latency_listed_ || m.hit_times.empty()) return;
    latency_listed_ = true;
    for (auto& h : m.hit_times) {
        fprintf(stderr, "%s: hit %llu conn %d port %d payload %d ended %.3f us: first transmission %.3f us, in order %.3f us",
                name.c_str(), (unsigned long long)h.serial, h.conn, h.port, h.payload, h.end / 1e6, (h.first - h.end) / 1e6,
                (h.in_order - h.end) / 1e6);
        if (h.good != h.first) fprintf(stderr, ", damaged, resent copy %.3f us", (h.good - h.end) / 1e6);
        fprintf(stderr, "\n");
    }
    fprintf(stderr, "%s: worst of %llu hits %.3f us to the first transmission (frame %llu), %.3f us in order\n",
            name.c_str(), (unsigned long long)m.hits_timed, m.worst_latency / 1e6,
            (unsigned long long)m.worst_latency_serial, m.worst_in_order / 1e6);
}

std::string Scenario::run(Bench& bench) {
    bench.start();
    watch_error_ = watch_.attach(bench);
    bench.host.tx_ledger = &bench.tx_ledger;
    bench.tx_ledger.port_holds_frames = [&bench](int port) { return bench.model.host_frames_waiting(port) > 0; };
    bench.host.on_link_up = [this, &bench](bool cold) {
        last_link_up_ = bench.now();
        if (cold) bench.model.cold_link_up(bench.now());
    };
    bench.host.on_fetch = [&bench](int conn, uint32_t) {
        if (ModelConn* c = bench.model.connection(conn)) c->fetches++;
    };
    // TB_MISS_TRACE names a file for the miss-entry trace of a build with tb/top/miss_probes.vlt
    if (const char* trace = getenv("TB_MISS_TRACE")) {
        std::string e = miss_.attach(bench, trace);
        if (!e.empty()) return "miss trace: " + e;
    }
    if (watch_.attached() || miss_.attached())
        bench.on_step = [this] {
            if (watch_.attached()) watch_.step();
            if (miss_.attached()) miss_.step();
        };
    for (auto& c : commands) {
        std::string e = execute(bench, c);
        if (e.empty() && Log::get().errors && !keep_going) e = Log::get().first_error;
        else if (!e.empty()) {
            // a wait that ran out after a testbench error names that error too
            e = "(" + c.words[0] + "): " + e;
            if (Log::get().errors) e += ", after the testbench error: " + Log::get().first_error;
        }
        if (!e.empty()) {
            if (bench.model.check_latency) list_latencies(bench);
            if (miss_.attached()) miss_.finish(reports_);
            reports_.push_back(bench.tx_ledger.summary());
            for (auto& r : reports_) fprintf(stderr, "%s: %s\n", name.c_str(), r.c_str());
            return "line " + std::to_string(c.line) + (e[0] == '(' ? " " : ": ") + e;
        }
    }
    std::string e = finish(bench);
    if (bench.model.check_latency) list_latencies(bench);
    if (miss_.attached() && e.empty()) e = miss_.finish(reports_);
    reports_.push_back(bench.tx_ledger.summary());
    for (auto& r : reports_) fprintf(stderr, "%s: %s\n", name.c_str(), r.c_str());
    if (!e.empty()) return e;
    if (Log::get().errors) return Log::get().first_error + (Log::get().errors > 1 ? " (and " + std::to_string(Log::get().errors - 1) + " more errors)" : "");
    return "";
}
