// Miss-entry lifetimes and fetch-sender stalls, from public cache signals
#pragma once
#include "bench.h"
#include <map>
#include <string>
#include <vector>

enum MissEvent {
    M_END, M_RECORD, M_ALLOC, M_FETCH_TAKE, M_FETCH_MSG, M_HOST_FETCH, M_FILL_SENT, M_FILL_ARRIVED, M_FILL_HEAD, M_FILL_ACCEPT,
    M_FILL_DONE, M_STAGED, M_INSTALL_ISSUE, M_INSTALL_DONE, M_WALK, M_POP, M_REPLAY_OUT, M_REPLAY_SENT, M_FREED,
    M_DELIVERED, M_COMMITTED, M_EVENTS
};

class MissWatch {
public:
    // Looks the signals up (tb/top/miss_probes.vlt); an error names the first one missing
    std::string attach(Bench& bench, const std::string& file);
    void step();
    // Writes one line a miss entry to the trace file and adds summary lines
    std::string finish(std::vector<std::string>& reports);
    bool attached() const { return bench_ != nullptr; }

private:
    struct Signal { const void* data = nullptr; int bytes = 1; };
    struct Life { int conn = -1, entry = -1; ps_t t[M_EVENTS] = {0}; };
    uint64_t read(const Signal& s) const;
    void note(int life, MissEvent e, ps_t t);
    void note_conn(int conn, MissEvent e, ps_t t);
    void sample(ps_t now);

    Bench* bench_ = nullptr;
    std::string file_;
    std::map<std::string, Signal> s_;
    const uint8_t* core_clock_ = nullptr;
    uint8_t last_clock_ = 0;

    std::vector<Life> lives_;
    int entry_life_[64];
    std::map<int, int> conn_life_;          // latest life of a connection
    std::map<int, ps_t> pending_end_, pending_record_;
    bool in_message_ = false;
    uint64_t message_head_ = 0;
    uint64_t last_replay_state_ = 0;

    // cycle counts
    uint64_t cycles_ = 0, waiting_cycles_ = 0, fetch_cycles_ = 0;
    std::map<std::string, uint64_t> stalls_, blocks_, sender_;
    uint64_t busy_cycles_ = 0, fill_queue_sum_ = 0, host_window_full_ = 0, host_fresh_waiting_ = 0;
    uint64_t state_cycles_[8] = {0};
    uint64_t msg_beats_[16] = {0}, msg_blocked_ = 0, fill_beats_ = 0, fill_blocked_ = 0, fill_head_wait_ = 0;
};
