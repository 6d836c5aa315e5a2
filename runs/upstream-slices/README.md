# Register slices on the upstream path

On seed 4 of commit 4e0c6bb the worst core path of the routed design was one
combinational chain of valid and ready signals, 15.29 ns over 10 LUT levels
with 12.8 ns of routing. It started at the replay sender's `out_valid`, went
through up_mux, which passed its granted source straight through, into
link_tx's selection and ready, back through up_mux into the frame mover's
byte aligner, out to the cache's parking FIFO and back into the mover's
state register. Every unit on the way passed a handshake through in the same
clock, so the path crossed the die several times.

## Cause and fix

We traced the dependencies from a register in one unit to a register in
another. Before this change these ran through a second unit:

| From | Through | To |
|---|---|---|
| replay sender, up_store `out_valid` | up_mux, link_tx selection | link_tx state |
| link_tx state, FIFO space | `up_lo_ready`, up_mux `in_ready` | replay sender, byte aligner, up_store head |
| frame mover `up_hi_valid`, up_mux output | link_tx `up_hi_ready` (it follows both valids) | frame mover state and aligner |
| cache parking FIFO count | mover `park_cell_ready` (it followed `park_cell_valid`) | cache FIFO read address |
| cache streamer state | replay `rp_cell_ready` (it followed `rp_cell_valid`) | cache cell link RAM |
| cache `disp_valid` | replay `rp_ready` (held off by the mover's accept) | cache replay FIFO |

link_tx now takes both class inputs through a two-entry slice whose ready is
a flip-flop (`link_slice`), up_mux registers its grant and puts the granted
beat into a slice of its own, and the frame mover and replay sender take the
next parking cell a clock before they need it. The replay side no longer
waits for a port delivery's accept. A replay note that meets a port
delivery's note is held one clock, and the mover gives each note's port, so
the port register in the core top went. Inside link_tx the short-header test
now travels through the slice as a bit, and the ticket entry is read in the
select cycle so that its epoch compare is registered. The byte aligner keeps
its count flags in registers beside the counts.

The cache's disposition port needed no slice, because `disp_ready` is a
decode of the mover's state and `disp_valid` now reaches only the mover's
registers.

## Added latency

| Path | Added core cycles |
|---|---|
| hit, last byte to its upstream message (class H) | 1 |
| class L message from any up_mux source | 2 |
| replay's first parking cell | 1 |
| park, when the next cell was not yet held | 1 |
| replay note meeting a port delivery's note | 1 |

`tests/top/breakdown.py` ends a hit's mover stage when `up_hi_ready` takes
its last beat, which is now the slice's take, a cycle before link_tx's.

## Out-of-context timing

`tests/core/timing.sh upstream` builds the frame mover, an up_store, a
seven-source up_mux and link_tx as they are wired in the core, with
flip-flops on every handshake that leaves the group (tests/core/timing_upstream.v),
at 120 MHz (`SEED=1` and `SEED=2`). The script runs `synth_ecp5` without
`-nowidelut`, like the other core units, and nextpnr-ecp5 0.11.1 with
`--out-of-context --placer static`.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | TRELLIS_COMB | FF |
|---|---|---|---|---|---|
| 9233704 (before) | 103.3 | 108.3 | 4,709 | 6,287 | 2,865 |
| 7c10518 (slices) | 120.0 | 111.9 | 4,924 | 6,502 | 3,292 |
| 4969fe1 (link_tx select) | 115.5 | 121.4 | 4,884 | 6,462 | 3,297 |
| 86f09ae (aligner flags) | 126.0 | 129.5 | 4,854 | 6,432 | 3,303 |

The group grew by 145 LUT4 and 438 flip-flops. The whole design
(`flow/synth.sh`, `synth_ecp5 -nowidelut`) went from 43,033 to 43,092 LUT4,
4,262 to 4,271 CCU2C and 33,416 to 33,854 flip-flops, with LUT RAM (1,028
DPR16X4) and block RAM (184 DP16KD) unchanged. The worst paths before:

```
seed 1: store.whole -> link_transmit.hi_fit_q ... -> link_transmit.emit_type LSR   9.68 ns, 7.20 ns routing
seed 2: link_transmit.up_fifo.space_count -> link_transmit.fifo_ok -> store.move
        -> mover.replay.frame_sent -> mover.replay.aligner.emit -> previous CE      9.23 ns, 7.24 ns routing
```

and after:

```
seed 1: upstream.slice_ready -> mover.replay.out_valid ... -> replay.aligner.out_data LSR   7.94 ns
seed 2: link_transmit.acked_seq -> ack_ok window compare -> link_transmit.sweep_active    7.72 ns
```

The first crosses one boundary (up_mux's registered ready into the replay
sender), the second lies inside link_tx. The units alone on seed 1:

| Unit | Before (MHz) | After (MHz) | LUT4 before, after | FF before, after |
|---|---|---|---|---|
| frame_mover | 176.4 | 148.6 | 2,181, 2,098 | 1,249, 1,285 |
| up_mux | 188.2 | 180.6 | 364, 434 | 8, 141 |
| up_store | 176.7 | 176.7 | 102, 102 | 84, 84 |

link_tx alone (`UNITS=link_tx tests/link/synth.sh 1`, with `-nowidelut`)
went from 129.2 to 125.9 MHz on the core clock and from 2,185 to 2,269 LUT4
and 1,527 to 1,798 flip-flops, for the same reason as the mover below: its
selection now starts at the slice registers, where it started at
unconstrained ports before.

The mover alone is slower on paper, although its worst paths are of the
same kind, a handshake register through an aligner's emit into `out_data`
(5.67 ns from `cell_valid` before, 6.73 ns from the replay sender's `busy`
after, 4.97 ns of it routing). Alone, its handshake inputs come from
unconstrained ports, so the paths that used to run through it from the cache
were never timed there.

## Reply time

The CI scenarios print the worst time from a hit's last byte to its first
transmission wholly on the link (bound 10 us).

| Scenario | Before (443d2fb) | After (7c10518 and 86f09ae) |
|---|---|---|
| reply_time | 9.60 us | 9.63 us |
| hit_behind_exception | 9.67 us | 9.40 us |
| hit_during_flush | 9.63 us | 9.63 us |

reply_time on commit 9233704, run again here, gave 9.599 us (frame 1015) and
gives 9.634 us for the same frame now, 35 ns or about three core cycles for
the one cycle that the slice adds. Where the other two go was not traced
(`tests/top/breakdown.sh` was not run). hit_behind_exception got 0.27 us
faster, so a shift of one cycle moves these worst cases by more than a cycle
either way.

## Tests

The core, link and top-level testbenches pass (`tests/core/run.sh`,
`tests/link/run.sh`, `tests/top/run.sh` with `JOBS=2`, 44 passed), and the
seven listed top-level misses still fail as listed. In reset_core the host
memory now lags the model for connections 145 to 147 rather than 146 and 147
(496 bytes each), since the reset falls at another point of the traffic.

`tests/link/slice_tb.v` drives the slice with random and long stalls on both
sides and checks every beat once and in order, a beat a clock with both sides
free, and that neither handshake moves between clock edges. It failed on
three faulty copies of the slice (the ready left high when the spare fills,
the spare kept after it is read, the spare skipped), each with beats lost or
repeated. The up_mux slice is covered by `tb_messages`, which failed on two
faulty copies (the spare skipped, the ready left high). The frame mover
testbench now checks every delivery note's ticket, queue and port and has a
case in which replay notes meet port delivery notes (6 meetings). With the
held note removed it failed with 346 notes of 352.

## Whole design

The netlist of commit 86f09ae (`flow/synth.sh`) was placed and routed with
`flow/pnr.sh` on seeds 1 and 4, side by side. Neither route finished. Both
turned and grew, as the failing seeds of runs/pnr-5 did, and were stopped:

```
seed 1: iter=20 overused=1023   iter=40 overused=1252   iter=51 overused=3242
seed 4: iter=30 overused=692    iter=40 overused=1321   iter=47 overused=4085
```

After placement nextpnr estimated the core clock at 58.08 MHz (seed 1) and
52.40 MHz (seed 4), with no path printed, so these runs do not show whether
the upstream chain is gone from the routed core paths.
