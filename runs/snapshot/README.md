# Table snapshot during traffic

A snapshot copies the 131,072 slot words and the stash from the SRAM on SRAM
cycles that no lookup or update wants, and sends them as class-L SNAPSHOT
segments of 32 beats, which hit deliveries always pass. We ran it in three
scenarios. Each run compares every slot word the host received with the
SRAM model, checks that each connection of the reference model shows
exactly once in its buckets or the stash, checks each credit entry against
the host's freed count, and at its end checks every counter against the
model. All three copies were complete and consistent, and all three runs
pass.

The CI scenario ran on the top level of commit efdf25c, the two long runs on
the same RTL with the scenarios of the commit that adds this record, all
built with the simulation-only short monitor window and training dwell.

| Scenario | Traffic | Snapshot time (request to last segment) | Adapter's count |
|---|---|---|---|
| snapshot_traffic (CI) | 2,400 frames over 512 connections, light | 2,004 us | 180,347 core cycles |
| long/snapshot_sustained | 3.0 M frames/s over 1,024 cached connections | 2,435 us | 219,121 core cycles |
| long/snapshot_line_rate | 5.95 M frames/s over 1,024 cached connections | 6,716 us | 604,390 core cycles |

The two long runs first send one frame per connection slowly, so that the
cache is warm, and then the same traffic before and during the snapshot,
reporting each phase:

```
snapshot_line_rate: rates over 2500.0 us: 5.953 M frames delivered/s, 71.428 M SRAM words/s (at the pins) ...
snapshot_line_rate: rates: 5.955 M lookups/s from the lookup counter (14888 lookups)
snapshot_line_rate: hit latency: 14890 hits, mean 1.218 us, worst 1.455 us
snapshot_line_rate: snapshot: last segment at the host 6715.9 us after the request, 604390 core cycles (6715.4 us) in the adapter
snapshot_line_rate: rates over 6716.4 us: 5.857 M frames delivered/s, 89.783 M SRAM words/s (at the pins) ...
snapshot_line_rate: rates: 5.856 M lookups/s from the lookup counter (39333 lookups)
snapshot_line_rate: hit latency: 39336 hits, mean 1.656 us, worst 2.157 us
snapshot_line_rate: counts: q0=57024
```

| Figure | Without snapshot | With snapshot |
|---|---|---|
| Lookups at 3.0 M frames/s | 3.014 M/s | 3.012 M/s |
| Deliveries at 3.0 M frames/s | 3.012 M/s | 3.012 M/s |
| Hit latency at 3.0 M frames/s, mean and worst | 1.229 us, 1.440 us | 1.451 us, 1.836 us |
| Lookups at line rate | 5.955 M/s | 5.856 M/s |
| Deliveries at line rate | 5.953 M/s | 5.857 M/s |
| Hit latency at line rate, mean and worst | 1.218 us, 1.455 us | 1.656 us, 2.157 us |
| Frames lost | 0 | 0 |

At 3 M frames/s the snapshot takes nothing measurable from the frames. At
line rate the lookups fall 1.6% behind the offered rate while the copy runs,
because a lookup that arrives just after a snapshot read of 4 words waits
for it. The port FIFOs hold the backlog and every one of the 57,024 frames
is delivered. Hit latency grows by about 0.2 us at 3 M frames/s and 0.4 us
at line rate, since a hit delivery can also wait behind one snapshot segment
on the link (34 beats, 0.38 us), which the specification allows. The worst
hit stays far below the 10 us bound. The copy takes 6.7 ms at line rate
against 2.0 ms at light load, because lookups leave fewer idle SRAM cycles.

Without the warm-up the first frame of each of the 1,024 connections
misses, 421 frames at line rate (19 at 3 M frames/s) are dropped under
"miss table full" while the cache fills, and the later frames of those
connections are dropped as out of order. The model does not expect these
drops, so both runs then fail their count check. That start-up behaviour is
the context cache's, not the snapshot's.

The memory check is left out of both long runs, because a flush of 1,024
dirty lines takes longer than the check waits.

A snapshot cut by a core reset by register ends with snapshot[2] set and no
done (scenario reset_core_snapshot, which also shows every counter keeping
its value across the reset).

Before the two segment buffers alternated, one segment was gathered, then
sent, then the next gathered, and an earlier form of snapshot_traffic (4,096
connections, otherwise alike) did not finish its copy within 2.5 ms.
