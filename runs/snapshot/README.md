# Table snapshot during traffic

A snapshot copies the 131,072 slot words and the stash from the SRAM on SRAM
cycles that no lookup or update wants, and sends them as class-L SNAPSHOT
segments of 32 beats, which hit deliveries always pass. We ran it in three
scenarios on the top level built from the RTL of commit 0dd7e92 (the later
commits change no logic of the snapshot or the register block), with the
simulation-only short monitor window and training dwell. Each run compares
every slot word the host received with the SRAM model, checks that each
connection of the reference model shows exactly once in its buckets or the
stash, and checks each credit entry against the host's freed count. All
three copies were complete and consistent.

| Scenario | Traffic | Snapshot time (request to last segment) | Adapter's count |
|---|---|---|---|
| snapshot_traffic (CI) | 2,400 frames over 512 connections, light | 2,004 us | 180,347 core cycles |
| long/snapshot_sustained | 3.0 M frames/s over 1,024 cached connections | 2,435 us | 219,131 core cycles |
| long/snapshot_line_rate | 5.95 M frames/s over 1,024 cached connections | 6,716 us | 604,380 core cycles |

The two long runs send the same traffic before and during the snapshot and
report each phase:

```
snapshot_sustained: rates over 2000.0 us: 2.964 M frames delivered/s ...
snapshot_sustained: rates: 3.014 M lookups/s from the lookup counter (6028 lookups)
snapshot_sustained: hit latency: 5790 hits, mean 1.224 us, worst 1.433 us
snapshot_sustained: rates over 2435.8 us: 2.958 M frames delivered/s ...
snapshot_sustained: rates: 3.013 M lookups/s from the lookup counter (7338 lookups)
snapshot_sustained: hit latency: 7204 hits, mean 1.449 us, worst 1.840 us
```

| Figure | Without snapshot | With snapshot |
|---|---|---|
| Lookups at 3.0 M frames/s | 3.014 M/s | 3.013 M/s |
| Deliveries at 3.0 M frames/s | 2.964 M/s | 2.958 M/s |
| Hit latency at 3.0 M frames/s, mean and worst | 1.224 us, 1.433 us | 1.449 us, 1.840 us |
| Lookups at line rate | 5.953 M/s | 5.857 M/s |
| Deliveries at line rate | 3.519 M/s | 3.444 M/s |
| Hit latency at line rate, mean and worst | 1.202 us, 1.511 us | 1.637 us, 2.147 us |

The snapshot takes no lookup or delivery from the frames. At line rate the
phase with the snapshot also holds the last 0.5 ms after the traffic ends,
which is why its averages are a little lower. It does add latency, about
0.2 us on average and 0.4 us at worst at 3 M frames/s, because a hit
delivery can wait behind one snapshot segment on the link (34 beats,
0.38 us), which the specification allows, and a lookup can wait behind a
snapshot read of 4 words. The worst hit stays far below the 10 us bound.

At line rate the copy takes 6.7 ms, against 2.0 ms at light load, because
lookups then leave fewer idle SRAM cycles. The run itself fails its final
count check for a reason outside the snapshot: the core delivers 3.5 M of
the 5.95 M frames a second over cached connections (the lookups keep up),
so frames back up and 421 are counted under "miss table full", which the
model does not place. It is listed in tests/top/known_misses.txt. The memory
check is left out of both long runs, because a flush of 1,024 dirty lines
takes longer than the check waits.

A snapshot cut by a core reset by register ends with snapshot[2] set and no
done (scenario reset_core_snapshot, which also shows every counter keeping
its value across the reset).

Before the two segment buffers alternated, one segment was gathered, then
sent, then the next gathered, and an earlier form of snapshot_traffic (4,096
connections, otherwise alike) did not finish its copy within 2.5 ms.
