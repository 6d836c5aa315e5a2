#include "rgmii_phy.h"
#include "../model/frame.h"

double RgmiiPhy::current_ppm() const {
    double t_us = sched_.now / 1e6;
    return ppm + drift_ppm * std::sin(2 * M_PI * t_us / drift_period_us);
}

void RgmiiPhy::send(const Bytes& frame, int64_t serial, int gap_bytes, int error_byte, bool no_sfd) {
    for (int i = 0; i < 7; i++) symbols_.push_back({0x55, true, false, -1});
    symbols_.push_back({(uint8_t)(no_sfd ? 0x55 : 0xD5), true, false, -1});
    for (size_t i = 0; i < frame.size(); i++)
        symbols_.push_back({frame[i], true, (int)i == error_byte, i + 1 == frame.size() ? serial : -1});
    for (int i = 0; i < gap_bytes; i++) symbols_.push_back({0, false, false, -1});
}

void RgmiiPhy::start() {
    running_ = true;
    epoch_++;
    double start_fs = sched_.now * 1000.0 + phase_ns * 1e6;
    uint64_t e = epoch_;
    sched_.at((ps_t)(start_fs / 1000), [this, e, start_fs] { cycle(e, start_fs); });
}

// One receive clock cycle: low nibble, rising RXC, high nibble, falling RXC.
// The data changes a quarter period ahead of each RXC edge.
void RgmiiPhy::cycle(uint64_t epoch, double start_fs) {
    if (epoch != epoch_ || !running_) return;
    double period_fs = 8e6 * (1.0 + current_ppm() * 1e-6);
    double q = period_fs / 4;
    PhySymbol s = {0, false, false, -1};
    bool starting = !symbols_.empty() && symbols_.front().dv && !in_frame_ && preamble_left_ == 8;
    ps_t edge = (ps_t)((start_fs + q) / 1000) + clock_route_delay;
    bool held = starting && hold_start_until && edge < hold_start_until;
    if (starting && !held && hold_start_until) {
        hold_start_until = 0;
        for (auto& symbol : symbols_)
            if (symbol.frame_end >= 0) { released_serial = symbol.frame_end; break; }
    }
    if (!symbols_.empty() && !held) { s = symbols_.front(); symbols_.pop_front(); }
    in_frame_ = s.dv && s.frame_end < 0;
    if (!s.dv) preamble_left_ = 8;
    else if (preamble_left_ > 0) preamble_left_--;
    if (s.frame_end >= 0) pending_end_ = s.frame_end;
    int p = port_;
    sched_.at((ps_t)(start_fs / 1000), [this, p, s, epoch] {
        if (epoch != epoch_) return;
        pins_.rgmii_rxd = (pins_.rgmii_rxd & ~(0xF << (4 * p))) | ((s.byte & 0xF) << (4 * p));
        pins_.rgmii_rx_ctl = (pins_.rgmii_rx_ctl & ~(1 << p)) | ((s.dv ? 1 : 0) << p);
    });
    sched_.at((ps_t)((start_fs + q) / 1000) + clock_route_delay, [this, p, epoch] {
        if (epoch == epoch_ && running_) pins_.rgmii_rxc |= 1 << p;
    });
    sched_.at((ps_t)((start_fs + 2 * q) / 1000), [this, p, s, epoch] {
        if (epoch != epoch_) return;
        pins_.rgmii_rxd = (pins_.rgmii_rxd & ~(0xF << (4 * p))) | ((s.byte >> 4) << (4 * p));
        pins_.rgmii_rx_ctl = (pins_.rgmii_rx_ctl & ~(1 << p)) | (((s.dv ^ s.er) ? 1 : 0) << p);
    });
    sched_.at((ps_t)((start_fs + 3 * q) / 1000) + clock_route_delay, [this, p, epoch] {
        if (epoch == epoch_ && running_) pins_.rgmii_rxc &= ~(1 << p);
    });
    sched_.at((ps_t)((start_fs + 3 * q) / 1000), [this, s, epoch] {
        if (epoch != epoch_ || !running_) return;
        if (s.frame_end >= 0) {
            pending_end_ = -1;
            if (on_frame_end) on_frame_end(s.frame_end, sched_.now, false);
        }
    });
    double next = start_fs + period_fs;
    sched_.at((ps_t)(next / 1000), [this, epoch, next] { cycle(epoch, next); });
}

// A stopped clock cuts the frame on the wire; the rest of it is never sent
void RgmiiPhy::drop_partial_frame() {
    if (pending_end_ >= 0) {
        int64_t serial = pending_end_;
        pending_end_ = -1;
        in_frame_ = false;
        restart_gap();
        if (on_frame_end) on_frame_end(serial, sched_.now, true);
        return;
    }
    if (!in_frame_) return;
    while (!symbols_.empty()) {
        PhySymbol s = symbols_.front();
        symbols_.pop_front();
        if (s.frame_end >= 0) {
            if (on_frame_end) on_frame_end(s.frame_end, sched_.now, true);
            break;
        }
    }
    in_frame_ = false;
    restart_gap();
}

// The next frame after a cut still needs its inter-frame gap on the wire
void RgmiiPhy::restart_gap() {
    int idle = 0;
    while (idle < (int)symbols_.size() && !symbols_[idle].dv) idle++;
    for (; idle < 12; idle++) symbols_.push_front({0, false, false, -1});
}

void RgmiiPhy::stop_clock(ps_t duration, bool flush_queue) {
    // A stop inside a preamble waits for the SFD, so every cut frame has
    // reached the MAC as a frame.
    if (running_ && in_frame_ && preamble_left_ > 0) {
        ps_t wait = (ps_t)preamble_left_ * 8000 + 4000;
        sched_.after(wait, [this, duration, flush_queue] { stop_clock(duration, flush_queue); });
        return;
    }
    running_ = false;
    epoch_++;
    drop_partial_frame();
    // a PHY that loses its link drops what it still had to send
    if (flush_queue) {
        for (auto& sym : symbols_)
            if (sym.frame_end >= 0 && on_frame_withdrawn) on_frame_withdrawn(sym.frame_end);
        symbols_.clear();
    }
    pins_.rgmii_rxc &= ~(1 << port_);
    pins_.rgmii_rx_ctl &= ~(1 << port_);
    stopped_until_ = sched_.now + duration;
    sched_.at(stopped_until_, [this] {
        if ((!held_ || !follow_phy_reset) && !running_ && sched_.now >= stopped_until_) start();
    });
}

void RgmiiPhy::phy_reset_changed(bool reset_n) {
    if (!follow_phy_reset) return;
    if (reset_n && !held_) return;
    if (!reset_n) {
        held_ = true;
        running_ = false;
        epoch_++;
        drop_partial_frame();
        pins_.rgmii_rxc &= ~(1 << port_);
        pins_.rgmii_rx_ctl &= ~(1 << port_);
    } else if (held_) {
        held_ = false;
        sched_.after(reset_recovery, [this] {
            if (!held_ && !running_ && sched_.now >= stopped_until_) start();
        });
    }
}

void RgmiiPhy::txc_edge(bool rising, ps_t) {
    sched_.after(tx_sample_delay, [this, rising] { tx_sample(rising); });
}

void RgmiiPhy::tx_sample(bool rising) {
    uint8_t nibble = (pins_.rgmii_txd >> (4 * port_)) & 0xF;
    bool ctl = (pins_.rgmii_tx_ctl >> port_) & 1;
    if (rising) {
        tx_low_ = nibble;
        tx_en_ = ctl;
    } else {
        tx_byte((uint8_t)(nibble << 4 | tx_low_), tx_en_, tx_en_ ^ ctl);
    }
}

void RgmiiPhy::tx_byte(uint8_t b, bool en, bool er) {
    if (en) {
        if (!tx_in_frame_) {
            if (tx_idle_ < 12) TB_ERROR("port %d transmit: inter-frame gap of %d bytes", port_, tx_idle_);
            tx_in_frame_ = true;
            tx_error_ = false;
            tx_bytes_.clear();
        }
        if (er) tx_error_ = true;
        tx_bytes_.push_back(b);
        tx_idle_ = 0;
        return;
    }
    tx_idle_++;
    if (!tx_in_frame_) return;
    tx_in_frame_ = false;

    // preamble, SFD and FCS
    size_t sfd = 0;
    while (sfd < tx_bytes_.size() && tx_bytes_[sfd] == 0x55) sfd++;
    if (sfd != 7 || sfd >= tx_bytes_.size() || tx_bytes_[sfd] != 0xD5) {
        TB_ERROR("port %d transmit: bad preamble or SFD (%s)", port_, hex(tx_bytes_, 12).c_str());
        tx_errors++;
        return;
    }
    Bytes frame(tx_bytes_.begin() + sfd + 1, tx_bytes_.end());
    if (tx_error_) {
        tx_errors++;
        TB_INFO("port %d transmit: frame with TX_ER (aborted), %zu bytes", port_, frame.size());
        return;
    }
    if (frame.size() < 64 || crc32(frame.data(), frame.size() - 4) !=
            (uint32_t)(frame[frame.size() - 4] | frame[frame.size() - 3] << 8 |
                       frame[frame.size() - 2] << 16 | (uint32_t)frame[frame.size() - 1] << 24)) {
        tx_errors++;
        if (cut_allowed) {
            tx_cut++;
            TB_INFO("port %d transmit: frame cut short (bad length or FCS), %zu bytes", port_, frame.size());
        } else {
            TB_ERROR("port %d transmit: frame of %zu bytes with bad length or FCS", port_, frame.size());
        }
        return;
    }
    frame.resize(frame.size() - 4);
    tx_frames++;
    if (on_tx_frame) on_tx_frame(port_, frame, sched_.now);
}

void MdioBus::add(int address, RgmiiPhy* phy) {
    Device d;
    d.address = address;
    d.phy = phy;
    for (auto& r : d.regs) r = 0;
    d.regs[0] = 0x1140;
    d.regs[2] = 0x0141;
    d.regs[3] = 0x0DD0;
    devices_.push_back(d);
}

void MdioBus::drive(int bit) {
    // The PHY changes MDIO shortly after the rising edge of MDC
    sched_.after(ns(10), [this, bit] {
        uint8_t m = 1 << bus_;
        if (bit < 0) pins_.mdio_tb_enable &= ~m;
        else {
            pins_.mdio_tb_enable |= m;
            pins_.mdio_tb_value = (pins_.mdio_tb_value & ~m) | (bit ? m : 0);
        }
    });
}

void MdioBus::mdc_rising(ps_t) {
    int bit = (pins_.mdio_bus >> bus_) & 1;
    if ((pins_.mdio_tb_enable >> bus_) & 1 && (pins_.mdio_enable >> bus_) & 1)
        TB_ERROR("MDIO bus %d: PHY and FPGA drive at once", bus_);
    if (position_ < 0) {
        if (bit) ones_++;
        else {
            if (ones_ >= 32) { position_ = 0; shift_ = 0; }
            ones_ = 0;
        }
        return;
    }

    // after the preamble's last one and ST's first zero
    position_++;
    shift_ = shift_ << 1 | (uint32_t)bit;
    if (position_ == 13) {
        // ST second bit, OP, PHYAD, REGAD
        op_ = (shift_ >> 10) & 3;
        phy_ = (shift_ >> 5) & 31;
        reg_ = shift_ & 31;
        if (((shift_ >> 12) & 1) != 1) { position_ = -1; return; }
        target_ = nullptr;
        for (auto& d : devices_) if (d.address == phy_) target_ = &d;
        if (op_ == 2 && target_) {
            uint16_t v = target_->regs[reg_];
            if (reg_ == 1) v = 0x7949 | (target_->phy && target_->phy->link_up ? 0x0024 : 0);
            if (reg_ == 0x11) v = (target_->phy && target_->phy->link_up) ? 0xAC00 : 0x8000;
            out_ = v;
            reads++;
        }
        return;
    }
    if (op_ == 2 && target_) {
        // turnaround then 16 data bits
        if (position_ == 14) drive(0);
        else if (position_ >= 15 && position_ <= 30) drive((out_ >> (30 - position_)) & 1);
        else if (position_ == 31) { drive(-1); position_ = -1; ones_ = 0; }
        return;
    }
    if (position_ == 31) {
        if (op_ == 1 && target_) { target_->regs[reg_] = shift_ & 0xFFFF; writes++; }
        position_ = -1;
        ones_ = 0;
    }
}
