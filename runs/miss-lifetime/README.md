# Lifetime of a miss entry at line rate

With every frame a miss, the top level delivered 3.45 M frames a second
against the 5.952 M of line rate, because a miss entry lived 18.4 us on
average where 64 entries at line rate allow 10.75 us. We traced every entry
of the long runs through the top-level testbench to find where that time
went. The trace (`TB_MISS_TRACE`, signals in `tb/top/miss_probes.vlt`,
phases by `tests/top/miss_lifetime.py`) samples the cache, link_tx and
link_rx once a core clock and the host model at its own events. It does not
change what the device does: line_rate traced on commit 70d6dc8 gave exactly
the figures of the rate-run record (3.4464 M frames/s, 26,680 drops).

```
TB_VERILATOR_FLAGS=$PWD/tb/top/miss_probes.vlt TB_MISS_TRACE=$PWD/build/trace.csv \
    tests/top/run.sh --long line_rate
tests/top/miss_lifetime.py build/trace.csv 3000 10000
```

## Where the time went

Mean and maximum of each phase over the entries allocated between 3 ms and
10 ms of `line_rate` (5 us host, an assumed figure), 24,114 entries before
(RTL of 70d6dc8) and 41,666 after (RTL of c84fa2d, trace of be47e8f). Before
the fix the cache's message port fed link_tx directly, so the fetch was
timed there. The host phase runs from the fetch taken in sequence order
to the fill's first beat leaving the host, so it holds the host's own queue
for the downstream link beside the 5 us.

| Phase | Before, mean (max) us | After, mean (max) us |
|---|---|---|
| allocation to fetch taken by the write-back sender | 8.180 (17.878) | 0.112 (0.533) |
| fetch taken to link_tx | 0.054 (0.322) | 0.156 (0.411) |
| link_tx to the host, in order | 0.163 (0.218) | 0.165 (0.218) |
| host: fetch to fill sent | 6.446 (8.228) | 5.050 (5.361) |
| fill on the downstream link | 0.187 (0.198) | 0.181 (0.198) |
| fill in link_rx's fill queue | 1.826 (3.756) | 0.173 (0.411) |
| fill header matched and accepted | 0.039 (0.211) | 0.040 (0.078) |
| fill body | 0.124 (0.267) | 0.101 (0.133) |
| fill done to install staged | 0.148 (0.544) | 0.145 (0.167) |
| install staged to issued | 0.058 (0.200) | 0.052 (0.089) |
| install issued to finished | 0.056 (0.056) | 0.056 (0.056) |
| replay walk, from the install's issue to the last pop | 0.160 (0.278) | 0.156 (0.222) |
| last pop to the replay sender | 0.746 (1.333) | 0.123 (0.278) |
| replayed frame to link_tx | 0.180 (0.345) | 0.103 (0.256) |
| last beat taken to entry freed | 0.052 (0.389) | 0.062 (0.344) |
| entry lifetime, allocation to freed | 18.364 (24.555) | 6.620 (7.100) |
| last byte to the replayed frame at the host's pins | 19.606 (25.763) | 7.840 (8.403) |

An entry waited 8.2 us for its fetch to be taken, with 27 entries waiting
on average. The sender took a fetch every 25.6 core cycles. In the cycles
in which an entry waited and no fetch went, the first blocking condition
was the front end's look or decision (7.3 cycles a fetch), the sender still
busy with a write-back (6.8), all 56 fill buffers reserved (4.5), a waiting
pick not yet settled (2.2) and a write-back being copied (2.1). The sender
was held by link_tx, which took the cache's messages slowly. Per miss,
link_tx spent these core cycles:

| link_tx cycle | Before | After |
|---|---|---|
| beats of replayed frames (mover) | 4.00 | 4.00 |
| beats of write-backs and fetches (cache) | 3.84 | 3.91 |
| CRC beats | 2.89 | 2.87 |
| link ACKs | 0.40 | 0.33 |
| selection with a message offered | 5.79 | 3.01 |
| waiting for the next beat of a cache message | 3.79 | 0 |
| idle | 4.84 | 1.02 |
| total | 25.55 | 15.14 |

Once the 2,048 lines are in use, every miss evicts a line that an earlier
replay made dirty, so a miss costs three upstream messages: the replayed
frame, a write-back of two words and a fetch, which only rarely rides on the
write-back. link_tx judged each header a clock after it appeared, because
its room test is registered, so a message cost two selection cycles. The
cache's write-back sender reads its buffer RAM a word every three clocks,
and link_tx, which takes a message whole, waited on it. Together that was
20.7 busy cycles a miss against 15.1. The fetches queued in front of it, and
when they went they went in bursts, which queued the fills at the host and
in link_rx, so the fill buffers stayed reserved for 8.8 us from fetch to
fill and also ran out. The fill receiver took 15.6 cycles a fill (13.7
after the fix), more than line rate allows, since the header and the last
body beat each wait for a clock in which the front end is idle or issuing.

## Fix

Three changes, in commit c84fa2d:

- `up_store` (rtl/core) gathers each cache message whole before up_mux sees
  it, so link_tx never waits between its beats. It holds 32 beats and its
  head register, and the longest cache message is 10.
- link_tx takes a header in the clock it appears while room for the largest
  message (36 beats) is left, and keeps the registered test for the rest.
- The fill receiver's change window in ctx_unit also takes the front end's
  park and push clocks (`fill_window`). A fill only moves its entry from
  fetching to filling to filled, and no decision made before a park or push
  reads that state again. The reaper and the timeout keep the old window,
  because a park may still add a frame to the entry. The Murphi pipeline
  model takes a fill as one input of its cycle and has no change window,
  so it is unchanged.

| Run (assumed host latency) | Commit | Frames a second (target 5.952 M) | Drops | Replayed frames on the link after their last byte |
|---|---|---|---|---|
| line_rate (5 us) | 70d6dc8 | 3.4464 M | 26,680 miss table full | 19.19 us |
| line_rate (5 us) | c84fa2d | 5.9530 M | none | 7.89 us |
| fetch_latency_8us (8 us) | 70d6dc8 | 2.9442 M | 32,022 miss table full | 22.10 us |
| fetch_latency_8us (8 us) | c84fa2d | 5.9530 M | 33 miss table full | 10.90 us |

```
line_rate: rates: 5.9530 M frames delivered/s sustained against 5.9530 M/s ended at the PHYs (65536 frames delivered over 11009.2 us, ...), 66.035 M upstream beats/s of messages (73.4% of 90 M), 65498 replayed frames on the link 7.89 us after their last byte on average, host fetch latency 5.0 us (assumed)
PASS line_rate
FAIL fetch_latency_8us: line 21 (expect): frames dropped: miss_table_full 33
```

Before the fix an entry lived 21.5 us with the 8 us host, of which 8.6 us
waiting for its fetch. Now it lives 9.63 us on average and 10.17 us at
most, and the time an entry spends outside the host is 1.6 us (0.8 until
its fill is accepted and 0.7 after that). In steady state that keeps about
57 of the 64 entries in use at 8 us. Copies of fetch_latency_8us with other
host latencies (tests/cases/long/fetch_latency_*us.scn) place the first
drops:

| Host fetch latency (assumed) | Drops (miss table full) | Peak entries in use |
|---|---|---|
| 6 us | none | 61 |
| 6.5 us | 1 | 64 |
| 7 us | 5 | 64 |
| 7.5 us | 20 | 64 |
| 8 us | 33 | 64 |

Every one of these drops falls in the first 100 us of traffic. The cold
link-up starts a flush walk of all 512 sets, which runs for about the first
70 us of traffic and takes turns with frame records in the front end. The
front end then handles a record every 17 cycles instead of 15.1, frames
queue up to 9.7 us ahead of the cache, and when the walk ends they are
allocated at up to 6.95 M a second, which fills the table. The same start was seen on
70d6dc8, and past 200 us the largest lifetime at 8 us is 10.2 us. With the
traffic started 150 us after the link-up, once the walk has ended
(`fetch_latency_8us_settled` and `fetch_latency_9us_settled`), an 8 us host
gives no drop (peak 62 entries, replays 10.86 us after their last byte) and
a 9 us host 3,212 drops at 5.6565 M frames a second. The specification
expects drops to begin near 10 us, which would need the overhead outside
the host below about 0.75 us.

The other rate runs, on the same build: hits_line_rate 5.9530 M frames/s
with no drop, table_updates 5.9530 M with 83.3 M SRAM cycles/s and no drop,
and dirty_victims, which delivered 4.2970 M with 17,689 drops on a30589a,
5.9530 M with no drop and replays 7.92 us after their last byte.

## Checks

The unit testbenches pass as before (ctx_unit 76 checks with the six listed
review misses, link 24 of 24, core 16 of 16), and the top level passes 42
scenarios, the self-test and the hash check, with its 7 listed misses, the same cases with the same kind of
failure as on 70d6dc8. The new `tb_up_store` was seen to fail with the
whole-message gate taken out (all three cases) and with the head refilled
only when empty (two cases).

Out of context, seed 1: link_tx reaches 129.2 MHz in the core clock (132.6
on 70d6dc8) with 2,185 LUT4 (2,104), up_store 190.3 MHz with 102 LUT4, and
ctx_unit 81.9 MHz with 14,072 LUT4, against 80.2 MHz and 14,065 on a30589a,
so the cache's known shortfall against 120 MHz is unchanged
(`UNITS=link_tx tests/link/synth.sh 1`, `tests/core/timing.sh up_store`,
`tests/ctx/timing.sh 1`).

## Not checked

At line rate link_tx is now busy 14.1 of the 15.1 cycles a miss, so little
margin is left. The CRC cycle and the following selection could overlap,
and a fetch could ride on a queued write-back more often, but neither was
tried. Only minimum-size frames were run, with the simulation-only monitor
window and training dwell, and the other long runs (mixed and maximum sizes,
snapshots, SRAM format) were not run. Timing was placed and routed on one
seed only. The Murphi models were not rerun, since neither changed.
