# Context protocol model runs

All runs used rumur v2025.02.02-1 and gcc 12.4.0 (`-O2 -mcx16 -pthread`), with verifiers generated for 2 threads, on the shared 15-core machine. Times are the verifier's own and vary by a few seconds between runs. The models and what they leave out are described in the model README.

## Final runs

`make -C model clean model` exited 0 in 5 min 41 s, compilation included.

| Run | States | Rules fired | Time | Result |
|---|---|---|---|---|
| messages-restarts | 549,180 | 4,214,796 | 47 s | no error |
| messages-commands | 1,426,934 | 10,133,590 | 105 s | no error |
| messages-fetch | 400,653 | 2,065,254 | 21 s | no error |
| messages-transmit | 1,518,674 | 11,024,346 | 90 s | no error |
| pipeline | 642,360 | 2,531,340 | 15 s | no error |

Each result includes the liveness check ("everything drains", "pipeline drains").

## Planted bugs

`make -C model -k model-bugs model-counterexamples` exited 0 in 2 min 12 s, so every planted bug was caught and every fix, taken out, gave its counterexample back.

| Bug | Run settings | States to error | Reported |
|---|---|---|---|
| Fill installs on connection ID alone | fetch | 5,738 | fill for a miss entry that is not waiting for it |
| Duplicate ACK released without waiting | restarts | 118 | TCP ACK released for data the host link has not acknowledged |
| Host write-back overwrites snd_nxt | transmit | 53,718 | host snd_nxt went backwards |
| Miss entry freed when its last frame replays | restarts | 1,953 | delivery out of order or after a gap |
| Pipeline issues every 3 cycles | pipeline | 518 | dirty words not written back |

| Fix taken out | Run settings | States to error | Reported |
|---|---|---|---|
| Replaying lines pinned | transmit | 2,889 | parked frame has no line to replay into |
| Cold restart discards queued deliveries | restarts | 940 | delivery out of order or after a gap |
| Strict upstream priority | restarts | 106,156 | delivery out of order or after a gap |
| Tags written at issue | pipeline | 205 | replayed frame probed a miss |
| Dirty mask read with the data | pipeline | 748 | dirty words not written back |

With a 3-cycle interval, a flush of connection B probes two cycles after B's install issues and reads the line one cycle before the install writes it, so it misses the snd_nxt raise that the install applied. With 4 cycles the same sequence passes.

We also checked that the targets fail when they should. `TIME_LIMIT=5` on messages-commands stopped the verifier (exit 124) and the target failed. A setting naming no constant (`pipeline.settings=NO_SUCH=1`) failed at generation with "no constant for NO_SUCH=1".

## How we got there

The first complete message model stopped after 91,372 states on "downstream queue overflow". The host could send transmit frames and commands into space that a fetch had reserved for its fill. We gave host messages their own credits.

The next failures were all "remove response without a remove" after a host reboot. A response re-sent after the reboot reached a host that had already received it, and a one-bit tag on responses aliased after two removes. We settled on dropping responses at a cold restart and letting the rebooted host take each connection's state from the adapter. A response left over from a remove that an insert had already followed then still re-opened the remove, so a remove is marked pending again only if the connection is still unknown.

The model then ran past 5 minutes: 5.2 million states in 300 s with 1.2 million queued. Symmetry on the connection ID, one parked frame, a high-class limit of 1 and three fetch IDs did not bring it under. A run with three fetch IDs failed "fetch IDs in flight are distinct", because a cold restart lost two newer fetches while an older fill stayed in the fill buffer, and the counter came round to it. A cold restart now drops every received fill. Repeated cold restarts with a stalled link then overflowed the low-class queue with write-backs and rewinds, so a restart in the model needs room for them. Even with damage and warm restart folded into delays, one fill buffer and one unacknowledged message, the whole model still needed more than 6 million states in 300 s. We then split it into configurations.

The first split run (cold restart and core reset) stopped on "delivery out of order or after a gap". A hit delivery waited in the high class while its connection was evicted and re-fetched, and the replayed next segment left first in the low class. The plan ranks hit deliveries strictly first, which the model had left free, so strict priority became a rule (scenario M3), and the run then passed. The remove-and-insert configuration ran past the limit both with transmit frames (over 4 million states on one thread) and with two fill buffers (over 5.2 million states), so transmit frames moved to their own run and the stale-fill check to the fetch run. The fetch run also ran past the limit with two bytes per connection, in its liveness check, and now uses one.

Two checks did not fail when they should have. A remove acknowledgement that waited only for the write-back and not for earlier deliveries was safe once priority was strict, so we dropped that extra wait. A fill matched on connection ID alone was never caught with one fill buffer, because no new fetch can leave before the stale fill returns. The fetch run therefore has two fill buffers, and the bug was caught there at 5,738 states.

The first pipeline model, with rcv_nxt modulo 3, snd_nxt up to 2 and two parked frames, explored 20.8 million states in 219 s and was still in its liveness check at 300 s. We cut it to rcv_nxt modulo 2, one raise and one parked frame (642,360 states, 15 s). Both of its fixes came from running it on the plan as written. There it stopped at 47 states on "replayed frame probed a miss". With the tag fix alone it stopped at 785 states on "dirty words not written back", and with the replay input switched off (a hand-edited copy, not a make target) at 561 states on "idle line matches the reference", where a transmit raise was lost into a finished miss entry.

| Configuration | States | Time | Result |
|---|---|---|---|
| Message model, all events, two fill buffers | > 9.5 million, 1.8 million queued | 527 s | stopped by hand |
| Message model, all events, final sizes | > 6.0 million, 0.75 million queued | 300 s | time limit |
| messages-commands with two fill buffers | > 5.2 million | 300 s | time limit |
| messages-fetch with two bytes per connection | 4.0 million, liveness unfinished | 300 s | time limit |
| Pipeline, first sizes | 20.8 million, liveness unfinished | 300 s | time limit |
| Final runs | 0.4 to 1.5 million each | 15 to 105 s | no error |

## Restore of an uncached line (message model)

The first runs checked a rewind message for the restore of a line that is not
cached, while the specification and the RTL fetch the line through a miss
entry that holds the restore until its install. The message model now has
that rule (`RESTORE_BY_FETCH`, on by default), and it failed three times on
the way to the rules we kept:

| Run | States to error | Reported | Trace |
|---|---|---|---|
| restarts | 1,357 | newest copy holds the true rcv_nxt | a second cold restart cancels the entry that holds the first restart's restore |
| commands | 26,278 | rewind reached a removed connection | with a first fix that sent a timed-out entry's restore as a rewind, the entry of a connection removed meanwhile rewound a removed context |
| commands | 32,257 | newest copy holds the true rcv_nxt | a remove cancels an entry that still holds a restore |

The fixes are the held-restore rules now in the specification and the
model README (decision 1). An entry that holds a restore is freed only by its
install or a remove, a timeout leaves it waiting to fetch again, a cancel
carries the restore into the restart's own, and a restore for a connection
already removed is dropped. With them every run passes; the run
`without-held-restore` takes the rules out and fails again at the first
trace.

| Run (4 verifier threads) | States | Time |
|---|---|---|
| messages-restarts | 1,371,412 | 81 s |
| messages-commands | 3,250,348 | 276 s (2 threads) |
| messages-fetch | 400,653 | 24 s |
| messages-transmit | 1,518,674 | 108 s |
| pipeline | 642,360 | 18 s |

The commands run is close to the 300 s limit with two threads, so the
verifiers now run on four. At that time the RTL did not follow the
held-restore rules.

## Commit 5e46533

The models are unchanged. The RTL now keeps a restore-holding miss entry
through a timeout or a cancel and drops a restore whose connection has a
remove pending (design review C1 to C4). `make model` on a 15-core machine,
four verifier threads, took 5 min 4 s, and every run ended with status 0.

| Run | States | Time |
|---|---|---|
| messages-restarts | 1,371,412 | 64 s |
| messages-commands | 3,250,348 | 134 s |
| messages-fetch | 400,653 | 12 s |
| messages-transmit | 1,518,674 | 57 s |
| pipeline | 642,360 | 8 s |
