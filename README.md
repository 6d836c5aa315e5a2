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
| constraints/floorplan.py | floorplan regions for nextpnr (off by default, runs/floorplan-1) |
| runs/ | a record of each run that decided something |

## Build and test

```
make test
```

This is the command CI runs (`.ci/run` installs what it needs and calls it).
It lints the whole design with Verilator and elaborates it with Icarus, checks
the constraints and the flow settings, runs the unit testbenches and the
top-level testbench, runs the planted-fault table, synthesizes the whole
design with Yosys and packs it for the device with nextpnr, and ends with
`N passed, N failed`.

| Target | What it does |
|---|---|
| `make test` | the CI checks above |
| `make lint` | Verilator lint and Icarus elaboration of the whole design |
| `make synth` | Yosys `synth_ecp5` of the whole design, redone only when a source's content changes; fails on any multiplier block or latch |
| `make pnr` | nextpnr-ecp5 on four seeds side by side, each judged by `flow/check_timing.py` against every clock |
| `make model` | the Murphi models (Debian's rumur) |
| `make rates` | the full-size rate runs of the top level in Verilator (tests/cases/long), two at a time; fails unless each meets its target |
| `make coverage` | line coverage of rtl/ by the CI scenarios, against 90% |
| `make gatesim` | the smoke scenario on the synthesized netlist in Verilator |
| `make reset4state` | Icarus run of the top level that fails on any unknown output pin or pin enable after reset |
| `make full` | the release runs (flow/full.sh): clean build, synthesis and packing, four seeds of place and route (the committed seed 1 and one other must meet every clock), the models, the rate runs, coverage, the gate-level test and the four-state check |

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

Figures come from commit 40a37df unless a row names another commit or a run
record. The RTL of this commit differs from it only in the reset copies of
both levels and their connections (commits 4e0c6bb, 443d2fb and 235feed).

| Item | State | Evidence |
|---|---|---|
| Pin and bank plan | placed, routed and packed as an I/O ring with every I/O cell, edge clock, CLKDIVF, DELAYF and all four PLLs; every clock met there; port 1's receive clock buffer placed by hand so its route is the same in every build | runs/io-ring, doc/timing_budget.rst |
| External interfaces | every budget closes at its own assumed figures: SRAM read setup 2.47 ns, write after read 0.62 ns, RGMII receive 0.16 ns (port 1) to 0.45 ns | doc/timing_budget.rst |
| Protocol models | both models run clean within the 300 s limit; the message model now checks the restore of an uncached line, whose three counterexamples gave the held-restore rules | runs/model |
| Design review | R1 to R19, S1 to S6, the model findings, C1 to C6 from a review of the rebuilt context cache, and C7 with the cases that held from a review of the cache's storage and control-path changes | doc/design_review.rst |
| Unit testbenches | all pass (io, port, lookup, ctx, core, link, txpath); the context unit's six review faults run under `+review` and are listed in tests/ctx/known_misses.txt, and its 16 cases from the second review run beside them and pass | `make test` |
| Top-level testbench | 42 of 49 CI scenarios pass; 7 fail and are listed with their causes in tests/top/known_misses.txt | `make test` |
| Planted faults | all 15 counted rows caught (CI run of commit b7b4d68, after row 3's line number followed its moved line); one row equivalent; five rows left the table (one does not build, four lines gone) | `make test`, runs/planted-faults |
| CI | `make test` passed 13 of 13 on a clean checkout of commit b7b4d68 with an empty HOME in 18 min 5 s; the commits after it change only the README and run records | |
| Reply time (first transmission) | met in the CI run of commit 443d2fb: reply_time 9.60 us (the damaged message's resent copy 11.67 us against its 15.80 us bound), hit_behind_exception 9.67 us, hit_during_flush 9.63 us | runs/reply-time |
| Rate runs (the five runs of `make rates`, commit 40a37df) | every frame a hit: met, 5.9530 M frames/s, no drop; inserts and removes at line rate: met, 83.3 M SRAM cycles/s against 87.5 M, no drop; every frame a miss with a 5 us host (assumed): 5.9536 M frames/s, not met by 15 "miss table full" drops; 8 us host: 29 drops; 16,384 connections with dirty victims: 5.9473 M frames/s, 61.6 M upstream beats/s, 13 "miss table full" and 54 "gap" drops. The miss-path fix alone (commit c84fa2d) had no drop at 5 us. Commit 14445c4 (fill receiver): all five runs at 5.9530 M frames/s, with no drop at 5 us, with dirty victims, with hits and with table updates, and 33 drops at start-up at 8 us | runs/rates, runs/miss-lifetime |
| Table snapshot in traffic | complete and equal to the SRAM and the model; 6.7 ms at line rate with no frame lost | runs/snapshot |
| Line coverage | 93.8% of rtl/ by the CI scenarios (commit 5fce456) | runs/release-checks |
| Four-state reset check | no unknown output pin or pin enable after reset (19 of 19) | runs/release-checks |
| Gate-level smoke test | passed once on the netlist of commit 173d561; not run since | runs/release-checks |
| Whole-design synthesis | commit 235feed: 42,839 LUT4, 4,262 CCU2C, 1,028 TRELLIS_DPR16X4, 33,498 FF, 184 of 208 DP16KD, no multiplier, no latch; no reset flip-flop drives more than 512 cell inputs; nextpnr packs 60,477 of 83,640 logic cells (72%) | `make synth` |
| Whole-design place and route | routes on seeds 2 and 4 of six (60,507 of 83,640 logic cells, 72%); seeds 1, 3, 5 and 6 turned at 1,111, 136, 2,831 and 22 overused wires. Routed, seed 2 and 4: core 52.59 and 48.02 MHz (90), tx125 101.84 and 104.24 (125), link_rx word 124.77 and 122.71 (150), rx0 to rx3 95.09/128.32/125.71/113.49 and 114.40/138.95/113.49/112.37 (125); sram125 163.05 and 148.02, link_tx word 214.45 and 170.74 and ref met; no hold violation reported; the bitstream packs. With the core reset copies (commit 4e0c6bb) seeds 1 (the committed seed) and 4 of six route: core 53.35 and 65.42 MHz, tx125 122.56 and 93.40, sram125 112.80 and 97.98, link_rx 126.97 and 99.58, rx0 to rx3 112.49/137.40/126.23/121.70 and 116.37/111.22/126.31/97.37; link_tx and ref met; no hold violation reported. With the second-level reset copies (commit 235feed) seed 6 of seeds 1, 2, 4 and 6 routes: core 59.83 MHz, tx125 122.29, sram125 167.59, link_rx 174.09, rx0 to rx3 132.77/119.65/133.76/102.24; link_tx and ref met; no hold violation reported | runs/pnr-5, runs/pnr-6 |

Out-of-context timing of each unit (nextpnr-ecp5, `--out-of-context
--placer static`), against the project's aim of a third above each clock:

| Unit | Clock (working / aim, MHz) | Reached (MHz) | LUT4 | EBR | Run |
|---|---|---|---|---|---|
| port_rx | rx 125 / 167, core 90 / 120 | 180.3 and 177.1, 150.1 and 150.9 | 1,374 | 4 | runs/rx-paths (commit f030f1a) |
| port_tx | tx125 125 / 167, core 90 / 120 | 181.4 and 178.7, 203.7 and 203.3 | 621 | 2 | runs/tx-crossing |
| lookup_engine | core 90 / 120, sram 125 / 167 | 125.5, 125.8, 123.8, 125.2 (seeds 1 to 4); 222.2, 184.9, 182.9, 192.1 | 7,860 | 0 | rtl/lookup/README.rst |
| ctx_unit | core 90 / 120 | 101.6 and 98.0 | 12,643 | 129 | `tests/ctx/timing.sh 1 2`, commit 282747e, runs/ctx-timing |
| link_tx | core 90 / 120, word 150 / 200 | 132.0 and 131.9, 224.0 and 214.8 (129.2 in the core clock on seed 1 after the miss-path change, commit c84fa2d) | 2,062 | 11 | runs/link-units, runs/miss-lifetime |
| link_rx | core 90 / 120, word 150 / 200 | 138.1 and 135.7, 202.4 and 211.7 | 2,467 | 12 | runs/rx-paths (commit cb0cfad) |
| tx_path | core 90 / 120 | 129.3 and 129.0 | 2,733 | 5 | runs/tx-crossing |
| regs_stats | core 90 / 120 | 145.5 | 1,397 | 3 | `tests/core/timing.sh`, commit 3fd3677 |
| ingress_arb | core 90 / 120 | 133.2 and 152.6 | not counted | 0 | `tests/core/timing.sh`, commit 1f9a33b |
| frame_mover, queue_credits | core 90 / 120 | 169.5, 147.1 | 2,110, 2,098 | 0 | commit d3d9520 |

Two figures per clock are seeds 1 and 2.

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

### Timing and size

1. The whole design routes on two of six seeds (runs/pnr-5): seeds 2 and 4 of commit 40a37df, and seeds 1 (the committed seed) and 4 of commit 4e0c6bb, in 80 to 292 router2 iterations; the other seeds turned at 5 to 2,831 overused wires and grew. The logic cells are at 72%, and the lowest overuse moves by a factor of ten from one seed to the next, so the design is at the edge of what router2 finishes.  nextpnr 0.11.1 reports hold only where it finds a violation and gives the ECP5 global clock network no delay, so the clean hold report covers cell and routing minimum delays only.
2. The core clock is not met: 52.59 and 48.02 MHz routed (seeds 2 and 4, commit 40a37df) against 90 MHz. The worst paths there start at the synchronous core reset, one flip-flop with about 30,000 loads and 8 to 9 ns of routing. Commit 4e0c6bb splits it into a copy per unit and reaches 53.35 and 65.42 MHz (seeds 1 and 4). On seed 1 the cache's own copy was still placed far from the cache (8.02 ns of routing), because a net with thousands of loads does not pull its driver, so the copies need a second level. On seed 4 the worst path is then a chain of ready and valid signals through the frame mover, up_mux, link_tx, the cache's disposition port and its parking FIFO (10 LUT levels, 15.29 ns), and on 40a37df seed 4 a combinational handshake between each port's transmit logic and its account in tx_path crossed the die twice (3.6 and 3.2 ns of routing). The first now has a register slice at every unit boundary (runs/upstream-slices), but the whole design with them did not finish routing on the two seeds tried, and the second still needs one. The context cache reaches 89.1 and 88.0 MHz alone (seeds 1 and 2) against the 120 MHz aim; its worst path is a miss entry's state through the replay engine's check of its pick into the replay registers' enables.
3. The design is larger than the requirements' estimate where it matters most: the context cache and miss serializer are 12,504 LUT4 against 8,500, the host link 4,489 against 3,000 (runs/link-units) and the lookup unit 7,860 against 6,800. The whole design is 42,843 LUT4, but carry chains and LUT RAM (1,028 DPR16X4, six logic cells each) bring it to 60,507 of 83,640 logic cells (72%), and block RAM is at 184 of 208.
4. tx125 (101.84 and 104.24 MHz routed), rx0, rx3 (95.09 to 114.40 MHz) and the link_rx word clock (124.77 and 122.71 MHz against 150) miss. tx125 and rx0 start at their reset nets (3.0 and 4.2 ns of routing), rx3 at the port writer's checksum verdict (9 LUT levels into a synchronous clear) and link_rx at align.block_end, a 64-bit clock enable with 5.7 ns of routing. Both are shortened in commits cb0cfad and 43655c8 (the block register loads from 13 registered enables of at most 16 loads, and the clear is 2 levels out of context), but the whole design has not been routed with them (runs/rx-paths). Yosys had merged the four per-port tx125 synchronizers into one, which is why splitting them changed nothing before; commit 4e0c6bb keeps them apart. On its seed-4 route the sram125 (97.98 MHz) and link_rx paths start at their resets too (4.5 and 9.4 ns of routing, each synchronizer placed far from its logic); these domains need the core's per-unit copies, which are not built yet.
5. An idle lookup takes 36.6 core cycles (0.41 us) against the 0.18 us that the reply-time budget assumes, and two dependent SRAM reads that cross to sram125 and back cannot take less than about 23 cycles (rtl/lookup/README.rst). Reply time is still met, because the rest of the budget has room.

### Function

6. With every frame a miss, line_rate (5 us host fetch latency, assumed) and dirty_victims deliver 5.9530 M frames/s with no drop on commit 14445c4, and fetch_latency_8us drops 33 frames under "miss table full" (runs/rates). The 8 us drops all fall while the cold link-up's flush walk takes turns with frame records and in the burst after it, between 72.6 and 100.8 us of traffic. In steady state an entry then lives 9.65 us, against the 10.75 us that 64 entries allow at line rate. Skipping the walk of a cold restart when no line has been made dirty since the last walk is proposed there, not built. The 15 drops at 5 us on commit 40a37df came from the fill receiver, which since d2a1522 took 15.1 cycles a fill, no faster than the fills came, so the backlog of the start-up burst never drained.
7. The context cache does not follow the held-restore rules that the message model requires (design review C1 to C4; unit cases under `+review`; scenarios reboot_restore_timeout and reboot_twice_restore). A miss timeout, a cold-restart cancel or a core-reset cancel frees an entry that holds a restore, and a restore for a removed connection fetches the removed context. The remote's retransmission of discarded bytes is then dropped as old.
8. Design review C5 and C6: a restore that finds all 64 miss entries in use stops the front end for good (latent, because the link reports discards only after a cold restart has emptied the table), and the fill-header compare can take a late fill of a removed connection for the re-inserted connection's new fetch.
9. Core reset by register (scenario reset_core): no frame is lost uncounted any more, but queue 0 counts 44 or 45 of the 48 deliveries the host receives after the reset.
10. A delivery committed before a cold restart is discarded only when it reaches link_tx after the cold link-up. Until then it holds the frame mover like any other (see 12), and intake after the restart waits until every such delivery has been read out, which was not measured. The frame mover takes up a new cold-restart count only while no committed delivery waits for it, so the discard relies on the context unit committing nothing after a cold restart until every earlier ticket has been reported. This change has had no review of its own, only the unit and top-level testbenches.
11. An ACK keeps the snd_nxt of the moment it was built while it waits for its delivery, so one built just before a host frame's raise can leave after that frame with the old sequence number, which the remote discards (scenario snd_nxt_crossing).
12. While the host's clock is stopped, a delivery committed just before the link is seen down waits at link_tx's class-H input and holds the frame mover, so the port FIFOs overflow and frames are counted under "rx fifo full" instead of "host link down" (scenario ack_store_full). The full held-ACK store itself drops and counts the new ACK (counters 0x109B + port) and is tested in the transmit unit testbench.
13. The ingress waits while any port has a published record whose descriptor is not yet at its head. That wait can last as long as the frame mover reads a maximum-size frame from that FIFO, about 2.1 us; the rate runs show no loss, but the wait was not measured.
14. A hit still queued before the frame mover does not stop a class-L message (model finding M3). A connection's own order still holds end to end (upstream_priority).
15. A stash entry that waits for a later remove is tested only at unit level, and a walk after a remove can delay the next command by up to 32 displacements.
16. A table snapshot at line rate is not confined to idle cycles: while it runs, lookups fall 1.6% behind and the mean hit latency rises from 1.22 to 1.66 us, because a lookup can wait behind a four-word snapshot read and a hit behind one snapshot segment on the link. The port FIFOs absorb the backlog and no frame is lost (runs/snapshot).
17. The register block lacks the counts listed at the end of the Registers section of doc/interface.rst (ACKs sent, replaced and flushed, host frames apart, cache and link events). No CI scenario moves the stale-report counter.
18. The transmit side finds a queued cumulative ACK to replace by the low 10 bits of the connection ID, so two connections that share them can both send their ACKs, and its pop side takes at least 11 core cycles an ACK (8.2 M a second against 5.95 M needed), counted from the state machine. The transmit unit testbench shows 64 minimum-size ACKs released together leaving all four ports with the 12-byte gap, but the pop rate itself was not measured.
19. Fetch IDs carry the miss entry in their low 6 bits and a 26-bit count above it, so they repeat after 2^26 fetches (11.3 s at line rate).
20. The 802.1Q VLAN ID is not in the lookup key yet (the release after this one).

### External interfaces

21. Every interface budget closes only at its assumed figures, which the SRAM part and the board must confirm. The 1.5 ns figure for the primary clock network is the weak point of RGMII receive, and the DELAYF direction and the 25 ps tap are assumptions of the project's simulation model.

### Checks and tools

22. The release runs have not all been run from a clean checkout: the routed runs of runs/pnr-5 ran from the working tree with the settings of `flow/pnr.sh` (and router2 heat maps) rather than through `make full`, the gate-level smoke test last ran at commit 173d561, and `make full` has not run end to end.
23. At top level only the receive ports take an access in the first cycle after their reset (reset_first_cycle). The other domains are fed through FIFOs, synchronizers and settle counters, and their first access comes 2 to 79 cycles later (tb/README.md).
24. Yosys warns of loop integers that become constant registers in ctx_writeback, ctx_tickets and queue_credits ("drivers conflicting with a constant"). They drive no logic, but the log is not clean. flow/synth.sh fails on any latch.
25. The message model's commands configuration takes about 276 s of its 300 s limit on two verifier threads, so the verifiers run on four.
26. CI took 18 min 5 s at commit b7b4d68, close to the 20-minute aim; the context unit's testbench now runs its main, review and change cases side by side (8 min 22 s with other jobs on the machine), beside the top-level testbench.
27. The floorplan (constraints/floorplan.py) has regions beside the banks for the SRAM side, the ports and the two link sides, but none is on: in placement-only runs only the SRAM region moved its own clock's estimate (runs/floorplan-1), the ports region stalls the static placer's legaliser, and no routed run has used a region yet. The legaliser also stalled with no region on seeds 1 and 2 of commit 438d6d0 (runs/pnr-5).
28. Four later changes have not had a review of their own, only the unit and top-level testbenches: the 32-beat store in front of link_tx and the fill window that now includes the front end's park and push clocks (commit c84fa2d), the core reset copies (commit 4e0c6bb) and the second level of reset copies in every unit (commit 235feed).
