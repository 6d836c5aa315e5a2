#!/usr/bin/env python3
# Miss entries over traffic time from a miss trace (TB_MISS_TRACE), and the frames that got no entry.
# Usage: miss_timeline.py TRACE.csv [BIN_US [TO_US]]; times count from the first frame's last byte.
# Frames with no entry are placed by their neighbours' last bytes, so a run must send
# one frame a connection over consecutive IDs (line_rate and the fetch_latency runs).
import csv
import sys

rows = list(csv.DictReader(open(sys.argv[1])))
width = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
stop = float(sys.argv[3]) if len(sys.argv) > 3 else 300.0
if not rows:
    sys.exit("no entries in " + sys.argv[1])
start = min(float(r["end"]) for r in rows if float(r["end"]) > 0)

# entries in use, from allocations and frees
events = []
for r in rows:
    events.append((float(r["alloc"]) - start, 1))
    if float(r["freed"]) > 0:
        events.append((float(r["freed"]) - start, -1))
events.sort()

print(f"{'from us':>8s} {'allocs':>6s} {'queue us':>8s} {'rx us':>7s} {'life us':>7s} {'max us':>7s} {'peak':>5s}")
used = 0
index = 0
low = 0.0
while low < stop:
    peak = used
    while index < len(events) and events[index][0] < low + width:
        used += events[index][1]
        peak = max(peak, used)
        index += 1
    group = [r for r in rows if low <= float(r["alloc"]) - start < low + width]
    if group:
        queue = sum(float(r["record"]) - float(r["end"]) for r in group) / len(group)
        wait = sum(float(r["fill_head"]) - float(r["fill_arrived"]) for r in group) / len(group)
        lives = [float(r["freed"]) - float(r["alloc"]) for r in group if float(r["freed"]) > 0]
        life = sum(lives) / len(lives) if lives else 0.0
        print(f"{low:8.0f} {len(group):6d} {queue:8.2f} {wait:7.2f} {life:7.2f} {max(lives, default=0):7.2f} {peak:5d}")
    low += width

# connections between the first and last traced one that got no entry
by_conn = {int(r["conn"]): r for r in rows}
known = sorted(by_conn)
missing = [c for c in range(known[0], known[-1]) if c not in by_conn]
print(f"{len(missing)} connections with no entry")
for c in missing:
    before = next(by_conn[k] for k in range(c - 1, known[0] - 1, -1) if k in by_conn)
    after = next(by_conn[k] for k in range(c + 1, known[-1] + 1) if k in by_conn)
    print(f"  {c} last byte near {(float(before['end']) + float(after['end'])) / 2 - start:.2f} us")
