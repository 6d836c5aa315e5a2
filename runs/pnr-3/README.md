# Third place and route of the whole design

Commit 6bd97e3 (context cache rebuilt as engines, lookup, link, transmit side
and register block made smaller), synthesized with `flow/synth.sh` and placed
and routed on seeds 1 and 2 side by side with the settings of `flow/pnr.sh`
(`--placer static --router router2`, committed constraints, every clock
constrained, no allow-fail option, no floorplan region) plus
`--router2-heatmap`, which writes the router's congestion map every
iteration.

```
Info:               DP16KD:     147/    208    70%
Info:           TRELLIS_FF:   34476/  83640    41%
Info:         TRELLIS_COMB:   63840/  83640    76%
Info:         TRELLIS_RAMW:    1284/  10455    12%
```

Synthesis gave 44,734 LUT4 (48,076 at commit 19838bc), 4,240 CCU2C, 1,284
TRELLIS_DPR16X4, 34,607 flip-flops and 147 DP16KD.

## Placer's timing estimates (MHz)

| Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|
| core | 90 | 46.8 | 53.0 |
| tx125 | 125 | 98.8 | 89.8 |
| rx0 / rx1 / rx2 / rx3 | 125 | 84.9 / 78.3 / 92.7 / 104.0 | 102.8 / 102.1 / 114.5 / 131.2 |
| sram125 | 125 | 129.6 | 98.3 |
| link_tx / link_rx | 150 | 218.0 / 98.6 | 160.7 / 104.7 |

## Routing

Overused wires by router2 iteration:

```
seed 1: 79765 46983 27116 15868 10486 7583 6118 4993 4126 3316 2898 2500 2309 2061 2057
        1890 1794 1697 1587 1575 1565 1682 1722 1783 1814 1954 2021 2194 2334 2531 2578
seed 2: 78973 46833 27343 16181 10487 7619 5803 4268 3435 2781 2291 1939 1696 1576 1490
        1524 1529 1509 1492 1526 1535 1516 1456 1505 1621 1681 1743 1789 1943 2059 2215
```

Both seeds reached their fewest overused wires around iteration 21 to 23
(1,565 and 1,456) and then grew for eight iterations in a row, as in the
first two runs, so both were stopped at iteration 31. There is again no
routed timing, hold figure or bitstream.

## Where the congestion is

`flow/congestion_png.py` draws the congestion map of seed 1 at iteration 21
(darker tiles have more overused wires) and sums the overuse by unit:

![congestion, seed 1, iteration 21](congestion.png)

```
congestion_png: 3137 overused wire-tiles in all, peak 18, 128x97 tiles
   866 core.cache.pipeline
   326 core.cache.writebacks
   224 core.cache.capture_words
   182 core.cache.fills
   106 core.transmit.ack_queue
    84 core.receive[3].unit
    77 core.commands.ctx_cmd_last_
```

Almost all of it is one hotspot in the middle of the die, around block-RAM
row 46, and it belongs to the context cache. The same run on a trial
integration an hour earlier (not a commit) gave the same picture. Its
per-net figures show that the worst nets are select and enable nets that fan
out across the wide data paths of the cache (the held-raise and install
selects of the pipeline, the write-back word selects, the fill staging
line's load enable) and the pointers of the 288-bit meta FIFO in LUT RAM,
not the 576-bit line buses themselves. The rest of the die, at the same
overall fill, routes.

![placement density, seed 1](placement.png)

## Cause and next step

The design no longer fails on its size alone: it is 76% of the logic cells,
and the congestion is local. The fix is in the cache's structure: wide
FIFOs moved from LUT RAM to block RAM, the high-fanout selects replicated
per word so that each copy drives a local group of bits, and the miss
table's per-entry logic cut down. Those changes are the next run's input.
