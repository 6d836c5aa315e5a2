#include "host_endpoint.h"
#include <algorithm>

static uint64_t field(uint64_t v, int hi, int lo) { return (v >> lo) & ((1ull << (hi - lo + 1)) - 1); }

HostEndpoint::HostEndpoint(Scheduler& sched) : sched_(sched) {
    link.deliver = [this](const Message& m) { upstream(m); };
    link.init_body = [this] {
        // Each queue offers the buffers free now, with the freed count that
        // goes with them, because a cold restart re-bases its credit on them.
        std::vector<uint64_t> body;
        for (int q = 0; q < 8; q++) {
            announced_buffers[q] = queue_buffers[q];
            int free_now = std::max(queue_buffers[q] - in_use[q], 0);
            body.push_back((uint64_t)free_now << 32 | freed[q]);
        }
        return body;
    };
    link.on_up = [this](bool cold, const Message&) {
        TB_INFO("host: link up (%s), boot count %u", link.up_out_of_range ? "cold, expected number outside the adapter's range"
                : cold ? "cold" : "warm", link.boot_count);
        // The adapter discards what it has not had acknowledged, which the host
        // side only models for a reboot
        if (link.up_out_of_range && (!uncommitted_.empty() || !partial_.empty()))
            TB_ERROR("host: %zu deliveries unacknowledged and %zu partial at a link-up the adapter takes as cold",
                     uncommitted_.size(), partial_.size());
        for (int p = 0; p < 4; p++) {
            if (cold) tx_credit_seen[p] = false;
            tx_credit_after_warm[p] = !cold;
        }
        for (int q = 0; q < 8; q++) announced_[q] = freed[q];
        if (tx_ledger) tx_ledger->link_up(cold);
        if (on_link_up) on_link_up(cold);
        if (!credit_tick_running_) {
            credit_tick_running_ = true;
            sched_.after(credit_interval, [this] { credit_tick(); });
        }
        pump();
    };
    link.on_down = [this] {
        TB_INFO("host: link down");
        corrupt_upstream_until_down = false;
    };
    link.on_sent = [this](const Message& m, int seq, bool) {
        int p = (int)field(m.header(), 47, 46);
        if (tx_ledger && m.type() == 5) tx_ledger->sent(m, seq, !tx_credit_seen[p]);
    };
    link.on_released = [this](const Message& m, int seq) {
        if (tx_ledger && m.type() == 5) tx_ledger->acknowledged(m, seq);
    };
    link.on_ack_sent = [this](int seq) { commit_through(seq); };
    link.corrupt_tx = [this](const Message&) {
        if (corrupt_downstream_count <= 0) return false;
        corrupt_downstream_count--;
        return true;
    };
    link.skip_tx = [this](const Message&) {
        if (drop_downstream_count <= 0) return false;
        drop_downstream_count--;
        return true;
    };
    link.repeat_tx = [this](const Message&) {
        if (repeat_downstream_count <= 0) return false;
        repeat_downstream_count--;
        return true;
    };
    link.drop_rx = [this](const Message& m) {
        if (drop_upstream_count <= 0 || m.type() != 1) return false;
        drop_upstream_count--;
        return true;
    };
    link.corrupt_rx = [this](uint64_t header) {
        if ((header >> 60) != 1) return false;
        if (corrupt_upstream_until_down) {
            upstream_lost++;
            return true;
        }
        if (corrupt_upstream_count <= 0) return false;
        corrupt_upstream_count--;
        return true;
    };
}

bool HostEndpoint::quiet() const {
    return command_queue_.empty() && outstanding_commands_ == 0 && register_queue_.empty() &&
           outstanding_registers_ == 0 && tx_waiting() == 0 && partial_.empty() && uncommitted_.empty();
}

// Downstream senders

void HostEndpoint::pump() {
    if (!link.up()) return;
    while (!command_queue_.empty() && outstanding_commands_ < 4) {
        link.send(command_queue_.front());
        command_queue_.pop_front();
        outstanding_commands_++;
    }
    while (!register_queue_.empty() && outstanding_registers_ < 8) {
        link.send(register_queue_.front());
        register_queue_.pop_front();
        outstanding_registers_++;
    }
    for (int p = 0; p < 4; p++) {
        while (!tx_queue_[p].empty() && tx_credit_seen[p] &&
               (int32_t)(tx_buffers + (tx_credit_freed[p] - tx_credit_base[p]) - tx_sent[p]) > 0) {
            link.send(tx_queue_[p].front().second);
            tx_queue_[p].pop_front();
            tx_sent[p]++;
        }
    }
}

void HostEndpoint::send_command(const Message& m) {
    command_queue_.push_back(m);
    pump();
}

int HostEndpoint::insert(int conn, const Key& key, const Context& context) {
    memory[conn] = context;
    known_ids.insert(conn);
    int tag = next_tag();
    Message m;
    m.beats.push_back(2ull << 60 | (uint64_t)CMD_INSERT << 44 | (uint64_t)tag << 32 | (uint64_t)conn << 16);
    m.beats.push_back((uint64_t)key.src_ip << 32 | key.dst_ip);
    m.beats.push_back(((uint64_t)key.src_port << 16 | key.dst_port) << 32);
    commands[tag] = {CMD_INSERT, tag, conn, sched_.now, 0, false, -1, link.boot_count};
    send_command(m);
    return tag;
}

int HostEndpoint::remove(int conn) {
    int tag = next_tag();
    Message m;
    m.beats.push_back(2ull << 60 | (uint64_t)CMD_REMOVE << 44 | (uint64_t)tag << 32 | (uint64_t)conn << 16);
    commands[tag] = {CMD_REMOVE, tag, conn, sched_.now, 0, false, -1, link.boot_count};
    send_command(m);
    return tag;
}

int HostEndpoint::flush() {
    int tag = next_tag();
    Message m;
    m.beats.push_back(2ull << 60 | (uint64_t)CMD_FLUSH << 44 | (uint64_t)tag << 32);
    commands[tag] = {CMD_FLUSH, tag, 0, sched_.now, 0, false, -1, link.boot_count};
    send_command(m);
    return tag;
}

int HostEndpoint::update(int conn, int mask, const Context& words) {
    int tag = next_tag();
    Message m;
    m.beats.push_back(2ull << 60 | (uint64_t)CMD_UPDATE << 44 | (uint64_t)tag << 32 | (uint64_t)conn << 16);
    m.beats.push_back((uint64_t)(mask & 0xFF));
    for (int w = 0; w < 8; w++)
        if (mask >> w & 1) {
            m.beats.push_back(words[w]);
            memory[conn][w] = words[w];
        }
    commands[tag] = {CMD_UPDATE, tag, conn, sched_.now, 0, false, -1, link.boot_count};
    send_command(m);
    return tag;
}

int HostEndpoint::read_register(int address) {
    int tag = next_register_tag();
    Message m;
    m.beats.push_back(4ull << 60 | (uint64_t)tag << 40 | (uint64_t)(address & 0xFFFF) << 24);
    registers[tag] = {address, false, 0, false, sched_.now, 0, link.boot_count};
    register_order_.push_back(tag);
    register_queue_.push_back(m);
    pump();
    return tag;
}

int HostEndpoint::write_register(int address, uint64_t data) {
    int tag = next_register_tag();
    Message m;
    m.beats.push_back(4ull << 60 | (uint64_t)tag << 40 | (uint64_t)(address & 0xFFFF) << 24 | 1ull << 23);
    m.beats.push_back(data);
    registers[tag] = {address, true, data, false, sched_.now, 0, link.boot_count};
    if (address == SNAPSHOT_REGISTER && (data & 1)) {
        snapshot_open = true;
        snapshot_boot = link.boot_count;
        snapshot_start_time = sched_.now;
    }
    register_order_.push_back(tag);
    register_queue_.push_back(m);
    pump();
    return tag;
}

void HostEndpoint::transmit(int port, bool tracked, int conn, const Bytes& frame) {
    Message m;
    m.beats.push_back(5ull << 60 | (uint64_t)port << 46 | (uint64_t)(tracked ? 1 : 0) << 45 |
                      (uint64_t)(conn & 0xFFFF) << 16 | (frame.size() & 0x7FF));
    for (size_t i = 0; i < frame.size(); i += 8) {
        uint64_t b = 0;
        for (size_t k = 0; k < 8 && i + k < frame.size(); k++) b |= (uint64_t)frame[i + k] << (8 * k);
        m.beats.push_back(b);
    }
    // the host writes its own snd_nxt before the frame goes out
    if (tracked && memory.count(conn)) {
        ParsedFrame p = parse_frame(frame);
        if (p.is_tcp) {
            uint32_t end = p.seq + p.payload_length + ((p.flags & F_SYN) ? 1 : 0) + ((p.flags & F_FIN) ? 1 : 0);
            uint32_t old = (uint32_t)memory[conn][7];
            if ((int32_t)(end - old) > 0) memory[conn][7] = end;
        }
    }
    tx_queue_[port].push_back({tracked, m});
    pump();
}

void HostEndpoint::hold_queue(int queue, ps_t duration) { hold_until_[queue] = sched_.now + duration; }

// Upstream messages, in sequence order

void HostEndpoint::upstream(const Message& m) {
    uint64_t h = m.header();
    switch (m.type()) {
    case 1:
        deliver_segment(m);
        break;
    case 2: {
        int conn = (int)field(h, 47, 32), mask = (int)field(h, 31, 24);
        bool fetch_follows = field(h, 23, 23);
        int words = __builtin_popcount(mask);
        if ((int)m.beats.size() != 1 + words + (fetch_follows ? 1 : 0)) {
            TB_ERROR("host: WRITEBACK of %zu beats for mask %02x", m.beats.size(), mask);
            break;
        }
        std::vector<uint64_t> data(m.beats.begin() + 1, m.beats.begin() + 1 + words);
        apply_writeback(conn, mask, data);
        if (fetch_follows) {
            uint64_t f = m.beats.back();
            fetch((int)field(f, 63, 48), (uint32_t)f);
        }
        break;
    }
    case 3:
        fetch((int)field(h, 47, 32), (uint32_t)field(h, 31, 0));
        break;
    case 4: {
        int tag = (int)field(h, 39, 32);
        auto it = commands.find(tag);
        if (it != commands.end() && it->second.lost) {
            static const char* ops[] = {"", "insert", "remove", "flush-all", "update"};
            const CommandRecord& c = it->second;
            stale_responses++;
            TB_ERROR("host: CMD_RSP tag 0x%02X (status %d) answers the %s of connection %d sent at %.3f us by host boot %u, "
                     "before its reboot (now boot %u)", tag, (int)field(h, 43, 40), c.op >= 1 && c.op <= 4 ? ops[c.op] : "command",
                     c.conn, c.issued / 1e6, c.boot, link.boot_count);
            break;
        }
        if (it == commands.end() || it->second.done) {
            TB_ERROR("host: CMD_RSP with tag %d that is not outstanding", tag);
            break;
        }
        CommandRecord& c = it->second;
        if ((int)field(h, 47, 44) != c.op)
            TB_ERROR("host: CMD_RSP tag %d opcode %d, command was %d", tag, (int)field(h, 47, 44), c.op);
        c.done = true;
        c.status = (int)field(h, 43, 40);
        c.answered = sched_.now;
        outstanding_commands_--;
        if (on_command_done) on_command_done(c);
        pump();
        break;
    }
    case 5: {
        int tag = (int)field(h, 47, 40);
        auto it = registers.find(tag);
        if (it != registers.end() && it->second.lost) {
            const RegisterRecord& r = it->second;
            stale_responses++;
            TB_ERROR("host: REG_RSP tag 0x%02X answers the %s of %04x sent at %.3f us by host boot %u, "
                     "before its reboot (now boot %u)", tag, r.write ? "write" : "read", r.address, r.issued / 1e6,
                     r.boot, link.boot_count);
            break;
        }
        if (it == registers.end() || it->second.done) {
            TB_ERROR("host: REG_RSP with tag %d that is not outstanding", tag);
            break;
        }
        if (!register_order_.empty() && register_order_.front() != tag)
            TB_ERROR("host: REG_RSP tag %d came before tag %d, which was requested earlier", tag, register_order_.front());
        auto place = std::find(register_order_.begin(), register_order_.end(), tag);
        if (place != register_order_.end()) register_order_.erase(place);
        if ((int)field(h, 39, 24) != it->second.address)
            TB_ERROR("host: REG_RSP tag %d for address %04x, request was %04x", tag, (int)field(h, 39, 24),
                     it->second.address);
        if (m.beats.size() != 2) TB_ERROR("host: REG_RSP of %zu beats", m.beats.size());
        it->second.done = true;
        it->second.answered = sched_.now;
        if (tag == core_reset_tag) {
            // Every TX_CREDIT after this response comes from the reset core,
            // so the next one per port is a new base.
            core_reset_tag = -1;
            for (int p = 0; p < 4; p++) tx_credit_seen[p] = tx_credit_timed[p] = false;
            if (tx_ledger) tx_ledger->core_reset(false);
        }
        if (!it->second.write && m.beats.size() > 1) it->second.data = m.beats[1];
        outstanding_registers_--;
        pump();
        break;
    }
    case 6: {
        int source = (int)field(h, 30, 24), offset = (int)field(h, 47, 32);
        if (!snapshot_open) {
            stale_snapshots++;
            if (snapshot_boot)
                TB_ERROR("host: SNAPSHOT (source %d, offset %d) belongs to the snapshot started at %.3f us by host boot %u, "
                         "before its reboot (now boot %u, no snapshot started since)", source, offset,
                         snapshot_start_time / 1e6, snapshot_boot, link.boot_count);
            else
                TB_ERROR("host: SNAPSHOT (source %d, offset %d) with no snapshot started", source, offset);
            break;
        }
        snapshot_beats += m.beats.size() - 1;
        if (source == 2)
            for (size_t i = 1; i < m.beats.size() && offset + i - 1 < 8; i++) {
                credit_table[offset + i - 1] = m.beats[i];
                snapshot_freed[offset + i - 1] = freed[offset + i - 1];
            }
        if (source == 0) {
            if ((size_t)offset != (snapshot_table.size() & 0xFFFF)) snapshot_misplaced++;
            snapshot_table.insert(snapshot_table.end(), m.beats.begin() + 1, m.beats.end());
        }
        if (field(h, 31, 31) && source == 2) {
            snapshot_done = true;
            snapshot_done_time = sched_.now;
        }
        break;
    }
    case 7: {
        int q = (int)field(h, 47, 45);
        credit_polls++;
        credit_polls_queue[q]++;
        announced_[q] = freed[q];
        send_credit(q);
        break;
    }
    case 8: {
        int p = (int)field(h, 47, 46);
        uint32_t count = (uint32_t)field(h, 31, 0);
        if (tx_ledger) tx_ledger->credit(p, count, !tx_credit_seen[p]);
        if (tx_credit_seen[p] && (int32_t)(count - tx_credit_freed[p]) < 0)
            TB_ERROR("host: TX_CREDIT for port %d went back from %u to %u", p, tx_credit_freed[p], count);
        tx_credit_messages++;
        if (check_tx_credits) {
            if (tx_credit_seen[p] && count == tx_credit_freed[p]) {
                tx_credit_errors++;
                TB_ERROR("host: TX_CREDIT for port %d repeats count %u", p, count);
            }
            // Spacing is measured at the host's pins, where queueing on the link
            // can bring two messages up to 0.5 us closer than they were sent.
            // After a warm link-up the resends go first and the messages formed
            // meanwhile leave behind them together, so the first TX_CREDIT of a
            // port after it is not timed.
            ps_t at = link.first_arrival_ps;
            if (tx_credit_after_warm[p]) {
                tx_credit_after_warm[p] = false;
                tx_credit_timed[p] = false;
            } else {
                if (tx_credit_timed[p] && at - tx_credit_time[p] < ns(1500)) {
                    tx_credit_errors++;
                    TB_ERROR("host: TX_CREDITs for port %d %.3f us apart (counts %u and %u), at most one per 2 us", p,
                             (at - tx_credit_time[p]) / 1e6, tx_credit_freed[p], count);
                }
                tx_credit_time[p] = at;
                tx_credit_timed[p] = true;
            }
        }
        if (!tx_credit_seen[p]) {
            // the first count after a cold link-up is the new base
            tx_credit_base[p] = count;
            tx_sent[p] = 0;
        }
        tx_credit_freed[p] = count;
        tx_credit_seen[p] = true;
        pump();
        break;
    }
    default:
        TB_ERROR("host: unexpected upstream %s", describe(m).c_str());
    }
}

void HostEndpoint::deliver_segment(const Message& m) {
    uint64_t h = m.header();
    int queue = (int)field(h, 47, 45);
    bool first = field(h, 44, 44), last = field(h, 43, 43);
    int bytes = (int)field(h, 42, 32);
    int ticket = (int)field(h, 15, 6);
    size_t body = first ? 2 : 0;
    if (m.beats.size() != 1 + body + (size_t)((bytes + 7) / 8)) {
        TB_ERROR("host: DELIVER segment of %d bytes in %zu beats (first %d)", bytes, m.beats.size(), first);
        return;
    }
    if (first) {
        if (partial_.count(ticket)) TB_ERROR("host: DELIVER ticket %d started twice", ticket);
        Delivery d;
        d.queue = queue;
        d.conn_id = (int)field(h, 31, 16);
        d.ticket = ticket;
        d.kind = (int)field(h, 5, 3);
        d.port = (int)field(h, 2, 1);
        d.whole = field(h, 0, 0);
        d.seq = (uint32_t)(m.beats[1] >> 32);
        d.ack = (uint32_t)m.beats[1];
        d.window = (uint16_t)field(m.beats[2], 63, 48);
        d.flags = (uint8_t)field(m.beats[2], 47, 40);
        d.total = (int)field(m.beats[2], 39, 29);
        d.stamp = (uint16_t)field(m.beats[2], 15, 0);
        d.first_time = sched_.now;
        partial_[ticket] = d;
        in_use[queue]++;
        if (in_use[queue] > announced_buffers[queue])
            TB_ERROR("host: queue %d got a delivery with all %d buffers in use", queue, announced_buffers[queue]);
    } else if (!partial_.count(ticket)) {
        TB_ERROR("host: DELIVER continuation for ticket %d without a first segment", ticket);
        return;
    }
    Delivery& d = partial_[ticket];
    if (d.queue != queue) TB_ERROR("host: ticket %d changed queue", ticket);
    for (int i = 0; i < bytes; i++) d.payload.push_back((uint8_t)(m.beats[body + 1 + i / 8] >> (8 * (i % 8))));
    d.segments++;
    d.last_time = std::max<ps_t>(d.last_time, link.first_arrival_ps);
    d.good_time = std::max<ps_t>(d.good_time, link.good_arrival_ps);
    d.in_order_time = sched_.now;
    if (!last) return;
    d.link_seq = m.seq();
    if ((int)d.payload.size() != d.total)
        TB_ERROR("host: ticket %d delivered %zu bytes, descriptor says %d", ticket, d.payload.size(), d.total);
    uncommitted_.push_back(d);
    partial_.erase(ticket);
    deliveries++;
    uint64_t generation = generation_;
    sched_.after(process_delay, [this, queue, generation] {
        if (generation == generation_) free_buffer(queue);
    });
}

void HostEndpoint::commit_through(int seq) {
    while (!uncommitted_.empty() && seq_diff(seq, uncommitted_.front().link_seq) < 2048) {
        Delivery d = uncommitted_.front();
        uncommitted_.pop_front();
        if (on_delivery) on_delivery(d);
    }
}

void HostEndpoint::free_buffer(int queue) {
    if (sched_.now < hold_until_[queue]) {
        uint64_t generation = generation_;
        sched_.at(hold_until_[queue], [this, queue, generation] {
            if (generation == generation_) free_buffer(queue);
        });
        return;
    }
    in_use[queue]--;
    freed[queue]++;
}

void HostEndpoint::send_credit(int q) {
    if (lose_credit_messages > 0) {
        lose_credit_messages--;
        credit_messages_lost++;
        return;
    }
    Message m;
    m.beats.push_back(3ull << 60 | (uint64_t)q << 45 | freed[q]);
    link.send(m);
    credit_messages++;
}

void HostEndpoint::credit_tick() {
    if (link.up()) {
        for (int q = 0; q < 8; q++) {
            if (freed[q] == announced_[q]) continue;
            announced_[q] = freed[q];
            send_credit(q);
        }
    }
    sched_.after(credit_interval, [this] { credit_tick(); });
}

void HostEndpoint::fetch(int conn, uint32_t fetch_id) {
    fetches++;
    if (any_fetch && (int32_t)(fetch_id - last_fetch_id) <= 0) {
        late_fetch_errors++;
        TB_ERROR("host: fetch ID %u for connection %d does not follow %u", fetch_id, conn, last_fetch_id);
    }
    any_fetch = true;
    last_fetch_id = fetch_id;
    if (!known_ids.count(conn)) TB_ERROR("host: fetch for connection %d, never inserted", conn);
    if (on_fetch) on_fetch(conn, fetch_id);
    if (ignore_fetch.count(conn)) return;
    Context c = memory.count(conn) ? memory[conn] : Context{};
    ps_t delay = fetch_latency + (extra_fill_delay.count(conn) ? extra_fill_delay[conn] : 0);
    auto once = next_fill_latency.find(conn);
    if (once != next_fill_latency.end()) {
        delay = once->second;
        next_fill_latency.erase(once);
    }
    uint64_t generation = generation_;
    fills_pending++;
    sched_.after(delay, [this, conn, fetch_id, c, generation] {
        if (generation != generation_) return;
        fills_pending--;
        Message m;
        m.beats.push_back(1ull << 60 | (uint64_t)conn << 32 | fetch_id);
        for (uint64_t w : c) m.beats.push_back(w);
        link.send(m);
        fills_sent++;
    });
}

void HostEndpoint::apply_writeback(int conn, int mask, const std::vector<uint64_t>& words) {
    writebacks++;
    if (!known_ids.count(conn)) TB_ERROR("host: write-back for connection %d, never inserted", conn);
    if (mask & 0x1F) TB_ERROR("host: write-back of connection %d has host-owned words (mask %02x)", conn, mask);
    Context& c = memory[conn];
    int i = 0;
    for (int w = 0; w < 8; w++) {
        if (!(mask >> w & 1)) continue;
        uint64_t v = words[i++];
        if (w == 7) {
            // keep the later snd_nxt in sequence-number order
            if ((int32_t)((uint32_t)v - (uint32_t)c[7]) > 0) c[7] = v;
        } else {
            c[w] = v;
        }
    }
    if (on_writeback) on_writeback(conn, mask);
}

void HostEndpoint::reboot(ps_t quiet) {
    link.frozen = true;
    TB_INFO("host: crash, reboot in %.2f us", quiet / 1e6);
    sched_.after(quiet, [this] {
        generation_++;
        fills_pending = 0;
        corrupt_upstream_until_down = false;
        for (auto& d : uncommitted_) {
            discarded++;
            if (on_discarded) on_discarded(d);
        }
        uncommitted_.clear();
        partial_.clear();
        for (int q = 0; q < 8; q++) { freed[q] = 0; in_use[q] = 0; announced_[q] = 0; hold_until_[q] = 0; }
        for (auto& c : commands)
            if (!c.second.done) { c.second.done = c.second.lost = true; c.second.status = -2; }
        for (auto& r : registers)
            if (!r.second.done) r.second.done = r.second.lost = true;
        register_order_.clear();
        snapshot_open = false;
        command_queue_.clear();
        register_queue_.clear();
        outstanding_commands_ = outstanding_registers_ = 0;
        for (int p = 0; p < 4; p++) {
            tx_queue_[p].clear();
            tx_sent[p] = 0;
            tx_credit_freed[p] = 0;
            tx_credit_seen[p] = tx_credit_timed[p] = false;
        }
        if (tx_ledger) tx_ledger->replay_lost();
        link.reboot();
        if (on_reboot) on_reboot();
    });
}

void HostEndpoint::retrain() { link.restart(); }

// Tags are 8 bits, so a scenario may have at most 256 commands queued or waiting.
// A tag that an earlier boot left unanswered is skipped for good, so that a late
// answer to it can never be taken for one of this boot.
int HostEndpoint::next_tag() {
    int tag = next_tag_++ & 0xFF;
    for (int tries = 0; tries < 256 && commands.count(tag) && commands[tag].lost; tries++) tag = next_tag_++ & 0xFF;
    if (commands.count(tag) && (!commands[tag].done || commands[tag].lost))
        TB_ERROR("host: command tag %d is still waiting or lost in a reboot; queue at most 256 commands at a time", tag);
    return tag;
}

int HostEndpoint::next_register_tag() {
    int tag = next_register_tag_++ & 0xFF;
    for (int tries = 0; tries < 256 && registers.count(tag) && registers[tag].lost; tries++) tag = next_register_tag_++ & 0xFF;
    if (registers.count(tag) && (!registers[tag].done || registers[tag].lost))
        TB_ERROR("host: register tag %d is still waiting or lost in a reboot; at most 256 at a time", tag);
    return tag;
}
