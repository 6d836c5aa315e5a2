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
