// Ethernet, IPv4 and TCP frames for the reference model
#pragma once
#include <cstdint>
#include <string>
#include <vector>

typedef std::vector<uint8_t> Bytes;

uint32_t crc32_update(uint32_t crc, const uint8_t* data, size_t length);
inline uint32_t crc32(const uint8_t* data, size_t length) { return ~crc32_update(~0u, data, length); }

// Connection key as the adapter sees it: remote end is the source
struct Key {
    uint32_t src_ip = 0, dst_ip = 0;
    uint16_t src_port = 0, dst_port = 0;
    bool operator==(const Key& o) const {
        return src_ip == o.src_ip && dst_ip == o.dst_ip && src_port == o.src_port && dst_port == o.dst_port;
    }
    bool operator<(const Key& o) const {
        if (src_ip != o.src_ip) return src_ip < o.src_ip;
        if (dst_ip != o.dst_ip) return dst_ip < o.dst_ip;
        if (src_port != o.src_port) return src_port < o.src_port;
        return dst_port < o.dst_port;
    }
};

// Port verdict codes
enum Verdict {
    V_TCP_OK = 0, V_EXCEPTION = 1, V_FCS = 2, V_LENGTH = 3, V_MAC_ERROR = 4,
    V_IP_CHECKSUM = 5, V_TCP_CHECKSUM = 6, V_HEADER = 7, V_FIFO_FULL = 8, V_PORT_RESET = 9
};

enum TcpFlag { F_FIN = 1, F_SYN = 2, F_RST = 4, F_PSH = 8, F_ACK = 16, F_URG = 32 };

// Faults a frame can carry
enum FrameFault {
    FAULT_NONE, FAULT_FCS, FAULT_RUNT, FAULT_GIANT, FAULT_MAC_ERROR, FAULT_NO_SFD,
    FAULT_IP_CHECKSUM, FAULT_TCP_CHECKSUM, FAULT_HEADER_IHL, FAULT_HEADER_LENGTH,
    FAULT_HEADER_OFFSET, FAULT_TRUNCATED_HEADER
};

enum FrameKind { KIND_TCP, KIND_UDP, KIND_ARP, KIND_FRAGMENT };

struct FrameSpec {
    FrameKind kind = KIND_TCP;
    Key key;
    uint64_t local_mac = 0x020000000001ull, remote_mac = 0x020000000100ull;
    uint32_t seq = 0, ack = 0;
    uint16_t window = 65535;
    uint8_t flags = F_ACK;
    Bytes payload;
    Bytes tcp_options;   // a multiple of 4 bytes, at most 40
    bool vlan = false;
    uint16_t vlan_id = 0;
    FrameFault fault = FAULT_NONE;
    int ip_id = -1;  // -1: the low half of the acknowledgement number
    int ttl = 64;
};

// The first length bytes of a SYN's usual options (MSS, window scale, SACK
// permitted, timestamps), padded with NOPs
Bytes syn_options(int length);

// Frame bytes from destination MAC to FCS, and the verdict the port must give
Bytes build_frame(const FrameSpec& spec);
Verdict expected_verdict(const FrameSpec& spec);

// Payload pattern: byte at sequence number s of a connection
inline uint8_t payload_byte(uint32_t conn_salt, uint32_t seq) {
    uint32_t x = seq * 0x9E3779B1u ^ conn_salt * 0x85EBCA77u;
    x ^= x >> 15;
    x *= 0x2C1B3C6Du;
    x ^= x >> 13;
    return (uint8_t)x;
}
Bytes payload_for(uint32_t conn_salt, uint32_t seq, int length);

// Largest TCP payload that fits a frame of this size (FCS included)
int payload_for_size(int frame_size, bool vlan);

// Parsed view of a received (transmitted by the device) frame
struct ParsedFrame {
    bool ok = false;
    bool is_tcp = false;
    Key key;  // as sent by the device: src is the local end
    uint32_t seq = 0, ack = 0;
    uint16_t window = 0;
    uint8_t flags = 0;
    int payload_length = 0;
    bool ip_checksum_ok = false, tcp_checksum_ok = false;
    std::string problem;
};
ParsedFrame parse_frame(const Bytes& frame_without_fcs);

std::string hex(const Bytes& b, size_t max = 64);
