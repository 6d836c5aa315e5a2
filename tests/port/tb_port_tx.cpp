// Self-checking testbench for port_tx: frames go in on the core side and the
// GMII byte stream is parsed back, checking preamble, padding, FCS and gap.
#include "Vport_tx.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <string>
#include <vector>

static int g_passed = 0, g_failed = 0;

static uint32_t crc32_bytes(const std::vector<uint8_t> &data) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t b : data) {
        crc ^= b;
        for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

struct TxFrame {
    std::vector<uint8_t> bytes;   // what the core hands over, whole words
    int length;                   // fr_bytes
    std::vector<uint8_t> expect;  // bytes expected on the wire before padding
};

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vport_tx> dut;
    VerilatedVcdC *trace = nullptr;
    std::string name;
    uint64_t tx_period, core_period, next_tx, next_core, now = 0;
    uint64_t tx_cycles = 0, core_cycles = 0;
    int errors = 0;
    uint32_t rng = 99;

    bool rst_tx = true, rst_core = true;
    int valid_percent = 100;

    // core side
    std::deque<TxFrame> queue;   // frames still to hand over
    size_t beat = 0;
    bool offering = false;
    int accepted = 0;            // frames fully handed over

    // wire side
    std::deque<std::vector<uint8_t>> expected;
    std::vector<uint8_t> received;
    bool in_frame = false;
    int idle_run = 1000;
    int min_gap = 1000;
    int max_gap = 0;
    int frames_ok = 0;
    int bad_frames = 0;          // truncated by a reset
    bool allow_cut = false;

    Bench(const std::string &n, uint64_t tx_ps, uint64_t core_ps) : name(n), tx_period(tx_ps), core_period(core_ps) {
        context.reset(new VerilatedContext);
        dut.reset(new Vport_tx(context.get()));
        if (getenv("PORT_VCD")) {
            context->traceEverOn(true);
            trace = new VerilatedVcdC;
            dut->trace(trace, 99);
            trace->open((std::string(getenv("PORT_VCD")) + "/" + n + ".vcd").c_str());
        }
        next_tx = tx_period / 2;
        next_core = core_period / 3;
        dut->clk_tx125 = 0;
        dut->clk_core = 0;
        dut->rst_tx125 = 1;
        dut->rst_core = 1;
        dut->fr_valid = 0;
        dut->fr_last = 0;
        dut->fr_bytes = 0;
        dut->fr_data = 0;
        dut->eval();
    }
    ~Bench() {
        if (trace) { trace->close(); delete trace; }
        dut->final();
    }

    void fail(const char *fmt, ...) __attribute__((format(printf, 2, 3))) {
        if (errors < 20) {
            va_list ap;
            va_start(ap, fmt);
            printf("  [%s] tx %llu core %llu: ", name.c_str(), (unsigned long long)tx_cycles,
                   (unsigned long long)core_cycles);
            vprintf(fmt, ap);
            printf("\n");
            va_end(ap);
        }
        errors++;
    }

    uint32_t random() {
        rng = rng * 1664525u + 1013904223u;
        return rng >> 8;
    }

    void add(int length, uint32_t seed, int words = -1) {
        TxFrame f;
        f.length = length;
        int n = words >= 0 ? words : (length + 7) / 8;
        if (n == 0) n = 1;
        f.bytes.resize(8 * n);
        for (auto &b : f.bytes) {
            seed = seed * 1103515245u + 12345u;
            b = (uint8_t)(seed >> 16);
        }
        int sent = length < 8 * n ? length : 8 * n;
        if (sent > 2048) sent = 2048;
        f.expect.assign(f.bytes.begin(), f.bytes.begin() + (sent < (int)f.bytes.size() ? sent : f.bytes.size()));
        queue.push_back(f);
    }

    void finish_wire_frame() {
        std::vector<uint8_t> r = received;
        received.clear();
        size_t i = 0;
        while (i < r.size() && r[i] == 0x55) i++;
        if (i != 7 || i >= r.size() || r[i] != 0xD5) {
            if (allow_cut) { bad_frames++; return; }
            fail("bad preamble (%zu bytes of 0x55)", i);
            return;
        }
        std::vector<uint8_t> body(r.begin() + i + 1, r.end());
        if (body.size() < 64 || crc32_bytes(std::vector<uint8_t>(body.begin(), body.end() - 4)) !=
                                    (uint32_t)(body[body.size() - 4] | body[body.size() - 3] << 8 |
                                               body[body.size() - 2] << 16 | (uint32_t)body[body.size() - 1] << 24)) {
            if (allow_cut) { bad_frames++; return; }
            fail("frame of %zu bytes with a bad FCS or too short", body.size());
            return;
        }
        body.resize(body.size() - 4);
        if (expected.empty()) {
            fail("unexpected frame of %zu bytes", body.size());
            return;
        }
        std::vector<uint8_t> want = expected.front();
        expected.pop_front();
        while (want.size() < 60) want.push_back(0);
        if (body != want) {
            if (allow_cut) {
                // a frame may have been flushed; try the next expectation
                while (!expected.empty() && body != want) {
                    want = expected.front();
                    expected.pop_front();
                    while (want.size() < 60) want.push_back(0);
                }
                if (body == want) { frames_ok++; return; }
            }
            fail("frame of %zu bytes differs from the expected %zu bytes", body.size(), want.size());
            return;
        }
        frames_ok++;
    }

    void tx_edge() {
        dut->clk_tx125 = 1;
        dut->eval();
        tx_cycles++;
        if (dut->tx_er) fail("tx_er asserted");
        if (dut->tx_en) {
            if (!in_frame) {
                if (idle_run < min_gap && frames_ok + bad_frames > 0) min_gap = idle_run;
                if (idle_run > max_gap && frames_ok + bad_frames > 0) max_gap = idle_run;
                in_frame = true;
            }
            received.push_back(dut->tx_data);
            idle_run = 0;
        } else {
            if (in_frame) {
                in_frame = false;
                finish_wire_frame();
            }
            idle_run++;
        }
        dut->rst_tx125 = rst_tx;
        dut->eval();
    }

    void core_edge() {
        dut->clk_core = 1;
        dut->eval();
        core_cycles++;
        dut->rst_core = rst_core;
        if (rst_core) {
            beat = 0;   // the frame is handed over again after a core reset
            offering = false;
        }
        dut->eval();
        // valid stays up until the transfer
        bool give = offering || (!rst_core && !queue.empty() && (int)(random() % 100) < valid_percent);
        offering = give;
        if (give) {
            const TxFrame &f = queue.front();
            size_t words = f.bytes.size() / 8;
            uint64_t word = 0;
            for (int i = 0; i < 8; i++) word |= (uint64_t)f.bytes[8 * beat + i] << (8 * i);
            dut->fr_valid = 1;
            dut->fr_data = word;
            dut->fr_last = beat + 1 == words;
            dut->fr_bytes = f.length;
        } else {
            dut->fr_valid = 0;
            dut->fr_last = 0;
        }
        dut->eval();
        // this transfer happens at the next rising edge
        if (give && dut->fr_ready) {
            offering = false;
            if (dut->fr_last) {
                expected.push_back(queue.front().expect);
                queue.pop_front();
                accepted++;
                beat = 0;
            } else {
                beat++;
            }
        }
    }

    void step() {
        uint64_t t = next_tx < next_core ? next_tx : next_core;
        now = t;
        context->time(now);
        if (t == next_tx) { tx_edge(); next_tx += tx_period; }
        if (t == next_core) { core_edge(); next_core += core_period; }
        if (trace) trace->dump(now);
        dut->clk_tx125 = 0;
        dut->clk_core = 0;
        dut->eval();
        if (trace) trace->dump(now + 1);
    }

    void run_tx(uint64_t n) {
        uint64_t end = tx_cycles + n;
        while (tx_cycles < end) step();
    }

    void power_on() {
        rst_tx = rst_core = true;
        run_tx(20);
        rst_tx = rst_core = false;
        run_tx(30);
    }

    void drain(uint64_t limit = 500000) {
        uint64_t end = tx_cycles + limit;
        while (tx_cycles < end && (!queue.empty() || !expected.empty() || in_frame)) step();
        run_tx(200);
    }

    void finish(int aborted_expected = 0) {
        if (!expected.empty() && !allow_cut) fail("%zu frames never sent", expected.size());
        uint32_t sent = dut->frames_sent, aborted = dut->frames_aborted;
        if (!allow_cut) {
            if ((int)sent != frames_ok) fail("frames_sent %u, frames seen %d", sent, frames_ok);
            if ((int)aborted != aborted_expected) fail("frames_aborted %u, expected %d", aborted, aborted_expected);
        } else {
            if ((int)sent != frames_ok) fail("frames_sent %u, good frames seen %d", sent, frames_ok);
            if ((int)(sent + aborted) != accepted)
                fail("sent %u + aborted %u != accepted %d", sent, aborted, accepted);
            if (aborted == 0) fail("nothing aborted");
        }
        if (min_gap < 12) fail("inter-frame gap of %d clocks", min_gap);
        bool ok = errors == 0;
        printf("%-24s %s  accepted %d sent %u aborted %u cut %d min gap %d\n", name.c_str(), ok ? "PASS" : "FAIL",
               accepted, sent, aborted, bad_frames, min_gap);
        if (ok) g_passed++; else g_failed++;
    }
};

static void tx_sizes() {
    Bench b("tx_sizes", 8000, 11111);
    b.power_on();
    int sizes[] = {1, 7, 8, 9, 59, 60, 61, 64, 100, 511, 1000, 1514, 1518, 2047};
    uint32_t seed = 1;
    for (int n : sizes) b.add(n, seed++);
    b.add(0, 3, 1);
    // length below the words given: extra words are skipped
    b.add(70, 4, 20);
    // length above the words given: clamped to the words
    b.add(500, 5, 10);
    b.drain();
    b.finish();
}

static void tx_line_rate() {
    Bench b("tx_back_to_back", 8000, 11111);
    b.power_on();
    for (int i = 0; i < 60; i++) b.add(60 + (i % 5), i);
    b.drain();
    // the FIFO never runs dry here, so every gap must be the minimum
    if (b.max_gap != 12) b.fail("gap of up to %d clocks between back-to-back frames", b.max_gap);
    b.finish();
}

static void tx_stalls() {
    Bench b("tx_stalls", 8000, 10989);
    b.power_on();
    b.valid_percent = 30;
    for (int i = 0; i < 80; i++) b.add(1 + (int)(b.random() % 1518), i);
    b.drain();
    b.finish();
}

static void tx_reset() {
    Bench b("tx_reset", 8000, 11111);
    b.power_on();
    b.allow_cut = true;
    for (int i = 0; i < 12; i++) b.add(400 + 10 * i, i);
    b.run_tx(1500);
    b.rst_tx = true;
    b.run_tx(40);
    b.rst_tx = false;
    // a frame offered in the first clock after the reset
    for (int i = 0; i < 5; i++) b.add(100 + i, 100 + i);
    b.run_tx(20000);
    // reset in mid-frame, then a short one on its own
    b.run_tx(700);
    b.rst_tx = true;
    b.run_tx(1);
    b.rst_tx = false;
    for (int i = 0; i < 5; i++) b.add(64, 200 + i);
    b.drain();
    b.finish();
}

static void tx_core_reset() {
    Bench b("tx_core_reset", 8000, 11111);
    b.power_on();
    b.valid_percent = 50;
    for (int i = 0; i < 10; i++) b.add(300, i);
    b.run_tx(600);
    // the frame being handed over is cut and handed over again after the reset
    b.rst_core = true;
    b.run_tx(5);
    b.rst_core = false;
    b.drain();
    b.finish();
}

static void tx_both_reset() {
    Bench b("tx_both_reset", 8000, 11111);
    b.power_on();
    for (int i = 0; i < 6; i++) b.add(200, i);
    b.run_tx(300);
    b.allow_cut = true;
    b.rst_tx = b.rst_core = true;
    b.run_tx(40);
    b.allow_cut = false;
    b.expected.clear();
    b.queue.clear();
    b.received.clear();
    b.in_frame = false;
    b.frames_ok = 0;
    b.rst_tx = b.rst_core = false;
    b.run_tx(5);
    if (b.dut->frames_sent != 0 || b.dut->frames_aborted != 0) b.fail("counts not restarted");
    for (int i = 0; i < 6; i++) b.add(90, 10 + i);
    b.drain();
    b.finish();
}

// A frame being handed over when the tx125 reset reaches the core side is
// published cut and aborted, never sent, and the next frames go out normally
static void tx_cut() {
    Bench b("tx_cut", 8000, 11111);
    b.power_on();
    b.valid_percent = 20;
    b.add(1000, 77);
    b.run_tx(200);
    if (b.accepted != 0 || b.beat == 0) b.fail("the frame is not in mid hand-over (%zu beats)", b.beat);
    b.rst_tx = true;
    b.run_tx(20);
    b.rst_tx = false;
    while (b.accepted == 0 && b.tx_cycles < 20000) b.step();
    if (b.accepted == 1 && !b.expected.empty()) b.expected.pop_back();
    b.valid_percent = 100;
    b.add(64, 78);
    b.add(200, 79);
    b.drain();
    b.finish(1);
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    tx_sizes();
    tx_line_rate();
    tx_stalls();
    tx_reset();
    tx_core_reset();
    tx_both_reset();
    tx_cut();
    printf("port_tx: %d passed, %d failed\n", g_passed, g_failed);
    return g_failed ? 1 : 0;
}
