#include "link_end.h"
#include "../models/sim.h"

static const int SEQ_WINDOW = 2048;

static Message control_message(int type, uint64_t low48) {
    Message m;
    m.beats.push_back((uint64_t)type << 60 | (low48 & 0xFFFFFFFFFFFFull));
    return m;
}

void LinkEnd::restart() {
    if (state_ != TRAIN) go_down();
    state_ = TRAIN;
    locked_trains_sent_ = 0;
    peer_locked_ = false;
}

void LinkEnd::reboot() {
    boot_count++;
    frozen = false;
    fresh_.clear();
    replay_.clear();
    resend_.clear();
    control_.clear();
    out_.clear();
    reorder_.clear();
    nak_time_.clear();
    nak_queue_.clear();
    first_arrival_.clear();
    good_arrival_.clear();
    gbn_index_ = 0;
    tx_next_ = 0;
    rx_expected_ = 0;
    expectation_known_ = false;
    ack_owed_ = false;
    assembler_.reset();
    state_ = TRAIN;
    locked_trains_sent_ = 0;
    peer_locked_ = false;
}

void LinkEnd::go_down() {
    out_.clear();
    control_.clear();
    assembler_.reset();
    if (state_ != TRAIN && on_down) on_down();
    state_ = TRAIN;
    locked_trains_sent_ = 0;
    peer_locked_ = false;
}

void LinkEnd::receiver_unlocked() {
    rx_locked = false;
    if (state_ != TRAIN) go_down();
}

void LinkEnd::send(const Message& m) { fresh_.push_back(m); }

int LinkEnd::replay_beats() const {
    int n = 0;
    for (auto& s : replay_) n += (int)s.message.wire_beats();
    return n;
}

void LinkEnd::emit(const Message& m, bool first, bool corrupt) {
    std::vector<uint64_t> beats = m.beats;
    beats.push_back(message_crc(m.beats));
    if (trace)
        fprintf(stderr, "%.4f us: link %s sends %s%s%s\n", now_ps / 1e6, role_ == HOST ? "host" : "adapter",
                describe(m).c_str(), first ? "" : " (again)", corrupt ? " (damaged)" : "");
    if (corrupt || (corrupt_every_send && m.type() < 14)) beats[beats.size() > 2 ? 1 : 0] ^= 1ull << 17;
    for (size_t i = 0; i < beats.size(); i++)
        out_.push_back({beats[i], i == 0 ? BEAT_FIRST : i + 1 == beats.size() ? BEAT_LAST : BEAT_MIDDLE});
    if (m.type() < 14) {
        if (first) sent_messages++;
        else resent_messages++;
        if (on_sent) on_sent(m, m.seq(), first);
    }
}

void LinkEnd::send_ack(bool nak, int seq) {
    beats_since_ack_ = 0;
    control_.push_back(control_message(15, (uint64_t)(nak ? 1 : 0) << 46 | (seq & 0xFFF)));
    if (nak) { naks_sent++; naks_since_up++; }
    else acks_sent++;
    if (!nak && on_ack_sent) on_ack_sent(seq);
}

void LinkEnd::tick() {
    if (frozen) return;

    // at most one ACK or NAK per 64 beats received, NAKs first
    if (beats_since_ack_ >= ack_every_beats && !nak_queue_.empty()) {
        send_ack(true, nak_queue_.front());
        nak_queue_.pop_front();
    }
    if (beats_since_ack_ >= ack_every_beats && role_ == HOST && !reorder_.empty()) {
        auto it = nak_time_.find(rx_expected_);
        if (it == nak_time_.end() || block_count_ - it->second >= (uint64_t)nak_retry_blocks) {
            send_ack(true, rx_expected_);
            nak_time_[rx_expected_] = block_count_;
        }
    }
    if (ack_owed_ && beats_since_ack_ >= ack_every_beats) {
        send_ack(false, (rx_expected_ - 1) & 0xFFF);
        ack_owed_ = false;
    }

    // transmit side: resend after a silence
    if (!replay_.empty() && block_count_ - last_progress_ >= (uint64_t)resend_timeout_blocks) {
        last_progress_ = block_count_;
        if (role_ == HOST) gbn_index_ = 0;
        else resend_.push_back(replay_.front().seq);
    }
}

void LinkEnd::send_init() {
    state_ = INIT;
    if (role_ == HOST && expect_up >= 0) {
        rx_expected_ = expect_up & 0xFFF;
        expectation_known_ = true;
    }
    Message init = control_message(14, (uint64_t)boot_count << 16);
    std::vector<uint64_t> body = init_body ? init_body() : std::vector<uint64_t>();
    if (role_ == HOST) {
        body.resize(8);
        int next_dn = replay_.empty() ? tx_next_ : replay_.front().seq;
        body.push_back((uint64_t)(next_dn & 0xFFF) | (uint64_t)(rx_expected_ & 0xFFF) << 12);
    } else {
        body.assign(1, (uint64_t)(tx_next_ & 0xFFF) | (uint64_t)(rx_expected_ & 0xFFF) << 12);
    }
    init.beats.insert(init.beats.end(), body.begin(), body.end());
    out_.clear();
    emit(init, true, false);
}

Block LinkEnd::next_block() {
    block_count_++;
    blocks_sent++;
    if (state_ == TRAIN) {
        bool waits = role_ == HOST && ((!expectation_known_ && expect_up < 0) || expect_up_relative);
        if (rx_locked && peer_locked_ && ++locked_trains_sent_ > locked_train_blocks && !waits) send_init();
        else return train_block(rx_locked);
    }
    if (align_period > 0 && block_count_ % align_period == 0) return align_block();
    tick();

    Beat beats[3];
    for (int k = 0; k < 3; k++) {
        if (out_.empty() && state_ != TRAIN && !frozen) {
            if (!control_.empty()) {
                uint64_t h = control_.front().header();
                if (role_ == HOST && control_.front().type() == 15 && !((h >> 46) & 3))
                    unacked_floor_ = (int)((h + 1) & 0xFFF);
                emit(control_.front(), true, false);
                control_.pop_front();
            } else if (state_ == UP) {
                // resends first, then go-back-N rewinds, then fresh messages
                if (!resend_.empty()) {
                    int s = resend_.front();
                    resend_.pop_front();
                    for (auto& r : replay_) if (r.seq == s) { emit(r.message, false, false); break; }
                } else if (role_ == HOST && gbn_index_ < replay_.size()) {
                    Sent& r = replay_[gbn_index_++];
                    emit(r.message, false, false);
                } else if (!fresh_.empty() &&
                           replay_beats() + (int)fresh_.front().wire_beats() <= replay_capacity_beats) {
                    Message m = fresh_.front();
                    fresh_.pop_front();
                    m.beats[0] = (m.beats[0] & ~(0xFFFull << 48)) | (uint64_t)(tx_next_ & 0xFFF) << 48;
                    if (replay_.empty()) last_progress_ = block_count_;
                    replay_.push_back({tx_next_, m});
                    if (role_ == HOST) gbn_index_ = replay_.size();
                    tx_next_ = (tx_next_ + 1) & 0xFFF;
                    bool skip = skip_tx && skip_tx(m);
                    bool corrupt = !skip && corrupt_tx && corrupt_tx(m);
                    if (!skip) emit(m, true, corrupt);
                    else sent_messages++;
                    if (!skip && repeat_tx && repeat_tx(m)) emit(m, false, false);
                }
            }
        }
        if (out_.empty()) beats[k] = {0, BEAT_IDLE};
        else { beats[k] = out_.front(); out_.pop_front(); }
    }
    return data_block(beats);
}

void LinkEnd::receive_block(const Block& b) {
    if (frozen) return;
    blocks_received++;
    BlockView v = decode_block(b);
    if (v.kind == BlockView::TRAIN) {
        if (state_ == UP) go_down();
        else if (state_ == INIT && !v.peer_locked) go_down();
        peer_locked_ = v.peer_locked;
        return;
    }
    beats_since_ack_ += 3;
    if (v.kind == BlockView::DATA)
        for (int k = 0; k < 3; k++) if (v.beats[k].type != BEAT_IDLE) message_beats_received++;
    if (v.kind == BlockView::DATA && corrupt_rx && state_ == UP) {
        for (int k = 0; k < 3; k++)
            if (v.beats[k].type == BEAT_FIRST && corrupt_rx(v.beats[k].data)) v.beats[k].data ^= 1;
    }
    if (v.kind == BlockView::ALIGN) {
        align_received++;
        if (check_align_period && seen_align_ && blocks_received - last_align_ != (uint64_t)align_period) {
            align_errors++;
            TB_ERROR("link: ALIGN block after %llu blocks, expected every %d",
                     (unsigned long long)(blocks_received - last_align_), align_period);
        }
        seen_align_ = true;
        last_align_ = blocks_received;
    }
    for (auto& r : assembler_.push(v)) handle(r);
}

void LinkEnd::handle(const MessageAssembler::Result& r) {
    if (trace)
        fprintf(stderr, "%.4f us: link %s receives %s%s%s\n", now_ps / 1e6, role_ == HOST ? "host" : "adapter",
                describe(r.message).c_str(), r.ok ? "" : ", damaged: ", r.problem.c_str());
    if (!r.ok) {
        damaged_messages++;
        if (state_ != UP) return;
        int t = r.message.type(), s = r.message.seq();
        // the first message after a link-up arrived damaged, so its number cannot be trusted
        if (t >= 1 && t <= 8) check_first_ = false;
        if (role_ == HOST) {
            // NAK the damaged message if its header still looks right
            if (t >= 1 && t <= 8 && s >= 0 && seq_diff(s, rx_expected_) < SEQ_WINDOW && !first_arrival_.count(s))
                first_arrival_[s] = pin_time(r.last_beat);
            if (t >= 1 && t <= 8 && s >= 0) {
                int d = seq_diff(s, rx_expected_);
                if (d < SEQ_WINDOW && !reorder_.count(s) && !nak_time_.count(s)) {
                    nak_queue_.push_back(s);
                    nak_time_[s] = block_count_;
                }
            }
        } else {
            auto it = nak_time_.find(rx_expected_);
            if (it == nak_time_.end() || block_count_ - it->second >= (uint64_t)nak_retry_blocks) {
                nak_queue_.push_back(rx_expected_);
                nak_time_[rx_expected_] = block_count_;
            }
        }
        return;
    }
    const Message& m = r.message;
    if (m.type() >= 14) handle_control(m);
    else if (state_ == UP) handle_sequenced(m, pin_time(r.last_beat));
}

// A block ends at the sample of its 20th unit interval. A beat's last bit goes
// out in unit interval 8, 16 or 20 of the block (40-bit words of 4 intervals),
// so the beat was whole at the pins that many intervals before the block ended.
uint64_t LinkEnd::pin_time(int last_beat) const {
    static const int last_interval[3] = {8, 16, 20};
    return now_ps - (uint64_t)(20 - last_interval[last_beat]) * 1667;
}

void LinkEnd::hand_over(const Message& m) {
    int s = m.seq();
    auto first = first_arrival_.find(s), good = good_arrival_.find(s);
    good_arrival_ps = good != good_arrival_.end() ? good->second : now_ps;
    first_arrival_ps = first != first_arrival_.end() ? first->second : good_arrival_ps;
    if (first != first_arrival_.end()) first_arrival_.erase(first);
    if (good != good_arrival_.end()) good_arrival_.erase(good);
    if (deliver) deliver(m);
}

void LinkEnd::release_through(int seq) {
    bool progress = false;
    while (!replay_.empty() && seq_diff(seq, replay_.front().seq) < SEQ_WINDOW) {
        if (on_released) on_released(replay_.front().message, replay_.front().seq);
        replay_.pop_front();
        if (gbn_index_ > 0) gbn_index_--;
        progress = true;
    }
    if (progress) last_progress_ = block_count_;
}

void LinkEnd::handle_control(const Message& m) {
    if (m.type() == 14) {
        peer_init(m);
        return;
    }
    if (state_ != UP) return;
    bool nak = (m.header() >> 46) & 3;
    int seq = (int)(m.header() & 0xFFF);
    if (!nak) {
        acks_received++;
        release_through(seq);
        return;
    }
    naks_received++;
    // a NAK also acknowledges everything before it under go-back-N
    if (role_ == HOST) {
        release_through((seq - 1) & 0xFFF);
        for (size_t i = 0; i < replay_.size(); i++)
            if (replay_[i].seq == seq) { gbn_index_ = i; break; }
    } else {
        for (auto& r : replay_) if (r.seq == seq) { resend_.push_back(seq); break; }
    }
}

void LinkEnd::peer_init(const Message& m) {
    if (state_ == UP) {
        TB_ERROR("link: LINK_INIT received while up");
        return;
    }
    if (m.beats.size() < (role_ == HOST ? 2u : 10u)) {
        TB_ERROR("link: LINK_INIT of %zu beats", m.beats.size());
        return;
    }
    if (state_ == TRAIN) {
        if (!rx_locked) return;
        // A host answering a cold LINK_INIT has no upstream state to keep, so
        // unless told otherwise it announces the adapter's own next number.
        bool cold_init = (uint32_t)(m.header() >> 16) != boot_count;
        if (role_ == HOST && expect_up_relative) {
            expect_up = ((int)(m.beats[1] & 0xFFF) + expect_up_offset) & 0xFFF;
            expect_up_relative = false;
        }
        if (role_ == HOST && expect_up < 0 && (cold_init || !expectation_known_)) {
            rx_expected_ = (int)(m.beats[1] & 0xFFF);
            expectation_known_ = true;
        }
        send_init();
    }
    uint32_t peer_boot = (uint32_t)(m.header() >> 16);
    bool cold;
    if (role_ == HOST) {
        cold = peer_boot != boot_count;
        int expected_dn = (int)((m.beats[1] >> 12) & 0xFFF);

        // Equal boot counts, but an announced number outside the adapter's
        // unacknowledged range makes the adapter restart cold. The host only
        // knows that range as far as its own ACKs go, so a number below the
        // floor counts as outside. If an ACK was lost the adapter restarts warm,
        // and its resends then reach the host a second time and fail the run.
        int adapter_next = (int)(m.beats[1] & 0xFFF);
        up_out_of_range = !cold && seq_diff(rx_expected_, unacked_floor_) > seq_diff(adapter_next, unacked_floor_);
        if (cold || up_out_of_range) {
            // the adapter must start from the number the host announced
            reorder_.clear();
            nak_time_.clear();
            nak_queue_.clear();
            first_arrival_.clear();
            good_arrival_.clear();
            ack_owed_ = false;
            unacked_floor_ = rx_expected_;
        }
        if (cold) {
            discarded_on_cold += replay_.size();
            replay_.clear();
            gbn_index_ = 0;
        } else {
            release_through((expected_dn - 1) & 0xFFF);
            gbn_index_ = 0;
        }
    } else {
        cold = peer_boot != boot_count;
        boot_count = peer_boot;
        int next_dn = (int)(m.beats[9] & 0xFFF), expected_up = (int)((m.beats[9] >> 12) & 0xFFF);
        int oldest = replay_.empty() ? tx_next_ : replay_.front().seq;
        if (seq_diff(expected_up, oldest) > seq_diff(tx_next_, oldest)) cold = true;
        if (cold) {
            rx_expected_ = next_dn;
            tx_next_ = expected_up;
            discarded_on_cold += replay_.size();
            replay_.clear();
            resend_.clear();
        } else {
            release_through((expected_up - 1) & 0xFFF);
            resend_.clear();
            for (auto& r : replay_) resend_.push_back(r.seq);
        }
    }
    state_ = UP;
    link_ups++;
    if (cold) cold_ups++;
    if (role_ == HOST && up_out_of_range) out_of_range_ups++;
    if (role_ == HOST) {
        expectation_known_ = true;
        expect_up = -1;
        check_first_ = true;
        last_up_cold_ = cold || up_out_of_range;
        naks_since_up = 0;
    }
    last_progress_ = block_count_;
    seen_align_ = false;
    if (on_up) on_up(cold || (role_ == HOST && up_out_of_range), m);
}

void LinkEnd::handle_sequenced(const Message& m, uint64_t pin) {
    int s = m.seq();
    int d = seq_diff(s, rx_expected_);
    if (role_ == HOST && check_first_) {
        check_first_ = false;
        if (d != 0) {
            first_after_up_errors++;
            TB_ERROR("link: the first sequenced message after the %s link-up carries %d, the host expects %d",
                     up_out_of_range ? "out-of-range (cold)" : last_up_cold_ ? "cold" : "warm", s, rx_expected_);
        }
    }
    if (d >= SEQ_WINDOW) {
        duplicates++;
        ack_owed_ = true;
        return;
    }
    if (role_ == HOST && !first_arrival_.count(s)) first_arrival_[s] = pin;
    if (drop_rx && drop_rx(m)) return;
    if (role_ == HOST && !good_arrival_.count(s)) good_arrival_[s] = pin;
    received_messages++;
    if (role_ == ADAPTER) {
        if (d != 0) {
            auto it = nak_time_.find(rx_expected_);
            if (it == nak_time_.end() || block_count_ - it->second >= (uint64_t)nak_retry_blocks) {
                nak_queue_.push_back(rx_expected_);
                nak_time_[rx_expected_] = block_count_;
            }
            return;
        }
        rx_expected_ = (rx_expected_ + 1) & 0xFFF;
        ack_owed_ = true;
        if (deliver) deliver(m);
        return;
    }

    // selective repeat: keep out-of-order messages, NAK the holes once
    if (d != 0) {
        if (reorder_.count(s)) { duplicates++; return; }
        reorder_[s] = m;
        for (int h = rx_expected_; h != s; h = (h + 1) & 0xFFF) {
            if (!reorder_.count(h) && !nak_time_.count(h)) {
                nak_queue_.push_back(h);
                nak_time_[h] = block_count_;
            }
        }
        return;
    }
    nak_time_.erase(s);
    rx_expected_ = (rx_expected_ + 1) & 0xFFF;
    hand_over(m);
    while (reorder_.count(rx_expected_)) {
        Message next = reorder_[rx_expected_];
        reorder_.erase(rx_expected_);
        nak_time_.erase(rx_expected_);
        rx_expected_ = (rx_expected_ + 1) & 0xFFF;
        hand_over(next);
    }
    ack_owed_ = true;
}
