#include "link_codec.h"
#include "../model/frame.h"
#include <cstdio>

Block data_block(const Beat beats[3]) {
    Block b;
    b.set_field(0, 2, 1);
    for (int k = 0; k < 3; k++) {
        b.set_field(2 + 2 * k, 2, beats[k].type);
        b.set_field(8 + 64 * k, 64, beats[k].data);
    }
    return b;
}

Block align_block() {
    Block b;
    b.set_field(0, 2, 2);
    b.set_field(2, 6, 0);
    for (int k = 0; k < 3; k++) b.set_field(8 + 64 * k, 64, ALIGN_BEAT);
    return b;
}

Block train_block(bool rx_locked) {
    Block b;
    b.set_field(0, 2, 2);
    b.set_field(2, 6, 0x2A);
    b.set_field(8, 64, 0x544F455400000000ull | (rx_locked ? 1 : 0));
    b.set_field(72, 64, TRAIN_BEAT1);
    b.set_field(136, 64, TRAIN_BEAT2);
    return b;
}

BlockView decode_block(const Block& b) {
    BlockView v;
    int sync = (int)b.field(0, 2);
    int types = (int)b.field(2, 6);
    uint64_t beat[3];
    for (int k = 0; k < 3; k++) beat[k] = b.field(8 + 64 * k, 64);
    if (sync == 1) {
        v.kind = BlockView::DATA;
        for (int k = 0; k < 3; k++) v.beats[k] = {beat[k], (types >> (2 * k)) & 3};
    } else if (sync == 2 && types == 0) {
        if (beat[0] == ALIGN_BEAT && beat[1] == ALIGN_BEAT && beat[2] == ALIGN_BEAT) v.kind = BlockView::ALIGN;
    } else if (sync == 2 && types == 0x2A) {
        if ((beat[0] >> 1) == (0x544F455400000000ull >> 1) && beat[1] == TRAIN_BEAT1 && beat[2] == TRAIN_BEAT2) {
            v.kind = BlockView::TRAIN;
            v.peer_locked = beat[0] & 1;
        }
    }
    return v;
}

Block Deserializer::assemble() const {
    Block b;
    for (int ui = 0; ui < 20; ui++) {
        uint16_t lanes = history_[(head_ + ui) % 20];
        int word = ui / 4, slot = ui % 4;
        for (int lane = 0; lane < 10; lane++) b.set_bit(40 * word + 4 * lane + slot, (lanes >> lane) & 1);
    }
    return b;
}

bool Deserializer::push_ui(uint16_t lanes, Block& out) {
    history_[head_] = lanes;
    head_ = (head_ + 1) % 20;
    count_++;
    int position = (int)(count_ % 20);
    if (!locked) {
        // try this unit interval as the end of a block
        if (candidate_ >= 0 && position != candidate_) return false;
        BlockView v = decode_block(assemble());
        if (v.kind == BlockView::TRAIN || v.kind == BlockView::ALIGN) {
            candidate_ = position;
            if (++matches_ >= lock_after) { locked = true; phase_ = position; bad_run_ = 0; }
        } else {
            candidate_ = -1;
            matches_ = 0;
        }
        return false;
    }
    if (position != phase_) return false;
    out = assemble();
    blocks++;
    if (decode_block(out).kind == BlockView::BAD) {
        bad_blocks++;
        if (++bad_run_ >= unlock_after) unlock();
    } else {
        bad_run_ = 0;
    }
    return true;
}

uint32_t message_crc(const std::vector<uint64_t>& beats) {
    uint32_t crc = ~0u;
    for (uint64_t b : beats) {
        uint8_t bytes[8];
        for (int i = 0; i < 8; i++) bytes[i] = (b >> (8 * i)) & 0xFF;
        crc = crc32_update(crc, bytes, 8);
    }
    return ~crc;
}

std::vector<MessageAssembler::Result> MessageAssembler::push(const BlockView& v) {
    std::vector<Result> out;
    if (v.kind == BlockView::ALIGN) return out;
    if (v.kind != BlockView::DATA) {
        if (in_message_) {
            damaged++;
            Message m;
            m.beats = current_;
            out.push_back({false, m, v.kind == BlockView::BAD ? "bad block inside a message" : "training block inside a message"});
        }
        reset();
        return out;
    }
    for (int k = 0; k < 3; k++) {
        const Beat& b = v.beats[k];
        size_t before = out.size();
        switch (b.type) {
        case BEAT_IDLE:
            if (in_message_) {
                damaged++;
                Message m;
                m.beats = current_;
                out.push_back({false, m, "idle beat inside a message"});
                reset();
            }
            break;
        case BEAT_FIRST:
            if (in_message_) {
                damaged++;
                Message m;
                m.beats = current_;
                out.push_back({false, m, "header beat inside a message"});
            }
            in_message_ = true;
            current_.assign(1, b.data);
            break;
        case BEAT_MIDDLE:
            if (!in_message_) {
                damaged++;
                out.push_back({false, Message(), "body beat outside a message"});
            } else {
                current_.push_back(b.data);
            }
            break;
        case BEAT_LAST:
            if (!in_message_) {
                damaged++;
                out.push_back({false, Message(), "CRC beat outside a message"});
                break;
            }
            {
                Message m;
                m.beats = current_;
                uint32_t crc = message_crc(current_);
                if ((b.data & 0xFFFFFFFFull) != crc || (b.data >> 32) != 0) {
                    damaged++;
                    char text[96];
                    snprintf(text, sizeof text, "CRC %08x, expected %08x", (unsigned)b.data, crc);
                    out.push_back({false, m, text});
                } else {
                    good++;
                    out.push_back({true, m, ""});
                }
            }
            reset();
            break;
        }
        for (size_t i = before; i < out.size(); i++) out[i].last_beat = k;
    }
    return out;
}

std::string describe(const Message& m) {
    char text[128];
    snprintf(text, sizeof text, "type %d seq %d header %016llx, %zu beats", m.type(), m.seq(),
             (unsigned long long)m.header(), m.beats.size());
    return text;
}
