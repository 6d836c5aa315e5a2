#include "sram_zbt.h"

static const uint64_t MASK36 = (1ull << 36) - 1;

void SramZbt::fill_random(uint64_t seed) {
    uint64_t x = seed * 0x9E3779B97F4A7C15ull + 1;
    for (auto& w : memory) {
        x ^= x << 13; x ^= x >> 7; x ^= x << 17;
        w = x & MASK36;
    }
}

void SramZbt::set_drive(bool on, uint64_t value) {
    driving_ = on;
    pins_.sram_tb_value = value & MASK36;
    pins_.sram_tb_enable = (on && !pins_.sram_oe_n) ? MASK36 : 0;
}

// A read issued at edge k drives its data from edge k+1 (garbage until t_co)
// to t_doh after edge k+2, where the FPGA captures it. A write issued at
// edge k takes the data that the FPGA drives at edge k+2.
void SramZbt::clk_rising(const Pins& before) {
    cycles++;

    // write data of the write issued two edges ago
    Op& old = issued_[1];
    if (old.valid && old.write && trace_writes > 0) {
        trace_writes--;
        fprintf(stderr, "SRAM %.4f us: write data %05x <- %09llx\n", sched_.now / 1e6, old.address,
                (unsigned long long)(before.sram_bus & MASK36));
    }
    if (old.valid && old.write) {
        if ((before.sram_dq_enable & MASK36) != MASK36) {
            undriven_writes++;
            TB_ERROR("SRAM: write to %05x with data not driven by the FPGA (enable %09llx)", old.address,
                     (unsigned long long)before.sram_dq_enable);
        }
        memory[old.address] = before.sram_bus & MASK36;
        writes++;
    }

    // end of the previous read's window
    uint64_t epoch = ++drive_epoch_;
    if (driving_) {
        strict_ = false;
        sched_.after(t_doh + t_return, [this, epoch] {
            if (epoch == drive_epoch_) { set_drive(false, 0); }
        });
    }

    // read issued one edge ago starts driving
    Op& previous = issued_[0];
    if (previous.valid && !previous.write) {
        uint64_t data = memory[previous.address];
        reads++;
        sched_.after(t_clz, [this, epoch] {
            if (epoch == drive_epoch_) strict_ = true;
        });
        sched_.after(t_clz + t_return, [this, epoch] {
            if (epoch == drive_epoch_) set_drive(true, 0x5A5A5A5A5ull ^ drive_epoch_);
        });
        sched_.after(t_co + t_return, [this, epoch, data] {
            if (epoch == drive_epoch_) set_drive(true, data);
        });
    }

    // new command
    issued_[1] = issued_[0];
    if (trace > 0 && !before.sram_ce_n && !before.sram_adv_ld_n) {
        trace--;
        fprintf(stderr, "SRAM %.4f us: %s %05x data %09llx (oe_n %d)\n", sched_.now / 1e6, before.sram_we_n ? "read " : "write",
                before.sram_a, (unsigned long long)(before.sram_we_n ? memory[before.sram_a & 0x7FFFF] : 0), before.sram_oe_n);
    }
    Op op;
    if (!before.sram_adv_ld_n) {
        if (!before.sram_ce_n) {
            op.valid = true;
            op.write = !before.sram_we_n;
            op.address = before.sram_a & 0x7FFFF;
            burst_base_ = op.address;
            burst_count_ = 0;
        }
    } else if (issued_[1].valid) {
        // burst continue: linear order inside an aligned group of four
        burst_count_ = (burst_count_ + 1) & 3;
        op = issued_[1];
        op.address = (burst_base_ & ~3u) | ((burst_base_ + burst_count_) & 3u);
    }
    if (op.valid) {
        if (last_kind_ >= 0 && last_kind_ != (int)op.write) turnarounds++;
        last_kind_ = op.write;
    }
    issued_[0] = op;
}

void SramZbt::bus_changed() {
    pins_.sram_tb_enable = (driving_ && !pins_.sram_oe_n) ? MASK36 : 0;
    if (strict_ && !pins_.sram_oe_n && (pins_.sram_dq_enable & MASK36)) {
        if (last_conflict_ != sched_.now) {
            conflicts++;
            if (conflicts <= 5 && conflicts_are_warnings)
                fprintf(stderr, "warning %.3f us: SRAM bus conflict, FPGA drives %09llx while the SRAM drives read data\n",
                        sched_.now / 1e6, (unsigned long long)pins_.sram_dq_enable);
            else if (conflicts <= 5)
                TB_ERROR("SRAM: bus conflict, FPGA drives %09llx while the SRAM drives read data",
                         (unsigned long long)pins_.sram_dq_enable);
        }
        last_conflict_ = sched_.now;
    }
}
