#include "registers.h"
#include "scenario.h"
#include "../model/table.h"
#include <algorithm>
#include <cstdlib>
#include <map>

// Addresses as the register block decodes them: counters on page 0x10, drops
// at port * 32 + reason, the port's frame count at port * 32 + 31
RegisterMap register_map;

// Counters that the end-of-run check does not cover elsewhere: deliveries by
// port, frames sent and aborted. The PHYs' count of good frames is taken on
// both sides of the read, so a frame finishing during it counts either way.
std::string Scenario::check_register_counts(Bench& bench) {
    RegisterMap& r = register_map;
    std::vector<int> addresses;
    for (int p = 0; p < 4; p++) {
        addresses.push_back(r.port_deliveries(p));
        addresses.push_back(r.frames_sent(p));
        addresses.push_back(r.frames_aborted(p));
    }
    addresses.push_back(r.stale_reports);
    uint64_t before[4], after[4];
    for (int p = 0; p < 4; p++) before[p] = bench.phy[p]->tx_frames;
    std::vector<uint64_t> v;
    std::string e = read_registers(bench, addresses, v);
    if (!e.empty()) return e;
    for (int p = 0; p < 4; p++) after[p] = bench.phy[p]->tx_frames;
    ExpectedCounts expect = bench.model.expected();
    std::string why, summary = "port counts:";
    for (int p = 0; p < 4; p++) {
        uint64_t delivered = v[3 * p], sent = v[3 * p + 1], aborted = v[3 * p + 2];
        if (delivered != expect.delivered_port[p])
            why += "port " + std::to_string(p) + ": " + std::to_string(delivered) + " deliveries, model " +
                   std::to_string(expect.delivered_port[p]) + "; ";
        if (sent < before[p] || sent > after[p])
            why += "port " + std::to_string(p) + ": " + std::to_string(sent) + " frames sent, the PHY saw " +
                   std::to_string(before[p]) + " to " + std::to_string(after[p]) + "; ";
        if (aborted && !tx_abort_allowed_)
            why += "port " + std::to_string(p) + ": " + std::to_string(aborted) + " frames aborted; ";
        summary += " p" + std::to_string(p) + " " + std::to_string(delivered) + "/" + std::to_string(sent) + "/" +
                   std::to_string(aborted);
    }
    summary += " (delivered/sent/aborted), stale link reports " + std::to_string(v[12]);
    reports_.push_back(summary);

    // With TB_COUNTER_CENSUS set, every counter address that moved is listed,
    // so that a whole run shows which counters no scenario moves.
    if (getenv("TB_COUNTER_CENSUS")) {
        std::vector<int> all;
        for (int a = 0x1000; a <= 0x109A; a++)
            if (a >= 0x1080 || (a & 31) <= 20 || (a & 31) >= 28) all.push_back(a);
        std::vector<uint64_t> counts;
        e = read_registers(bench, all, counts);
        if (!e.empty()) return e;
        std::string moved = "census:";
        for (size_t i = 0; i < all.size(); i++)
            if (counts[i]) {
                char text[16];
                snprintf(text, sizeof text, " %04x", all[i]);
                moved += text;
            }
        reports_.push_back(moved);
    }
    return why.empty() ? "" : "counters disagree with the model: " + why;
}

// Counters read in mid-traffic must lie between the model's counts a margin
// before the request and the counts when the response is in
std::string Scenario::check_counts_in_flight(Bench& bench, ps_t margin) {
    RegisterMap& r = register_map;
    std::vector<int> addresses;
    for (int p = 0; p < 4; p++) {
        addresses.push_back(r.frames_received(p));
        addresses.push_back(r.port_deliveries(p));
        addresses.push_back(r.frames_sent(p));
    }
    for (int q = 0; q < 8; q++) addresses.push_back(r.delivery_counter(q));
    ExpectedCounts low = bench.model.expected();
    uint64_t sent_low[4], sent_high[4];
    for (int p = 0; p < 4; p++) sent_low[p] = bench.phy[p]->tx_frames;
    ps_t start = bench.now();
    bench.run_until([] { return false; }, start + margin);
    std::vector<uint64_t> v;
    std::string e = read_registers(bench, addresses, v);
    if (!e.empty()) return e;
    ExpectedCounts high = bench.model.expected();
    for (int p = 0; p < 4; p++) sent_high[p] = bench.phy[p]->tx_frames;

    std::string why;
    auto within = [&](const std::string& what, uint64_t value, uint64_t a, uint64_t b) {
        if (value < a || value > b)
            why += what + " " + std::to_string(value) + ", model " + std::to_string(a) + " to " + std::to_string(b) + "; ";
    };
    uint64_t moved = 0;
    for (int p = 0; p < 4; p++) {
        std::string port = "port " + std::to_string(p);
        within(port + " frames received", v[3 * p], low.port_frames[p], high.port_frames[p]);
        within(port + " deliveries", v[3 * p + 1], low.delivered_port[p], high.delivered_port[p]);
        within(port + " frames sent", v[3 * p + 2], sent_low[p], sent_high[p]);
        moved += v[3 * p] + v[3 * p + 1];
    }
    for (int q = 0; q < 8; q++)
        within("queue " + std::to_string(q) + " deliveries", v[12 + q], low.delivered[q], high.delivered[q]);
    char text[200];
    snprintf(text, sizeof text, "counts in flight at %.1f us: %llu frames received, %llu delivered, read %.2f us after the model's lower count",
             start / 1e6, (unsigned long long)(v[0] + v[3] + v[6] + v[9]),
             (unsigned long long)(v[1] + v[4] + v[7] + v[10]), (bench.now() - start) / 1e6);
    reports_.push_back(text);
    if (moved == 0) why += "no traffic was counted; ";
    return why.empty() ? "" : "counters in flight disagree with the model: " + why;
}

// The snapshot against the SRAM it was copied from and against the model's
// table, for a run whose table does not change while the copy is made
std::string Scenario::check_snapshot(Bench& bench) {
    HostEndpoint& host = bench.host;
    const size_t slots = 131072;
    if (!host.snapshot_done) return "no snapshot has finished";
    if (host.snapshot_table.size() != slots + 8)
        return "snapshot of " + std::to_string(host.snapshot_table.size()) + " table beats, expected " +
               std::to_string(slots + 8);
    if (host.snapshot_misplaced) return std::to_string(host.snapshot_misplaced) + " snapshot segments out of order";
    std::string why;
    size_t differ = 0;
    for (size_t i = 0; i < slots; i++) {
        uint64_t beat = host.snapshot_table[i];
        if (beat != (bench.sram.memory[i] & ((1ull << 36) - 1))) {
            if (!differ++) {
                char text[120];
                snprintf(text, sizeof text, "slot word %zu is %09llx, the SRAM holds %09llx; ", i,
                         (unsigned long long)beat, (unsigned long long)bench.sram.memory[i]);
                why += text;
            }
        }
    }
    if (differ) why += std::to_string(differ) + " slot words differ; ";

    // every connection of the model in one of its slots or in the stash
    std::map<int, int> stash;
    for (int s = 0; s < 4; s++) {
        uint64_t high = host.snapshot_table[slots + 2 * s], low = host.snapshot_table[slots + 2 * s + 1];
        if (low >> 16 & 1) stash[(int)(low & 0xFFFF)] = s;
        else if (high || low) why += "stash entry " + std::to_string(s) + " is free but not zero; ";
    }
    size_t missing = 0, present = 0;
    for (auto& kv : bench.model.connections()) {
        ModelConn& c = kv.second;
        if (!c.present) continue;
        present++;
        TableHash h = table_hash(c.key);
        uint64_t slot = 1ull << 35 | (uint64_t)h.tag << 16 | (uint32_t)c.id;
        int copies = 0;
        for (uint32_t base : {4 * h.bucket_a, 65536 + 4 * h.bucket_b})
            for (int s = 0; s < 4; s++)
                if (host.snapshot_table[base + s] == slot) copies++;
        if (stash.count(c.id)) copies++;
        if (copies != 1 && !missing++)
            why += "connection " + std::to_string(c.id) + " shows " + std::to_string(copies) + " times; ";
    }
    if (missing) why += std::to_string(missing) + " of " + std::to_string(present) + " connections not shown once; ";

    // credit entries: the host's count as the adapter last had it, never ahead
    for (int q = 0; q < 8; q++) {
        uint32_t taken = (uint32_t)host.credit_table[q];
        int32_t available = (int32_t)(host.credit_table[q] >> 32);
        if ((int32_t)(host.snapshot_freed[q] - taken) < 0 || available > host.announced_buffers[q])
            why += "credit entry " + std::to_string(q) + " (" + std::to_string(available) + ", " +
                   std::to_string(taken) + ") against the host's freed count " +
                   std::to_string(host.snapshot_freed[q]) + "; ";
    }
    reports_.push_back("snapshot: " + std::to_string(slots) + " slot words equal to the SRAM, " +
                       std::to_string(present) + " connections each shown once, " + std::to_string(stash.size()) +
                       " in the stash");
    return why.empty() ? "" : "snapshot: " + why;
}

// Register-level commands: MDIO accesses, the snapshot, register and
// counter expectations
std::string Scenario::registers_command(Bench& bench, const Command& c) {
    const auto& w = c.words;
    HostEndpoint& host = bench.host;
    RegisterMap& r = register_map;
    auto arg = [&](size_t i) -> std::string { return i < w.size() ? w[i] : ""; };
    auto number = [&](size_t i) -> uint64_t { return strtoull(arg(i).c_str(), nullptr, 0); };
    auto read_one = [&](int address, uint64_t& value) -> std::string {
        std::vector<int> tags = {host.read_register(address)};
        std::string e = wait_for(bench, [&] { return host.registers[tags[0]].done; }, us(200), "a register response");
        value = host.registers[tags[0]].data;
        return e;
    };
    const std::string& op = w[0];
    char text[240];

    if (op == "mdio") {
        if (arg(1) == "interrupt") {
            // a falling edge of phy_int_n starts a poll of every PHY
            bench.pins.phy_int_n = 0;
            bench.sched.after(us(1), [&bench] { bench.pins.phy_int_n = 1; });
            return "";
        }
        if (arg(1) == "link") {
            // mdio link P up|down: the link bit that PHY P reports in register 1
            int p = (int)number(2);
            if (p < 0 || p > 3 || (arg(3) != "up" && arg(3) != "down")) return "mdio link P up|down";
            bench.phy[p]->link_up = arg(3) == "up";
            return "";
        }
        int bus = (int)number(1);
        bool write = arg(2) == "write";
        if (bus < 0 || bus > 1 || (!write && arg(2) != "read")) return "mdio BUS read|write PHY REG [VALUE | expect VALUE]";
        int phy = (int)number(3), reg = (int)number(4);
        uint64_t value = write ? number(5) & 0xFFFF : 0;
        uint64_t status = 0;
        ps_t deadline = bench.now() + us(300);
        // one poll may be ahead of the access, each frame 64 MDC periods
        auto wait_idle = [&]() -> std::string {
            for (;;) {
                std::string e = read_one(r.mdio_status(bus), status);
                if (!e.empty()) return e;
                if (!(status >> 16 & 1)) return "";
                if (bench.now() > deadline) return "MDIO bus " + std::to_string(bus) + " busy for 300 us";
                bench.run_until([] { return false; }, bench.now() + us(5));
            }
        };
        std::string e = wait_idle();
        if (!e.empty()) return e;
        uint64_t reads = bench.mdio[bus]->reads, writes = bench.mdio[bus]->writes;
        host.write_register(r.mdio_command(bus), (uint64_t)write << 26 | (uint64_t)phy << 21 | (uint64_t)reg << 16 | value);
        e = wait_for(bench, [&] { return host.registers_waiting() == 0; }, us(200), "the MDIO command write");
        if (!e.empty()) return e;
        e = wait_idle();
        if (!e.empty()) return e;
        if (write) {
            if (bench.mdio[bus]->writes != writes + 1)
                return "MDIO write to PHY " + std::to_string(phy) + " made " +
                       std::to_string(bench.mdio[bus]->writes - writes) + " writes at the bus model";
            snprintf(text, sizeof text, "mdio: bus %d wrote %04llx to PHY %d register %d", bus, (unsigned long long)value,
                     phy, reg);
        } else {
            if (bench.mdio[bus]->reads == reads) return "MDIO read made no read at the bus model";
            if (status >> 17 & 1) return "MDIO read of PHY " + std::to_string(phy) + " got no answer";
            if (arg(5) == "expect" && (status & 0xFFFF) != (number(6) & 0xFFFF)) {
                snprintf(text, sizeof text, "MDIO read of PHY %d register %d gave %04llx, expected %04llx", phy, reg,
                         (unsigned long long)(status & 0xFFFF), (unsigned long long)(number(6) & 0xFFFF));
                return text;
            }
            snprintf(text, sizeof text, "mdio: bus %d read %04llx from PHY %d register %d", bus,
                     (unsigned long long)(status & 0xFFFF), phy, reg);
        }
        reports_.push_back(text);
        return "";
    }

    if (op == "snapshot") {
        if (arg(1) == "start") {
            host.snapshot_done = false;
            host.snapshot_table.clear();
            host.snapshot_misplaced = 0;
            snapshot_start_ = bench.now();
            host.write_register(r.snapshot, 1);
            return "";
        }
        if (arg(1) == "wait") {
            bool ok;
            ps_t t = parse_time(arg(2), ok);
            if (!ok) return "snapshot wait T";
            std::string e = wait_for(bench, [&] { return host.snapshot_done; }, t, "the snapshot's last segment");
            if (!e.empty())
                return e + ", " + std::to_string(host.snapshot_table.size()) + " table beats in " +
                       std::to_string((bench.now() - snapshot_start_) / 1000000) + " us";
            uint64_t status;
            e = read_one(r.snapshot, status);
            if (!e.empty()) return e;
            if ((status & 7) != 2) {
                snprintf(text, sizeof text, "snapshot status %llx after its last segment, expected done",
                         (unsigned long long)(status & 7));
                return text;
            }
            snprintf(text, sizeof text,
                     "snapshot: last segment at the host %.1f us after the request, %llu core cycles (%.1f us) in the adapter",
                     (host.snapshot_done_time - snapshot_start_) / 1e6, (unsigned long long)(status >> 32),
                     (status >> 32) / 90.0);
            reports_.push_back(text);
            return "";
        }
        if (arg(1) == "check") return check_snapshot(bench);
        if (arg(1) == "idle") {
            bool ok;
            ps_t t = parse_time(arg(2), ok);
            if (!ok) return "snapshot idle T";
            ps_t from = bench.now();
            uint64_t status;
            int reads = 0;
            for (;;) {
                std::string e = read_one(r.snapshot, status);
                if (!e.empty()) return e;
                reads++;
                if (!(status & 1)) break;
                if (bench.now() - from > t) {
                    snprintf(text, sizeof text, "snapshot register still busy %.1f us after the first read (status %llx)",
                             (bench.now() - from) / 1e6, (unsigned long long)(status & 7));
                    return text;
                }
                bench.run_until([] { return false; }, bench.now() + us(10));
            }
            snprintf(text, sizeof text, "snapshot: register read busy %d times over %.1f us, then status %llx", reads - 1,
                     (bench.now() - from) / 1e6, (unsigned long long)(status & 7));
            reports_.push_back(text);
            return "";
        }
        if (arg(1) == "abandoned") {
            uint64_t status;
            std::string e = read_one(r.snapshot, status);
            if (!e.empty()) return e;
            if ((status & 7) != 4 || host.snapshot_done) {
                snprintf(text, sizeof text, "snapshot status %llx (host saw the end: %s), expected abandoned",
                         (unsigned long long)(status & 7), host.snapshot_done ? "yes" : "no");
                return text;
            }
            snprintf(text, sizeof text, "snapshot: abandoned by the core reset after %zu table beats",
                     host.snapshot_table.size());
            reports_.push_back(text);
            return "";
        }
        return "snapshot start|wait T|check|abandoned|idle T";
    }

    if (op == "regs") {
        if (arg(1) == "expect") {
            // regs expect ADDR MASK VALUE
            uint64_t value;
            std::string e = read_one((int)number(2), value);
            if (!e.empty()) return e;
            if ((value & number(3)) != number(4)) {
                snprintf(text, sizeof text, "register %04llx reads %016llx, expected %llx under mask %llx",
                         (unsigned long long)number(2), (unsigned long long)value, (unsigned long long)number(4),
                         (unsigned long long)number(3));
                return text;
            }
            snprintf(text, sizeof text, "register %04llx = %016llx", (unsigned long long)number(2), (unsigned long long)value);
            reports_.push_back(text);
            return "";
        }
        if (arg(1) == "moved") {
            // regs moved NAME... : each counter named is above zero
            std::map<std::string, int> names = {{"stale_reports", r.stale_reports}, {"lookups", r.lookups}};
            for (int p = 0; p < 4; p++) {
                names["delivered" + std::to_string(p)] = r.port_deliveries(p);
                names["sent" + std::to_string(p)] = r.frames_sent(p);
                names["aborted" + std::to_string(p)] = r.frames_aborted(p);
                names["received" + std::to_string(p)] = r.frames_received(p);
            }
            std::vector<int> addresses;
            for (size_t i = 2; i < w.size(); i++) {
                if (!names.count(w[i])) return "unknown counter " + w[i];
                addresses.push_back(names[w[i]]);
            }
            std::vector<uint64_t> v;
            std::string e = read_registers(bench, addresses, v);
            if (!e.empty()) return e;
            std::string still, summary = "moved:";
            for (size_t i = 0; i < v.size(); i++) {
                if (!v[i]) still += " " + w[i + 2];
                summary += " " + w[i + 2] + "=" + std::to_string(v[i]);
            }
            reports_.push_back(summary);
            return still.empty() ? "" : "counters that never moved:" + still + " (" + summary + ")";
        }
        if (arg(1) == "midcounts") {
            bool ok = true;
            ps_t margin = arg(2) == "margin" ? parse_time(arg(3), ok) : us(2);
            if (!ok) return "regs midcounts [margin T]";
            return check_counts_in_flight(bench, margin);
        }
        if (arg(1) == "latency") {
            // hit latencies since the last use: count, mean and worst
            auto& list = bench.model.latencies;
            if (latency_from_ > list.size()) latency_from_ = 0;
            double sum = 0;
            ps_t worst = 0;
            for (size_t i = latency_from_; i < list.size(); i++) {
                sum += list[i].first;
                worst = std::max(worst, list[i].first);
            }
            size_t n = list.size() - latency_from_;
            latency_from_ = list.size();
            snprintf(text, sizeof text, "hit latency: %zu hits, mean %.3f us, worst %.3f us", n, n ? sum / n / 1e6 : 0.0,
                     worst / 1e6);
            reports_.push_back(text);
            return "";
        }
        return "regs expect|moved|midcounts|latency";
    }
    return "unknown command " + op;
}
