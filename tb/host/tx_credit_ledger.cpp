#include "tx_credit_ledger.h"
#include "../models/sim.h"

static int frame_port(const Message& m) { return (int)(m.header() >> 46 & 3); }

void TxCreditLedger::sent(const Message& frame, int seq, bool before_first_credit) {
    if (in_flight_.count(seq)) return;
    int port = frame_port(frame);

    // After a lock loss the adapter's link is reset, so it takes nothing
    // until the next cold link-up.
    in_flight_[seq] = {port, link_reset_ ? 0 : epoch_};
    if (before_first_credit && !link_reset_) early[port] = true;
}

void TxCreditLedger::acknowledged(const Message& frame, int seq) {
    auto it = in_flight_.find(seq);
    InFlight f = it != in_flight_.end() ? it->second : InFlight{frame_port(frame), epoch_};
    if (it != in_flight_.end()) in_flight_.erase(it);
    if (f.epoch == epoch_) taken[f.port]++;
}

// The host's replay buffer is gone (reboot or cold link-up), so a frame sent
// but never acknowledged may or may not have been taken.
void TxCreditLedger::replay_lost() {
    for (auto& kv : in_flight_)
        if (kv.second.epoch == epoch_) unknown[kv.second.port]++;
    in_flight_.clear();
}

void TxCreditLedger::link_up(bool cold) {
    if (!cold) return;
    replay_lost();
    link_reset_ = false;
    for (int p = 0; p < 4; p++) based[p] = false;
}

// The counts restart at zero. A port that still held host frames may count
// them after the reset or not, so its count stays unknown until the next one.
void TxCreditLedger::core_reset(bool lock_loss) {
    bool holds[4] = {false, false, false, false};
    for (auto& kv : in_flight_)
        if (kv.second.epoch == epoch_) holds[kv.second.port] = true;
    for (int p = 0; p < 4; p++) {
        if (port_holds_frames && port_holds_frames(p)) holds[p] = true;
        taken[p] = 0;
        unknown[p] = 0;
        reset_unknown[p] = holds[p];
        early[p] = false;
        based[p] = false;
    }
    if (lock_loss) {
        epoch_++;
        link_reset_ = true;
    }
}

void TxCreditLedger::credit(int port, uint32_t count, bool first) {
    if (!first) {
        if (based[port] && (int32_t)(count - base[port]) < 0) {
            below_base[port]++;
            TB_ERROR("host: TX_CREDIT for port %d carries %u, older than the base %u taken from its first one", port, count,
                     base[port]);
        }
        return;
    }
    first_credits[port]++;
    if (unknown[port] || reset_unknown[port] || early[port]) {
        undecided[port]++;
        if (unknown[port])
            TB_ERROR("host: port %d's first TX_CREDIT carries %u and cannot be checked, because the host lost %u of the "
                     "port's TX_FRAMEs unacknowledged (%u taken, so the count may be %u to %u)",
                     port, count, unknown[port], taken[port], taken[port], taken[port] + unknown[port]);
        else if (reset_unknown[port])
            TB_ERROR("host: port %d's first TX_CREDIT carries %u and cannot be checked, because the port held host "
                     "frames at the last core reset",
                     port, count);
        else
            TB_ERROR("host: port %d's first TX_CREDIT carries %u and cannot be checked, because a TX_FRAME went to the "
                     "port before it",
                     port, count);
    } else if (count != taken[port]) {
        first_wrong[port]++;
        TB_ERROR("host: port %d's first TX_CREDIT carries %u, but the adapter has taken %u TX_FRAMEs for the port since "
                 "the last core reset",
                 port, count, taken[port]);
    }
    early[port] = false;
    base[port] = count;
    based[port] = true;
}

std::string TxCreditLedger::summary() const {
    std::string text = "TX_FRAMEs taken since the core reset (first TX_CREDITs, wrong, undecided, below base):";
    for (int p = 0; p < 4; p++)
        text += " port " + std::to_string(p) + " " + std::to_string(taken[p]) + " (" + std::to_string(first_credits[p]) +
                ", " + std::to_string(first_wrong[p]) + ", " + std::to_string(undecided[p]) + ", " +
                std::to_string(below_base[p]) + ")";
    return text;
}
