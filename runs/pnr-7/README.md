# Place and route of the pipelined die crossings

runs/pnr-6 routed the second-level reset copies on one seed of four, and the
core's worst path was then the ready and valid chain of the upstream merge.
This round cut every long handshake that the routed reports had named
(runs/upstream-slices, runs/tx-crossing, runs/tx-spare, runs/rx-paths,
runs/ctx-timing, runs/tx-ram-output, the registered room test of up_store
and the registered credit flag) and placed and routed the merged design
after each step. Routability is now the limit: of 46 seeds over the last
five netlists one finished, seed 6 of commit ddb3e4b, where the core
reaches 59.48 MHz against 90. Commit 63b6e08 takes back the one change made
after it, so the image's RTL is that of ddb3e4b, and its committed seed is
now 6. Every run uses the settings of
`flow/pnr.sh` (`--placer static --router router2`, every clock constrained,
no allow-fail or allow-unconstrained option), several seeds side by side.

## Timing-driven rip-up

On the netlist of commit 4e0c6bb, `--tmg-ripup` was tried on seeds 1 and 4,
which had both routed without it. Seed 1 reached no overuse at iteration 284
but kept ripping up failing nets and stood between 0 and 7 overused wires at
iteration 359 (stopped). Seed 4 reached 36 and grew to 459 (stopped). The
option stays off.

## Routed runs

| Netlist | What it adds | Seeds tried | Routed | Lowest overuse of the others |
|---|---|---|---|---|
| trial merge (no reset copies, no fill fix) | slices, transmit crossing, receive cuts, part of the cache retiming | 1, 4 | 1 (107 iterations) | 919 |
| b6afa0a | all six branches | 1 to 8 | 7 (120 iterations) | 874 to 7,280 |
| b6afa0a with the copies merged | `(* keep *)` taken off `reset_fanout`, one second-level copy a unit | 1, 2 | 2 (50 iterations) | 5,684 |
| 5ec74a7 | spare port registers in tx_path, registered room in up_store | 1 to 8 | none finished | 1,738 (seed 2 was still falling when stopped) |
| 97f8dca | cold-restart epoch | 1 to 8 | none | 218 (seed 6, iteration 51) |
| 1c0eee3 | registered credit flag, port_tx RAM output stage | 1 to 10 | none | 834 (seed 4, iteration 24) |
| ddb3e4b | decision FIFO write stage in the cache | 1 to 10 | 6 (170 iterations) | 869 (seed 8, iteration 32) |
| cbe00be | the miss table's early connection write (d664de7) | 1 to 10 | none | 26 (seed 3, iteration 96) |

Routed figures of the three earlier runs that finished (MHz, from their
logs, which were not kept):

| Clock (target) | trial merge, seed 1 | b6afa0a, seed 7 | b6afa0a with copies merged, seed 2 |
|---|---|---|---|
| core (90) | 66.28 | 63.35 | 62.98 |
| tx125 (125) | 117.37 | 119.99 | 116.16 |
| sram125 (125) | 107.89 | 155.23 | 134.99 |
| link_tx word (150) | 189.68 | 202.22 | not noted |
| link_rx word (150) | 102.29 | 175.72 | 155.01 |
| rx0 to rx3 (125) | 136.09, 132.28, 127.71, 98.73 | 111.87, 138.91, 138.45, 119.43 | 122.35, 115.06, 127.34, 123.84 |

Their worst core paths were the transmit side's skid register through the
host frame path to port 2's register and back (fixed by the spare
registers of runs/tx-spare), up_store's read pointer into the write-back
attach (fixed by the registered room of up_store), and the credit counts
through the commit's credit select into the decision FIFO's block RAM
(fixed by the registered credit flag and the decision FIFO's write stage,
runs/ctx-timing). On b6afa0a seed 7 tx125 started at port 3's frame RAM
output (runs/tx-ram-output). Seed 7 of b6afa0a reported no hold violation.
The hold results of the other two were not noted.

Overused wires by router2 iteration on the last two netlists (the first
iterations fall from about 80,000 on every seed):

| Netlist | Seed | Iteration 10 | Lowest (iteration) | Stopped at |
|---|---|---|---|---|
| 97f8dca | 1 | 4,143 | 2,338 (19) | 6,522, iteration 30 |
| 97f8dca | 2 | 4,343 | 2,207 (19) | 4,928, iteration 33 |
| 97f8dca | 3 | 7,084 | 6,500 (12) | iteration 12 |
| 97f8dca | 4 | 5,847 | 4,329 (14) | iteration 14 |
| 97f8dca | 5 | 3,268 | 772 (30) | 3,851, iteration 46 |
| 97f8dca | 6 | 3,213 | 218 (51) | 2,933, iteration 87 |
| 97f8dca | 7 | 5,706 | 4,151 (14) | iteration 14 |
| 97f8dca | 8 | 3,639 | 1,491 (20) | 2,093, iteration 28 |
| 1c0eee3 | 1 | 5,060 | 3,864 (16) | 4,035, iteration 19 |
| 1c0eee3 | 2 | 4,703 | 3,574 (15) | 4,228, iteration 20 |
| 1c0eee3 | 3 | 4,309 | 1,497 (19) | 2,639, iteration 29 |
| 1c0eee3 | 4 | 3,320 | 834 (24) | 1,861, iteration 41 |
| 1c0eee3 | 5 | 4,825 | 3,420 (17) | 3,636, iteration 20 |
| 1c0eee3 | 6 | 4,045 | 2,134 (21) | 2,356, iteration 24 |
| 1c0eee3 | 7 | 3,355 | 1,438 (22) | 2,040, iteration 31 |
| 1c0eee3 | 8 | 6,938 | 6,255 (15) | iteration 16 |
| 1c0eee3 | 9 | 6,463 | 4,780 (15) | iteration 16 |
| 1c0eee3 | 10 | 4,901 | 3,948 (14) | 4,539, iteration 19 |

A row whose last figure equals its lowest was stopped while still falling,
slowly and far above the others. No run of any netlist that stood above
about 1,000 overused wires at iteration 20 has finished, so such runs were
stopped to free cores for other seeds, and the rest once they had turned
for ten iterations or more.

## Where the congestion is

Seed 1 of 97f8dca was placed again with `--router2-heatmap` (the placement
and the overuse trend repeat exactly for a seed). At iteration 19, its lowest
point, `flow/congestion_png.py` gives:

```
congestion_png: 4684 overused wire-tiles in all, peak 19, 128x97 tiles
  1484 core.cache.misses
   493 core.cache.pipeline
   485 core.cache.writebacks
   257 core.cache.capture_words
   250 core.cache.fills
   154 core.cache.fe_conn
    65 core.cache.cam_state_
    63 core.cache.tickets
    60 core.link_receive.align
    56 core.receive[3].unit
```

![congestion, 97f8dca seed 1, iteration 19](congestion.png)

![placement density, 97f8dca seed 1](placement-97f8dca-seed1.png)

The hot spot is the context cache at the lower left, and within it the miss
table. Summed by net, its largest shares are `front_conn` (163, the
registered connection written into the 64 match registers), the entry
states (116) and the match registers themselves (101). The front end's
connection `fe_conn` reached the same 64 entries a second time for the
match compare, so every entry took two 16-bit broadcasts. Commit d664de7
writes a new entry's connection from `fe_conn` in the decision clock, a
clock before the entry leaves FREE, which the match and the pin check both
ignore, and `front_conn` now feeds only the distributed RAM copy.

The netlist with this change (merge cbe00be) finished on none of ten seeds:

| Netlist | Seed | Iteration 10 | Lowest (iteration) | Stopped at |
|---|---|---|---|---|
| cbe00be | 1 | 3,576 | 908 (25) | 3,771, iteration 42 |
| cbe00be | 2 | 3,244 | 947 (22) | 1,771, iteration 35 |
| cbe00be | 3 | 3,095 | 26 (96) | 891, iteration 177 |
| cbe00be | 4 | | 7,402 (9) | iteration 9 |
| cbe00be | 5 | 4,689 | 3,021 (17) | iteration 17 |
| cbe00be | 6 | 3,315 | 569 (31) | 2,234, iteration 55 |
| cbe00be | 7 | 3,232 | 345 (36) | 2,373, iteration 56 |
| cbe00be | 8 | 3,816 | 1,992 (19) | 2,017, iteration 20 |
| cbe00be | 9 | 5,163 | 4,245 (14) | 4,430, iteration 17 |
| cbe00be | 10 | 4,727 | 3,920 (12) | iteration 12 |

Seed 3 stood between 26 and 50 overused wires from iteration 64 to 144 and
then grew. Seeds of the five netlists spread as widely as before, so one
change of this size does not show against the seed. Since the netlist of
ddb3e4b is the only one that routes, commit 63b6e08 takes the change back,
and it stays on its own commit for a later round with more seeds.

## Routed: commit ddb3e4b, seed 6

Seed 6 of ddb3e4b fell to 2,525 overused wires at iteration 10, 350 at 20,
48 at 50 and 13 at 100, and finished at iteration 170. Place and route took
32 minutes beside nine other seeds. Of the other nine, seeds 1, 2, 3, 7 and
8 turned (lowest 869 to 6,119) and seeds 4, 5, 9 and 10 were stopped at
iterations 11 to 16 while still falling, at 2,825 to 8,236. `flow/check_timing.py`:

| Clock | Target (MHz) | Routed (MHz) | |
|---|---|---|---|
| core | 90 | 59.48 | missed |
| tx125 | 125 | 124.52 | missed by 0.03 ns |
| sram125 | 125 | 162.28 | met |
| link_tx word | 150 | 183.72 | met |
| link_rx word | 150 | 163.53 | met |
| rx0 | 125 | 92.72 | missed |
| rx1 | 125 | 113.90 | missed |
| rx2 | 125 | 122.90 | missed |
| rx3 | 125 | 134.41 | met |
| ref | 25 | 91.86 | met |

```
TRELLIS_COMB: 61310 of 83640
TRELLIS_FF: 35090 of 83640
DP16KD: 184 of 208
hold check: no violation reported
```

nextpnr exits with an error when a clock misses, so `flow/pnr.sh` stops
before packing. `ecppack --compress` on the written configuration packs a
1,706,466-byte bitstream in 10 s (not kept).

The worst paths of the clocks that miss:

```
core (16.81 ns, 1.65 ns logic, 15.16 ns routing)
  clk-to-q  0.40  core.commands.ctx_cmd_data[44]
  routing   4.58  (61,45) -> (52,45)  into the cache pipeline's update_busy test
  ...             commands.ctx_cmd_valid and ctx_cmd_last, 6 LUT levels
  routing   4.97  (62,45) -> (34,47)  core.cache.tickets.update_left into update_word[6] CE

rx0 (10.78 ns, 9.38 ns routing)
  clk-to-q  0.40  receive[0].rx_reset_copies.copy[2].held
  routing   2.54  rst_writer (74,7) -> (96,23), writer.restart LUT
  routing   5.16  writer.restart (96,23) -> (63,15)
  setup     0.29  writer.s3_data_words LSR

rx1 (8.78 ns, 7.56 ns routing)
  clk-to-q  0.40  receive[1].writer.core_reset_sync.stage2
  routing   3.81  writer.restart (109,20) -> (79,12)
  setup     0.29  writer.s3_data_words LSR

rx2 (8.14 ns, 5.47 ns routing)
  clk-to-q  0.40  receive[2].writer.word_index
  carry chain and 6 LUT levels of the store_ok length compare into writer.store_ok

tx125 (8.03 ns, 6.63 ns routing)
  clk-to-q  0.40  transmit_port[0].line_reset_copies.copy[0].held
  routing   2.07  (99,6) -> (117,32), restart_tx LUT
  routing   1.89  (117,32) -> (111,8), skip_record and data_last logic
  setup     0.29  transmit_port[0].shift LSR
```

The core's worst path is the command handshake between cmd_router and the
cache: the cache's ready depends on the command's data, and the ticket
engine's update load depends on the ready. It crosses from the middle of
the die to the cache twice. A register slice on that stream, as on the
upstream path (runs/upstream-slices), is the next fix. In rx0 and rx1 the
port writer's `restart`, a LUT of its reset copy and the synchronized core
reset, reaches the writer's stage-2 and stage-3 clears across 30 tiles. A
registered `restart` beside each clear group, and the same for port_tx's
`restart_tx`, would take these off the reset copies' routes. Neither was
tried in this round. The port_tx RAM output that led tx125 on b6afa0a no
longer appears.

## The same netlist from another folder

To confirm the route, commit 63b6e08 (the RTL of ddb3e4b) was synthesized
again in another worktree and placed on seed 6. The two netlists differ
only in the file paths of their `src` attributes, yet the placement was not
the same (wire length at placer iteration 24: 473,792 against 469,324), so
the route of seed 6 would not have repeated from a checkout at another
path. Why these strings move the placer was not traced. flow/synth.sh now
reads the sources by paths relative to the checkout (commit 3870108). Built
in two folders, its netlist is the same byte for byte, and placed on seeds
2, 6 and 8 it gives the placement and the overuse of the ddb3e4b runs,
iteration for iteration (wire length 469,324 at placer iteration 24 on
seed 6). Seed 6 routed again at iteration 170 with the same figure for every
clock and no hold violation reported. Two new seeds on this netlist did not
finish: seed 11 turned at 401 overused wires (iteration 31) and seed 12 at
1,746 (iteration 21).
