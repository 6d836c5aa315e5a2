# Transmit side: a spare behind each port register

A trial route of the whole design on seed 1 reached 66.28 MHz in the core
clock, and its worst path crossed the die twice between tx_path in the middle
and port 2's register at the bottom edge:

```
clk-to-q 0.40        core.transmit.skid_valid
routing  3.27  3.66  Net core.transmit.skid_valid (96,47) -> (28,45)
routing  5.52  9.36  Net core.transmit.host_data[47] (28,45) -> (106,44)
routing  0.73 10.27  Net core.transmit.port[2].ack_limit_LUT4_A_Z_LUT4_D_Z[2] (106,44) -> (105,43)
routing  1.40 11.85  Net core.transmit.host_frame.shape_good_..._D[1] (105,43) -> (96,47)
setup    0.00 15.09  core.transmit.host_frame.raise_conn_id CE
1.29 ns logic, 13.79 ns routing
```

The port register's ready (`!stage_valid || fr_ready`) went straight back to
the host frame path and the builder as `host_ready` and `ack_ready`, and the
host start check (`start_open[in_data[47:46]]`) mixed the header beat with
the port's admission terms, which the placer put beside port 2. Both now see
only flops. Each port register has a spare of the same width behind it, which
takes a beat only when the register cannot, and the ready given back is the
spare's empty flag. The host start uses a per-port flop of the admission
terms set a clock before. A start closes the port to the ACK queue in its own
clock, because the queue's pick is itself a clock late. In tx_host_frame the
connection ID, length and port of the header load in every clock between
frames, so their enable is the body flag.

## Figures

`tests/txpath/timing.sh 1` and `2`, out of context, target 120 MHz. The
script did not read `reset_fanout.v` since the reset copies were merged, so
it failed at synthesis on main, and it reads it now. The "before" runs used
that fixed script on the RTL of main (b6afa0a).

| tx_path | seed 1 (MHz) | seed 2 (MHz) | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|
| b6afa0a | 129.68 | 127.21 | 2,730 | 481 | 2,474 |
| b797e24 (spare, host start flop) | 125.23 | 125.57 | 3,071 | 481 | 2,794 |

The worst path out of context stays inside the held-ACK store's pick
(`pop_turn` to `owner_address` and `list_purge`, 7.71 to 7.99 ns on all
four runs). LUT4 levels from `tests/txpath/levels.py`, seed-1 netlists:

| Flop input | b6afa0a | b797e24 |
|---|---|---|
| `raise_conn_id` CE | 7, from `ack_queue.list_count` | 0, from `body` |
| `host_frame.body` | 7, from `ack_queue.list_count` | 6, from `dn_txf_data[47]` |
| `skid_valid`, `txf_open` | 8 and 9, from `ack_queue.list_count` | 5 and 6, from `dn_txf_data[47]` |
| `builder.beat` enable | 8, from `fr_ready[0]` | 8, from `fr_valid[2]` |

The signals to the ports still leave flops (`fr_valid`, `fr_data`,
`fr_last`, `fr_bytes` pass), and the signals coming back from the ports
still reach at most 8 levels.

## Checks

`tests/txpath/run.sh` passes 67 of 67 (63 before). Two cases are new. In the
first, port 3 holds the last beat of a host frame with the tx125 clock
stopped, an ACK for port 3 waits in the spare behind it, and the reset must
withdraw it. In the second, 48 host frames for port 0 start 0 to 47 clocks
after an ACK for port 0 is requested, and a monitor counts every clock in
which the builder works for a port that carries a host frame. The host frame
tables of the testbench grew from 64 to 128 frames for it.

| Bad copy of tx_path | Result |
|---|---|
| the spare is withdrawn only with an ACK's first beat in the register | fails the first new case in both simulators (the ACK leaves after the reset) |
| a host start does not close the port to the ACK queue | fails the second new case in both simulators (7 clocks with both on port 0), and every other case passes |

`tests/port/run.sh` passes 28 of 28 and `flow/lint.sh` is clean.

`BUILD=... JOBS=2 tests/top/run.sh` of b797e24 gives 43 passed and 1 failed,
with the 7 listed misses as XFAIL. The failure is reboot_uncached_restore:

```
FAIL reboot_uncached_restore: line 25: frame 1006 (connection 2448, kind 5) ended at 114.807 us,
before the host crashed at 127.713 us, and was delivered after the cold link-up at 190.479 us
```

The device model built from main (b6afa0a) fails this scenario with the same
line, so it comes from the commits merged before this change, and it is not
in the list of known misses. It looks like the known issue in which a committed hit
waiting for the frame mover is not discarded by a cold restart. The
reply-time scenarios give the same worst first transmission on both builds:

| Scenario | b6afa0a (us) | b797e24 (us) |
|---|---|---|
| reply_time | 9.60 | 9.60 |
| hit_behind_exception | 9.40 | 9.40 |
| hit_during_flush | 9.67 | 9.67 |

`flow/synth.sh` of the whole design at 950c06e passes its checks with 43,638
LUT4, 4,275 CCU2C, 34,825 FF and 184 DP16KD. Main was not synthesized whole
for comparison.

## Not checked

The whole design has not been placed and routed with this change, so the
routing it saves is only argued from the structure.
