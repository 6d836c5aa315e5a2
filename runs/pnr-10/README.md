# Place and route of the restart repairs

The netlist is that of `flow/synth.sh` at commit 007d82f (44,118 LUT4, 4,288
CCU2C, 1,033 TRELLIS_DPR16X4, 35,523 FF, 185 DP16KD), 91 LUT4 more than the
netlist of runs/pnr-9. Every run uses the committed constraints, every clock
constrained, no allow-fail option, on a 15-core machine shared with the
release checks.

## Routing with the committed settings

`flow/pnr.sh` (`--placer static --router router2`) on 13 seeds. router2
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
iteration 21) to 6,462, all growing again by iteration 30.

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
top-level CI scenarios passed on it. Of its 21 seeds none routed: seed 2
reached the lowest overuse of this round, 730 at iteration 21, and grew to
10,708 by iteration 55, and seed 11 held near 1,100 from iteration 23 to 40.
The trial was not merged.
