# Context cache alone at 120 MHz

On commit 9233704 the context unit placed and routed alone at 89.1 and
88.0 MHz (seeds 1 and 2) against the 120 MHz aim. We worked down its
critical paths in four rounds without adding a clock to any step of a
miss: every change is a retiming, so the unit does exactly what it did
before, cycle for cycle. The unit now reaches 101.6 and 98.0 MHz, and the
aim is still missed.

```
CTX_BUILD=build/tN tests/ctx/timing.sh 1 2
```

## Causes and fixes

Routing made up 8 to 9 ns of every worst path. The paths were short in
LUT levels but ran from one end of the unit to the other, mostly from a
late handshake into a wide clock enable or into the 64 miss entries.

The replay engine re-read the state of the entry it had picked, through a
64-way multiplexer, before loading its registers. The only service bit
that can fall is the one of the entry the engine is walking, at its last
pop, so that entry is now left out of the pick while the walk lasts and
the engine takes the pick as it comes (an assertion checks that the pick is
always in service). In the same way the fill engine's look at its entry's
state became one register in the miss table that follows the entry's
fetching state, and the command slot pick is registered from the slots as
the clock's completion leaves them.

Several wide registers loaded only on a late decision although nothing
read them in between. The issue register, the stage-one fields, the command
slot fields and most item fields now load in every clock in which they are
not read, and only the valid flags wait for the decision. The write-back
header loads in every idle clock of the sender, which shows no beat there.

Block RAM outputs (4.1 to 4.3 ns from the clock) fed long logic. The
write-back sender now selects its next buffer word with a one-hot register,
the TCP step compares W6 in six 8-bit parts joined after its first
register, and the pseudo-LRU bits are read with the tags in the probe clock
instead of a clock earlier, which also takes the item choice and a write
bypass off that RAM's address. The core-reset count of fetching entries is
summed over two clocks from the look clock, since only an applied fetch can
add one before the front clock.

| Commit or round | Worst path (seed 1, seed 2) | LUT4 | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| 9233704 | miss entry state through the replay engine's check of its pick into its clock enables (11.22 and 11.37 ns) | 12,504 | 7,636 | 89.1 | 88.0 |
| first round | core-reset count of fetching entries, 64 bits in one clock (10.92 ns); write-back buffer RAM through an 8-way word select (10.80 ns) | 12,653 | 7,701 | 91.6 | 92.6 |
| second round | line RAM through the W6 compare (10.49 ns); front-end state through the fetch handshake into the timeout's fetch overlap (10.96 ns) | 12,710 | 7,745 | 95.3 | 91.3 |
| 3990484 | fill window through the fill accept into the entry states (10.43 ns); issue through the install decode into the entry states (10.40 ns) | 12,560 | 7,753 | 95.9 | 96.2 |
| 282747e | restore queue count through the delivery-done handshake and the replay's drop job into its drop reason (9.84 ns); issue into the entry states (10.20 ns) | 12,643 | 7,803 | 101.6 | 98.0 |

Every round kept 527 or fewer CCU2C, 403 DPR16X4 and 129 DP16KD. The last
slack histograms start at -1.5 and -1.9 ns against -2.9 and -3.0 ns before.

```
282747e seed 2:
  clk-to-q  0.40  0.40 Source pipeline.commit_room_TRELLIS_FF_Q.Q
   routing  2.42  5.69 Net issue_now (54,60) -> (49,31)
   routing  1.26  7.14 Net iss_install_LUT4_C_Z[1] (49,31) -> (59,35)
   routing  0.93  8.24 Net misses.replay_at[13] (59,35) -> (65,35)
     setup  0.00  10.20 Source misses.entry[13].state_TRELLIS_FF_Q_2.CE
1.84 ns logic, 8.36 ns routing
```

## What is left

The issue of an operation is decided late in its clock and goes to every
entry's state, because an install turns its entry to replaying at the
issue, which the very next probe must see. The replay engine's drop job
waits on the delivery-done and restore handshakes. The picks of the miss
table (service, waiting, end, timeout) and the connection match are still
11 LUT levels in the netlist. Moving any of these by a clock would change
when an entry is replayed or freed, so each needs its own proof that a miss
costs no more.

## Checks

The unit testbench was run with a monitor (not committed) that prints
every output port of ctx_unit, the miss entries' states and flags, the
front end's state and item, the pipeline's issue flags, the replay, fill
and write-back states and the command slots, once a clock. On commit
282747e the main (149,175 clocks), review and change cases give traces
identical to those of commit 9233704, with the write-back message data
masked while its valid is low, so no miss costs a clock more. The front
end spends 624 clocks on 48 misses (13.0 a miss) in both. The review case
fails the same 8 checks of the listed faults in both.

The new assertions stop the testbench when a replay pick is out of service,
the fill head's tracked state or the registered slot pick disagrees with
the live one, the core-reset count of fetching entries is wrong, a decision
meets a full issue register, a write-back beat is offered in the idle state
or an install issues with another entry decoded. None fired in the unit or
top-level runs. Four of them were seen to fail on copies of the RTL with
their fact broken: the replay skip removed, the fill accept left out of the
tracked state, the completion left out of the slot pick, and the first
eight entries left out of the cancel count (main case). A copy without the
fetch applied in the look clock passed the main and review cases, so that
term of the count is not exercised by the unit testbench. The issue
register, idle beat and install decode checks were not tried on a bad copy.

The TCP step's own testbench (tb_tcp_rx_update of tests/core/run.sh, run
alone) passes its 8 cases at the three latencies after the W6 change.

The top-level testbench (`BUILD=build/top JOBS=2 tests/top/run.sh`,
commit 282747e) passes 44 checks with its 7 listed misses. reset_core
fails with the same line as on commit 9233704 (host memory rcv_nxt of
connections 146 and 147). The worst first transmissions are 9.60 us
(reply_time), 9.67 us (hit_behind_exception) and 9.63 us
(hit_during_flush), as before. The rate runs and the Murphi models were not
run, since no stall or bypass of the front end changed and the unit's
cycles did not change.

## Decision FIFO write stage, commit 48cd8a2

In the routed whole design (netlist b6afa0a with the reset copies merged,
seed 2) the core's worst path ran from the credit counts through the
commit's credit select and `commit_deliver` into the decision FIFO's block
RAM data input, with 2.5, 2.2, 2.4 and 2.9 ns of routing. queue_credits now
registers `credit_ok` from the next count, and ctx_pipeline writes the
decision FIFO from a register stage, so the block RAM's DIA and DIB inputs
are all driven by flip-flops. The front end's room test adds the staged
record to the count. A disposition leaves one clock later.

| Commit | Seed 1 (MHz) | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|
| 97f8dca | 101.7 | 12,580 | 527 | 7,813 | 129 |
| 48cd8a2 | 101.2 | 12,482 | 537 | 7,878 | 129 |

Alone, the worst path lies elsewhere on both (the write-back buffer RAM into
`msg_data` before, line RAM word 6 back into itself after), so the change
shows only in the full device. `tests/ctx/run.sh` and the top-level
scenarios give the same results as before, and a simulation check that
stops on a staged record meeting a full FIFO fired once with the commit
room test raised to 16 (ack_store_full). Seed 2 was not run.
