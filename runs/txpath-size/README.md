# Transmit side: size, ACK flush and per-port tx125 reset

The transmit path was 4,586 LUT4 at 19838bc, about a tenth of the whole
netlist that did not route at 77% of the logic cells (runs/pnr-2). Most of it
was per-slot state in flip-flops behind 128-way multiplexers and wide records
copied between registers. We moved that state into the tables the held-ACK
store already had and streamed the records, without changing what the
transmit side does. The same work made a tx125 reset flush every ACK, made a
full held-ACK store drop the new ACK instead of stalling the context unit,
and gave each port its own tx125 reset synchronizer.

## What changed

| Before | After |
|---|---|
| 128-bit `replaceable` and `dead` vectors and a four-stage kill pipeline at release | a queued cumulative ACK is discarded when it reaches the head of its port's queue and the newest released ACK of its connection is a later slot of the same port, read from the owner and newest tables, which are written at release |
| 288-bit record copied from the store to the builder, then into the builder's own register | four 72-bit words streamed from the block RAM into the builder's register |
| four 32-bit freed counters, four 32-bit reported copies and their compares, a four-way pick | a small count of freed buffers per port, the totals in a 4 x 32 distributed RAM, the ports visited in turn |
| owner table read on two ports (doubled in distributed RAM) | one read port, shared by the two lookups |

The pop side now takes seven states (pick, check, match, compare, decide,
wait, read) against four, so a pop takes at least 11 core cycles, 8.2 M ACKs
a second at 90 MHz, above the 5.95 M a second of four ports of minimum-size
duplicates. That is counted from the states and was not measured.

## Figures

tx_path alone, `tests/txpath/timing.sh SEED` (Yosys `synth_ecp5
-nowidelut`, nextpnr-ecp5 `--out-of-context --placer static`, 120 MHz
target), seeds 1 and 2 side by side:

| Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | TRELLIS_COMB | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|---|
| 19838bc | 3,862 | 481 | 102 | 3,015 | 5 | 5,754 | 105.04 | 105.09 |
| c825aba | 2,669 | 461 | 110 | 2,083 | 5 | 4,585 | 123.17 | 123.55 |
| 7591f9d | 2,688 | 481 | 110 | 2,087 | 5 | 4,676 | 125.60 | 132.82 |

With plain `synth_ecp5` (the method of the earlier figure of 4,604) the LUT4
count goes from 4,586 to 2,705 (7591f9d), and PFUMX from 865 to 218. The first version
of the new store reached only 71 MHz: the newest table's block RAM output
went straight through the owner table into the free-list counters. Copying
that output first, as the held list already does, and then registering the
builder's busy ports and splitting the host-frame raise check gave the
figures of c825aba, with the owner table's read address in a register.
7591f9d adds the ACKs on their way to a port to the port's limit of 8 (the
txpath flush test saw 10 ACKs in one port before), which costs the 20 CCU2C
of its four small adders. The limit was not checked at 19838bc.

port_tx alone, `tests/port/timing.sh port_tx SEED` (plain `synth_ecp5`,
targets 167 MHz tx125 and 120 MHz core):

| Commit | tx125 seed 1 | tx125 seed 2 | core seed 1 | core seed 2 |
|---|---|---|---|---|
| 19838bc | 189.00 | 171.06 | 154.99 | 151.15 |
| faa1ceb | 189.04 | 185.39 | 150.35 | 150.88 |

The cut-frame skip first put a 10-bit subtraction in front of the idle
state's read and gave 165.95 MHz on seed 2. The flag is now registered, and
a skipped record passes one clock through the gap state so that the flag
follows the read pointer.

The whole design, `flow/synth.sh` and `flow/pack.sh` (nextpnr `--pack-only`):

| Commit | LUT4 | CCU2C | FF | DP16KD | TRELLIS_COMB after packing |
|---|---|---|---|---|---|
| 19838bc | 48,076 | 4,361 | 35,280 | 141 | 66,822 (79.9%) |
| 7591f9d | 46,719 | 4,349 | 34,231 | 141 | 65,553 (78.4%) |

## tx125 across the ports

The only tx125 logic that joined the ports was the reset: one synchronizer
in `toe_resets` drove the synchronous resets of all four `port_tx` units,
three beside bank 1 at the top and one beside bank 4 at the bottom. Each
port now has its own synchronizer with the same causes (`rst_tx125_port`),
so every tx125 register and net belongs to one port: its MAC, its FIFO read
side and pointer crossings, and its RGMII output cells. The clock itself
stays on the primary network.

The split did not lift the placer's tx125 estimate. We placed both netlists
above with the committed constraints and `--placer static --no-route`, one
seed at a time (no routing, so no path is printed for an estimate):

| Netlist | tx125 seed 1 | tx125 seed 2 | core seed 1 | core seed 2 |
|---|---|---|---|---|
| 19838bc | 82.38 | 67.31 | 46.19 | 42.53 |
| 7591f9d | 59.82 | 69.89 | 43.47 | 48.43 |
| 7591f9d with one synchronizer for all four ports | 59.16 | not run | 49.15 | not run |

The same netlist moves by 15 MHz between seeds, and on seed 1 the netlist
of 7591f9d gives 59.8 MHz with the split and 59.2 MHz with one synchronizer
(a copy with every port on `rst_tx125[0]`, not committed), so the shared
reset was not what held tx125 down. What limits tx125 at this fill is not
found. The paths that cross the die are still there by design: each port's
FIFO block RAM is written from the core and read in tx125, so the placer
pulls it between the core logic and the port's MAC.

## Checks

`tests/txpath/run.sh` (53 checks, Verilator and Icarus), `tests/port/run.sh`
(27), `tests/io/run.sh` (19), `flow/lint.sh` clean, and `JOBS=2
tests/top/run.sh` at 7591f9d: 24 of 28 scenarios pass, with frame_sizes,
reply_time, reset_core and the new ack_store_full listed as known misses.
The new checks were each seen to fail on a bad design: the txpath flush
test with the purge start tied low, the full-store test (a time-out) with
the drop path removed, the random-traffic test with the replacement check
comparing only the owner's port, the port test `tx_cut` and the extended reset_tx125
scenario (23 ACKs leave within 40 us of the reset) on the RTL of 19838bc.
