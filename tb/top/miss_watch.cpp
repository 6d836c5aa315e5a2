#include "miss_watch.h"
#include <cstdio>
#include <cstring>

static const char* event_names[M_EVENTS] = {
    "end", "record", "alloc", "fetch_take", "fetch_msg", "host_fetch", "fill_sent", "fill_arrived", "fill_head", "fill_accept",
    "fill_done", "staged", "install_issue", "install_done", "walk", "pop", "replay_out", "replay_sent", "freed",
    "delivered", "committed"};

std::string MissWatch::attach(Bench& bench, const std::string& file) {
    Device* device = bench.device();
    const std::string cache = "huningue_toe.core.cache";
    std::string missing;
    auto add = [&](const std::string& scope, const std::string& var, int bytes, const std::string& name = "") {
        Signal s;
        s.data = device->signal(scope, var);
        s.bytes = bytes;
        if (!s.data && missing.empty()) missing = scope + "." + var;
        s_[name.empty() ? var : name] = s;
    };
    for (const char* v : {"rsp_valid", "rsp_ready", "rsp_kind", "fill_free", "fe_state", "fe_item", "fetch_window",
                          "waiting_moved", "pick_waiting", "msg_valid", "msg_ready", "msg_last", "rp_valid", "rp_ready",
                          "rp_entry", "rp_last", "install_finished", "install_valid", "pfe_item_valid", "dn_fill_valid",
                          "dn_fill_ready", "dn_fill_last", "disp_valid", "disp_ready", "record_valid"})
        add(cache, v, 1);
    add(cache, "rsp_conn_id", 2);
    add(cache, "msg_data", 8);
    add(cache, "dn_fill_data", 8);
    for (const char* v : {"front_alloc", "front_entry", "fetch_take", "reap_take", "pick_end", "fill_accept", "fill_done",
                          "match_entry", "install_issue", "install_issue_entry", "pop_take", "replay_entry",
                          "rp_sent_valid", "rp_sent_entry", "drain_set"})
        add(cache + ".misses", v, 1);
    add(cache + ".misses", "front_conn", 2);
    add(cache + ".misses", "waiting", 8);
    add(cache + ".misses", "states", 24);
    for (const char* v : {"send_state", "queue_valid", "fill_reserve", "fetch_clear", "old_none", "stage_busy", "link_up"})
        add(cache + ".writebacks", v, 1, std::string("wb_") + v);
    for (const char* v : {"head_state", "body", "change_window", "install_entry", "staged", "next_loaded", "loading",
                          "fill_target"})
        add(cache + ".fills", v, 1, std::string("fill_") + v);
    add(cache + ".replay", "state", 1, "replay_state");
    const std::string receive = "huningue_toe.core.link_receive";
    add(receive, "beat_valid", 1, "rx_beat_valid");
    add(receive, "beat_type", 1, "rx_beat_type");
    add(receive, "beat", 8, "rx_beat");
    add(receive, "free_fill", 2, "rx_free_fill");
    const std::string transmit = "huningue_toe.core.link_transmit";
    for (const char* v : {"state", "source_low", "fresh_accept", "up_lo_valid", "up_hi_valid", "up_lo_ready", "up_lo_last"})
        add(transmit, v, 1, std::string("tx_") + v);
    add(transmit, "up_lo_data", 8, "tx_up_lo_data");
    add("huningue_toe.core.upstream", "grant", 1, "mux_grant");
    add("huningue_toe.core.upstream", "locked", 1, "mux_locked");
    add(cache + ".replay", "entry", 1, "replay_entry_walk");
    core_clock_ = (const uint8_t*)device->signal("huningue_toe", "clk_core");
    if (!core_clock_ && missing.empty()) missing = "huningue_toe.clk_core";
    if (!missing.empty()) return "signal " + missing + " is not public (build with tb/top/miss_probes.vlt)";

    for (int e = 0; e < 64; e++) entry_life_[e] = -1;
    file_ = file;
    bench_ = &bench;
    for (int p = 0; p < 4; p++) {
        auto chained = bench.phy[p]->on_frame_end;
        bench.phy[p]->on_frame_end = [this, chained](int64_t serial, ps_t t, bool cut) {
            if (chained) chained(serial, t, cut);
            int conn = bench_->model.frame(serial).conn;
            if (conn >= 0 && !cut) pending_end_[conn] = t;
        };
    }
    auto fetched = bench.host.on_fetch;
    bench.host.on_fetch = [this, fetched](int conn, uint32_t id) {
        if (fetched) fetched(conn, id);
        note_conn(conn, M_HOST_FETCH, bench_->now());
    };
    auto sent = bench.host.link.on_sent;
    bench.host.link.on_sent = [this, sent](const Message& m, int seq, bool first) {
        if (sent) sent(m, seq, first);
        if (first && m.type() == 1) note_conn((int)(m.header() >> 32 & 0xFFFF), M_FILL_SENT, bench_->now());
    };
    auto delivered = bench.host.on_delivery;
    bench.host.on_delivery = [this, delivered](const Delivery& d) {
        if (delivered) delivered(d);
        note_conn(d.conn_id, M_DELIVERED, d.last_time);
        note_conn(d.conn_id, M_COMMITTED, bench_->now());
    };
    return "";
}

uint64_t MissWatch::read(const Signal& s) const {
    uint64_t v = 0;
    memcpy(&v, s.data, s.bytes < 8 ? s.bytes : 8);
    return v;
}

void MissWatch::note(int life, MissEvent e, ps_t t) {
    if (life >= 0 && !lives_[life].t[e]) lives_[life].t[e] = t;
}

void MissWatch::note_conn(int conn, MissEvent e, ps_t t) {
    auto it = conn_life_.find(conn);
    if (it != conn_life_.end()) note(it->second, e, t);
}

void MissWatch::step() {
    uint8_t clock = *core_clock_ & 1;
    // core signals are steady from the falling edge to the rising edge that samples them
    if (last_clock_ && !clock) sample(bench_->now());
    last_clock_ = clock;
}

void MissWatch::sample(ps_t now) {
    auto v = [this](const char* name) { return read(s_[name]); };
    cycles_++;

    // records into the cache, and allocations
    if (v("rsp_valid") && v("rsp_ready") && v("rsp_kind") == 0) pending_record_[(int)v("rsp_conn_id")] = now;
    if (v("front_alloc")) {
        int e = (int)v("front_entry") & 63, conn = (int)v("front_conn");
        Life l;
        l.conn = conn;
        l.entry = e;
        l.t[M_ALLOC] = now;
        if (pending_end_.count(conn)) l.t[M_END] = pending_end_[conn];
        if (pending_record_.count(conn)) l.t[M_RECORD] = pending_record_[conn];
        lives_.push_back(l);
        entry_life_[e] = conn_life_[conn] = (int)lives_.size() - 1;
    }

    // fetch sender
    uint64_t waiting = v("waiting");
    bool take = v("fetch_take");
    if (take) {
        fetch_cycles_++;
        int e = (int)v("pick_waiting") & 63;
        note(entry_life_[e], M_FETCH_TAKE, now);
    }
    if (waiting && !take) {
        waiting_cycles_++;
        const char* why = "other";
        int send = (int)v("wb_send_state");
        if (!v("wb_link_up")) why = "link down";
        else if (v("fill_free") == 0) why = "no free fill buffer";
        else if (v("wb_fill_reserve")) why = "fetch in the clock before";
        else if (!v("fetch_window")) why = "front end deciding";
        else if ((v("pick_waiting") & 64) || v("waiting_moved")) why = "waiting pick not settled";
        else if (!v("wb_fetch_clear")) why = "connection in the pipeline";
        else if (!v("wb_old_none") || v("wb_stage_busy")) why = "write-back copy or old";
        else if (send == 5 && v("msg_valid") && !v("msg_ready")) why = "sender: fetch beat not taken";
        else if (send != 0) why = "sender busy with a write-back";
        else if (v("wb_queue_valid")) why = "write-back queued";
        stalls_[why]++;
        // each condition on its own, overlaps counted in each
        if (v("fill_free") == 0) blocks_["no free fill buffer"]++;
        if (v("wb_fill_reserve")) blocks_["fetch in the clock before"]++;
        if (!v("fetch_window")) blocks_["front end deciding"]++;
        if ((v("pick_waiting") & 64) || v("waiting_moved")) blocks_["waiting pick not settled"]++;
        if (!v("wb_fetch_clear")) blocks_["connection in the pipeline"]++;
        if (!v("wb_old_none") || v("wb_stage_busy")) blocks_["write-back copy or old"]++;
        if (send != 0) blocks_["sender busy"]++;
        if (v("wb_queue_valid")) blocks_["write-back queued"]++;
    }

    // the downstream side: fills arriving at link_rx, the fill queue and the host's window
    if (v("rx_beat_valid") && v("rx_beat_type") == 1 && (v("rx_beat") >> 60) == 1)
        note_conn((int)(v("rx_beat") >> 32 & 0xFFFF), M_FILL_ARRIVED, now);

    // the cache's messages as link_tx takes them from up_mux (source 0)
    if (v("msg_valid") && !v("msg_ready")) msg_blocked_++;
    if (v("tx_up_lo_valid") && v("tx_up_lo_ready") && (v("mux_grant") & 1)) {
        uint64_t d = v("tx_up_lo_data");
        bool first = !in_message_;
        if (first) { message_head_ = d; msg_beats_[d >> 60]++; }
        int type = (int)(message_head_ >> 60);
        if (type == 3 && first) note_conn((int)(d >> 32 & 0xFFFF), M_FETCH_MSG, now);
        if (type == 2 && (message_head_ >> 23 & 1) && v("tx_up_lo_last")) note_conn((int)(d >> 48), M_FETCH_MSG, now);
        in_message_ = !v("tx_up_lo_last");
    }

    // fills
    if (v("dn_fill_valid")) {
        if (v("dn_fill_ready")) fill_beats_++;
        else if (v("fill_body")) fill_blocked_++;
        else fill_head_wait_++;
    }
    if (v("fill_head_state") == 0 && v("dn_fill_valid") && !v("fill_body"))
        note_conn((int)(v("dn_fill_data") >> 32 & 0xFFFF), M_FILL_HEAD, now);
    if (v("fill_accept")) note(entry_life_[v("match_entry") & 63], M_FILL_ACCEPT, now);
    // a fill ends on its own entry while the next header may already be matched
    if (v("fill_done")) note(entry_life_[v("fill_fill_target") & 63], M_FILL_DONE, now);
    if (v("install_valid")) note(entry_life_[v("fill_install_entry") & 63], M_STAGED, now);
    if (v("install_issue")) note(entry_life_[v("install_issue_entry") & 63], M_INSTALL_ISSUE, now);
    if (v("install_finished")) note(entry_life_[v("fill_install_entry") & 63], M_INSTALL_DONE, now);

    // replay
    uint64_t replay_state = v("replay_state");
    if (last_replay_state_ == 0 && replay_state == 1) note(entry_life_[v("replay_entry_walk") & 63], M_WALK, now);
    last_replay_state_ = replay_state;
    if (v("pop_take")) note(entry_life_[v("replay_entry") & 63], M_POP, now);
    if (v("rp_valid") && v("rp_ready")) note(entry_life_[v("rp_entry") & 63], M_REPLAY_OUT, now);
    if (v("rp_sent_valid")) note(entry_life_[v("rp_sent_entry") & 63], M_REPLAY_SENT, now);
    if (v("reap_take")) {
        int e = (int)v("pick_end") & 63;
        note(entry_life_[e], M_FREED, now);
    }

    // entries by state, while any is in use
    uint32_t words[6];
    int state_count[8] = {0};
    memcpy(words, s_["states"].data, sizeof words);
    for (int e = 0; e < 64; e++) {
        int bit = 3 * e;
        uint64_t pair = words[bit / 32] | (bit / 32 < 5 ? (uint64_t)words[bit / 32 + 1] << 32 : 0);
        state_count[(pair >> (bit % 32)) & 7]++;
    }
    if (state_count[0] == 64) return;
    busy_cycles_++;
    for (int k = 0; k < 8; k++) state_cycles_[k] += state_count[k];
    fill_queue_sum_ += 512 - v("rx_free_fill");

    // what the upstream sender does in each cycle
    static const char* sources[7] = {"cache", "command", "register", "snapshot", "poll", "credit", "mover"};
    int tx_state = (int)v("tx_state"), grant = (int)v("mux_grant");
    std::string source = v("tx_source_low") ? "class L " : "class H";
    if (v("tx_source_low"))
        for (int k = 0; k < 7; k++) if (grant >> k & 1) source += sources[k];
    if (tx_state == 1) sender_[(v("tx_fresh_accept") ? "beat from " : "wait for a beat from ") + source]++;
    else if (tx_state == 2) sender_["CRC beat"]++;
    else if (tx_state == 0) sender_[(v("tx_up_lo_valid") || v("tx_up_hi_valid")) ? "select, offered" : "select, nothing offered"]++;
    else if (tx_state == 9 || tx_state == 10) sender_["link ACK"]++;
    else if (tx_state == 3 || tx_state == 17) sender_["delivery check"]++;
    else sender_["state " + std::to_string(tx_state)]++;
    if (!v("tx_up_lo_valid") && !v("mux_locked")) sender_["(class L mux unlocked)"]++;
    if (bench_->host.link.fresh_pending()) {
        host_fresh_waiting_++;
        if (bench_->host.link.unacked_beats() + 11 > bench_->host.link.replay_capacity_beats) host_window_full_++;
    }
}

std::string MissWatch::finish(std::vector<std::string>& reports) {
    FILE* f = fopen(file_.c_str(), "w");
    if (!f) return "cannot write the miss trace " + file_;
    fprintf(f, "conn,entry");
    for (int e = 0; e < M_EVENTS; e++) fprintf(f, ",%s", event_names[e]);
    fprintf(f, "\n");
    for (auto& l : lives_) {
        fprintf(f, "%d,%d", l.conn, l.entry);
        for (int e = 0; e < M_EVENTS; e++) fprintf(f, ",%.4f", l.t[e] / 1e6);
        fprintf(f, "\n");
    }
    fclose(f);

    char text[400];
    static const char* state_names[8] = {"free", "waiting", "fetching", "filling", "filled", "replaying", "releasing",
                                         "dropping"};
    std::string line = "miss trace: mean entries by state over the " + std::to_string(busy_cycles_) +
                       " core cycles with an entry in use:";
    double busy = busy_cycles_ ? (double)busy_cycles_ : 1.0;
    for (int s = 0; s < 8; s++) {
        snprintf(text, sizeof text, " %s %.2f", state_names[s], state_cycles_[s] / busy);
        line += text;
    }
    snprintf(text, sizeof text, "; fill queue %.1f beats on average; host fills waiting %.1f%% of cycles, window full %.1f%%",
             fill_queue_sum_ / busy, 100 * host_fresh_waiting_ / busy, 100 * host_window_full_ / busy);
    line += text;
    reports.push_back(line);
    snprintf(text, sizeof text,
             "miss trace: %llu fetches taken, %llu cycles with an entry waiting and no fetch taken; messages blocked %llu "
             "cycles; fill beats %llu, body blocked %llu, header waiting %llu",
             (unsigned long long)fetch_cycles_, (unsigned long long)waiting_cycles_, (unsigned long long)msg_blocked_,
             (unsigned long long)fill_beats_, (unsigned long long)fill_blocked_, (unsigned long long)fill_head_wait_);
    reports.push_back(text);
    line = "miss trace: no fetch taken while waiting:";
    for (auto& s : stalls_) {
        snprintf(text, sizeof text, " %s %llu;", s.first.c_str(), (unsigned long long)s.second);
        line += text;
    }
    reports.push_back(line);
    line = "miss trace: each condition while waiting:";
    for (auto& s : blocks_) {
        snprintf(text, sizeof text, " %s %llu;", s.first.c_str(), (unsigned long long)s.second);
        line += text;
    }
    reports.push_back(line);
    line = "miss trace: link_tx cycles:";
    for (auto& s : sender_) {
        snprintf(text, sizeof text, " %s %llu;", s.first.c_str(), (unsigned long long)s.second);
        line += text;
    }
    reports.push_back(line);
    line = "miss trace: messages by type:";
    for (int t = 0; t < 16; t++)
        if (msg_beats_[t]) line += " " + std::to_string(t) + ":" + std::to_string(msg_beats_[t]);
    reports.push_back(line);
    return "";
}
