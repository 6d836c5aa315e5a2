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
| `make synth` | Yosys `synth_ecp5` of the whole design, redone only when a source's content changes; fails on any multiplier block |
| `make pnr` | nextpnr-ecp5 on four seeds side by side, each judged by `flow/check_timing.py` against every clock |
| `make model` | the Murphi models (Debian's rumur), outside CI |
| `make rates` | the five full-size rate runs of the top level in Verilator (tests/cases/long), two at a time, outside CI; fails unless each meets its target |
| `make full` | the release runs (see the known issues: not yet written) |

`build/` may be a link to a scratch folder. Every result is rebuilt from the
committed files. Tools used: Yosys 0.69, nextpnr-ecp5 0.11.1, ecppack,
Verilator 5.046, Icarus Verilog 13, rumur 2025.02.02, g++ 12.

The top-level testbench (tb/README.md) drives the real top level through its
pins: RGMII PHY models on drifting clocks, a pipelined SRAM model that flags
undriven writes and bus conflicts, and a bit-level host endpoint with
training, selective repeat, go-back-N, credits and host memory. A C++
reference model predicts each frame's outcome, and every frame must end
delivered or counted under exactly one drop reason, read back over the link.
Scenarios that fail for a known cause are listed with that cause in
tests/top/known_misses.txt; they print XFAIL and do not count as passed.

## Status

Figures below come from commit d3d9520, whose RTL and tests are those of
this commit, unless a run record names another.

| Item | State | Evidence |
|---|---|---|
| Pin and bank plan | placed, routed and packed as an I/O ring with every I/O cell, edge clock, CLKDIVF, DELAYF and all four PLLs; every clock met there | runs/io-ring |
| Protocol models | both models run clean in under six minutes; five faults in the plan found and fixed | runs/model |
| Unit testbenches | all pass (io, port, lookup, ctx, core, link, txpath) | `make test` |
| Context cache review cases | six faults of the rebuilt cache (C1 to C6 in the design review) fail as listed known misses, every other review case passes | `tests/ctx/run.sh`, tests/ctx/known_misses.txt |
| Planted faults | all 15 counted rows caught; one row equivalent; two rows left the table (one does not build, one line gone) | runs/planted-faults |
| CI time | `make test` took 18 min 42 s on a clean checkout of commit 2b88ba9, with other runs beside it | |
| Top-level testbench | 29 of 38 CI scenarios pass; frame_sizes, host_reboot, reboot_queued_hit, reply_time, reset_core, reset_core_first_cycle, reset_lock_loss, reset_rx_last_cycle and snd_nxt_crossing fail and are listed with their causes (`JOBS=2 tests/top/run.sh`, RTL of commit 19838bc with the testbench of this commit) | `make test`, tests/top/known_misses.txt |
| Top-level testbench | 25 of 28 CI scenarios pass at commit 823ef67; frame_sizes, hit_during_flush and reset_core fail and are listed with their causes | `make test`, tests/top/known_misses.txt |
| Reply time (first transmission) | met without a flush: 9.56 us (reply_time), 9.48 us (hit_behind_exception); not met during a flush walk, 18.83 us (hit_during_flush) | runs/reply-time |
| Whole-design synthesis | synthesizes and packs; 142 of 208 EBR | runs/synth-1 |
| Whole-design place and route | neither netlist routes (83% and then 77% of the logic cells); placement estimates only | runs/pnr-1, runs/pnr-2 |
| Rate runs (`make rates`, commit 823ef67) | every frame a hit: met, 5.9530 M frames/s, 71.4 M SRAM words/s, no drop; every frame a miss (5 us host, assumed): not met, 3.59 M frames/s, 25,836 "miss table full" drops; 8 us host: 3.61 M; 16,384 connections with dirty victims: 3.00 M; inserts and removes at line rate: 95.1 M SRAM cycles/s against 87.5 M | runs/rates |
| Top-level testbench | 29 of 33 CI scenarios pass; frame_sizes, reply_time, reset_core and tx_abort_counts fail and are listed with their causes | `make test`, tests/top/known_misses.txt |
| Top-level testbench | 25 of 28 CI scenarios pass; frame_sizes, reply_time and reset_core fail and are listed with their causes | `make test`, tests/top/known_misses.txt |
| Top-level testbench | 24 of 28 CI scenarios pass; frame_sizes, reply_time, reset_core and ack_store_full fail and are listed with their causes | `make test`, tests/top/known_misses.txt |
| Whole-design synthesis | synthesizes and packs; 142 of 208 EBR | runs/synth-1 |
| Whole-design place and route | neither netlist routes (83% and then 77% of the logic cells); placement estimates only | runs/pnr-1, runs/pnr-2 |
| Line-rate run (65,536 connections, minimum size, 5 us host, every frame a miss) | not met: 5.952 M lookups/s, 71.4 M SRAM words/s, 3.58 M frames/s delivered | runs/line-rate |
| Table snapshot in traffic | complete and equal to the SRAM and the model; 2.0 ms at light load, 2.4 ms at 3 M frames/s, 6.7 ms at line rate; no frame lost; at line rate lookups fall 1.6% behind while it runs and hit latency grows from 1.22 to 1.66 us on average | runs/snapshot |

Out-of-context timing of each unit (nextpnr-ecp5, `--out-of-context
--placer static`), against the project's aim of a third above each clock:

| Unit | Clock (working / aim) | Reached | LUT4 | EBR |
|---|---|---|---|---|
| port_rx | rx 125 / 167, core 90 / 120 | 180.1 and 174.8, 154.3 and 152.5 (two seeds) | 1,385 | 4 |
| port_tx | tx125 125 / 167, core 90 / 120 | 171 to 189, 151 to 155 | 934 | 2 |
| lookup_engine | core 90 / 120, sram 125 / 167 | 125.5 and 125.8, 222.2 and 184.9 (two seeds) | 7,860 | 0 |
| ctx_unit | core 90 / 120 | 81.1 (one seed) | 15,262 | 92 |
| link_tx | core 90 / 120, word 150 / 200 | 132.0 and 131.9, 224.0 and 214.8 (two seeds) | 2,062 | 11 |
| link_rx | core 90 / 120, word 150 / 200 | 129.1 and 129.7, 204.1 and 210.9 (two seeds) | 2,427 | 12 |
| tx_path | core 90 / 120 | 122.7 to 126.6 | 4,604 | 5 |
| regs_stats | core 90 / 120 | 145.5 | 1,397 | 3 |
| port_tx | tx125 125 / 167, core 90 / 120 | 189.0 and 185.4, 150.4 and 150.9 (runs/txpath-size) | 934 | 2 |
| lookup_engine | core 90 / 120, sram 125 / 167 | 118.8, 223.3 | 8,081 | 0 |
| ctx_unit | core 90 / 120 | 81.1 (one seed) | 15,262 | 92 |
| link_tx | core 90 / 120, word 150 / 200 | 129.0, 208.8 | about 2,150 | 11 |
| link_rx | core 90 / 120, word 150 / 200 | 154.4, 182.7 | about 2,900 | 6 |
| tx_path | core 90 / 120 | 125.6 and 132.8 (runs/txpath-size) | 2,688 | 5 |
| regs_stats | core 90 / 120 | 126.9 | 2,708 | 3 |
| frame_mover, ingress_arb, queue_credits | core 90 / 120 | 169.5, 181.9, 147.1 | 2,110, 1,754, 2,098 | 0 |

## Known issues

Missed targets, failing tests and parts not yet built, each with its reason.

### Timing and size

1. The core clock is not met. The context cache reaches 81.1 MHz alone (commit 5d0ba95, one seed; 77.4 and 73.0 MHz on two seeds at 1e01a79) against the 90 MHz clock and the 120 MHz aim. Its worst paths are the item-selection chain into the write enables of the 288-bit meta FIFO and the decide stage's choice of the 240-bit operation record. The lookup engine reaches 118.8 MHz against the 120 MHz aim.
2. The design is larger than the requirements' estimate of about 48,000 LUTs. The first netlist packed into 70,009 of 83,640 logic cells (83%) and routed with neither router1 nor router2 (runs/pnr-1); the second, 64,613 (77%), is in runs/pnr-2. The context cache is 15,262 LUT4 against 8,500, the host link 4,489 against 3,000 (runs/link-units), and the transmit side 4,604.
4. No routed timing, hold figure or bitstream of the whole design exists yet. Both whole-design netlists placed but did not route (runs/pnr-1, runs/pnr-2); the placer's estimates are the only whole-design timing figures (core 44.9 to 51.5 MHz, tx125 75 to 78 MHz, rx ports 99 to 139 MHz, sram125 125 to 126 MHz, link 128 to 165 MHz). The tx125 estimate is far below the 172 MHz that port_tx reaches alone, which points at the spread of one transmit clock domain over both the top and bottom sides at this fill. nextpnr 0.11.1 reports hold violations only where its analysis finds them and gives the ECP5 global clock network no delay, so a clean hold report would cover cell and routing minimum delays only.
5. The release runs are not written: place and route on four seeds from a clean checkout, long Verilator runs at the stated rates, 90% line coverage, the gate-level smoke test and the Icarus four-state reset check. `make full` has no script behind it yet.
6. The SRAM budget is not met while inserts and removes run beside line-rate lookups (runs/rates, table_updates): 95.1 M cycles a second against the 87.5 M allowed (70% of 125 M), with commands at 0.98 M a second. Each command costs about 21 words and 3 deselect cycles, because besides its update step it takes a lookup slot of its own and writes its key and journal, which the specification's budget of 87.8 M does not count.
1. The core clock is not met. The context cache reaches 81.1 MHz alone (commit 5d0ba95, one seed; 77.4 and 73.0 MHz on two seeds at 1e01a79) against the 90 MHz clock and the 120 MHz aim. Its worst paths are the item-selection chain into the write enables of the 288-bit meta FIFO and the decide stage's choice of the 240-bit operation record.
2. The design is larger than the requirements' estimate of about 48,000 LUTs. The first netlist packed into 70,009 of 83,640 logic cells (83%) and routed with neither router1 nor router2 (runs/pnr-1); the second, 64,613 (77%), is in runs/pnr-2. The context cache is 15,262 LUT4 against 8,500, the host link about 5,000 against 3,000, and the transmit side 4,604.
3. The host link's receive word clock reaches 182.7 MHz alone against the 200 MHz aim (150 MHz clock). The limit is the TRAIN/ALIGN word compare in link_rx_align.
4. No routed timing, hold figure or bitstream of the whole design exists yet. Both whole-design netlists placed but did not route (runs/pnr-1, runs/pnr-2); the placer's estimates are the only whole-design timing figures (core 44.9 to 51.5 MHz, tx125 75 to 78 MHz, rx ports 99 to 139 MHz, sram125 125 to 126 MHz, link 128 to 165 MHz). The tx125 estimate is far below the 172 MHz that port_tx reaches alone, which points at the spread of one transmit clock domain over both the top and bottom sides at this fill. nextpnr 0.11.1 reports hold violations only where its analysis finds them and gives the ECP5 global clock network no delay, so a clean hold report would cover cell and routing minimum delays only.
5. The release runs are not written: place and route on four seeds from a clean checkout, long Verilator runs at the stated rates, 90% line coverage, the gate-level smoke test and the Icarus four-state reset check. `make full` has no script behind it yet.
6. The lookup unit is 7,860 LUT4 against the estimate of 6,800 LUTs (and 6 EBR, of which it uses none). The update engine's bucket and stash scans and the walk's 96-bit key registers stay in logic (rtl/lookup/README.rst).

### Function

7. Reply time (scenario reply_time): with four maximum-size hits ending together, the last is wholly on the link 11.69 us after its last byte against the 10 us bound. The testbench counts a message as on the link only when the host holds it in order, so the damaged message's resend holds back the ones behind it. The specification reads the bound as applying to the first transmission, which also still ends late. An idle lookup takes 36.6 to 39.7 core cycles (0.41 to 0.44 us) in the unit testbench against the 0.18 us assumed. Two dependent SRAM reads that cross to sram125 and back cannot take less than about 0.26 us, so the budget's figure cannot be met by this structure (rtl/lookup/README.rst, Latency). A flush walk holds frame records for about 20 us, so a hit that arrives during a flush also misses the bound.
8. Line rate is not met when every frame misses (runs/line-rate): 5.952 M lookups/s and 71.4 M SRAM words/s are reached, but only 3.58 M frames/s are delivered, and 26,047 of 65,536 frames are dropped under "miss table full". The context cache completes about 3.6 M misses a second; its install, replay and front-end chains are serial (runs/line-rate gives the planned changes). The run with hits, and the run at a longer host latency that shows where drops begin, are not run yet.
9. Core reset by register (scenarios reset_core, reset_core_first_cycle): the link now stays up and traffic resumes, but frames parked or queued when the core is cleared are not counted under "core reset".
10. Cross-port order (scenario frame_sizes): ingress_arb takes the oldest of the heads it sees, but a port's next descriptor is fetched only after its head is taken, and not while the frame mover holds that FIFO's read port. In frame_sizes port 0's next record (stamp 13068) waited 2.1 us for its descriptor, and port 1's FIN-only segment of the same connection (stamp 13128, 0.67 us younger) was taken first and counted under "tcp out of order". The 24-cycle hold-off covers only a record that reaches an empty head. The specification now states the order (oldest stamp first, free within 40 ns), which the RTL breaks here.
11. The restore of rcv_nxt for a discarded delivery whose line is not cached takes a miss entry, fetches the line and applies the restore at install. It passes end to end (reboot_uncached_restore), but the message model checked a different rule (a rewind message to the host), so it is not model-checked.
12. Strict upstream priority (model finding M3) holds at link_tx's inputs, and a hit still queued before the frame mover does not stop a class-L message. A connection's own order still holds end to end (upstream_priority passes), because its later segment is parked by the in-order frame mover only after its hit has gone to class H, so its replay cannot pass the hit.
7. Reply time during a flush (scenario hit_during_flush): hits that arrive while a flush-all walks the cache reach the link up to 18.83 us after their last byte against the 10 us bound, because the cache front end serves the walk ahead of frame records (runs/reply-time). Without a flush the first transmission meets the bound (reply_time 9.56 us, hit_behind_exception 9.48 us), but the idle pipeline takes 1.17 us against the 0.60 us assumed, 0.59 us of it in the lookup against 0.18 us. A damaged message's resent copy arrives 11.67 us after its last byte (the specification's bound for it is 15.8 us), and the host takes the messages behind it in order at 11.69 us.
8. Line rate is not met when frames miss (runs/rates). With every frame a miss and a 5 us host (assumed), 5.952 M lookups/s and 71.4 M SRAM words/s are reached, but only 3.59 M frames/s are delivered and 25,836 of 65,536 frames are dropped under "miss table full". An 8 us host gives the same figures, so drops begin below 5 us on this RTL and the onset cannot be placed yet. Over 16,384 connections with dirty victims 3.00 M frames/s are delivered. The context cache completes about 3.6 M misses a second; its install, replay and front-end chains are serial (runs/line-rate gives the planned changes). With every frame a hit, line rate is met.
8. Line rate is not met when every frame misses (runs/line-rate): 5.952 M lookups/s and 71.4 M SRAM words/s are reached, but only 3.58 M frames/s are delivered, and 26,047 of 65,536 frames are dropped under "miss table full". The context cache completes about 3.6 M misses a second; its install, replay and front-end chains are serial (runs/line-rate gives the planned changes). With a warm cache the same rate is met: minimum-size frames over 1,024 cached connections are delivered at 5.953 M frames/s (runs/snapshot). The run at a longer host latency that shows where drops begin is not run yet.
9. Core reset by register (scenario reset_core): the link now stays up and traffic resumes, but frames parked or queued when the core is cleared are not counted under "core reset".
10. Scenario frame_sizes: the FIN-only segment of connection 5, sent on port 1 while its data went to port 0, is counted under "tcp out of order" in some start timings. Whether the cause is cross-port order in the core or the scenario's own timing is not found.
11. The restore of rcv_nxt for a discarded delivery whose line is not cached takes a miss entry, fetches the line and applies the restore at install. The message model checked a different rule (a rewind message to the host), so this one is neither model-checked nor tested end to end.
12. Strict upstream priority (model finding M3) holds at link_tx's inputs, but a hit still queued before the frame mover does not stop a class-L replay, and no test covers M3 end to end.
13. A full held-ACK store (128 ACKs) holds the context cache back instead of dropping the ACK. While the link is down, duplicate ACKs can fill it and stall the core.
14. A tx125 reset flushes the port transmit FIFOs but not the ACKs waiting in the transmit side, which go out afterwards. The specification says the ACK queues are flushed.
13. Scenario ack_store_full: while the host's clock is stopped, a delivery committed before the link is seen down waits at link_tx's class-H input, and the frame mover holds every later frame until the link is back. The port FIFOs then overflow and frames are counted under "rx fifo full" instead of their own reasons. The held-ACK store itself no longer holds the context unit back (it drops the new ACK and counts it per port), but it never fills in that scenario, so its full case is tested in the transmit unit testbench only, and the dropped-ACK count has no statistics slot yet.
14. Each port now has its own tx125 reset synchronizer, so no tx125 logic joins the ports, but that did not lift the tx125 placement estimate: 59.8 and 69.9 MHz on seeds 1 and 2 against 82.4 and 67.3 MHz for the netlist of 19838bc, a spread that hides any effect of the split (runs/txpath-size, placement only). What limits tx125 in the whole design is not found.
15. The downstream transmit-frame queue holds 512 beats (two maximum-size frames) while the transmit credits allow eight frames in flight. Whether a long raise stall can then make the link NAK a TX_FRAME is not shown.
16. Stash entries left by failed inserts are freed only by removes. A command running when the core resets gets no response, and a snapshot abandoned by a core reset gives no done.
15. The downstream transmit-frame queue holds 512 beats (two maximum-size frames) while the transmit credits allow eight frames in flight. Whether a long raise stall can then make the link NAK a TX_FRAME is not shown.
16. A command running when the core resets gets no response, and a snapshot abandoned by a core reset gives no done.
17. The register block lacks MDIO access, the PHY link status, the link state and boot count, the transmit counters, deliveries per port, and a count of link reports dropped at a core reset.
15. The downstream transmit-frame queue holds 512 beats (two maximum-size frames) while the transmit credits allow eight frames in flight. Whether a long raise stall can then make the link NAK a TX_FRAME is not shown.
16. Stash entries left by failed inserts are freed only by removes. A command running when the core resets gets no response.
17. The register block still lacks the counts that doc/interface.rst lists at the end of its Registers section. No scenario moves the stale-report counter, because the core drains its delivery and write-back reports before a core reset by register, so only a report that meets the reset itself is counted. A tx125 reset cuts the frame on the wire without TX_ER (scenario tx_abort_counts).
18. The link receiver counts bad blocks in fixed windows of 256 blocks and never counts a bad block on the last block of a window, so 8 bad blocks in a row are missed at 8 of the 256 possible window phases (found by a bench sweep, not in the CI set). Whether the specification's "8 bad blocks within 256" means fixed or sliding windows is not settled.
19. The 802.1Q VLAN ID is not in the lookup key yet (the release after this one).

### External interfaces (doc/timing_budget.rst)

20. SRAM read capture has -0.52 ns of setup margin at the assumed SRAM and board figures, and RGMII receive on port 1 has -0.04 ns. Both rest on assumed figures that the SRAM part and the board must confirm. Write-data hold on back-to-back writes is 0.08 ns.
21. The DELAYF direction polarity and the 25 ps tap are assumptions of the project's simulation model.
20. RGMII receive on port 1 has -0.04 ns of margin at the assumed figures, which the board must confirm. The SRAM interface closes at the assumed figures, with 0.62 ns as its smallest margin (a write directly after a read); its figures also rest on the assumed SRAM part and board.
21. The DELAYF direction polarity and the 25 ps tap are assumptions of the project's simulation model. The X2 gearing models pass their testbench under Icarus but not under Verilator.

### Checks and tools

22. At top level only the receive ports take an access in the first cycle after their reset, placed there by the testbench (reset_first_cycle). The other domains are fed through FIFOs, synchronizers and settle counters, and their first access comes in cycles 2 to 79 (tb/README.md, Resets at an exact cycle).
23. Yosys warns of loop integers shared between processes (regs_stats, lookup_engine) and of latches on loop indices (up_mux, regs_stats). They are index variables with no logic, but the log is not clean.

### Function, later findings

24. A frame whose RX_DV rises in the last cycle of an rx reset is skipped whole by the MAC, which waits for RX_DV low after reset, and no DROP_PORT_RESET record is written for it because the writer saw no frame open. It is neither delivered nor counted (scenario reset_rx_last_cycle).
25. An ACK keeps the `snd_nxt` of the moment it was built while it is held for its delivery and queued, so one built just before a raise can leave after the host frame with the old sequence number, which the remote discards (scenario snd_nxt_crossing, under the ACK check added with transmit_ack_seq).
26. A cold link restart discards the deliveries in the replay buffer but not the hits still waiting for the frame mover. Hits committed before the host crashed and still waiting for the frame mover are delivered after the cold link-up, where the specification says every committed delivery not yet acknowledged is discarded (scenarios host_reboot and reboot_queued_hit, under the check added with them). The outcome stays consistent, because rcv_nxt keeps those bytes and the host receives them, so either the RTL or the specification must change.
27. A core reset by PLL_LL lock loss does not hold rx0 to rx2 in reset with the core, as the specification says it does. Only port 3 resets at once (through PLL_LR); ports 0 to 2 reset some microseconds later, when their clock monitors find the PHYs' receive clocks stopped by phy_reset_n, so their frame counts are never cleared (scenario reset_lock_loss).
22. The top-level testbench cannot place an access at an exact internal cycle after a reset. The first-cycle access after each reset is checked in the unit testbenches, and only approximately at the top level.
23. Yosys warns of loop integers shared between processes in ctx_unit and queue_credits. They are index variables with no logic, but the log is not clean. flow/synth.sh fails on any inferred latch.
