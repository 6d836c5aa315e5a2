#include "frame.h"
#include <cstdio>

uint32_t crc32_update(uint32_t crc, const uint8_t* data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; i++) {
            uint32_t c = i;
            for (int k = 0; k < 8; k++) c = (c & 1) ? (c >> 1) ^ 0xEDB88320u : c >> 1;
            table[i] = c;
        }
        ready = true;
    }
    for (size_t i = 0; i < length; i++) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return crc;
}

static void put16(Bytes& b, size_t at, uint16_t v) { b[at] = v >> 8; b[at + 1] = v & 0xFF; }
static void put32(Bytes& b, size_t at, uint32_t v) {
    b[at] = v >> 24; b[at + 1] = v >> 16; b[at + 2] = v >> 8; b[at + 3] = v;
}
static uint16_t get16(const Bytes& b, size_t at) { return (uint16_t)(b[at] << 8 | b[at + 1]); }
static uint32_t get32(const Bytes& b, size_t at) {
    return (uint32_t)b[at] << 24 | (uint32_t)b[at + 1] << 16 | (uint32_t)b[at + 2] << 8 | b[at + 3];
}

static uint32_t sum16(const Bytes& b, size_t from, size_t length, uint32_t sum = 0) {
    for (size_t i = 0; i + 1 < length; i += 2) sum += get16(b, from + i);
    if (length & 1) sum += (uint32_t)b[from + length - 1] << 8;
    return sum;
}
static uint16_t fold(uint32_t sum) {
    while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
    return (uint16_t)sum;
}

Bytes payload_for(uint32_t conn_salt, uint32_t seq, int length) {
    Bytes p(length);
    for (int i = 0; i < length; i++) p[i] = payload_byte(conn_salt, seq + i);
    return p;
}

int payload_for_size(int frame_size, bool vlan) {
    int n = frame_size - 4 - 14 - (vlan ? 4 : 0) - 20 - 20;
    return n < 0 ? 0 : n;
}

Bytes syn_options(int length) {
    static const uint8_t usual[] = {2, 4, 0x05, 0xB4, 1, 3, 3, 7, 1, 1, 4, 2, 8, 10, 0x12, 0x34, 0x56, 0x78, 0, 0, 0, 0};
    Bytes o(length, 1);
    for (int i = 0; i < length && i < (int)sizeof usual; i++) o[i] = usual[i];
    return o;
}

Bytes build_frame(const FrameSpec& s) {
    Bytes f;
    auto mac = [&](uint64_t m) { for (int i = 5; i >= 0; i--) f.push_back((m >> (8 * i)) & 0xFF); };
    mac(s.local_mac);
    mac(s.remote_mac);
    if (s.vlan) {
        f.push_back(0x81); f.push_back(0x00);
        f.push_back((s.vlan_id >> 8) & 0x0F); f.push_back(s.vlan_id & 0xFF);
    }
    size_t eth_type = f.size();
    f.push_back(0); f.push_back(0);
    if (s.kind == KIND_ARP) {
        put16(f, eth_type, 0x0806);
        Bytes arp = {0, 1, 8, 0, 6, 4, 0, 1};
        f.insert(f.end(), arp.begin(), arp.end());
        f.insert(f.end(), s.payload.begin(), s.payload.end());
    } else {
        put16(f, eth_type, 0x0800);
        size_t ip = f.size();
        bool tcp = s.kind == KIND_TCP || s.kind == KIND_FRAGMENT;
        int l4_header = tcp ? 20 + (int)s.tcp_options.size() : 8;
        f.resize(ip + 20 + l4_header);
        size_t l4 = ip + 20;
        f.insert(f.end(), s.payload.begin(), s.payload.end());
        int ip_length = 20 + l4_header + (int)s.payload.size();
        f[ip] = 0x45;
        f[ip + 1] = 0;
        put16(f, ip + 2, ip_length);
        put16(f, ip + 4, s.ip_id >= 0 ? (uint16_t)s.ip_id : (uint16_t)s.ack);
        put16(f, ip + 6, s.kind == KIND_FRAGMENT ? 0x2000 : 0x4000);
        f[ip + 8] = (uint8_t)s.ttl;
        f[ip + 9] = tcp ? 6 : 17;
        put32(f, ip + 12, s.key.src_ip);
        put32(f, ip + 16, s.key.dst_ip);
        put16(f, l4, s.key.src_port);
        put16(f, l4 + 2, s.key.dst_port);
        if (tcp) {
            put32(f, l4 + 4, s.seq);
            put32(f, l4 + 8, s.ack);
            f[l4 + 12] = (uint8_t)(l4_header / 4 << 4);
            f[l4 + 13] = s.flags;
            put16(f, l4 + 14, s.window);
            for (size_t i = 0; i < s.tcp_options.size(); i++) f[l4 + 20 + i] = s.tcp_options[i];
        } else {
            put16(f, l4 + 4, 8 + (uint16_t)s.payload.size());
        }

        // checksums over the unfaulted header, then the faults
        uint32_t pseudo = (s.key.src_ip >> 16) + (s.key.src_ip & 0xFFFF) + (s.key.dst_ip >> 16) +
                          (s.key.dst_ip & 0xFFFF) + (tcp ? 6 : 17) + (ip_length - 20);
        uint16_t l4sum = ~fold(sum16(f, l4, ip_length - 20, pseudo));
        if (!tcp && l4sum == 0) l4sum = 0xFFFF;
        put16(f, l4 + (tcp ? 16 : 6), l4sum);
        if (s.fault == FAULT_TCP_CHECKSUM) f[l4 + 16] ^= 0x01;
        if (s.fault == FAULT_HEADER_IHL) f[ip] = 0x44;
        if (s.fault == FAULT_HEADER_LENGTH) put16(f, ip + 2, ip_length + 200);
        if (s.fault == FAULT_HEADER_OFFSET) f[l4 + 12] = 4 << 4;
        put16(f, ip + 10, ~fold(sum16(f, ip, 20)));
        if (s.fault == FAULT_IP_CHECKSUM) f[ip + 11] ^= 0x01;
        if (s.fault == FAULT_TRUNCATED_HEADER) f.resize(ip + 12);
    }
    size_t minimum = 60;
    if (s.fault == FAULT_RUNT) {
        f.resize(40);
        minimum = 0;
    }
    while (f.size() < minimum) f.push_back(0);
    if (s.fault == FAULT_GIANT) while (f.size() < (s.vlan ? 1530u : 1526u)) f.push_back(0x77);
    uint32_t fcs = crc32(f.data(), f.size());
    if (s.fault == FAULT_FCS) fcs ^= 0x00010000;
    for (int i = 0; i < 4; i++) f.push_back((fcs >> (8 * i)) & 0xFF);
    return f;
}

Verdict expected_verdict(const FrameSpec& s) {
    switch (s.fault) {
    case FAULT_FCS: return V_FCS;
    case FAULT_RUNT: case FAULT_GIANT: return V_LENGTH;
    case FAULT_MAC_ERROR: case FAULT_NO_SFD: return V_MAC_ERROR;
    default: break;
    }
    if (s.kind == KIND_ARP || s.kind == KIND_UDP || s.kind == KIND_FRAGMENT) return V_EXCEPTION;
    switch (s.fault) {
    case FAULT_IP_CHECKSUM: return V_IP_CHECKSUM;
    case FAULT_TCP_CHECKSUM: return V_TCP_CHECKSUM;
    case FAULT_HEADER_IHL: case FAULT_HEADER_LENGTH: case FAULT_HEADER_OFFSET: return V_HEADER;
    case FAULT_TRUNCATED_HEADER: return V_LENGTH;
    default: return V_TCP_OK;
    }
}

ParsedFrame parse_frame(const Bytes& f) {
    ParsedFrame p;
    if (f.size() < 60) { p.problem = "frame shorter than 60 bytes before FCS"; return p; }
    size_t at = 12;
    uint16_t type = get16(f, at);
    if (type == 0x8100) { at += 4; type = get16(f, at); }
    at += 2;
    p.ok = true;
    if (type != 0x0800 || f.size() < at + 40) return p;
    size_t ip = at;
    int ihl = (f[ip] & 0x0F) * 4;
    int ip_length = get16(f, ip + 2);
    if ((f[ip] >> 4) != 4 || ihl < 20 || ip + ip_length > f.size() || f[ip + 9] != 6) return p;
    p.ip_checksum_ok = fold(sum16(f, ip, ihl)) == 0xFFFF;
    size_t l4 = ip + ihl;
    p.is_tcp = true;
    p.key.src_ip = get32(f, ip + 12);
    p.key.dst_ip = get32(f, ip + 16);
    p.key.src_port = get16(f, l4);
    p.key.dst_port = get16(f, l4 + 2);
    p.seq = get32(f, l4 + 4);
    p.ack = get32(f, l4 + 8);
    p.flags = f[l4 + 13];
    p.window = get16(f, l4 + 14);
    int offset = (f[l4 + 12] >> 4) * 4;
    p.payload_length = ip_length - ihl - offset;
    uint32_t pseudo = (p.key.src_ip >> 16) + (p.key.src_ip & 0xFFFF) + (p.key.dst_ip >> 16) +
                      (p.key.dst_ip & 0xFFFF) + 6 + (ip_length - ihl);
    p.tcp_checksum_ok = fold(sum16(f, l4, ip_length - ihl, pseudo)) == 0xFFFF;
    return p;
}

std::string hex(const Bytes& b, size_t max) {
    std::string s;
    char t[4];
    for (size_t i = 0; i < b.size() && i < max; i++) { snprintf(t, sizeof t, "%02x", b[i]); s += t; }
    if (b.size() > max) s += "...";
    return s;
}
