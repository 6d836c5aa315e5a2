// The testbench around one device: clocks, PHYs, SRAM, host, model
#pragma once
#include "../models/sim.h"
#include "../models/rgmii_phy.h"
#include "../models/sram_zbt.h"
#include "../host/host_endpoint.h"
#include "../model/ref_model.h"
#include <memory>

// What the bench needs from a device: the Verilated top level, or a
// stand-in for the self-test
class Device {
public:
    virtual ~Device() {}
    virtual ps_t next_event() = 0;
    virtual void eval(ps_t t, Pins& pins) = 0;  // inputs in, outputs and inout resolution back
    virtual void force_reset(const std::string&, bool) {}
    virtual bool has_reset(const std::string&) const { return false; }
    // A public signal by scope and name (tb/top/probes.vlt), or null
    virtual void* signal(const std::string&, const std::string&) { return nullptr; }
};

class Bench {
public:
    explicit Bench(Device* device);
    Scheduler sched;
    Pins pins;
    std::unique_ptr<RgmiiPhy> phy[4];
    std::unique_ptr<MdioBus> mdio[2];
    SramZbt sram{sched, pins};
    HostEndpoint host{sched};
    RefModel model{sched, host};
    TxCreditLedger tx_ledger;
    Serializer host_serializer;
    Deserializer host_deserializer;

    // clocks
    double ref_ppm = 0;
    double host_ppm = 0;              // host clock against the adapter's reference
    int lane_skew_ps[10] = {0};
    int lane_jitter_ps = 0;           // width of the unsettled window after each lane transition
    ps_t board_reset_time = us(0.5);
    bool dn_clock_running = true;
    bool allow_table_full = false;   // an insert may answer TABLE_FULL

    void start();
    // Run until done() or the time limit. Returns false on time-out.
    bool run_until(const std::function<bool()>& done, ps_t limit);
    void stop_host_clock(ps_t duration);
    ps_t now() const { return sched.now; }
    uint64_t evaluations = 0;
    Device* device() { return device_; }

    // per-port frame statistics seen by the PHYs' transmit side
    std::function<void(int port, const Bytes& frame, ps_t t)> on_tx_frame;
    std::function<void()> on_step;   // after each evaluation of the device

private:
    void ref_edge(double t_fs, int level);
    void dn_edge(double t_fs, uint64_t epoch);
    void up_sample();
    void step();

    Device* device_;
    Pins last_;        // outputs after the latest evaluation
    Pins before_;      // pins at the end of the previous time step
    ps_t step_time_ = 0;
    ps_t up_half_ = 1667;
    ps_t up_last_edge_ = 0;
    uint64_t dn_epoch_ = 0;
    double dn_next_fs_ = 0;
    uint16_t dn_bits_ = 0;
    uint64_t dn_noise_ = 12345;
};
