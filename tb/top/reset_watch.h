// Reset releases and first accesses per clock domain, from public signals
#pragma once
#include "bench.h"
#include <string>
#include <vector>

struct DomainWatch {
    std::string name;
    const uint8_t* clock = nullptr;
    const uint8_t* reset = nullptr;
    const void* access = nullptr;
    int clock_bit = 0, reset_bit = 0, access_bit = 0;
    int access_width = 1;       // bytes; a multi-bit access counts when any bit is set
    uint64_t access_mask = 1;
    bool access_on_change = false;   // a new word in every cycle, as the link receiver has
    bool access_on_rise = false;     // a frame start, not a frame already running
    bool access_low = false;
    std::string access_what;

    // watch state
    bool armed = false, seen_reset = false, released = false, done = false;
    int64_t steered_serial = -1;   // the frame placed in the target cycle
    int target = -1;            // cycle the testbench steers the access into, -1 for none
    int cycle = 0;              // cycles since release
    int access_cycle = -1;      // first cycle with an access, 1 = first after release
    bool access_in_reset = false;  // an access offered in the last reset cycle
    ps_t release_time = 0, assert_time = 0, last_edge = 0;
    uint8_t last_clock = 0;
    bool last_reset = false;
    uint64_t last_word = 0, edge_word = 0;   // before this step, and as sampled at the last edge
};

// Second-level copies of one reset, with their synchronizer output
struct CopyCheck {
    std::string name;
    const uint8_t* first = nullptr;
    std::vector<const uint8_t*> copies;
    std::vector<std::string> copy_names;
    std::vector<uint8_t> before;          // each copy before this step
    bool first_before = false;            // the synchronizer before this step
    bool first_at_edge = false;           // and as sampled at the last core edge
    bool started = false;                 // seen in reset at an edge, so the values are no longer initial
};

class ResetWatch {
public:
    // Looks the signals up; an error names the first one missing
    std::string attach(Bench& bench);
    // Watches the next reset of a domain to its release and the first access
    // after it. target >= 0 steers a receive port's next frame so that it
    // reaches that cycle (0 is the last cycle in reset); the result must then
    // be exactly that cycle.
    std::string arm(const std::string& domain, int target);
    std::string force_lock_loss(bool lost);
    void step();
    // Unresolved or missed watches; a report line for every resolved one
    std::string finish(std::vector<std::string>& reports);
    bool attached() const { return bench_ != nullptr; }
    const std::vector<DomainWatch>& domains() const { return domains_; }

private:
    DomainWatch* find(const std::string& name);
    void check_copies();
    std::vector<CopyCheck> copy_checks_;
    std::string copy_error_;
    uint8_t copy_clock_ = 0;
    Bench* bench_ = nullptr;
    bool active_ = false;           // a watch armed or a trace on; until then step() does nothing
    std::vector<DomainWatch> domains_;
    const uint8_t* request_count_ = nullptr;   // toe_resets request stretchers, one byte each
    uint8_t* lock_force_enable_ = nullptr;
    uint8_t* lock_force_value_ = nullptr;
    const uint8_t* core_clock_ = nullptr;
    // TB_INGRESS_TRACE: each record the ingress arbiter takes, with the heads beside it
    bool ingress_trace_ = false;
    const uint32_t* desc_ = nullptr;
    const uint8_t* desc_valid_ = nullptr;
    const uint8_t* desc_ready_ = nullptr;
    const uint16_t* core_time_ = nullptr;
    const uint8_t* port_read_ = nullptr;
    int read_cycles_[4] = {0};       // cycles the core held each port's FIFO read port since the last take
    uint8_t last_core_clock_ = 0;
    ps_t core_edge_ = 0, core_period_ = 11111;
    ps_t internal_edge_[4] = {0}, internal_period_[4] = {8000, 8000, 8000, 8000};
    int steer_port_ = -1;
    bool steer_placed_ = false;
};
