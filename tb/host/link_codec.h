// Host link block layer: 40-bit words, 200-bit blocks, beats and messages
#pragma once
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

struct Block {
    uint64_t w[4] = {0, 0, 0, 0};
    int bit(int b) const { return (w[b >> 6] >> (b & 63)) & 1; }
    void set_bit(int b, int v) {
        if (v) w[b >> 6] |= 1ull << (b & 63);
        else w[b >> 6] &= ~(1ull << (b & 63));
    }
    uint64_t field(int lo, int n) const {
        uint64_t v = 0;
        for (int i = 0; i < n; i++) v |= (uint64_t)bit(lo + i) << i;
        return v;
    }
    void set_field(int lo, int n, uint64_t v) {
        for (int i = 0; i < n; i++) set_bit(lo + i, (v >> i) & 1);
    }
    uint64_t word(int i) const { return field(40 * i, 40); }
};

enum BeatType { BEAT_IDLE = 0, BEAT_FIRST = 1, BEAT_MIDDLE = 2, BEAT_LAST = 3 };
struct Beat { uint64_t data; int type; };

static const uint64_t ALIGN_BEAT = 0xA55AC33C0FF09669ull;
static const uint64_t TRAIN_BEAT1 = 0xF0E1D2C3B4A59687ull;
static const uint64_t TRAIN_BEAT2 = 0x1E2D3C4B5A697887ull;

Block data_block(const Beat beats[3]);
Block align_block();
Block train_block(bool rx_locked);

// What a received block holds
struct BlockView {
    enum { BAD, DATA, ALIGN, TRAIN } kind = BAD;
    Beat beats[3];
    bool peer_locked = false;
};
BlockView decode_block(const Block& b);

// Serializer: one 10-bit lane vector per unit interval, block after block
class Serializer {
public:
    template <typename F> uint16_t next_ui(F next_block) {
        if (ui_ == 0) current_ = next_block();
        int word = ui_ / 4, slot = ui_ % 4;
        uint64_t bits = current_.word(word);
        uint16_t lanes = 0;
        for (int lane = 0; lane < 10; lane++) lanes |= ((bits >> (4 * lane + slot)) & 1) << lane;
        ui_ = (ui_ + 1) % 20;
        return lanes;
    }
private:
    Block current_;
    int ui_ = 0;
};

// Deserializer: finds the word and block phase on TRAIN or ALIGN blocks
class Deserializer {
public:
    bool locked = false;
    int lock_after = 3, unlock_after = 4;
    uint64_t blocks = 0, bad_blocks = 0;
    // returns true and fills the block when one is complete
    bool push_ui(uint16_t lanes, Block& out);
    void unlock() { locked = false; matches_ = 0; }
private:
    Block assemble() const;
    uint16_t history_[20] = {0};
    int head_ = 0;          // index of the oldest unit interval
    uint64_t count_ = 0;
    int phase_ = 0, matches_ = 0, bad_run_ = 0, candidate_ = -1;
};

uint32_t message_crc(const std::vector<uint64_t>& beats);

struct Message {
    std::vector<uint64_t> beats;  // header and body, no CRC beat
    int type() const { return beats.empty() ? -1 : (int)(beats[0] >> 60); }
    int seq() const { return beats.empty() ? -1 : (int)((beats[0] >> 48) & 0xFFF); }
    uint64_t header() const { return beats.empty() ? 0 : beats[0]; }
    size_t wire_beats() const { return beats.size() + 1; }
};

// Rebuilds messages from beats; a damaged message comes back with ok = false
class MessageAssembler {
public:
    struct Result { bool ok; Message message; std::string problem; int last_beat = 2; };  // last_beat: slot of the block
    std::vector<Result> push(const BlockView& v);
    void reset() { in_message_ = false; current_.clear(); }
    uint64_t good = 0, damaged = 0;
private:
    bool in_message_ = false;
    std::vector<uint64_t> current_;
};

std::string describe(const Message& m);
