# Deliveries queued for the link at a cold restart

A cold restart used to discard only the deliveries in link_tx's replay
buffer. A hit committed before the host crashed and still waiting in the
cache's disposition queue, in the frame mover, in the upstream slices or at
link_tx's inputs went out after the cold link-up, so the rebooted host
received frames that the specification and the message model (decision 2)
discard. host_reboot, reboot_queued_hit and reboot_uncached_restore failed on
it, for example:

```
host_reboot: line 16: frame 1009 (connection 221, kind 0) ended at 127.622 us,
  before the host crashed at 129.412 us, and was delivered after the cold link-up at 192.179 us
```

## Cause and fix

Nothing between the commit and link_tx knew whether a delivery was older
than the restart. We now give each delivery the cold-restart count of its
commit. link_tx already kept a four-bit count (`epoch`) to drop the later
segments of a class L delivery whose first segment the restart discarded. It
now hands the count to the frame mover (`cold_epoch`), and the frame mover
and the replay sender write it into bits 51:48 of each DELIVER header, inside
the sequence field that link_tx overwrites. link_tx sends a first segment
whose count differs from its own to the drop state, reads it to its end,
reports the ticket discarded with the sequence of its first byte (from the
second beat) and counts it under "host reset", as the walk of the replay
buffer does. The ticket entry takes the old count, so the later segments are
dropped too.

The frame mover does not see the commit, so it counts takes (`take_valid`,
one for each committed delivery) against the deliveries and replays it
accepts, and takes up link_tx's count only while that number is zero. The
context unit commits nothing after a cold restart until every earlier ticket
has been reported, so the number returns to zero after the restart and
before the first new commit. A delivery committed before the restart
therefore keeps the old count however late the mover reads it, and none
committed after it gets the old one.

## Results

Top-level testbench, `BUILD=/var/cache/huningue-toe/coldq/top JOBS=2
tests/top/run.sh` (the runs on 60dc297 used their own build folder). The last
three columns are the worst times to the first transmission.

| Commit | Result | The three scenarios | reply_time | hit_behind_exception | hit_during_flush |
|---|---|---|---|---|---|
| 60dc297 | 43 passed, 0 failed, 8 listed misses | XFAIL | 9.60 us | 9.40 us | 9.67 us |
| e0b77bf | 43 passed, 0 failed, 5 listed misses | XPASS | 9.60 us | 9.40 us | 9.67 us |
| 28ac621 | 46 passed, 0 failed, 5 listed misses | PASS | 9.60 us | 9.40 us | 9.67 us |

```
host_reboot: counts: link_down=4 host_reset=4 q0=20
reboot_queued_hit: counts: host_reset=4 q0=12
reboot_uncached_restore: counts: host_reset=5 q0=6
```

reboot_restore_timeout and reboot_twice_restore failed on 60dc297 on the same
late delivery of connection 2448. They now fail on their own listed faults
(design review C1 and C2): "ACK for connection 400 acknowledges 168173626,
the host has only 168172166".

The frame mover's unit case (`tests/core/run.sh`, commit epoch across a cold
restart) holds both link inputs, commits four hits and a replay, moves the
epoch while three hits are still owed and checks every header. A copy of the
mover whose epoch always follows link_tx fails it with three wrong headers.
The link testbench's cold scenario queues its deliveries with the count of
the moment, and 4 of the 10 messages queued at the cold link-up were dropped
at the input. A copy of link_tx without the drop at selection fails its new
check. In reset_core_cold the delivery offered in the first cycle after the
reset is committed before the cold link-up, so it is now expected to be
taken and reported discarded. The context unit's testbench, which uses the
real frame mover with `cold_epoch` tied to zero, passes its main cases (76
checks) and change cases (16), and its review cases fail only on the listed
faults C1 to C6.

Out-of-context timing at 120 MHz, seed 1 (`tests/core/timing.sh`, run with
`rtl/io/reset_fanout.v` added to its file lists, which the script misses):

| Unit | 60dc297 | 28ac621 | Logic cells | Flip-flops |
|---|---|---|---|---|
| frame_mover | 137.6 MHz | 150.3 MHz | 2,622 to 2,681 | 1,303 to 1,327 |
| upstream group | 119.3 MHz | 123.2 MHz | 6,476 to 6,557 | 3,317 to 3,354 |

The whole design (`flow/synth.sh`, `synth_ecp5 -nowidelut`) went from 43,214
to 43,089 LUT4, 4,270 to 4,281 CCU2C and 34,505 to 34,567 flip-flops, with
1,028 DPR16X4 and 184 DP16KD on both, and no latch.

## Not checked

The whole design was not routed. The time that intake waits after a cold
link-up while the old deliveries are read out was not measured. The link
testbench's reset_core scenario fails on 28ac621 as it does on 60dc297 ("1
handed messages never reached the host").
