# huningue-toe

huningue-toe is the FPGA image of a four-port gigabit TCP connection-offload
adapter on the Lattice LFE5U-85F (speed grade 8, 554-ball package). Each port
receives IPv4/TCP frames over RGMII. The core looks the connection up in a
two-way cuckoo table of up to 65,536 entries held in an external 36-bit
synchronous SRAM, updates its 64-byte context in a 2,048-line on-chip cache
that writes back to host memory, builds the ACK for the remote, and delivers
the payload to one of eight host queues over a 600 Mb/s LVDS host link.

| Document | Contents |
|---|---|
| doc/specification.rst | the design: units, formats, rules, resets, crossings and derived budgets |
| doc/interface.rst | what is seen at the pins, messages and registers, with the outcome where requests meet |
| doc/pins.rst | the pin and bank plan |
| doc/clocking.rst | the clock and reset plan |
| doc/timing_budget.rst | the timing budget of each external interface |
| doc/design_review.rst | the review table |
| model/README.md | the two Murphi models of the context protocol |
| tb/README.md | the top-level testbench |
| constraints/floorplan.py | floorplan regions for nextpnr; only the regions of the ports' block RAMs are on (runs/pnr-11, runs/floorplan-1) |
| runs/ | a record of each run that decided something |

## Build and test

```
make test
```

This is the command CI runs (`.ci/run` installs what it needs and calls it).
It lints the whole design with Verilator and elaborates it with Icarus, checks
the constraints and the flow settings, checks that every synchronizer's first
flop is fed by a flop of the source domain (in the elaborated design and in
the netlist), runs the unit testbenches and the top-level testbench, runs the
planted-fault table, synthesizes the whole design with Yosys and packs it for
the device with nextpnr, and ends with `N passed, N failed`.

| Target | What it does |
|---|---|
| `make test` | the CI checks above |
| `make lint` | Verilator lint and Icarus elaboration of the whole design |
| `make synth` | Yosys `synth_ecp5` of the whole design, redone only when a source's content changes; fails on any multiplier block or latch |
| `make pnr` | nextpnr-ecp5 on four seeds side by side, each judged by `flow/check_timing.py` against every clock and every crossing's bound |
| `make model` | the Murphi models (Debian's rumur) |
| `make rates` | the full-size rate runs of the top level in Verilator (tests/cases/long), two at a time; fails unless each meets its target |
| `make coverage` | line coverage of rtl/ by the CI scenarios, against 90% |
| `make gatesim` | the smoke scenario on the synthesized netlist in Verilator |
| `make reset4state` | Icarus run of the top level that fails on any unknown output pin or pin enable after reset |
| `make full` | the release runs (flow/full.sh): clean build, synthesis and packing, four seeds of place and route (the committed seed and one other must meet every clock), the models, the rate runs, coverage, the gate-level test and the four-state check |

Everything except `make test` runs outside CI. `build/` may be a link to a
scratch folder, and every result is rebuilt from the committed files. Tools
used: Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus
Verilog 13, rumur 2025.02.02, g++ 12.

The top-level testbench (tb/README.md) drives the real top level through its
pins: RGMII PHY models on drifting clocks, a pipelined SRAM model that flags
undriven writes and bus conflicts, and a bit-level host endpoint with
training, selective repeat, go-back-N, credits and host memory. A C++
reference model predicts each frame's outcome, and every frame must end
delivered or counted under exactly one drop reason, read back over the link.
Scenarios that fail for a known cause are listed with that cause in
tests/top/known_misses.txt. They print XFAIL and do not count as passed.

## Status

Figures come from the RTL of commit 0c8a1cf, which carries the port-path repairs: its layout on seed 5 (runs/pnr-11, flow of commit baf2592) and the release checks on that RTL (runs/pnr-11). Other rows name their commit or run record. Commits after baf2592 change documents, run records and the seed lists of `make pnr` and `make full` only.

| Item | State | Evidence |
|---|---|---|
| Pin and bank plan | placed, routed and packed as an I/O ring with every I/O cell, edge clock, CLKDIVF, DELAYF and all four PLLs; every clock met there; port 1's receive clock buffer placed by hand so its route is the same in every build | runs/io-ring, doc/timing_budget.rst |
| External interfaces | every budget closes at its own assumed figures: SRAM read setup 2.47 ns, write data 2.00 ns on the committed layout (3.53 ns in the I/O ring), RGMII receive 0.16 ns (port 1) to 0.45 ns | doc/timing_budget.rst, runs/pnr-11 |
| Clock crossings | every crossing listed in the clock and reset plan with a bound of its own; `flow/check_timing.py` judges the routed delay of each clock pair and fails a pair over its bound, a missing or unknown pair and an unparsed line; on the committed layout (seed 5) all 37 pairs are within their bounds, the closest to its bound the board reset into the link_rx reset synchronizer (5.19 ns against 6.37 ns); on seed 1 that pair is over (6.76 ns); `flow/check_crossings.py` fails CI if any synchronizer's first flop is fed by anything but a flop of the source domain, in the elaborated design and in the netlist | runs/pnr-11, runs/crossing-delays, `make test` |
| Protocol models | both models run clean within the 300 s limit (`make model` at commit f20785b, about 5 minutes, the longest run 134 s; model/ unchanged since a984afa) | runs/model, runs/pnr-11 |
| Design review | R1 to R19, S1 to S6, the model findings, C1 to C7 from two reviews of the rebuilt context cache, and D1 with the cases that held from a review of the register slices, the transmit crossing, the second-level reset copies, the fill receiver and the cache retiming (RTL of commit 60dc297); C1 to C4 are now built and their cases pass | doc/design_review.rst |
| Unit testbenches | all pass: io 21, port 28, lookup 40, ctx 3, core 16, link 28, txpath 75; the link testbench's reset_core scenario is a listed miss (tests/link/known_misses.txt), and the context unit's review faults C5 and C6 run under `+review` and are listed in tests/ctx/known_misses.txt beside the review cases that pass | `make test` |
| Top-level testbench | 62 of 65 CI scenarios pass; 3 fail and are listed with their causes in tests/top/known_misses.txt | `make test` |
| Planted faults | all 15 counted rows caught; one row equivalent; five rows left the table (one does not build, four lines gone) | `make test`, runs/planted-faults |
| CI | `make test` passed 16 of 16 on a clean checkout of commit ae838a6 with an empty HOME, in 14 min 32 s with no other run on the machine (16 min 7 s on 66752ec beside eight place-and-route runs) | `.ci/run` |
| Reply time (first transmission) | met in the CI scenarios of commit 0c8a1cf: reply_time 9.63 us (the damaged message's resent copy 11.71 us against its 15.80 us bound), hit_behind_exception 9.41 us, hit_during_flush 9.70 us | runs/reply-time, runs/cold-epoch |
| Rate runs (the five runs of `make rates`, commit baf2592, 13 min) | every frame a hit: met, 5.9530 M frames/s, no drop, 71.4 M SRAM cycles/s; inserts and removes at line rate: met, 83.3 M SRAM cycles/s against 87.5 M, no drop; every frame a miss with a 5 us host (assumed): met, 5.9530 M frames/s, no drop; 16,384 connections with dirty victims: met, 5.9530 M frames/s, no drop, 61.6 M upstream beats/s against 90 M; 8 us host: 33 "miss table full" drops at start-up, so drops begin between 5 and 8 us | runs/rates, runs/pnr-11 |
| Table snapshot in traffic | complete and equal to the SRAM and the model; 6.7 ms at line rate with no frame lost (RTL of an earlier commit) | runs/snapshot |
| Line coverage | 94.7% of rtl/ (6,270 of 6,618 lines) by 65 scenario runs of the top-level testbench at commit baf2592 | runs/pnr-11 |
| Four-state reset check | no unknown output pin or pin enable after reset (19 of 19, commit baf2592) | runs/pnr-11 |
| Gate-level smoke test | passes on the netlist of 0c8a1cf (smoke.scn and the DP16KD model check, build 949 s, run 62 s) | runs/pnr-11 |
| Whole-design synthesis | 44,111 LUT4, 4,325 CCU2C, 1,033 TRELLIS_DPR16X4, 35,903 FF, 185 of 208 DP16KD, no multiplier, no latch (commit 0c8a1cf) | `make synth` |
| Whole-design place and route | the netlist of 0c8a1cf routes on seeds 5, 1 and 10 of 22 with each port's block RAMs in a region by its pins and router2's present-congestion weight rising by 0.5 an iteration (runs/pnr-11). Committed seed 5: core 68.38 MHz (90), tx125 151.29 (125), rx0 to rx3 158.60, 132.93, 152.14 and 144.01 (125), sram125 151.49 (125), link_tx word 187.93 (150), link_rx word 162.58 (150), ref 101.08 (25); 61,949 of 83,640 logic cells; no hold violation reported on any seed; every crossing within its bound; ecppack packs the routed configuration (1,717,266 bytes). Seed 10 also meets every clock but the core's (62.59 MHz); seed 1 meets every clock but the core's (64.49 MHz) and misses the board-reset crossing into link_rx; seed 3, the fourth of `make pnr`, was stopped at iteration 78 and did not route | runs/pnr-11 |

Out-of-context timing of each unit (nextpnr-ecp5, `--out-of-context
--placer static`), against the project's aim of a third above each clock:

| Unit | Clock (working / aim, MHz) | Reached (MHz) | LUT4 | EBR | Run |
|---|---|---|---|---|---|
| port_rx | rx 125 / 167, core 90 / 120 | 168.6 and 177.3, 149.6 and 154.1 | 1,367 | 4 | `tests/port/timing.sh port_rx 1` and `2`, commit 9e0fb4d (port_rx unchanged since) |
| port_tx | tx125 125 / 167, core 90 / 120 | 192.2 and 192.5, 204.3 and 204.0 | 625 | 2 | `tests/port/timing.sh port_tx 1` and `2`, commit 0c8a1cf |
| lookup_engine | core 90 / 120, sram 125 / 167 | 125.5, 125.8, 123.8, 125.2 (seeds 1 to 4); 222.2, 184.9, 182.9, 192.1 | 7,860 | 0 | rtl/lookup/README.rst |
| ctx_unit | core 90 / 120 | 101.6 and 98.0 (101.2 on seed 1 at commit 48cd8a2, 12,482 LUT4) | 12,643 | 129 | `tests/ctx/timing.sh 1 2`, commit 282747e, runs/ctx-timing |
| link_tx | core 90 / 120, word 150 / 200 | 132.0 and 131.9, 224.0 and 214.8 (129.2 in the core clock on seed 1 after the miss-path change, commit c84fa2d) | 2,062 | 11 | runs/link-units, runs/miss-lifetime |
| link_rx | core 90 / 120, word 150 / 200 | 138.1 and 135.7, 202.4 and 211.7 | 2,467 | 12 | runs/rx-paths (commit cb0cfad) |
| tx_path | core 90 / 120 | 125.2 and 125.6 | 3,071 | 5 | runs/tx-spare |
| regs_stats | core 90 / 120 | 145.5 | 1,397 | 3 | `tests/core/timing.sh`, commit 3fd3677 |
| ingress_arb | core 90 / 120 | 133.2 and 152.6 | not counted | 0 | `tests/core/timing.sh`, commit 1f9a33b |
| frame_mover, queue_credits | core 90 / 120 | 169.5, 147.1 | 2,110, 2,098 | 0 | commit d3d9520 |

Two figures per clock are seeds 1 and 2.

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

### Timing and size

1. The whole design routes only with router2's present-congestion weight rising by 0.5 an iteration instead of the default 2, which `flow/pnr.sh` writes into a copy of the netlist because nextpnr 0.11.1 has no option for it, and it routes on few seeds: the netlist of 0c8a1cf routed on 3 of 22 seeds, with the ports' block RAMs placed by region (runs/pnr-11), and without the regions earlier netlists of this round routed on 1 of 17 and 2 of 20. With the default weight about 80 runs of the netlist of 007d82f and a trial variant diverged (runs/pnr-10). At its lowest the overuse sits at the centre of the die, in the context cache's wide datapaths (runs/pnr-10), which the static placer packs densely there. Routing takes 104 to 241 iterations, so a larger netlist may need the weight lowered again. flow/synth.sh reads the sources by relative paths, so the netlist and placement are the same from any folder. nextpnr 0.11.1 reports hold only where it finds a violation and gives the ECP5 global clock network no delay, so a clean hold report covers cell and routing minimum delays only.
2. The core clock misses 90 MHz by about a quarter. The committed layout reaches 68.38 MHz (seed 5 of 0c8a1cf, runs/pnr-11), above the two layouts before it (64.88 MHz, seed 10 of 007d82f, and 65.93 MHz, seed 26 of 1475e22); the other seeds of this netlist reach 64.49 and 62.59 MHz, and the best routed figure of any netlist is 71.68 MHz (seed 6 of 75c87fb, which missed other clocks). Its worst path runs from a reset copy of the link receiver through `command_open` to the register block's counter handshake (14.62 ns, 13.51 ns of it routing). Three kinds of fix have each gained a few MHz and none has closed the gap: the reset copies of two levels (53 to 60 MHz, runs/pnr-5 and runs/pnr-6), the register slices and registered crossings of the upstream and transmit paths (runs/upstream-slices, runs/tx-crossing, runs/tx-spare, 63 to 66 MHz on the seeds that routed), and the retiming of the context cache (runs/ctx-timing); the kept copies of the cache line address (commit eb30ad7) removed the worst path of runs/pnr-10. Each worst path since then has been one handshake or select that crosses the die, with 8 to 14 ns of routing against the 11.1 ns period. The context cache alone reaches 96 to 102 MHz against the 120 MHz aim (runs/ctx-timing, RTL before the address copies), so it leaves too little margin for the full device even where every crossing is registered.
3. The design is larger than the requirements' estimate where it matters most: the context cache and miss serializer are about 12,650 LUT4 against 8,500, the host link about 4,530 against 3,000 (link_tx 2,062 and link_rx 2,467, runs/link-units) and the lookup unit 7,860 against 6,800. The whole design is 44,111 LUT4 (commit 0c8a1cf), but carry chains and LUT RAM (1,033 DPR16X4) bring it to 61,949 of 83,640 logic cells on the committed layout (74%), and block RAM is at 185 of 208.
4. Every port clock meets on all three seeds that routed the netlist of 0c8a1cf (runs/pnr-11: tx125 132.35 to 151.84 MHz, rx0 to rx3 127.36 to 158.60 MHz), after the repairs of that round moved each path the earlier layouts missed on: the receive writer's wide registers off restart, the MAC's outputs registered on their way to the parser and writer, the ports' block RAMs placed by their pins, and the port counts taken off the state machine's decode and off restart. The smallest margins are rx0 on seed 10 (127.36 MHz) and rx3 on seed 1 (132.00 MHz). Two figures outside the ports are close: link_rx's word clock reaches 151.19 MHz on seed 1 against 150 MHz, and the board-reset crossing into the link_rx reset synchronizer is over its 6.37 ns bound on seed 1 (6.76 ns) and on seeds 11 and 3 of c21211a, because its source sits by the board reset pin and its load by the link pins across the die.
5. An idle lookup takes 36.6 core cycles (0.41 us) against the 0.18 us that the reply-time budget assumes, and two dependent SRAM reads that cross to sram125 and back cannot take less than about 23 cycles (rtl/lookup/README.rst). Reply time is still met, because the rest of the budget has room.
6. The second-level reset copies set asynchronously, and nextpnr times the route into a copy's LSR pin and the route out of its output as two separate paths, never their sum (design review D1, runs/reset-copy-assert). Some loads of a copy can therefore see a reset one clock after others. A trial with plain synchronous copies broke unit and top-level cases that reset in mid-transfer and was taken back, so D1 stays open.

### Function

7. With every frame a miss, the host fetch latency at which drops begin lies between 5 and 8 us (assumed figures): at 8 us the run drops frames under "miss table full" at start-up, while the cold link-up's flush walk takes turns with frame records and in the burst after it (runs/rates). Skipping the walk of a cold restart when no line has been made dirty since the last walk is proposed there, not built.
8. A restore-holding miss entry is kept until it installs, as the message model requires, so a core reset by register whose restore's fetches the host never answers does not end, and a restore installs only when a fetch is answered within miss_timeout. A cancel at a cold restart keeps the restore in its entry and fetches again, rather than queueing it again as design review C2 proposed. Dropping a restore whose connection has a remove pending (C4) relies on a remove's command slot outliving every ticket committed before it, which holds in the present design but is not checked.
9. Design review C5 and C6: a restore that finds all 64 miss entries in use stops the front end for good (latent, because the link reports discards only after a cold restart has emptied the table), and the fill-header compare can take a late fill of a removed connection for the re-inserted connection's new fetch.
10. Core reset by register (scenario reset_core): no frame is lost uncounted, but after the final flush host memory holds `rcv_nxt` one 496-byte segment below the reference model for two connections, on this commit and on ffc09d6 before this round of repairs. Its cause is not found. In the link unit testbench (tests/link/known_misses.txt) a single-beat class L message handed to link_tx just before a core reset never reaches the host, because link_tx's input slices are cleared by the reset.
11. A delivery committed before a cold restart is discarded only when it reaches link_tx after the cold link-up (runs/cold-epoch). Until then it holds the frame mover like any other (see 13), and intake after the restart waits until every such delivery has been read out, which was not measured. The frame mover takes up a new cold-restart count only while no committed delivery waits for it, so the discard relies on the context unit committing nothing after a cold restart until every earlier ticket has been reported. The counts are four bits, so a delivery, TX_CREDIT, response, fetch, snapshot segment or credit poll that waited through 16 cold restarts without reaching link_tx would pass as current; each link-up lets link_tx take its input slices first, but this is not checked.
12. An ACK keeps the snd_nxt of the moment it was built while it waits for its delivery, so one built just before a host frame's raise can leave after that frame with the old sequence number, which the remote discards (scenario snd_nxt_crossing).
13. While the host's clock is stopped, a delivery committed just before the link is seen down waits at link_tx's class-H input and holds the frame mover, so the port FIFOs overflow and frames are counted under "rx fifo full" instead of "host link down" (scenario ack_store_full). The full held-ACK store itself drops and counts the new ACK (counters 0x109B + port) and is tested in the transmit unit testbench.
14. The ingress waits while any port has a published record whose descriptor is not yet at its head. That wait can last as long as the frame mover reads a maximum-size frame from that FIFO, about 2.1 us; the rate runs show no loss, but the wait was not measured.
15. A hit still queued before the frame mover does not stop a class-L message (model finding M3). A connection's own order still holds end to end (upstream_priority).
16. A stash entry that waits for a later remove is tested only at unit level, and a walk after a remove can delay the next command by up to 32 displacements.
17. A table snapshot at line rate is not confined to idle cycles: while it runs, lookups fall 1.6% behind and the mean hit latency rises from 1.22 to 1.66 us, because a lookup can wait behind a four-word snapshot read and a hit behind one snapshot segment on the link. The port FIFOs absorb the backlog and no frame is lost (runs/snapshot).
18. The register block lacks the counts listed at the end of the Registers section of doc/interface.rst (ACKs sent, replaced and flushed, host frames apart, cache and link events). No CI scenario moves the stale-report counter.
19. The transmit side finds a queued cumulative ACK to replace by the low 10 bits of the connection ID, so two connections that share them can both send their ACKs, and its pop side takes at least 11 core cycles an ACK (8.2 M a second against 5.95 M needed), counted from the state machine. The transmit unit testbench shows 64 minimum-size ACKs released together leaving all four ports with the 12-byte gap, but the pop rate itself was not measured.
20. Fetch IDs carry the miss entry in their low 6 bits and a 26-bit count above it, so they repeat after 2^26 fetches (11.3 s at line rate).
21. The 802.1Q VLAN ID is not in the lookup key yet (the release after this one).
22. A SYN or RST that parks takes cells for the whole frame. With 97-byte SYNs or RSTs on all four ports the parking buffer reaches about 508 of its 512 cells if the 40 us timeout fires 1 us late, and a stream of 60-byte SYNs on one connection reaches the entry's 64-cell limit after 21.5 us, after which its frames are dropped under "entry cell limit". Whether a parked frame is whole is decided from its SYN and RST flags in two places (ctx_unit and replay_sender), which must agree.

### External interfaces

23. Every interface budget closes only at its assumed figures, which the SRAM part and the board must confirm. The 1.5 ns figure for the primary clock network is the weak point of RGMII receive, and the DELAYF direction and the 25 ps tap are assumptions of the project's simulation model.

### Checks and tools

24. `make full` has not run end to end. `flow/pnr.sh` now stops a run whose router diverges and reports it as not routed (runs/pnr-11), so the step ends, but one place-and-route run takes 25 to 40 minutes, and the step and its checks were not run from a clean checkout. Its steps were run one by one on the RTL of 0c8a1cf: synthesis, place and route on 22 seeds, and on commit baf2592 `make rates`, coverage, the four-state check and the gate-level smoke test, with the protocol models at f20785b (runs/pnr-11). Seed 3, the fourth seed of its list, did not route.
25. At top level only the receive ports take an access in the first cycle after their reset (reset_first_cycle). The other domains are fed through FIFOs, synchronizers and settle counters, and their first access comes 2 to 79 cycles later (tb/README.md).
26. Yosys warns of loop integers that become constant registers in ctx_writeback, ctx_tickets and queue_credits ("drivers conflicting with a constant"). They drive no logic, but the log is not clean. flow/synth.sh fails on any latch.
27. The message model's commands configuration takes about 276 s of its 300 s limit on two verifier threads, so the verifiers run on four.
28. CI takes 14 to 26 minutes, depending on the machine and what else runs: 14 min 32 s on commit ae838a6 alone on a 15-core machine, 16 min 7 s on commit 66752ec beside eight place-and-route runs on a 15-core machine, 14 min 51 s on c5883f8 beside five, 15 min 31 s on commit a6c1c7d beside ten, and 20 to 26 minutes on the earlier, slower machine. The context unit's testbench and the top-level scenarios take most of it.
29. The floorplan (constraints/floorplan.py) has regions beside the banks for the SRAM side, the ports and the two link sides, and regions of the block RAM rows for the ports' frame RAMs. Only the block RAM regions are on (runs/pnr-11). Of the logic regions, in placement-only runs only the SRAM region moved its own clock's estimate (runs/floorplan-1), the ports region stalls the static placer's legaliser, and with the SRAM, link and port 3 regions together the legaliser stalled on two seeds of three and the third routed worse than without them (runs/pnr-10).
30. Several changes have had no review of their own, only the unit and top-level testbenches: the 32-beat store in front of link_tx and the fill window that includes the front end's park and push clocks (commit c84fa2d), the spare port registers of the transmit side (runs/tx-spare), the cold-restart count carried by each delivery (runs/cold-epoch), the registered room of up_store, the registered credit flag, the transmit MAC's RAM output stage (runs/tx-ram-output), the decision FIFO's write stage, the repairs of the cold link-up number, the warm-restart order, the credit judged in stage 3, the TX_CREDIT waiting flag, whole-frame parking of SYN and RST, the per-ticket advance bit of the restores and the restore-holding miss entries, those of commit 1475e22 (TX_CREDITs formed only with the link up and dropped by cold-restart count, the warm restart taken as cold outside the unacknowledged range, and the port-dropped records pushed without a count during a core drain), and those of commit 007d82f (link_rx's restart count carried by requests, responses, fetches, snapshot data and credit polls, the command hold in cmd_router, and the LINK_INIT committed to the credit queue at every restart taken as cold), and those of commits eb30ad7 to 0c8a1cf (the receive writer's fields, write word and RAM port without restart, its store check against `start_limit`, the register between the MAC and the parser and writer, the transmit data words without reset, the port counts stepped from registered pulses and cleared by registered copies of the restarts, `data_last` from a down count, and the kept copies of the cache line address). The register slices, the transmit crossing, the reset copies of both levels, the fill receiver and the cache retiming were reviewed (design review D1 and D-held).
31. nextpnr reports only the worst path of each clock pair, so `flow/check_timing.py` holds everything on a pair to the strictest bound among them, and it bounds a Gray bus by its longest bit rather than by the skew between bits. The SRAM capture clock has no path that starts and ends on it and passes on nextpnr's "has no interior paths" line. On the netlist, `flow/check_crossings.py` can confirm only that reset causes are joined by LUTs, not that each LUT is an OR.
