# Place and route of the port-path repairs

Four netlists, each laid out on several seeds with `flow/pnr.sh`, in the
order the causes were found. Every run uses the committed constraints,
router2's present-congestion weight rising by 0.5 an iteration, every clock
constrained and no allow-fail option, on a 15-core machine shared with the
release checks. Runs whose overuse stood above 3,000 overused wires at
iteration 30, 1,000 at 50, 300 at 90 or 60 at 150 were stopped by hand to
free the machine; `flow/pnr.sh` itself stops a run only by its own rule
(below), and runs of a netlist that a later commit replaced were stopped
when it did.

## Stopping a diverging router

router2 has no iteration limit, so `make full` waited on diverging seeds
until its 12-hour limit. `flow/pnr.sh` (commit 8fc3ef2) now stops a run
once the overused-wire count has not reached a new low for 30 iterations
and stands at more than twice its low and 50 above it, or at iteration 400,
and writes the reason in `stopped`; `flow/check_timing.py` reports such a
seed as not routed and fails it. Over the 26 runs of runs/pnr-10 the rule
lets the three routed runs finish and stops seeds 1, 4, 8, 9 and 15 at
iterations 79 to 121. CI checks it on the router lines of seed 10 (every
prefix goes on) and seed 4 (stopped), tests/cases/router_*.log.

## Netlist of commit eb30ad7 (no floorplan)

The receive writer's stage fields and write port off restart, the store
check without an adder, `data_last` from a down count, and nine kept copies
of the cache line address (runs/pnr-10 had `p1_line` to a word RAM's
address as the core's worst path). 44,094 LUT4, 35,659 FF. Of 17 seeds,
seed 26 routed (iteration 130); seed 6 was stopped by the rule at iteration
305 (lowest 13 at 159); the rest were stopped by hand or when the netlist
was replaced.

Seed 26: core 68.51 MHz, tx125 111.69, rx0 to rx3 148.70, 150.83, 149.50
and 116.33, sram125 153.02, link_tx 210.13, link_rx 172.89, ref 90.21; no
hold violation; every crossing within its bound. The receive clocks of
ports 0 to 2 gained 21 to 45 MHz on runs/pnr-10. rx3's worst path ran from
port 3's MAC (row 85, by its pins) to its parser 57 rows away (8.60 ns,
7.84 ns routing), and tx125's from port 0's line reset copy through
`restart_tx` to the reset of the data shift register.

## Netlist of commit 75c87fb (no floorplan)

The MAC's outputs and the parser's and writer's resets registered once in
port_rx, the writer's free count from the release point plus 1,019, and the
transmit data words without reset. 43,999 LUT4, 35,879 FF. Of 20 seeds,
seeds 2 and 6 routed (iterations 197 and 137); seed 26 was stopped by the
rule at iteration 279 (lowest 8 at 100).

| Clock (target, MHz) | seed 2 | seed 6 |
|---|---|---|
| core (90) | 64.24 | 71.68 |
| tx125 (125) | 107.43 | 119.19 |
| rx0 to rx3 (125) | 142.57, 125.98, 139.33, 124.73 | 145.12, 123.81, 141.16, 134.79 |
| sram125 (125) | 131.86 | 166.92 |
| link_tx, link_rx word (150) | 199.44, 173.22 | 196.35, 144.26 |

No hold violation, every crossing within its bound on both. rx1's worst
path on both seeds ran through the new sum of the decoded release point and
1,019 (8.08 ns on seed 6). tx125's ran across the die: on seed 2 from port
3's `lane` (column 106) to its data shift register at column 29, beside a
block RAM far from the port's pins; on seed 6 through a LUT 33 rows from
port 2's state machine.

### Port block RAMs by region

The same netlist with each port's frame block RAMs constrained to the block
RAM row nearest its pins (`FLOORPLAN_REGIONS=port_ram`, commit f20785b):
seed 2 routed at iteration 183 with tx125 132.82 MHz (107.43 without), rx0
to rx3 133.65, 132.28, 134.92 and 122.10, sram125 172.09, link_tx 178.70,
link_rx 168.52, core 67.39; seed 6 was stopped at iteration 55 (4,228
overused wires) to free the machine. The 24 constrained block RAMs did not
stall the placer, unlike the logic regions of runs/pnr-10. The regions are
on by default from commit f20785b.

## Netlist of commit c21211a (port block RAMs by region)

The free count from the registered release point less `start_limit`, so
no gray decode or three-operand sum sits before the store check. 44,105
LUT4, 35,879 FF. The first netlist of this change reset `start_limit` with
`next_start`; the top-level scenarios counted each port's first frame as
fifo full, because at top level the power-up brings no restart, and
`start_limit` is now taken from `next_start` every clock.

Of 23 seeds, 4 routed: 11, 26, 3 and 21 (iterations 104, 180, 152, 94).
With the regions the overuse fell faster: at iteration 30 the seeds stood
at 1,841 to 3,929 overused wires, against 3,078 to 8,256 without them.

| Clock (target, MHz) | seed 11 | seed 26 | seed 3 | seed 21 |
|---|---|---|---|---|
| core (90) | 67.70 | 62.65 | 64.86 | 64.40 |
| tx125 (125) | 130.21 | 123.55 | 125.36 | 129.00 |
| rx0 (125) | 139.92 | 133.30 | 155.50 | 135.06 |
| rx1 (125) | 161.58 | 162.81 | 139.82 | 139.90 |
| rx2 (125) | 146.91 | 148.48 | 142.61 | 130.46 |
| rx3 (125) | 123.95 | 126.25 | 122.65 | 104.06 |
| sram125 (125) | 118.81 | 162.73 | 183.45 | 138.24 |
| link_tx word (150) | 206.83 | 183.86 | 162.05 | 202.47 |
| link_rx word (150) | 166.47 | 172.77 | 170.27 | 174.22 |
| ref (25) | 88.77 | 82.62 | 91.37 | 91.07 |
| crossings over their bound | ref to link_rx 6.69 ns (6.37) | none | ref to link_rx 7.10 ns (6.37) | none |

No run reports a hold violation. tx125's worst path on seeds 26, 11 and 3
(and seed 6 of 75c87fb) ran from a port's `state` through the LUT that
decodes both `fetch_addr`'s enable and the enable of the 32-bit `aborted`
count, placed 25 to 40 rows away by that count's crossing to the core
(8.09 ns on seed 26, 6.80 ns routing). rx3's on seed 11 ran from the
writer's reset copy through `restart`, pulled to row 47 by the same kind of
counters.

## Netlist of commit 9e0fb4d

The port counts stepped from registered pulses, the writer's cleared from a
registered copy of restart. 44,063 LUT4, 35,899 FF. Seed 11 routed
(iteration 90): tx125 122.23 MHz, rx0 to rx3 137.82, 152.95, 155.67 and
132.15, sram125 160.41, link_tx 175.50, link_rx 148.68, core 64.50. Its
tx125 path ran from port 0's line reset copy through `restart_tx`, placed
29 rows away, which still cleared the counts. Seed 26 was stopped by the
rule at iteration 331 (lowest 10 at 301); the other 13 seeds that reached
routing were stopped by hand and the rest when the next netlist came.

## Netlist of commit 0c8a1cf, the committed layout

The transmit counts and their gray copies cleared by a registered copy of
`restart_tx`. Synthesis: 44,111 LUT4, 4,325 CCU2C, 1,033 TRELLIS_DPR16X4,
35,903 FF, 185 DP16KD. `flow/pnr.sh` of commit baf2592 (port block RAMs by
region, weight rising by 0.5). Of the 22 seeds started, seeds 5, 1 and 10
routed (iterations 113, 157 and 241). Twelve were stopped by hand between
iterations 24 and 90 and seven while still placing, to free the machine
for the release checks and CI; seed 3, the fourth seed of `make pnr`, was
stopped at iteration 78 with 1,035 overused wires.

| Clock (target, MHz) | runs/pnr-10, seed 10 | seed 5 | seed 1 | seed 10 |
|---|---|---|---|---|
| core (90) | 64.88 | 68.38 | 64.49 | 62.59 |
| tx125 (125) | 110.28 | 151.29 | 132.35 | 151.84 |
| rx0 (125) | 127.57 | 158.60 | 139.68 | 127.36 |
| rx1 (125) | 105.34 | 132.93 | 157.95 | 150.06 |
| rx2 (125) | 121.88 | 152.14 | 136.65 | 144.70 |
| rx3 (125) | 134.30 | 144.01 | 132.00 | 148.92 |
| sram125 (125) | 156.89 | 151.49 | 160.93 | 161.39 |
| link_tx word (150) | 188.71 | 187.93 | 192.90 | 196.16 |
| link_rx word (150) | 188.79 | 162.58 | 151.19 | 170.65 |
| ref (25) | 91.72 | 101.08 | 96.20 | 95.53 |
| crossings over their bound | none | none | ref to link_rx 6.76 ns (6.37) | none |

Overused wires by iteration:

```
seed 5:  10:11788 20:3718 30:1435 40:516 60:100 80:34 100:16
seed 1:  10:10640 20:3321 30:1172 40:400 60:89 80:49 100:10
seed 10: 10:10644 20:3230 30:1560 40:556 60:142 80:58 100:23
```

No run reports a hold violation. Seed 5 is committed: every clock but the
core's meets its target, and so every port clock is at its target; the
core reaches 68.38 MHz, above the 64.88 and 65.93 MHz of the two layouts
before. Seed 10 meets every clock but the core's too (62.59 MHz). 61,949 of
83,640 logic cells, 185 of 208 DP16KD. `ecppack --compress` packs seed 5's
routed configuration into 1,717,266 bytes. `flow/check_timing.py` finds all
37 pairs within their bounds; the SRAM write data path measures 5.70 ns
against 7.70 ns, and the pair closest to its bound is the board reset into
the link_rx reset synchronizer (5.19 ns against 6.37 ns).

The core's worst path on seed 5 runs from a reset copy of the link receiver
through `command_open` to the register block's counter handshake (14.62 ns,
13.51 ns of routing over three hops across the die).

```
FAIL clock core (clk_core) reaches 68.38 MHz against 90.00
- hold check: no violation reported
check_timing: 11 clocks, 37 crossings, 2 faults
```

(The second fault is nextpnr's own ERROR line for the core clock.)

![placement density, seed 5](placement.png)

## Release checks on this RTL

On the RTL of 0c8a1cf (commit baf2592, which changes only the flow): `make
reset4state` 19 of 19; the gate-level smoke test on seed 5's netlist passes
(the DP16KD model check and smoke.scn, build 949 s, run 62 s); line coverage
94.7% (6,270 of 6,618 lines, 65 scenario runs); `make rates` 4 of 5, the
8 us host run dropping 33 frames under "miss table full" as before, the
other four met with no frame dropped. The models were run at commit
f20785b (model/ unchanged since a984afa): every configuration clean, the
longest 134 s of the 300 s limit, about 5 minutes in all.

CI (`.ci/run`) on a clean checkout of commit ae838a6 with an empty HOME:
`16 passed, 0 failed` in 872 s, alone on the machine.

## Not run

`make full` was not run end to end from a clean checkout; its steps were
run one by one as above. The context unit's out-of-context timing was not
run again after the address copies.
