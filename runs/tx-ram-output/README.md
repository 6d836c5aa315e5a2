# Transmit MAC: a register of its own on the frame RAM output

In routed runs of the whole design the tx125 clock (8 ns) fell short at
about 116 to 120 MHz. On one seed the worst path started at port 3's frame
RAM, with the block RAM's 4.1 ns clock-to-output followed by 4.24 ns of
routing into `next_word`, `header` and `skip_record`. Those registers belong
to the logic that uses them, and the placer pulls them toward it and away
from the RAM.

## Change

The RAM output now goes into `mem_rd_word`, 64 flops that take
`mem_rd_data` in every clock with no enable, no reset and no other input.
Their only input net comes from the EBR, so they can be placed beside it.
`next_word`, `header` and `skip_record` are loaded from `mem_rd_word`, a
clock later than before.

The data words had slack to spare. A word read at lane 0 is not used until
the next lane 0, so its load moves one clock later (`fetch_returned` now
sits between `fetch_issued` and `next_load`). The first word after T_DECIDE
is read in the first preamble clock and is in `next_word` from the fourth,
five clocks before the first T_DATA clock.

The header had no slack, because T_DECODE took it in the clock after the
read. The 12-byte gap between back-to-back frames is eight clocks of T_GAP
and four of T_IDLE, T_HEADER, T_DECODE and T_DECIDE, and we kept all of
them. Instead the header read is issued a clock earlier. The read enable is
set in the last clock of T_GAP and in every clock of T_IDLE, with
`read_point` as the address. The read made in the clock in which T_IDLE
sees `record_waiting` is the one that reaches T_DECODE through
`mem_rd_word`. `read_point` moves only on leaving T_FCS or T_DECIDE, on an
abort and on `restart_tx`. After any of the first three, T_GAP runs for at
least one clock, so its last clock already reads from the new
`read_point`. `restart_tx` holds the read enable off and clears
`record_waiting` for a clock, so T_IDLE cannot take a header before a read
from the cleared `read_point` has been made. The other reads return words
that are never used, and reading has no side effect. The state machine is
unchanged, so the flush and skip timing in port_tx's comments still holds.

One cost is that the read port is now enabled in every idle clock, which
takes some EBR power while a port has nothing to send. It was not measured.

## Checks

| Check | Before (97f8dca) | After |
|---|---|---|
| `tests/port/run.sh` | port: 28 passed, 0 failed | port: 28 passed, 0 failed |
| `tests/txpath/run.sh` | txpath: 67 passed, 0 failed | txpath: 67 passed, 0 failed |
| `tests/top/run.sh` (`JOBS=3`) | top: 46 passed, 0 failed, the 5 listed misses XFAIL | top: 46 passed, 0 failed, the 5 listed misses XFAIL |

The txpath log and every scenario log of the top-level run are identical
before and after. The port testbench already checks the gap as the
specification gives it (Budgets, Line rate). Every case requires at least 12
idle clocks between frames, and `tx_back_to_back` requires exactly 12
between its 60 frames of 60 to 64 bytes. We tried it on three broken copies
of the new port_tx:

| Fault | Result |
|---|---|
| one more clock in T_IDLE (gap 13) | `tx_back_to_back FAIL`, "gap of up to 13 clocks between back-to-back frames" |
| one clock less in T_GAP (gap 11) | all 7 cases FAIL, "inter-frame gap of 11 clocks" |
| data word loaded a clock early (`next_load` from `fetch_issued`) | all 7 cases FAIL on frame contents |

We also ran the previous and the new port_tx side by side in Icarus on the
same random stimulus, comparing every output after each edge of either
clock. The stimulus had frames of 1 to 262 words with random lengths and
pacing, tx125 resets of 1 to 60 clocks, core resets of 1 to 20, and core
periods from 7 to 16 ns. Six runs of 400,000 tx125 clocks, with about 5,400
frames on the wire, showed no difference. Given the gap-13 copy, the same comparison
reports 72,103 mismatches within 50,000 clocks. This harness is not kept in
the repository.

## Figures

Out-of-context runs of `tests/port/timing.sh port_tx SEED` (plain
`synth_ecp5`, targets 167 MHz tx125 and 120 MHz core). The 0fd8ad8 row comes
from *Transmit side: registered crossing between tx_path and the ports*
(Figures). Since then the second-level reset copies
have changed port_tx, so 97f8dca was routed again as the baseline. nextpnr
gives the same figures when a run is repeated.

| Commit | tx125 seed 1 | tx125 seed 2 | core seed 1 | core seed 2 | LUT4 | PFUMX | CCU2C | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| 0fd8ad8 | 181.36 | 178.67 | 203.71 | 203.29 | 621 | 57 | 120 | 840 | |
| 97f8dca | 180.77 | 189.11 | 193.39 | 194.55 | 636 | 68 | 120 | 843 | 2 |
| with `mem_rd_word` | 190.08 | 189.43 | 205.76 | 204.96 | 619 | 52 | 120 | 908 | 2 |

With `synth_ecp5 -nowidelut`, as the whole design is built, port_tx goes
from 609 to 613 LUT4 and from 843 to 908 FF, so the four ports add 260
flip-flops. The core side is unchanged, and its figures move with placement
alone.

Before the change the worst tx125 path on each seed left the RAM:

```
seed 1  clk-to-q  4.26  4.26 Source frame_ram.mem.0.0.DOB2
        routing   0.97  5.23 Net mem_rd_data[20] (64,46) -> (63,50)
        setup     0.00  5.53 Source skip_record_TRELLIS_FF_Q.DI
seed 2  clk-to-q  4.26  4.26 Source frame_ram.mem.0.0.DOB16
        routing   1.02  5.29 Net mem_rd_data[34] (62,46) -> (62,42)
```

After it, seed 1 ends in the state machine (`state` into the clock enable
of `fetch_addr`, 5.26 ns, 4.15 ns of it routing). Seed 2 ends in the new
stage itself:

```
seed 2  clk-to-q  4.26  4.26 Source frame_ram.mem.0.0.DOB15
        routing   1.02  5.28 Net mem_rd_data[33] (60,46) -> (58,48)
        setup     0.00  5.28 Source mem_rd_word_TRELLIS_FF_Q_33.M
```

In an out-of-context run the RAM already sits near its logic, so the gain
there is small. The stage now holds nothing but the EBR's 4.26 ns and a
short route, about 190 MHz.

## Not checked

The whole design was not routed with this change. The 4.24 ns route that
prompted it exists only there, so whether `mem_rd_word` is placed beside
each port's EBR, and what tx125 then reaches, is still open.
