# Place and route of the restart repairs

With router2's present-congestion weight rising by 0.5 an iteration, the
netlist of commit 007d82f routes on seeds 10, 26 and 2 of 13, and seed 10
is now the committed seed. With the default weight it routed on none of
about 80 runs of this netlist and of one trial netlist. The sections below
follow the order of the attempts.

The netlist is that of `flow/synth.sh` at commit 007d82f (44,118 LUT4, 4,288
CCU2C, 1,033 TRELLIS_DPR16X4, 35,523 FF, 185 DP16KD), 91 LUT4 more than the
netlist of runs/pnr-9. Every run uses the committed constraints, every clock
constrained, no allow-fail option, on a 15-core machine shared with the
release checks.

## Routing with router2's default weights

`flow/pnr.sh` of commit 007d82f (`--placer static --router router2`) on 13
seeds. router2
brought the overused wires down to between 1,031 and 11,987 by iteration 11
to 25, and from there they grew again on every seed, as on the 29 seeds of
runs/pnr-9 that failed. The runs were stopped once the count had grown for
20 iterations.

| Seed | Lowest overuse (iteration) | Stopped at (iteration, overuse) |
|---|---|---|
| 10 | 1,031 (25) | 45, 5,994 |
| 2 | 1,170 (25) | 45, 5,939 |
| 26 | 1,596 (24) | 45, 10,344 |
| 4 | 1,643 (20) | 42, 8,564 |
| 1 | 2,329 (20) | 35, 9,611 |
| 8, 9, 15 | 3,379 to 3,475 (15 to 20) | 30 to 34, 8,183 to 11,619 |
| 3, 5, 6, 7, 11 | 4,969 to 11,987 (11 to 16) | 19 to 25, 7,121 to 17,612 |

## Routing without timing weights

router2 scales the present-congestion cost of each arc by one minus the
square of its criticality, so an arc on the core clock's worst paths, which
miss 90 MHz by about a quarter, pays almost nothing for an overused wire.
To test whether that keeps the overuse from falling, ten seeds were placed
as before (`--no-route --write`) and routed from the placed design with the
`timing_driven` setting cleared. The overuse followed the same course: its
lowest point was 997 to 5,784 at iteration 12 to 19 and it grew from there
(seed 10: 997 at iteration 19, 5,915 at 37). The criticality weighting is
therefore not the cause, and the committed flow keeps timing-driven routing.

## Analytic placement

`--placer heap` on seeds 1 to 3 (the default density limit of 0.9, and 0.8,
which placed identically) left 9,342 to 12,793 overused wires at its best
iteration, several times the static placer's, and was stopped at iteration
12 to 15.

## More seeds

Seeds 16 to 21 with the committed flow: lowest overuse 1,228 (seed 17,
iteration 21) to 6,462, all growing again by iteration 30. Seeds 22 to 42
(15 of them reached routing before the round was stopped): lowest 771
(seed 34, iteration 27), the others 1,596 and above, all growing again.

## Floorplan regions

The SRAM, both link and port 3 regions of `constraints/floorplan.py`
together, which move about 29,500 cells out of the centre, on seeds 10, 2
and 26: the static placer's strict legaliser had not ended after 40 minutes
on seeds 10 and 2, and seed 26 routed no better (lowest 7,936 at
iteration 14).

## Where the overuse sits

Seed 10 was run once more with router2's heatmaps. At iteration 16 (1,479
overused wires) 1,557 of the 2,959 overused wire-tiles lie in columns 48 to
79 and rows 48 to 79, and the context cache's nets hold the largest share:

```
congestion_png: 2959 overused wire-tiles in all, peak 12, 128x97 tiles
   522 core.cache.pipeline
   235 core.cache.misses
   201 core.cache.writebacks
   188 core.cache.capture_words
   166 core.cache.fills
   165 core.mover.replay
   109 core.cache.tickets
```

Within the pipeline the overuse is spread over its line-wide operations
(modify 77, word_update 40, write_line 38, p1_value 36, word_ram 32), not one
net.

![router2 congestion, seed 10, iteration 16](congestion.png)

## Pipeline FIFOs in block RAM

The two widest LUT-RAM FIFOs of the cache's pipeline, replay_fifo (197 bits
by 16) and desc_fifo (136 bits by 8), sit in 84 DPR16X4 in the crowded
centre. A trial netlist built them in block RAM (`BLOCK` of ctx_fifo, which
keeps the show-ahead timing and forwards a write to the head): 44,505 LUT4,
949 DPR16X4, 35,866 FF and 195 DP16KD. The context unit's testbench and the
top-level CI scenarios passed on it. Of its 21 seeds none routed with the
default weight: seed 14 fell to 616 at iteration 35 and grew to 2,793 by
iteration 50, and seed 2 fell to 730 at iteration 21 and grew to 10,708 by
iteration 55. The trial was not merged, because the weight below routed
the netlist without it.

## The present-congestion weight

router2 multiplies the cost of a wire that other nets already use by a
present-congestion weight, which starts at 0.5 and rises by 2 each
iteration (`router2/currCongWeightMult`). Every run above reached its
lowest overuse at iteration 11 to 35 and then grew while the wire count
rose, which is what detours forced by a fast-growing weight produce. The
placements of seeds 10, 2, 26 and 4 from the routing trial without timing
weights were routed again from the placed design, timing-driven, with three
weight settings, the setting written into the placed design's netlist:

| Setting | Seed 10 | Seed 2 | Seed 26 | Seed 4 |
|---|---|---|---|---|
| weight rises by 0.5 | routed at iteration 107 | routed at 118 | routed at 134 | routed at 159 |
| weight rises by 1, history weight 2 | lowest 55 (84), 631 at 140, stopped | lowest 161 (56), 1,172 at 85, stopped | lowest 227 (43), stopped | lowest 485 (45), stopped |
| fixed weight 5, history weight 0.5 | lowest 7,283 (26), stopped | 6,105 (28), stopped | 6,612 (27), stopped | 7,980 (24), stopped |

Overused wires by iteration with the weight rising by 0.5:

```
seed 10: 10:10117 20:2402 30:872 40:302 60:37 80:4 100:1
seed 2:  10:9282 20:2845 30:1068 40:408 60:77 80:32 100:3
seed 26: 10:9020 20:3034 30:1083 40:494 60:87 80:32 100:4
seed 4:  10:10340 20:2853 30:1160 40:544 60:120 80:39 100:12
```

A design loaded already placed lost the frequency constraints of the
receive clocks of ports 0 to 2 (nextpnr reported them against its default
of 12 MHz), so the timing of these trials is not used. `flow/pnr.sh` now
writes the setting into a copy of the netlist and runs the whole flow in
one call.

## Routed runs with `flow/pnr.sh` of commit c5883f8

Seeds 26, 4, 10, 15 and 2, side by side, with the committed flow, in which
`flow/pnr.sh` writes the weight into a copy of the netlist and places and
routes in one call. Seeds 26, 10 and 2 routed at iterations 162, 145 and
152 (router2 570, 510 and 516 s, about 20 minutes from start to end). Seed
4 fell to 160 overused wires at iteration 91 and grew to 3,756 by iteration
140, and seed 15 fell to 1,131 at iteration 49 and stood at 4,072 at
iteration 80; both were stopped. Eight more seeds (1, 3, 5 to 9 and 11),
run afterwards beside a CI run, did not route either: their lowest overuse
was 556 to 8,029 (seed 1 at iteration 60, seed 9 664 at 57, seed 8 740 at
57), and it grew again on each, so the weight routes three of 13 seeds.

| Clock (target, MHz) | 1475e22, seed 26 (runs/pnr-9) | seed 10 | seed 26 | seed 2 |
|---|---|---|---|---|
| core (90) | 65.93 | 64.88 | 67.44 | 59.09 |
| tx125 (125) | 96.87 | 110.28 | 127.18 | 127.76 |
| rx0 (125) | 111.88 | 127.57 | 111.21 | 134.10 |
| rx1 (125) | 109.55 | 105.34 | 104.96 | 127.62 |
| rx2 (125) | 112.98 | 121.88 | 129.65 | 135.35 |
| rx3 (125) | 123.26 | 134.30 | 117.54 | 115.18 |
| sram125 (125) | 162.10 | 156.89 | 136.17 | 171.32 |
| link_tx word (150) | 162.39 | 188.71 | 182.58 | 190.08 |
| link_rx word (150) | 160.44 | 188.79 | 145.39 | 136.99 |
| ref (25) | 85.51 | 91.72 | 97.95 | 92.91 |
| crossings over their bound | none | none | none | ref to link_rx, 6.89 ns against 6.37 |

No run reports a hold violation. Seed 10 is committed because it is the
only one on which both link word clocks and every crossing meet, and its
port clocks are the closest to their targets: rx0 and rx3 meet, tx125 and
rx2 miss but gain 13.4 and 8.9 MHz on the layout before, and rx1 loses 4.2
MHz. Its core clock is 1.05 MHz below the layout before. 61,862 of 83,640
logic cells, 185 of 208 DP16KD. `ecppack --compress` packs the routed
configuration into 1,713,969 bytes. `flow/check_timing.py` finds all 37
clock pairs within their bounds; the SRAM write data path measures 5.64 ns
against 7.70 ns, and the tightest pair is the board reset into the link_rx
reset synchronizer (6.35 ns against 6.37 ns).

Worst paths of seed 10 from its log:

| Clock | Path | Total (ns) | Routing (ns) |
|---|---|---|---|
| core | the pipeline's `p1_line` to the address of a word RAM of the cache line | 15.41 | 14.81 |
| tx125 | port 1's `state` to its `data_last` | 9.07 | 6.69 |
| rx1 | a second-level reset copy of port 1 to the clock enable of the writer's `s2_stamp` | 9.49 | 8.92 |
| rx2 | a second-level reset copy of port 2 to the reset of the writer's `s3_d3` | 8.20 | 7.16 |

The receive clocks that miss start at a second-level reset copy that fans
out over the port's writer, so the spread of the writer's registers sets
them, as it set the transmit path on the layout before.

```
FAIL clock core (clk_core) reaches 64.88 MHz against 90.00
FAIL clock tx125 (clk_tx125) reaches 110.28 MHz against 125.00
FAIL clock rx1 (clk_rx[1]) reaches 105.34 MHz against 125.00
FAIL clock rx2 (clk_rx[2]) reaches 121.88 MHz against 125.00
- hold check: no violation reported
check_timing: 11 clocks, 37 crossings, 5 faults
```

![placement density, seed 10](placement.png)

## Not run

`make full` was not run end to end. Its steps were run one by one (this
record and runs/release-checks), and the gate-level test used the netlist
of 007d82f, which this layout places.
