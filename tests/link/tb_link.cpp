// Host link testbench: a host endpoint at the 40-bit word level, a lane channel
// with skew and a DELAYF eye model, and core-side producers and consumers.
#include "Vlink_tb_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

typedef uint64_t u64;
typedef std::vector<u64> Beats;

static std::mt19937_64 rng(12345);
static int failures = 0;
static std::string scenario;

#define CHECK(cond, ...)                                              \
    do {                                                              \
        if (!(cond)) {                                                \
            failures++;                                               \
            if (failures < 20) {                                      \
                printf("  FAIL %s:%d: ", __FILE__, __LINE__);         \
                printf(__VA_ARGS__);                                  \
                printf("\n");                                         \
            }                                                         \
        }                                                             \
    } while (0)

static uint32_t crc_of(const Beats& beats, size_t count) {
    uint32_t c = 0xFFFFFFFFu;
    for (size_t k = 0; k < count; k++)
        for (int i = 0; i < 64; i++) {
            unsigned bit = (beats[k] >> i) & 1;
            c = (c >> 1) ^ (((c ^ bit) & 1) ? 0xEDB88320u : 0u);
        }
    return ~c;
}

// 200-bit block as four words of 64 bits
struct Block {
    u64 w[4] = {0, 0, 0, 0};
    int get(int b) const { return (w[b / 64] >> (b % 64)) & 1; }
    void set(int b, int v) {
        if (v) w[b / 64] |= (1ull << (b % 64));
        else w[b / 64] &= ~(1ull << (b % 64));
    }
    u64 field(int lo, int n) const {
        u64 v = 0;
        for (int i = 0; i < n; i++) v |= (u64)get(lo + i) << i;
        return v;
    }
    void put(int lo, int n, u64 v) {
        for (int i = 0; i < n; i++) set(lo + i, (v >> i) & 1);
    }
    u64 word(int k) const { return field(40 * k, 40); }
};

static const u64 ALIGN_BEAT = 0xA55AC33C0FF09669ull;
static const u64 TRAIN_BEAT1 = 0xF0E1D2C3B4A59687ull;
static const u64 TRAIN_BEAT2 = 0x1E2D3C4B5A697887ull;

static Block train_block(int locked) {
    Block b;
    b.put(0, 2, 2);
    b.put(2, 6, 0x2A);
    b.put(8, 64, (0x544F4554ull << 32) | (u64)(locked & 1));
    b.put(72, 64, TRAIN_BEAT1);
    b.put(136, 64, TRAIN_BEAT2);
    return b;
}
static Block align_block() {
    Block b;
    b.put(0, 2, 2);
    for (int k = 0; k < 3; k++) b.put(8 + 64 * k, 64, ALIGN_BEAT);
    return b;
}
static bool is_train(const Block& b, int* locked) {
    Block t = train_block(b.get(8));
    for (int i = 0; i < 4; i++)
        if (t.w[i] != b.w[i]) return false;
    *locked = b.get(8);
    return true;
}
static bool is_align(const Block& b) {
    Block a = align_block();
    for (int i = 0; i < 4; i++)
        if (a.w[i] != b.w[i]) return false;
    return true;
}

// a message: header, body, CRC beat appended on sending
static Beats with_crc(Beats m) {
    uint32_t c = crc_of(m, m.size());
    m.push_back((u64)c);
    return m;
}
static u64 set_seq(u64 header, unsigned seq) {
    return (header & ~(0xFFFull << 48)) | ((u64)(seq & 0xFFF) << 48);
}
static std::string key_of(const Beats& m) {
    // content without the sequence number
    std::string k;
    for (size_t i = 0; i < m.size(); i++) {
        u64 v = (i == 0) ? set_seq(m[0], 0) : m[i];
        k.append((const char*)&v, 8);
    }
    return k;
}

// ---------------------------------------------------------------------------
// host endpoint
struct Host {
    enum State { TRAIN, UP } state = TRAIN;
    uint32_t boot = 1;
    bool init_sent = false, peer_init = false;
    bool init_after_peer = false;                // answer the adapter's LINK_INIT, data right behind
    uint32_t peer_boot = 0;
    unsigned peer_next_up = 0, peer_expect_down = 0;

    // transmit side (downstream)
    std::deque<std::pair<int, u64>> wire_beats;  // beats of whole messages being sent
    int word_index = 0;
    Block current;
    long block_count = 0;
    bool locked_flag = false;
    std::deque<Beats> link_msgs;                 // ACK/NAK and LINK_INIT ahead of data
    std::deque<Beats> pending;                   // downstream messages not yet numbered
    std::deque<std::pair<unsigned, Beats>> unacked;
    unsigned dn_next = 0;
    size_t resend_index = 0;                     // next unacked entry to (re)send
    long dn_ack_age = 0;
    int corrupt_next_down = 0;                   // damage the next data message sent
    int sync_damage_left = 0;                    // data blocks still to send with a bad sync field
    int sync_damage_every = 1, sync_damage_gap = 0;
    long sync_damaged = 0, last_damaged_block = 0;
    bool send_align = true;
    long last_align_block = 0;
    bool corrupt_unchecked = false;
    int naks_received = 0, acks_received = 0;

    // receive side (upstream)
    u64 words[5] = {0, 0, 0, 0, 0};
    long word_count = 0;
    bool rx_locked = false;
    int rx_phase = 0, train_hits = 0;
    int peer_locked = 0, peer_train_run = 0;
    Beats assembling;
    bool open = false;
    unsigned up_expected = 0;
    std::map<unsigned, Beats> reorder;
    std::set<unsigned> naked;
    long beats_since_ack = 0, ack_timer = 0;
    unsigned acked_sent = 0xFFF;
    bool hold_acks = false;
    int corrupt_next_up = 0;
    int crc_errors = 0, block_errors = 0, framing_errors = 0;
    int adapter_acks = 0, adapter_naks = 0;
    long down_beats_sent = 0;
    std::vector<Beats> delivered;                // upstream messages in sequence order
    std::vector<long> delivered_restart;         // bench restart count when each of them arrived
    std::map<unsigned, long> arrival_restart;    // the same for messages still in reorder
    std::vector<std::pair<unsigned, Beats>> arrivals;   // sequenced messages as they arrive
    std::vector<unsigned> up_seqs;               // numbers of every good sequenced message taken in UP
    long init_mark = 0;                          // up_seqs entries before the adapter's last LINK_INIT
    unsigned announced_up = 0;                   // number expected in the host's last LINK_INIT
    long nak_mark = -1;                          // arrivals when the first NAK was sent
    long in_flight_beats = 0, max_in_flight = 0; // received but not yet acknowledged
    std::deque<std::pair<unsigned, long>> in_flight;
    unsigned long long now = 0;                  // picoseconds, set by the bench
    long restart_now = 0;                        // cold restarts so far, set by the bench
    std::map<std::string, unsigned long long> first_sent;   // downstream message -> time first numbered

    void reboot() {
        boot++;
        state = TRAIN;
        peer_locked = 0;
        init_sent = peer_init = false;
        link_msgs.clear();
        unacked.clear();
        resend_index = 0;
        reorder.clear();
        naked.clear();
        wire_beats.clear();
        in_flight.clear();
        in_flight_beats = 0;
        up_expected = 0;
        dn_next = (dn_next + 100) & 0xFFF;
    }

    void go_train() {
        // the peer's lock flag counts only from TRAIN blocks seen after this point
        state = TRAIN;
        peer_locked = 0;
        init_sent = peer_init = false;
        link_msgs.clear();
        wire_beats.clear();
    }

    Beats link_init() {
        Beats m;
        m.push_back((14ull << 60) | ((u64)boot << 16));
        for (int q = 0; q < 8; q++) m.push_back(((u64)(100 + q) << 32) | (u64)(1000 * q));
        m.push_back((u64)(dn_next & 0xFFF) | ((u64)(up_expected & 0xFFF) << 12));
        announced_up = up_expected & 0xFFF;
        return with_crc(m);
    }
    void send_ack(bool nak, unsigned seq) {
        Beats m;
        m.push_back((15ull << 60) | ((u64)(nak ? 1 : 0) << 46) | (seq & 0xFFF));
        link_msgs.push_back(with_crc(m));
        if (nak) {
            if (naks_sent == 0) nak_mark = (long)arrivals.size();
            naks_sent++;
        } else
            acks_sent++;
    }
    int naks_sent = 0, acks_sent = 0;

    // one word per link_rx clock
    u64 next_word() {
        if (word_index == 0) build_block();
        u64 w = current.word(word_index);
        word_index = (word_index + 1) % 5;
        return w;
    }

    void refill() {
        if (!wire_beats.empty()) return;
        Beats m;
        bool data = false;
        if (!link_msgs.empty()) {
            m = link_msgs.front();
            link_msgs.pop_front();
        } else if (state == UP && resend_index < unacked.size()) {
            m = unacked[resend_index].second;
            resend_index++;
            data = true;
        } else if (state == UP && !pending.empty() && unacked.size() < 200) {
            Beats body = pending.front();
            pending.pop_front();
            first_sent.emplace(key_of(body), now);
            body[0] = set_seq(body[0], dn_next);
            m = with_crc(body);
            unacked.push_back({dn_next, m});
            resend_index = unacked.size();
            dn_next = (dn_next + 1) & 0xFFF;
            data = true;
        }
        if (m.empty()) return;
        if (data && corrupt_next_down > 0) {
            corrupt_next_down--;
            if (corrupt_unchecked) {
                // a bad input the link cannot see: payload changed, CRC recomputed
                m[m.size() - 2] ^= 0x100;
                Beats b(m.begin(), m.end() - 1);
                m = with_crc(b);
            } else {
                m[m.size() > 2 ? 1 : 0] ^= 0x40;
            }
        }
        for (size_t i = 0; i < m.size(); i++)
            wire_beats.push_back({i == 0 ? 1 : (i + 1 == m.size() ? 3 : 2), m[i]});
        down_beats_sent += m.size();
    }

    void build_block() {
        block_count++;
        if (state == TRAIN && !init_sent) {
            current = train_block(locked_flag);
            if (rx_locked && peer_locked && !init_after_peer) {
                link_msgs.push_front(link_init());
                init_sent = true;
            }
            return;
        }
        if (block_count % 1024 == 0 && send_align) {
            current = align_block();
            last_align_block = block_count;
            return;
        }
        Block b;
        b.put(0, 2, 1);
        for (int k = 0; k < 3; k++) {
            refill();
            if (wire_beats.empty()) break;
            b.put(2 + 2 * k, 2, wire_beats.front().first);
            b.put(8 + 64 * k, 64, wire_beats.front().second);
            wire_beats.pop_front();
        }
        if (sync_damage_left > 0 && sync_damage_gap-- == 0) {
            b.put(0, 2, (sync_damage_left & 1) ? 0 : 3);
            sync_damage_left--;
            sync_damage_gap = sync_damage_every - 1;
            sync_damaged++;
            last_damaged_block = block_count;
        }
        current = b;
    }

    // downstream ACK/NAK from the adapter
    void on_adapter_ack(bool nak, unsigned seq) {
        unsigned upto = nak ? ((seq - 1) & 0xFFF) : seq;
        while (!unacked.empty()) {
            unsigned s = unacked.front().first;
            if (((upto - s) & 0xFFF) < 2048) {
                unacked.pop_front();
                if (resend_index > 0) resend_index--;
            } else
                break;
        }
        dn_ack_age = 0;
        if (nak) {
            adapter_naks++;
            resend_index = 0;  // go back to the NAKed message
        } else
            adapter_acks++;
    }

    // one word per link_tx clock
    void receive_word(u64 w) {
        for (int i = 0; i < 4; i++) words[i] = words[i + 1];
        words[4] = w;
        word_count++;
        if (!rx_locked) {
            Block b;
            for (int k = 0; k < 5; k++) b.put(40 * k, 40, words[k]);
            int l;
            if (is_train(b, &l)) {
                if (++train_hits >= 3) {
                    rx_locked = true;
                    locked_flag = true;
                    rx_phase = word_count % 5;
                }
            }
            return;
        }
        if (word_count % 5 != rx_phase) return;
        Block b;
        for (int k = 0; k < 5; k++) b.put(40 * k, 40, words[k]);
        decode(b);
    }

    void decode(const Block& b) {
        int sync = b.field(0, 2), l;
        bool good = (sync == 1) || (sync == 2 && (is_train(b, &l) || is_align(b)));
        if (!good) {
            // four bad blocks in a row: the receiver realigns and the link retrains
            if (++bad_run >= 4) {
                rx_locked = false;
                locked_flag = false;
                train_hits = 0;
                peer_locked = 0;
                go_train();
            }
        } else
            bad_run = 0;
        if (sync == 2) {
            if (is_train(b, &l)) {
                peer_locked = l;
                if (open) dropped_partial++;
                open = false;
                // the adapter left the link, or restarted training before the exchange finished
                if (state == UP && ++peer_train_run >= 2) go_train();
                else if (state == TRAIN && init_sent && l == 0) go_train();
                return;
            }
            if (is_align(b)) align_blocks++;
            else if (state == UP) block_errors++;
            return;
        }
        if (sync != 1) {
            if (state == UP) block_errors++;
            return;
        }
        peer_train_run = 0;
        for (int k = 0; k < 3; k++) {
            int t = b.field(2 + 2 * k, 2);
            u64 v = b.field(8 + 64 * k, 64);
            if (t == 0) {
                if (open) framing_errors++;
                continue;
            }
            if (t == 1) {
                if (open) framing_errors++;
                assembling.clear();
                open = true;
            } else if (!open) {
                framing_errors++;
                continue;
            }
            assembling.push_back(v);
            if (t == 3) {
                open = false;
                message(assembling);
            }
        }
    }

    long up_beats = 0;                           // beats of every upstream message received

    void message(Beats m) {
        up_beats += (long)m.size();
        if (corrupt_next_up > 0 && m.size() > 4 && (m[0] >> 60) == 1) {
            corrupt_next_up--;
            m[1] ^= 1;
        }
        if (m.size() < 2 || (uint32_t)m.back() != crc_of(m, m.size() - 1) || (m.back() >> 32) != 0) {
            crc_errors++;
            return;
        }
        Beats body(m.begin(), m.end() - 1);
        unsigned type = body[0] >> 60, seq = (body[0] >> 48) & 0xFFF;
        if (type == 14) {
            peer_init = true;
            peer_boot = (body[0] >> 16) & 0xFFFFFFFF;
            peer_next_up = body[1] & 0xFFF;
            peer_expect_down = (body[1] >> 12) & 0xFFF;
            init_mark = (long)up_seqs.size();
            if (peer_boot == boot) {
                // warm: resend downstream from what the adapter expects
                while (!unacked.empty() && unacked.front().first != peer_expect_down) unacked.pop_front();
                resend_index = 0;
                // The adapter holds at most 510 messages unacknowledged, so an
                // expected number further behind its next one, or past it,
                // restarts the upstream side cold from that number.
                unsigned expect = init_sent ? announced_up : up_expected;
                if (((peer_next_up - expect) & 0xFFF) > 510) {
                    acked_sent = (up_expected - 1) & 0xFFF;
                    reorder.clear();
                    naked.clear();
                    in_flight.clear();
                    in_flight_beats = 0;
                }
            } else {
                // Cold: the adapter starts from the number the host expects. A host
                // that has not sent its LINK_INIT yet takes up the adapter's number.
                unacked.clear();
                resend_index = 0;
                if (!init_sent) up_expected = peer_next_up;
                acked_sent = (up_expected - 1) & 0xFFF;
                reorder.clear();
                naked.clear();
                in_flight.clear();
                in_flight_beats = 0;
            }
            state = UP;
            if (!init_sent) {
                link_msgs.push_front(link_init());
                init_sent = true;
            }
            return;
        }
        if (type == 15) {
            bool nak = ((body[0] >> 46) & 3) == 1;
            on_adapter_ack(nak, body[0] & 0xFFF);
            if (nak) adapter_naks_seen++;
            else adapter_acks_seen++;
            return;
        }
        if (state != UP) return;
        up_seqs.push_back(seq);
        beats_since_ack += m.size();
        unsigned offset = (seq - up_expected) & 0xFFF;
        if (offset >= 2048 || reorder.count(seq)) {
            duplicates++;
            return;
        }
        reorder[seq] = body;
        arrival_restart[seq] = restart_now;
        arrivals.push_back({seq, body});
        in_flight.push_back({seq, (long)m.size()});
        in_flight_beats += m.size();
        if (in_flight_beats > max_in_flight) max_in_flight = in_flight_beats;
        // NAK each missing message once
        for (unsigned s = up_expected; s != seq; s = (s + 1) & 0xFFF)
            if (!reorder.count(s) && !naked.count(s)) {
                naked.insert(s);
                send_ack(true, s);
            }
        while (reorder.count(up_expected)) {
            delivered.push_back(reorder[up_expected]);
            delivered_restart.push_back(arrival_restart[up_expected]);
            reorder.erase(up_expected);
            naked.erase(up_expected);
            up_expected = (up_expected + 1) & 0xFFF;
        }
    }
    int adapter_naks_seen = 0, adapter_acks_seen = 0, duplicates = 0, bad_run = 0, dropped_partial = 0;
    long align_blocks = 0;

    // host ACK policy, once per link_rx clock
    void tick() {
        if (unacked.empty()) dn_ack_age = 0;
        dn_ack_age++;
        if (state == UP && !unacked.empty() && dn_ack_age > 30000) {
            resend_index = 0;
            dn_ack_age = 0;
            timeouts++;
        }
        if (state != UP || hold_acks) return;
        ack_timer++;
        unsigned last = (up_expected - 1) & 0xFFF;
        if (last != acked_sent && (beats_since_ack >= 64 || ack_timer > 300)) {
            send_ack(false, last);
            acked_sent = last;
            beats_since_ack = 0;
            ack_timer = 0;
            while (!in_flight.empty() && ((last - in_flight.front().first) & 0xFFF) < 2048) {
                in_flight_beats -= in_flight.front().second;
                in_flight.pop_front();
            }
        }
    }
    int timeouts = 0;
};

// ---------------------------------------------------------------------------
// lane channel with skew and a DELAYF eye
struct Channel {
    std::deque<int> lane[10];
    int skew[10];
    int tap[10], eye_low[10], eye_high[10];
    int last_move[10];
    void init() {
        for (int l = 0; l < 10; l++) {
            skew[l] = rng() % 7;
            eye_low[l] = 15 + rng() % 40;
            eye_high[l] = eye_low[l] + 25 + rng() % 30;
            if (eye_high[l] > 127) eye_high[l] = 127;
            tap[l] = 0;
            last_move[l] = 0;
            lane[l].assign(16, 0);
        }
    }
    void controls(unsigned loadn, unsigned move, unsigned direction) {
        for (int l = 0; l < 10; l++) {
            int m = (move >> l) & 1;
            if (!((loadn >> l) & 1)) tap[l] = 0;
            else if (m && !last_move[l]) {
                if ((direction >> l) & 1) {
                    if (tap[l] > 0) tap[l]--;
                } else if (tap[l] < 127)
                    tap[l]++;
            }
            last_move[l] = m;
        }
    }
    u64 pass(u64 w) {
        u64 out = 0;
        for (int l = 0; l < 10; l++) {
            for (int i = 0; i < 4; i++) lane[l].push_back((w >> (4 * l + i)) & 1);
            while (lane[l].size() > 32) lane[l].pop_front();
            bool good = tap[l] >= eye_low[l] && tap[l] <= eye_high[l];
            for (int i = 0; i < 4; i++) {
                int bit = lane[l][lane[l].size() - 4 + i - skew[l]];
                if (!good) bit = rng() & 1;
                out |= (u64)bit << (4 * l + i);
            }
        }
        return out;
    }
};

// ---------------------------------------------------------------------------
// core side
struct Producer {
    std::deque<Beats> queue;
    size_t index = 0;
    int stall_percent = 0;
    int gap = 0;          // idle cycles after each message
    int gap_left = 0;
    bool shown = false;   // valid is held until the transfer
};

struct Expected {
    Beats beats;
    int cls;      // 0 high, 1 low
    long order;
    bool deliver_last;
    unsigned ticket;
    long restart;   // bench restart count when a type 3 to 7 message was formed, else -1
};

static Vlink_tb_top* top;
static Host host;
static Channel channel;
static Producer hi, lo;
static std::map<std::string, std::vector<long>> expected_up;   // key -> order ids
static std::vector<Expected> handed;
static long handed_reset_mark = 0;   // earlier messages were lost with the core's own state
static long handed_count[2] = {0, 0};
static std::map<unsigned, int> ticket_done_count;
static std::map<unsigned, int> ticket_discarded;
static std::set<unsigned> open_tickets;
static std::set<unsigned> stale_tickets;   // open when the core was reset by register
static unsigned next_ticket = 0;
static long next_id = 1;
static int drops = 0, warm_pulses = 0, cold_pulses = 0, resends = 0, adapter_naks_stat = 0;
static std::vector<Beats> down_expected[5], down_received[5];
static Beats down_assembling[5];
static int ready_percent = 100;
static bool txf_hold = false;    // the transmit-frame consumer takes nothing
static long core_cycles = 0, rx_cycles = 0, tx_cycles = 0;
static u64 time_ps = 0;
static bool first_cycle_probe = false;
static long first_cycle_probe_id = 0;
static unsigned first_cycle_probe_ticket = 0;

// write-back buffer entries as the cache keeps them: a tag is busy from its
// WRITEBACK message until the link reports it, and a discarded one is sent again
static int wb_handed[64];          // handed index of the tag's message in flight, -1 before the transfer
static bool wb_busy[64];
static int wb_busy_count = 0;
static std::map<long, int> wb_acked, wb_discarded;   // handed index -> reports
static int wb_reports_acked = 0, wb_reports_discarded = 0;
static bool wb_bad_tag = false;    // bad input: one header names the wrong tag

// Restarts that link_rx takes as cold, counted by the bench from its pulses.
// Each fetch, response, snapshot and poll is stamped with link_epoch and
// remembers this count, so its arrival at the host can be judged against it.
static long restart_count = 0;
static unsigned last_link_epoch = 0;
static int cold_reset_cycles = 0;
static std::map<std::string, long> formed_restart;

static int stream_of(unsigned type) {
    switch (type) {
        case 1: return 0;
        case 2: return 1;
        case 3: return 2;
        case 4: return 3;
        case 5: return 4;
    }
    return -1;
}

// upstream messages made by the core; a delivery carries the cold-restart
// epoch of its commit and a fetch or response link_rx's restart count, here
// both taken the moment the message is queued
static Beats make_deliver(bool first, bool last, unsigned bytes, unsigned ticket, long id) {
    Beats m;
    m.push_back((1ull << 60) | ((u64)(top->cold_epoch & 15) << 48) | (3ull << 45) | ((u64)first << 44) | ((u64)last << 43) |
                ((u64)(bytes & 0x7FF) << 32) | ((u64)(id & 0xFFFF) << 16) | ((u64)(ticket & 0x3FF) << 6) |
                ((u64)(id & 3) << 1));
    if (first) {
        m.push_back(((u64)(0x10000000u + id * 1000) << 32) | 0x55);
        m.push_back(((u64)bytes << 29) | 7);
    }
    for (unsigned k = 0; k < (bytes + 7) / 8; k++) m.push_back(((u64)id << 24) | k);
    return m;
}

static Beats formed(Beats m) {
    m[0] = (m[0] & ~(15ull << 48)) | ((u64)(top->link_epoch & 15) << 48);
    formed_restart[key_of(m)] = restart_count;
    return m;
}

static void add_hi_delivery(unsigned bytes) {
    unsigned t = next_ticket++ & 0x3FF;
    long id = next_id++;
    hi.queue.push_back(make_deliver(true, true, bytes, t, id));
}

static Beats make_writeback(unsigned tag, long id) {
    unsigned mask = 0x60 | (1u << (id % 5));   // W5, W6 and one more word
    Beats m;
    bool fetch = id & 1;
    unsigned header_tag = tag;
    if (wb_bad_tag) {
        header_tag ^= 1;
        wb_bad_tag = false;
    }
    m.push_back((2ull << 60) | ((u64)(id & 0xFFFF) << 32) | ((u64)mask << 24) | ((u64)fetch << 23) |
                ((u64)(header_tag & 63) << 16));
    for (int w = 0; w < 8; w++)
        if ((mask >> w) & 1) m.push_back(((u64)id << 8) | (u64)w);
    if (fetch) m.push_back(((u64)((id + 7) & 0xFFFF) << 48) | (u64)(id & 0xFFFFFFFF));
    return m;
}

static bool add_writeback() {
    for (unsigned tag = rng() % 64, n = 0; n < 64; n++, tag = (tag + 1) % 64)
        if (!wb_busy[tag]) {
            wb_busy[tag] = true;
            wb_handed[tag] = -1;
            wb_busy_count++;
            lo.queue.push_back(make_writeback(tag, next_id++));
            return true;
        }
    return false;
}

static void add_lo_message() {
    if (rng() % 4 == 0 && add_writeback()) return;
    long id = next_id++;
    int kind = rng() % 3;
    if (kind == 0) {
        // a delivery cut into segments
        unsigned t = next_ticket++ & 0x3FF;
        int segments = 1 + rng() % 3;
        for (int s = 0; s < segments; s++) {
            unsigned bytes = 8 + rng() % 249;
            lo.queue.push_back(make_deliver(s == 0, s == segments - 1, bytes, t, id * 8 + s));
        }
    } else if (kind == 1) {
        lo.queue.push_back(formed(Beats{(3ull << 60) | ((u64)(id & 0xFFFF) << 32) | (u64)(id & 0xFFFFFFFF)}));
    } else {
        lo.queue.push_back(formed(Beats{(5ull << 60) | ((u64)(id & 0xFF) << 40), (u64)id * 0x9E3779B97F4A7C15ull}));
    }
}

// a class L message of types 3 to 7, stamped as the core forms it
static Beats make_formed(unsigned type, long id) {
    Beats m;
    switch (type) {
        case 3: m.push_back((3ull << 60) | ((u64)(id & 0xFFFF) << 32) | (u64)(id & 0xFFFFFFFF)); break;
        case 4: m.push_back((4ull << 60) | (1ull << 44) | ((u64)(id & 0xFF) << 32) | ((u64)(id & 0xFFFF) << 16)); break;
        case 5:
            m.push_back((5ull << 60) | ((u64)(id & 0xFF) << 40) | ((u64)(id & 0xFFFF) << 24));
            m.push_back((u64)id * 0x9E3779B97F4A7C15ull);
            break;
        case 6:
            m.push_back((6ull << 60) | ((u64)(id & 0xFFFF) << 32) | (1ull << 31) | (2ull << 24));
            for (int q = 0; q < 8; q++) m.push_back(((u64)id << 32) | (u64)q);
            break;
        default:
            // polls to one queue would look alike, so the bench marks each in bits the interface leaves zero
            m.push_back((7ull << 60) | ((u64)(id & 7) << 45) | (u64)(id & 0xFFFFFFFF));
            break;
    }
    return formed(m);
}

static void add_down_message() {
    long id = next_id++;
    int kind = rng() % 5;
    Beats m;
    if (kind == 0) {
        m.push_back((1ull << 60) | ((u64)(id & 0xFFFF) << 32) | (u64)(id & 0xFFFFFFFF));
        for (int k = 0; k < 8; k++) m.push_back(((u64)id << 8) | k);
    } else if (kind == 1) {
        m.push_back((2ull << 60) | (1ull << 44) | ((u64)(id & 0xFF) << 32));
        m.push_back((u64)id << 20);
        m.push_back((u64)id * 3);
    } else if (kind == 2) {
        m.push_back((3ull << 60) | ((u64)(id & 7) << 45) | (u64)(id & 0xFFFFFFFF));
    } else if (kind == 3) {
        m.push_back((4ull << 60) | ((u64)(id & 0xFF) << 40) | (1ull << 23));
        m.push_back((u64)id);
    } else {
        unsigned len = 60 + rng() % 400;
        m.push_back((5ull << 60) | ((u64)(id & 0xFFFF) << 16) | len);
        for (unsigned k = 0; k < (len + 7) / 8; k++) m.push_back(((u64)id << 16) | k);
    }
    host.pending.push_back(m);
    down_expected[stream_of(m[0] >> 60)].push_back(m);
}

static void drive_producer(Producer& p, CData& valid, QData& data, CData& last) {
    if (p.queue.empty()) {
        valid = 0;
        return;
    }
    if (!p.shown && p.gap_left > 0) {
        p.gap_left--;
        valid = 0;
        return;
    }
    if (!p.shown && p.stall_percent && (int)(rng() % 100) < p.stall_percent) {
        valid = 0;
        return;
    }
    Beats& m = p.queue.front();
    valid = 1;
    p.shown = true;
    data = m[p.index];
    last = (p.index + 1 == m.size());
}

static void producer_transfer(Producer& p, int cls) {
    CHECK(!p.queue.empty(), "transfer with nothing offered");
    if (p.queue.empty()) return;
    Beats& m = p.queue.front();
    p.shown = false;
    p.index++;
    if (p.index == m.size()) {
        Expected e;
        e.beats = m;
        e.cls = cls;
        e.order = handed_count[cls]++;
        e.deliver_last = (m[0] >> 60) == 1 && ((m[0] >> 43) & 1);
        e.ticket = (m[0] >> 6) & 0x3FF;
        e.restart = -1;
        unsigned type = m[0] >> 60;
        if (type >= 3 && type <= 7) {
            auto it = formed_restart.find(key_of(m));
            CHECK(it != formed_restart.end(), "type %u message handed over without a restart count", type);
            if (it != formed_restart.end()) e.restart = it->second;
        }
        if ((m[0] >> 60) == 1) open_tickets.insert(e.ticket);
        if ((m[0] >> 60) == 2) wb_handed[(m[0] >> 16) & 63] = (int)handed.size();
        expected_up[key_of(m)].push_back((long)handed.size());
        handed.push_back(e);
        p.queue.pop_front();
        p.index = 0;
        p.gap_left = p.gap;
    }
}

// ---------------------------------------------------------------------------
// clocks
static const u64 PERIOD_CORE = 11111, PERIOD_TX = 6667, PERIOD_RX = 6666;
static u64 next_core = 0, next_tx = 3000, next_rx = 1500;
static bool level_core = false, level_tx = false, level_rx = false;
static int reset_core_cycles = 0, reset_tx_cycles = 0, reset_rx_cycles = 0;
static bool reset_core_cold = true;   // a core reset by lock loss, otherwise by register
static bool core_was_reset = false;
static long link_up_cycles = 0;
static long link_drops = 0, reports_total = 0, stale_total = 0;
static long discards_up = 0;   // dropped at the input after the restart, not by its walk
static u64 link_drop_ps = 0, rx_lock_lost_ps = 0;
static long probe_offered_cycle = -1, probe_accepted_cycle = -1;
static int partial_down_at_reset = 0;

static void core_edge() {
    // sample before the edge
    bool hi_go = top->up_hi_valid && top->up_hi_ready;
    bool lo_go = top->up_lo_valid && top->up_lo_ready;
    bool done_go = top->dlv_done_valid && top->dlv_done_ready;
    unsigned done_ticket = top->dlv_done_ticket, done_disc = top->dlv_done_discarded;
    bool drop = top->drop_valid;
    bool wb_go = top->wb_done_valid && top->wb_done_ready;
    unsigned wb_tag = top->wb_done_tag, wb_disc = top->wb_done_discarded;
    bool warm = top->link_warm_restart, cold = top->link_cold_restart;
    bool resend = top->stat_resend, nak = top->stat_nak_sent;
    bool in_reset = top->rst_core;
    bool was_up = top->link_up;
    unsigned stale = top->stat_stale_reports;
    struct { bool go; u64 data; bool last; } dn[5] = {
        {top->dn_fill_valid && top->dn_fill_ready, top->dn_fill_data, (bool)top->dn_fill_last},
        {top->dn_cmd_valid && top->dn_cmd_ready, top->dn_cmd_data, (bool)top->dn_cmd_last},
        {top->dn_credit_valid && top->dn_credit_ready, top->dn_credit_data, (bool)top->dn_credit_last},
        {top->dn_reg_valid && top->dn_reg_ready, top->dn_reg_data, (bool)top->dn_reg_last},
        {top->dn_txf_valid && top->dn_txf_ready, top->dn_txf_data, (bool)top->dn_txf_last}};
    if (top->link_up) link_up_cycles++;

    top->clk_core = 1;
    top->eval();
    core_cycles++;
    // link_epoch rises in the clock that raises the cold pulse and is cleared
    // only by a core reset by lock loss
    if (top->rst_core_cold) cold_reset_cycles = 8;
    else if (cold_reset_cycles > 0) cold_reset_cycles--;
    if (top->link_cold_restart) {
        restart_count++;
        CHECK(top->link_epoch == ((last_link_epoch + 1) & 15), "link_epoch %u after %u at a cold restart",
              (unsigned)top->link_epoch, last_link_epoch);
    } else {
        CHECK(top->link_epoch == last_link_epoch || (cold_reset_cycles > 0 && top->link_epoch == 0),
              "link_epoch moved from %u to %u without a cold restart", last_link_epoch, (unsigned)top->link_epoch);
    }
    last_link_epoch = top->link_epoch;
    if (was_up && !top->link_up) {
        link_drops++;
        link_drop_ps = time_ps;
    }
    stale_total += stale;
    if (done_go) reports_total++;
    if (wb_go) reports_total++;
    if (hi_go && probe_accepted_cycle < 0 && probe_offered_cycle >= 0 && hi.index == 0 &&
        ((hi.queue.front()[0] >> 16) & 0xFFFF) == (u64)(first_cycle_probe_id & 0xFFFF))
        probe_accepted_cycle = core_cycles;

    if (in_reset) {
        CHECK(!hi_go && !lo_go, "transfer accepted during core reset");
    }
    if (hi_go) producer_transfer(hi, 0);
    if (lo_go) producer_transfer(lo, 1);
    if (done_go) {
        CHECK(!stale_tickets.count(done_ticket), "delivery %u reported to the core after the core reset", done_ticket);
        ticket_done_count[done_ticket]++;
        if (done_disc) ticket_discarded[done_ticket]++;
        if (done_disc && was_up) discards_up++;
        open_tickets.erase(done_ticket);
    }
    if (drop) drops++;
    if (wb_go) {
        CHECK(wb_busy[wb_tag] && wb_handed[wb_tag] >= 0, "write-back %u reported while not outstanding", wb_tag);
        if (wb_busy[wb_tag] && wb_handed[wb_tag] >= 0) {
            long index = wb_handed[wb_tag];
            if (wb_disc) {
                // the cache sends the buffered line again once the link is back
                wb_discarded[index]++;
                wb_reports_discarded++;
                wb_handed[wb_tag] = -1;
                lo.queue.push_back(make_writeback(wb_tag, next_id++));
            } else {
                wb_acked[index]++;
                wb_reports_acked++;
                wb_busy[wb_tag] = false;
                wb_busy_count--;
            }
        }
    }
    if (getenv("TB_DEBUG") && (top->stat_link_down || warm || cold))
        printf("    t=%.1fus down=%d warm=%d cold=%d up=%d\n", time_ps / 1e6, top->stat_link_down, warm, cold, top->link_up);
    if (warm) warm_pulses++;
    if (cold) cold_pulses++;
    if (resend) resends++;
    if (nak) adapter_naks_stat++;
    // the consumers are cleared with the core, a message they had begun included
    if (in_reset)
        for (int s = 0; s < 5; s++) {
            if (!down_assembling[s].empty()) partial_down_at_reset++;
            down_assembling[s].clear();
        }
    for (int s = 0; s < 5; s++)
        if (dn[s].go) {
            down_assembling[s].push_back(dn[s].data);
            if (dn[s].last) {
                // the LINK_INIT of a cold restart comes on the credit stream
                if ((down_assembling[s][0] >> 60) != 14) down_received[s].push_back(down_assembling[s]);
                down_assembling[s].clear();
            }
        }

    // inputs for the next cycle
    if (reset_core_cycles > 0) {
        reset_core_cycles--;
        top->rst_core = 1;
        top->rst_core_cold = reset_core_cold;
        core_was_reset = true;
    } else {
        top->rst_core = 0;
        top->rst_core_cold = 0;
        if (core_was_reset && first_cycle_probe) {
            // an access in the first cycle after the reset
            first_cycle_probe = false;
            first_cycle_probe_id = next_id;
            first_cycle_probe_ticket = next_ticket & 0x3FF;
            probe_offered_cycle = core_cycles + 1;
            probe_accepted_cycle = -1;
            add_hi_delivery(64);
        }
        core_was_reset = false;
    }
    drive_producer(hi, top->up_hi_valid, top->up_hi_data, top->up_hi_last);
    drive_producer(lo, top->up_lo_valid, top->up_lo_data, top->up_lo_last);
    top->dlv_done_ready = (rng() % 100) < 90;
    top->wb_done_ready = (rng() % 100) < 80;
    top->dn_fill_ready = (int)(rng() % 100) < ready_percent;
    top->dn_cmd_ready = (int)(rng() % 100) < ready_percent;
    top->dn_credit_ready = (int)(rng() % 100) < ready_percent;
    top->dn_reg_ready = (int)(rng() % 100) < ready_percent;
    top->dn_txf_ready = !txf_hold && (int)(rng() % 100) < ready_percent;
    top->fill_reserve = 0;
    top->fill_release = 0;
    top->eval();
}

static unsigned last_loadn = 0x3FF;
static void rx_edge() {
    if (getenv("TB_DEBUG") && top->dly_loadn != last_loadn)
        printf("    t=%.1fus loadn %03x host state %d init_sent %d rx_locked %d peer_locked %d\n", time_ps / 1e6, top->dly_loadn, host.state, host.init_sent, host.rx_locked, host.peer_locked);
    last_loadn = top->dly_loadn;
    channel.controls(top->dly_loadn, top->dly_move, top->dly_direction);
    bool was_locked = top->rx_locked;
    top->clk_link_rx = 1;
    top->eval();
    if (was_locked && !top->rx_locked) rx_lock_lost_ps = time_ps;
    rx_cycles++;
    host.now = time_ps;
    host.tick();
    top->rx_word = channel.pass(host.next_word());
    top->rst_link_rx = reset_rx_cycles > 0;
    if (reset_rx_cycles > 0) reset_rx_cycles--;
    top->eval();
}

static void tx_edge() {
    u64 w = top->tx_word;
    top->clk_link_tx = 1;
    top->eval();
    tx_cycles++;
    host.restart_now = restart_count;
    host.receive_word(w);
    top->rst_link_tx = reset_tx_cycles > 0;
    if (reset_tx_cycles > 0) reset_tx_cycles--;
    top->eval();
}

static void step() {
    u64 t = std::min(next_core, std::min(next_tx, next_rx));
    time_ps = t;
    if (next_core == t) {
        level_core = !level_core;
        if (level_core) core_edge();
        else { top->clk_core = 0; top->eval(); }
        next_core += PERIOD_CORE / 2;
    }
    if (next_tx == t) {
        level_tx = !level_tx;
        if (level_tx) tx_edge();
        else { top->clk_link_tx = 0; top->eval(); }
        next_tx += PERIOD_TX / 2;
    }
    if (next_rx == t) {
        level_rx = !level_rx;
        if (level_rx) rx_edge();
        else { top->clk_link_rx = 0; top->eval(); }
        next_rx += PERIOD_RX / 2;
    }
}

static void run_us(double us) {
    u64 end = time_ps + (u64)(us * 1e6);
    while (time_ps < end) step();
}

// wait for link_up, return microseconds taken or -1
static double wait_up(double limit_us) {
    u64 start = time_ps;
    while (!top->link_up) {
        step();
        if (time_ps - start > (u64)(limit_us * 1e6)) return -1;
    }
    return (time_ps - start) / 1e6;
}

static void wait_drained(double limit_us) {
    u64 start = time_ps;
    while (time_ps - start < (u64)(limit_us * 1e6)) {
        for (int i = 0; i < 1000; i++) step();
        bool idle = hi.queue.empty() && lo.queue.empty() && host.pending.empty() && host.unacked.empty() &&
                    open_tickets.empty() && host.reorder.empty() && host.wire_beats.empty() && wb_busy_count == 0;
        if (idle) {
            run_us(10);
            return;
        }
    }
}

// ---------------------------------------------------------------------------
// checks
static void check_upstream(bool cold_allowed) {
    std::map<std::string, int> seen;
    long last_order[2] = {-1, -1};
    long stale_received = 0;
    for (size_t i = 0; i < host.delivered.size(); i++) {
        const Beats& m = host.delivered[i];
        std::string k = key_of(m);
        seen[k]++;
        auto it = expected_up.find(k);
        CHECK(it != expected_up.end(), "host received a message the core never sent (type %u, %zu beats, %016llx %016llx)",
              (unsigned)(m[0] >> 60), m.size(), (unsigned long long)m[0], (unsigned long long)(m.size() > 1 ? m[1] : 0));
        if (it == expected_up.end()) continue;
        int n = seen[k];
        CHECK(n <= (int)it->second.size(), "message received twice (type %u)", (unsigned)(m[0] >> 60));
        if (n > (int)it->second.size()) continue;
        const Expected& e = handed[it->second[n - 1]];
        if (!cold_allowed) {
            CHECK(e.order > last_order[e.cls], "class %d out of order", e.cls);
        }
        last_order[e.cls] = e.order;
        // a fetch, response, snapshot or poll must arrive under the restart count it was formed under
        if (e.restart >= 0 && e.restart != host.delivered_restart[i]) {
            stale_received++;
            CHECK(false, "type %u message formed after %ld cold restarts reached the host after %ld (link_epoch %u)",
                  (unsigned)(e.beats[0] >> 60), e.restart, host.delivered_restart[i],
                  (unsigned)((e.beats[0] >> 48) & 15));
        }
    }
    long lost = 0;
    for (size_t index = 0; index < handed.size(); index++) {
        const Expected& e = handed[index];
        std::string k = key_of(e.beats);
        int got = seen.count(k) ? seen[k] : 0;
        if ((long)index < handed_reset_mark) {
            seen[k] = got > 0 ? got - 1 : 0;
            continue;
        }
        if (got == 0) {
            lost++;
            if (!cold_allowed) {
                CHECK(false, "message never reached the host (type %u)", (unsigned)(e.beats[0] >> 60));
            } else if (e.deliver_last) {
                CHECK(ticket_discarded.count(e.ticket) == 1, "lost delivery %u not reported discarded", e.ticket);
            }
        } else if (e.deliver_last && cold_allowed) {
            // received before a host reboot but never acknowledged counts as discarded
            CHECK(ticket_done_count.count(e.ticket) && ticket_done_count[e.ticket] == 1,
                  "delivery %u received, ticket done %d times", e.ticket,
                  ticket_done_count.count(e.ticket) ? ticket_done_count[e.ticket] : 0);
        } else if (e.deliver_last) {
            CHECK(ticket_done_count.count(e.ticket) && ticket_done_count[e.ticket] == 1 &&
                      !ticket_discarded.count(e.ticket),
                  "delivery %u received but ticket done %d times", e.ticket,
                  ticket_done_count.count(e.ticket) ? ticket_done_count[e.ticket] : 0);
        }
        seen[k] = got > 0 ? got - 1 : 0;
    }
    for (auto& t : ticket_done_count) CHECK(t.second == 1, "ticket %u done %d times", t.first, t.second);

    // every write-back is reported once: acknowledged only if the host has it, discarded only by a cold restart
    std::set<std::string> received;
    for (auto& m : host.delivered) received.insert(key_of(m));
    long writebacks = 0;
    for (long index = handed_reset_mark; index < (long)handed.size(); index++) {
        const Expected& e = handed[index];
        if ((e.beats[0] >> 60) != 2) continue;
        writebacks++;
        int acked = wb_acked.count(index) ? wb_acked[index] : 0;
        int discarded = wb_discarded.count(index) ? wb_discarded[index] : 0;
        CHECK(acked + discarded == 1, "write-back %ld (tag %u) reported %d times", index,
              (unsigned)((e.beats[0] >> 16) & 63), acked + discarded);
        if (acked) CHECK(received.count(key_of(e.beats)), "write-back %ld acknowledged but never received", index);
        if (discarded) CHECK(cold_allowed, "write-back %ld discarded without a cold restart", index);
    }
    CHECK(wb_busy_count == 0, "%d write-back tags still outstanding", wb_busy_count);
    printf("  write-backs: %ld handed, %d acknowledged, %d discarded and resent\n", writebacks, wb_reports_acked,
           wb_reports_discarded);
    int discarded = 0;
    for (auto& t : ticket_discarded) discarded += t.second;
    CHECK(drops == discarded, "drops %d against discarded tickets %d", drops, discarded);
    if (!cold_allowed) CHECK(discarded == 0, "%d tickets discarded without a cold restart", discarded);
    printf("  upstream: %zu handed, %zu received, %ld lost, %d discarded, host crc errors %d, resends %d, "
           "%ld from before a cold restart\n", handed.size(), host.delivered.size(), lost, discarded, host.crc_errors,
           resends, stale_received);
}

static void check_downstream(bool cold_allowed) {
    for (int s = 0; s < 5; s++) {
        auto& exp = down_expected[s];
        auto& got = down_received[s];
        if (!cold_allowed) {
            CHECK(exp.size() == got.size(), "stream %d: %zu sent, %zu delivered", s, exp.size(), got.size());
        }
        // delivered must be the sent list in order, with gaps allowed only after a cold restart
        size_t j = 0;
        for (size_t i = 0; i < got.size(); i++) {
            Beats g = got[i];
            g[0] = set_seq(g[0], 0);
            while (j < exp.size() && exp[j] != g) {
                CHECK(cold_allowed, "stream %d: message %zu missing or altered", s, j);
                if (!cold_allowed) return;
                j++;
            }
            CHECK(j < exp.size(), "stream %d: delivered message %zu not in the sent list", s, i);
            if (j >= exp.size()) return;
            j++;
        }
    }
    size_t total = 0;
    for (int s = 0; s < 5; s++) total += down_received[s].size();
    printf("  downstream: %zu delivered, adapter NAKs %d, host go-back timeouts %d\n", total,
           host.adapter_naks, host.timeouts);
}

static void check_link_clean() {
    CHECK(host.block_errors == 0, "host saw %d bad blocks", host.block_errors);
    CHECK(host.framing_errors == 0, "host saw %d framing errors", host.framing_errors);
}

static void check_ack_rate(long down_beats, long cycles) {
    long acks = host.adapter_acks_seen;
    long bound = down_beats / 64 + cycles / 256 + 4;
    CHECK(acks <= bound, "%ld ACKs for %ld beats over %ld core cycles", acks, down_beats, cycles);
    printf("  link ACKs from the adapter: %ld for %ld downstream beats in %ld core cycles\n", acks, down_beats,
           cycles);
}

static void offer(int hi_rate, int lo_rate, int down_rate) {
    if (open_tickets.size() < 400) {
        if ((int)(rng() % 100) < hi_rate && hi.queue.size() < 4) add_hi_delivery(40 + rng() % 1421);
        if ((int)(rng() % 100) < lo_rate && lo.queue.size() < 6) add_lo_message();
    }
    if ((int)(rng() % 100) < down_rate && host.pending.size() < 8) add_down_message();
}

// traffic for a while
static void traffic(double us, int hi_rate, int lo_rate, int down_rate) {
    u64 end = time_ps + (u64)(us * 1e6);
    while (time_ps < end) {
        for (int i = 0; i < 200; i++) step();
        offer(hi_rate, lo_rate, down_rate);
    }
}

// traffic until the link goes down or the time is up, true if it went down
static bool traffic_until_down(double us, int hi_rate, int lo_rate, int down_rate) {
    u64 end = time_ps + (u64)(us * 1e6);
    for (long n = 1; top->link_up && time_ps < end; n++) {
        step();
        if (n % 200 == 0) offer(hi_rate, lo_rate, down_rate);
    }
    return !top->link_up;
}

static void start(int stall_percent) {
    top->rst_core = 1;
    top->rst_core_cold = 1;
    top->rst_link_tx = 1;
    top->rst_link_rx = 1;
    reset_core_cycles = 8;
    reset_tx_cycles = 16;
    reset_rx_cycles = 16;
    channel.init();
    hi.stall_percent = stall_percent;
    lo.stall_percent = stall_percent;
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    scenario = argc > 1 ? argv[1] : "traffic";
    bool bad_input = argc > 2 && std::string(argv[2]) == "bad";
    if (argc > 3) rng.seed(strtoull(argv[3], nullptr, 0));
    for (int t = 0; t < 64; t++) wb_handed[t] = -1;
    top = new Vlink_tb_top;
    top->eval();
    printf("scenario %s%s\n", scenario.c_str(), bad_input ? " (bad input)" : "");

    start(scenario == "traffic" ? 20 : 0);
    if (scenario == "init_follow") {
        // the host answers the adapter's LINK_INIT and sends its first messages right behind it
        host.init_after_peer = true;
        for (int i = 0; i < 12; i++) add_down_message();
    }
    if (scenario == "cold_number") host.up_expected = 1907;
    double up_us = wait_up(1000);
    printf("  first link-up after %.1f us\n", up_us);
    CHECK(up_us > 0 && up_us < 1000, "link did not come up within 1 ms of training");
    if (up_us < 0) {
        printf("%s: FAIL\n", scenario.c_str());
        return 1;
    }
    CHECK(cold_pulses == 1 && top->host_boot_count == host.boot, "first link-up is not cold with the host boot count");
    long down_beats0 = host.down_beats_sent;
    long cycles0 = core_cycles;

    if (scenario == "train") {
        // every lane sits at the centre of its eye (the eye edges are found on whole taps)
        for (int l = 0; l < 10; l++) {
            int centre = (channel.eye_low[l] + channel.eye_high[l]) / 2;
            CHECK(channel.tap[l] >= centre - 1 && channel.tap[l] <= centre + 1, "lane %d at tap %d, eye %d..%d", l,
                  channel.tap[l], channel.eye_low[l], channel.eye_high[l]);
        }
        for (int i = 0; i < 5; i++) add_hi_delivery(100);
        for (int i = 0; i < 5; i++) add_lo_message();
        for (int i = 0; i < 10; i++) add_down_message();
        wait_drained(200);
        check_upstream(false);
        check_downstream(false);
    } else if (scenario == "traffic") {
        ready_percent = 85;
        if (bad_input) {
            host.corrupt_next_down = 1;
            host.corrupt_unchecked = true;
        }
        traffic(300, 50, 60, 60);
        wait_drained(400);
        check_upstream(false);
        check_downstream(false);
        check_ack_rate(host.down_beats_sent - down_beats0, core_cycles - cycles0);
        CHECK(host.crc_errors == 0 && adapter_naks_stat == 0, "errors on a clean link");
        // ALIGN blocks beyond one in 1,024 stand in for beats a stalled producer had not yet given
        long periodic = host.word_count / 5 / 1024 + 1;
        printf("  ALIGN blocks seen by the host: %ld (%ld periodic)\n", host.align_blocks, periodic);
        CHECK(host.align_blocks > periodic, "mid-message fill never exercised");
    } else if (scenario == "up_damage") {
        traffic(40, 40, 40, 20);
        host.corrupt_next_up = 1;
        traffic(40, 40, 40, 20);
        wait_drained(400);
        check_upstream(false);
        check_downstream(false);
        CHECK(host.crc_errors == 1, "host saw %d damaged messages", host.crc_errors);
        CHECK(host.naks_sent == 1, "host sent %d NAKs", host.naks_sent);
        CHECK(resends == 1, "adapter resent %d messages for one NAK", resends);
        CHECK(host.duplicates == 0, "host received %d duplicates", host.duplicates);
    } else if (scenario == "down_damage") {
        traffic(40, 20, 20, 80);
        host.corrupt_next_down = 1;
        traffic(40, 20, 20, 80);
        wait_drained(400);
        check_upstream(false);
        check_downstream(false);
        CHECK(host.adapter_naks == 1, "adapter sent %d NAKs for one damaged message", host.adapter_naks);
    } else if (scenario == "replay_full") {
        host.hold_acks = true;
        for (int i = 0; i < 30; i++) add_hi_delivery(1460);
        run_us(60);
        size_t waiting = hi.queue.size();
        printf("  with ACKs held: %zu of 30 maximum-size deliveries still waiting, %ld beats unacknowledged\n",
               waiting, host.in_flight_beats);
        CHECK(waiting > 0, "nothing blocked with ACKs held");
        CHECK(host.in_flight_beats <= 2048, "%ld beats unacknowledged, beyond the replay buffer", host.in_flight_beats);
        CHECK(host.in_flight_beats > 2048 - 188, "replay buffer not filled (%ld beats)", host.in_flight_beats);
        CHECK(top->link_up, "link went down while the host held ACKs");
        host.hold_acks = false;
        wait_drained(400);
        check_upstream(false);
        check_downstream(false);
        CHECK(host.max_in_flight <= 2048, "up to %ld beats unacknowledged", host.max_in_flight);
    } else if (scenario == "exhaust") {
        // the host stops acknowledging: the oldest message is resent on each timeout, then the link drops
        traffic(20, 40, 40, 20);
        host.hold_acks = true;
        traffic(20, 40, 40, 20);
        u64 t0 = time_ps;
        while (top->link_up && time_ps - t0 < 1000000000ull) step();
        printf("  link dropped %.1f us after ACKs stopped, %d resends\n", (time_ps - t0) / 1e6, resends);
        CHECK(!top->link_up, "link stayed up without ACKs");
        CHECK(resends >= 3, "only %d timeout resends", resends);
        host.hold_acks = false;
        double back = wait_up(1000);
        CHECK(back > 0, "link did not return");
        traffic(20, 40, 40, 20);
        wait_drained(400);
        CHECK(warm_pulses == 1 && cold_pulses == 1, "warm %d cold %d", warm_pulses, cold_pulses);
        check_upstream(false);
        check_downstream(false);
    } else if (scenario == "warm") {
        traffic(60, 40, 40, 40);
        host.go_train();
        u64 t0 = time_ps;
        while (top->link_up) step();
        double back = wait_up(1000);
        printf("  warm restart: link back %.1f us after the host asked for training\n", (time_ps - t0) / 1e6);
        CHECK(back > 0, "link did not return");
        traffic(60, 40, 40, 40);
        wait_drained(400);
        CHECK(warm_pulses == 1 && cold_pulses == 1, "warm %d cold %d", warm_pulses, cold_pulses);
        check_upstream(false);
        check_downstream(false);
    } else if (scenario == "cold") {
        traffic(40, 40, 40, 40);
        host.hold_acks = true;
        traffic(20, 60, 40, 40);
        size_t open_before = open_tickets.size();
        host.reboot();
        u64 t0 = time_ps;
        while (top->link_up) step();
        double back = wait_up(1000);
        printf("  cold restart: link back %.1f us after the host reboot, %zu tickets were open\n",
               (time_ps - t0) / 1e6, open_before);
        CHECK(back > 0, "link did not return");
        size_t queued = hi.queue.size() + lo.queue.size();
        host.hold_acks = false;
        traffic(40, 40, 40, 40);
        wait_drained(400);
        CHECK(cold_pulses == 2 && top->host_boot_count == host.boot, "cold pulses %d, boot count %u", cold_pulses,
              (unsigned)top->host_boot_count);
        CHECK(!ticket_discarded.empty(), "no delivery was discarded");
        printf("  %zu messages queued at the cold link-up, %ld deliveries of them dropped at the input\n", queued,
               discards_up);
        CHECK(discards_up > 0, "no delivery committed before the restart was dropped after it");
        check_upstream(true);
        check_downstream(true);
    } else if (scenario == "warm_order") {
        // The host leaves while an upstream message is on its way, so it expects a
        // number below the adapter's next one. A class H delivery waits through the
        // restart, and the unacknowledged messages must still go out ahead of it.
        traffic(40, 40, 40, 20);
        u64 t0 = time_ps;
        while (!host.open && time_ps - t0 < 100000000ull) {
            step();
            if (hi.queue.size() < 2) add_hi_delivery(400);
        }
        CHECK(host.open, "no upstream message on its way when the host left");
        host.go_train();
        while (top->link_up) {
            step();
            if (hi.queue.size() < 2) add_hi_delivery(400);
        }
        if (hi.queue.empty()) add_hi_delivery(400);
        CHECK(wait_up(1000) > 0, "link did not return");
        unsigned expected = host.announced_up, adapter_next = host.peer_next_up;
        unsigned span = (adapter_next - expected) & 0xFFF;
        long mark = host.init_mark;
        traffic(40, 40, 40, 20);
        wait_drained(400);
        long resends_late = 0;
        bool fresh_seen = false;
        for (long i = mark; i < (long)host.up_seqs.size(); i++) {
            if (((host.up_seqs[i] - expected) & 0xFFF) >= span) fresh_seen = true;
            else if (fresh_seen) resends_late++;
        }
        int first = (long)host.up_seqs.size() > mark ? (int)host.up_seqs[mark] : -1;
        printf("  warm_order: host expects %u, adapter next %u, first number after the LINK_INIT %d\n", expected,
               adapter_next, first);
        CHECK(span > 0 && span < 2048, "nothing to resend at the warm restart");
        CHECK(first == (int)expected, "first upstream number after the warm LINK_INIT is %d, %u expected", first,
              expected);
        CHECK(resends_late == 0, "%ld unacknowledged messages went out after a fresh one", resends_late);
        CHECK(warm_pulses == 1 && cold_pulses == 1, "warm %d cold %d", warm_pulses, cold_pulses);
        check_upstream(false);
        check_downstream(false);
    } else if (scenario == "cold_number") {
        // After the board reset the host expects 1907. After its reboot it expects
        // 600, with messages unacknowledged and the adapter standing elsewhere.
        traffic(40, 40, 40, 20);
        wait_drained(400);
        int first = host.up_seqs.empty() ? -1 : (int)host.up_seqs[0];
        printf("  cold_number: first upstream number after the board reset %d\n", first);
        CHECK(first == 1907, "first upstream number after the board reset is %d, 1907 expected", first);
        CHECK(link_drops == 0, "link dropped %ld times after the board reset", link_drops);
        host.hold_acks = true;
        traffic(20, 60, 40, 20);
        host.reboot();
        host.up_expected = 600;
        while (top->link_up) step();
        CHECK(wait_up(1000) > 0, "link did not return after the host reboot");
        CHECK(host.peer_next_up != 600, "adapter already stood at the host's number");
        long mark = host.init_mark;
        host.hold_acks = false;
        traffic(20, 40, 40, 20);
        first = (long)host.up_seqs.size() > mark ? (int)host.up_seqs[mark] : -1;
        CHECK(first == 600, "first upstream number after the reboot is %d, 600 expected", first);

        // a NAK and its resend in the new range
        int resends_before = resends;
        host.corrupt_next_up = 1;
        traffic(40, 40, 40, 20);
        wait_drained(400);
        printf("  cold_number: adapter stood at %u, first upstream number after the reboot %d, resends %d\n",
               host.peer_next_up, first, resends - resends_before);
        CHECK(host.crc_errors == 1 && resends - resends_before == 1, "%d damaged messages, %d resends",
              host.crc_errors, resends - resends_before);
        CHECK(host.duplicates == 0, "host received %d messages outside its window", host.duplicates);
        CHECK(link_drops == 1 && warm_pulses == 0 && cold_pulses == 2, "link dropped %ld times, warm %d cold %d",
              link_drops, warm_pulses, cold_pulses);
        CHECK(!ticket_discarded.empty(), "no delivery was discarded by the cold restart");
        check_upstream(true);
        check_downstream(true);
    } else if (scenario == "cold_stale") {
        // Fetches, responses, snapshot data and polls are formed just before the
        // link goes down and while it is down, first across a host reboot, then
        // across a warm LINK_INIT whose expected number lies outside the adapter's
        // unacknowledged range. None of them may reach the host, every one formed
        // after the link-up must, and so must the write-backs of the same moments.
        traffic(40, 40, 40, 40);
        wait_drained(400);
        for (int round = 0; round < 2; round++) {
            const char* how = round == 0 ? "host reboot" : "LINK_INIT out of range";
            int cold_before = cold_pulses, discarded_before = wb_reports_discarded;
            std::set<std::string> old_keys, new_keys;
            auto queue_formed = [](std::set<std::string>& keys) {
                for (int i = 0; i < 4; i++)
                    for (unsigned type = 3; type <= 7; type++) {
                        lo.queue.push_back(make_formed(type, next_id++));
                        keys.insert(key_of(lo.queue.back()));
                    }
            };

            // write-backs numbered and left unacknowledged
            host.hold_acks = true;
            for (int i = 0; i < 6; i++) add_writeback();
            run_us(10);

            // a batch right before the host leaves, another while the link is down
            queue_formed(old_keys);
            for (int i = 0; i < 2; i++) add_writeback();
            if (round == 0) {
                host.reboot();
            } else {
                host.go_train();
                host.up_expected = (host.up_expected + 1500) & 0xFFF;
            }
            while (top->link_up) step();
            queue_formed(old_keys);
            for (int i = 0; i < 2; i++) add_writeback();
            std::vector<unsigned> tags_before;
            for (unsigned t = 0; t < 64; t++)
                if (wb_busy[t]) tags_before.push_back(t);

            CHECK(wait_up(1000) > 0, "link did not return after the %s", how);
            long restart_at_up = restart_count;
            long init_mark = host.init_mark;
            size_t waiting = 0;
            std::set<unsigned> waiting_types;
            for (auto& m : lo.queue)
                if (old_keys.count(key_of(m))) {
                    waiting++;
                    waiting_types.insert((unsigned)(m[0] >> 60));
                }
            queue_formed(new_keys);
            host.hold_acks = false;
            wait_drained(400);

            std::map<std::string, int> received;
            for (auto& m : host.delivered) received[key_of(m)]++;
            long old_received = 0, new_received = 0;
            for (auto& k : old_keys) old_received += received.count(k);
            for (auto& k : new_keys) new_received += received.count(k) ? received[k] : 0;
            long tags_open = 0;
            for (unsigned t : tags_before) tags_open += wb_busy[t];
            printf("  cold_stale, %s: %zu formed before the link-up, %zu of them still waiting there, %ld received; "
                   "%ld of %zu formed after it received; %zu write-backs open, %d resent\n", how, old_keys.size(),
                   waiting, old_received, new_received, new_keys.size(), tags_before.size(),
                   wb_reports_discarded - discarded_before);
            CHECK(cold_pulses == cold_before + 1 && restart_count == restart_at_up, "%s gave %d cold restarts", how,
                  cold_pulses - cold_before);
            CHECK(waiting >= 10 && waiting_types.size() == 5,
                  "%s: only %zu formed messages (%zu types) were still waiting at the link-up", how, waiting,
                  waiting_types.size());
            CHECK(old_received == 0, "%s: %ld messages formed before the restart reached the host", how, old_received);
            CHECK(new_received == (long)new_keys.size(), "%s: %ld of %zu messages formed after the link-up received",
                  how, new_received, new_keys.size());
            CHECK(tags_open == 0, "%s: %ld write-backs open at the restart never acknowledged", how, tags_open);
            int first = (long)host.up_seqs.size() > init_mark ? (int)host.up_seqs[init_mark] : -1;
            CHECK(first == (int)host.announced_up, "%s: first upstream number %d, %u expected", how, first,
                  host.announced_up);
            CHECK(wb_reports_discarded > discarded_before, "%s: no write-back was discarded and sent again", how);
        }
        CHECK(warm_pulses == 0 && cold_pulses == 3, "warm %d cold %d", warm_pulses, cold_pulses);
        check_upstream(true);
        check_downstream(true);
    } else if (scenario == "cut") {
        // the host leaves the link halfway through a long TX_FRAME, then resends it after a warm restart
        traffic(20, 20, 20, 40);
        wait_drained(200);
        for (int round = 0; round < 3; round++) {
            long id = next_id++;
            unsigned len = 400;
            Beats m;
            m.push_back((5ull << 60) | ((u64)(id & 0xFFFF) << 16) | len);
            for (unsigned k = 0; k < (len + 7) / 8; k++) m.push_back(((u64)id << 16) | k);
            host.pending.push_back(m);
            down_expected[4].push_back(m);
            u64 t0 = time_ps;
            while (!(host.wire_beats.size() > 10 && host.wire_beats.size() < 30) && time_ps - t0 < 100000000ull) step();
            CHECK(!host.wire_beats.empty(), "long message never went out");
            host.go_train();
            while (top->link_up) step();
            CHECK(wait_up(1000) > 0, "link did not return");
            add_down_message();
            wait_drained(200);
        }
        CHECK(warm_pulses == 3, "warm %d", warm_pulses);
        check_upstream(false);
        check_downstream(false);
    } else if (scenario == "up_rate") {
        // Class H deliveries of 1,460 bytes offered every core cycle: the upstream
        // must carry at least 98% of the 89.91 M beats a second left by ALIGN blocks.
        traffic(20, 0, 0, 0);
        wait_drained(200);
        u64 t0 = 0;
        long beats0 = 0;
        for (int round = 0; round < 2; round++) {
            if (round == 1) {
                t0 = time_ps;
                beats0 = host.up_beats;
            }
            u64 end = time_ps + 40000000ull;
            while (time_ps < end) {
                step();
                while (hi.queue.size() < 4 && open_tickets.size() < 400) add_hi_delivery(1460);
            }
        }
        double rate = (host.up_beats - beats0) / ((time_ps - t0) / 1e6);
        printf("  up_rate: %.2f M beats/s upstream\n", rate);
        CHECK(rate >= 0.98 * 89.91, "upstream carries %.2f M beats/s", rate);
        wait_drained(400);
        check_upstream(false);
    } else if (scenario == "txf_credit") {
        // Eight TX_FRAMEs of 1,518 bytes, all that the transmit credits allow, wait
        // in the transmit queue while its consumer stalls for 100 us. None may be NAKed.
        traffic(20, 20, 20, 40);
        wait_drained(200);
        int naks_before = host.adapter_naks;
        txf_hold = true;
        for (int frame = 0; frame < 8; frame++) {
            long id = next_id++;
            unsigned len = 1518;
            Beats m;
            m.push_back((5ull << 60) | ((u64)(id & 0xFFFF) << 16) | len);
            for (unsigned k = 0; k < (len + 7) / 8; k++) m.push_back(((u64)id << 16) | k);
            host.pending.push_back(m);
            down_expected[4].push_back(m);
        }
        traffic(100, 0, 0, 0);
        printf("  txf_credit: %zu frames unacknowledged at the host, adapter NAKs %d\n", host.unacked.size(),
               host.adapter_naks - naks_before);
        CHECK(host.adapter_naks == naks_before, "adapter NAKed %d messages while the transmit queue stalled",
              host.adapter_naks - naks_before);
        CHECK(host.pending.empty() && host.unacked.empty(), "host still holds %zu frames unacknowledged",
              host.pending.size() + host.unacked.size());
        txf_hold = false;
        run_us(40);
        wait_drained(200);
        check_upstream(false);
        check_downstream(false);
    } else if (scenario == "writeback") {
        // write-backs acknowledged on a clean link, through a warm restart, then discarded by a cold one
        if (bad_input) wb_bad_tag = true;
        for (int i = 0; i < 40; i++) add_writeback();
        traffic(40, 20, 60, 20);
        wait_drained(400);
        int acked_clean = wb_reports_acked;
        CHECK(acked_clean >= 40 && wb_reports_discarded == 0, "%d acknowledged, %d discarded on a clean link",
              acked_clean, wb_reports_discarded);
        host.go_train();
        while (top->link_up) step();
        CHECK(wait_up(1000) > 0, "link did not return after the warm restart");
        host.hold_acks = true;
        for (int i = 0; i < 30; i++) add_writeback();
        traffic(20, 20, 60, 20);
        int busy_before = wb_busy_count;
        host.reboot();
        while (top->link_up) step();
        double back = wait_up(1000);
        printf("  cold restart with %d write-backs outstanding, link back after %.1f us\n", busy_before, back);
        CHECK(back > 0, "link did not return after the cold restart");
        host.hold_acks = false;
        traffic(20, 20, 60, 20);
        wait_drained(400);
        CHECK(wb_reports_discarded > 0, "no write-back was discarded by the cold restart");
        CHECK(warm_pulses == 1 && cold_pulses == 2, "warm %d cold %d", warm_pulses, cold_pulses);
        check_upstream(true);
        check_downstream(true);
    } else if (scenario == "reset_tx" || scenario == "reset_rx") {
        traffic(60, 40, 40, 40);
        first_cycle_probe = false;
        if (scenario == "reset_tx") reset_tx_cycles = 20;
        else reset_rx_cycles = 20;
        while (top->link_up) step();
        // an access in the first cycle after the reset ends
        while (top->rst_link_tx || top->rst_link_rx || reset_tx_cycles || reset_rx_cycles) step();
        add_hi_delivery(64);
        add_down_message();
        double back = wait_up(1000);
        printf("  %s: link back after %.1f us\n", scenario.c_str(), back);
        CHECK(back > 0, "link did not return");
        traffic(60, 40, 40, 40);
        wait_drained(400);
        CHECK(warm_pulses == 1 && cold_pulses == 1, "warm %d cold %d", warm_pulses, cold_pulses);
        check_upstream(false);
        check_downstream(false);
    } else if (scenario == "priority") {
        // class H messages offered with an idle cycle between them, so each header is
        // new at the selection; a resend and class L messages are waiting meanwhile
        wait_drained(100);
        long first = (long)host.arrivals.size();
        hi.gap = 1;
        host.corrupt_next_up = 1;
        std::set<std::string> hi_keys;
        for (int i = 0; i < 16; i++) {
            add_hi_delivery(400);
            hi_keys.insert(key_of(hi.queue.back()));
        }
        for (int i = 0; i < 12; i++)
            lo.queue.push_back(formed(Beats{(3ull << 60) | (u64)(next_id++ & 0xFFFFFFFF)}));
        wait_drained(400);
        int hi_seen = 0, lo_before_hi = 0;
        long resend_at = -1, last_hi_at = -1;
        unsigned highest = 0;
        bool any = false;
        for (long i = first; i < (long)host.arrivals.size(); i++) {
            unsigned seq = host.arrivals[i].first;
            if (any && ((seq - highest) & 0xFFF) >= 2048) {
                resend_at = i;
                continue;
            }
            highest = seq;
            any = true;
            if (hi_keys.count(key_of(host.arrivals[i].second))) {
                hi_seen++;
                last_hi_at = i;
            } else if (hi_seen < 15) {
                lo_before_hi++;
            }
        }
        printf("  priority: NAK after %ld of the batch arrived, resend arrived %ld-th, last class H %ld-th, "
               "%d class L ahead of waiting class H\n", host.nak_mark - first, resend_at - first,
               last_hi_at - first, lo_before_hi);
        CHECK(host.naks_sent == 1 && resends == 1 && resend_at >= 0, "host NAKs %d, adapter resends %d",
              host.naks_sent, resends);
        CHECK(host.nak_mark >= 0 && host.nak_mark - first <= 12, "NAK came too late to meet waiting class H messages");
        CHECK(resend_at > last_hi_at, "resend went ahead of fresh class H messages");
        CHECK(hi_seen == 15, "%d fresh class H messages arrived whole, 15 expected", hi_seen);
        CHECK(lo_before_hi == 0, "%d class L messages chosen while class H was waiting", lo_before_hi);
        check_upstream(false);
        check_downstream(false);
    } else if (scenario == "init_follow") {
        // the first link-up above was cold; then a warm and a cold one, each with messages queued
        wait_drained(200);
        CHECK(host.adapter_naks == 0, "adapter NAKed %d messages sent right after the host's LINK_INIT",
              host.adapter_naks);
        for (int i = 0; i < 12; i++) add_down_message();
        host.go_train();
        while (top->link_up) step();
        CHECK(wait_up(1000) > 0, "link did not return after the warm restart");
        wait_drained(200);
        CHECK(host.adapter_naks == 0, "adapter NAKed %d messages after a warm LINK_INIT", host.adapter_naks);
        traffic(20, 20, 20, 40);
        wait_drained(200);
        host.reboot();
        for (int i = 0; i < 12; i++) add_down_message();
        while (top->link_up) step();
        CHECK(wait_up(1000) > 0, "link did not return after the cold restart");
        wait_drained(200);
        printf("  init_follow: adapter NAKs %d over one warm and two cold link-ups\n", host.adapter_naks);
        CHECK(host.adapter_naks == 0, "adapter NAKed %d messages after a cold LINK_INIT", host.adapter_naks);
        CHECK(warm_pulses == 1 && cold_pulses == 2, "warm %d cold %d", warm_pulses, cold_pulses);
        check_upstream(true);
        check_downstream(true);
    } else if (scenario == "lock_errors" || scenario == "lock_align") {
        // The host damages its own blocks in mid-traffic: the adapter's receiver must
        // lose its lock, the link drop and retrain, and come back warm with nothing lost.
        traffic(40, 40, 40, 40);
        u64 damage_ps = time_ps;
        bool down;
        if (scenario == "lock_errors") {
            // seven bad blocks in a row stay below the limit in any 256
            host.sync_damage_every = 1;
            host.sync_damage_left = 7;
            traffic(40, 40, 40, 40);
            CHECK(host.sync_damaged == 7 && link_drops == 0, "link dropped on %ld bad blocks", host.sync_damaged);

            // sixteen, one in every 8 blocks, so at least 8 share a 256-block window at any phase
            long start_block = host.block_count;
            long damaged_before = host.sync_damaged;
            host.sync_damage_every = 8;
            host.sync_damage_gap = 0;
            host.sync_damage_left = 16;
            down = traffic_until_down(200, 40, 40, 40);
            host.sync_damage_left = 0;
            long damaged = host.sync_damaged - damaged_before;
            printf("  lock_errors: link %s after %ld bad blocks, %ld blocks from the first\n",
                   down ? "down" : "still up", damaged, host.block_count - start_block);
            CHECK(down, "link stayed up through %ld bad blocks, one in every 8", damaged);
            CHECK(!down || damaged >= 8, "link dropped after only %ld bad blocks", damaged);
            CHECK(!down || host.block_count - host.last_damaged_block <= 16,
                  "link dropped %ld blocks after the last bad block", host.block_count - host.last_damaged_block);
        } else {
            // data blocks keep coming, the ALIGN blocks stop
            host.send_align = false;
            down = traffic_until_down(250, 40, 40, 40);
            long silent = host.block_count - host.last_align_block;
            printf("  lock_align: link %s %ld blocks after the last ALIGN block\n", down ? "down" : "still up", silent);
            CHECK(down, "link stayed up for %ld blocks without an ALIGN block", silent);
            CHECK(!down || (silent >= 2048 && silent <= 2048 + 16), "link dropped %ld blocks after the last ALIGN block",
                  silent);
            host.send_align = true;
        }
        CHECK(!down || (rx_lock_lost_ps >= damage_ps && rx_lock_lost_ps <= link_drop_ps),
              "link went down before the receiver lost its lock");
        if (down) {
            double back = wait_up(1000);
            printf("  %s: link back %.1f us after it went down\n", scenario.c_str(), (time_ps - link_drop_ps) / 1e6);
            CHECK(back > 0, "link did not return");
        }
        traffic(40, 40, 40, 40);
        wait_drained(400);
        CHECK(link_drops == 1 && warm_pulses == 1 && cold_pulses == 1, "link dropped %ld times, warm %d cold %d",
              link_drops, warm_pulses, cold_pulses);
        check_upstream(false);
        check_downstream(false);
    } else if (scenario == "reset_core_cold") {
        // a core reset by lock loss takes the link down cold
        traffic(60, 40, 40, 40);
        // the core forgets everything: its own queues go with it
        top->rst_core = 1;
        top->up_hi_valid = 0;
        top->up_lo_valid = 0;
        top->eval();
        hi.queue.clear();
        lo.queue.clear();
        hi.index = lo.index = 0;
        hi.shown = lo.shown = false;
        handed_reset_mark = (long)handed.size();
        open_tickets.clear();
        for (int t = 0; t < 64; t++) wb_busy[t] = false;
        wb_busy_count = 0;
        first_cycle_probe = true;
        reset_core_cycles = 10;
        while (!core_was_reset) step();
        while (top->rst_core) step();
        CHECK(!top->link_up, "link up right after a core reset");
        run_us(5);
        CHECK(hi.queue.size() == 1, "first-cycle access accepted while the link was down");
        double back = wait_up(1000);
        printf("  reset_core: link back after %.1f us\n", back);
        CHECK(back > 0, "link did not return");
        wait_drained(400);
        // the probe was committed before the cold link-up, so it is taken and discarded
        bool probe_seen = false;
        for (auto& m : host.delivered)
            if ((m[0] >> 60) == 1 && ((m[0] >> 16) & 0xFFFF) == (u64)(first_cycle_probe_id & 0xFFFF)) probe_seen = true;
        CHECK(!probe_seen, "first-cycle access committed before the cold link-up reached the host");
        CHECK(ticket_discarded.count(first_cycle_probe_ticket) == 1, "first-cycle access was not reported discarded");
        CHECK(cold_pulses == 2, "core reset gave %d cold restarts", cold_pulses);
        check_upstream(true);
        check_downstream(true);
    } else if (scenario == "reset_core") {
        // Core resets by register in mid-traffic: the first cuts a class H message on
        // its way to the host, the second comes while a held downstream queue has a
        // message half taken, the third at a random moment. The link must stay up.
        reset_core_cold = false;
        ready_percent = 60;
        traffic(40, 40, 40, 60);
        long reportable = 0;
        for (int round = 0; round < 3; round++) {
            u64 t0 = time_ps;
            // ACKs held for a while, so reports are owed for messages of the old core
            host.hold_acks = true;
            if (round == 0) {
                add_hi_delivery(1400);
                while (!(hi.index >= 4 && top->link_up) && time_ps - t0 < 200000000ull)
                    step();
            } else if (round == 1) {
                for (int i = 0; i < 12; i++) add_down_message();
                while (down_assembling[1].empty() && down_assembling[3].empty() && time_ps - t0 < 200000000ull) {
                    step();
                    if (host.pending.size() < 4) add_down_message();
                }
            } else {
                traffic(7.3, 40, 40, 60);
            }
            // the core forgets what it had not handed over, and its write-back buffer
            for (long i = handed_reset_mark; i < (long)handed.size(); i++)
                if (handed[i].deliver_last || (handed[i].beats[0] >> 60) == 2) reportable++;
            handed_reset_mark = (long)handed.size();
            top->up_hi_valid = 0;
            top->up_lo_valid = 0;
            top->eval();
            hi.queue.clear();
            lo.queue.clear();
            hi.index = lo.index = 0;
            hi.shown = lo.shown = false;
            stale_tickets.insert(open_tickets.begin(), open_tickets.end());
            open_tickets.clear();
            for (int t = 0; t < 64; t++) wb_busy[t] = false;
            wb_busy_count = 0;
            first_cycle_probe = true;
            // asserted at once, so the message found half taken is still half taken
            top->rst_core = 1;
            top->rst_core_cold = 0;
            top->eval();
            reset_core_cycles = 10;
            while (!core_was_reset) step();
            while (top->rst_core) step();
            u64 reset_end = time_ps;
            host.hold_acks = false;
            CHECK(top->link_up, "link down right after a core reset by register");
            traffic(40, 40, 40, 60);
            wait_drained(400);
            printf("  reset %d: first-cycle message taken %ld cycles after it was offered\n", round,
                   probe_accepted_cycle - probe_offered_cycle);
            CHECK(probe_accepted_cycle >= 0 && probe_accepted_cycle - probe_offered_cycle <= 256,
                  "message offered in the first cycle after the reset taken after %ld cycles",
                  probe_accepted_cycle - probe_offered_cycle);
            // no downstream message the host sent after the reset ended may be lost
            for (int st = 0; st < 5; st++) {
                std::set<std::string> got;
                for (auto& m : down_received[st]) {
                    Beats g = m;
                    g[0] = set_seq(g[0], 0);
                    got.insert(key_of(g));
                }
                int missing = 0;
                for (auto& m : down_expected[st]) {
                    auto it = host.first_sent.find(key_of(m));
                    if (it != host.first_sent.end() && it->second >= reset_end && !got.count(key_of(m))) missing++;
                }
                CHECK(missing == 0, "reset %d: stream %d lost %d messages sent after the reset", round, st, missing);
            }
        }
        for (long i = handed_reset_mark; i < (long)handed.size(); i++)
            if (handed[i].deliver_last || (handed[i].beats[0] >> 60) == 2) reportable++;
        printf("  reset_core: %ld reports, %ld dropped as stale, %ld reportable messages, host crc errors %d, "
               "%d partial downstream messages at resets\n", reports_total, stale_total, reportable,
               host.crc_errors, partial_down_at_reset);
        CHECK(link_drops == 0 && warm_pulses == 0 && cold_pulses == 1, "link dropped %ld times, warm %d cold %d",
              link_drops, warm_pulses, cold_pulses);
        CHECK(reports_total + stale_total == reportable, "%ld reports and %ld stale for %ld reportable messages",
              reports_total, stale_total, reportable);
        CHECK(stale_total > 0, "no report was dropped as stale");
        CHECK(host.crc_errors >= 1, "no message was cut on its way to the host");
        CHECK(partial_down_at_reset >= 1, "no downstream message was half taken at a reset");
        // every message the core handed over reaches the host once, in order within its class
        std::map<std::string, int> received;
        for (auto& m : host.delivered) received[key_of(m)]++;
        long missing = 0;
        for (auto& e : handed)
            if (received[key_of(e.beats)]-- <= 0) missing++;
        CHECK(missing == 0, "%ld handed messages never reached the host", missing);
        CHECK(stale_tickets.size() >= 3, "only %zu deliveries were open at the resets", stale_tickets.size());
        check_upstream(false);
        // held queues lose nothing, the fill and transmit queues only what came before a reset
        for (int st = 1; st <= 3; st++)
            CHECK(down_expected[st].size() == down_received[st].size(), "stream %d: %zu sent, %zu delivered", st,
                  down_expected[st].size(), down_received[st].size());
        check_downstream(true);
    } else {
        printf("unknown scenario\n");
        return 2;
    }
    if (scenario != "reset_tx") check_link_clean();

    printf("%s: %s\n", scenario.c_str(), failures ? "FAIL" : "PASS");
    top->final();
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write(("coverage_" + scenario + ".dat").c_str());
#endif
    delete top;
    return failures ? 1 : 0;
}
