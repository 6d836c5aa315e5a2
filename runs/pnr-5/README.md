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

## First finished route (commit 40a37df)

Six seeds were placed and routed side by side on the netlist of commit
40a37df (42,843 LUT4, 4,271 CCU2C, 1,028 DPR16X4, 33,372 FF, 184 DP16KD;
60,507 of 83,640 logic cells, 72%). Seeds 2 and 4 routed to the end, in 81
and 84 router2 iterations and about 11 minutes of routing each (25 minutes
for the whole run, with other jobs on the machine). The others turned:

| Seed | Iterations | Lowest overuse | Result |
|---|---|---|---|
| 1 | 31 | 1,111 | growing, stopped |
| 2 | 81 | 0 | routed |
| 3 | 71 | 136 | growing, stopped |
| 4 | 84 | 0 | routed |
| 5 | 23 | 2,831 | growing, stopped |
| 6 | 180 | 22 | between 22 and 51 for 100 iterations, stopped |

```
seed 2: 76878 44745 25803 15440 9874 6701 5170 3890 3027 2301 1753 1326 1076 856 666 565 466
        415 325 269 229 203 162 142 124 114 114 84 68 62 57 49 44 34 28 27 24 26 23 25 25
        23 23 22 18 16 15 16 19 17 11 13 11 9 9 7 6 7 7 5 5 5 4 4 5 4 4 4 4 4 4 4 3 2 2 2
        3 3 2 2 0
Info: Routing complete.
```

Routed timing (nextpnr's own figures; it exits with an error because clocks
miss, and the bitstream still packs with ecppack):

| Clock | Target (MHz) | Seed 2 | Seed 4 |
|---|---|---|---|
| core | 90 | 52.59 | 48.02 |
| tx125 | 125 | 101.84 | 104.24 |
| sram125 | 125 | 163.05 | 148.02 |
| link_tx word | 150 | 214.45 | 170.74 |
| link_rx word | 150 | 124.77 | 122.71 |
| rx0 | 125 | 95.09 | 114.40 |
| rx1 | 125 | 128.32 | 138.95 |
| rx2 | 125 | 125.71 | 113.49 |
| rx3 | 125 | 113.49 | 112.37 |
| ref | 25 | 99.16 | 91.64 |

No hold violation was reported on either seed (nextpnr 0.11.1 lists hold
only where it finds one, and gives the global clock network no delay).

The worst paths are led by reset nets that cross the die:

```
core, seed 2 (19.01 ns):
  clk-to-q  0.40  rst_core synchronizer
  routing   8.05  Net rst_core (6,43) -> (88,78)
  ... upstream.locked, mover.aligner, park_cell_fifo push, mover state, 6 LUT levels
  routing   2.60  (82,56) -> (78,23),  2.47  (78,23) -> (78,56)
  setup     0.29  core.mover.cell_valid LSR
core, seed 4 (20.83 ns):
  routing   9.08  Net rst_core (26,48) -> (108,33)
  ... transmit_port[2] room, header_due
  routing   3.60  (103,35) -> (32,35)    port_tx[2] core side to tx_path's port account
  routing   3.15  (32,35) -> (102,28)    and back (handed[2])
  setup     0.29  transmit_port[2] frame_length LSR
tx125, seed 2 (9.82 ns): rst_tx125[0] routing 3.02 ns, then 7 LUT levels to mem_rd_addr CE
rx0, seed 2 (10.52 ns): rst_rx[0] routing 4.16 ns (95,47) -> (67,4), then the parser
rx3, seed 2 (8.81 ns): the port writer's checksum verdict, 9 LUT levels into s3_d3 LSR
link_rx, seed 2 (8.02 ns): align.block_end, a clock enable of 64 bits, routing 5.71 ns
```

The synchronous core reset is one flip-flop driving about 30,000 loads, and
Yosys had also merged the four per-port tx125 synchronizers into one, since
they have the same clock and inputs. The next change gives each core unit
its own copy of the synchronizer's last stage and keeps synchronizers
apart. The seed-4 path also shows the die crossing the issue of the transmit
side names: a combinational handshake between each port's transmit logic on
its bank and the port accounts in tx_path, which needs a register stage.


## With the reset copies (commit 4e0c6bb)

Same settings, six seeds, netlist of commit 4e0c6bb (43,033 LUT4, 33,416 FF,
60,671 logic cells). Seed 4 routed in 133 iterations (11 minutes of
routing) and seed 1, the committed seed, in 292 iterations (16 minutes; it
stayed between 1 and 11 overused wires from iteration 180). Seed 3 reached
5 and then grew, and seeds 2, 5 and 6 turned at 2,420, 413 and 411. Both
routes report no hold violation, and seed 1's bitstream packs.

| Clock | Target (MHz) | Seed 1, commit 4e0c6bb | Seed 4, commit 4e0c6bb | Seed 4, commit 40a37df |
|---|---|---|---|---|
| core | 90 | 53.35 | 65.42 | 48.02 |
| tx125 | 125 | 122.56 | 93.40 | 104.24 |
| sram125 | 125 | 112.80 | 97.98 | 148.02 |
| link_tx word | 150 | 197.43 | 191.31 | 170.74 |
| link_rx word | 150 | 126.97 | 99.58 | 122.71 |
| rx0 / rx1 / rx2 / rx3 | 125 | 112.49 / 137.40 / 126.23 / 121.70 | 116.37 / 111.22 / 126.31 / 97.37 | 114.40 / 138.95 / 113.49 / 112.37 |
| ref | 25 | 87.32 | 92.14 | 91.64 |

On seed 1 the core path still starts at a reset, the cache's own copy
(rst_core_copy[6], 8.02 ns of routing from column 105 to column 25): the
copy was placed far from the cache it drives. A placer weighs a net with
thousands of loads little, so one copy per unit does not pull itself to its
loads; the copies need a second level, each with a few hundred loads.

![placement density, seed 1, commit 4e0c6bb](placement.png)

The core clock rose from 48 to 65 MHz. Its worst path is now a chain of
ready and valid signals through the frame mover, up_mux, link_tx, the
cache's disposition port and its parking FIFO (10 LUT levels, 15.29 ns, three
routes of 1.8 to 2.5 ns), which needs register slices between those units.
The other domains' resets now lead their paths instead: the kept
synchronizers of sram125 and link_rx were placed far from their logic
(rst_sram 4.52 ns from column 101 to column 3, rst_link_rx 9.36 ns), and
rst_tx125[3] 3.08 ns. They need the same per-unit copies as the core reset,
which are not built yet.

## Placer estimates

The placer's estimate for the core clock stayed between 38 and 49 MHz in
every run of this round, while the context cache reaches 89 MHz alone (seed
1, commit e464775). The routed reports above name the cause: the reset net
and the transmit handshake across the die, neither of which a unit timed
alone contains.
