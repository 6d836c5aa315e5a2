=============
Design review
=============

The plan had two reviews before design work, both made from the requirements
and the plan alone. They worked concrete cases through the plan and recomputed
its budgets, and their findings are below. Each finding was checked against
the plan, and the plan and *huningue-toe specification* now carry its fix. R1
to R19 come from the first review and S1 to S6 from the second, which covered
the fixed plan. P1 to P3 and M1 to M3 are the failures that the two protocol
models (pipeline and messages) found when they were run on the plan, before
the context RTL was written. No requirement was eased.

The rebuilt context cache, a front end with engines for tags, misses,
parking, fills, replays, write-backs and tickets, had a review of the same
kind, worked cycle by cycle through its RTL. It covered miss collisions,
fill against remove, replay order, flush against update, the held-restore
rules of the message model and a core reset by register in each. C1 to C6
are its faults. The other cases held, and they run with the faults as
review cases of the unit testbench (``tests/ctx/run.sh``, which runs it
with ``+review`` and reports each listed fault as a known miss). All of it
ran on the RTL of commit 5fce456. The two top-level cases of C1 and C2 fail
as listed known misses in a whole run of ``tests/top/run.sh`` (``JOBS=2``,
commit 5056c8b), which ends with 42 passed, 0 failed and 9 known misses.

Two later changes to the cache (commits 438d6d0 and d2a1522) had a review of
their own on the RTL of commit d2a1522. They take the line RAM's held read
output from stage 2 to the commit stage without a copy, keep the dirty bits
in a RAM of their own, capture the write-back words straight into eight
per-word buffer RAMs, store the scaled window beside word 4, and register
the update-in-pipe flag, the held-value compares, the line's dirty bits and
queue, the fetch against write-back compares, the fill picker's candidates
and the last beat of a fill. The cases run as review cases of the unit
testbench after C1 to C6 (``+changes`` runs them alone). C7 is the one fault
found, in the specification, which now describes the new storage, and row
C-held lists what held.

The status names what has run. "Passes" means that the named unit testbench
script or model run ends without a failure on the sources as they stand. For a
top-level case in ``tests/cases/`` the status comes from one run of
``tests/top/run.sh`` on the RTL as it stands, with the fast simulation
parameters. A case that fails there is listed with its cause among the
testbench's known misses. "Planned" means that no test or run exists yet. No
routed whole-design result exists yet. Four place and route runs of the
whole design did not route; the last two, at 76% and 73% logic use, put the
congestion in the context cache (*Third place and route of the whole
design*, *Fourth place and route of the whole design*).

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 24 22 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - 64-byte frames over 16,384 connections miss 87.5% of the time with
       dirty victims and need 94 M beats/s upstream against 90 M.
     - serious
     - Dirty mask per word, and one write-back message that carries the next
       fetch, at most 6 beats. Worst miss case 65.5 M beats/s.
     - Full-length run at minimum-size line rate over 65,536 connections
       with a 5 us host, reporting drops and link use
       (``long/line_rate.scn``).
     - run, fails (*Line-rate run at minimum frame size*). It no longer
       stalls, but 3.58 M of 5.952 M frames a second are delivered and
       26,047 frames are dropped under "miss table full"
   * - R2
     - 32 miss entries at 5.952 M misses/s last 5.38 us each, less than an
       entry's life of at least 5.4 us.
     - serious
     - 64 entries, 10.75 us each, and a lifetime budget with the 5 us host
       latency marked assumed.
     - The R1 run with no "miss table full" drops, and a run at longer host
       latency showing where drops begin. Unit: a full miss table.
     - unit passes (``tests/ctx/run.sh``), R1 run fails with 26,047 "miss
       table full" drops, latency run planned
   * - R3
     - Probe, victim read, install and replay are four operations per miss,
       23.8 M/s against 22.5 M/s.
     - serious
     - Probe stage ahead of the data pipeline, and an install that reads the
       victim. Two operations per miss, 17.9 M/s worst case.
     - The R1 run reporting pipeline occupancy (``occupancy.scn``). Unit:
       one issue every 4 cycles reached.
     - unit passes (``tests/ctx/run.sh``), system case passes
   * - R4
     - 60 register reads ranked above hits push the last of four
       maximum-size frames to 11.5 us, and the budget assumed an error-free
       link.
     - serious
     - Only link ACK and NAK rank above hits. Everything else ranks below
       and is cut into 256-byte segments. Only a damaged message is resent.
     - Four maximum-size hits ending together with register reads, a host
       transmit stream and one corrupted upstream message, timing each hit
       (``reply_time.scn``). Unit: one damaged upstream message resent
       alone.
     - unit passes (``tests/link/run.sh``, up_damage), system case fails
       at 11.69 us against 10 us (known miss)
   * - R5
     - With the host clock 100 ppm fast, fills and minimum-size transmit
       frames at 112 M beats/s overflow the core side.
     - serious
     - Downstream flow control by fill reservation, per-port transmit
       credits and pools of 4 commands and 8 register requests.
     - Host clock at +100 and -100 ppm saturating the downstream link
       (``downstream_flow.scn``, ``downstream_flow_fast.scn``).
     - both pass
   * - R6
     - A link glitch restarts sequence numbers and loses a committed
       delivery and a write-back.
     - serious
     - Boot count in the link-up. Warm restarts resend, cold restarts count
       "host reset" and re-base credits. Victims stay buffered until
       acknowledged, and ACKs wait for the link.
     - Warm glitch in mid-traffic with nothing lost, and a host reboot with
       every frame accounted and traffic back within 1 ms
       (``reset_link.scn``, ``host_reboot.scn``). Unit: warm and cold
       restarts of the link alone.
     - unit passes (``tests/link/run.sh``, warm, cold, writeback).
       reset_link and host_reboot pass
   * - R7
     - An rx2 reset restarts both FIFO pointers, 40 whole frames vanish and
       a delivery in progress stalls.
     - serious
     - The rx reset rewinds the write side to the last whole record and
       leaves whole records to drain.
     - ``tb_port_rx`` cases rx_reset_mid_frame and rx_reset_at_frame_end.
       rx reset alone on each port in mid-traffic with a delivery in
       progress, checking conservation (``reset_rx.scn``). Each port's next
       frame placed in the first cycle after its reset ends
       (``reset_first_cycle.scn``), and in the last cycle of the reset
       (``reset_rx_last_cycle.scn``).
     - unit passes (``tests/port/run.sh``), reset_rx and
       reset_first_cycle pass (cycle 1 reached on all four ports).
       reset_rx_last_cycle fails (known miss): the frame is neither
       delivered nor counted
   * - R8
     - A core reset clears 1,500 dirty lines, parked frames vanish uncounted
       and a truncated message leaves with a good CRC.
     - serious
     - A register reset counts "core reset" and writes back every dirty line
       before clearing. A lock-loss reset clears all counts and takes the
       link down cold.
     - Register core reset in mid-traffic with dirty lines
       (``reset_core.scn``, ``reset_core_first_cycle.scn``). PLL_LL lock
       loss in mid-traffic, checking that every count is cleared, that the
       link comes back cold and that traffic resumes with the table intact
       (``reset_lock_loss.scn``). Unit: parked frames counted and dirty
       lines written back before the core clears.
     - unit passes (``tests/ctx/run.sh``). Both register reset cases fail
       (known misses): the link stays up and traffic resumes, but frames
       parked or queued when the core clears find no "core reset" count.
       reset_lock_loss fails (known miss): the link comes back cold, the
       table and host memory are right and traffic resumes, but the frame
       counts of ports 0 to 2 are not cleared
   * - R9
     - ID 17 is removed and reused while its fetch is out, and the old fill
       installs. A fill after a timeout overwrites a newer line.
     - serious
     - 32-bit fetch IDs from a counter no reset clears. A fill needs a live
       entry with its connection and fetch ID. A remove cancels the entry.
     - Message model (commands and fetch runs). Remove during a fetch with
       the ID reused, and a late fill, in the unit testbench and at top
       level (``remove_during_fetch.scn``, ``late_fill.scn``).
     - model passes (``make model``), unit passes (``tests/ctx/run.sh``),
       both system cases pass
   * - R10
     - A reset between a slot write and the stash mirror write duplicates
       one key and loses another, and an sram125 reset stores an undriven
       bus.
     - serious
     - Journal record around each step, redone after reset. The controller
       completes issued writes and holds CE# and WE# inactive in reset.
     - ``tb_sram_io`` (pins in reset). Core and sram125 resets at each step
       of a displacement, every key found, in the lookup testbench and at
       top level (``reset_sram125.scn``). An sram125 reset during lookups,
       reporting the first SRAM command after it (``reset_first_cycle.scn``).
     - unit passes (``tests/io/run.sh``, ``tests/lookup/run.sh``), both
       system cases pass (first command in cycle 21 after the release)
   * - R11
     - Connection C's replayed frames wait in class L and its next frame
       hits and is sent first.
     - serious
     - A miss entry is freed only when its last replayed frame is on the
       link, so later frames park behind it.
     - Message model. A fill during a burst of hits on other ports,
       followed by more frames of C, with the host checking order
       (``fill_during_burst.scn``, and in the unit testbench).
     - model passes, unit passes (``tests/ctx/run.sh``), system case
       passes
   * - R12
     - After the host sends 1,000 bytes, ACKs still carry the old sequence
       number and the remote discards them.
     - serious
     - Transmit frames name their connection, and ``snd_nxt`` is raised
       before the frame leaves, at install if the line is being fetched.
     - Transmit frames with the line cached, being fetched and in host
       memory, checking that every ACK leaving after a host frame carries
       at least that frame's end (``transmit_ack_seq.scn``, and the same
       check in every case).
     - unit passes (``tests/ctx/run.sh``), transmit_ack_seq passes.
       snd_nxt_crossing fails under the check (known miss): an ACK built
       before a raise and held for its delivery leaves after the host
       frame with the old sequence number
   * - R13
     - At line rate a lookup is always in flight, so no update step ever
       runs.
     - serious
     - One step of at most 9 words after every 4 lookups, 13.4 M words/s,
       and 0.07 us in the reply time.
     - Inserts and removes during a line-rate run, with SRAM words per
       second. Unit: inserts with lookups alongside, and lookups at line
       rate with removes and inserts beside them, counting words and
       deselect cycles.
     - unit passes (``tests/lookup/run.sh``), top-level line-rate run
       planned
   * - R14
     - Segments n and n+1 end 50 ns apart on ports 0 and 1, port 1 is
       served first and n+1 is dropped.
     - minor
     - Oldest first by arrival stamp.
     - ``tb_ingress_arb`` case of two ports 50 ns apart, and
       ``two_ports.scn``. Segments within 40 ns on two ports, either
       order accepted (``cross_port_close.scn``). A FIN-only segment on
       port 1 after its connection's data on port 0 (``frame_sizes.scn``).
     - unit passes (``tests/core/run.sh``), two_ports and
       cross_port_close pass. frame_sizes fails (known miss): a port whose
       next descriptor is not yet fetched is passed by a younger head of
       another port
   * - R15
     - Five segments after a gap arrive during a long host frame, and only
       one duplicate ACK leaves.
     - minor
     - Only cumulative ACKs replace queued ones. Duplicates are never
       merged.
     - Three segments after a gap during two maximum-size host frames,
       counting duplicate ACKs on the wire (``dup_acks_host_frame.scn``).
       Unit: three duplicate ACKs in a row all leave.
     - unit passes (``tests/txpath/run.sh``), system case passes (3
       duplicate ACKs)
   * - R16
     - One unanswered connection per port parks 595 cells in 100 us against
       512.
     - minor
     - At most 64 cells per entry and a 40 us default timeout.
     - Four unanswered connections, one per port at minimum size, while
       others keep flowing and miss too (``unanswered_fetches.scn``). Unit:
       the cell limit, full parking and the timeout.
     - unit passes (``tests/ctx/run.sh``), system case passes (every
       frame of the others delivered, the rest released to the exception
       queue)
   * - R17
     - PHY3's clock stops and PLL_LR loses lock with nothing tied to it.
     - minor
     - Each rx domain is held in reset while its clock monitor, or PLL_LR,
       reports a bad clock.
     - ``tb_resets`` (clock stop and lock loss). Stopping each port's RXC
       mid-frame at system level (``reset_rx.scn``).
     - unit passes (``tests/io/run.sh``), system case passes
   * - R18
     - Frames without credit are dropped at once, so the credit poll never
       fires.
     - minor
     - A credit drop triggers the poll.
     - Host model dropping credit messages, and the queue recovering
       (``credit_stall.scn``). Unit: lost and repeated counts, poll rate.
     - unit passes (``tests/core/run.sh``), system case passes
   * - R19
     - Host frames flushed by a tx125 reset never return their credits.
     - minor
     - The reset returns them in the transmit credit count.
     - tx125 reset with host frames queued, checking the host's balance
       (``reset_tx125.scn``, ``reset_first_cycle.scn``). Unit: aborted
       frames counted, host frames flow after the reset.
     - unit passes (``tests/port/run.sh``, ``tests/txpath/run.sh``), both
       system cases pass (first frame on the wire in cycle 79 after the
       release)
   * - S1
     - A committed delivery is discarded by a cold restart or a core reset,
       but ``rcv_nxt`` keeps the advance. The remote's retransmission is
       dropped as old and its duplicate ACK frees data the host never got.
     - serious
     - Every ACK waits for all earlier deliveries to be acknowledged. A
       discard restores ``rcv_nxt`` to the first discarded byte before more
       frames are accepted, and held ACKs are flushed.
     - Message model. Host reboot and core reset with deliveries in flight,
       then the retransmission delivered and acknowledged
       (``host_reboot.scn``, ``reset_core.scn``). A host reboot with a
       delivery unacknowledged for a connection whose line was evicted, so
       the restore takes a miss entry (``reboot_uncached_restore.scn``).
       Unit: restore of a cached line, and discarded tickets reported by
       the link.
     - model passes for a rewind message, not for the restore through a
       miss entry that the RTL uses. Unit passes (``tests/ctx/run.sh``,
       ``tests/link/run.sh``, cold) for a cached line only.
       reboot_uncached_restore and host_reboot pass. reset_core fails
       (known miss, see R8)
   * - S2
     - Message 1 of four maximum-size hits is damaged. It and message 2 hold
       374 of 512 replay beats, messages 3 and 4 wait past 11.6 us, and a
       blocked message 3 can keep the resend out for good.
     - serious
     - A 2,048-beat replay buffer. A message starts only when it fits whole,
       and resends go first when lack of space blocks fresh deliveries.
     - The R4 case with one damaged message, and a case that fills the
       replay buffer behind held ACKs.
     - unit passes (``tests/link/run.sh``, up_damage, replay_full). The R4
       case fails (known miss), the replay-full case is planned
   * - S3
     - A write-back of ``snd_nxt`` 1000 reaches the host after its own 2000,
       the raise is skipped, and the ACKs carry 1000.
     - serious
     - The host keeps the later ``snd_nxt`` when it applies a write-back.
     - Message model (transmit run). An eviction crossing a transmit frame,
       checking the host copy and the ACK's sequence number
       (``snd_nxt_crossing.scn``).
     - model passes. The system case keeps the later ``snd_nxt`` in host
       memory but fails the ACK check of R12 (known miss)
   * - S4
     - PHY0 resets mid-delivery, its FIFO shows empty, the mover stalls
       inside an uncut message and the link stops for all ports.
     - serious
     - The published record count and frame-open flag stay out of the rx
       reset, so the core drains whole frames before the FIFO shows empty.
     - ``tb_port_rx`` case rx_reset_mid_drain. An rx reset held longer
       than a frame during a delivery from that FIFO, with the other ports'
       frames still flowing (``phy_reset_delivery.scn``).
     - unit passes (``tests/port/run.sh``), system case passes
   * - S5
     - A lone retransmitted segment without PSH is never acknowledged,
       because only every second segment is.
     - serious
     - Every accepted segment with data requests an ACK. A newer cumulative
       ACK still replaces a queued one.
     - A lone retransmission in mid-stream, expecting its ACK
       (``lone_segment_ack.scn``).
     - passes
   * - S6
     - A 1,518-byte exception at the head of port 0's FIFO ranks below hits
       and holds port 0's next hit to about 11 us.
     - serious
     - Exceptions from a port FIFO rank with hits, oldest first and uncut.
       Three such frames and a hit take 9.96 us.
     - That case, timing every hit (``hit_behind_exception.scn``).
     - passes
   * - P1, P2
     - A parked frame replayed in the cycle after its install probes a
       miss. A ``snd_nxt`` raise 1 to 3 cycles after the install is stored
       in a miss entry that has already installed, and is lost.
     - serious
     - Tags and valid bits are written when the install issues.
     - Pipeline model, which fails at 205 states without the fix. A frame
       of an uncached connection replayed at once after its fill, with one
       fetch only. A raise 1 to 3 cycles after the install, checking the
       next ACK and write-back.
     - model passes (``make model``), replay case passes
       (``tests/ctx/run.sh``), raise case planned
   * - P3
     - A flush probed 3 cycles after a frame update of the same line reads
       a clean mask, and the update is never written back.
     - serious
     - The dirty mask is read with the victim's data.
     - Pipeline model, which fails at 748 states without the fix. A flush,
       and a fill that evicts the line, 1 to 3 cycles after a frame update,
       checking host memory.
     - model passes, flush case passes (``tests/ctx/run.sh``), eviction
       case planned
   * - M1
     - B's install evicts A's line before A's parked frame replays, so the
       frame has no line and A's entry never finishes.
     - serious
     - A line whose miss entry is still replaying is never a victim, and an
       install that finds all four ways held waits.
     - Message model (transmit run), which fails at 2,889 states without
       the fix. A set filled with replaying lines and a fifth fill into it.
     - model passes, unit passes (``tests/ctx/run.sh``), system case
       planned
   * - M2
     - A cold restart cancels A's entry but leaves A's committed delivery
       queued for the link, and A's next hit reaches the host first.
     - serious
     - A cold restart discards every committed delivery not yet
       link-acknowledged, queued or in the replay buffer, and restores
       ``rcv_nxt`` to the first discarded byte.
     - Message model (restarts run), which fails at 940 states without the
       fix. The class L queue held busy during a host reboot, then A's next
       segment and the remote's retransmission. A host reboot while A's
       hit waits for the frame mover behind maximum-size hits, checking that
       no frame that ended before the crash is delivered after the cold
       link-up (``reboot_queued_hit.scn``, and the same check in every case).
     - model passes. reboot_queued_hit and host_reboot pass. A delivery
       carries the cold-restart count of its commit, so link_tx discards
       one that was still waiting for the frame mover at the restart
       (``tests/core/run.sh``, ``tests/link/run.sh``, cold)
   * - M3
     - A class L replay of A's later segment leaves before A's hit delivery
       still waiting in class H.
     - serious
     - Upstream priority is strict. No class L message starts while a
       class H message is waiting.
     - Message model (restarts run), which fails at 106,156 states with a
       free arbiter. A's hit waits for the frame mover behind three
       maximum-size hits while A is evicted, fetched and replayed, with the
       host checking order (``upstream_priority.scn``).
     - model passes, system case passes. A's later segment is parked by
       the in-order frame mover only after A's hit has gone to class H, so
       the replay cannot pass it
   * - C1
     - Uncached B holds a restore in a miss entry after its delivery is
       reported discarded. The fetch times out, the entry is released and
       freed, and a restore that meets a released entry is dropped. Host
       memory keeps the discarded bytes in rcv_nxt, so the remote's
       retransmission is dropped as old.
     - serious
     - A timeout releases the frames and returns a restore-holding entry
       to waiting, and a restore is held by a released entry.
     - Review case C1 (``tests/ctx/run.sh``, ``+review``). A host reboot
       with the restore's fetch unanswered past a 20 us miss timeout
       (``reboot_restore_timeout.scn``).
     - unit passes (``tests/ctx/run.sh``), with unit case 25 for the same
       rule after a cold restart. System case passes
   * - C2
     - As C1, but a cold restart cancels the entry before the fill. The
       entry is freed with the value and no restore is queued again, so
       the retransmission is dropped as old.
     - serious
     - A cancel at a cold restart queues each held restore again.
     - Review case C2. A second host reboot while the restore's fetch is
       unanswered (``reboot_twice_restore.scn``).
     - unit passes, system case passes. The cancelled entry keeps the
       restore, drops its frames while intake waits, and then fetches
       again, which has the effect of queueing the restore again without
       reading the entry out
   * - C3
     - As C1, but a core reset by register cancels the entry. The reset
       ends with host memory at the discarded rcv_nxt (1110, not 1010).
     - serious
     - A core reset keeps a restore-holding entry until it has installed,
       and its walk then writes the line back.
     - Review case C3.
     - unit passes
   * - C4
     - A remove of C is processed while a delivery of C is unreported. The
       delivery is then reported discarded, and the restore takes an entry
       and fetches the removed C.
     - serious
     - Drop a restore whose connection has a remove pending.
     - Review case C4.
     - unit passes
   * - C5
     - All 64 entries hold parked frames when a restore of an uncached
       connection arrives. The restore is retried ahead of parked-frame
       items, which alone free entries, so the front end stops for good.
       Latent, because link_tx reports discards only after a cold restart,
       whose cancel has emptied the table first.
     - minor
     - Parked-frame items go ahead of a restore that finds no free entry.
     - Review case C5, a discard report while 64 entries hold frames.
     - unit fails (known miss), 0 of 64 frames delivered
   * - C6
     - Removed C's late fill header is compared with entry 0 in the clock
       after re-inserted C allocates it, before its new fetch. Parks of C's
       next frames leave no change window until that fetch is out, and
       the kept compare accepts the old fill for the new fetch.
     - serious
     - Compare the fetch ID in the accept clock, or void the compare when
       the entry changes.
     - Review case C6, fill header 0 to 15 cycles after C's first frame.
     - unit fails (known miss), old fill taken at offsets 0 to 8
   * - C7
     - The specification's cache section still describes a 576-bit line in
       64 DP16KD with each word's dirty bit in its spare bit 64, and its miss
       table section a write-back "being copied into the buffer". Since
       commits 438d6d0 and d2a1522 the dirty bits sit in a 2,048 x 8 RAM read
       with the line, word 4 is 94 bits wide with the window scaled at the
       write, and the dirty words are captured in one clock into eight
       64 x 64 RAMs. A check of the RTL against the specification finds
       another design.
     - minor
     - Describe the seven 64-bit word RAMs, word 4 with its 30-bit scaled
       window (written by installs and updates of word 4 only), the dirty
       RAM read in the read stage and written in the write stage (a flush
       clears it and writes no word), and the capture at stage 3 queued a
       clock later. Say under Acceptance that W is formed when W4 is written.
       Done in the specification's Cache, Miss table and Acceptance sections.
     - None, a document.
     - fixed in the specification
   * - C-held
     - All five changes were worked through and no fault was found. Dirty
       victim evicted, then the victim's frame 0 to 30 clocks later. Raise
       and frame on one line 4 clocks apart, then a flush. Update of W5, a
       frame that needs it and a flush. Restore and the retransmission at
       once. W4 updated alone (window 100, 100 scaled by 2, 1 with scale 15,
       then 10), each followed by a frame. 32 hits on eight connections at
       one issue every 4 clocks, checking each ACK's addresses. A fill's last
       beat held while the front end waits for a command slot, then a remove
       of that connection. A remove around two fills close together. Core
       reset and cold restart around a fill's last beat and a capture. Two
       runs of 160 random frames, raises and flushes on eight connections of
       one set. The fetch against write-back compares decide nothing in any
       reachable case, because a victim's or removed connection's frame
       probes a miss only after the issue wrote the tags, and its fetch
       cannot be wanted before the capture is queued (about 3 clocks later).
       A copy with both compares removed passes the same cases.
     - none
     - None needed. The compares can stay as a guard.
     - Review cases ``review: ...`` after C6 (``tests/ctx/run.sh``). Each
       new check was seen to fail on a changed copy of the RTL: a second
       read at stage 4, the window not scaled, the raise's dirty bit dropped,
       no dirty bits from frames and updates, no restore, a last beat never
       done, and a capture queued 20 clocks late with both compares removed.
     - unit passes

Slices, transmit crossing, reset copies and cache retiming
----------------------------------------------------------

Five later changes had a review of the same kind on the RTL of commit
60dc297: the register slices on the upstream path, the registered crossing
between ``port_tx`` and ``tx_path``, the second-level reset copies, the fill
receiver that matches the next fill header while the last fill's end waits
for its window, and the cache's retiming. We put each kind of reset (core by
register, core cold, tx125, link) into the clock in which a slice, the
TX_FRAME skid or a port register holds a message's last beat, offered a
transfer in the first clock after each reset, put two events on one miss
entry in one clock, and read each retimed register in the clock in which its
comment says it is stale. The fault that ``link_tx``'s input slices are
emptied by their second-level copy, so that a message already handed to
``link_tx`` never reaches the host, was known before this review and is not
listed again. D1 is the one new fault, and row D-held lists what held. Its
unit cases pass in ``tests/ctx/run.sh`` on commit 7db87c2, whose RTL adds
only the transmit side's spare port registers to the reviewed one (43 review
and 16 change checks pass, with C1 to C6 as known misses).

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 24 22 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A second-level copy in ``reset_fanout`` sets asynchronously, so an
       assertion runs from the first-level copy through the copy's LSR pin
       and output to its loads within one clock. nextpnr ends the first half
       with a setup check at LSR and starts the second at the copy's
       clock-to-Q, and never adds them up. In a probe of one copy at 200 MHz
       both halves pass (3.58 ns into LSR and 2.05 ns from the output, in two
       runs), while the assertion takes at least 5.63 ns, so some loads can
       see a reset one clock after others. The testbench's check that every
       copy is one stage behind its synchronizer cannot see this, because
       simulation has no routing delay.
     - minor
     - Make each copy a plain synchronous register, so that it asserts as
       well as releases one clock after its input and both halves are
       ordinary timed paths. Keeping the asynchronous set needs a check of
       the summed delay on every routed core copy. A trial with plain
       registers (not kept) broke two port cases, three lookup cases and nine
       transmit cases that reset in mid-transfer, and all 49 top-level
       scenarios stopped at the replay engine's assertion of a pick out of
       service before their first line of output. Each copy then enters
       reset a clock after the logic across its domain boundaries, and it
       holds no value before the first clock edge, so the trial was taken
       back.
     - Run record *Assertion path through a second-level reset copy*
       (``tests/io/reset_copy_probe.v``). The summed delay on a routed whole
       design was not measured.
     - open
   * - D-held
     - Three fills back to back against a stream of hits starting 0 to 14
       clocks later, in which 12 fill ends shared their window with the next
       header. A fill sent twice, so that A's end and the copy's header on A
       are decided in one window (4 times), where the copy must lose as
       stale and the next fill install. A fill header decided within 4
       clocks of its entry's miss timeout (4 of 16 runs). A core reset by
       register and a link-down with a cold restart across two fills. By
       hand: the port register's withdraw, which can only meet an ACK's
       first beat because the builder offers the next beat only after the
       port takes it (the four tx125 resets share their causes, and a port
       whose reset is seen a clock after another's cuts the ACK it took in
       between). The TX_FRAME skid and the registered ``fr_ready`` in the
       first clock of a core reset, a tx125 reset and a port restart
       (``restart_core`` starts at most about 8 core clocks after the core
       reset ends, inside the 15-clock settle). ``up_mux``'s registered
       grant, the frame mover's held replay note (port deliveries at least
       three clocks apart, replay notes one job apart) and the cell prefetch
       of both senders. The slot pick, ``install_at``, ``match_fetching``,
       the stage-1 fields loaded outside stages 1 to 3, the item fields
       loaded in park and push clocks and the replay pick that skips the
       walked entry.
     - none
     - None needed.
     - The last five review cases of ``tests/ctx/run.sh`` (``+review``).
       The fill cases were seen to fail on a copy of ``ctx_fill`` that drops
       an end sharing its window with a header and counts no stale fill, and
       the RTL's own check stops the run on a copy that takes a fill without
       its entry fetching.
     - unit passes
