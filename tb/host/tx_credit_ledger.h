// TX_FRAMEs the adapter took per port since the last core reset, kept by the
// bench apart from the host, whose reboot forgets them
#pragma once
#include "link_codec.h"
#include <cstdint>
#include <functional>
#include <map>
#include <string>

class TxCreditLedger {
public:
    // link and host events
    void sent(const Message& frame, int seq, bool before_first_credit);
    void acknowledged(const Message& frame, int seq);
    void replay_lost();
    void link_up(bool cold);
    void core_reset(bool lock_loss);
    void credit(int port, uint32_t count, bool first);

    // host frames of the port not yet seen on its wire
    std::function<bool(int port)> port_holds_frames;

    uint32_t taken[4] = {0};
    uint32_t unknown[4] = {0};
    bool reset_unknown[4] = {false, false, false, false};
    bool early[4] = {false, false, false, false};
    uint32_t base[4] = {0};
    bool based[4] = {false, false, false, false};
    uint64_t first_credits[4] = {0}, first_wrong[4] = {0}, undecided[4] = {0}, below_base[4] = {0};
    std::string summary() const;

private:
    struct InFlight {
        int port;
        uint64_t epoch;
    };
    std::map<int, InFlight> in_flight_;
    uint64_t epoch_ = 1;
    bool link_reset_ = false;
};
