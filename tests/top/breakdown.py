#!/usr/bin/env python3
"""Hit latency by stage: a VCD window of the core's stream handshakes against the
testbench's list of timed hits (the run's stderr)."""
import re
import sys

SIGNALS = ["clk_core", "desc_valid", "desc_ready", "desc_addr", "lk_req_valid", "lk_req_ready", "lk_req_meta",
           "lk_rsp_valid", "lk_rsp_ready", "lk_rsp_meta", "lk_rsp_conn_id", "disp_valid", "disp_ready", "disp_meta",
           "disp_ticket", "up_hi_valid", "up_hi_ready", "up_hi_data", "up_hi_last"]


def fail(text):
    print("breakdown: " + text)
    sys.exit(1)


def read_vcd(path):
    ids = {}
    scope = []
    events = {"desc": [], "req": [], "rsp": [], "disp": [], "msg": []}
    value = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) >= 1 and scope[-1] == "core" and words[4] in SIGNALS:
                ids.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        missing = set(SIGNALS) - {n for names in ids.values() for n in names}
        if missing:
            fail("signals not in the trace: " + " ".join(sorted(missing)))
        for names in ids.values():
            for n in names:
                value[n] = 0
        time = 0
        changes = []
        message = None

        def settle():
            nonlocal message
            rising = any(n == "clk_core" and v == 1 and value["clk_core"] == 0 for n, v in changes)
            if rising:
                v = value
                for port in range(4):
                    if (v["desc_valid"] >> port) & (v["desc_ready"] >> port) & 1:
                        events["desc"].append((time, port, (v["desc_addr"] >> (10 * port)) & 0x3FF))
                if v["lk_req_valid"] and v["lk_req_ready"]:
                    events["req"].append((time, (v["lk_req_meta"] >> 276) & 3, (v["lk_req_meta"] >> 256) & 0x3FF))
                if v["lk_rsp_valid"] and v["lk_rsp_ready"]:
                    events["rsp"].append((time, (v["lk_rsp_meta"] >> 276) & 3, (v["lk_rsp_meta"] >> 256) & 0x3FF))
                if v["disp_valid"] and v["disp_ready"]:
                    events["disp"].append((time, (v["disp_meta"] >> 276) & 3, (v["disp_meta"] >> 256) & 0x3FF,
                                           v["disp_ticket"]))
                if v["up_hi_valid"] and v["up_hi_ready"]:
                    if message is None:
                        message = (v["up_hi_data"] >> 6) & 0x3FF
                    if v["up_hi_last"]:
                        events["msg"].append((time, message))
                        message = None
            for n, val in changes:
                value[n] = val
            changes.clear()

        for line in vcd:
            if not line.strip():
                continue
            c = line[0]
            if c == "#":
                settle()
                time = int(line[1:])
            elif c in "01xz" and len(line.strip()) >= 2:
                for n in ids.get(line.strip()[1:], []):
                    changes.append((n, 1 if c == "1" else 0))
            elif c == "b":
                bits, code = line[1:].split()
                bits = bits.replace("x", "0").replace("z", "0")
                for n in ids.get(code, []):
                    changes.append((n, int(bits, 2)))
        settle()
    return events


def main():
    if len(sys.argv) != 3:
        fail("usage: breakdown.py TRACE.vcd RUN.log")
    events = read_vcd(sys.argv[1])
    hits = []
    pattern = re.compile(r"^\S+: hit (\d+) conn (\d+) port (\d) payload (\d+) ended ([\d.]+) us: "
                         r"first transmission ([\d.]+) us")
    with open(sys.argv[2]) as log:
        for line in log:
            m = pattern.match(line)
            if m:
                end = float(m.group(5)) * 1e6
                hits.append((int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)), end,
                             end + float(m.group(6)) * 1e6))
    if not hits:
        fail("no timed hits in " + sys.argv[2])
    used = set()

    def first(kind, after, match):
        for i, e in enumerate(events[kind]):
            if e[0] >= after and (kind, i) not in used and match(e):
                used.add((kind, i))
                return e
        return None

    print("%-6s %4s %4s %5s  %8s %8s %8s %8s %8s %8s  %8s" % ("hit", "port", "conn", "bytes", "ingress", "arbiter",
                                                              "lookup", "cache", "mover", "link", "total"))
    unmatched = 0
    for serial, conn, port, payload, end, pins in sorted(hits, key=lambda h: h[4]):
        desc = first("desc", end, lambda e: e[1] == port)
        req = desc and first("req", desc[0], lambda e: e[1:3] == desc[1:3])
        rsp = req and first("rsp", req[0], lambda e: e[1:3] == desc[1:3])
        disp = rsp and first("disp", rsp[0], lambda e: e[1:3] == desc[1:3])
        msg = disp and first("msg", disp[0], lambda e: e[1] == disp[3])
        if not msg:
            unmatched += 1
            print("%-6d %4d %4d %5d  outside the trace window or not matched" % (serial, port, conn, payload))
            continue
        stages = [desc[0] - end, req[0] - desc[0], rsp[0] - req[0], disp[0] - rsp[0], msg[0] - disp[0], pins - msg[0]]
        print("%-6d %4d %4d %5d  " % (serial, port, conn, payload) +
              " ".join("%8.3f" % (s / 1e6) for s in stages) + "  %8.3f" % ((pins - end) / 1e6))
    print("breakdown: %d hits, %d not matched (times in us)" % (len(hits), unmatched))
    sys.exit(1 if unmatched else 0)


main()
