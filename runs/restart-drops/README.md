# Messages of an earlier host boot, and credits at a restart taken as cold

Two faults of the cold restart were found with the top-level testbench on
the RTL of commit 39303d3, and both are mended in commit 007d82f.

A REG_RSP or CMD_RSP that was not yet numbered when the host rebooted waited
at link_tx's class L input and was numbered after the cold link-up like a new
one. link_tx dropped a message with an old cold-restart count only for DELIVER
first segments and TX_CREDITs. Now link_rx counts the restarts it takes as
cold (`link_epoch`) and writes the count into every command and register
request it queues. The responses carry their request's count, a snapshot
carries the count of the request that started it, and fetches and credit
polls carry the count of the clock they were formed in. link_tx drops any of
these whose count is not the current one. cmd_router takes a command of a new
count only after every older command has been answered, so one register
holds the count of all its responses in flight.

A warm LINK_INIT whose expected upstream number lay outside the adapter's
unacknowledged range restarted the upstream side cold, but link_rx wrote a
LINK_INIT into the credit queue only when its boot count differed. No queue
was re-based, and the credits of the discarded deliveries stayed taken. Now
every LINK_INIT that may be captured is written into the credit queue and
committed when the restart is cold or outside the range. The host announces
its free buffers in every LINK_INIT.

## Scenarios

| Scenario | RTL of 39303d3 | RTL of 007d82f |
|---|---|---|
| reboot_stale_responses | fails | passes |
| reboot_stale_commands | fails | passes |
| warm_init_credit_rebase | fails | passes |
| reboot_snapshot | fails | passes |
| link testbench, cold_stale (a host reboot, then a warm LINK_INIT outside the range) | fails in both rounds | passes |

Failing lines on the RTL of 39303d3:

```
FAIL reboot_stale_responses: line 31: host: REG_RSP tag 0x04 answers the read of 0000 sent at 102.179 us by host boot 1, before its reboot (now boot 2)
FAIL reboot_stale_commands: line 18: host: CMD_RSP tag 0x01 (status 2) answers the remove of connection 500 sent at 102.179 us by host boot 1, before its reboot (now boot 2)
FAIL warm_init_credit_rebase: line 41 (expect): 4 of 4 frames sent since the mark not delivered: frame 1002 (port 0, unknown connection); frame 1003 (port 0, unknown connection); frame 1004 (port 0, unknown connection); frame 1005 (port 0, unknown connection); queue 7: 4 credit drops in all, 2 CREDIT_POLLs since the mark, the host's freed count 0 (0 at the mark)
FAIL reboot_snapshot: line 22: host: SNAPSHOT (source 0, offset 8000) belongs to the snapshot started at 159.779 us by host boot 1, before its reboot (now boot 2, no snapshot started since)
FAIL tb_link.cpp:1517: host reboot: 36 messages formed before the restart reached the host
FAIL tb_link.cpp:1517: LINK_INIT out of range: 36 messages formed before the restart reached the host
```

For the link testbench the wrapper was changed for that run alone, so that
the harness could still stamp its messages from the cold-restart pulses while
link_tx kept its old drop rule. In the snapshot scenario the old boot's
snapshot is still busy at the cold link-up; on the RTL of 007d82f it reads
busy for another 1,551 us and sends nothing, and the new boot's snapshot then
ends 1,640 us after its request with all 131,072 slot words equal to the
SRAM.

In the command scenario the host crashes 10 ns, 0.5 us, 1 us and 1.5 us
after its removes leave. On the old RTL the first three rounds let 4, 3 and
1 stale answers through; the 1.5 us round passed, because its answers were
already numbered and the replay buffer's discard covered them.

On the RTL of 007d82f the top-level testbench passes 64 (the self-test, the
hash check and 62 scenarios) with the 3 listed misses, and the link
testbench, whose harness now stamps its fetches, responses, snapshot data and
polls as the core does, passes 28 with its one listed miss.

## Not covered

The host bench checks REG_RSP and CMD_RSP for a stale tag. It never reuses a
tag across a reboot, so a host that restarts its tags would need the
register-order check to see a stale answer. Its snapshot check closes the
host's snapshot only at a reboot, not at a restart taken as cold with the
same boot count. Fetches and credit polls are checked for staleness only in
the link testbench, which stamps messages as it queues them, so the copying
of a request's count into its response is covered by the top-level scenarios
alone. No run goes through 16 cold restarts, so the wrap of the four-bit
counts is not exercised.
