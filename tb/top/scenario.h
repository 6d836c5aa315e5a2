// Scenario files: plain text, one command a line, run in order
#pragma once
#include "bench.h"
#include "miss_watch.h"
#include "reset_watch.h"
#include <map>
#include <string>
#include <vector>

struct Command {
    int line = 0;
    std::vector<std::string> words;
};

class Scenario {
public:
    std::string name, path;
    std::vector<Command> commands;
    bool load(const std::string& file, std::string& error);

    // Runs against a bench whose device is ready; returns an empty string on a pass
    std::string run(Bench& bench);
    bool verbose = false;
    bool keep_going = false;   // run on after a testbench error, for diagnosis

private:
    std::string execute(Bench& bench, const Command& c);
    std::string wait_for(Bench& bench, const std::function<bool()>& done, ps_t timeout, const std::string& what);
    std::string finish(Bench& bench);
    std::string check_counts(Bench& bench);
    std::string check_memory(Bench& bench);
    std::string check_table(Bench& bench);
    std::string read_registers(Bench& bench, const std::vector<int>& addresses, std::vector<uint64_t>& values);
    std::string send(Bench& bench, const Command& c);
    std::string registers_command(Bench& bench, const Command& c);
    std::string check_register_counts(Bench& bench);
    std::string check_counts_in_flight(Bench& bench, ps_t margin);
    std::string check_snapshot(Bench& bench);
    ps_t snapshot_start_ = 0;
    size_t latency_from_ = 0;
    bool quiet(Bench& bench);
    ps_t limit_ = us(100);
    ps_t last_activity_ = 0;
    uint64_t last_deliveries_ = 0;
    bool tx_abort_allowed_ = false;
    ps_t mark_time_ = 0;
    uint64_t mark_delivered_ = 0, mark_sram_ = 0, mark_fetches_ = 0, mark_reads_ = 0, mark_lookups_ = 0;
    bool checked_counts_ = false, checked_memory_ = false, skip_counts_ = false, skip_memory_ = false;
    std::vector<std::string> reports_;
    ResetWatch watch_;
    MissWatch miss_;
    std::string watch_error_;
    uint64_t mark_turnarounds_ = 0, mark_beats_ = 0;
    uint64_t mark_serial_ = 0, mark_polls_[8] = {0};
    uint32_t mark_freed_[8] = {0};
    std::map<std::string, double> rates_;   // from the latest "report rates", in M per second
    uint64_t pick_state_ = 88172645463325252ull;
    bool latency_listed_ = false;
    uint64_t restart_ups_ = 0, restart_warm_ = 0, restart_cold_ = 0;   // at the last "expect restart"
    ps_t last_link_up_ = 0;

    void list_latencies(Bench& bench);
};

ps_t parse_time(const std::string& s, bool& ok);
std::vector<int> parse_range(const std::string& s, bool& ok);
