#include "reset_watch.h"
#include <cstdio>
#include <cstdlib>
#include <cstring>

static const int ACCESS_LIMIT = 200000;   // domain cycles after release

DomainWatch* ResetWatch::find(const std::string& name) {
    for (auto& d : domains_)
        if (d.name == name) return &d;
    return nullptr;
}

std::string ResetWatch::attach(Bench& bench) {
    Device* device = bench.device();
    std::string missing;
    auto get = [&](const std::string& scope, const std::string& var) -> void* {
        void* p = device->signal(scope, var);
        if (!p && missing.empty()) missing = scope + "." + var;
        return p;
    };
    const std::string top = "huningue_toe", core = "huningue_toe.core";
    // Each domain is watched at a second-level reset copy, which is the reset
    // its logic sees, one clock behind the synchronizer output.
    auto domain = [&](const std::string& name, const std::string& clock, int clock_bit, const std::string& scope,
                      const std::string& reset) -> DomainWatch& {
        DomainWatch d;
        d.name = name;
        d.clock = (const uint8_t*)get(top, clock);
        d.clock_bit = clock_bit;
        d.reset = (const uint8_t*)get(scope, reset);
        domains_.push_back(d);
        return domains_.back();
    };
    for (int p = 0; p < 4; p++) {
        DomainWatch& d = domain("rx" + std::to_string(p), "clk_rx", p,
                                core + ".receive[" + std::to_string(p) + "].unit", "rst_mac");
        d.access = get(top, "rx_dv");
        d.access_mask = 1ull << p;
        d.access_on_rise = true;
        d.access_what = "a frame start, RX_DV rising at the port";
    }
    DomainWatch& tx = domain("tx125", "clk_tx125", 0, core + ".transmit_port[0].unit", "rst_line_side");
    tx.access = get(top, "tx_en");
    tx.access_mask = 0xF;
    tx.access_what = "a frame started on a transmit port";
    DomainWatch& sram = domain("sram125", "clk_sram", 0, core + ".lookup", "rst_sram_side");
    sram.access = get(top, "ctl_ce_n");
    sram.access_low = true;
    sram.access_what = "an SRAM command (CE# low)";
    DomainWatch& link_tx = domain("link_tx", "clk_link_tx", 0, core + ".link_transmit", "rst_framer");
    link_tx.access = get(core + ".link_transmit", "fifo_valid");
    link_tx.access_what = "an upstream beat offered to the framer";
    DomainWatch& link_rx = domain("link_rx", "clk_link_rx", 0, core + ".link_receive", "rst_align");
    link_rx.access = get(top, "link_rx_word");
    link_rx.access_width = 8;
    link_rx.access_mask = (1ull << 40) - 1;
    link_rx.access_on_change = true;
    link_rx.access_what = "a new word from the lane gearing";
    for (const char* name : {"core", "core_cold"}) {
        DomainWatch& d = domain(name, "clk_core", 0, core, name == std::string("core") ? "rst_ingress" : "rst_credits_cold");
        d.access = get(core, "desc_valid");
        d.access_mask = 0xF;
        d.access_what = "a port record offered to the ingress arbiter";
    }
    // every second-level copy of the core resets, against its synchronizer
    auto copies = [&](const std::string& name, const std::string& first,
                      const std::vector<std::pair<std::string, std::string>>& list) {
        CopyCheck c;
        c.name = name;
        c.first = (const uint8_t*)get(top, first);
        for (auto& scope_var : list) {
            c.copies.push_back((const uint8_t*)get(scope_var.first, scope_var.second));
            c.copy_names.push_back(scope_var.first + "." + scope_var.second);
        }
        c.before.assign(list.size(), 0);
        copy_checks_.push_back(c);
    };
    std::vector<std::pair<std::string, std::string>> core_copies = {
        {core, "rst_ingress"}, {core, "rst_credits"}, {core, "rst_commands"}, {core, "rst_snapshot"},
        {core, "rst_cache_store"}, {core, "rst_upstream"}, {core, "rst_management"}, {core, "rst_status"},
        {core + ".lookup", "rst_engine"}, {core + ".lookup", "rst_update"}, {core + ".lookup", "rst_snapshot"},
        {core + ".lookup", "rst_core_side"},
        {core + ".cache", "rst_front"}, {core + ".cache", "rst_misses"}, {core + ".cache", "rst_fills"},
        {core + ".cache", "rst_writebacks"}, {core + ".cache", "rst_tickets"}, {core + ".cache", "rst_parking"},
        {core + ".cache", "rst_replay"}, {core + ".cache", "rst_pipeline"},
        {core + ".mover", "rst_control"}, {core + ".mover", "rst_aligner"}, {core + ".mover", "rst_replay"},
        {core + ".registers", "rst_registers"},
        {core + ".transmit", "rst_done_map"}, {core + ".transmit", "rst_ack_queue"}, {core + ".transmit", "rst_builder"},
        {core + ".transmit", "rst_host_frame"}, {core + ".transmit", "rst_accounts"},
        {core + ".link_transmit", "rst_sender"}, {core + ".link_receive", "rst_receiver"},
        {core + ".link_receive", "rst_queues"}};
    for (int p = 0; p < 4; p++) {
        core_copies.push_back({core + ".receive[" + std::to_string(p) + "].unit", "rst_reader"});
        core_copies.push_back({core + ".transmit_port[" + std::to_string(p) + "].unit", "rst_core_side"});
    }
    copies("core", "rst_core", core_copies);
    copies("core_cold", "rst_core_cold",
           {{core, "rst_credits_cold"}, {core + ".registers", "rst_counters"}, {core + ".registers", "rst_events"},
            {core + ".link_transmit", "rst_sender_cold"}, {core + ".link_transmit", "rst_fifo_cold"},
            {core + ".link_receive", "rst_fifo_cold"}, {core + ".link_receive", "rst_receiver_cold"},
            {core + ".link_receive", "rst_queues_cold"}, {top + ".resets", "rst_stretcher"}});
    request_count_ = (const uint8_t*)get(top + ".resets", "request_count");
    lock_force_enable_ = (uint8_t*)get(top, "lock_ll__VforceEn");
    lock_force_value_ = (uint8_t*)get(top, "lock_ll__VforceVal");
    core_clock_ = (const uint8_t*)get(top, "clk_core");
    if (getenv("TB_INGRESS_TRACE")) {
        desc_ = (const uint32_t*)get(core, "desc");
        desc_valid_ = (const uint8_t*)get(core, "desc_valid");
        desc_ready_ = (const uint8_t*)get(core, "desc_ready");
        core_time_ = (const uint16_t*)get(core, "core_time");
        port_read_ = (const uint8_t*)get(core, "port_rd_en");
        ingress_trace_ = active_ = true;
    }
    if (!missing.empty()) {
        domains_.clear();
        copy_checks_.clear();
        return "signal " + missing + " is not public (tb/top/probes.vlt)";
    }
    bench_ = &bench;
    return "";
}

std::string ResetWatch::arm(const std::string& name, int target) {
    DomainWatch* d = find(name);
    if (!d) return "no reset watch for domain " + name;
    if (d->armed && !d->done) return "a watch on " + name + " is already running";
    int port = name.size() == 3 && name[0] == 'r' && name[1] == 'x' ? name[2] - '0' : -1;
    if (target >= 0 && port < 0) return "only a receive port's access can be steered to a cycle";
    DomainWatch fresh = *d;
    fresh.armed = true;
    fresh.seen_reset = fresh.released = fresh.done = false;
    fresh.target = target;
    fresh.cycle = 0;
    fresh.access_cycle = -1;
    fresh.access_in_reset = false;
    *d = fresh;
    active_ = true;
    if (target >= 0) {
        // hold the port's next frame until the release time is known
        steer_port_ = port;
        steer_placed_ = false;
        bench_->phy[port]->hold_start_until = NEVER;
    }
    return "";
}

std::string ResetWatch::force_lock_loss(bool lost) {
    if (!lock_force_enable_) return "lock_ll is not forceable (tb/top/probes.vlt)";
    *lock_force_enable_ = lost ? 1 : 0;
    *lock_force_value_ = 0;
    return "";
}

// At every core edge each copy must hold what a single register stage behind
// the synchronizer holds: set at once, cleared one edge after it.
void ResetWatch::check_copies() {
    uint8_t clock = *core_clock_ & 1;
    bool rose = clock && !copy_clock_;
    copy_clock_ = clock;
    for (auto& c : copy_checks_) {
        bool first = *c.first & 1;
        if (rose) {
            bool expected = c.first_at_edge || c.first_before;
            if (c.started && copy_error_.empty())
                for (size_t i = 0; i < c.copies.size(); i++)
                    if ((c.before[i] != 0) != expected) {
                        char text[300];
                        snprintf(text, sizeof text, "%s is %d at the core edge of %.6f us, where one stage behind %s gives %d",
                                 c.copy_names[i].c_str(), c.before[i], bench_->now() / 1e6, c.name.c_str(), expected);
                        copy_error_ = text;
                        break;
                    }
            c.started = c.started || c.first_before;
            c.first_at_edge = c.first_before;
        }
        c.first_before = first;
        for (size_t i = 0; i < c.copies.size(); i++) c.before[i] = *c.copies[i] & 1;
    }
}

void ResetWatch::step() {
    check_copies();
    if (!active_) return;
    ps_t now = bench_->now();

    // core clock period
    bool core_rose = false;
    if (*core_clock_ && !last_core_clock_) {
        if (core_edge_ && now - core_edge_ < 20000) core_period_ = now - core_edge_;
        core_edge_ = now;
        core_rose = true;
    }
    last_core_clock_ = *core_clock_;
    if (core_rose && ingress_trace_)
        for (int p = 0; p < 4; p++) read_cycles_[p] += *port_read_ >> p & 1;
    if (core_rose && ingress_trace_ && (*desc_ready_ & 0xF)) {
        // stamps are descriptor bits [255:240] of each port's head
        std::string heads;
        for (int p = 0; p < 4; p++)
            if (*desc_valid_ >> p & 1) heads += " p" + std::to_string(p) + " " + std::to_string(desc_[8 * p + 7] >> 16);
        int port = 0;
        while (!(*desc_ready_ >> port & 1)) port++;
        fprintf(stderr, "ingress %.4f us: port %d taken, core time %u, heads%s, FIFO reads by the core since the last take %d %d %d %d\n",
                now / 1e6, port, *core_time_, heads.c_str(), read_cycles_[0], read_cycles_[1], read_cycles_[2], read_cycles_[3]);
        for (int p = 0; p < 4; p++) read_cycles_[p] = 0;
    }

    // A register reset of a receive port ends two core cycles after its
    // stretcher reads 1, the port's synchronizer releases on its third edge
    // after that (k0, k0 + 1, k0 + 2), and the MAC's reset copy one edge
    // later. A symbol sampled at k1 = k0 + 1 reaches the MAC's input
    // (IDDRX1F, two registers) for the first cycle after the copy's release.
    // The internal edge k1 samples the PHY cycle whose data, delayed by the
    // port's DELAYG taps, is at the IDDRX1F cells then; with the RXC route
    // delays of the bench that cycle's RXC pin edge lies within
    // (k1 - 5.85 ns, k1 + 2.15 ns], for port 3 behind PLL_LR too.
    if (core_rose && steer_port_ >= 0 && !steer_placed_ && request_count_[steer_port_] == 1) {
        DomainWatch* d = find("rx" + std::to_string(steer_port_));
        ps_t release_async = now + 2 * core_period_;
        ps_t period = internal_period_[steer_port_];
        ps_t last = internal_edge_[steer_port_];
        ps_t k0 = last + ((release_async - last) / period + 1) * period;
        ps_t k1 = k0 + period;
        int64_t shift = (int64_t)(d->target - 1) * (int64_t)period;
        ps_t hold = (ps_t)((int64_t)k1 - 5850 + shift);
        bench_->phy[steer_port_]->hold_start_until = hold;
        steer_placed_ = true;
    }

    for (auto& d : domains_) {
        uint8_t clock = *d.clock >> d.clock_bit & 1;
        bool reset = *d.reset >> d.reset_bit & 1;
        uint64_t word = 0;
        memcpy(&word, d.access, d.access_width);
        word &= d.access_mask;
        if (clock && !d.last_clock) {
            int p = d.name.size() == 3 && d.name[0] == 'r' ? d.name[2] - '0' : -1;
            if (p >= 0) {
                if (internal_edge_[p] && now - internal_edge_[p] < 12000) internal_period_[p] = now - internal_edge_[p];
                internal_edge_[p] = now;
            }
            // the values before this edge are what the domain samples
            uint64_t sampled = d.last_word;
            bool value = d.access_low ? sampled == 0 : sampled != 0;
            bool before = d.access_low ? d.edge_word == 0 : d.edge_word != 0;
            bool access = d.access_on_change ? sampled != d.edge_word : d.access_on_rise ? value && !before : value;
            d.edge_word = sampled;
            if (d.armed && !d.done) {
                bool sampled_reset = d.last_reset;
                if (sampled_reset) {
                    if (!d.seen_reset) d.assert_time = now;
                    d.seen_reset = true;
                    d.access_in_reset = access;
                } else if (d.seen_reset) {
                    if (!d.released) {
                        d.released = true;
                        d.release_time = d.last_edge;
                        // a steered frame that started in the last reset cycle
                        if (d.target >= 0 && d.access_in_reset) { d.access_cycle = 0; d.done = true; }
                    }
                    if (!d.done) {
                        d.cycle++;
                        if (access && d.access_cycle < 0) { d.access_cycle = d.cycle; d.done = true; }
                        if (d.cycle >= ACCESS_LIMIT) d.done = true;
                    }
                }
            }
            d.last_edge = now;
        }
        d.last_clock = clock;
        d.last_reset = reset;
        d.last_word = word;
    }
}

std::string ResetWatch::finish(std::vector<std::string>& reports) {
    std::string why;
    if (!copy_error_.empty()) why += "reset copies: " + copy_error_ + "; ";
    for (auto& d : domains_) {
        if (!d.armed) continue;
        char text[300];
        if (!d.seen_reset) { why += d.name + ": reset never seen; "; continue; }
        if (!d.released) { why += d.name + ": reset never released; "; continue; }
        if (d.access_cycle < 0) {
            snprintf(text, sizeof text, "%s: no access (%s) within %d cycles of the release at %.6f us; ", d.name.c_str(),
                     d.access_what.c_str(), d.cycle, d.release_time / 1e6);
            why += text;
            continue;
        }
        snprintf(text, sizeof text, "reset %s held from %.6f us, released at %.6f us; first access (%s) in cycle %d%s",
                 d.name.c_str(), d.assert_time / 1e6, d.release_time / 1e6, d.access_what.c_str(), d.access_cycle,
                 d.access_in_reset ? ", another offered in the last reset cycle" : "");
        reports.push_back(text);
        if (d.target >= 0) d.steered_serial = bench_->phy[d.name[2] - '0']->released_serial;
        if (d.target >= 0 && d.access_cycle != d.target) {
            snprintf(text, sizeof text, "%s: the steered access reached cycle %d, not %d; ", d.name.c_str(), d.access_cycle,
                     d.target);
            why += text;
        }
    }
    return why;
}
