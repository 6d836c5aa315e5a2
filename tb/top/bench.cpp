#include "bench.h"

Bench::Bench(Device* device) : device_(device) {
    Log::get().clock = &sched.now;
    for (int p = 0; p < 4; p++) {
        phy[p].reset(new RgmiiPhy(p, sched, pins));
        phy[p]->on_frame_end = [this](int64_t serial, ps_t t, bool cut) { model.frame_ended(serial, t, cut); };
        phy[p]->on_frame_withdrawn = [this](int64_t serial) { model.frame_withdrawn(serial); };
        phy[p]->on_tx_frame = [this](int port, const Bytes& frame, ps_t t) {
            model.transmitted(port, frame, t);
            if (on_tx_frame) on_tx_frame(port, frame, t);
        };
    }
    mdio[0].reset(new MdioBus(0, sched, pins));
    mdio[1].reset(new MdioBus(1, sched, pins));
    for (int p = 0; p < 3; p++) mdio[0]->add(p, phy[p].get());
    mdio[1]->add(3, phy[3].get());
    host.on_delivery = [this](const Delivery& d) { model.delivered(d); };
    host.on_discarded = [this](const Delivery& d) { model.discarded(d); };
    host.on_command_done = [this](const CommandRecord& c) {
        if (c.op == CMD_INSERT) model.insert_answered(c.conn, c.status);
        if (c.op == CMD_REMOVE) model.remove_answered(c.conn, c.status);
        if (c.status != 0 && !(c.op == CMD_INSERT && c.status == 1 && allow_table_full))
            TB_ERROR("command %d for connection %d answered status %d", c.op, c.conn, c.status);
    };
    host.on_reboot = [this] { host_deserializer.unlock(); host.link.rx_locked = false; };
    // The SRAM holds an empty table formatted by an earlier configuration, so a
    // run does not spend 2.2 ms clearing it; "set sram random" starts unformatted.
    sram.memory[0x60006] = 0xC0FFEE5A5ull;
    phy[0]->ppm = 100; phy[0]->drift_ppm = 0;
    phy[1]->ppm = -100; phy[1]->drift_ppm = 0;
    phy[2]->ppm = 40; phy[2]->drift_ppm = 60; phy[2]->drift_period_us = 15;
    // port 3's receive clock goes through PLL_LR, whose model keeps the phase it
    // measured at lock, so that port runs at the nominal rate unless a scenario says otherwise
    phy[3]->ppm = 0; phy[3]->drift_ppm = 0;
    for (int p = 0; p < 4; p++) phy[p]->phase_ns = 1.3 * p;
    // Receive clock routes of the timing budget (RGMII receive): pin to DCCA
    // plus 1.5 ns of primary network, port 1 at the midpoint of its two routes.
    // PLL_LR aligns port 3's clock with its pin.
    static const ps_t clock_route[4] = {1750, 2446, 2664, 0};
    for (int p = 0; p < 4; p++) phy[p]->clock_route_delay = clock_route[p];
}

void Bench::start() {
    pins.board_reset_n = 0;
    ref_edge(0, 1);
    dn_epoch_++;
    dn_next_fs_ = 700e3;
    uint64_t e = dn_epoch_;
    sched.at(700, [this, e] { dn_edge(dn_next_fs_, e); });
    sched.at(board_reset_time, [this] { pins.board_reset_n = 1; });
    for (int p = 0; p < 4; p++) if (!phy[p]->follow_phy_reset) phy[p]->start();
}

// 25 MHz board oscillator
void Bench::ref_edge(double t_fs, int level) {
    sched.at((ps_t)(t_fs / 1000), [this, t_fs, level] {
        pins.ref_clk_25 = level;
        ref_edge(t_fs + 20e6 * (1 + ref_ppm * 1e-6), !level);
    });
}

// Host transmit clock: one unit interval per edge, data edge-aligned, each
// lane late by its own board skew
void Bench::dn_edge(double t_fs, uint64_t epoch) {
    if (epoch != dn_epoch_) return;
    double ppm = ref_ppm + host_ppm;
    double half_fs = 1e9 / 600.0 * (1 + ppm * 1e-6);  // 1666.67 ps
    pins.dn_clk ^= 1;
    host.link.now_ps = sched.now;
    uint16_t lanes = host_serializer.next_ui([this] { return host.link.next_block(); });
    for (int lane = 0; lane < 10; lane++) {
        int skew = lane_skew_ps[lane];
        int bit = (lanes >> lane) & 1;
        bool changes = ((dn_bits_ >> lane) & 1) != bit;
        if (changes && lane_jitter_ps > 0) {
            // unsettled: a random level until the window closes
            int noise = (int)((dn_noise_ = dn_noise_ * 6364136223846793005ull + 1442695040888963407ull) >> 63);
            sched.after(skew, [this, lane, noise] { pins.dn_data = (pins.dn_data & ~(1 << lane)) | (noise << lane); });
            skew += lane_jitter_ps;
        }
        if (skew == 0) pins.dn_data = (pins.dn_data & ~(1 << lane)) | (bit << lane);
        else sched.after(skew, [this, lane, bit] { pins.dn_data = (pins.dn_data & ~(1 << lane)) | (bit << lane); });
    }
    dn_bits_ = lanes;
    dn_next_fs_ = t_fs + half_fs;
    sched.at((ps_t)(dn_next_fs_ / 1000), [this, epoch] { dn_edge(dn_next_fs_, epoch); });
}

void Bench::stop_host_clock(ps_t duration) {
    dn_epoch_++;
    uint64_t e = dn_epoch_;
    sched.after(duration, [this, e] {
        if (e != dn_epoch_) return;
        dn_next_fs_ = sched.now * 1000.0;
        dn_edge(dn_next_fs_, e);
    });
}

// The host samples every upstream lane in the middle of its unit interval
void Bench::up_sample() {
    Block b;
    host.link.now_ps = sched.now;
    if (host_deserializer.push_ui(pins.up_data & 0x3FF, b)) host.link.receive_block(b);
    bool was = host.link.rx_locked;
    host.link.rx_locked = host_deserializer.locked;
    if (was && !host_deserializer.locked) host.link.receiver_unlocked();
}

void Bench::step() {
    ps_t t_dev = device_->next_event();
    ps_t t_tb = sched.next();
    ps_t t = t_dev < t_tb ? t_dev : t_tb;
    if (t == NEVER) { sched.now = NEVER; return; }
    if (t != step_time_) {
        before_ = last_;
        step_time_ = t;
    }
    sched.run_due(t);
    device_->eval(t, pins);
    evaluations++;

    // edges on device outputs
    if (pins.sram_clk && !last_.sram_clk) sram.clk_rising(before_);
    sram.bus_changed();
    uint8_t txc_changed = pins.rgmii_txc ^ last_.rgmii_txc;
    for (int p = 0; p < 4; p++)
        if (txc_changed >> p & 1) phy[p]->txc_edge((pins.rgmii_txc >> p) & 1, t);
    if (pins.up_clk != last_.up_clk) {
        if (up_last_edge_ && t - up_last_edge_ < 5000) up_half_ = t - up_last_edge_;
        up_last_edge_ = t;
        sched.at(t + up_half_ / 2, [this] { up_sample(); });
    }
    uint8_t mdc_rise = pins.mdc & ~last_.mdc;
    for (int b = 0; b < 2; b++) if (mdc_rise >> b & 1) mdio[b]->mdc_rising(t);
    if (pins.phy_reset_n != last_.phy_reset_n)
        for (int p = 0; p < 4; p++) phy[p]->phy_reset_changed(pins.phy_reset_n);
    last_ = pins;
    if (on_step) on_step();
}

bool Bench::run_until(const std::function<bool()>& done, ps_t limit) {
    while (!done()) {
        if (sched.now >= limit) return false;
        ps_t t_dev = device_->next_event(), t_tb = sched.next();
        if ((t_dev < t_tb ? t_dev : t_tb) > limit) { sched.now = limit; return done(); }
        step();
        if (sched.now == NEVER) return false;
    }
    return true;
}
