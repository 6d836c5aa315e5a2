// Testbench models against a stand-in device, and every checker on a bad input
#include "bench.h"
#include "../model/table.h"
#include <algorithm>
#include <cstring>
#include <map>

class StandIn : public Device {
public:
    Scheduler s;
    LinkEnd adapter{LinkEnd::ADAPTER};
    Serializer serializer;
    Deserializer deserializer;
    int lane_skew_ps[10] = {0};
    bool sram_on = true, sram_skip_drive = false, sram_conflict = false;
    bool loop_frames = true;
    int bad_fcs_on_loop = 0, short_gap_on_loop = 0;
    Pins* p = nullptr;
    std::function<void(int, const Bytes&)> on_loop;
    ps_t last_poll[8] = {0};

    // received frames per port, for the PHY checks
    std::vector<Bytes> rx_frames[4];
    int rx_errors[4] = {0};

    // adapter traffic
    uint32_t next_ticket = 0, freed_seen[8] = {0}, buffers[8] = {0}, taken[8] = {0};
    std::map<int, Bytes> sent_payloads;
    std::deque<int> waiting_payloads;
    uint64_t reg_requests = 0, commands = 0, fills = 0, tx_frames = 0, credit_counts = 0, bad_fills = 0;
    std::map<uint32_t, int> fetch_conn;
    // answers to commands and register requests held back, to be sent later or in another order
    bool hold_answers = false;
    std::deque<Message> held_answers;
    void answer(const Message& r) {
        if (hold_answers) held_answers.push_back(r);
        else adapter.send(r);
    }
    void release_answers(bool reversed) {
        if (reversed) std::reverse(held_answers.begin(), held_answers.end());
        for (auto& r : held_answers) adapter.send(r);
        held_answers.clear();
    }
    std::map<int, Context> expected_fill;
    uint64_t sram_errors = 0, sram_reads_checked = 0;

    StandIn() {
        adapter.boot_count = 0;
        adapter.deliver = [this](const Message& m) { downstream(m); };
        adapter.on_up = [this](bool cold, const Message& init) {
            // a warm link-up changes no credit
            for (int q = 0; cold && q < 8; q++) {
                buffers[q] = (uint32_t)(init.beats[1 + q] >> 32);
                freed_seen[q] = taken[q] = (uint32_t)init.beats[1 + q];
            }
            for (int port = 0; cold && port < 4; port++) {
                Message m;
                m.beats.push_back(8ull << 60 | (uint64_t)port << 46 | tx_frames);
                adapter.send(m);
            }
        };
    }

    void downstream(const Message& m) {
        uint64_t h = m.header();
        switch (m.type()) {
        case 1: {
            fills++;
            int conn = (int)(h >> 32 & 0xFFFF);
            uint32_t id = (uint32_t)h;
            if (!fetch_conn.count(id) || fetch_conn[id] != conn || m.beats.size() != 9) bad_fills++;
            else for (int w = 0; w < 8; w++) if (m.beats[1 + w] != expected_fill[conn][w]) { bad_fills++; break; }
            break;
        }
        case 2: {
            commands++;
            Message r;
            r.beats.push_back(4ull << 60 | (h >> 44 & 0xF) << 44 | (h >> 32 & 0xFF) << 32 | (h >> 16 & 0xFFFF) << 16);
            answer(r);
            break;
        }
        case 3: {
            credit_counts++;
            int q = (int)(h >> 45 & 7);
            uint32_t count = (uint32_t)h;
            if ((int32_t)(count - freed_seen[q]) > 0) freed_seen[q] = count;
            break;
        }
        case 4: {
            reg_requests++;
            Message r;
            r.beats.push_back(5ull << 60 | (h >> 40 & 0xFF) << 40 | (h >> 24 & 0xFFFF) << 24);
            r.beats.push_back(0x1234000000000000ull | (h >> 24 & 0xFFFF));
            answer(r);
            break;
        }
        case 5: {
            tx_frames++;
            int port = (int)(h >> 46 & 3);
            Message c;
            c.beats.push_back(8ull << 60 | (uint64_t)port << 46 | tx_frames);
            adapter.send(c);
            break;
        }
        default:
            TB_ERROR("stand-in: unexpected downstream %s", describe(m).c_str());
        }
    }

    // queue a delivery if the queue has a credit
    bool deliver(int queue, int bytes, bool low_class) {
        if ((int32_t)(buffers[queue] + freed_seen[queue] - taken[queue]) <= 0) {
            if (s.now - last_poll[queue] > 2000000) {
                last_poll[queue] = s.now;
                Message m;
                m.beats.push_back(7ull << 60 | (uint64_t)queue << 45);
                adapter.send(m);
            }
            return false;
        }
        taken[queue]++;
        int ticket = next_ticket++ & 0x3FF;
        Bytes payload = payload_for(ticket, 0, bytes);
        sent_payloads[ticket] = payload;
        int offset = 0;
        bool first = true;
        do {
            int chunk = low_class ? std::min(256, bytes - offset) : bytes - offset;
            Message m;
            bool last = offset + chunk >= bytes;
            m.beats.push_back(1ull << 60 | (uint64_t)queue << 45 | (uint64_t)first << 44 | (uint64_t)last << 43 |
                              (uint64_t)chunk << 32 | 5ull << 16 | (uint64_t)ticket << 6);
            if (first) {
                m.beats.push_back((uint64_t)ticket << 32 | (uint32_t)ticket);
                m.beats.push_back((uint64_t)bytes << 29);
            }
            for (int i = 0; i < chunk; i += 8) {
                uint64_t b = 0;
                for (int k = 0; k < 8 && i + k < chunk; k++) b |= (uint64_t)payload[offset + i + k] << (8 * k);
                m.beats.push_back(b);
            }
            adapter.send(m);
            offset += chunk;
            first = false;
        } while (offset < bytes);
        return true;
    }

    void fetch(int conn, uint32_t id, const Context& expect) {
        fetch_conn[id] = conn;
        expected_fill[conn] = expect;
        Message m;
        m.beats.push_back(3ull << 60 | (uint64_t)conn << 32 | id);
        adapter.send(m);
    }

    // device side clocks
    void start(Pins& pins) {
        p = &pins;
        up_edge(1000e3);
        tx_edge(0, 2000e3);
        sram_edge(3000e3);
        mdc_edge(5000e3);
    }
    void up_edge(double t_fs) {
        s.at((ps_t)(t_fs / 1000), [this, t_fs] {
            p->up_clk ^= 1;
            p->up_data = serializer.next_ui([this] { return adapter.next_block(); });
            up_edge(t_fs + 1e9 / 600.0);
        });
    }

    // RGMII: sample at RXC edges, optionally send every frame back on TX
    uint8_t low_nibble[4] = {0};
    bool rx_dv[4] = {false};
    Bytes rx_bytes[4];
    bool in_frame[4] = {false};
    bool rx_er[4] = {false};
    std::deque<std::pair<uint8_t, int>> tx_bytes[4];  // byte, 1 = TX_EN
    bool tx_latched[4] = {false};
    void rx_edge(int port, bool rising, const Pins& before) {
        uint8_t nibble = (before.rgmii_rxd >> (4 * port)) & 0xF;
        bool ctl = (before.rgmii_rx_ctl >> port) & 1;
        if (rising) { low_nibble[port] = nibble; rx_dv[port] = ctl; return; }
        bool er = rx_dv[port] ^ ctl;
        if (rx_dv[port]) {
            in_frame[port] = true;
            rx_bytes[port].push_back((uint8_t)(nibble << 4 | low_nibble[port]));
            if (er) rx_er[port] = true;
        } else if (in_frame[port]) {
            in_frame[port] = false;
            Bytes& b = rx_bytes[port];
            bool ok = b.size() > 12 && b[7] == 0xD5 && !rx_er[port];
            if (ok) {
                size_t n = b.size();
                uint32_t fcs = b[n - 4] | b[n - 3] << 8 | b[n - 2] << 16 | (uint32_t)b[n - 1] << 24;
                ok = crc32(b.data() + 8, n - 12) == fcs;
            }
            if (ok) {
                Bytes frame(b.begin() + 8, b.end());
                rx_frames[port].push_back(frame);
                if (loop_frames) {
                    if (bad_fcs_on_loop > 0) { frame[frame.size() - 1] ^= 1; bad_fcs_on_loop--; }
                    for (int i = 0; i < 8; i++) tx_bytes[port].push_back({i < 7 ? 0x55 : 0xD5, 1});
                    for (uint8_t x : frame) tx_bytes[port].push_back({x, 1});
                    if (on_loop) on_loop(port, frame);
                    int gap = 12;
                    if (short_gap_on_loop > 0) { gap = 6; short_gap_on_loop--; }
                    for (int i = 0; i < gap; i++) tx_bytes[port].push_back({0, 0});
                }
            } else {
                rx_errors[port]++;
            }
            b.clear();
            rx_er[port] = false;
        }
    }
    void tx_edge(int phase, double t_fs) {
        s.at((ps_t)(t_fs / 1000), [this, phase, t_fs] {
            for (int port = 0; port < 4; port++) {
                auto& q = tx_bytes[port];
                std::pair<uint8_t, int> b = q.empty() ? std::make_pair((uint8_t)0, 0) : q.front();
                if (phase == 0) {
                    tx_latched[port] = !q.empty();
                    p->rgmii_txd = (p->rgmii_txd & ~(0xF << (4 * port))) | ((b.first & 0xF) << (4 * port));
                    p->rgmii_tx_ctl = (p->rgmii_tx_ctl & ~(1 << port)) | (b.second << port);
                } else if (tx_latched[port]) {
                    p->rgmii_txd = (p->rgmii_txd & ~(0xF << (4 * port))) | ((b.first >> 4) << (4 * port));
                    q.pop_front();
                }
            }
            p->rgmii_txc = phase == 0 ? 0xF : 0;
            tx_edge(!phase, t_fs + 4e6);
        });
    }

    // SRAM: writes then reads back, no turnaround cycles
    struct SramOp { bool valid, write; uint32_t a; uint64_t d; };
    SramOp ops[3] = {};   // set after the last, second and third edge ago
    uint64_t sram_cycle = 0;
    std::map<uint32_t, uint64_t> written;
    void sram_edge(double t_fs) {
        s.at((ps_t)(t_fs / 1000), [this, t_fs] {
            p->sram_clk = 1;
            // an op set after edge m is sampled at m+1; its data is on the bus at m+3
            SramOp& old = ops[2];
            if (old.valid && !old.write) {
                sram_reads_checked++;
                if (written.count(old.a) && (p->sram_bus & ((1ull << 36) - 1)) != written[old.a]) sram_errors++;
            }
            ops[2] = ops[1]; ops[1] = ops[0];
            SramOp op = {false, false, 0, 0};
            uint64_t c = sram_cycle++;
            if (sram_on && c < 400) {
                op.valid = true;
                op.write = c < 64 || (c % 3 == 0 && c < 300);
                op.a = op.write ? (uint32_t)(c * 977 % 4096) : (uint32_t)((c - 64) * 977 % 4096);
                if (!op.write && !written.count(op.a)) op.valid = false;
                op.d = (c * 0x123456789ull) & ((1ull << 36) - 1);
                if (op.valid && op.write) written[op.a] = op.d;
            }
            ops[0] = op;
            p->sram_a = op.a;
            p->sram_we_n = !(op.valid && op.write);
            p->sram_ce_n = !op.valid;
            p->sram_adv_ld_n = 0;
            p->sram_oe_n = 0;
            s.after(600, [this] {
                // data of the write that the SRAM takes at the next edge
                SramOp& w = ops[2];
                bool drive = w.valid && w.write && !(sram_skip_drive && sram_cycle == 40);
                p->sram_dq_out = drive ? w.d : 0;
                p->sram_dq_enable = drive ? (1ull << 36) - 1 : 0;
                if (sram_conflict && sram_cycle >= 200 && sram_cycle < 220) p->sram_dq_enable = 1;
            });
            s.after(4000, [this] { p->sram_clk = 0; });
            sram_edge(t_fs + 8e6);
        });
    }

    // MDIO: read register 1 of each PHY, clause 22
    std::deque<int> mdio_bits[2];
    uint16_t mdio_result[4] = {0};
    int mdio_reads = 0;
    void mdio_read(int bus, int phy_address) {
        for (int i = 0; i < 32; i++) mdio_bits[bus].push_back(1);
        int frame = 0x1 << 12 | 0x2 << 10 | phy_address << 5 | 1;
        mdio_bits[bus].push_back(0);
        for (int i = 12; i >= 0; i--) mdio_bits[bus].push_back(frame >> i & 1);
        for (int i = 0; i < 18; i++) mdio_bits[bus].push_back(-1 - (phy_address << 8) - i);
    }
    int mdio_capture[2] = {0};
    void mdc_edge(double t_fs) {
        s.at((ps_t)(t_fs / 1000), [this, t_fs] {
            if (!p->mdc) {
                p->mdc = 3;
                for (int bus = 0; bus < 2; bus++) {
                    if (mdio_bits[bus].empty()) continue;
                    int b = mdio_bits[bus].front();
                    if (b < 0) {
                        int i = (-1 - b) & 0xFF, address = (-1 - b) >> 8;
                        if (i >= 1) mdio_capture[bus] = mdio_capture[bus] << 1 | ((p->mdio_bus >> bus) & 1);
                        if (i == 17) { mdio_result[address] = (uint16_t)mdio_capture[bus]; mdio_reads++; }
                    }
                }
            } else {
                p->mdc = 0;
                for (int bus = 0; bus < 2; bus++) {
                    if (mdio_bits[bus].empty()) { p->mdio_enable &= ~(1 << bus); continue; }
                    mdio_bits[bus].pop_front();
                    if (mdio_bits[bus].empty()) { p->mdio_enable &= ~(1 << bus); continue; }
                    int b = mdio_bits[bus].front();
                    if (b >= 0) {
                        p->mdio_enable |= 1 << bus;
                        p->mdio_out = (p->mdio_out & ~(1 << bus)) | (b << bus);
                    } else {
                        p->mdio_enable &= ~(1 << bus);
                    }
                }
            }
            mdc_edge(t_fs + 200e6);
        });
    }

    // link receive: each lane sampled in the middle of its own eye
    uint16_t ui_bits = 0;
    void dn_clock_edge() {
        int latest = 0;
        for (int lane = 0; lane < 10; lane++) {
            int skew = lane_skew_ps[lane];
            if (skew > latest) latest = skew;
            s.after(833 + skew, [this, lane] { ui_bits = (ui_bits & ~(1 << lane)) | (p->dn_data >> lane & 1) << lane; });
        }
        s.after(834 + latest, [this] {
            Block b;
            if (deserializer.push_ui(ui_bits, b)) adapter.receive_block(b);
            bool was = adapter.rx_locked;
            adapter.rx_locked = deserializer.locked;
            if (was && !deserializer.locked) adapter.receiver_unlocked();
        });
    }

    Pins prev;
    ps_t now_step = 0;
    Pins before;
    ps_t next_event() override { return s.next(); }
    void eval(ps_t t, Pins& pins) override {
        if (t != now_step) { before = prev; now_step = t; }
        s.run_due(t);
        if (pins.dn_clk != prev.dn_clk) dn_clock_edge();
        uint8_t rxc_change = pins.rgmii_rxc ^ prev.rgmii_rxc;
        for (int port = 0; port < 4; port++)
            if (rxc_change >> port & 1) rx_edge(port, pins.rgmii_rxc >> port & 1, before);
        pins.phy_reset_n = 1;
        pins.resolve();
        prev = pins;
    }
};

static int failures = 0;
static void expect(bool ok, const char* what) {
    printf("%s %s\n", ok ? "ok  " : "FAIL", what);
    if (!ok) failures++;
}
static int errors_now() { return Log::get().errors; }

int main(int argc, char** argv) {
    bool verbose = argc > 1 && !strcmp(argv[1], "-v");
    Log::get().quiet = !verbose;
    StandIn device;
    Bench bench(&device);
    for (int p = 0; p < 4; p++) bench.phy[p]->follow_phy_reset = true;
    // the stand-in samples at its pins, with no data delay to balance a clock route
    for (int p = 0; p < 4; p++) bench.phy[p]->clock_route_delay = 0;
    bench.host_ppm = 150;
    int skews[10] = {0, 120, 250, 60, 310, 0, 180, 90, 240, 30};
    memcpy(bench.lane_skew_ps, skews, sizeof skews);
    memcpy(device.lane_skew_ps, skews, sizeof skews);
    bench.lane_jitter_ps = 150;
    for (int lane = 0; lane < 10; lane++) device.lane_skew_ps[lane] += 75;
    bench.host.link.check_align_period = true;
    bench.start();
    device.start(bench.pins);
    auto& host = bench.host;
    auto& model = bench.model;

    // committed deliveries against what the stand-in sent
    uint64_t committed = 0, wrong = 0;
    bench.host.on_delivery = [&](const Delivery& d) {
        committed++;
        if (!device.sent_payloads.count(d.ticket) || device.sent_payloads[d.ticket] != d.payload) wrong++;
    };

    // link-up
    bool up = bench.run_until([&] { return host.link.up() && device.adapter.up(); }, us(20));
    expect(up, "link trains and comes up cold with the host 150 ppm fast and lanes skewed up to 310 ps");
    expect(host.link.cold_ups == 1 && device.adapter.boot_count == host.link.boot_count, "first link-up is cold and hands over the boot count");

    // traffic both ways with faults
    host.corrupt_upstream_count = 3;
    host.corrupt_downstream_count = 2;
    host.drop_upstream_count = 1;
    host.lose_credit_messages = 2;
    bench.sched.at(bench.now() + us(30), [&] { host.drop_downstream_count = 1; });
    bench.sched.at(bench.now() + us(60), [&] { host.repeat_downstream_count = 1; for (int i = 0; i < 4; i++) host.read_register(0x200 + i); });
    int delivered_target = 300, queued = 0;
    Context ctx = {1, 2, 3, 4, 5, 6, 7, 8};
    host.memory[9] = ctx;
    host.known_ids.insert(9);
    for (int i = 0; i < 20; i++) host.read_register(0x100 + i);
    bench.sched.at(bench.now() + us(35), [&] { for (int i = 0; i < 4; i++) host.read_register(0x180 + i); });
    host.flush();
    device.fetch(9, 100, ctx);
    device.fetch(9, 101, ctx);
    bench.run_until([&] {
        while (queued < delivered_target && device.adapter.fresh_pending() < 8 &&
               device.deliver(queued % 3, 20 + (queued * 37) % 300, queued % 5 == 0))
            queued++;
        return queued >= delivered_target && committed >= (uint64_t)delivered_target;
    }, us(300));
    printf("     committed %llu of %d queued, %llu wrong; adapter dmg %llu naks rx %llu dup %llu/%llu; reg %llu\n",
           (unsigned long long)committed, queued, (unsigned long long)wrong, (unsigned long long)device.adapter.damaged_messages,
           (unsigned long long)host.link.naks_received, (unsigned long long)host.link.duplicates,
           (unsigned long long)device.adapter.duplicates, (unsigned long long)device.reg_requests);
    expect(committed == (uint64_t)delivered_target && wrong == 0, "every upstream delivery committed once, in order, with its bytes");
    expect(host.link.damaged_messages >= 3 && host.link.naks_sent >= 3, "damaged upstream messages are detected and NAKed");
    expect(device.adapter.damaged_messages >= 2 && host.link.naks_received >= 1, "damaged downstream messages draw NAKs and go-back-N resends");
    expect(device.reg_requests == 28 && device.fills == 2 && device.bad_fills == 0, "register requests and fills arrive once each (dropped and repeated messages included)");
    expect(host.link.duplicates + device.adapter.duplicates >= 1, "a repeated message is discarded as a duplicate");
    expect(host.credit_messages_lost == 2, "two credit messages lost, the queues did not stall");
    expect(host.fetches == 2 && host.fills_sent == 2, "fetches answered with fills after the host latency");
    expect(host.link.align_received > 0 && host.link.align_errors == 0, "ALIGN blocks arrive once every 1,024 blocks");

    // warm retrain: nothing lost
    printf("     commands %llu, resent %llu\n", (unsigned long long)device.commands, (unsigned long long)host.link.resent_messages);
    uint64_t before_retrain = committed;
    host.retrain();
    queued = 0;
    bench.run_until([&] {
        while (queued < 100 && device.deliver(3, 64 + queued, false)) queued++;
        return queued >= 100 && committed >= before_retrain + 100;
    }, bench.now() + us(60));
    printf("     committed %llu (+%llu), ups %llu cold %llu\n", (unsigned long long)committed, (unsigned long long)(committed - before_retrain),
           (unsigned long long)host.link.link_ups, (unsigned long long)host.link.cold_ups);
    expect(committed == before_retrain + 100 && host.link.link_ups == 2 && host.link.cold_ups == 1, "warm retrain in mid-traffic loses nothing");

    // host reboot: cold, unacknowledged deliveries are discarded on both sides
    uint64_t discarded = 0;
    bench.host.on_discarded = [&](const Delivery&) { discarded++; };
    queued = 0;
    bench.run_until([&] {
        while (queued < 30 && device.deliver(4, 900, false)) queued++;
        return queued >= 30;
    }, bench.now() + us(10));
    bench.run_until([&] { return false; }, bench.now() + ns(300));
    host.reboot(us(1));
    bool cold = bench.run_until([&] { return host.link.up() && host.link.cold_ups == 2; }, bench.now() + us(40));
    expect(cold, "a host reboot brings the link back cold");
    uint64_t after_reboot = committed;
    queued = 0;
    bench.run_until([&] {
        while (queued < 20 && device.deliver(1, 100, true)) queued++;
        return queued >= 20 && committed >= after_reboot + 20;
    }, bench.now() + us(40));
    expect(committed == after_reboot + 20, "credits re-based after the reboot, traffic flows");

    // retrain announcing a number 1,479 past the adapter's next, once every
    // upstream message is acknowledged but two deliveries of queue 5 that
    // the host never takes
    bench.run_until([&] { return device.adapter.idle(); }, bench.now() + us(40));
    bench.run_until([&] { return false; }, bench.now() + us(2));
    uint64_t adapter_colds = device.adapter.cold_ups;
    int errors_before = errors_now();
    host.queue_buffers[5] = 2;
    host.corrupt_upstream_until_down = true;
    device.deliver(5, 64, false);
    device.deliver(5, 64, false);
    bench.run_until([&] { return false; }, bench.now() + us(6));
    uint64_t lost = host.upstream_lost, before_lost = committed;
    host.link.expect_up_relative = true;
    host.link.expect_up_offset = 1479;
    host.retrain();
    bool back = bench.run_until([&] { return host.link.up() && device.adapter.up() && host.link.link_ups == 4; },
                                bench.now() + us(40));
    uint64_t after_jump = committed;
    queued = 0;
    bench.run_until([&] {
        while (queued < 20 && device.deliver(2, 100, false)) queued++;
        return queued >= 20 && committed >= after_jump + 20;
    }, bench.now() + us(40));
    expect(back && host.link.out_of_range_ups == 1 && device.adapter.cold_ups == adapter_colds + 1 &&
               committed == after_jump + 20 && errors_now() == errors_before,
           "an expected number outside the adapter's range restarts cold with equal boot counts, traffic flows");

    // queue 5's credit after that restart is its two free buffers, so while
    // the host holds them the third delivery waits
    uint64_t after_rebase = committed;
    host.hold_queue(5, us(3));
    queued = 0;
    bench.run_until([&] {
        while (queued < 6 && device.deliver(5, 64, false)) queued++;
        return queued >= 6 && committed >= after_rebase + 6;
    }, bench.now() + us(40));
    expect(lost >= 2 && before_lost == after_jump && host.upstream_lost == lost && committed == after_rebase + 6 &&
               host.in_use[5] <= 2 && errors_now() == errors_before,
           "two deliveries lost on the link before that restart, the host offers both buffers again, queue 5 flows");

    // PHY models against the stand-in's RGMII receiver, with drifting clocks
    ModelConn& c = model.add_connection(5, 0, 2);
    (void)c;
    std::vector<uint64_t> serials[4];
    for (int port = 0; port < 4; port++) {
        for (int i = 0; i < 6; i++) {
            uint64_t s = model.make_tcp(5, i == 0 ? 6 : i == 1 ? 1460 : 100 * i, F_ACK | F_PSH, port);
            serials[port].push_back(s);
            bench.phy[port]->send(model.frame(s).bytes, (int64_t)s);
        }
    }
    bench.phy[2]->send(model.frame(model.make_tcp(5, 50, F_ACK, 2)).bytes, 7, 12, 20);  // RX_ER
    uint64_t tx_before[4];
    for (int p = 0; p < 4; p++) tx_before[p] = bench.phy[p]->tx_frames;
    device.on_loop = [&](int port, const Bytes& frame) { model.host_transmits(port, Bytes(frame.begin(), frame.end() - 4)); };
    bench.run_until([&] {
        for (int p = 0; p < 4; p++) if (!bench.phy[p]->idle() || !device.tx_bytes[p].empty()) return false;
        return true;
    }, bench.now() + us(60));
    bench.run_until([&] { return false; }, bench.now() + us(1));
    bool frames_ok = true;
    for (int port = 0; port < 4; port++) {
        if (device.rx_frames[port].size() != 6) frames_ok = false;
        for (size_t i = 0; i < device.rx_frames[port].size() && i < 6; i++)
            if (device.rx_frames[port][i] != model.frame(serials[port][i]).bytes) frames_ok = false;
    }
    expect(frames_ok, "RGMII receive: every frame decodes bit-exact on all four ports with +-100 ppm and drifting clocks");
    expect(device.rx_errors[2] == 1 && device.rx_errors[0] == 0, "RGMII receive: RX_ER marks the frame");
    bool loop_ok = true;
    for (int p = 0; p < 4; p++) if (bench.phy[p]->tx_frames - tx_before[p] != (p == 2 ? 6u : 6u)) loop_ok = false;
    expect(loop_ok, "RGMII transmit: the PHY models decode every frame sent back to them");
    double ppm2 = bench.phy[2]->current_ppm();
    expect(ppm2 != bench.phy[2]->ppm, "PHY clock drifts around its offset");

    // clock loss cuts the frame on the wire
    uint64_t cut_serial = model.make_tcp(5, 1400, F_ACK, 1);
    bench.phy[1]->send(model.frame(cut_serial).bytes, (int64_t)cut_serial);
    bench.run_until([&] { return false; }, bench.now() + us(3));
    bench.phy[1]->stop_clock(us(2));
    bench.run_until([&] { return false; }, bench.now() + us(5));
    expect(model.frame(cut_serial).cut && bench.phy[1]->clock_running(), "a stopped receive clock cuts the frame and restarts");

    // MDIO reads of the PHYs' status
    device.mdio_read(0, 1);
    device.mdio_read(1, 3);
    bench.phy[3]->link_up = false;
    bench.run_until([&] { return device.mdio_reads >= 2; }, bench.now() + us(40));
    expect(device.mdio_result[1] == 0x796D && device.mdio_result[3] == 0x7949, "MDIO: status register shows link up on PHY1 and down on PHY3");

    // SRAM: 400 cycles of writes and reads with no turnaround
    expect(device.sram_reads_checked > 100 && device.sram_errors == 0 && bench.sram.undriven_writes == 0 &&
               bench.sram.conflicts == 0, "SRAM: read data two clocks after the address, writes with no dead cycle");

    int clean_errors = errors_now();
    expect(clean_errors == 0, "no testbench error in the clean run");

    // every checker once on a bad input
    printf("-- checks on bad inputs --\n");
    device.sram_cycle = 0;
    device.sram_skip_drive = true;
    device.sram_conflict = true;
    bench.run_until([&] { return false; }, bench.now() + us(4));
    expect(bench.sram.undriven_writes >= 1, "SRAM flags a write whose data the FPGA does not drive");
    printf("     conflicts %llu\n", (unsigned long long)bench.sram.conflicts);
    expect(bench.sram.conflicts >= 1, "SRAM flags a bus conflict");

    int e1 = errors_now();
    device.bad_fcs_on_loop = 1;
    device.short_gap_on_loop = 1;
    bench.phy[0]->send(model.frame(model.make_tcp(5, 64, F_ACK, 0)).bytes, 9);
    bench.phy[0]->send(model.frame(model.make_tcp(5, 64, F_ACK, 0)).bytes, 10);
    bench.phy[0]->send(model.frame(model.make_tcp(5, 64, F_ACK, 0)).bytes, 11);
    bench.run_until([&] { return false; }, bench.now() + us(5));
    expect(bench.phy[0]->tx_errors >= 1 && errors_now() >= e1 + 2, "PHY transmit side flags a bad FCS and a short inter-frame gap");

    int e2 = errors_now();
    model.add_connection(6, 0, 1);
    model.insert_issued(6);
    model.insert_answered(6, 0);
    uint64_t s1 = model.make_tcp(6, 100, F_ACK, 0), s2 = model.make_tcp(6, 100, F_ACK, 0);
    model.frame_ended(s1, bench.now(), false);
    model.frame_ended(s2, bench.now(), false);
    Delivery d;
    d.queue = 1; d.conn_id = 6; d.kind = K_HIT; d.port = 0;
    d.flags = F_ACK; d.window = 65535;
    d.ack = (uint32_t)s1;
    d.seq = model.connection(6)->rcv_nxt;
    d.payload = model.frame(s1).spec.payload;
    d.payload[10] ^= 0x40;
    model.delivered(d);
    expect(errors_now() == e2 + 1, "model flags a payload byte that differs");
    d.payload[10] ^= 0x40;
    model.delivered(d);
    expect(errors_now() == e2 + 2, "model flags a frame delivered twice");
    d.ack = (uint32_t)s2;
    d.seq += 3;
    d.payload = model.frame(s2).spec.payload;
    model.delivered(d);
    expect(errors_now() == e2 + 3, "model flags a delivery that does not start at rcv_nxt");
    uint64_t s3 = model.make_tcp_at(6, model.connection(6)->rcv_nxt + 5000, 100, F_ACK, 0);
    model.frame_ended(s3, bench.now(), false);
    d.ack = (uint32_t)s3;
    d.seq = model.frame(s3).spec.seq;
    d.payload = model.frame(s3).spec.payload;
    model.delivered(d);
    expect(errors_now() == e2 + 4, "model flags delivery of an out-of-order segment");
    d.queue = 3;
    d.ack = (uint32_t)model.make_tcp(6, 10, F_ACK, 0);
    model.frame_ended(d.ack, bench.now(), false);
    d.seq = model.connection(6)->rcv_nxt;
    d.payload = model.frame(d.ack).spec.payload;
    model.delivered(d);
    expect(errors_now() >= e2 + 5, "model flags a delivery to the wrong queue");

    // ACK frames: a good one passes, a wrong TTL and an ACK ahead of the host fail
    {
        ModelConn& ac = *model.connection(6);
        FrameSpec a;
        a.key.src_ip = ac.key.dst_ip; a.key.dst_ip = ac.key.src_ip;
        a.key.src_port = ac.key.dst_port; a.key.dst_port = ac.key.src_port;
        a.local_mac = 0x020000000100ull + 6; a.remote_mac = 0x020000000001ull;
        a.seq = ac.snd_nxt; a.ack = ac.rcv_nxt; a.flags = F_ACK; a.window = 65535; a.ip_id = 0;
        Bytes good = build_frame(a);
        good.resize(good.size() - 4);
        int e4 = errors_now();
        model.transmitted(0, good, bench.now());
        expect(errors_now() == e4, "ACK check passes an ACK built to the layout");
        a.ttl = 63;
        Bytes bad = build_frame(a);
        bad.resize(bad.size() - 4);
        model.transmitted(0, bad, bench.now());
        expect(errors_now() == e4 + 1, "ACK check flags a field off the layout");
        a.ttl = 64;
        a.ack = ac.rcv_nxt + 100;
        bad = build_frame(a);
        bad.resize(bad.size() - 4);
        model.transmitted(0, bad, bench.now());
        expect(errors_now() >= e4 + 2, "ACK check flags an acknowledgement beyond what the host has");
    }

    // an ACK that leaves after a host frame of its connection carries the frame's end
    {
        RefModel tx(bench.sched, bench.host);
        ModelConn& tc = tx.add_connection(2, 0, 0);
        FrameSpec h;
        h.key.src_ip = tc.key.dst_ip; h.key.dst_ip = tc.key.src_ip;
        h.key.src_port = tc.key.dst_port; h.key.dst_port = tc.key.src_port;
        h.local_mac = 0x020000000100ull + 2; h.remote_mac = 0x020000000001ull;
        h.seq = tc.snd_nxt; h.ack = tc.rcv_nxt; h.flags = F_ACK | F_PSH;
        h.payload = payload_for(7, h.seq, 100);
        Bytes host_frame = build_frame(h);
        host_frame.resize(host_frame.size() - 4);
        uint32_t before = tc.snd_nxt;
        tc.snd_nxt += 100;
        tx.snd_nxt_written(2, tc.snd_nxt);
        tx.host_transmits(0, host_frame);
        tx.transmitted(0, host_frame, bench.now());
        FrameSpec a;
        a.key = h.key; a.local_mac = h.local_mac; a.remote_mac = h.remote_mac;
        a.ack = tc.rcv_nxt; a.flags = F_ACK; a.window = 65535; a.ip_id = 0;
        a.seq = tc.snd_nxt;
        Bytes ack = build_frame(a);
        ack.resize(ack.size() - 4);
        int e5 = errors_now();
        tx.transmitted(0, ack, bench.now());
        expect(errors_now() == e5, "ACK check passes an ACK with the host frame's end after it");
        a.seq = before;
        ack = build_frame(a);
        ack.resize(ack.size() - 4);
        tx.transmitted(0, ack, bench.now());
        expect(errors_now() == e5 + 1, "ACK check flags an ACK behind a host frame that left before it");
    }

    // cross-port order: the core may take the later of two frames of one
    // connection first when they end less than 40 ns apart on two ports
    for (int apart : {20, 60}) {
        RefModel order(bench.sched, bench.host);
        order.add_connection(1, 0, 0);
        order.insert_issued(1);
        order.insert_answered(1, 0);
        uint64_t first = order.make_tcp(1, 100, F_ACK, 0), second = order.make_tcp(1, 100, F_ACK, 1);
        order.frame_ended(first, us(1), false);
        order.frame_ended(second, us(1) + ns(apart), false);
        Delivery od;
        od.queue = 0; od.conn_id = 1; od.kind = K_HIT; od.port = 0; od.flags = F_ACK; od.window = 65535;
        od.ack = (uint32_t)first;
        od.seq = order.connection(1)->rcv_nxt;
        od.payload = order.frame(first).spec.payload;
        int e6 = errors_now();
        order.delivered(od);
        order.finish();
        uint64_t order_drops[REASONS] = {0}, order_delivered[8] = {0};
        order_drops[R_GAP] = 1;
        order_delivered[0] = 1;
        bool accepted = errors_now() == e6 && order.compare(order_drops, order_delivered).empty();
        expect(apart < 40 ? accepted : !accepted,
               apart < 40 ? "model accepts the later frame of another port dropped as out of order, 20 ns apart"
                          : "model rejects that order for frames 60 ns apart");
    }

    // counter comparison
    RefModel counts(bench.sched, bench.host);
    counts.add_connection(1, 0, 0);
    counts.insert_issued(1);
    counts.insert_answered(1, 0);
    uint64_t a = counts.make_tcp(1, 100, F_ACK, 0);
    uint64_t b = counts.make_tcp(1, 100, F_ACK, 0);
    FrameSpec fs = counts.frame(a).spec;
    fs.fault = FAULT_FCS;
    uint64_t f = counts.make_raw(0, fs);
    counts.frame_ended(a, 1, false);
    counts.frame_ended(b, 2, false);
    counts.frame_ended(f, 3, false);
    counts.allowed_free.insert(R_NO_CREDIT);
    counts.finish();
    uint64_t drops[REASONS] = {0}, delivered[8] = {0};
    drops[R_FCS] = 1; drops[R_NO_CREDIT] = 1; drops[R_GAP] = 1;
    expect(counts.compare(drops, delivered).empty(), "counter check accepts a credit drop followed by a gap drop");
    drops[R_GAP] = 0; drops[R_NO_CREDIT] = 2;
    expect(counts.compare(drops, delivered).empty(), "counter check accepts two credit drops");
    drops[R_NO_CREDIT] = 1; drops[R_DUPLICATE] = 1;
    expect(!counts.compare(drops, delivered).empty(), "counter check rejects a reason the model cannot place");
    drops[R_DUPLICATE] = 0; drops[R_FCS] = 0; drops[R_NO_CREDIT] = 2;
    expect(!counts.compare(drops, delivered).empty(), "counter check rejects a missing FCS drop");

    // link checks
    int e3 = errors_now();
    device.adapter.align_period = 1000;
    bench.run_until([&] { return false; }, bench.now() + us(80));
    expect(errors_now() > e3, "host flags ALIGN blocks at the wrong period");
    device.adapter.align_period = 1024;

    // register answers out of request order
    int e7 = errors_now();
    device.hold_answers = true;
    host.read_register(0x300);
    host.read_register(0x301);
    bench.run_until([&] { return device.held_answers.size() == 2; }, bench.now() + us(10));
    device.hold_answers = false;
    device.release_answers(true);
    bench.run_until([&] { return host.registers_waiting() == 0; }, bench.now() + us(10));
    expect(host.registers_waiting() == 0 && errors_now() == e7 + 1, "host flags a REG_RSP ahead of an earlier request");

    // Answers held across a host reboot come after the cold link-up, as a
    // faulty adapter would send them, and the new boot's own read follows
    int e8 = errors_now();
    uint64_t colds = host.link.cold_ups;
    device.hold_answers = true;
    host.read_register(0x302);
    host.remove(77);
    bench.run_until([&] { return device.held_answers.size() == 2; }, bench.now() + us(10));
    host.reboot(us(1));
    bench.run_until([&] { return host.link.up() && host.link.cold_ups == colds + 1; }, bench.now() + us(40));
    device.hold_answers = false;
    device.release_answers(false);
    host.read_register(0x303);
    bench.run_until([&] { return host.registers_waiting() == 0; }, bench.now() + us(10));
    expect(host.registers_waiting() == 0 && host.stale_responses == 2 && errors_now() == e8 + 2,
           "host flags a REG_RSP and a CMD_RSP to tags of its earlier boot after the cold link-up");

    // SNAPSHOT data of an earlier boot's snapshot after the cold link-up
    {
        auto snapshot_segment = [&] {
            Message m;
            m.beats.push_back(6ull << 60 | 1ull << 31 | 2ull << 24);
            for (int q = 0; q < 8; q++) m.beats.push_back(0);
            device.adapter.send(m);
        };
        int e9 = errors_now();
        colds = host.link.cold_ups;
        host.write_register(HostEndpoint::SNAPSHOT_REGISTER, 1);
        bench.run_until([&] { return host.registers_waiting() == 0; }, bench.now() + us(10));
        snapshot_segment();
        bench.run_until([&] { return host.snapshot_done; }, bench.now() + us(10));
        bool own = host.snapshot_done && errors_now() == e9;
        host.reboot(us(1));
        bench.run_until([&] { return host.link.up() && host.link.cold_ups == colds + 1; }, bench.now() + us(40));
        snapshot_segment();
        bench.run_until([&] { return host.stale_snapshots > 0; }, bench.now() + us(10));
        expect(own && host.stale_snapshots == 1 && errors_now() == e9 + 1,
               "host takes its own boot's SNAPSHOT and flags one after a reboot before its next start");
    }

    // SRAM table check: a preloaded key is found, a damaged key store word is flagged
    {
        std::vector<uint64_t> table(1u << 19, 0);
        Key k = model.connection(5)->key;
        bool placed = table_preload(table, k, 5);
        std::string problem;
        int where = table_find(table, k, 5, problem);
        expect(placed && where >= 0 && problem.empty(), "table check finds a key written to its bucket and key store");
        table[131072 + 4 * 5 + 1] ^= 4;
        problem.clear();
        table_find(table, k, 5, problem);
        expect(!problem.empty(), "table check flags a damaged key store word");
    }

    // frames and checksums
    FrameSpec good;
    good.key = model.connection(5)->key;
    good.payload = payload_for(1, 2, 30);
    Bytes fb = build_frame(good);
    ParsedFrame pf = parse_frame(Bytes(fb.begin(), fb.end() - 4));
    expect(pf.is_tcp && pf.ip_checksum_ok && pf.tcp_checksum_ok && crc32(fb.data(), fb.size() - 4) ==
           (uint32_t)(fb[fb.size() - 4] | fb[fb.size() - 3] << 8 | fb[fb.size() - 2] << 16 | (uint32_t)fb[fb.size() - 1] << 24),
           "frame builder: checksums and FCS check out");
    good.fault = FAULT_TCP_CHECKSUM;
    fb = build_frame(good);
    pf = parse_frame(Bytes(fb.begin(), fb.end() - 4));
    expect(!pf.tcp_checksum_ok && pf.ip_checksum_ok, "frame parser flags a bad TCP checksum");

    // TX_CREDIT ledger on made-up events
    {
        TxCreditLedger ledger;
        Message frame;
        frame.beats.push_back(5ull << 60 | 3ull << 46);
        ledger.sent(frame, 0, false);
        ledger.sent(frame, 1, false);
        ledger.acknowledged(frame, 0);
        ledger.acknowledged(frame, 1);
        ledger.replay_lost();
        ledger.link_up(true);
        int before = errors_now();
        ledger.credit(3, 2, true);
        ledger.credit(3, 3, false);
        expect(errors_now() == before, "TX_CREDIT ledger takes a first count equal to the frames acknowledged");

        ledger.link_up(true);
        ledger.credit(3, 1, true);
        expect(errors_now() == before + 1 && ledger.first_wrong[3] == 1, "TX_CREDIT ledger flags a stale first count");
        ledger.credit(3, 0, false);
        expect(errors_now() == before + 2 && ledger.below_base[3] == 1, "TX_CREDIT ledger flags a count below the base");

        ledger.sent(frame, 2, false);
        ledger.replay_lost();
        ledger.link_up(true);
        ledger.credit(3, 2, true);
        expect(errors_now() == before + 3 && ledger.undecided[3] == 1,
               "TX_CREDIT ledger refuses a port with a frame lost unacknowledged");

        ledger.core_reset(false);
        ledger.credit(3, 0, true);
        expect(errors_now() == before + 3, "TX_CREDIT ledger restarts at zero after a core reset");
    }

    printf("selftest: %d checks failed, %llu evaluations, %.1f us simulated\n", failures,
           (unsigned long long)bench.evaluations, bench.now() / 1e6);
    return failures ? 1 : 0;
}
