// 512K x 36 pipelined no-turnaround synchronous SRAM
#pragma once
#include "sim.h"

class SramZbt {
public:
    SramZbt(Scheduler& sched, Pins& pins) : memory(1u << 19, 0), sched_(sched), pins_(pins) {}

    // timing of the part in ps; read data reach the FPGA t_return later (clock
    // and data outputs, flight both ways, input buffer), while the bus check
    // is made at the SRAM's pins
    ps_t t_co = 3000, t_doh = 1300, t_clz = 1300, t_return = 4000;

    std::vector<uint64_t> memory;
    void fill_random(uint64_t seed);

    void clk_rising(const Pins& before);   // pin values just before the edge
    void bus_changed();                    // after every device evaluation
    uint64_t reads = 0, writes = 0, undriven_writes = 0, conflicts = 0, cycles = 0;
    uint64_t turnarounds = 0;   // changes between read and write, each costing a deselect cycle
    bool in_drive_window() const { return driving_; }
    int trace = 0, trace_writes = 0;   // operations left to print
    bool conflicts_are_warnings = false;   // for runs that look past a known conflict

private:
    struct Op { bool valid = false, write = false; uint32_t address = 0; };
    void set_drive(bool on, uint64_t value);

    Scheduler& sched_;
    Pins& pins_;
    Op issued_[2];           // [0] one edge ago, [1] two edges ago
    uint32_t burst_base_ = 0;
    int last_kind_ = -1;     // 0 read, 1 write
    int burst_count_ = 0;
    bool driving_ = false;   // inside a read's drive window
    bool strict_ = false;    // inside the part of it where the FPGA must not drive
    uint64_t drive_epoch_ = 0;
    ps_t last_conflict_ = NEVER;
};
