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
(1.750, 2.473 and 2.664 ns for ports 0 to 2, none for port 3 behind PLL_LR).
The data delay taps of `huningue_toe` are then tested against the delay they
were set for, and `port_loop_top` uses the same taps.
Its transmit side samples 2 ns after each TXC edge, checks preamble, SFD, FCS and the
inter-frame gap, and hands the frame to the reference model. The MDIO buses answer
clause 22 frames, with the link bit of each PHY in register 1.

The SRAM model samples address and control on the rising edge of `sram_clk`, takes
write data at the second edge after the address and drives read data from the edge
after the address (unsettled until its clock-to-output time) until its hold time after
the second edge. A write whose data is not driven by the FPGA at that edge, and any
FPGA drive while the SRAM drives read data, are testbench errors. A run starts with an
empty table that an earlier configuration formatted (the lookup engine's signature word
is set), so it does not spend 2.2 ms clearing the SRAM; `set sram random` starts from a
power-up SRAM instead, as the long run `sram_format` does.

The host drives ten lanes at 600 Mb/s from its own 300 MHz clock, offset from the
adapter's reference by a set ppm, with a set skew per lane and an unsettled window
after each lane transition so that the receiver's eye search sees real edges. It
samples the upstream lanes in the middle of each unit interval, finds the word and
block phase on TRAIN and ALIGN blocks, and checks the ALIGN period once up.

## Host endpoint

The host receives upstream with selective repeat (it holds later messages until a
missing one arrives and NAKs each hole once) and sends downstream with go-back-N from
a replay buffer of 512 beats. It sends at most one ACK or NAK per 64 beat slots
received. Deliveries are reassembled by ticket, checked against their descriptor and
handed to the reference model when the host's cumulative ACK covers them, so a
delivery lost in a host reboot before its ACK is never counted as delivered. Host
memory holds every connection's context. A fetch is answered after the fetch latency
(5 us by default, an assumed figure) with the context as it was when the fetch
arrived. A write-back keeps the later `snd_nxt` in sequence-number order. Credits
are cumulative freed counts, sent at most every 0.5 us and at once for a poll.

## Reference model and checks

| Check | Covers |
|---|---|
| delivery identity | every delivery matches exactly one frame sent (by its acknowledgement number, or its bytes for whole frames), at most once |
| payload and order | the delivered bytes equal the frame's payload after trimming, starting at the model's `rcv_nxt`, in arrival order per connection |
| kind and queue | hits and replays to the connection's queue, exceptions to the exception queue, with the right kind and port |
| TCP rules | the acceptance table of the specification decides each frame: accepted, or dropped under one TCP reason |
| counters | per-reason drops, per-queue deliveries and per-port frames read over REG_REQ; free outcomes (credit, link down, resets) are placed by a small max-flow |
| host memory | after a final flush every connection's `rcv_nxt` and `snd_nxt` in host memory equal the model's |
| SRAM table | every inserted key is in one of its buckets (or among four homeless ones) with its key store words |
| ACK frames | checksums, flags, acknowledgement never ahead of what the host has acknowledged, sequence equal to a `snd_nxt` the host wrote |
| host frames | every TX_FRAME appears on its port once, in order, bit-exact with a good FCS |
| link | CRC on every message, sequence order, ALIGN period, credit limits, fetch IDs increasing, write-back masks |
| time-outs | every wait has a time-out, and a scenario has an overall limit |
| latency | optional bound on a hit's time from its last byte to wholly on the link |

## Scenario files

One command a line, `#` starts a comment, times take `ps`, `ns`, `us` or `ms`, and
lists take `a-b,c`.

| Command | Meaning |
|---|---|
| `limit T` | simulated time limit of the scenario |
| `set fetch_latency T`, `process_delay T`, `credit_interval T`, `buffers Q N`, `tx_buffers N` | host behaviour |
| `set host_ppm X`, `ref_ppm X`, `skew S0 .. S9`, `jitter PS` | link clocks and lanes |
| `set exception_queue Q`, `miss_timeout T` | registers, written once the link is up |
| `set latency T`, `sram random` | model settings |
| `phy P ppm X drift Y period T`, `phy P stop T` | PHY clock, clock loss |
| `allow REASON...` | drop reasons that timing may choose (and `tx_abort`) |
| `linkup T`, `wait commands/registers/quiet/sent/link_up/link_down T`, `wait T`, `at T` | waits, each with a time-out |
| `conn IDS port P/spread queue Q [key K]`, `insert IDS`, `remove IDS`, `preload IDS ...`, `flush` | connections |
| `send PORTS conn IDS/unknown/udp/arp/fragment size S/payload N count C gap G flags APFSR seq +D/-D/resend/old vlan V fault F` | frames; each port takes its own share of the connections, so a connection stays on one port; `seq old` repeats the last payload bytes the host holds |
| `host reboot/retrain/clockstop/hold/lose_credits/corrupt_up/corrupt_down/drop_down/repeat_down/drop_up/ignore_fetch/fill_delay` | host events and faults |
| `reset DOMAIN`, `regread A count N`, `regwrite A V`, `tx P conn ID payload N`, `tx P raw size S` | registers and transmit |
| `expect ack ID within T`, `expect no_ack T`, `check counts/memory/table/latency T`, `nocheck counts/memory`, `report occupancy/rates/credits`, `mark` | checks and reports (`no_ack`: no ACK leaves any port for T) |

At the end of every scenario the runner waits for quiet, then checks that every
command was answered, every host frame was sent (after up to 100 us more, since
quiet does not cover the transmit side), host memory after a flush, and the
counters against the model.

A receive clock that stops is caught by the port's clock monitor at the end of its
100 us window, and the port receives again only after two good windows, so a scenario
leaves such a port silent for 400 us. The PHY drops the frames it still had queued, and
the frame on the wire is cut: the model accepts it counted under port reset, length,
FCS or MAC error, or never seen.

`tests/top/run.sh` builds into `build/tb/`, runs the self-test, the hash check and
every `tests/cases/*.scn`, and prints PASS, FAIL, XFAIL or XPASS per line. With
`--units` it first runs the host against the link units alone (`link_loop_top`) and the
PHY models against the receive ports alone (`port_loop_top`); `--long` runs
`tests/cases/long/` instead of the CI set. For diagnosis, `TB_KEEP_GOING=1` runs a
scenario on past testbench errors, `TB_LINK_TRACE=1` prints every link message,
`TB_SRAM_TRACE=N` the first N SRAM operations, and `TB_SRAM_CONFLICT_WARN=1` turns SRAM
bus conflicts into warnings.
