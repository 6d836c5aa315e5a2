// Top-level testbench: one scenario against the Verilated huningue_toe
#include "Vhuningue_toe.h"
#include "verilated_device.h"
#include "scenario.h"
#include <chrono>
#include <cstring>
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

int main(int argc, char** argv) {
    const char* file = nullptr;
    bool verbose = false;
    for (int i = 1; i < argc; i++) {
        if (!strcmp(argv[i], "-v")) verbose = true;
        else if (argv[i][0] != '+') file = argv[i];
    }
    if (!file) {
        fprintf(stderr, "usage: tb_top [-v] scenario.scn\n");
        return 2;
    }
    Scenario scenario;
    std::string error;
    if (!scenario.load(file, error)) {
        printf("FAIL %s: %s\n", file, error.c_str());
        return 1;
    }
    Log::get().quiet = !verbose;
    scenario.verbose = verbose;
    scenario.keep_going = getenv("TB_KEEP_GOING") != nullptr;

    VerilatedContext* context = new VerilatedContext;
    context->commandArgs(argc, argv);
    context->quiet(true);
#if VM_TRACE
    // A traced build dumps the window TB_VCD_FROM to TB_VCD_TO (us) into TB_VCD
    VerilatedVcdC* vcd = nullptr;
    if (getenv("TB_VCD")) context->traceEverOn(true);
#endif
    VerilatedDevice<Vhuningue_toe> device(context);
#if VM_TRACE
    if (getenv("TB_VCD")) {
        vcd = new VerilatedVcdC;
        device.top()->trace(vcd, 99);
        vcd->open(getenv("TB_VCD"));
        ps_t from = getenv("TB_VCD_FROM") ? us(atof(getenv("TB_VCD_FROM"))) : 0;
        ps_t to = getenv("TB_VCD_TO") ? us(atof(getenv("TB_VCD_TO"))) : NEVER;
        device.after_eval = [vcd, from, to](ps_t t) { if (t >= from && t <= to) vcd->dump(t); };
    }
#endif
    Bench bench(&device);
    bench.host.link.trace = getenv("TB_LINK_TRACE") != nullptr;
    bench.sram.conflicts_are_warnings = getenv("TB_SRAM_CONFLICT_WARN") != nullptr;
    if (getenv("TB_SRAM_TRACE")) bench.sram.trace = bench.sram.trace_writes = atoi(getenv("TB_SRAM_TRACE"));
    auto start = std::chrono::steady_clock::now();
    std::string result = scenario.run(bench);
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    fprintf(stderr, "%s: %.1f us simulated in %.1f s, %llu evaluations\n", scenario.name.c_str(), bench.now() / 1e6, wall,
            (unsigned long long)bench.evaluations);
    if (!result.empty() || verbose) {
        LinkEnd& l = bench.host.link;
        fprintf(stderr,
                "state: link %s, up %llu (cold %llu); host sent %llu resent %llu, received %llu damaged %llu dup %llu, "
                "ACK/NAK sent %llu/%llu received %llu/%llu; deliveries %llu, fetches %llu, fills %llu, write-backs %llu, "
                "polls %llu; SRAM cycles %llu reads %llu writes %llu; frames sent %llu delivered %llu dropped %llu\n",
                l.up() ? "up" : "down", (unsigned long long)l.link_ups, (unsigned long long)l.cold_ups,
                (unsigned long long)l.sent_messages, (unsigned long long)l.resent_messages,
                (unsigned long long)l.received_messages, (unsigned long long)l.damaged_messages,
                (unsigned long long)l.duplicates, (unsigned long long)l.acks_sent, (unsigned long long)l.naks_sent,
                (unsigned long long)l.acks_received, (unsigned long long)l.naks_received,
                (unsigned long long)bench.host.deliveries, (unsigned long long)bench.host.fetches,
                (unsigned long long)bench.host.fills_sent, (unsigned long long)bench.host.writebacks,
                (unsigned long long)bench.host.credit_polls, (unsigned long long)bench.sram.cycles,
                (unsigned long long)bench.sram.reads, (unsigned long long)bench.sram.writes,
                (unsigned long long)bench.model.frames_sent, (unsigned long long)bench.model.frames_delivered,
                (unsigned long long)bench.model.frames_dropped);
    }
#if VM_COVERAGE
    if (const char* coverage = getenv("TB_COVERAGE")) context->coveragep()->write(coverage);
#endif
#if VM_TRACE
    if (vcd) vcd->close();
#endif
    if (result.empty()) printf("PASS %s\n", scenario.name.c_str());
    else printf("FAIL %s: %s\n", scenario.name.c_str(), result.c_str());
    return result.empty() ? 0 : 1;
}
