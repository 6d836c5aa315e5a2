// Self-checking testbench for port_rx: frames are built and checksummed here,
// driven as a GMII byte stream, and every record is checked on the core side.
#include "Vport_rx.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <vector>

enum Verdict {
    TCP_OK = 0,
    EXCEPTION = 1,
    DROP_FCS = 2,
    DROP_LENGTH = 3,
    DROP_MAC_ERROR = 4,
    DROP_IP_CHECKSUM = 5,
    DROP_TCP_CHECKSUM = 6,
    DROP_HEADER = 7,
    DROP_FIFO_FULL = 8,
    DROP_PORT_RESET = 9,
};

static const char *verdict_name(int v) {
    static const char *names[] = {"TCP_OK", "EXCEPTION", "DROP_FCS", "DROP_LENGTH", "DROP_MAC_ERROR",
                                  "DROP_IP_CHECKSUM", "DROP_TCP_CHECKSUM", "DROP_HEADER",
                                  "DROP_FIFO_FULL", "DROP_PORT_RESET"};
    return (v >= 0 && v < 10) ? names[v] : "?";
}

// ---------------------------------------------------------------- frames

static uint32_t crc32_bytes(const std::vector<uint8_t> &data) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t b : data) {
        crc ^= b;
        for (int i = 0; i < 8; i++) crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0);
    }
    return ~crc;
}

static uint16_t ones_sum(const std::vector<uint8_t> &d, size_t from, size_t len, uint32_t start = 0) {
    uint32_t sum = start;
    for (size_t i = 0; i < len; i += 2) {
        uint32_t word = (uint32_t)d[from + i] << 8;
        if (i + 1 < len) word |= d[from + i + 1];
        sum += word;
    }
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return (uint16_t)sum;
}

struct Expect {
    int verdict = TCP_OK;
    uint64_t d0 = 0, d1 = 0, d2 = 0;
    int length = 0;
    int payload = 0;
    bool vlan = false;
    int vid = 0;
    std::vector<uint8_t> data;  // frame bytes without FCS
    // filled while driving
    bool seen_last = false;
    uint32_t time_at_last = 0;
    // filled when the record is taken
    bool taken = false;
    int publish_delay = 0;   // core cycles from the stamp to desc_valid
    int last_byte_delay = 0; // core cycles from the last byte to desc_valid
    int head_gap = 0;        // core cycles from the previous transfer to desc_valid
    int known_delay = 0;     // core cycles from the stamp to desc_pending or desc_valid
    int index = 0;
    std::string label;
};

struct Wire {
    std::vector<uint8_t> frame;  // bytes without FCS
    int preamble = 7;
    bool sfd = true;
    bool bad_fcs = false;
    int error_at = -1;    // rx_er with this byte (index into frame)
    int cut_at = -1;      // dv drops after this many frame bytes (no FCS)
    uint8_t bad_preamble = 0;  // nonzero: this byte replaces the third preamble byte
    int gap = 12;
};

struct TcpSpec {
    int vlan = -1;
    uint16_t ethertype = 0x0800;
    int second_tag = 0;     // ethertype after the tag
    int version = 4, ihl = 5;
    int total_length = -1;  // -1: computed
    bool mf = false;
    int frag_offset = 0;
    int protocol = 6;
    uint32_t src_ip = 0xC0A80A01, dst_ip = 0x0A000002;
    bool bad_ip_checksum = false;
    uint16_t sport = 49152, dport = 3260;
    uint32_t seq = 0x11223344, ack = 0x55667788;
    int doff = 5;
    uint8_t flags = 0x18;
    uint16_t window = 0xFFF0;
    bool bad_tcp_checksum = false;
    std::vector<uint8_t> payload;
    int extra_pad = 0;
};

static std::vector<uint8_t> make_payload(int n, uint32_t seed) {
    std::vector<uint8_t> p(n);
    for (int i = 0; i < n; i++) {
        seed = seed * 1103515245u + 12345u;
        p[i] = (uint8_t)(seed >> 16);
    }
    return p;
}

static std::vector<uint8_t> eth_header(int vlan, uint16_t type, int second_tag = 0) {
    std::vector<uint8_t> f = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
    if (vlan >= 0) {
        f.push_back(0x81); f.push_back(0x00);
        f.push_back((uint8_t)(vlan >> 8)); f.push_back((uint8_t)vlan);
        if (second_tag) { f.push_back(0x81); f.push_back(0x00); f.push_back(0x00); f.push_back(0x05); }
    }
    f.push_back(type >> 8); f.push_back(type & 0xFF);
    return f;
}

// Builds an IPv4/TCP frame and the record a correct receiver writes for it
// when it is good; callers override the verdict for the broken cases.
static Expect build_tcp(const TcpSpec &s) {
    std::vector<uint8_t> f = eth_header(s.vlan, s.ethertype, s.second_tag);
    size_t h = f.size();
    int hl = 4 * s.ihl, tl_hdr = 4 * s.doff;
    int seg = tl_hdr + (int)s.payload.size();
    int tl = s.total_length >= 0 ? s.total_length : hl + seg;
    // IP header
    f.push_back((uint8_t)((s.version << 4) | (s.ihl & 15)));
    f.push_back(0);
    f.push_back(tl >> 8); f.push_back(tl & 0xFF);
    f.push_back(0x12); f.push_back(0x34);
    uint16_t fo = (s.mf ? 0x2000 : 0) | (s.frag_offset & 0x1FFF);
    f.push_back(fo >> 8); f.push_back(fo & 0xFF);
    f.push_back(64); f.push_back((uint8_t)s.protocol);
    f.push_back(0); f.push_back(0);
    for (int i = 3; i >= 0; i--) f.push_back((uint8_t)(s.src_ip >> (8 * i)));
    for (int i = 3; i >= 0; i--) f.push_back((uint8_t)(s.dst_ip >> (8 * i)));
    while ((int)(f.size() - h) < hl) f.push_back(0x01);
    uint16_t ipc = ~ones_sum(f, h, hl);
    if (s.bad_ip_checksum) ipc ^= 0x0040;
    f[h + 10] = ipc >> 8; f[h + 11] = ipc & 0xFF;
    // TCP header and payload
    size_t t = f.size();
    f.push_back(s.sport >> 8); f.push_back(s.sport & 0xFF);
    f.push_back(s.dport >> 8); f.push_back(s.dport & 0xFF);
    for (int i = 3; i >= 0; i--) f.push_back((uint8_t)(s.seq >> (8 * i)));
    for (int i = 3; i >= 0; i--) f.push_back((uint8_t)(s.ack >> (8 * i)));
    f.push_back((uint8_t)(s.doff << 4)); f.push_back(s.flags);
    f.push_back(s.window >> 8); f.push_back(s.window & 0xFF);
    f.push_back(0); f.push_back(0);
    f.push_back(0); f.push_back(0);
    while ((int)(f.size() - t) < tl_hdr) f.push_back(0x01);
    f.insert(f.end(), s.payload.begin(), s.payload.end());
    // pseudo header, then the segment
    std::vector<uint8_t> ph;
    for (int i = 3; i >= 0; i--) ph.push_back((uint8_t)(s.src_ip >> (8 * i)));
    for (int i = 3; i >= 0; i--) ph.push_back((uint8_t)(s.dst_ip >> (8 * i)));
    ph.push_back(0); ph.push_back(6); ph.push_back(seg >> 8); ph.push_back(seg & 0xFF);
    uint16_t pre = ones_sum(ph, 0, ph.size());
    uint16_t tc = ~ones_sum(f, t, seg, pre);
    if (s.bad_tcp_checksum) tc ^= 0x0800;
    f[t + 16] = tc >> 8; f[t + 17] = tc & 0xFF;
    while (f.size() < 60) f.push_back(0);
    for (int i = 0; i < s.extra_pad; i++) f.push_back(0xEE);

    Expect e;
    e.verdict = TCP_OK;
    e.data = f;
    e.length = (int)f.size();
    e.payload = (int)s.payload.size();
    e.vlan = s.vlan >= 0;
    e.vid = s.vlan >= 0 ? (s.vlan & 0xFFF) : 0;
    int poff = (int)h + hl + tl_hdr;
    e.d0 = ((uint64_t)s.src_ip << 32) | s.dst_ip;
    e.d1 = ((uint64_t)s.sport << 48) | ((uint64_t)s.dport << 32) | s.seq;
    e.d2 = ((uint64_t)s.ack << 32) | ((uint64_t)s.window << 16) | ((uint64_t)s.flags << 8) | (uint64_t)poff;
    return e;
}

static Expect build_other(int vlan, uint16_t type, int length, uint32_t seed) {
    Expect e;
    e.data = eth_header(vlan, type);
    std::vector<uint8_t> body = make_payload(length - (int)e.data.size(), seed);
    e.data.insert(e.data.end(), body.begin(), body.end());
    e.verdict = EXCEPTION;
    e.length = length;
    e.vlan = vlan >= 0;
    e.vid = vlan >= 0 ? (vlan & 0xFFF) : 0;
    return e;
}

// --------------------------------------------------------------- harness

static int g_passed = 0, g_failed = 0;

// The arbiter's hold-off must cover this, see the specification's core frame path
static const int KNOWN_LIMIT = 16;

struct Symbol {
    uint8_t data;
    bool dv, er;
    int last_of;   // expectation index whose last byte this is, or -1
    int mark;      // scenario marker, or -1
};

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vport_rx> dut;
    VerilatedVcdC *trace = nullptr;
    uint64_t now = 0;
    uint64_t rx_period, core_period;
    uint64_t next_rx, next_core;
    uint64_t rx_cycles = 0, core_cycles = 0;
    uint32_t last_frames = 0, last_overflow = 0;
    uint32_t core_time = 0;
    std::string name;
    int errors = 0;

    // rx side
    std::deque<Symbol> line;
    int last_mark = -1;
    std::function<void(int)> on_mark;
    bool rst_rx = true;
    int pending_last = -1;

    // expectations
    std::vector<Expect> frames;   // every frame the MAC sees, in order
    size_t next_check = 0;        // next record expected
    int skipped = 0;              // frames taken as overflow
    bool allow_overflow = false;  // a frame may be lost to overflow or end as FIFO_FULL
    int fifo_full_seen = 0;
    int records = 0;
    int frames_base = 0;          // frames counted before the last restart

    // core side
    bool rst_core = true;
    int ready_percent = 100;
    bool stall = false;
    uint32_t rng = 12345;
    int reading = -1;             // expectation being read
    std::vector<uint64_t> words;
    int read_index = 0, words_total = 0;
    int read_addr = 0;
    bool read_pending = false;
    int read_pending_index = 0;
    int release_at = 0;
    bool have_release = false;
    int hold_releases = 0;        // release every n-th record only
    bool skip_data = false;       // take descriptors without reading the data
    int held = 0;
    int expect_ptr = 0;           // word address of the next record
    int stamp_min = 1000, stamp_max = -1000;
    bool ready_now = false;

    // descriptor timing
    bool valid_before = false;
    bool transfer_before = false;
    uint32_t valid_start = 0;
    bool known_before = false;
    uint32_t known_start = 0;
    uint32_t reset_end = 0;
    int known_max = -1000;
    uint32_t transfer_time = 0;

    Bench(const std::string &n, uint64_t rx_ps, uint64_t core_ps) : name(n), rx_period(rx_ps), core_period(core_ps) {
        context.reset(new VerilatedContext);
        dut.reset(new Vport_rx(context.get()));
        if (getenv("PORT_VCD")) {
            context->traceEverOn(true);
            trace = new VerilatedVcdC;
            dut->trace(trace, 99);
            trace->open((std::string(getenv("PORT_VCD")) + "/" + n + ".vcd").c_str());
        }
        next_rx = rx_period / 2;
        next_core = core_period / 3;
        dut->clk_rx = 0;
        dut->clk_core = 0;
        dut->rst_rx = 1;
        dut->rst_core = 1;
        dut->rx_dv = 0;
        dut->rx_er = 0;
        dut->rx_data = 0;
        dut->desc_ready = 0;
        dut->rd_en = 0;
        dut->rd_addr = 0;
        dut->release_valid = 0;
        dut->release_ptr = 0;
        dut->core_time = 0;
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
            printf("  [%s] rx %llu core %llu: ", name.c_str(), (unsigned long long)rx_cycles,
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

    // queue a frame on the line; seen=false for frames the MAC must not see
    int send(const Expect &e, const Wire &w, bool seen = true) {
        int index = -1;
        if (seen) {
            frames.push_back(e);
            index = (int)frames.size() - 1;
            frames[index].index = index;
        }
        std::vector<uint8_t> bytes = w.frame;
        uint32_t fcs = crc32_bytes(bytes);
        if (w.bad_fcs) fcs ^= 0x00010000;
        std::vector<uint8_t> wire;
        for (int i = 0; i < w.preamble; i++) wire.push_back(0x55);
        if (w.bad_preamble && w.preamble >= 3) wire[2] = w.bad_preamble;
        if (w.sfd) wire.push_back(0xD5);
        size_t frame_start = wire.size();
        if (w.cut_at >= 0) {
            wire.insert(wire.end(), bytes.begin(), bytes.begin() + w.cut_at);
        } else {
            wire.insert(wire.end(), bytes.begin(), bytes.end());
            for (int i = 0; i < 4; i++) wire.push_back((uint8_t)(fcs >> (8 * i)));
        }
        for (size_t i = 0; i < wire.size(); i++) {
            bool er = w.error_at >= 0 && i == frame_start + (size_t)w.error_at;
            line.push_back({wire[i], true, er, (i + 1 == wire.size()) ? index : -1, -1});
        }
        for (int i = 0; i < w.gap; i++) line.push_back({0, false, false, -1, -1});
        return index;
    }

    int send(const Expect &e) {
        Wire w;
        w.frame = e.data;
        return send(e, w);
    }

    void idle(int n, int mark = -1) {
        for (int i = 0; i < n; i++) line.push_back({0, false, false, -1, i == 0 ? mark : -1});
    }

    void rx_edge() {
        dut->clk_rx = 1;
        dut->eval();
        rx_cycles++;
        // the symbol driven last cycle has just been sampled
        if (pending_last >= 0) {
            frames[pending_last].seen_last = true;
            frames[pending_last].time_at_last = core_time;
            pending_last = -1;
        }
        Symbol s = {0, false, false, -1, -1};
        if (!line.empty()) {
            s = line.front();
            line.pop_front();
        }
        if (s.mark >= 0 && on_mark) on_mark(s.mark);
        dut->rx_data = s.data;
        dut->rx_dv = s.dv;
        dut->rx_er = s.er;
        dut->rst_rx = rst_rx;
        pending_last = s.last_of;
        dut->eval();
    }

    void check_record(const uint32_t *desc, int addr, int next) {
        uint64_t d[4];
        for (int i = 0; i < 4; i++) d[i] = ((uint64_t)desc[2 * i + 1] << 32) | desc[2 * i];
        int verdict = (int)((d[3] >> 44) & 15);
        int length = (int)((d[3] >> 29) & 0x7FF);
        int payload = (int)((d[3] >> 18) & 0x7FF);
        int vlan = (int)((d[3] >> 17) & 1);
        int vid = (int)((d[3] >> 5) & 0xFFF);
        int stamp = (int)(d[3] >> 48);
        records++;

        // overflow: earlier frames may have been lost
        while (allow_overflow && next_check < frames.size()) {
            const Expect &e = frames[next_check];
            bool same = length == e.length || (e.verdict == DROP_PORT_RESET && length == 0);
            if (same && (verdict == e.verdict || (verdict == DROP_FIFO_FULL &&
                                                  (e.verdict == TCP_OK || e.verdict == EXCEPTION))))
                break;
            skipped++;
            next_check++;
        }
        if (next_check >= frames.size()) {
            fail("unexpected record, verdict %s length %d", verdict_name(verdict), length);
            reading = -1;
            return;
        }
        Expect &e = frames[next_check];
        int index = (int)next_check;
        next_check++;
        int want_verdict = e.verdict;
        if (allow_overflow && verdict == DROP_FIFO_FULL && (e.verdict == TCP_OK || e.verdict == EXCEPTION)) {
            want_verdict = DROP_FIFO_FULL;
            fifo_full_seen++;
        }
        bool fields = want_verdict == TCP_OK;
        bool keep = want_verdict == TCP_OK || want_verdict == EXCEPTION;
        int want_length = e.verdict == DROP_PORT_RESET ? 0 : e.length;
        int want_words = keep ? (want_length + 7) / 8 : 0;
        if (verdict != want_verdict)
            fail("frame %d (%s): verdict %s, expected %s", index, e.label.c_str(), verdict_name(verdict),
                 verdict_name(want_verdict));
        if (length != want_length) fail("frame %d (%s): length %d, expected %d", index, e.label.c_str(), length, want_length);
        int want_payload = want_verdict == TCP_OK ? e.payload : 0;
        if (payload != want_payload) fail("frame %d: payload length %d, expected %d", index, payload, want_payload);
        bool want_vlan = e.verdict != DROP_PORT_RESET && e.vlan;
        if (vlan != (int)want_vlan || vid != (want_vlan ? e.vid : 0))
            fail("frame %d: vlan %d/%03x, expected %d/%03x", index, vlan, vid, want_vlan, e.vid);
        if (((d[3] >> 40) & 15) != 0 || (d[3] & 31) != 0) fail("frame %d: D3 zero bits set", index);
        uint64_t w0 = fields ? e.d0 : 0, w1 = fields ? e.d1 : 0, w2 = fields ? e.d2 : 0;
        if (d[0] != w0 || d[1] != w1 || d[2] != w2)
            fail("frame %d (%s): D0..D2 %016llx %016llx %016llx, expected %016llx %016llx %016llx", index,
                 e.label.c_str(), (unsigned long long)d[0], (unsigned long long)d[1], (unsigned long long)d[2],
                 (unsigned long long)w0, (unsigned long long)w1, (unsigned long long)w2);
        if (e.seen_last && want_verdict != DROP_PORT_RESET) {
            int lag = (int)(int16_t)(uint16_t)(e.time_at_last - stamp);
            if (lag < stamp_min) stamp_min = lag;
            if (lag > stamp_max) stamp_max = lag;
            if (lag < 1 || lag > 2) fail("frame %d: stamp %d lags the last byte by %d core cycles", index, stamp, lag);
        }
        e.taken = true;
        e.publish_delay = (int)(int16_t)(uint16_t)(valid_start - stamp);
        e.last_byte_delay = (int)(int16_t)(uint16_t)(valid_start - e.time_at_last);
        e.head_gap = (int)(int16_t)(uint16_t)(valid_start - transfer_time);

        // A record must be known to the arbiter within KNOWN_LIMIT of its
        // stamp, however busy the read port, unless it was published before
        // the head ahead of it was taken or before the core reset ended.
        e.known_delay = (int)(int16_t)(uint16_t)(known_start - stamp);
        bool known_late = (int)(int16_t)(uint16_t)(known_start - transfer_time) > 1 &&
                          (int)(int16_t)(uint16_t)(known_start - reset_end) > 1;
        if (known_late && want_verdict != DROP_PORT_RESET) {
            if (e.known_delay > known_max) known_max = e.known_delay;
            if (e.known_delay > KNOWN_LIMIT || e.known_delay < 0)
                fail("frame %d (%s): known %d core cycles after its stamp, limit %d", index, e.label.c_str(),
                     e.known_delay, KNOWN_LIMIT);
        }
        transfer_time = core_time;
        if (addr != ((expect_ptr + 4) & 1023) || next != ((expect_ptr + 4 + want_words) & 1023))
            fail("frame %d: desc_addr %d desc_next %d, expected %d %d", index, addr, next, (expect_ptr + 4) & 1023,
                 (expect_ptr + 4 + want_words) & 1023);
        expect_ptr = (expect_ptr + 4 + want_words) & 1023;
        // read the data words
        reading = index;
        words.assign(want_words, 0);
        for (int i = 0; i < want_length && keep; i++) words[i / 8] |= (uint64_t)e.data[i] << (8 * (i % 8));
        read_index = 0;
        words_total = skip_data ? 0 : want_words;
        read_addr = addr;
        release_at = next;
    }

    void core_edge() {
        dut->clk_core = 1;
        dut->eval();
        core_cycles++;
        core_time = (uint32_t)core_cycles & 0xFFFF;

        // data read issued last cycle
        if (read_pending) {
            uint64_t got = dut->rd_data;
            if (reading >= 0 && got != words[read_pending_index])
                fail("frame %d word %d: %016llx, expected %016llx", reading, read_pending_index,
                     (unsigned long long)got, (unsigned long long)words[read_pending_index]);
            read_pending = false;
        }

        dut->core_time = core_time;
        dut->rst_core = rst_core;
        dut->rd_en = 0;
        dut->release_valid = 0;
        dut->desc_ready = 0;
        dut->eval();

        // The counts move by at most one frame a core cycle, and only back to
        // zero at a restart, so a glitch out of a synchronizer shows here.
        uint32_t frames_now = dut->frames_count, overflow_now = dut->overflow_count;
        if ((frames_now != 0 && frames_now < last_frames) || frames_now > last_frames + 1)
            fail("frames_count steps from %u to %u in one core cycle", last_frames, frames_now);
        if ((overflow_now != 0 && overflow_now < last_overflow) || overflow_now > last_overflow + 1)
            fail("overflow_count steps from %u to %u in one core cycle", last_overflow, overflow_now);
        last_frames = frames_now;
        last_overflow = overflow_now;

        // first clock on which each record is offered
        if (dut->desc_valid && (!valid_before || transfer_before)) valid_start = core_time;
        valid_before = dut->desc_valid;
        bool known = dut->desc_pending || dut->desc_valid;
        if (known && (!known_before || transfer_before)) known_start = core_time;
        known_before = known;
        if (rst_core) reset_end = core_time;
        transfer_before = false;

        if (rst_core) {
            // the core forgets what it held; records taken are gone
            reading = -1;
            have_release = false;
            held = 0;
            if (dut->desc_valid) fail("desc_valid while rst_core is high");
            dut->desc_ready = 1;
            dut->eval();
            return;
        }

        if (reading >= 0) {
            if (read_index < words_total) {
                dut->rd_en = 1;
                dut->rd_addr = (read_addr + read_index) & 1023;
                read_pending = true;
                read_pending_index = read_index;
                read_index++;
            }
            if (read_index >= words_total) {
                reading = -1;
                have_release = true;
                held++;
                if (held > hold_releases) {
                    dut->release_valid = 1;
                    dut->release_ptr = release_at;
                    held = 0;
                    have_release = false;
                }
            }
            dut->eval();
            return;
        }

        bool ready = !stall && (int)(random() % 100) < ready_percent;
        dut->desc_ready = ready;
        dut->eval();
        if (ready && dut->desc_valid) {
            transfer_before = true;
            uint32_t desc[8];
            for (int i = 0; i < 8; i++) desc[i] = dut->desc[i];
            check_record(desc, dut->desc_addr, dut->desc_next);
        } else if (have_release && stall) {
            // stalled core still gives back what it read
            dut->release_valid = 1;
            dut->release_ptr = release_at;
            have_release = false;
            held = 0;
        }
        dut->eval();
    }

    void step() {
        uint64_t t_rx = next_rx, t_core = next_core;
        uint64_t t = t_rx < t_core ? t_rx : t_core;
        now = t;
        context->time(now);
        if (t == t_rx) {
            rx_edge();
            next_rx += rx_period;
        }
        if (t == t_core) {
            core_edge();
            next_core += core_period;
        }
        if (trace) trace->dump(now);
        // both clocks fall right after their rising edges; only rising edges matter
        dut->clk_rx = 0;
        dut->clk_core = 0;
        dut->eval();
        if (trace) trace->dump(now + 1);
    }

    void run_rx(uint64_t n) {
        uint64_t end = rx_cycles + n;
        while (rx_cycles < end) step();
    }

    void run_core(uint64_t n) {
        uint64_t end = core_cycles + n;
        while (core_cycles < end) step();
    }

    // release both resets (power on) and wait for the unit to settle
    void power_on() {
        rst_rx = true;
        rst_core = true;
        run_rx(20);
        rst_rx = false;
        rst_core = false;
        run_rx(20);
    }

    // run until the line is empty and every frame has been checked
    void drain(uint64_t limit = 400000) {
        uint64_t end = rx_cycles + limit;
        while (rx_cycles < end) {
            step();
            if (line.empty() && next_check >= frames.size() && reading < 0 && !read_pending) break;
        }
        run_rx(200);
    }

    void finish() {
        if (next_check < frames.size()) {
            if (allow_overflow) {
                skipped += (int)(frames.size() - next_check);
            } else {
                fail("%d frames without a record (next: %s)", (int)(frames.size() - next_check),
                     frames[next_check].label.c_str());
            }
        }
        uint32_t counted = dut->frames_count;
        if (counted != frames.size() - frames_base)
            fail("frames_count %u, expected %d", counted, (int)(frames.size() - frames_base));
        if ((int)dut->overflow_count != skipped)
            fail("overflow_count %d, expected %d", (int)dut->overflow_count, skipped);
        bool ok = errors == 0;
        printf("%-24s %s  frames %zu records %d overflow %d fifo_full %d stamp lag %d..%d known by %d\n",
               name.c_str(), ok ? "PASS" : "FAIL", frames.size() - frames_base, records, skipped, fifo_full_seen,
               stamp_min, stamp_max, known_max);
        if (ok) g_passed++; else g_failed++;
    }
};

static Expect tcp(TcpSpec s, const std::string &label) {
    Expect e = build_tcp(s);
    e.label = label;
    return e;
}

static Expect with(Expect e, int verdict, const std::string &label) {
    e.verdict = verdict;
    e.label = label;
    return e;
}

// ------------------------------------------------------------- scenarios

static void good_sizes(uint64_t core_ps) {
    Bench b("good_sizes", 8000, core_ps);
    b.power_on();
    int sizes[] = {0, 1, 5, 6, 7, 8, 9, 100, 511, 1000, 1459, 1460};
    uint32_t seq = 1000;
    for (int n : sizes) {
        TcpSpec s;
        s.payload = make_payload(n, n + 7);
        s.seq = seq;
        seq += n;
        s.flags = n ? 0x18 : 0x10;
        b.send(tcp(s, "payload " + std::to_string(n)));
    }
    // IP and TCP options
    for (int ihl : {6, 10, 15}) {
        TcpSpec s;
        s.ihl = ihl;
        s.payload = make_payload(33, ihl);
        b.send(tcp(s, "ihl " + std::to_string(ihl)));
    }
    for (int doff : {6, 8, 15}) {
        TcpSpec s;
        s.doff = doff;
        s.payload = make_payload(17, doff);
        s.flags = 0x02;
        b.send(tcp(s, "doff " + std::to_string(doff)));
    }
    {
        TcpSpec s;
        s.ihl = 15;
        s.doff = 15;
        s.vlan = 0x0FFF;
        s.payload = make_payload(1518 - 18 - 120, 3);
        b.send(tcp(s, "largest headers"));
    }
    // Ethernet padding beyond the IP total length is stored but not payload
    {
        TcpSpec s;
        s.payload = make_payload(3, 9);
        s.extra_pad = 40;
        b.send(tcp(s, "padding"));
    }
    b.drain();
    b.finish();
}

static void vlan_frames() {
    Bench b("vlan", 8000, 11111);
    b.power_on();
    for (int n : {0, 6, 2, 200, 1460}) {
        TcpSpec s;
        s.vlan = 0x2ABC;
        s.payload = make_payload(n, n);
        b.send(tcp(s, "tagged " + std::to_string(n)));
    }
    Expect arp = build_other(0x0005, 0x0806, 60, 1);
    arp.label = "tagged arp";
    b.send(arp);
    TcpSpec s;
    s.vlan = 0x0123;
    s.second_tag = 1;
    s.payload = make_payload(10, 1);
    b.send(with(build_tcp(s), EXCEPTION, "double tag"));
    b.drain();
    b.finish();
}

static void non_tcp() {
    Bench b("non_tcp_and_fragments", 8000, 11111);
    b.power_on();
    Expect arp = build_other(-1, 0x0806, 60, 2);
    arp.label = "arp";
    b.send(arp);
    Expect v6 = build_other(-1, 0x86DD, 300, 3);
    v6.label = "ipv6";
    b.send(v6);
    TcpSpec s;
    s.payload = make_payload(40, 4);
    s.protocol = 17;
    b.send(with(build_tcp(s), EXCEPTION, "udp"));
    s.protocol = 6;
    s.mf = true;
    b.send(with(build_tcp(s), EXCEPTION, "more fragments"));
    s.mf = false;
    s.frag_offset = 185;
    b.send(with(build_tcp(s), EXCEPTION, "fragment offset"));
    s.frag_offset = 1;
    s.vlan = 7;
    b.send(with(build_tcp(s), EXCEPTION, "tagged fragment"));
    b.drain();
    b.finish();
}

static void errors_case() {
    Bench b("frame_errors", 8000, 11111);
    b.power_on();
    TcpSpec s;
    s.payload = make_payload(100, 5);
    Expect good = build_tcp(s);
    Wire w;
    w.frame = good.data;

    Wire bad = w;
    bad.bad_fcs = true;
    b.send(with(good, DROP_FCS, "bad fcs"), bad);

    TcpSpec ip = s;
    ip.bad_ip_checksum = true;
    b.send(with(build_tcp(ip), DROP_IP_CHECKSUM, "bad ip checksum"));

    TcpSpec tc = s;
    tc.bad_tcp_checksum = true;
    b.send(with(build_tcp(tc), DROP_TCP_CHECKSUM, "bad tcp checksum"));
    tc.payload = make_payload(1, 5);
    b.send(with(build_tcp(tc), DROP_TCP_CHECKSUM, "bad tcp checksum odd"));

    Wire er = w;
    er.error_at = 50;
    b.send(with(good, DROP_MAC_ERROR, "rx_er"), er);
    er.error_at = -1;
    er.bad_preamble = 0x5D;
    Expect no_length = good;
    no_length.length = 0;
    b.send(with(no_length, DROP_MAC_ERROR, "bad preamble"), er);
    Wire nosfd = w;
    nosfd.sfd = false;
    nosfd.frame.clear();
    nosfd.cut_at = 0;
    Expect e0 = good;
    e0.length = 0;
    e0.vlan = false;
    b.send(with(e0, DROP_MAC_ERROR, "no sfd"), nosfd);
    // a good frame after the errors
    b.send(with(good, TCP_OK, "good after errors"));

    // lengths
    TcpSpec runt = s;
    runt.payload.clear();
    Expect r = build_tcp(runt);
    r.data.resize(59);
    r.length = 59;
    b.send(with(r, DROP_LENGTH, "runt 63"));
    Expect r1 = r;
    r1.data.resize(1);
    r1.length = 1;
    r1.vlan = false;
    b.send(with(r1, DROP_LENGTH, "runt 5"));
    TcpSpec big = s;
    big.payload = make_payload(1461, 6);
    b.send(with(build_tcp(big), DROP_LENGTH, "1519 untagged"));
    big.vlan = 10;
    b.send(with(build_tcp(big), DROP_LENGTH, "1523 tagged"));
    big.payload = make_payload(1460, 6);
    b.send(with(build_tcp(big), TCP_OK, "1522 tagged"));
    TcpSpec jumbo = s;
    jumbo.payload = make_payload(2500, 8);
    Expect j = build_tcp(jumbo);
    j.length = 2047;
    b.send(with(j, DROP_LENGTH, "jumbo"));

    // headers
    TcpSpec h = s;
    h.version = 6;
    b.send(with(build_tcp(h), DROP_HEADER, "version 6"));
    h = s;
    h.ihl = 4;
    b.send(with(build_tcp(h), DROP_HEADER, "ihl 4"));
    h = s;
    h.total_length = 20 + 20 + 101;
    b.send(with(build_tcp(h), DROP_HEADER, "total length beyond frame"));
    h = s;
    h.total_length = 16;
    b.send(with(build_tcp(h), DROP_HEADER, "total length below header"));
    h = s;
    h.payload.clear();
    h.total_length = 20 + 19;
    b.send(with(build_tcp(h), DROP_HEADER, "tcp header cut by total length"));
    h = s;
    h.doff = 4;
    b.send(with(build_tcp(h), DROP_HEADER, "doff 4"));
    h = s;
    h.payload = make_payload(10, 1);
    h.doff = 5;
    {
        // data offset 15 in a segment of 30 bytes
        Expect e = build_tcp(h);
        size_t t = 14 + 20;
        e.data[t + 12] = 0xF0;
        // recompute the TCP checksum so that only the offset is wrong
        e.data[t + 16] = e.data[t + 17] = 0;
        std::vector<uint8_t> ph = {0xC0, 0xA8, 0x0A, 0x01, 0x0A, 0x00, 0x00, 0x02, 0, 6, 0, 30};
        uint16_t tcs = ~ones_sum(e.data, t, 30, ones_sum(ph, 0, ph.size()));
        e.data[t + 16] = tcs >> 8;
        e.data[t + 17] = tcs & 0xFF;
        b.send(with(e, DROP_HEADER, "doff beyond segment"));
    }
    {
        // frame ends inside the IP options
        TcpSpec o = s;
        o.ihl = 15;
        o.vlan = 1;
        o.payload.clear();
        Expect e = build_tcp(o);
        e.data.resize(60);
        e.length = 60;
        b.send(with(e, DROP_LENGTH, "ends in ip header"));
    }
    b.drain();
    b.finish();
}

// two causes in one frame, where the earlier one in the verdict order wins
static void verdict_order() {
    Bench b("verdict_order", 8000, 11111);
    b.power_on();
    TcpSpec s;
    s.payload = make_payload(100, 12);

    TcpSpec ip = s;
    ip.bad_ip_checksum = true;
    Wire fcs;
    fcs.frame = build_tcp(ip).data;
    fcs.bad_fcs = true;
    b.send(with(build_tcp(ip), DROP_FCS, "fcs before ip checksum"), fcs);

    Expect arp = build_other(-1, 0x0806, 60, 3);
    Wire arp_fcs;
    arp_fcs.frame = arp.data;
    arp_fcs.bad_fcs = true;
    b.send(with(arp, DROP_FCS, "fcs before exception"), arp_fcs);

    TcpSpec h = ip;
    h.version = 6;
    b.send(with(build_tcp(h), DROP_HEADER, "version before ip checksum"));

    h = ip;
    h.total_length = 20 + 20 + 101;
    b.send(with(build_tcp(h), DROP_IP_CHECKSUM, "ip checksum before total length"));

    h = s;
    h.total_length = 20 + 20 + 101;
    h.protocol = 17;
    b.send(with(build_tcp(h), DROP_HEADER, "total length before not tcp"));

    h = ip;
    h.protocol = 17;
    b.send(with(build_tcp(h), DROP_IP_CHECKSUM, "ip checksum before not tcp"));

    h = s;
    h.mf = true;
    h.doff = 4;
    b.send(with(build_tcp(h), EXCEPTION, "fragment before data offset"));

    h = s;
    h.doff = 4;
    h.bad_tcp_checksum = true;
    b.send(with(build_tcp(h), DROP_HEADER, "data offset before tcp checksum"));

    h = s;
    h.protocol = 17;
    h.bad_tcp_checksum = true;
    b.send(with(build_tcp(h), EXCEPTION, "not tcp before tcp checksum"));

    b.send(with(build_tcp(s), TCP_OK, "good after the pairs"));
    b.drain();
    b.finish();
}

// back-to-back frames with a one-clock gap and no preamble, then a storm of
// one-clock frames
static void minimum_gap() {
    Bench b("minimum_gap", 8000, 11111);
    b.power_on();
    for (int i = 0; i < 40; i++) {
        TcpSpec s;
        s.payload = make_payload(i % 3 == 0 ? 0 : (i * 37) % 300, i);
        s.sport = 1000 + i;
        Expect e = build_tcp(s);
        e.label = "tight " + std::to_string(i);
        Wire w;
        w.frame = e.data;
        w.preamble = 0;
        w.gap = 1;
        b.send(e, w);
    }
    for (int i = 0; i < 60; i++) {
        Expect e;
        e.verdict = (i & 1) ? DROP_LENGTH : DROP_MAC_ERROR;
        e.length = 0;
        e.label = "pulse " + std::to_string(i);
        Wire w;
        w.preamble = (i & 1) ? 0 : 1;
        w.sfd = i & 1;
        w.cut_at = 0;
        w.gap = 1;
        b.send(e, w);
    }
    TcpSpec s;
    s.payload = make_payload(64, 1);
    Expect e = build_tcp(s);
    e.label = "after storm";
    Wire w;
    w.frame = e.data;
    w.gap = 1;
    w.preamble = 1;
    b.send(e, w);
    b.drain();
    b.finish();
}

// the core stops taking records until the FIFO overflows
static void overflow() {
    Bench b("fifo_overflow", 8000, 11111);
    b.allow_overflow = true;
    b.power_on();
    b.stall = true;
    for (int i = 0; i < 300; i++) {
        TcpSpec s;
        // lengths differ so that a lost frame is recognised
        s.payload = make_payload((i % 5 == 0) ? 700 + i : 6 + i, i);
        s.seq = i;
        Expect e = build_tcp(s);
        if (i % 7 == 3) {
            e.data[20] ^= 1;   // IP checksum error, a descriptor-only record
            e.verdict = DROP_IP_CHECKSUM;
        }
        e.label = "burst " + std::to_string(i);
        b.send(e);
    }
    b.run_rx(300 * 200);
    b.stall = false;
    b.ready_percent = 70;
    // frames after the core resumes must all arrive
    b.drain();
    b.allow_overflow = false;
    size_t before = b.frames.size();
    for (int i = 0; i < 20; i++) {
        TcpSpec s;
        s.payload = make_payload(i * 50, i);
        b.send(tcp(s, "after " + std::to_string(i)));
    }
    b.drain();
    if (b.next_check != b.frames.size()) b.fail("frames after the overflow were lost");
    if (b.skipped == 0 || b.fifo_full_seen == 0) b.fail("overflow not exercised (lost %d, fifo full %d)", b.skipped, b.fifo_full_seen);
    (void)before;
    b.finish();
}

// rx reset in mid-frame while the core drains, and a frame that starts in the
// first clock after the reset
static void rx_reset_mid_frame() {
    Bench b("rx_reset_mid_frame", 8000, 11111);
    b.power_on();
    b.ready_percent = 20;
    for (int i = 0; i < 6; i++) {
        TcpSpec s;
        s.payload = make_payload(200, i);
        b.send(tcp(s, "before " + std::to_string(i)));
    }
    TcpSpec cut;
    cut.payload = make_payload(300, 77);
    Expect c = build_tcp(cut);
    c.label = "cut by reset";
    c.verdict = DROP_PORT_RESET;
    c.vlan = false;
    b.send(c);
    // mark the line 100 bytes into the cut frame
    size_t position = b.line.size() - 12 - 4 - 230;
    b.line[position].mark = 1;
    b.idle(50);
    // a frame that starts during the reset is never seen
    TcpSpec hidden;
    hidden.payload = make_payload(40, 9);
    Expect hid = build_tcp(hidden);
    Wire hw;
    hw.frame = hid.data;
    hw.gap = 0;
    b.send(hid, hw, false);
    b.idle(1);
    TcpSpec after;
    after.payload = make_payload(90, 10);
    Expect a = build_tcp(after);
    a.label = "first after reset";
    b.send(a);
    // The MAC's reset copy is one register behind rst_rx, so the release
    // comes a clock ahead of the first preamble byte.
    size_t after_start = b.line.size() - 12 - 4 - a.data.size() - 8;
    b.line[after_start - 1].mark = 2;
    b.on_mark = [&](int mark) {
        if (mark == 1) b.rst_rx = true;
        if (mark == 2) b.rst_rx = false;
    };
    b.drain();
    b.finish();
}

// rx reset a few clocks around a frame end: the frame keeps its own verdict
// once the MAC has seen rx_dv fall, and is a DROP_PORT_RESET before that
static void rx_reset_at_end() {
    Bench b("rx_reset_at_frame_end", 8000, 11111);
    b.power_on();
    int offset = 0;
    b.on_mark = [&](int mark) {
        if (mark == 1) b.rst_rx = true;
        if (mark == 2) b.rst_rx = false;
    };
    for (offset = 0; offset < 7; offset++) {
        TcpSpec s;
        s.payload = make_payload(61 + offset, offset);
        Expect e = build_tcp(s);
        e.label = "reset " + std::to_string(offset) + " after end";
        if (offset < 2) {
            e.verdict = DROP_PORT_RESET;
            e.vlan = false;
        }
        Wire w;
        w.frame = e.data;
        w.gap = 0;
        b.send(e, w);
        b.idle(offset);
        b.idle(10, 1);
        b.idle(20, 2);
    }
    b.drain();
    b.finish();
}

// the rx side stays in reset while the core drains every whole frame
static void rx_reset_mid_drain() {
    Bench b("rx_reset_mid_drain", 8000, 11111);
    b.power_on();
    b.stall = true;
    for (int i = 0; i < 12; i++) {
        TcpSpec s;
        s.payload = make_payload(300, i);
        b.send(tcp(s, "queued " + std::to_string(i)));
    }
    b.run_rx(12 * 400);
    b.rst_rx = true;
    b.run_rx(10);
    b.stall = false;
    b.ready_percent = 50;
    // long reset with traffic on the line that must be ignored
    for (int i = 0; i < 5; i++) {
        TcpSpec s;
        s.payload = make_payload(100, i);
        Expect e = build_tcp(s);
        Wire w;
        w.frame = e.data;
        b.send(e, w, false);
    }
    b.run_rx(3000);
    if (b.next_check != b.frames.size()) b.fail("only %d of %d frames drained during rx reset", (int)b.next_check, (int)b.frames.size());
    if (b.dut->desc_valid) b.fail("descriptor offered after the drain");
    b.rst_rx = false;
    b.run_rx(1);
    TcpSpec s;
    s.payload = make_payload(10, 1);
    b.send(tcp(s, "after reset"));
    b.drain();
    b.finish();
}

// the core resets alone in mid-traffic and asserts desc_ready in the first
// clock after the reset
static void core_reset() {
    Bench b("core_reset", 8000, 11111);
    b.power_on();
    b.ready_percent = 30;
    b.hold_releases = 2;
    for (int i = 0; i < 30; i++) {
        TcpSpec s;
        s.payload = make_payload((i * 91) % 700, i);
        b.send(tcp(s, "frame " + std::to_string(i)));
    }
    b.run_rx(3000);
    b.rst_core = true;
    b.run_core(7);
    b.rst_core = false;
    b.ready_percent = 100;
    b.drain();
    b.run_rx(2000);
    b.finish();
}

// both sides in reset together: pointers and counts restart
static void both_reset() {
    Bench b("both_reset", 8000, 11111);
    b.power_on();
    b.stall = true;
    for (int i = 0; i < 10; i++) {
        TcpSpec s;
        s.payload = make_payload(100, i);
        b.send(tcp(s, "lost " + std::to_string(i)));
    }
    b.run_rx(10 * 250);
    b.rst_rx = true;
    b.rst_core = true;
    b.run_rx(30);
    b.frames.clear();
    b.next_check = 0;
    b.expect_ptr = 0;
    b.rst_rx = false;
    b.rst_core = false;
    b.stall = false;
    b.run_rx(5);
    if (b.dut->frames_count != 0) b.fail("frames_count %u after restart", b.dut->frames_count);
    for (int i = 0; i < 10; i++) {
        TcpSpec s;
        s.payload = make_payload(100 + i, i);
        b.send(tcp(s, "new " + std::to_string(i)));
    }
    b.drain();
    b.finish();
}

// Time from the stamp to desc_valid for frames that end on an idle port, for
// the shortest and longest frames of each kind. The arbiter's hold-off
// relies on this bound. Then a backlog behind a stalled core, taken without
// data reads so that the read port is free: each queued record must follow
// the transfer of the one ahead within the time of one descriptor fetch.
static const int PUBLISH_LIMIT = 20;
static const int QUEUE_GAP_LIMIT = 6;

static void publish_latency(const std::string &name, uint64_t rx_ps, uint64_t core_ps) {
    Bench b(name, rx_ps, core_ps);
    b.power_on();
    std::vector<int> groups;   // 0 minimum, 1 maximum
    for (int i = 0; i < 48; i++) {
        int kind = i % 6;
        Expect e;
        Wire w;
        TcpSpec s;
        s.sport = (uint16_t)(2000 + i);
        switch (kind) {
        case 0: s.payload = make_payload(6, i); e = tcp(s, "shortest tcp"); break;
        case 1: s.payload = make_payload(1460, i); e = tcp(s, "longest tcp"); break;
        case 2: s.vlan = 33; s.payload = make_payload(1460, i); e = tcp(s, "longest tagged tcp"); break;
        case 3: e = build_other(-1, 0x0806, 60, i); e.label = "shortest exception"; break;
        case 4: e = build_other(-1, 0x86DD, 1514, i); e.label = "longest exception"; break;
        default: s.payload = make_payload(1460, i); e = with(build_tcp(s), DROP_FCS, "longest fcs drop"); w.bad_fcs = true; break;
        }
        w.frame = e.data;
        // the gap lets the core read and release the frame before the next
        // one ends, and steps the phase between the clocks
        w.gap = 400 + 3 * i;
        b.send(e, w);
        groups.push_back(kind == 0 || kind == 3 ? 0 : 1);
    }
    b.drain();
    int worst[2] = {-1000, -1000}, best[2] = {1000, 1000}, last_worst[2] = {-1000, -1000};
    for (size_t i = 0; i < groups.size(); i++) {
        const Expect &e = b.frames[i];
        if (!e.taken) continue;
        int g = groups[i];
        if (e.publish_delay > worst[g]) worst[g] = e.publish_delay;
        if (e.publish_delay < best[g]) best[g] = e.publish_delay;
        if (e.last_byte_delay > last_worst[g]) last_worst[g] = e.last_byte_delay;
        if (e.publish_delay > PUBLISH_LIMIT || e.publish_delay < 0)
            b.fail("frame %zu (%s, %d bytes): desc_valid %d core cycles after its stamp, limit %d", i,
                   e.label.c_str(), e.length, e.publish_delay, PUBLISH_LIMIT);
    }
    printf("  [%s] stamp to desc_valid: minimum frames %d..%d, maximum frames %d..%d core cycles "
           "(last byte to desc_valid at most %d and %d)\n",
           name.c_str(), best[0], worst[0], best[1], worst[1], last_worst[0], last_worst[1]);

    // backlog behind a stalled core
    size_t first = b.frames.size();
    b.stall = true;
    b.skip_data = true;
    for (int i = 0; i < 6; i++) {
        TcpSpec s;
        s.sport = (uint16_t)(3000 + i);
        s.payload = make_payload(i & 1 ? 1460 : 6, i);
        Expect e = tcp(s, "queued " + std::to_string(i));
        Wire w;
        w.frame = e.data;
        w.gap = 12;
        b.send(e, w);
    }
    b.run_rx(12000);
    b.stall = false;
    b.drain();
    int gap_worst = -1000;
    for (size_t i = first + 1; i < b.frames.size(); i++) {
        const Expect &e = b.frames[i];
        if (!e.taken) continue;
        if (e.head_gap > gap_worst) gap_worst = e.head_gap;
        if (e.head_gap > QUEUE_GAP_LIMIT)
            b.fail("queued record %zu offered %d core cycles after the one ahead was taken, limit %d", i - first,
                   e.head_gap, QUEUE_GAP_LIMIT);
    }
    printf("  [%s] queued records offered %d core cycles at most after the previous transfer\n", name.c_str(),
           gap_worst);
    b.finish();
}

// random mix of everything with a core that takes records irregularly
static void random_mix(uint32_t seed, uint64_t rx_ps, uint64_t core_ps) {
    Bench b("random_mix_" + std::to_string(seed), rx_ps, core_ps);
    b.rng = seed;
    b.power_on();
    b.ready_percent = 60;
    b.hold_releases = 1;
    uint32_t r = seed;
    auto rnd = [&](int n) {
        r = r * 1103515245u + 12345u;
        return (int)((r >> 8) % (uint32_t)n);
    };
    for (int i = 0; i < 400; i++) {
        int kind = rnd(10);
        TcpSpec s;
        s.payload = make_payload(rnd(4) == 0 ? rnd(1461) : rnd(80), i);
        s.seq = r;
        s.sport = (uint16_t)r;
        s.flags = (uint8_t)(r >> 8);
        s.window = (uint16_t)(r >> 12);
        if (rnd(3) == 0) {
            s.vlan = rnd(4096);
            if (s.payload.size() > 1456) s.payload.resize(1456);
        }
        if (rnd(3) == 0) s.ihl = 5 + rnd(11);
        if (rnd(3) == 0) s.doff = 5 + rnd(11);
        int room = 1500 - 4 * s.ihl - 4 * s.doff;
        if ((int)s.payload.size() > room) s.payload.resize(room);
        Expect e;
        Wire w;
        switch (kind) {
        case 0: e = with(build_tcp(s), DROP_FCS, "fcs"); w.bad_fcs = true; break;
        case 1: s.bad_tcp_checksum = true; e = with(build_tcp(s), DROP_TCP_CHECKSUM, "tcp csum"); break;
        case 2: s.mf = true; e = with(build_tcp(s), EXCEPTION, "fragment"); break;
        case 3: e = build_other(s.vlan, 0x0806, 60 + rnd(200), i); e.label = "other"; break;
        default: e = tcp(s, "tcp"); break;
        }
        w.frame = e.data;
        w.gap = 1 + rnd(20);
        w.preamble = rnd(8);
        char detail[96];
        snprintf(detail, sizeof detail, " %d L%d v%d ihl%d doff%d pre%d gap%d", i, e.length, s.vlan, s.ihl, s.doff,
                 w.preamble, w.gap);
        e.label += detail;
        b.send(e, w);
    }
    b.drain();
    b.finish();
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    good_sizes(11111);
    good_sizes(10989);
    vlan_frames();
    non_tcp();
    errors_case();
    verdict_order();
    minimum_gap();
    overflow();
    rx_reset_mid_frame();
    rx_reset_at_end();
    rx_reset_mid_drain();
    core_reset();
    both_reset();
    publish_latency("publish_latency", 8000, 11111);
    publish_latency("publish_latency_fast_rx", 7992, 11112);
    publish_latency("publish_latency_slow_rx", 8008, 11100);
    random_mix(1, 8000, 11111);
    random_mix(2, 7996, 11115);
    random_mix(3, 8004, 10700);
    printf("port_rx: %d passed, %d failed\n", g_passed, g_failed);
    return g_failed ? 1 : 0;
}
