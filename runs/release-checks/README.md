# First run of the release checks

`make full` (flow/full.sh) cleans the build folder and runs every release
check in turn: synthesis, packing, place and route on four seeds, the
protocol models, `make rates`, line coverage, the gate-level smoke test and
the four-state reset check. Each check is judged and a check that cannot run
fails. The three new checks were run once each on the RTL of commit 19838bc,
which the commits of this record leave unchanged. Place and route on four
seeds, the models and `make full` end to end were not run. The Makefile has
no `rates` target yet, so `make full` fails that check.

| Check | Command | Result |
|---|---|---|
| Line coverage | `make coverage` | 89.5% against 90% (not met) |
| Four-state reset check | `make reset4state` | 18 of 19 pins and enables pass; `sram_a` fails |
| Gate-level smoke test | `make gatesim` | passes (DP16KD model check and smoke.scn) |
| Place-and-route judge | `flow/full.sh --judge-pnr DIR` | checked on hand-made run folders only |

## Line coverage

The top-level testbench was built with `--coverage-line` and ran the 27 CI
scenarios. `make coverage` on commit aff9cbe took 9 min 44 s with one job at
a time, and an earlier run with two at a time took 7 min 7 s and gave the
same figures. The scenarios gave the same verdicts as in CI (24 pass, and
frame_sizes, reply_time and reset_core fail as listed). verilator_coverage
merged the 27 runs, and only the files of `flow/rtl_files.sh` count.

```
Total: 5134 of 5734 lines, 89.5%.
FAIL line coverage 89.5% is below 90%
```

| Unit | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/core | 887 | 1002 | 88.5% |
| rtl/ctx | 1307 | 1406 | 93.0% |
| rtl/io | 122 | 122 | 100.0% |
| rtl/link | 1016 | 1101 | 92.3% |
| rtl/lookup | 633 | 847 | 74.7% |
| rtl/port | 675 | 736 | 91.7% |
| rtl/top | 58 | 76 | 76.3% |
| rtl/txpath | 436 | 444 | 98.2% |

The gaps are functions that no CI scenario reaches. table_snapshot (27%) and
lookup_snapshot (48%) are never started, because no scenario requests a
snapshot. lookup_update (66%) never displaces a key, uses the stash or fails
an insert. mdio_poll (53%) never polls, because its period is longer than
any scenario and no scenario asserts the PHY interrupt. cmd_router (76%)
never refuses a malformed or unknown command.

Verilator also counts the 31 lines of the two constant functions in
link_crc.v and lookup_hash.v, which are evaluated at elaboration and can
never be hit. The figure above is the tool's own and includes them. Without
them it would be 90.0%, which is no margin, so the gaps above still need
scenarios. Four structural files (toe_clocks, port_gray_decode, port_rx,
huningue_toe) have no line points at all.

## Four-state reset check

Icarus runs the top level with the sim/ecp5 models, every input at a
defined level, all clocks running and the simulation-only monitor window and
training dwell. Each output pin and each pin enable is checked from 50 ns
after the reset of its own clock domain ends, for 20 us after the last
domain leaves reset. The run took 30 s. Nothing is initialized for it, and
every register starts unknown. The RTL's three initial blocks (the zeroed
RAMs of tx_ack_queue and link_tx, and the fetch counter of ctx_unit) are
values that synthesis keeps.

```
FAIL sram_a: unknown at 2694000 ps, 50000 ps after the sram125 reset, value 00000000000000000xxxxxxxxxxxxxxxxxxx
reset4state: 18 passed, 1 failed
```

The address pins are unknown until the SRAM controller issues its first
command, 184 ns after the sram125 reset ends. Their source is the read
register `r_data` of the command FIFO (lookup_async_fifo), which has no
reset and is loaded only with a command. It feeds `head_addr` and `ctl_a`
in sram_ctrl, which is loaded on every cycle, and then the address output
registers of sram_io. CE# is high during this time, so the SRAM ignores the
address. In the device the register powers up at zero, so the pins show
address 0. A reset of `r_data`, an initial value of zero (which Yosys keeps
as the power-up value), or loading `ctl_a` only on an issue would clear the
failure. None is made here. The hardware values of the two parameters
(`RESET4STATE_HARDWARE=1`, 322 us in 225 s) give the same result.

The check was seen to fail once on a planted fault. With the reset of the
MDC level register removed from a copy of mdio_poll.v, it reported `mdc`
unknown from the start of its check.

## Gate-level smoke test

The netlist comes from `build/synth/huningue_toe.json` by write_verilog and
is built into the top-level testbench with Verilator. The fabric cells take
the models of `cells_sim.v` where Yosys installs them. The DDR, delay, PLL
and clock cells take the sim/ecp5 models as in the RTL testbench. Three
changes were needed on the way:

- `cells_sim.v` holds only a black box of DP16KD, so sim/gate/DP16KD.v
  models it. A first check synthesizes every block RAM shape of the design
  alone (26 DP16KD in the seven configurations of the netlist, among them
  the 36-bit and the mixed 9/18-bit ones) and compares 19,999 cycles of random reads against the
  RTL. A copy of the model with the two halves of a 36-bit write swapped
  fails it.
- The Yosys model of TRELLIS_IO tests its enable against Z, which Verilator
  cannot build as a top-level tristate. The 38 bidirectional buffers are
  turned back into BB and take the sim/ecp5 model.
- With its long names the netlist gave 430 MB of C++, and the compile was
  heading past an hour at two jobs. Hiding internal names, one
  initialization loop in the DP16KD model and split long functions brought
  it to 107 MB.

smoke.scn (tests/cases/gate) brings the link up with the hardware start-up,
inserts a connection, and sends a frame that misses, is filled and replayed,
and then two hits on two ports. The counters are read back and checked.
The same netlist built with the faulty DP16KD model above failed it:

```
FAIL smoke: line 9 (wait): time-out at 865.13 us waiting for command responses (link up, 0 SRAM writes and 7 reads so far)
```

| Run | Build | Simulated | Wall time |
|---|---|---|---|
| RTL, hardware parameters | 4 min 40 s (one job) | 721.2 us | 16.6 s |
| Netlist, `make gatesim` on commit 173d561 | 22 min 51 s (two jobs) | 721.2 us | 80 s |
| Netlist, first passing run | 25 min (two jobs) | 721.2 us | 123 s |

The machine was shared with other runs, so the wall times vary.

## Place-and-route judge

`flow/full.sh --judge-pnr DIR` runs `flow/check_timing.py` on each seed's
folder in a fresh process and needs all four seeds reported, the committed
seed met and at least one other met. Hold is judged from nextpnr's own
"Hold/min time violations" count and any ERROR in its log. It was run on
hand-made folders with report.json and nextpnr.log only.

| Seeds | Verdict |
|---|---|
| 1 met, 2 with 3 hold violations, 3 missing, 4 core at 85.5 MHz | fails: 3 of 4 reported, no other seed met |
| as above, with 3 met | passes |
| 1 and 4 core at 85.5 MHz, 2 hold, 3 met | fails: committed seed missed |

nextpnr prints no hold line when it finds no violation, so a clean hold
verdict rests on nextpnr having run its minimum-delay analysis, which the
log does not show.

## Second run of coverage and the four-state check

After the fixes that followed, the four-state check passes 19 of 19
(`tests/reset4state/run.sh` on commit efe7294). The SRAM address register
now loads only with a command and resets to zero, and the upstream
framer's block register resets, which also cleared an unknown `up_data`
that the check found once the host link's framer had changed.

`make coverage` on commit 5fce456, with the 47 CI scenarios of that commit
(four at a time), reached the target:

```
Total: 5709 of 6089 lines, 93.8%.
PASS line coverage 93.8% (target 90%)
```

| Unit | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/core | 993 | 1039 | 95.6% |
| rtl/ctx | 1419 | 1467 | 96.7% |
| rtl/io | 120 | 120 | 100.0% |
| rtl/link | 1057 | 1131 | 93.5% |
| rtl/lookup | 806 | 979 | 82.3% |
| rtl/port | 737 | 755 | 97.6% |
| rtl/top | 119 | 119 | 100.0% |
| rtl/txpath | 458 | 479 | 95.6% |

The lookup unit is lowest because `lookup_update` (74.4%) sees no failed
displacement walk in the CI set, and `lookup_hash` and `link_crc` count
lines of functions that only run at elaboration. The gate-level smoke test
was not run again.

## Commit ddb3e4b

The release steps were run one by one on the RTL of commit ddb3e4b (the RTL
of commit 63b6e08), each with its own build folder, beside place-and-route
seeds. `make full` was not run end to end, because its four seeds of place
and route do not finish while seeds diverge (runs/pnr-7).

| Check | Command | Result | Time |
|---|---|---|---|
| Line coverage | `flow/coverage.sh` (three jobs, the 51 CI scenarios) | 94.3%, 6,136 of 6,504 lines | 6 min 15 s |
| Four-state reset check | `tests/reset4state/run.sh` | 19 of 19 | 48 s |
| Gate-level smoke test | `tests/gatesim/run.sh` on the netlist of `flow/synth.sh` (two jobs) | 2 of 2: the DP16KD model against the RTL memories, and smoke.scn on the netlist | 19 min 2 s |
| Protocol models | `make model` at commit 63b6e08 (rumur 2025.02.02, four verifier threads) | all five runs: no error | 7 min 10 s |

```
Total: 6136 of 6504 lines, 94.3%.
reset4state: 19 passed, 0 failed
build: 977 s
run: 108 s, smoke: 721.3 us simulated in 108.1 s, 3524033 evaluations
gatesim: 2 passed, 0 failed
messages-commands: 3250348 states, 22980988 rules fired in 178s. No error found.
```

The netlist of this run was synthesized from ddb3e4b in another folder than
that of 63b6e08. The two differ only in the source paths of their `src`
attributes.

| Unit | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/core | 1120 | 1166 | 96.1% |
| rtl/ctx | 1601 | 1643 | 97.4% |
| rtl/io | 129 | 129 | 100.0% |
| rtl/link | 1118 | 1184 | 94.4% |
| rtl/lookup | 806 | 979 | 82.3% |
| rtl/port | 745 | 763 | 97.6% |
| rtl/top | 117 | 117 | 100.0% |
| rtl/txpath | 500 | 523 | 95.6% |

The files below 85% are those of the last run, with cmd_router (82.8%,
no malformed or unknown command in the CI set) added.

## Commit 5e46533

The release steps were run one by one after the link, credit, parking,
restore and crossing repairs, each with its own build folder, beside the
place and route of runs/pnr-8 and a CI run. The RTL is that of a6c1c7d, and
the gate-level test used the netlist of `flow/synth.sh` at a6c1c7d. `make
full` was not run end to end, because seeds 1 to 3 of its four diverge.

| Check | Command | Result | Time |
|---|---|---|---|
| Line coverage | `flow/coverage.sh` (three jobs, the 58 CI scenarios) | 94.6%, 6,199 of 6,555 lines | 3 min 32 s |
| Four-state reset check | `tests/reset4state/run.sh` | 19 of 19 | 16 s |
| Gate-level smoke test | `tests/gatesim/run.sh` (two jobs) | 2 of 2 | 12 min 27 s |
| Protocol models | `make model` (rumur 2025.02.02, four verifier threads) | all five runs end with status 0 | 5 min 4 s |
| Rate runs | `make rates` | 4 of 5 met, fetch_latency_8us missed as before (runs/rates) | 10 min 4 s |

```
Total: 6199 of 6555 lines, 94.6%.
reset4state: 19 passed, 0 failed
build: 663 s
run: 55 s, smoke: 721.4 us simulated in 55.4 s, 3524218 evaluations
gatesim: 2 passed, 0 failed
	3250348 states, 22980988 rules fired in 134s.
```

| Unit | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/core | 1128 | 1172 | 96.2% |
| rtl/ctx | 1642 | 1678 | 97.9% |
| rtl/io | 127 | 127 | 100.0% |
| rtl/link | 1122 | 1188 | 94.4% |
| rtl/lookup | 809 | 982 | 82.4% |
| rtl/port | 745 | 763 | 97.6% |
| rtl/top | 117 | 117 | 100.0% |
| rtl/txpath | 509 | 528 | 96.4% |

## Commit a984afa

The release steps were run one by one on the RTL of the restart repairs
(commit 007d82f, merged with the scenarios that test them), in a clean
checkout with its own build folder, beside place-and-route trials. The
gate-level test used the netlist of `flow/synth.sh` at that commit. The
model run was taken again after rumur had been installed on the machine,
because the first attempt found no rumur and failed.

| Check | Command | Result | Time |
|---|---|---|---|
| Line coverage | `make coverage` (the 61 CI scenarios of a984afa) | 94.7%, 6,230 of 6,578 lines | 5 min 36 s |
| Four-state reset check | `make reset4state` | 19 of 19 | 37 s |
| Gate-level smoke test | `make gatesim` | 2 of 2 | 23 min 27 s |
| Protocol models | `make model` (rumur 2025.02.02, four verifier threads) | all five runs end with status 0, the longest in 174 s | 6 min 29 s |
| Rate runs | `make rates` | 4 of 5 met, fetch_latency_8us missed as before (runs/rates) | 10 min 43 s |

```
Total: 6230 of 6578 lines, 94.7%.
reset4state: 19 passed, 0 failed
build: 896 s
run: 60 s, smoke: 721.8 us simulated in 60.3 s, 3526484 evaluations
gatesim: 2 passed, 0 failed
	3250348 states, 22980988 rules fired in 174s.
```

| Unit | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/core | 1132 | 1176 | 96.3% |
| rtl/ctx | 1643 | 1680 | 97.8% |
| rtl/io | 127 | 127 | 100.0% |
| rtl/link | 1144 | 1205 | 94.9% |
| rtl/lookup | 813 | 982 | 82.8% |
| rtl/port | 745 | 763 | 97.6% |
| rtl/top | 117 | 117 | 100.0% |
| rtl/txpath | 509 | 528 | 96.4% |

The model's longest run took 174 s here against 134 s before with the same
state count, because the machine was shared with ten place-and-route runs.
