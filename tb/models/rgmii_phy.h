// RGMII PHY model for one port: receive generator, transmit checker, MDIO registers
#pragma once
#include "sim.h"
#include "../model/frame.h"
#include <deque>
#include <cmath>

struct PhySymbol {
    uint8_t byte;
    bool dv, er;
    int64_t frame_end;  // serial of the frame whose last byte this is, or -1
};

class RgmiiPhy {
public:
    RgmiiPhy(int port, Scheduler& sched, Pins& pins) : port_(port), sched_(sched), pins_(pins) {}

    // clock: offset and a sinusoidal drift around it
    double ppm = 0, drift_ppm = 0, drift_period_us = 20;
    double phase_ns = 0;     // start phase
    ps_t tx_sample_delay = 2000;  // TXC delay inside an RGMII-ID PHY
    // The device's routed clock from its RXC pin to the IDDRX1F cells. The
    // primitive models have no routing delay, so the receive clock edges are
    // driven this much later to give the cells the timing the data delay taps
    // were set against.
    ps_t clock_route_delay = 0;
    bool follow_phy_reset = true;
    ps_t reset_recovery = us(0.5);
    bool link_up = true;
    // The next frame start waits for the first RXC edge at or after this time
    // (0: no hold, NEVER: until a time is set)
    ps_t hold_start_until = 0;
    int64_t released_serial = -1;   // the frame that ended the last hold

    // Frame hand-off: bytes from destination MAC to FCS. The callback fires
    // when the last FCS byte has left the PHY (cut = true if the frame was cut).
    std::function<void(int64_t serial, ps_t end, bool cut)> on_frame_end;
    void send(const Bytes& frame, int64_t serial, int gap_bytes = 12, int error_byte = -1, bool no_sfd = false);
    size_t queued_symbols() const { return symbols_.size(); }
    bool idle() const { return symbols_.empty(); }

    void start();
    void stop_clock(ps_t duration, bool flush_queue = true);
    std::function<void(int64_t serial)> on_frame_withdrawn;   // queued, never sent
    void phy_reset_changed(bool reset_n);

    // transmit side, called by the harness on every TXC edge
    void txc_edge(bool rising, ps_t t);
    std::function<void(int port, const Bytes& frame, ps_t end)> on_tx_frame;
    uint64_t tx_frames = 0, tx_errors = 0, tx_cut = 0;
    bool cut_allowed = false;   // a tx125 reset may cut a frame short, leaving a bad FCS
    bool clock_running() const { return running_; }
    double current_ppm() const;

private:
    void cycle(uint64_t epoch, double start_fs);
    void drop_partial_frame();
    void restart_gap();
    void tx_sample(bool rising);
    void tx_byte(uint8_t b, bool en, bool er);

    int port_;
    Scheduler& sched_;
    Pins& pins_;
    std::deque<PhySymbol> symbols_;
    bool running_ = false;
    bool held_ = true;           // phy_reset_n low (starts held until released)
    ps_t stopped_until_ = 0;
    uint64_t epoch_ = 0;         // bumps to cancel a scheduled clock
    bool in_frame_ = false;      // a frame's bytes are on the wire
    int64_t pending_end_ = -1;   // last byte sent, its falling edge not yet
    int preamble_left_ = 8;      // preamble and SFD symbols still to go in this frame

    // transmit
    uint8_t tx_low_ = 0;
    bool tx_en_ = false, tx_in_frame_ = false, tx_error_ = false;
    Bytes tx_bytes_;
    int tx_idle_ = 1000;
};

// Clause 22 management slave for the PHYs on one MDIO bus
class MdioBus {
public:
    MdioBus(int bus, Scheduler& sched, Pins& pins) : bus_(bus), sched_(sched), pins_(pins) {}
    struct Device { int address; RgmiiPhy* phy; uint16_t regs[32]; };
    void add(int address, RgmiiPhy* phy);
    void mdc_rising(ps_t t);
    uint64_t reads = 0, writes = 0;

private:
    void drive(int bit);
    int bus_;
    Scheduler& sched_;
    Pins& pins_;
    std::vector<Device> devices_;
    int ones_ = 0;
    int position_ = -1;     // bit position inside a frame after the preamble
    uint32_t shift_ = 0;
    int op_ = 0, phy_ = 0, reg_ = 0;
    Device* target_ = nullptr;
    uint16_t out_ = 0;
};
