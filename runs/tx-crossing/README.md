# Transmit side: registered crossing between tx_path and the ports

Routed on seed 4 of commit 40a37df (runs/pnr-5), the worst core path went
from port 2's transmit writer to tx_path in the middle of the die and back:

```
  ... transmit_port[2] room, header_due
  routing   3.60  (103,35) -> (32,35)    port_tx[2] core side to tx_path's port account
  routing   3.15  (32,35) -> (102,28)    and back (handed[2])
  setup     0.29  transmit_port[2] frame_length LSR
```

`fr_ready` was a LUT of port_tx's writer state. tx_path's `fr_valid` and
`fr_data` were multiplexers of the host frame path and the ACK builder, and
port_tx's accept logic used both. Every signal between the two units now
leaves a flip-flop. tx_path has a one-beat port register per port (valid,
data, last, length and kind). port_tx's `fr_ready` is a flop set one clock
ahead from the next values of its settle count, header write, pause and room,
with one more flop on `tx_reset` so that both move in the same clock. The
same `fr_ready` also reached link_rx through the host frame path and
`dn_txf_ready` (7 levels in tx_path), so the TX_FRAME stream now passes a
skid register and `dn_txf_ready` is a flop. The specification's Transmit
frames section gives the rules, including an ACK whose first beat waits in
the register when a tx125 reset is seen.

On the tx125 side of port_tx the routed worst path (seed 2 of 40a37df) was
rst_tx125 and 7 LUT levels into `mem_rd_addr`'s clock enable. The read
address is now loaded every clock from the state, and the read enable is set
outside the state machine's block (4 levels). The first version left the read
enable inside the block, where its reset input took 7 levels, and port_tx
fell to 164.74 and 167.73 MHz at tx125 (commit 2693588).

## Figures

Out-of-context runs, seeds 1 and 2 side by side. port_tx with
`tests/port/timing.sh port_tx SEED` (plain `synth_ecp5`, targets 167 MHz
tx125 and 120 MHz core), tx_path with `tests/txpath/timing.sh SEED`
(`synth_ecp5 -nowidelut`, target 120 MHz).

| Unit | Commit | tx125 seed 1 | tx125 seed 2 | core seed 1 | core seed 2 | LUT4 | PFUMX | CCU2C | FF |
|---|---|---|---|---|---|---|---|---|---|
| port_tx | 9233704 | 189.04 | 185.39 | 150.35 | 150.88 | 605 | 41 | 124 | 839 |
| port_tx | 0fd8ad8 | 181.36 | 178.67 | 203.71 | 203.29 | 621 | 57 | 120 | 840 |
| tx_path | 9233704 | | | 132.82 | 125.60 | 2,688 | | 481 | 2,087 |
| tx_path | 2693588 (port registers) | | | 128.67 | 134.52 | 2,660 | | 481 | 2,407 |
| tx_path | b8930d0 (and skid register) | | | 129.30 | 129.02 | 2,733 | | 481 | 2,474 |

port_tx has not changed since 0fd8ad8. With `synth_ecp5 -nowidelut`, as the
whole design is built, port_tx goes from 604 to 612 LUT4, 124 to 120 CCU2C
and 839 to 840 FF. The transmit side as a whole (tx_path and four port_tx)
thus gains 391 flip-flops (320 in the port registers, 67 in the skid
register) and 77 LUT4, and loses 16 CCU2C.

The whole design, `flow/synth.sh` and `flow/pack.sh` (nextpnr
`--pack-only`), built from 9233704 and from ab14f85:

| Commit | LUT4 | CCU2C | FF | DP16KD | TRELLIS_COMB after packing | TRELLIS_FF after packing |
|---|---|---|---|---|---|---|
| 9233704 | 43,033 | 4,262 | 33,416 | 184 | 60,671 (72%) | 33,285 |
| ab14f85 | 42,983 | 4,262 | 33,807 | 184 | 60,621 (72%) | 33,676 |

port_tx's core clock now ends in its own writer (word_count into
`fr_ready`, 4.91 ns on seed 1) instead of in the clamp of `fr_bytes` into
`frame_length` (6.65 ns), and the clamp moved to the header write. Its tx125
clock is still bounded by the block RAM's 4.26 ns clock-to-output, now
through one LUT into `skip_record`:

```
  clk-to-q  4.26  4.26 Source frame_ram.mem.0.0.DOB2
  setup     0.00  5.51 Source skip_record_TRELLIS_FF_Q.DI
```

tx_path's worst paths stay inside the held-ACK store (flush_free_stored into
held_purge and into itself at b8930d0, 7.73 and 7.75 ns).

An out-of-context run cannot place a port far from tx_path, so the crossing
is judged by its levels instead. `tests/txpath/levels.py` counts LUT4 levels
in the `-nowidelut` netlists, and `tests/txpath/timing.sh` now fails when a
signal to the ports has logic after its flop. On the netlist of 9233704 it
fails with `fr_valid: 3 levels from host_port[1]`, `fr_data: 4 levels from
builder.held_frame[127]`, `fr_last: 3 levels` and `fr_bytes: 2 levels`.

| Crossing | Levels in front, 9233704 | Now | Levels behind, 9233704 | Now |
|---|---|---|---|---|
| tx_path to port_tx: fr_valid, fr_data, fr_last, fr_bytes | 3, 4, 3, 2 | 0 | 3, 1, 2, 4 | 3, 2, 3, 0 |
| port_tx to tx_path: fr_ready | 3 | 0 | 7 | 8 |
| frames_sent, frames_aborted | 0 | 0 | 8 | 8 |
| tx_reset | 0 | 0 | 7 | 7 or 8 |
| tx_path to link_rx: dn_txf_ready | 7, fr_ready among its inputs | 0 | | |

Before, fr_ready's 3 levels in port_tx and tx_path's levels in front of
fr_valid met in one path, the one routed above. Now a crossing is one routing
hop and at most 8 levels of the receiver's logic.

## Checks

`tests/txpath/run.sh` passes 63 of 63 at 5130328 (53 before),
`tests/port/run.sh` 27 of 27, and `flow/lint.sh` is clean. `JOBS=2
tests/top/run.sh` of b8930d0 gives 44 passed, 0 failed, with the 7 listed
misses as XFAIL, and the reply-time cases give 9.60 us (reply_time, damaged
copy 11.67 us), 9.67 us (hit_behind_exception) and 9.63 us
(hit_during_flush) to the first transmission, the same as at commit 443d2fb.
We also ran the transmit scenarios on a build of 9233704. reset_tx125,
tx_abort_counts, dup_acks_host_frame, lone_segment_ack and two_ports print
the same lines on both. transmit_ack_seq passes on both, but port 2 sends 10
frames instead of 11, because its ACK with acknowledgement 168094450 is still
queued when the newer cumulative ACK 168094592 of the same connection is
released, and is replaced (`TB_TX_TRACE=1`):

```
9233704  150.998 us ACK ack 168094308, 151.670 us ack 168094450, 152.342 us ack 168094592
b8930d0  151.078 us ACK ack 168094308, 151.750 us ack 168094592
```

The five new txpath cases check the wire of every port_tx against what
was handed over. In the first, 64 minimum-size ACKs released together leave
all four ports with the 12-byte gap. In the second, host frames keep port 2's
FIFO full beside 48 ACKs, and each frame leaves once and in order (about
1,800 clocks with a beat held in a port register). In the third, sixteen
tx125 resets fall in that traffic, and every ACK request must end sent,
aborted or flushed, every host frame sent or aborted, with no frame leaving
twice. In the fourth the tx125 clock is stopped, so that port 1 holds the last
beat of a host frame and port 2 the fifth beat of an ACK in their port
registers when a tx125 reset comes, and the fifth sends ACKs and a host frame
afterwards.

The new cases were seen to fail on three bad copies of tx_path. Each copy
fails first in a new case, and the older cases that fail after it (host
frames after a core reset, ACK statistics) run on the state it left. The
second and third copies passed every case before the fourth was written.

| Bad copy | First case to fail |
|---|---|
| the port register is not cleared when an ACK is withdrawn | tx125 resets in traffic (`port 1 host frame with 58 byte errors`) |
| a frame is counted as handed without the port's ready | beats held through a tx125 reset |
| a frame in mid-hand-over is never marked begun, so its ACK beat is withdrawn | frames flow after the held beats |

A copy of port_tx whose fr_ready missed the header write after a last beat
fails all seven port_tx cases, but passes in tx_path, which never offers a
new frame in the clock after a last beat. While writing the fourth case we
found that the wire check task was static and called by four ports in the
same time step, which Icarus interleaves, so it is now automatic.

## Not checked

The crossing has not been placed and routed in the whole design, so the
routing it saves is not measured. The withdrawal of an ACK's first beat is
hit once in the reset case, and only with all four ports reset together,
because the testbench has one tx125 reset.
