# Fourth place and route of the whole design

Commit a30589a, after the fix that runs/pnr-3 pointed to: the cache's wide
FIFOs moved from LUT RAM to block RAM, its wide selects and enables split by
64-bit word, and its miss table driven through registered update ports.
Same commands as runs/pnr-3 (`flow/synth.sh`, then the settings of
`flow/pnr.sh` with `--router2-heatmap`), seeds 1 and 2 side by side.

| Netlist | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Logic cells |
|---|---|---|---|---|---|---|
| 6bd97e3 (runs/pnr-3) | 44,734 | 4,240 | 1,284 | 34,607 | 147 | 63,840 (76%) |
| a30589a | 43,914 | 4,244 | 994 | 35,301 | 166 | 61,292 (73%) |

## Routing

Overused wires by router2 iteration:

```
seed 1: 77324 45588 26635 15717 10990 8580 6812 5819 5010 4450 4080 3974 3812 3829 3732
        3885 3842 4007 4059 4155 4284 4488 4891
seed 2: 77298 44939 25660 14632 9400 6582 4545 3448 2631 2125 1733 1466 1324 1156 1034
        995 905 859 792 803 745 762 836 879 848 808 904 971 1009 1024 1035 1106 1155
        1249 1245 1326 1369 1494 1663 1766 1955
```

Seeds 3 and 4 ran later on the same netlist, beside the CI run, and were
stopped once they had turned or slowed:

```
seed 3: 80175 47927 29199 18716 13478 10429 8587 7424 6596 6094 5840 5641 5557 5577 5704
seed 4: 79421 48379 29597 19468 14878 11857 9889 8994 8532 8303
```

Seed 2 got to 745 overused wires at iteration 21, half of the best of the
third run (1,456), and then grew for twenty iterations. Seed 1 placed the
cache worse and never went below 3,732, and seeds 3 and 4 did worse still.
All four were stopped, so there is still
no routed timing, hold figure or bitstream.

Placer's estimates, seed 2 (MHz): core 46.3, tx125 93.3, rx0 to rx3 109.0,
104.7, 114.3, 125.9, sram125 133.9, link_tx 164.7, link_rx 105.0.

## Where the congestion is

Seed 2 at iteration 21 (darker tiles have more overused wires):

![congestion, seed 2, iteration 21](congestion.png)

```
congestion_png: 1492 overused wire-tiles in all, peak 12, 128x97 tiles
   512 core.cache.pipeline
   108 core.cache.capture_words
   104 core.cache.fills
    91 core.cache.writebacks
    41 core.cache.install_line
    40 core.cache.misses
```

The hotspot is the same one, smaller. No single net stands out any more
(the worst overuse of one net fell from 88 to 13); what is left is the
density of the data pipeline's per-word update logic, the fill staging line
and the write-back lanes, all placed within about 25 by 25 tiles of the
cache's block RAM.

![placement density, seed 2](placement.png)

## Next step

The remaining demand comes from the cache's line-wide pipeline as a whole.
The next structural change is to take the host-written header words (W0 to
W4, written only by installs and read only to build ACKs) out of the
read-modify-write pipeline into their own block RAM, so that the pipeline
carries 192 bits of adapter-written state instead of the 576-bit line.
