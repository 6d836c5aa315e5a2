# Fifth place and route of the whole design

runs/pnr-4 left the router at 745 overused wires, all of them in the context
cache's data pipeline and its neighbours. This round first tried the placer,
then took wiring out of the cache in four steps, placing and routing after
each. Every run uses `--placer static --router router2` on the LFE5U-85F
with every clock constrained and no allow-fail or allow-unconstrained
option.

## The placer alone

On the netlist of runs/pnr-4 (commit a30589a) the HeAP placer with a maximum
density of 0.7 was tried on seeds 1 and 2, since the congestion was local
density. A third run with 0.6 on seed 2 gave the same wire length as 0.7 at
every iteration and was stopped. HeAP used about 45% more wire than the
static placer (legal wire length 620,000 against 432,000), and routing was
worse:

```
heap 0.7 seed 1: 81011 49337 29800 19279 13422 10344 8211 6589 5664 4883 4656 4443 4248 4285 4199 ... 4553
heap 0.7 seed 2: 81832 48377 29774 19017 13749 10590 8923 7675 6733 6247 ... 5069 5144 5249 5542 5997
```

Both were stopped once they turned. The static placer stays.

## Wiring taken out of the cache

| Commit | Change | LUT4 | FF | DP16KD | Logic cells |
|---|---|---|---|---|---|
| a30589a | runs/pnr-4 | 43,914 | 35,301 | 166 | 61,292 (73%) |
| 438d6d0 | no 576-bit line copy register (the RAM output holds), dirty bits in a RAM of their own, write-back words captured straight into eight per-word buffer RAMs | 43,744 | 34,130 | 181 | 61,122 (73%) |
| d2a1522 | window scaled at the write, control paths registered ahead of the wide enables | 43,413 | 34,274 | 184 | 60,805 (72%) |
| e464775 | TCP step takes the old words from the held RAM output; the cache's wide block FIFOs without forwarding | 42,856 | 33,291 | 184 | |
| cc0655e | after the miss-path fix (runs/miss-lifetime): a 32-beat store in front of link_tx | 43,022 | 33,376 | 184 | 60,686 (72%) |

Overused wires by router2 iteration (first iterations and the lowest value):

| Netlist | Seed | Trend | Lowest | End |
|---|---|---|---|---|
| 438d6d0 | 3 | 78,310, 45,273, 25,868 ... 126 at iteration 29 | 24 (iteration 169) | grew from iteration 190 to 1,321 at 262, stopped |
| 438d6d0 | 1, 2 | | | the static placer's strict legaliser did not finish in 20 minutes on either seed, stopped; seed 3 of the same netlist legalised in 13 s |
| d2a1522 | 3 | 78,586 ... 199 at iteration 25 | 8 (iterations 109 and 125) | 138 at iteration 258, stopped |
| d2a1522 | 1 | 79,399 ... | 1,369 | growing at iteration 32, stopped |
| d2a1522 | 2 | 78,656 ... | 575 | growing at iteration 43, stopped |
| d2a1522 | 4 | 77,742 ... 270 at iteration 23 | 150 | growing at iteration 82, stopped |
| d2a1522 | 3, router1 | | | about 255,000 arcs left after 30 minutes, stopped |
| d2a1522 | 3, `--router2-alt-weights` | | 4,889 | still at 4,889 at iteration 20, stopped |
| e464775 (TCP step change only) | 3 | 79,365 ... 5,823 at iteration 10 | | stopped |
| e464775 (TCP step change only) | 1 | 79,147 ... | 1,691 | growing at iteration 23, stopped |
| e464775 | 3 | 77,106 ... | 494 | growing, stopped at 2,276 |
| e464775 | 1 | 76,197 ... | 466 | growing, stopped at 2,858 |
| cc0655e | 3 | 77,450 ... | 469 | growing, stopped at 729 |

Near its lowest point the seed-3 route of d2a1522 had 16 overused wire-tiles
left, spread over the cache pipeline, the write-back sender, link_tx's
source select and the lookup unit, with no hot spot. The nets that stayed
overused longest (iterations 100 to 170) were the line RAM outputs to the
write-back buffer and ACK record, the fetch attach logic and the ACK FIFO's
forwarding, which the next two changes removed or cut.

The lowest overuse moves by a factor of ten or more from one seed to the
next of the same netlist, so one seed does not rank two netlists.

## Placer estimates

The placer's estimate for the core clock stayed between 38 and 49 MHz in
every run of this round, while the context cache reaches 89 MHz alone (seed
1, commit e464775), so the whole design has a longer core path than any unit
timed alone. Without a finished route there is no path report to name it.
