#!/usr/bin/env python3
# Phases of each miss entry's life from a miss trace (TB_MISS_TRACE), mean and max.
# Usage: miss_lifetime.py TRACE.csv [FROM_US [TO_US]] (entries allocated in the window)
import csv
import sys

phases = [
    ("last byte to cache intake", "end", "record"),
    ("intake to allocation", "record", "alloc"),
    ("allocation to fetch taken", "alloc", "fetch_take"),
    ("fetch taken to link_tx", "fetch_take", "fetch_msg"),
    ("link_tx to host (in order)", "fetch_msg", "host_fetch"),
    ("host fetch to fill sent", "host_fetch", "fill_sent"),
    ("fill sent to its first beat at link_rx", "fill_sent", "fill_arrived"),
    ("first beat at link_rx to header at the cache", "fill_arrived", "fill_head"),
    ("fill header to fill accepted", "fill_head", "fill_accept"),
    ("fill accepted to body done", "fill_accept", "fill_done"),
    ("fill done to install staged", "fill_done", "staged"),
    ("install staged to issued", "staged", "install_issue"),
    ("install issued to finished", "install_issue", "install_done"),
    ("install finished to replay walk", "install_done", "walk"),
    ("walk to last pop", "walk", "pop"),
    ("last pop to replay sender", "pop", "replay_out"),
    ("replay sender to last beat taken", "replay_out", "replay_sent"),
    ("last beat taken to entry freed", "replay_sent", "freed"),
]
totals = [
    ("allocation to entry freed (entry lifetime)", "alloc", "freed"),
    ("allocation to fill accepted", "alloc", "fill_accept"),
    ("last byte to delivery at the host's pins", "end", "delivered"),
]

rows = list(csv.DictReader(open(sys.argv[1])))
start = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0
stop = float(sys.argv[3]) if len(sys.argv) > 3 else 1e30
rows = [r for r in rows if start <= float(r["alloc"]) <= stop]
print(f"{len(rows)} entries allocated between {start} and {stop} us")
print(f"{'phase':45s} {'count':>6s} {'mean us':>9s} {'max us':>9s}")
for item in phases + [None] + totals:
    if item is None:
        print()
        continue
    name, a, b = item
    d = [float(r[b]) - float(r[a]) for r in rows if float(r[a]) > 0 and float(r[b]) > 0]
    if not d:
        print(f"{name:45s} {0:6d}")
        continue
    print(f"{name:45s} {len(d):6d} {sum(d) / len(d):9.3f} {max(d):9.3f}")
