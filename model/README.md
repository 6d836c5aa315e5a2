# Context protocol models

The context cache, the miss table, the write-back buffer, the host link and host memory together keep one copy of each connection's context current and deliver each connection's frames in order. We check that protocol with two Murphi models run by rumur before the cache and miss RTL is written. `context_messages.m` models the messages between the agents, and `context_pipeline.m` models the probe stage and the context data pipeline cycle by cycle. In both, a message or input that arrives in a state that does not expect it stops the run with an error.

```
make -C model model                    # every run, fails on any error or time-out
make -C model model-bugs               # planted bugs, each must be caught
make -C model model-counterexamples    # each rule below taken out, each must fail
make -C model clean model              # from scratch
```

Generated C, verifiers and logs go to `build/model/` (variable `BUILD`). Each verifier runs on 4 threads (`THREADS`) under a 300 s limit (`TIME_LIMIT`). A run passes only if the verifier exits 0 and reports no error, so a crash, a time-out or a setting that matches no constant fails the target. The run figures are in the run record under `runs/model/`.

## Message model

The adapter has one cache line, so installing one connection always evicts the other, two miss entries, a fetch counter that wraps and is never reset, and a write-back buffer. There are two connections. Upstream messages wait in a high class (hit deliveries) or a low class (everything else), move into the replay buffer when sent, are received by the host in sequence order and are then acknowledged cumulatively. Downstream messages arrive in order. The host holds each connection's context as (rcv_nxt, snd_nxt), answers fetches from it, applies write-backs and rewinds, transmits frames, and removes and re-inserts connections.

| Event | Rule(s) |
|---|---|
| Frame arrival: hit, miss, frame parked behind a live entry | `frame arrives` |
| Fetch alone, or carried by a victim's write-back | `fetch sent`, `fill installs or is discarded` |
| Fill: install with victim write-back, or discard | `fill installs or is discarded` |
| Replay of parked frames, entry freed once they have left | `parked frame replays`, `miss entry freed` |
| Miss timeout, whose late fill is discarded by fetch ID | `miss times out` |
| Transmit frame raising snd_nxt (cached, fetching, in host memory) | `host transmits`, `transmit frame raises snd_nxt` |
| Remove, acknowledged after its write-back; insert of the same ID | `host removes`, `remove command`, `remove acknowledged`, `host inserts again`, `insert command` |
| Link send, host receive, link acknowledgement | `link sends ...`, `host receives`, `link acknowledges` |
| Host reboot (cold restart) | `cold restart` |
| Core reset by register | `core reset` |

Each frame carries a one-byte segment. A segment equal to rcv_nxt is committed: rcv_nxt advances, a delivery is queued, and an ACK is built. Any other segment builds a duplicate ACK. Each ACK records how many of its connection's committed deliveries are not yet acknowledged by the link, and it is released when that count reaches zero.

The checks are these:

| Property | Check |
|---|---|
| Ownership | one miss entry per connection, no fetch for a cached connection, a clean line equals the host's newest copy, no second copy installed |
| Data | the newest copy (line, else newest pending write-back or rewind, else host memory) always equals the reference rcv_nxt, which moves only by commit and by restore |
| Data | a fill installs only the reference rcv_nxt, the host's snd_nxt never goes backwards, an ACK never carries a snd_nxt older than a transmitted frame |
| Data | a released TCP ACK never acknowledges data that the link has not acknowledged, and a restore never goes below acknowledged data |
| Order | the host sees each connection's deliveries in sequence with no gap, and the link acknowledges them in that order |
| Fetch IDs | no two fetches or fills in flight share a fetch ID |
| Progress | from every state, a state with every queue empty, every entry free and no remove pending can be reached (`liveness`) |

The whole model runs past the five-minute limit (above 6 million states at 300 s with 0.75 million still queued), so it is checked in four configurations of the same file:

| Run | Enabled | Disabled | States |
|---|---|---|---|
| messages-restarts | cold restart, core reset, timeouts | remove and insert, host transmit | 1,371,412 |
| messages-commands | remove and insert, cold restart, timeouts | core reset, host transmit | 3,250,348 |
| messages-fetch | remove and insert, timeouts, two fill buffers, IDs modulo 3, one byte per connection | cold restart, core reset, host transmit | 400,653 |
| messages-transmit | host transmit, timeouts | cold restart, core reset, remove and insert | 1,518,674 |

## Pipeline model

One rule firing is one core cycle. The cycle takes at most one input (a frame for connection 0 or 1, the next fill, a snd_nxt raise, a flush, a miss timeout, or the replay of a parked frame), moves every stage on, and issues at most one operation every 4 cycles. The link and host act between cycles: the write-back buffer drains to host memory, and the host answers fetches in order, each after any write-back of its connection that is ahead of it.

We split the pipeline as follows:

| Stage | Cycle | Work |
|---|---|---|
| Probe | before issue | reads tags, valid and dirty mask of the set, matches the miss table, holds one operation |
| Issue | t | operation takes its place in order, data address presented |
| Read | t+1 | data array (and, with the fix, the dirty mask) returned, victim or flushed words go to the write-back buffer |
| Modify | t+2 | new context computed |
| Write | t+3 | data array and dirty bits written |

The next operation issues at t+4 and reads at t+5, so it sees the write of t+3 without a bypass. Every array read returns the state as it stood at the start of the cycle. The tag array has one set of one way, the data array two words per line (rcv_nxt and snd_nxt), the miss table one entry with one parked frame, two fetches can be in flight, and the write-back buffer has one slot.

A reference context per connection, with a reference tag and dirty set, is updated in issue order. The checks are: at issue, the probe's hit and victim equal the reference; at write, the written context equals the reference; at read, a write-back's mask equals the words written since the last write-back and its data equals the reference; when the pipeline is idle, tags, dirty mask and data equal the reference and an uncached connection's host copy is current; fetch IDs in flight differ; and the pipeline can always drain. The run covers 642,360 states.

## Decisions

These had to be decided to write the models, and they go into the specification.

1. **Restore when the line is not cached.** The restore takes a miss entry like a frame. The entry holds the earliest restore value, fetches the line, and the install applies the value and marks the line dirty. Frames of the connection park behind the entry meanwhile. The model found three ways to lose a held restore, and the rules against them are part of the protocol. An entry that holds a restore is freed only by its install or by a remove. A miss timeout releases its parked frames but leaves the entry waiting to fetch again (run `without-held-restore`), and a cancel at a cold restart or core reset carries its value into the restart's own restores. A core reset clears the core only after every restore it started has been installed and written back, and the model lets the entry outlive the atomic reset step to stand for that. A restore for a connection whose remove has already been processed is dropped, since the remove wrote the line back and the context dies with the connection. An earlier version of the model checked a rewind message to the host instead (`RESTORE_BY_FETCH` = 0, still in the file), which needs a host message that writes `rcv_nxt` alone.
2. **What a cold restart discards.** Every committed delivery that the link has not acknowledged is discarded, both in the replay buffer and still queued for the link, and rcv_nxt is restored to the first discarded byte. Queued ACKs that wait on a discarded delivery are dropped and counted, never released (scenario M2).
3. **ACK barrier.** An ACK waits for its own connection's deliveries committed before it was built. Waiting for every connection's, as the rule is worded, is stronger and also passes.
4. **Upstream priority is strict.** No low-class message starts while a committed hit delivery is waiting, so a connection's deliveries enter the link in commit order (scenario M3). The ACK barrier and the remove acknowledgement rely on it. With strict priority, a remove needs to wait only for its write-back.
5. **Replaying lines are pinned.** A line whose miss entry is still live after install is never chosen as a victim. An install that finds every way of its set pinned waits in its reserved fill buffer (scenario M1).
6. **Late and duplicate fills.** A fill that matches the connection and fetch ID of an entry that has already installed is an error, because the link removes duplicates.
7. **Raise while fetching.** A transmit frame for a connection whose entry is waiting or fetching stores the larger snd_nxt in the entry, and the install applies it. The line is then dirty only if the raise changed snd_nxt.
8. **Host reboot.** Host memory keeps its contexts across a host reboot, because only dirty lines and buffered write-backs are written back afterwards. Fills still in flight or buffered are dropped, and their buffers freed. Command responses in the replay buffer are dropped, the new host takes each connection's state from the adapter (known, remove pending, removed), and a pending remove is answered again once its write-back has been acknowledged.
9. **Fetch ID wrap in the model.** The counter runs modulo FILL_BUFFERS + 1. Fetches are answered in order and fills taken in order, and a cold restart drops every received fill, so the IDs in flight are always among the last FILL_BUFFERS issued and cannot alias. The invariant "fetch IDs in flight are distinct" checks this. In the RTL the 32-bit counter needs the same property. A timed-out miss keeps its fill buffer until its late fill arrives or a cold restart frees it, so the late fill always has room.
10. **Damage and warm restart.** The model does not hold a damaged flag or a link-down state. With selective repeat and reordering at the host, a damaged or resent message only delays its own receipt and everything behind it, and a warm restart resends with continued sequence numbers that the host deduplicates. Both are therefore delays, which the asynchronous model already explores.
11. **Downstream credits.** Transmit frames and commands use their own credits (two in the model), and a fill uses the buffer reserved by its fetch.
12. **Write-back carrying a fetch.** An install with a dirty victim carries the fetch of the first waiting entry when a fill buffer is free.
13. **Pipeline tags written at issue.** The tag and valid bit of an install are written when it issues, because the new tag is known at probe. The probe stage holds one operation, so the next probe comes after that issue (scenarios P1 and P2).
14. **Pipeline dirty mask read with the data.** An install or flush reads the dirty mask in its data-read cycle, with the victim's words, not at probe. Dirty bits are still set at write, from the data (scenario P3).
15. **Write-back slot reserved at probe.** An install with a valid victim, or a flush, takes the write-back slot at probe, because with the mask read late the probe cannot tell whether a write-back will be needed.

## RTL rebuilt into engines

The context unit was later split into a front end and eight engines. The data pipeline kept its stalls and bypasses: one issue every 4 cycles, the read-to-write loop of 4 cycles with no bypass, tags written at issue, the dirty mask read with the data, the write-back slot taken before issue, and the same room checks before an issue. The pipeline model was therefore not changed and not rerun for the rebuild. What moved lies outside the pipeline: a fill header is matched by the fill engine in a cycle where the front end is idle or issuing (not at its decision), a filled line is staged while the previous install is still in the pipeline, and the replay engine leaves an entry when its last frame is handed over and marks the entry drained until that frame's delivery is sent. The message model's fetch ID decision 9 still holds for the RTL's 26-bit count, which now sits above the entry number in the fetch ID.

## Counterexamples

Each was found on the plan as first written, before its fix. `make -C model model-counterexamples` takes each fix out again and must see the failure. Every scenario below is a testbench case.

**P1. Replayed frame probes a miss** (pipeline, without decision 13). Connection B is not cached. A frame of B misses and parks, the fill arrives and its install issues, and in the next cycle the parked frame is probed. The tag array is written only at the install's write stage three cycles later, so the replayed frame sees a miss. The testbench sends one frame of an uncached connection, answers the fetch, lets the parked frame replay at once, and checks that the frame advances rcv_nxt and that no second fetch is sent.

**P2. Transmit raise lost into a finished miss entry** (pipeline, without decision 13). As in P1, but instead of the parked frame a transmit frame for B arrives 1 to 3 cycles after the install issues. The probe sees a miss, stores the raise in B's entry after the install has already taken it, and the raise is lost. The testbench checks that B's next ACK and B's next write-back carry the raised snd_nxt. P2 came from a further run with the replay input switched off, since P1 is otherwise always found first. The same stale tag would also let a frame of the victim probe as a hit and update the new connection's line. No run has produced that case as a trace, but the testbench should still cover it, and decision 13 removes it with the other two.

**P3. Flush misses a word written just ahead of it** (pipeline, without decision 14). A frame update of connection A issues, and a flush of A is probed 3 cycles later, while the update is in its modify stage. The probe reads a clean mask, the flush writes nothing back, and the update's word is never written back. The testbench sends a frame of a cached connection and a flush (and, as a second case, a fill that evicts that line) 1 to 3 cycles later, and checks host memory for the new rcv_nxt.

**M1. Install evicts a line whose parked frames still replay** (messages, without decision 5). Connections A and B both miss. A's fill installs, and before A's parked frame replays, B's fill installs and evicts A. A's frame then has no line, and a later frame of A would park behind an entry that can never replay. The testbench fills all four ways of one set with connections whose parked frames are held behind a busy upstream link, then answers a fifth connection's fetch in that set, and checks that the install waits and that every parked frame is delivered in order.

**M2. Cold restart lets a hit overtake a queued replay** (messages, without decision 2). Connection A's fill installs and its parked segment S replays and commits, and its delivery waits in the low class. The host reboots. The restart cancels A's entry but leaves the queued delivery, A's next segment hits and its delivery goes out first, so the host sees a gap. The testbench holds the low class busy, changes the host's boot count at that moment, sends A's next segment, and checks that both deliveries are counted under "host reset", that A's rcv_nxt is back at S, and that the remote's retransmission of S is accepted.

**M3. A low-class replay overtakes a waiting hit delivery** (messages, with a non-strict arbiter). Connection A's segment S hits, and its delivery waits in the high class. A is evicted, its next segment misses, is fetched, replays and goes out in the low class ahead of S. The testbench keeps the high class busy with other ports' deliveries, forces A out of its set with misses of other connections, answers fetches at once, and checks that the host receives A's segments in order.

**M4. A held restore is lost** (messages, without the held-restore rules of decision 1). Connection B's line is not cached when the host reboots, and a delivery of B is discarded, so a miss entry holds B's restore and fetches. Either the miss times out and the entry is freed, or a second cold restart cancels the entry before the fill arrives. The restore is gone, and host memory keeps the advanced rcv_nxt, so the remote's retransmission of the discarded bytes would be dropped as old. A third trace removes B while its entry still holds the restore. The testbench reboots the host with deliveries unacknowledged for evicted connections and checks their rcv_nxt in host memory after the retransmissions.

The planted bugs and the runs that catch them are listed in the run record.

## Left out

- Both models hold two connections and one cache line. The message model has two miss entries, one parked frame each, two one-byte segments per connection (one in the fetch run), one snd_nxt raise, one unacknowledged message in the replay buffer, one fill buffer (two in the fetch run) and one write-back in flight. Larger sizes ran past the limit.
- Because of the split, these pairs are never checked together: core reset with remove, insert or transmit, and cold restart with transmit. The stale-fill check with two fill buffers runs without either restart.
- Cold restart and core reset are single atomic steps in the model, so "no frame of the connection is accepted before its restore" holds trivially. The RTL must stall intake to make it hold.
- The exception queue is not modelled, so parked frames released by a timeout simply leave. Link ACK coalescing, low-class segmentation, queue credits, ACK merging, payload, FIN, SYN and window checks are not modelled either.
- An ACK leaves as soon as its wait count reaches zero. The port's transmit queue is not modelled.
- The pipeline model has one way, two words per line, rcv_nxt modulo 2, frames that are always in order, and no snapshot reads (they only read and take a slot). The bypass register for a loop longer than 4 cycles is not modelled, and the model must be rerun if it is added.
