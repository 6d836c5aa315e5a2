Clock and reset plan
====================

Eleven clocks run in the adapter. Four PLLs make five of them from the
25 MHz board reference and one from PHY3's receive clock, three come straight
from PHY pins on primary clock inputs, and the downstream link brings its own
300 MHz edge clock. Nothing outside the I/O cells is clocked synchronously
across two of these clocks, the edge-clock gearing and the SRAM read capture
excepted. The core side sees plain clocks, synchronous resets and parallel
data only.

Clocks
------

==================  =========  ==================================================  ================
Clock               Frequency  Source                                              Network
==================  =========  ==================================================  ================
ref                 25 MHz     ``ref_clk_25`` (C25)                                primary
rx0, rx1, rx2       125 MHz    PHY RXC on PCLKT1_0, PCLKT1_1, GR_PCLK1_0           primary
rx3                 125 MHz    PHY3 RXC on W25, PLL_LR CLKOS                       primary
tx125               125 MHz    PLL_UL CLKOP                                        primary
sram125             125 MHz    PLL_UL CLKOS                                        primary
sram capture        125 MHz    PLL_UL CLKOS2, in phase with sram125                primary
link_tx_eclk        300 MHz    PLL_UR CLKOP, ECLKSYNCB                             bank 3 edge clock
link_tx             150 MHz    CLKDIVF /2 of link_tx_eclk                          primary
link_rx_eclk        300 MHz    ``dn_clk`` (PCLKT6_0), ECLKSYNCB                    bank 6 edge clock
link_rx             150 MHz    CLKDIVF /2 of link_rx_eclk                          primary
core                90 MHz     PLL_LL CLKOP                                        primary
==================  =========  ==================================================  ================

The nets carry the names the units see: ``clk_ref``, ``clk_rx[3:0]``,
``clk_tx125``, ``clk_sram``, ``clk_sram_cap``, ``clk_link_tx``,
``clk_link_rx`` and ``clk_core``, and the constraint file gives each its
frequency by that name.

The RGMII ports run in RGMII-ID mode in both directions: the PHY delays its
receive clock against its data by about 2 ns, and delays the transmit clock
it receives from us in the same way. We therefore send TXC edge-aligned with
TXD and TX_CTL, and expect RXC centred in the receive data eye at our pins.

PLL settings
------------

The output frequency is the input frequency times CLKFB_DIV over CLKI_DIV,
and the VCO runs at the output frequency times CLKOP_DIV (the feedback output
is CLKOP in every PLL). The data sheet allows 8 to 400 MHz at the input,
3.125 to 400 MHz at the phase detector and 400 to 800 MHz for the VCO (ECP5
and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing).

======  ========  ========  =========  =========  ========  =======  ===========================
PLL     Input     CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD       VCO      Outputs
======  ========  ========  =========  =========  ========  =======  ===========================
UR      25 MHz    1         12         2          25 MHz    600 MHz  CLKOP 300 MHz
UL      25 MHz    1         5          5          25 MHz    625 MHz  CLKOP, CLKOS, CLKOS2 125 MHz
LL      25 MHz    5         18         7          5 MHz     630 MHz  CLKOP 90 MHz
LR      125 MHz   1         1          5          125 MHz   625 MHz  CLKOP, CLKOS 125 MHz
======  ========  ========  =========  =========  ========  =======  ===========================

For example, PLL_LL divides 25 MHz by 5 to 5 MHz, multiplies by 18 to
90 MHz, and its VCO runs at 90 x 7 = 630 MHz. The settings agree with what
the Project Trellis PLL calculator (ecppll) gives for the same frequencies.

PLL_UR, PLL_UL and PLL_LL use internal feedback. PLL_LR sends CLKOP back
through a primary clock buffer as external feedback, so a clock on the
primary network lines up with the clock at W25; CLKOS carries rx3 with
``RX3_PHASE_STEPS`` of extra delay (default 0).

A phase step is one eighth of a VCO cycle, 200 ps at 625 MHz. CPHASE equal
to DIV/2 is the zero-phase setting, so the capture clock has
CLKOS2_CPHASE = 2 + steps/8 and CLKOS2_FPHASE = steps mod 8.

SRAM capture phase
------------------

Every DQ register (capture, write data and drive enable) runs on the capture
clock, because an ECP5 I/O cell has one clock. Its phase is
``SRAM_CAPTURE_STEPS`` = 0, in phase with sram125 on a primary network of
its own. The I/O timing budget derives this phase from the read eye, the
write hold and the SRAM's turn-off time. It puts the capture edge in the
read eye with 2.47 ns of setup and 1.22 ns of hold, and lets a write follow
a read directly. A read after a write still needs one deselect cycle, which
the SRAM controller inserts.

Both crossings between sram125 and the capture clock are whole cycles.
Write data and the enable are launched by sram125 and taken on the capture
edge a cycle later, and the captured word goes straight to the controller,
four sram125 cycles after its read address. The clock stays a PLL output of
its own so that its phase can be moved once the SRAM part and the board
delays are known.

Gearing: bit order and latency
------------------------------

The link carries 40 bits per 150 MHz word on ten lanes. Lane i carries bits
4i+3 to 4i, and bit 4i is first on the wire. The forwarded clock is the
pattern 1010 through the same gearing, so it rises at the start of bits 4i
and 4i+2 of every word and falls at the start of bits 4i+1 and 4i+3.

==========================  ================================================================
Stage                       Latency
==========================  ================================================================
``link_tx_phy`` input       registered at the end of the link_tx cycle that presents it
ODDRX2F                     takes the word at the next link_tx edge, bit 4i leaves half a
                            link_tx cycle later; 1.5 cycles (10 ns) after the input register
channel and DELAYF          board flight plus the trained tap delay (25 ps a tap)
IDDRX2F                     bit 4i is the bit sampled on the edge-clock rising edge that
                            coincides with a link_rx rising edge; the word appears one
                            link_rx cycle after that edge
``link_rx_phy`` output      registered once more: ``data`` is valid two link_rx cycles after
                            the edge that sampled bit 4i
==========================  ================================================================

In the models, with 0.7 ns of flight and 100 taps (2.5 ns), a word presented
to ``link_tx_phy`` appears at ``link_rx_phy`` 27.4 ns later. The absolute
figure in silicon will differ; the framing must find word and block
boundaries by training and never rely on it.

A one-cycle pulse on ``word_slip`` moves the word boundary of every lane by
two bits, because CLKDIVF and every IDDRX2F take the same ALIGNWD. Two pulses
restore the order, one word later. A one-bit offset cannot be slipped. The
training logic removes it by choosing the eye whose rising-edge bits are the
even ones, one bit time (1.667 ns, about 67 taps) away, or by pairing bits in
the framer.

The RGMII paths use X1 gearing on tx125 and on each rx clock.

================  ==============================================================
Path              Order and latency
================  ==============================================================
``rgmii_tx_io``   ``tx_data`` is registered, then ODDRX1F sends bits 3:0 and
                  TX_EN on the rising edge of TXC and bits 7:4 and TX_EN xor
                  TX_ER on the falling edge, two tx125 cycles after the input
``rgmii_rx_io``   IDDRX1F takes bits 3:0 and RX_DV on a rising RXC edge and
                  bits 7:4 and RX_DV xor RX_ER on the falling edge after it;
                  ``rx_data``, ``rx_dv`` and ``rx_er`` are valid two rx cycles
                  after that rising edge
================  ==============================================================

Ports 0 to 2 sample on a primary clock, whose insertion delay moves the
sampling point away from the eye centre that RGMII-ID gives us. Each
receive pin passes a DELAYG of ``DATA_DELAY_TAPS`` (25 ps a tap, default 0)
that must be set to that insertion delay once it is known from a routed
design of the full top. Port 3 needs no delay because PLL_LR removes the
insertion delay.

Block interfaces
----------------

Every control input is synchronous to the clock named, active high unless
its name ends in ``_n``.

================  ==================================================================================
Block             Interface
================  ==================================================================================
toe_clocks        pads ``ref_clk_pad``, ``rxc_pad[3:0]``; clocks ``clk_ref``, ``clk_rx[3:0]``,
                  ``clk_tx125``, ``clk_sram``, ``clk_sram_cap``, ``clk_core``,
                  ``clk_link_tx_fast`` (PLL_UR output for the edge clock); ``lock_ul``,
                  ``lock_ur``, ``lock_ll``, ``lock_lr`` (asynchronous)
toe_resets        see Resets below
rgmii_rx_io       ``clk``; pads ``rxd_pad[3:0]``, ``rx_ctl_pad``; out ``rx_data[7:0]``,
                  ``rx_dv``, ``rx_er``
rgmii_tx_io       ``clk`` (tx125); in ``tx_data[7:0]``, ``tx_en``, ``tx_er``; pads ``txd_pad``,
                  ``tx_ctl_pad``, ``txc_pad``
sram_io           ``clk`` (clk_sram), ``clk_capture`` (clk_sram_cap), ``rst``; per cycle
                  ``ctl_a[18:0]``, ``ctl_we_n``, ``ctl_adv_ld_n``, ``ctl_ce_n``; ``ctl_wdata[35:0]``
                  with ``ctl_wdata_oe`` two cycles after the write command; ``cap_rdata[35:0]``
                  with ``cap_rvalid`` four cycles after the read command (ADV/LD# high
                  continues the last burst)
link_tx_phy       ``clk_ref``, ``rst_ref``, ``clk_fast``, ``fast_locked``; out ``clk_link_tx``,
                  ``ready`` (ref domain); ``rst`` and ``data[39:0]`` on link_tx; pads
                  ``up_data_pad[9:0]``, ``up_clk_pad``
link_rx_phy       ``clk_ref``, ``rst_ref``, ``clock_ok`` (ref domain); out ``clk_link_rx``,
                  ``ready``; on link_rx: ``rst``, ``data[39:0]``, per-lane ``delay_move``,
                  ``delay_direction``, ``delay_loadn``, shared ``delay_reset``,
                  ``delay_limit`` (CFLAG), ``word_slip``; pads ``dn_clk_pad``, ``dn_data_pad``
================  ==================================================================================

The delay controls are registered once in ``link_rx_phy`` before they reach
DELAYF, because MOVE acts on its rising edges and must not glitch. Each
rising edge of ``delay_move[i]`` moves lane i by one tap, to more delay when
``delay_direction[i]`` is low and to less when it is high. ``delay_loadn[i]``
low, or ``delay_reset`` high, returns the lane to 0 taps. ``delay_limit[i]``
is high while the lane is at tap 127 moving up or at tap 0 moving down. The
direction polarity is that of our DELAYF model and must be confirmed on
hardware before the training logic depends on it.

Resets
------

Every domain has its own synchronizer: assertion is asynchronous, release
takes three edges of the domain clock, so a domain whose clock has stopped
stays in reset until the clock returns. A synchronizer's asynchronous input
is the OR of the causes in the table. Each cause is a register output or a
PLL lock, so the input cannot glitch high.

=============  =========================================================================  ===========
Reset          Asserted by                                                                Request bit
=============  =========================================================================  ===========
rst_rx[n]      board reset, rx n clock monitor (lost, or more than 1% off), PLL_LL        0 to 3
               unlocked, for n = 3 also PLL_LR unlocked, core request
rst_tx125[n]   board reset, PLL_UL unlocked, core request (one synchronizer per port)     4
rst_sram       board reset, PLL_UL unlocked, core request                                 5
rst_link_tx    board reset, PLL_UR unlocked, upstream gearing not started, core request   6
rst_link_rx    board reset, link_rx clock monitor, downstream gearing not started,        7
               core request
rst_core       board reset, PLL_LL unlocked, core request                                 8
rst_core_cold  board reset, PLL_LL unlocked                                               --
rst_ref        board reset                                                                --
=============  =========================================================================  ===========

``rst_core_cold`` rises and falls with ``rst_core`` whenever PLL_LL has lost
lock, which tells the core to clear statistics and take the link down cold.

The core synchronizer's last stage is built 21 times, one copy for each unit
of ``toe_core``, all fed from the same second stage, so every copy equals
``rst_core`` in every cycle and no reset net spans the die. The sram125 and
both link synchronizers have two such copies, one for the I/O cells and one
for the unit that works with them. The synchronizer registers carry a keep
attribute. Without it, synthesis merges synchronizers that share a clock and
their causes, which had joined the four per-port tx125 resets into one.

A first-level copy still fans out to a whole unit, and in the routed design a
reset net of several thousand loads was the worst path of the core, because
the placer cannot put its driver near loads spread over so large an area. So
every unit registers each reset it takes once more in ``reset_fanout``, one
copy for each block of logic (a cache engine, the MAC of a port, the frame
mover's aligner), and the logic is reset only from these second-level copies.
A copy asserts together with its input and releases one clock later. Every
load of a domain's reset therefore sits exactly one stage behind the
synchronizer, and all logic of a domain leaves reset in the same cycle, one
clock after the synchronizer output that the testbench watches. The one
exception is a receive port: its parser and writer take their copies through
one more register, in step with a register on every MAC output, so they
leave reset a clock after the MAC and see the MAC's outputs and their reset
in the same relation as without the register, a clock later. The register
gives the hop from the MAC by the pins to the FIFO logic a clock of its own.
The copies
are kept on the always block, because Yosys merges a kept register that has
twins with the same input. The top-level testbench checks at every core edge
that each second-level copy of ``rst_core`` and ``rst_core_cold`` is exactly
one stage behind its synchronizer.

The core asks for a domain reset with a one-cycle pulse on
``reset_request[8:0]`` (core domain, one-hot). The request is stretched to
16 core cycles and then acts as one more asynchronous cause, so the reset
lasts at least 178 ns plus four cycles of the domain clock at the logic. The
stretcher runs on a copy of ``rst_core_cold``, so a core request cannot cut
its own pulse short.

The clock monitors count each received clock in its own domain, pass the
count to the reference domain in Gray code, and compare the count of every
window of 2,500 reference cycles (100 us) with 12,500 +/- 125 (rx clocks) or
15,000 +/- 150 (link_rx). One bad window drops ``clock_ok``, two good windows
in a row raise it again.

The edge clocks start with a fixed sequence run on the reference clock: the
edge clock is stopped (ECLKSYNCB STOP), CLKDIVF and the gearing cells leave
reset, and the edge clock restarts, so every cell sees the same first edge.
Upstream, the sequence runs when PLL_UR locks. Downstream, it runs after the
board reset and again whenever the link_rx monitor drops ``clock_ok``, because
the forwarded clock may have stopped in mid-word.

Clock-domain crossings
----------------------

The list covers the crossings the architecture defines so far. Only the first
three are synchronous.

=====================================  =================================================  ========================
Crossing                               Method                                             Where
=====================================  =================================================  ========================
ECLK to link_tx / link_rx              I/O cell gearing, aligned by the start sequence    link_tx_phy, link_rx_phy
SRAM capture to sram125                in phase, one cycle                                sram_io
sram125 to SRAM DQ registers           in phase, one cycle                                sram_io
rx n to core                           asynchronous receive and descriptor FIFOs          MAC
core to tx125                          asynchronous transmit and ACK FIFOs                MAC
core to sram125 and back               asynchronous command and result FIFOs, and the     SRAM controller
                                       handshake that holds them across a reset
core to link_tx, link_rx to core       asynchronous FIFOs                                 link framing
rx n, link_rx to ref                   Gray-coded edge count, two-register synchronizer   clock_monitor
ref to every domain                    register into an asynchronous reset input          toe_resets
core to every domain                   stretched request into an asynchronous reset       toe_resets
PLL lock to every domain               asynchronous reset input; two registers into ref   toe_resets, gearing_sync
ref to ECLKSYNCB, CLKDIVF, gearing     STOP and RST, asynchronous by design               gearing_sync
gearing ready (ref) to link domains    asynchronous reset input                           toe_resets
rx clock monitors (ref) to core        two-register synchronizer, for the LEDs            toe_core
phy_int_n, mdio to core                two-register synchronizer                          toe_core, mdio_poll
=====================================  =================================================  ========================

Synchronizer inputs
~~~~~~~~~~~~~~~~~~~

A synchronizer takes its input straight from a register of the source
domain, a pin or a PLL lock, never from logic. A LUT whose inputs change
together can glitch, and an edge of the sampling clock inside the glitch
takes a value that the source never held. Simulation cannot show this, and
whether it happens changes from one build to the next. For example, the SRAM
controller's hold request is its own register, set and cleared together with
the state that it stands for, rather than a compare of the two state bits.
A Gray pointer or count is likewise registered after its increment, and a
value that the sampling domain must see, such as a reset request, is
registered in its own domain first.

Both stages of every synchronizer carry ``(* async_reg = "true" *)``, and
Yosys keeps the attribute on their nets through synthesis. The causes of an
asynchronous reset input may be joined by an OR, since an OR of
glitch-free causes cannot pulse high while every cause is low.

``flow/check_crossings.py`` reads a flattened Yosys netlist and fails if:

- the first stage of a synchronizer is fed by anything but a flop of another
  clock, a pin, a PLL lock or a constant (a LUT, a carry, a memory, or a flop
  of the sampling clock);
- a flop takes a flop of another clock, through logic or not, without being
  a marked stage (the sram125 and capture-clock pair excepted, see below);
- an asynchronous set or reset is fed by anything but an OR of flops, PLL
  locks and pins;
- it finds no marked stage or no asynchronous reset, or cannot read the
  netlist.

A synchronous reset in front of a first stage is looked through, because
synthesis moves it onto the flop's LSR pin. CI runs the check on the
elaborated design, where a decoded state still shows even if synthesis
re-encodes the state machine afterwards, and on the netlist of
``flow/synth.sh``. In the netlist the reset check can only see that the
causes are joined by LUTs, not that each LUT is an OR.

Routed delay of the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraint file blocks reset and asynchronous paths (BLOCK RESETPATHS,
BLOCK ASYNCPATHS), and nextpnr relates no two clocks, not even two outputs
of PLL_UL. It does report the worst routed path of every pair of clocks, as
a "Max delay A -> B" line in the log and as a critical path with every cell
and net in ``report.json``. ``flow/check_timing.py`` reads both, requires
them to agree, and judges the worst path of each pair against the pair's
bound. It prints a table of every pair with its figure, bound and worst path
for the place and route record.

nextpnr's figure is the data path alone: clock to output, routing, logic and
setup, with every clock edge taken at time zero. The bounds therefore take
off the uncertainty between two clock networks, which the SRAM budget puts
at 0.2 ns of skew between primary networks and 0.1 ns of PLL output jitter,
0.3 ns in all.

The SRAM pair is synchronous. The write data and drive enable leave sram125
registers and are taken by the capture clock one period later, and the
captured word reaches the controller one period after the capture edge. Each
path must fit in 8.0 - 0.3 = 7.70 ns.

Every other pair between two fabric clocks carries Gray pointers and counts,
level synchronizers, the FIFO words behind the pointers and reset causes. A
Gray word changes one bit per source edge, and the sampled word is one of two
neighbouring values only if no bit takes longer than the time between two
changes. We bound it by the faster clock's period, so the sampled value is
also never more than one sampling cycle behind, which is what the two-stage
full and empty margins of the FIFOs assume. The bound is that period less
0.3 ns. Only the worst path of a pair is reported, so everything on the pair
is held to the same bound. For example, core to rx0 carries the arrival
stamp, the release pointer and the reset requests, and its worst path must be
within 8.0 - 0.3 = 7.70 ns. link_rx to link_tx gets 6.67 - 0.3 = 6.37 ns,
and ref to core 11.11 - 0.3 = 10.81 ns.

A pin into a synchronizer or a reset input (``<async>`` in nextpnr) is held
to the capturing clock's period less 0.3 ns. Paths from registers to output
pins are not crossings. They are covered by the I/O budgets and are listed
in the table without a bound.

=============================================  ======  ==========
Pair (launch to capture)                       Kind    Bound (ns)
=============================================  ======  ==========
sram125 to capture, capture to sram125         cycle   7.70
core to and from rx n, tx125, sram125          Gray    7.70
ref to rx n, tx125, sram125; rx n to ref       Gray    7.70
core to and from link_tx and link_rx           Gray    6.37
ref to link_tx and link_rx, link_rx to ref     Gray    6.37
link_rx to link_tx                             Gray    6.37
ref to core                                    Gray    10.81
pin to core                                    pin     10.81
pin to ref                                     pin     39.70
core, ref to pins                              output  none
=============================================  ======  ==========

The judge fails a run if a pair is over its bound, if the run has a pair
that the table lacks, if the table has a pair that the run lacks, if a
"Max delay" line does not parse, or if the log and ``report.json`` disagree.
It also judges every clock's own Fmax, the capture clock's included. The
capture clock has no path that starts and ends on it, which nextpnr states
with a "has no interior paths" line, and the judge accepts that line in
place of a figure.
