# Top-level testbench

The testbench runs the real top level, `huningue_toe`, in Verilator and drives it only
through its pins. A C++ harness owns the simulation loop: it takes the next time step
from either the device (`eventsPending`/`nextTimeSlot`, the design and the ECP5
primitive models run with `--timing`) or its own event queue, applies the pin changes
of that step, evaluates the device and reacts to the edges of its outputs. We chose a
C++ harness over a Verilog top with DPI because the inout buses then show their real
driver state (`--pins-inout-enables`), so the SRAM model can see whether the FPGA
drives a write, and because every model, the host and the reference model share one
event queue without crossing a language boundary on each bit.

| Folder | Contents |
|---|---|
| `tb/models/` | event queue and pin image, RGMII PHY with MDIO registers, pipelined SRAM |
| `tb/host/` | link block layer, link end (training, LINK_INIT, ACK/NAK, replay), host endpoint |
| `tb/model/` | frames and checksums, table hashes, reference model of outcomes and counters |
| `tb/top/` | bench, scenario runner, Verilator main, self-test and hash check |
| `tests/cases/` | CI scenarios (`*.scn`) and long runs (`long/`) |
| `tests/top/` | `run.sh` and the list of known misses |

## Models

Each PHY has its own 125 MHz clock with an offset and a sinusoidal drift. It sends
frames as RGMII DDR with the clock a quarter period after the data, as an RGMII-ID
PHY does, can stop its clock (a frame on the wire is then cut) and can assert RX_ER.
The primitive models have no routing delay, so each PHY drives RXC later by the
route of that port's receive clock to its IDDRX1F cells in the timing budget
(1.750, 2.446 and 2.664 ns for ports 0 to 2, none for port 3 behind PLL_LR).
The data delay taps of `huningue_toe` are then tested against the delay they
were set for, and `port_loop_top` uses the same taps.
Its transmit side samples 2 ns after each TXC edge, checks preamble, SFD, FCS and the
inter-frame gap, and hands the frame to the reference model. The MDIO buses answer
clause 22 frames, with the link bit of each PHY in register 1.

The SRAM model samples address and control on the rising edge of `sram_clk`, takes
write data at the second edge after the address and drives read data from the edge
after the address (unsettled until its clock-to-output time) until its hold time after
the second edge. Its read data reach the FPGA 4 ns later than that (`t_return`), as the
board's output, flight and input delays bring them, while the check of the FPGA's drive
is made against the SRAM's own drive window. A write whose data is not driven by the FPGA at that edge, and any
FPGA drive while the SRAM drives read data, are testbench errors. A run starts with an
empty table that an earlier configuration formatted (the lookup engine's signature word
is set), so it does not spend 2.2 ms clearing the SRAM; `set sram random` starts from a
power-up SRAM instead, as the long run `sram_format` does.

The host drives ten lanes at 600 Mb/s from its own 300 MHz clock, offset from the
adapter's reference by a set ppm, with a set skew per lane and an unsettled window
after each lane transition so that the receiver's eye search sees real edges. It
samples the upstream lanes in the middle of each unit interval, finds the word and
block phase on TRAIN and ALIGN blocks, and checks the ALIGN period once up.

Both directions of the link pass the top level's own gearing, `link_tx_phy` and
`link_rx_phy`, built from the project's models in `sim/ecp5/` (ODDRX2F, IDDRX2F,
ECLKSYNCB, CLKDIVF, DCCA and DELAYF), so the receiver trains its DELAYF taps and
slips its lanes on the bench's own edges. The DELAYF model queues its pending
output changes itself. Verilator suspends a process for an intra-assignment delay,
so the plain `Z <= #(delay) A` lost every edge that came while an earlier one was
still in flight, which corrupted any lane set above 66 taps (1 UI) and left the
eye search only the taps below that. `tests/io/run.sh` runs the gearing testbench
under both simulators.

## Host endpoint

The host receives upstream with selective repeat (it holds later messages until a
missing one arrives and NAKs each hole once) and sends downstream with go-back-N from
a replay buffer of 512 beats. At a link-up it takes upstream messages only from the
number it announced in its LINK_INIT, and the first sequenced message after every
link-up must carry that number, so a warm restart must begin with its resends. A
host that answers a cold LINK_INIT, or has just rebooted and therefore waits for
the adapter's LINK_INIT, announces the adapter's own next number. `set up_expect`
makes it announce another number at the next link-up instead. Given as +D or -D,
that number is counted from the adapter's next number, so the host waits for the
adapter's LINK_INIT before it sends its own. A number outside the range from one
past the host's last ACK to the adapter's next number makes the adapter restart
cold even with equal boot counts. The host then drops its upstream reorder state
and waits for every port's first TX_CREDIT, as after a cold link-up, and a
delivery it has not yet acknowledged at that link-up is an error. Every LINK_INIT
offers each queue the buffers the host has free at that moment (`set buffers`
less those in use) with its freed count. After any cold restart the adapter's
credit must equal them, so a delivery that the restart discards before the host
took it costs the queue nothing (warm_init_credit_rebase). The host sends at most one ACK or NAK per 64 beat slots
received. Deliveries are reassembled by ticket, checked against their descriptor and
handed to the reference model when the host's cumulative ACK covers them, so a
delivery lost in a host reboot before its ACK is never counted as delivered.
REG_RSPs must answer the host's register requests in the order it sent them. A
reboot leaves the tags of unanswered requests out of use, and a REG_RSP or
CMD_RSP carrying one of them fails the run, because the cold restart discards
every answer to the earlier boot. A reboot also closes the host's snapshot,
so a SNAPSHOT that arrives before the new boot writes its own start fails the
run, as does one when no snapshot was ever started. Host
memory holds every connection's context. A fetch is answered after the fetch latency
(5 us by default, an assumed figure) with the context as it was when the fetch
arrived, or after a time set for the next fetch of one connection only. A write-back keeps the later `snd_nxt` in sequence-number order. Credits
are cumulative freed counts, sent at most every 0.5 us and at once for a poll. A
delivery that arrives while every buffer of its queue is in use is an error. The
host also checks that each TX_CREDIT after a port's first one (after a cold
link-up or core reset) carries a changed count, and that two TX_CREDITs of one
port arrive at least 1.5 us apart. The margin below the specified 2 us allows
for queueing on the link. After a warm link-up the first TX_CREDIT of each port
is not timed, because the ones formed while the link was down wait behind the
resends and arrive together. `set tx_credit_check off` turns the check off.

The first TX_CREDIT of a port after a cold link-up or core reset is checked
against a ledger that the bench keeps apart from the host, so that a reboot
does not clear it. The ledger counts the TX_FRAMEs of each port that the
adapter acknowledged since the last core reset. A TX_FRAME sent but not yet
acknowledged when the host lost its replay buffer (reboot or cold link-up) may
or may not have been taken, and so may the frames of a port that still held
host frames at a core reset. The port's next first TX_CREDIT then fails as
undecidable, so a scenario must let every TX_FRAME be acknowledged before it
reboots the host. `set tx_credit_check off` leaves the ledger on.

## Reference model and checks

| Check | Covers |
|---|---|
| delivery identity | every delivery matches exactly one frame sent (by its acknowledgement number, or its bytes for whole frames), at most once |
| payload and order | the delivered bytes equal the frame's payload after trimming, starting at the model's `rcv_nxt`, in arrival order per connection; two frames of different ports that end less than 40 ns apart may go in either order, as the specification allows |
| cold restart | no frame that ended before the host crashed is delivered after the following cold link-up, because the restart discards every delivery committed before it |
| kind and queue | hits and replays to the connection's queue, exceptions to the exception queue, with the right kind and port, and kinds 1 to 3 as whole frames |
| TCP rules | the acceptance table of the specification decides each frame: accepted, or dropped under one TCP reason |
| counters | per-reason drops, per-queue deliveries and per-port frames read over REG_REQ; free outcomes (credit, link down, resets) are placed by a small max-flow; per port, drops plus deliveries equal the frames received plus overflows (at most the rx fifo full count) and the frames the PHY sent whole |
| host memory | after a final flush every connection's `rcv_nxt` and `snd_nxt` in host memory equal the model's |
| SRAM table | every inserted key is in one of its buckets (or among four homeless ones) with its key store words |
| ACK frames | checksums, flags, acknowledgement never ahead of what the host has acknowledged, sequence equal to a `snd_nxt` the host wrote and never behind the end of a host frame of the connection that left the port before it |
| host frames | every TX_FRAME appears on its port once, in order, bit-exact with a good FCS |
| transmit credits | each port's first TX_CREDIT after a cold link-up or core reset equals its TX_FRAMEs acknowledged since the last core reset, and no later one is below that base |
| link | CRC on every message, sequence order from the number the host announced, the first message after a link-up, ALIGN period, credit limits, fetch IDs increasing, write-back masks |
| time-outs | every wait has a time-out, and a scenario has an overall limit |
| latency | optional bound on a hit's time from its last byte to the last beat of its message's first transmission at the upstream pins, and on a damaged hit's resent copy |
| rates | frames delivered, SRAM words and cycles, upstream beats and lookups a second since a mark, against a target |

## Scenario files

One command a line, `#` starts a comment, times take `ps`, `ns`, `us` or `ms`, and
lists take `a-b,c`.

| Command | Meaning |
|---|---|
| `limit T` | simulated time limit of the scenario |
| `set fetch_latency T`, `process_delay T`, `credit_interval T`, `buffers Q N`, `tx_buffers N` | host behaviour |
| `set host_ppm X`, `ref_ppm X`, `skew S0 .. S9`, `jitter PS` | link clocks and lanes |
| `set exception_queue Q`, `miss_timeout T` | registers, written once the link is up |
| `set up_expect N/+D/-D`, `tx_credit_check off` | upstream number the host announces at the next link-up (+D, -D: from the adapter's next number), the TX_CREDIT check |
| `set latency T`, `sram random` | model settings |
| `phy P ppm X drift Y period T`, `phy P stop T` | PHY clock, clock loss |
| `allow REASON...` | drop reasons that timing may choose (and `tx_abort`, under which the PHY models also take a frame cut short with a bad FCS as aborted, and `table_full` for inserts that may fail) |
| `linkup T`, `wait commands/registers/quiet/sent/downstream/link_up/link_down T`, `wait T`, `at T` | waits, each with a time-out (`downstream`: every message the host has passed to its link end is on the wire) |
| `conn IDS port P/spread queue Q [key K] [rcv_nxt V]`, `insert IDS`, `remove IDS`, `preload IDS ...`, `flush` | connections |
| `send PORTS conn IDS/unknown/udp/arp/fragment size S/payload N count C gap G flags APFSR seq +D/-D/resend/old vlan V options N fault F pick random` | frames (`options`: N bytes of the usual SYN options, a multiple of 4); each port takes its own share of the connections, so a connection stays on one port, in turn or (`pick random`) at random; `seq old` repeats the last payload bytes the host holds |
| `host reboot/retrain/clockstop/hold/lose_credits/corrupt_up/corrupt_down/drop_down/repeat_down/drop_up/ignore_fetch/fill_delay/slow_fetch` | host events and faults (`slow_fetch IDS T`: the next fetch of each is answered after T; `corrupt_up all`: every DELIVER copy until the link goes down or the host reboots) |
| `reset DOMAIN`, `regread A count N`, `regwrite A V`, `tx P conn ID payload N`, `tx P [raw] size S` | registers and transmit |
| `reset DOMAIN watch`, `reset rxN access C`, `lockloss T [watch]`, `watch DOMAIN` | a reset with its first access reported, or a receive port's next frame placed in cycle C after it; PLL_LL reporting lost lock for T; the next reset of a domain from any cause, reported |
| `update IDS` | the host writes the model's `rcv_nxt` into these contexts |
| `expect ack ID within T`, `expect no_ack T`, `check counts/memory/table`, `check latency T [resend T]`, `check answers insert/remove ok/full/not_found/duplicate N` (at least N since the mark), `check stash N` (at most N entries in the SRAM's stash mirror), `nocheck counts/memory`, `report occupancy/rates/credits`, `mark` | checks and reports (`no_ack`: no ACK leaves any port for T) |
| `expect delivered IDS`, `expect delivered since_mark`, `expect dupacks ID atleast N`, `expect fetches ID atleast N`, `expect cold_ups atleast N`, `expect counters atmost N` | every frame of these connections delivered as a hit or replay; every frame sent since the last `mark` delivered under any kind; duplicate ACKs on the wire; fetches the host saw; cold link-ups; every drop, delivery and port counter after a clear |
| `expect naks atmost N`, `expect credit_polls Q atleast N`, `expect tx_credits` | NAKs the host sent since the last link-up, CREDIT_POLLs for queue Q, every port's first TX_CREDIT since the last cold link-up or core reset |
| `expect restart warm/cold` | the one link-up since the last such check counted once, under the adapter's warm or cold restarts (read 5 us after it) |
| `expect host_frames P atleast N` | host frames of port P not yet seen on its wire |
| `set cross_port_margin T` | the model's cross-port order margin (40 ns) |
| `expect rate NAME atleast/atmost X`, `expect drops none` | rate targets in M a second (`frames`, `sram_words`, `sram_cycles`, `upstream_beats`, `lookups`, `fetches`, and `replay_latency` in us) against the latest `report rates`, and every drop counter at zero |
| `mdio BUS read PHY REG [expect V]`, `mdio BUS write PHY REG V`, `mdio interrupt`, `mdio link P up/down` | MDIO accesses through the registers, checked at the bus models; a PHY interrupt; a PHY's link bit |
| `snapshot start`, `snapshot wait T`, `snapshot check`, `snapshot abandoned`, `snapshot idle T` | table snapshot: start, wait for its end and report its time, compare it with the SRAM and the model, expect it cut by a core reset, or poll the register until it no longer reads busy |
| `regs expect ADDR MASK V`, `regs moved NAME...`, `regs midcounts [margin T]`, `regs latency` | a register under a mask, counters that must be above zero, counters in mid-traffic against the model, hit latency since the last use |

At the end of every scenario the runner waits for quiet, then checks that every
command was answered, every host frame was sent (after up to 100 us more, since
quiet does not cover the transmit side), host memory after a flush, and the
counters against the model.

A receive clock that stops is caught by the port's clock monitor at the end of its
100 us window, and the port receives again only after two good windows, so a scenario
leaves such a port silent for 400 us. The PHY drops the frames it still had queued, and
the frame on the wire is cut: the model accepts it counted under port reset, length,
FCS or MAC error, or never seen.

## Resets at an exact cycle

`tb/top/probes.vlt` makes the reset wires, the domain clocks and one boundary
signal per domain public to the harness, and makes `lock_ll` forceable, without
touching the RTL. `tb/top/reset_watch.cpp` samples them at each rising edge of
the domain clock, as the domain's own flops do. The reset watched is a
second-level copy that the domain's logic uses (the MAC's copy for a receive
port), one clock behind the synchronizer output. Cycle 1 is the first edge at
which the domain sees its reset low, and cycle 0 the last one at which it sees
it high. For a register reset of a receive port it also predicts the release
from the core-side request stretcher and holds the PHY's next frame start so
that its first symbol is sampled at the synchronizer's second edge after the
reset input falls, which brings RX_DV to the MAC in the chosen cycle. A frame
placed in cycle 1 must then be delivered, and one placed in cycle 0 must not.
A watched reset that is never seen, never released or followed by no access
within 200,000 cycles fails the scenario.

In every scenario the watch also checks, at each core edge, that every
second-level copy of `rst_core` and of `rst_core_cold` is exactly one register
stage behind its synchronizer output: high whenever the output is high, and
low from the first edge after it was sampled low. A copy given one more stage
fails the scenario with the copy's name and the time.

| Domain | Access watched | Cycle reached (reset_first_cycle, reset_core_first_cycle, reset_lock_loss) |
|---|---|---|
| rx0 to rx3, register | RX_DV rising at `port_rx` | 1, placed there; a frame placed in cycle 0 is lost uncounted (known miss) |
| tx125 | a frame started on any transmit port | 96 |
| sram125 | an SRAM command (CE# low) | 22 |
| link_tx | an upstream beat offered to the framer | 3 |
| link_rx | a new word from the lane gearing | 2 |
| core, register | a port record offered to the ingress arbiter | 21 |
| core, PLL_LL lock loss | a port record offered to the ingress arbiter | 58; rx3 is reset with it through PLL_LR, rx0 only 2.5 us later by its clock monitor |

Only the receive ports take an access from the pins in their first cycle. The
other domains are fed through asynchronous FIFOs, synchronizers or settle
counters, and their first access comes as late as the table shows.

`tests/top/run.sh` builds into `build/tb/`, runs the self-test, the hash check and
every `tests/cases/*.scn`, and prints PASS, FAIL, XFAIL or XPASS per line. With
`--units` it first runs the host against the link units alone (`link_loop_top`) and the
PHY models against the receive ports alone (`port_loop_top`); `--long` runs
`tests/cases/long/` instead of the CI set, or only the long runs named after it. For
diagnosis, `TB_KEEP_GOING=1` runs a scenario on past testbench errors, `TB_LINK_TRACE=1` prints every link message,
`TB_SRAM_TRACE=N` the first N SRAM operations, `TB_INGRESS_TRACE=1` every record the
ingress arbiter takes with the heads beside it, `TB_TX_TRACE=1` every frame the ports
send, `TB_MODEL_TRACE=1` every delivery the model checks, and `TB_SRAM_CONFLICT_WARN=1`
turns SRAM bus conflicts into warnings.

## Hit latency and rates

The host's link end notes, for every upstream message, when the last beat of its
first transmission was whole at the pins (damaged or not), when its first good copy
arrived and when the host took it in sequence order. A hit's latency runs from its
last byte at the PHY to the first of these, the figure that the reply-time bound
applies to. The other two are listed beside it, so a resend that holds back later
messages in the host's reorder buffer shows as a larger in-order time. Every run with
a latency bound prints each timed hit and the worst.

`tests/top/breakdown.sh SCENARIO FROM TO` builds a traced top level, dumps the core's
stream handshakes between FROM and TO (us) and splits each hit's latency into
ingress (last byte to descriptor), arbiter hold-off, lookup, cache, frame mover and
link (mover to the pins).

`report rates` gives the figures since the last `mark`. Frames delivered a second are
the slope of a least-squares line through the host's delivery times of the frames
that ended after the mark, leaving out the first and last 5%. The first frames find
the pipeline empty and the last ones drain it, so a plain first-to-last rate would be
off by their latency difference, about 140 ppm of an 8.6 ms run, which is more than
the 100 ppm by which the rate runs' PHY clocks are fast (`ppm -100`, because the
setting lengthens the clock period). The same fit through the frames' end times at
the PHYs gives the offered rate beside it. SRAM cycles are the
words at the pins plus one deselect cycle at every change between read and write.
Upstream beats are the non-idle beats of data blocks, link ACKs included, against the
90 M a second that the link carries. `make rates` runs the full-size rate runs of
`tests/cases/long/` (`flow/rates.sh`), two at a time, and fails unless every one
prints PASS. `RATE_RUNS` names a subset, and `TB_WALL` sets each run's wall-clock
limit (1,800 s).

bus conflicts into warnings. `TB_COUNTER_CENSUS=1` lists every counter that moved at the
end of each scenario, so that a whole run shows the counters that no scenario moves.
`TB_VERILATOR_FLAGS` adds options to the device build. `make coverage` uses it for
`--coverage-line`, and each scenario of such a build writes its coverage to the file
that `TB_COVERAGE` names (`build/coverage/tb/runs/NAME.dat`). `make gatesim` runs
`tests/cases/gate/smoke.scn` on the synthesized netlist, which keeps the hardware
start-up, with the same harness.
