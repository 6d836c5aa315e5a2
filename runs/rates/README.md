# Full-size rate runs

`make rates` runs the five long scenarios below through the pins of the
Verilated top level, two at a time, and fails unless each prints PASS. Each
run sends minimum-size frames at line rate on all four ports with the PHY
clocks 100 ppm fast, so the ports offer 5.9530 M frames a second. The figures
are from commit 823ef67, whose RTL is that of 19838bc, built with the CI
parameters (`-GLINK_TRAIN_FAST=1 -GMONITOR_WINDOW=250`). The host fetch latency
is an assumed figure in every run.

| Run | What it sends | Frames delivered a second (target 5.952 M) | Drops | Other figures | Wall time | Result |
|---|---|---|---|---|---|---|
| hits_line_rate | 51,200 hits over 1,024 cached connections | 5.9530 M | none | 71.43 M SRAM words/s, 12.0 a lookup; 30.4 M upstream beats/s | 245 s | met |
| line_rate | 65,536 misses, one per connection, 5 us host (assumed) | 3.589 M | 25,836 miss table full | 71.42 M SRAM words/s; 39.4 M upstream beats/s (43.8%) | 329 s | not met |
| fetch_latency_8us | as line_rate with an 8 us host (assumed) | 3.614 M | 25,624 miss table full | miss table at 64 of 64 | 334 s | not met |
| dirty_victims | 65,536 frames over 16,384 connections picked at random, 5 us host (assumed) | 3.002 M | 15,736 miss table full, 17,940 gap | 32.4 M upstream beats/s (36.0% of 90 M) | 346 s | not met |
| table_updates | hits as hits_line_rate, with 2,000 inserts and 2,000 removes in 4.07 ms | 5.9530 M | none to the end of the commands | 95.06 M SRAM cycles/s (target 87.5 M), 92.11 M words | 143 s | not met |

The whole `make rates` took 12 min 48 s with the build.

```
hits_line_rate: rates: 5.9530 M frames delivered/s sustained against 5.9530 M/s ended at the PHYs (51200 frames delivered over 8600.3 us, ...
hits_line_rate: no frame dropped
line_rate: rates: 3.5890 M frames delivered/s sustained against 5.9530 M/s ended at the PHYs (39700 frames delivered ...), 39662 replayed frames on the link 18.94 us after their last byte on average, host fetch latency 5.0 us (assumed)
FAIL line_rate: line 20 (expect): frames dropped: miss_table_full 25836
table_updates: rates: 5.9530 M frames delivered/s sustained ..., 95.059 M SRAM cycles/s with a deselect at each read/write change (8.858 M writes/s), ...
FAIL table_updates: line 70 (expect): sram_cycles 95.0592 M/s, target at most 87.5000 M/s
```

## Hits

With every frame a hit the core keeps line rate: all 51,200 frames are
delivered at the rate they arrive, and the lookups use 12.0 SRAM words each,
71.4 M a second against the 87.5 M the requirements allow.

## Misses

With every frame a miss the cache completes about 3.6 M misses a second, as in
runs/line-rate, and the miss table stays full. The 8 us host gives the same
figures as the 5 us one, and replayed frames reach the link about 18.9 us
after their last byte in both, so the queue in front of the cache, not the
host, sets the entry lifetime. Drops therefore begin below a 5 us fetch
latency on this RTL, and these runs cannot place the onset. Once misses keep
up, the 8 us run shows whether drops begin later than 8 us, and its mean
replay latency gives the entry lifetime t: the table fills at a fetch latency
of about 8 us + 64 / 5.953 M - t = 8 us + 10.75 us - t.

In dirty_victims about one frame in eight would hit at the full rate. Of the
31,860 frames delivered, 26,861 were replayed after a miss and about 5,000 hit.
Every frame dropped for a full miss table leaves its connection's later frames
beyond `rcv_nxt`, so they are dropped under "gap". The link carries 32.4 M upstream beats a second
there, 36% of its 90 M, against the 65.5 M the specification derives for every
frame missing with a dirty victim.

## Table updates

The 4,000 commands ran at 0.98 M a second beside line-rate lookups. Against
hits_line_rate they add 20.7 M words a second (11.8 M reads, 8.9 M writes) and
2.95 M deselect cycles, that is 21 words and 3 deselects a command. The
specification's SRAM budget counts an update step as at most 9 words and two
deselects and reaches 87.8 M with one step per 4 lookups, but a command also
takes a lookup slot of its own (8 bucket words and a key) and writes its key
and journal. At 95.1 M the SRAM runs at 76% of its 125 M cycles, above the
70% the requirements allow, with commands at two thirds of the step rate the
budget allows.

The drop count of table_updates comes from a rerun of that scenario alone
after commit 823ef67, with `expect drops none` placed ahead of the SRAM check
(the run in `make rates` stopped at the SRAM check first). Its figures were
the same.

## Checks seen to fail

| Input | Result |
|---|---|
| hits_line_rate with its warm-up at line rate | `expect drops none` fails: miss_table_full 422 |
| hits_line_rate, 600 frames a port, target 7 M | `expect rate` fails: frames 5.9530 M/s |
| `RATE_RUNS="hits_line_rate no_such_run" TB_WALL=20 make rates` | both missed (wall-clock time-out, no scenario file), make fails |
| the first table_updates, 500 commands queued at once | the host's tag check fails the run |

## Not run

The runs use the simulation-only short monitor window and training dwell,
not the hardware values. No run varies the PHY clocks over time or uses
maximum-size frames.

## Second run, after the cache rebuild

`make rates` on commit a30589a (context cache rebuilt as engines, miss table
through registered ports, wide FIFOs in block RAM, lookup update steps held
to their SRAM share), same build parameters and PHY offsets. It took about
20 minutes beside a place and route and the CI run.

| Run | Frames delivered a second (target 5.952 M) | Drops | Other figures | Result |
|---|---|---|---|---|
| hits_line_rate | 5.9530 M | none | 71.43 M SRAM cycles/s | met |
| line_rate (5 us host, assumed) | 3.4464 M | 26,680 miss table full | 39.2 M upstream beats/s (43.6%); replayed frames on the link 19.2 us after their last byte | not met |
| fetch_latency_8us (8 us host, assumed) | 2.9442 M | 32,022 miss table full | | not met |
| dirty_victims (16,384 connections, 5 us host, assumed) | 4.2970 M | 5,060 miss table full, 12,629 gap | 45.8 M upstream beats/s (50.9% of 90 M); replays 13.4 us after their last byte | not met |
| table_updates (2,000 inserts, 2,000 removes) | 5.9530 M | none | 83.3 M SRAM cycles/s against 87.5 M | met |

```
table_updates: met: sram_cycles 83.3052 M/s, target at most 87.5000 M/s
line_rate: rates: 3.4464 M frames delivered/s sustained against 5.9530 M/s ... host fetch latency 5.0 us (assumed)
FAIL line_rate: line 20 (expect): frames dropped: miss_table_full 26680
FAIL fetch_latency_8us: line 21 (expect): frames dropped: miss_table_full 32022
```

The SRAM target is now met with inserts and removes running, because the
lookup engine lets an update step in only after four lookups while lookups
are in flight and needs a deselect only from a write to a read. The miss
runs are still limited by how long a miss entry lives. With 64 entries at
the 5.952 M misses a second of line rate, an entry may live 10.75 us, and
the replayed frames here reach the link 19.2 us after their last byte. An
8 us host now delivers fewer frames than a 5 us host, which shows that the
limit is the entry's lifetime and that drops begin below 5 us on this RTL.
The cache's front end takes 13.4 cycles a miss (unit testbench), so the
time is spent elsewhere, between the allocation and the fetch reaching the
host, which is not yet found. The dirty-victim run's gap drops follow from
the miss-table drops: a dropped segment leaves a hole in its connection's
sequence.

## Third run, commit 40a37df

`make rates` on commit 40a37df, after the miss-path fix of runs/miss-lifetime
(merged at cc0655e) and the cache's storage and control-path changes of
runs/pnr-5, two runs at a time beside six place-and-route seeds; the whole
took 22 min 10 s. The same five runs on cc0655e gave nearly the same drop
counts (15, 30, and 13 with 54 gap).

| Run | Frames delivered a second (target 5.952 M) | Drops | Other figures | Result |
|---|---|---|---|---|
| hits_line_rate | 5.9530 M | none | 71.43 M SRAM cycles/s | met |
| line_rate (5 us host, assumed) | 5.9536 M | 15 miss table full | 66.7 M upstream beats/s | not met |
| fetch_latency_8us (8 us host, assumed) | 5.9533 M | 29 miss table full | 66.6 M upstream beats/s | not met |
| dirty_victims (16,384 connections, 5 us host, assumed) | 5.9473 M | 13 miss table full, 54 gap | 61.6 M upstream beats/s | not met |
| table_updates (2,000 inserts, 2,000 removes) | 5.9530 M | none | 83.3 M SRAM cycles/s against 87.5 M | met |

```
FAIL line_rate: line 20 (expect): frames dropped: miss_table_full 15
FAIL dirty_victims: line 20 (expect): frames dropped: miss_table_full 13, gap 54
FAIL fetch_latency_8us: line 21 (expect): frames dropped: miss_table_full 29
```

Every miss run now delivers at line rate, with a few drops. On the branch of
the miss-path fix alone (commit c84fa2d), line_rate had no drop and the 8 us
run 33, all in the first 100 us, while the flush walk after the cold link-up
takes turns with frame records. Merged with the cache's storage and
control-path changes, which register several control paths (the fetch
against write-back compares, the fill picker's candidates, the heads of the
wide FIFOs), each a clock longer, line_rate drops 15. When these drops fall
and which added clock matters was not traced.

## Fourth run, commit 14445c4

We traced line_rate (5 us host, assumed) through the miss trace on three
builds with the CI parameters: commit 9233704, whose cache RTL is that of
40a37df, commit be47e8f, which is the RTL of c84fa2d with the same trace, and
commit 14445c4, which holds the fix below. The per-phase figures come from
`tests/top/miss_lifetime.py` over the entries allocated between 3 and 10 ms.
The figures over time and the drop times come from the new
`tests/top/miss_timeline.py`, which places each connection that got no
entry by its neighbours' last bytes (each connection sends one frame). Of
those, 38 are the connections that the preload left out of the table, whose
frames reach the exception queue.

```
TB_VERILATOR_FLAGS=$PWD/tb/top/miss_probes.vlt TB_MISS_TRACE=$PWD/build/trace.csv \
    tests/top/run.sh --long line_rate
tests/top/miss_lifetime.py build/trace.csv 3000 10000
tests/top/miss_timeline.py build/trace.csv 20 200
```

### When the drops fall

On 9233704 the 15 drops hit frames whose last byte came 90.7 to 105.8 us
after the first frame's. Up to about 78 us the cold link-up's flush walk
takes turns with frame records, entries are allocated at 5.3 M a second and
frames wait up to 8.5 to 8.9 us ahead of the cache. Once the walk ends, that backlog
is allocated at about 7.4 M a second on all three builds. On be47e8f the
fills of the burst wait at link_rx for up to 1.3 us and the wait is gone by
140 us. On 9233704 the wait grows to 3.7 us and stays there to the end of the
run, so every entry lives 10.3 us instead of 6.6 us. The table then sits at
63 of its 64 entries in steady state, and the burst takes it to 64.

| Traffic time (us) | Allocations (be47e8f / 9233704 / 14445c4) | Wait at link_rx, us | Peak entries in use |
|---|---|---|---|
| 0 to 20 | 104 / 105 / 105 | 0.16 / 0.62 / 0.15 | 38 / 39 / 39 |
| 60 to 80 | 108 / 108 / 110 | 0.14 / 0.59 / 0.14 | 37 / 41 / 40 |
| 80 to 100 | 145 / 148 / 146 | 1.12 / 2.30 / 1.27 | 53 / 64 / 55 |
| 100 to 120 | 139 / 121 / 138 | 1.28 / 3.54 / 1.46 | 53 / 64 / 55 |
| 140 to 160 | 120 / 120 / 120 | 0.19 / 3.70 / 0.17 | 40 / 63 / 41 |
| 3 to 11 ms | | 0.17 / 3.60 / 0.16 (3 to 10 ms) | 43 / 63 / 43 |

So the drops fall at start-up, but they are not the walk competing with
frame records as such. The walk and its burst are the same on all three
builds. What changed is that a fill backlog left by the burst never drains.

### Per-miss cycles

Mean core cycles (90 MHz) of each phase of an entry's life, line_rate, 5 us
host (assumed), entries allocated between 3 and 10 ms.

| Phase | be47e8f (RTL of c84fa2d) | 9233704 (cache of 40a37df) | 14445c4 |
|---|---|---|---|
| last byte to cache intake | 90.3 | 89.3 | 90.0 |
| intake to allocation | 11.4 | 10.7 | 11.0 |
| allocation to fetch taken | 10.1 | 22.9 | 8.4 |
| fetch taken to link_tx | 14.0 | 12.7 | 12.9 |
| link_tx to host, in order | 14.9 | 14.8 | 14.9 |
| host: fetch to fill sent | 454.5 | 453.1 | 454.7 |
| fill on the downstream link | 16.3 | 16.0 | 16.3 |
| fill in link_rx's fill queue | 15.6 | 323.9 | 14.0 |
| fill header to fill accepted | 3.6 | 6.1 | 3.8 |
| fill body | 9.1 | 10.6 | 10.1 |
| fill done to install staged | 13.0 | 14.2 | 14.6 |
| install staged to issued | 4.7 | 6.4 | 5.4 |
| install issued to finished | 5.0 | 5.0 | 5.0 |
| replay walk to the last pop | 11.1 | 13.1 | 11.7 |
| last pop to the replay sender | 11.1 | 11.1 | 11.2 |
| replayed frame to link_tx | 9.3 | 10.3 | 10.3 |
| last beat taken to entry freed | 5.6 | 7.4 | 5.9 |
| entry lifetime | 595.8 (6.62 us) | 925.6 (10.28 us) | 597.2 (6.64 us) |

Outside the fill queue, 9233704 spends 23 cycles a miss more than be47e8f, of
which 12.8 are entries waiting for a fill buffer, because all 56 were
reserved by fetches whose fills sat in link_rx. The rest, about 10 cycles
(0.11 us), are the registered control paths. Alone they would have left the
lifetime near 6.7 us.

### Cause

The fill receiver in ctx_fill needs a change window, a clock in which the
front end is idle, issuing, parking or pushing, to decide on a fill's header
and another to mark the entry filled at its end. While the front end works
through back-to-back items of 4 clocks (probe, look, decide, issue), such a
window comes every 4 clocks. On c84fa2d the end came with the 8th beat,
which waited for a window at least 8 clocks after the decision, and the next
header could be decided 4 clocks after that, so a fill fitted in 12 clocks,
three items. Commit d2a1522 takes the last beat at once and holds the end as
`done_pending` until the next window, so the link's handshake no longer
waits for the front end. The end now comes at least 9 clocks after the
decision, and because the end and the header share one index port into the
entry states (`fill_at`, decoded from `match_entry`), the receiver reads no
header while an end is pending (`!done_pending` in HEAD_IDLE). The next
decision then needs a window at least 3 clocks after the end. With windows 4
clocks apart, the 9 becomes 12 and the 3 becomes 4, so a fill takes 16
clocks where the front end is busiest. Averaged over the run, the receiver
took 15.1 cycles a fill on 9233704 (9 beats and 6.1 cycles of waiting
header) against 13.7 on be47e8f (3.6 of waiting header and 1.0 of waiting
last beat). 15.1 cycles is the frame period at line rate, so the receiver
kept pace with the fills but never caught up, and the queue that the
start-up burst left stayed for good. Commit 40a37df took the compare clock
out of the header, which did not make up for it.

The other added clocks are small and were not traced to single lines. The
fill picker's candidates, registered in d2a1522, add 1.2 to 1.6 cycles from
fill done to install staged. A fetch is held for a clock after every
write-back load since d2a1522 (`wb_loaded`), which shows as 44,154 stalled
cycles on 9233704, 0.7 a miss. The replay walk, the replay sender and the
free take one to two cycles more each, and the write-back sender of 40a37df
takes one off the fetch.

### Fix

Commit 14445c4 gives the fill's end its own index port, so the next header is
mapped and compared while the end waits, and its decision and the end can
share a window. A fill then needs one window of its own, at least 11 clocks
after the one before, which the 4-clock rhythm turns into 12. It touches these
lines and no others in the cache:

- rtl/ctx/ctx_fill.v: HEAD_IDLE takes a header whenever no body is running
  (the `!done_pending` term goes), and the comment above `done_pending`.
- rtl/ctx/ctx_miss_table.v: a decode `done_decode` of `fill_target`, enabled
  by `fill_done`, and `full_now` taken from it. The simulation check that an
  end falls on the header's entry becomes a check that an end and an accept
  never name one entry in a clock (the ending entry is filling, so it cannot
  be accepted).

ctx_replay.v and ctx_unit.v are not changed. Out of context, `synth_ecp5
-nowidelut` gives ctx_unit 12,494 LUT4 against 12,504 on 9233704, with the
same 7,636 flip-flops and 129 block RAMs. Placed and routed alone at 120 MHz
(`tests/ctx/timing.sh`), it reaches 82.2 MHz on seed 1 and 90.6 MHz on seed
2, against 89.1 and 88.0 MHz for the cache of 9233704 (seed 1 rerun here,
seed 2 from the README). On both commits the worst path is the known one from
the miss table's connection match through `blocked` into the replay engine's
enables, which the fix does not touch, so we read the spread as placement.
The receiver now takes 12.8 cycles a fill at line rate. The miss trace takes
a fill's end from `fill_target`, since `match_entry` may already name the
next fill.

| Run (assumed host latency) | Commit | Frames a second (target 5.952 M) | Drops | Replays on the link after their last byte | Peak entries |
|---|---|---|---|---|---|
| line_rate (5 us) | be47e8f | 5.9530 M | none | 7.89 us | 53 |
| line_rate (5 us) | 9233704 | 5.9536 M | 15 miss table full | 11.21 us | 64 |
| line_rate (5 us) | 14445c4 | 5.9530 M | none | 7.89 us | 55 |
| fetch_latency_8us (8 us) | 40a37df | 5.9533 M | 29 miss table full | | 64 |
| fetch_latency_8us (8 us) | 14445c4 | 5.9530 M | 33 miss table full | | 64 |
| dirty_victims (5 us) | 40a37df | 5.9473 M | 13 miss table full, 54 gap | | 64 |
| dirty_victims (5 us) | 14445c4 | 5.9530 M | none | 7.92 us | 53 |
| hits_line_rate | 14445c4 | 5.9530 M | none | | |
| table_updates | 14445c4 | 5.9530 M | none, 83.3 M SRAM cycles/s | | |

```
line_rate: met: frames 5.9530 M/s, target at least 5.9520 M/s
line_rate: miss trace: 65498 fetches taken, 423735 cycles with an entry waiting and no fetch taken; messages blocked 0 cycles; fill beats 589482, body blocked 0, header waiting 250586
FAIL fetch_latency_8us: line 21 (expect): frames dropped: miss_table_full 33
dirty_victims: met: frames 5.9530 M/s, target at least 5.9520 M/s
```

### The 8 us start-up drops

At 8 us the fix gives the 33 drops that c84fa2d gave. They hit frames whose
last byte came 72.6 to 100.8 us after the first frame's, during the walk's
last part and the burst after it. In steady state the entry lives 9.65 us and
the table peaks at 62. These drops are the walk itself: it holds the front
end at 17 cycles a record for the first 78 us, and the backlog then comes at
7.4 M a second into entries that live 9.7 us. A cold link-up that follows
configuration finds every line clean, so its walk writes nothing back.
With the traffic started 150 us after the link-up, once the walk has ended
(fetch_latency_8us_settled), commit 14445c4 gives no drop at 8 us, with a
peak of 61 entries and replays 10.88 us after their last byte. We
propose that ctx_tickets skip the walk of a cold restart when no line has
been made dirty since the last walk ended. That costs one flag, set by the
pipeline's dirty write and cleared when a walk starts, and a port from
ctx_pipeline to ctx_tickets through ctx_unit. A cold restart after a host
reboot would still walk a dirty cache and could drop frames in its burst
above about 6.5 us, where c84fa2d began to drop. The change touches the cold restart sequence of the
message model, so it is left for a change of its own and was not tried.

### Checks and what was not run

On commit 14445c4 the context unit testbench passes its 76 checks with the
six listed review misses, as before (`tests/ctx/run.sh`). The top-level
testbench (`tests/top/run.sh`) passes 44 of 44, with the same seven listed
misses as before, and the reply-time cases give 9.60 us (reply_time), 9.67
us (hit_behind_exception) and 9.60 us (hit_during_flush) against 10 us. The
new `tests/top/miss_timeline.py` was seen to fail on an empty trace ("no
entries"). The walk-skip proposal, the other long runs (fetch_latency_9us_settled,
the intermediate latencies, mixed and maximum sizes, snapshots, SRAM
format) and the Murphi models were not run, and no place and route of the
whole design was made with the fix.

## Fifth run, commit ddb3e4b

`make rates` on commit ddb3e4b, which adds to 14445c4 the register slices
and registered crossings, the spare port registers of the transmit side, the
cold-restart count of each delivery, the registered room of up_store, the
registered credit flag, the transmit MAC's RAM output stage and the decision
FIFO's write stage. The five runs took 26 min 15 s, two at a time beside
ten place-and-route seeds.

| Run (assumed host latency) | Frames delivered a second (target 5.952 M) | Drops | Other figures | Result |
|---|---|---|---|---|
| hits_line_rate | 5.9530 M | none | 71.43 M SRAM cycles/s | met |
| line_rate (5 us) | 5.9530 M | none | 66.1 M upstream beats/s, peak 55 entries | met |
| fetch_latency_8us (8 us) | 5.9530 M | 33 miss table full | peak 64 entries | not met |
| dirty_victims (16,384 connections, 5 us) | 5.9530 M | none | 61.6 M upstream beats/s (68.4% of 90 M), replays 7.95 us after their last byte | met |
| table_updates (2,000 inserts, 2,000 removes) | 5.9530 M | none | 83.3 M SRAM cycles/s against 87.5 M | met |

```
rates: commit ddb3e4b, 2026-12-21 13:13 UTC
FAIL fetch_latency_8us: line 21 (expect): frames dropped: miss_table_full 33
rates: 1 of 5 runs missed
```

The figures match those of 14445c4 except the replay delay of
dirty_victims (7.95 us against 7.92 us), and the 8 us run drops the same 33
frames at start-up, so the clocks that the slices and stages add do not show
in these runs. Commit d664de7 (the miss table's early connection write)
changes no clock of any operation and was not run here.

## Sixth run, commit 5e46533

`make rates` after the link, credit, parking, restore and crossing repairs
(RTL of a6c1c7d), 10 min 4 s beside a CI run. The figures match the fifth
run.

| Run (assumed host latency) | Frames delivered a second (target 5.952 M) | Drops | Other figures | Result |
|---|---|---|---|---|
| hits_line_rate | 5.9530 M | none | 71.43 M SRAM cycles/s | met |
| line_rate (5 us) | 5.9530 M | none | 66.1 M upstream beats/s, peak 55 entries | met |
| fetch_latency_8us | | 33 "miss table full" | | missed, as before |
| dirty_victims | 5.9530 M | none | 61.6 M upstream beats/s | met |
| table_updates | 5.9530 M | none | 83.30 M SRAM cycles/s against 87.5 M | met |

## Seventh run, commit a984afa

`make rates` on the RTL of the restart repairs (commit 007d82f), 10 min
43 s beside place-and-route trials. The figures match the sixth run.

| Run (assumed host latency) | Frames delivered a second (target 5.952 M) | Drops | Other figures | Result |
|---|---|---|---|---|
| hits_line_rate | 5.9530 M | none | 71.43 M SRAM cycles/s | met |
| line_rate (5 us) | 5.9530 M | none | 66.1 M upstream beats/s | met |
| fetch_latency_8us | | 33 "miss table full" | | missed, as before |
| dirty_victims | 5.9530 M | none | 61.6 M upstream beats/s | met |
| table_updates | 5.9530 M | none | 83.30 M SRAM cycles/s against 87.5 M | met |

```
FAIL fetch_latency_8us: line 21 (expect): frames dropped: miss_table_full 33
rates: 1 of 5 runs missed
```
