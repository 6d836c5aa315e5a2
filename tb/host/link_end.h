// One end of the host link above the block layer: training, link-up,
// sequence numbers, ACK/NAK, replay. The host sends go-back-N and receives
// with selective repeat; the adapter role does the opposite and serves the
// loopback self-test.
#pragma once
#include "link_codec.h"
#include <functional>
#include <map>

class LinkEnd {
public:
    enum Role { HOST, ADAPTER };
    enum State { TRAIN, INIT, UP };
    explicit LinkEnd(Role role) : role_(role) {}

    uint32_t boot_count = 1;          // host: its own; adapter: the one it last knew
    int replay_capacity_beats = 512;
    int ack_every_beats = 64;
    int nak_retry_blocks = 700;       // past the adapter's 20 us replay timeout
    int resend_timeout_blocks = 600;
    int align_period = 1024;
    int locked_train_blocks = 16;     // TRAIN blocks with rx_locked sent before LINK_INIT
    // Host: the upstream number to announce at the next link-up. Without one,
    // a host answering a cold LINK_INIT, or waiting for it after a reboot,
    // announces the adapter's own next number.
    int expect_up = -1;
    // Host: announce the adapter's own next number plus this offset instead,
    // so the host waits for the adapter's LINK_INIT before it sends its own
    bool expect_up_relative = false;
    int expect_up_offset = 0;

    // block layer
    Block next_block();
    void receive_block(const Block& b);
    void receiver_unlocked();
    bool rx_locked = false;

    // messages
    void send(const Message& m);      // queued until the link is up
    size_t fresh_pending() const { return fresh_.size(); }
    size_t unacked() const { return replay_.size(); }
    int unacked_beats() const { return replay_beats(); }
    bool idle() const { return fresh_.empty() && replay_.empty() && out_.empty(); }
    bool on_wire() const { return fresh_.empty() && out_.empty(); }   // every message handed over has left
    std::function<void(const Message&)> deliver;
    std::function<std::vector<uint64_t>()> init_body;
    std::function<void(bool cold, const Message& peer_init)> on_up;
    std::function<void()> on_down;
    std::function<void(const Message& m, int seq, bool first_send)> on_sent;
    std::function<void(int seq)> on_ack_sent;
    std::function<void(const Message& m, int seq)> on_released;   // acknowledged by the peer
    bool frozen = false;
    bool trace = false;              // a crashing host: nothing received, no new ACK

    State state() const { return state_; }
    // Times of the message being handed to deliver, at the host's upstream
    // pins: the last beat of its first transmission (damaged or not), of its
    // first good copy, and when it was taken in sequence order
    uint64_t first_arrival_ps = 0, good_arrival_ps = 0;
    uint64_t now_ps = 0;
    bool up() const { return state_ == UP; }
    void restart();                   // back to training (glitch, or after a reboot)
    void reboot();                    // host role: new boot count, fresh link state

    // faults
    std::function<bool(const Message&)> corrupt_tx;   // flip a bit on the wire (first sending only)
    bool corrupt_every_send = false;
    std::function<bool(const Message&)> drop_rx;      // forget a good received message
    std::function<bool(const Message&)> skip_tx;      // first sending does not happen
    std::function<bool(const Message&)> repeat_tx;    // sent twice in a row
    std::function<bool(uint64_t header)> corrupt_rx;  // damage a received message at its header beat

    // counters
    uint64_t sent_messages = 0, resent_messages = 0, received_messages = 0, damaged_messages = 0,
             duplicates = 0, acks_sent = 0, naks_sent = 0, acks_received = 0, naks_received = 0,
             blocks_sent = 0, blocks_received = 0, align_received = 0, link_ups = 0, cold_ups = 0,
             discarded_on_cold = 0, message_beats_received = 0, naks_since_up = 0, first_after_up_errors = 0;
    uint64_t out_of_range_ups = 0;
    // Host: the last link-up had equal boot counts, but the number the host
    // announced lay outside the adapter's unacknowledged range, so both sides
    // take it as cold upstream
    bool up_out_of_range = false;
    bool check_align_period = false;
    uint64_t align_errors = 0;

private:
    struct Sent { int seq; Message message; };
    void emit(const Message& m, bool first, bool corrupt);
    void handle(const MessageAssembler::Result& r);
    void handle_control(const Message& m);
    void handle_sequenced(const Message& m, uint64_t pin);
    void hand_over(const Message& m);
    void peer_init(const Message& m);
    void send_ack(bool nak, int seq);
    void release_through(int seq);
    int replay_beats() const;
    void tick();
    void go_down();
    void send_init();

    Role role_;
    State state_ = TRAIN;
    int locked_trains_sent_ = 0;
    bool peer_locked_ = false;
    bool expectation_known_ = true;
    bool check_first_ = false, last_up_cold_ = false;
    int unacked_floor_ = 0;   // host: one past its last upstream ACK put on the wire
    MessageAssembler assembler_;

    // transmit
    std::deque<Message> fresh_;
    std::deque<Sent> replay_;
    size_t gbn_index_ = 0;
    std::deque<int> resend_;
    std::deque<Message> control_;
    std::deque<Beat> out_;
    int tx_next_ = 0;
    uint64_t block_count_ = 0;
    uint64_t last_progress_ = 0;

    // receive
    int rx_expected_ = 0;
    std::map<int, Message> reorder_;
    std::map<int, uint64_t> nak_time_;
    std::deque<int> nak_queue_;
    uint64_t pin_time(int last_beat) const;
    std::map<int, uint64_t> first_arrival_, good_arrival_;
    bool ack_owed_ = false;
    int beats_since_ack_ = 0;
    uint64_t last_align_ = 0;
    bool seen_align_ = false;
};

inline int seq_diff(int a, int b) { return (a - b) & 0xFFF; }  // how far a is after b
