I/O timing budget
=================

Every external interface of the adapter is budgeted here against its clock
period or unit interval. Each table lists the contributions, the margin that
is left, and where each figure comes from. A figure marked "(assumed)" is
taken from no document or tool report on hand and must be replaced once the
board, the SRAM part and the PHY part are fixed. The other figures come from
four places:

=========  ==============================================================================
Source     Meaning
=========  ==============================================================================
Trellis    Project Trellis timing database for the LFE5U-85F, speed grade 8 (cell delays,
           setup and hold of the I/O cells, min and max corner)
nextpnr    nextpnr-ecp5 0.11.1 routed I/O ring, seed 1, static placer (see Measurements)
HSIO       ECP5 and ECP5-5G High-Speed I/O Interface technical note, section "DDR Clock to
           Out Constraints for Transmit Interfaces"
DS         ECP5 and ECP5-5G Family Data Sheet, section "sysCLOCK PLL Timing"
=========  ==============================================================================

All times are in ns. A margin is what is left on the tighter side after
every contribution has been stacked linearly at its worst value.

Measurements
------------

The figures marked nextpnr come from the I/O ring top (``io_ring_top``),
which has every I/O cell, clock buffer, edge clock and PLL of the product in
place. We ran the same commands as the I/O ring flow with the outputs in
``build/timing``, and added ``--sdf`` and a post-route script that lists the
routed delay of every net arc that starts or ends at an I/O cell, a clock
buffer or a PLL.

nextpnr does not model the whole clock path. It gives the routed delay from a
clock pin to its DCCA, but the DCCA itself and the primary network behind it
are zero in its model (every DCCA to IOLOGIC arc reads 0.000), and the PIO
input and output buffers carry no delay in its SDF. Those pieces are taken
from the Trellis cell database where it has them, and are otherwise assumed.

==================================================  ==========  ==========
Path (nextpnr, routed)                              Run 1       Run 2
==================================================  ==========  ==========
``rgmii_rxc[0]`` pad to DCCA (PCLKT1_0)             0.250       0.250
``rgmii_rxc[1]`` pad to DCCA (PCLKT1_1)             0.779       1.167
``rgmii_rxc[2]`` pad to DCCA (GR_PCLK1_0)           1.164       1.164
``rgmii_rxc[3]``, ``ref_clk_25`` pad to PLL CLKI    0.250       0.250
``ref_clk_25`` pad to DCCA (right side)             --          2.143
DCCA to any IOLOGIC clock pin                       0.000       0.000
Input delay cell to IDDR/IREG data pin              0.100       0.100
SRAM capture register to sram125 register           1.12        1.23
sram125 register to DQ output and enable registers  --          4.24
==================================================  ==========  ==========

Run 1 is the I/O ring before the changes described below, run 2 after them.
The receive clock of PHY1 changed its route to the DCCA between the runs,
by 0.39 ns, which shows how much a routed clock entry can move from one
build to the next.

Runs 3 and 4 repeat the I/O ring flow (``flow/io_ring.sh``, seed 1) with the
SRAM capture clock at 39 phase steps and then in phase with sram125, and
only their SRAM figures are used here. In run 3 the capture registers reached
sram125 falling-edge registers in 2.69 ns, but sram125 failed at 118.3 MHz
on the half cycle behind them. In run 4 every clock passes (sram125
191.8 MHz). The sram125 registers reach the DQ output and enable registers
in 4.17 ns, and the capture registers reach the test top's sram125 register
through its compare logic in 5.18 ns.

RGMII receive
-------------

The PHYs run in RGMII-ID mode, so RXC arrives centred in the data eye at our
pins. The data of ports 0 to 2 are sampled by IDDRX1F cells on a primary
clock, so the clock reaches the cells later than the data by its route to the
DCCA and the primary network. Each data pin passes a fixed input delay
(``DATA_DELAY_TAPS``) that puts the same delay back into the data. The
delay is set a little short of the clock delay so that the 0.305 ns setup
and 0.197 ns hold of the IDDRX1F are balanced about the eye centre.

Port 3 needs no delay, because PLL_LR takes RXC at W25 and aligns the clock
on its primary network with the pin through external feedback.

=============================================  ============  =============
Item                                           Value         Source
=============================================  ============  =============
Clock period, unit interval                    8.0, 4.0
Data valid before RXC at our pin               1.0           (assumed)
Data valid after RXC at our pin                1.0           (assumed)
IDDRX1F setup, hold                            0.305, 0.197  Trellis
Clock and data input buffer (cancel)           0.826..0.876  Trellis
Clock pin to DCCA, port 0 / 1 / 2              0.250 /       nextpnr
                                               0.946 /
                                               1.164
DCCA and primary network to top I/O cells      1.5           (assumed)
Delay cell to IDDRX1F data pin                 0.100         nextpnr
Tap size                                       0.025         (assumed)
Tap size spread over process and temperature   ±10 %         (assumed)
Error in the primary network figure            ±0.3          (assumed)
Board skew, RXC to RXD and RX_CTL              ±0.05         (assumed)
=============================================  ============  =============

The delay for port n is the pin-to-DCCA route plus 1.5, less 0.100 and less
0.054 to balance setup and hold, rounded to whole taps. Port 1's buffer is
placed by hand at X67/Y0/TDCC10 (a BEL attribute in ``toe_clocks``). Left
to itself, nextpnr put it at TDCC4 on every seed but routed PCLKT1_1 to it in
0.779 or 1.167 ns, depending on the build. At TDCC10 the route was 0.946 ns
on each of six seeds of the I/O ring and three of the full flow's
``io_ring.ys``, so the route no longer adds an error.

====  =================  ==========  =====================================  ============
Port  Delay needed       Taps        Errors stacked                         Margin, each
                                                                            side
====  =================  ==========  =====================================  ============
0     1.596              64          0.3 + 0.16 + 0.013 + 0.05              0.23
1     2.292              92          0.3 + 0.23 + 0.013 + 0.05              0.16
2     2.510              100         0.3 + 0.25 + 0.013 + 0.05              0.14
3     0                  0           0.154 + 0.1 + 0.05                     0.45
====  =================  ==========  =====================================  ============

The margin on each side is half of the 2.0 ns eye less the 0.502 ns window
of the IDDRX1F, 0.749, less the errors. Port 3 carries the uncompensated
0.100 of the delay cell and the 0.054 offset, and a static phase error of
PLL_LR of ±0.1 (assumed). None of ports 0 to 2 closes if the primary
network is off by more than about half a nanosecond. The 1.5 ns figure is the
weak point, because no tool on hand reports it. The taps must be confirmed on
the first board by building bitstreams at several tap settings and finding
the edges of the eye for each port, and the route from each RXC pin to its
DCCA should be fixed so that it does not move between builds.

RGMII transmit
--------------

TXC leaves from an ODDRX1F on tx125 like the data, so it is edge-aligned with
TXD and TX_CTL at our pins, and the PHY adds the delay that centres it.
Only the skew between TXC and the data matters.

=============================================  ============  =============
Item                                           Value         Source
=============================================  ============  =============
Skew allowed at the transmitter (RGMII-ID)     ±0.5          (assumed)
ODDRX1F clock to output, every pin             0.739..0.743  Trellis
Output buffer, every pin                       1.736..1.766  Trellis
Primary network skew between cells of a bank   ±0.1          (assumed)
On-chip variation between output cells         ±0.1          (assumed)
Board skew, TXC to TXD and TX_CTL              ±0.05         (assumed)
Duty cycle of TXC (PLL_UL)                     45 to 55 %    (assumed)
=============================================  ============  =============

The cells are identical, so their delays cancel and the skew is at most
0.25. The margin is 0.5 - 0.25 = 0.25 ns. A duty cycle of 45 % shortens the
falling-edge half cycle by 0.4 ns, which the PHY's own delay window must
accept.

SRAM address, control and write data
------------------------------------

The SRAM clock leaves inverted from an ODDRX1F on sram125, so the SRAM
samples address and control half a cycle after our I/O registers change
them. Because both leave through the same kind of I/O cell on the same
clock, the primary network cancels and only the difference of the cell
delays at the same corner counts. For the OREG against the ODDRX1F this is
0.275 to 0.279 ns, and for the tristate register 0.318 to 0.369 ns (Trellis,
with the LVCMOS33 output buffer of 1.819 to 2.193 ns in both paths).

Every DQ register (read capture, write data and output enable) sits in the
DQ I/O cell on the capture clock, because an ECP5 I/O cell has a single
clock. The capture clock is PLL_UL CLKOS2 in phase with sram125 (0 phase
steps) on a primary network of its own, so each of its edges comes with an
sram125 edge and 4.0 ns after the sram125 falling edge that raises the SRAM
clock. All DQ timing below is taken at the SRAM's pins, where the flight of
the SRAM clock and the flight of our data cancel.

The same allowances appear in every SRAM table. Address and control take
the duty cycle, jitter, on-chip variation and board skew (0.5 in all), the
DQ paths also the skew between the two networks (0.7 in all).

=============================================  ============  =============
Allowance                                      Value         Source
=============================================  ============  =============
Duty cycle error of sram125 at the ODDRX1F     ±0.2          (assumed)
PLL_UL output jitter                           ±0.1          (assumed)
Skew between the sram125 and capture networks  ±0.2          (assumed)
On-chip variation between I/O cells            ±0.1          (assumed)
Board flight each way                          0.6           (assumed)
Board skew between SRAM nets                   ±0.1          (assumed)
SRAM setup, hold (address, control, data)      1.5, 0.5      (assumed)
SRAM clock to output, output hold              3.2, 1.5      (assumed)
SRAM clock to low impedance, minimum           1.5           (assumed)
SRAM clock to high impedance, maximum          3.0           (assumed)
=============================================  ============  =============

A write word changes at the SRAM 8 - 4 + 0.275 = 4.28 ns after the SRAM
edge before the one that takes it (4.32 ns for the drive enable), and our
drive of a word ends at most 8 - 4 + 0.369 = 4.37 ns after the edge that
took it.

=============================================  =================  ==========
Path                                           At the SRAM        Margin
=============================================  =================  ==========
Address and control setup                      4.0 - 0.279 - 0.5  1.72
                                               - 1.5
Address and control hold                       4.0 + 0.275 - 0.5  3.28
                                               - 0.5
Write data setup                               8 - 4.28 - 0.7     1.52
                                               - 1.5
Write data hold, back-to-back writes           4.28 - 0.7 - 0.5   3.08
Write drive on after a read's drive ends       4.32 - 0.7 - 3.0   0.62
(a write directly after a read)
Write drive off before a read's drive starts,  8 + 1.5 - 4.37     4.43
one deselect cycle between them                - 0.7
=============================================  =================  ==========

A read directly followed by a write needs no idle cycle. The SRAM drives the
read's word until at most 3.0 ns after the edge that ends it, and our drive
of the write word starts on the next capture edge, at least 3.62 ns after
that SRAM edge with every allowance against it.

A write directly followed by a read would overlap. Our drive of the write
word lasts until the capture edge 4.37 ns after the SRAM has taken it, and
the SRAM may start driving the read 1.5 ns after the same edge. No capture
phase serves both this release and the read eye below, so the SRAM
controller leaves one deselect cycle between a write and a following read
and none the other way round. An update step has at most one change from
writing to reading, because lookups only read and every step ends with a
read, so this costs at most one SRAM cycle a step (see the SRAM budget of
the specification).

The write data and the drive enable are launched by sram125 and taken on
the capture edge a cycle later. In the I/O ring this path measured 4.17 ns
routed (nextpnr, with the fanout of 36 to the enables), which leaves
8 - 4.17 - 0.3 = 3.53 ns. The capture edge that comes with the launching
edge cannot take the new word, because it changes a clock-to-output and a
route (over 0.5 ns) after that edge, against 0.2 ns of skew between the
networks. nextpnr reports this crossing without checking it, and
``flow/check_timing.py`` holds it to 7.70 ns (the clock and reset plan). In
the routed whole design it measured 5.70 ns, which leaves 2.00 ns (seed 5,
runs/pnr-11).

SRAM read capture
-----------------

A read launched at sram125 edge E is taken by the SRAM at E + 4 plus the
clock output cell and the flight, and its data leave the SRAM one cycle
later. At our capture registers they are valid from

  E + 4 + 2.936 + 0.6 + 8 + 3.2 + 0.6 + 1.070 = E + 20.41

to

  E + 4 + 2.558 + 0.6 + 16 + 1.5 + 0.6 + 1.021 = E + 26.28

with the 2.936 / 2.558 ns of the clock output cell, 1.070 / 1.021 ns of the
input buffer and delay cell (Trellis and nextpnr), 0.6 ns of flight each way
and the SRAM's 3.2 ns clock to output and 1.5 ns hold (assumed). The eye is
centred at E + 23.35. The capture edge at E + 24 must fall inside it with the IREG's 0.317 ns setup and 0.258 ns hold (Trellis). The
allowances are the 0.7 ns above plus 0.1 ns for the flight of the second
direction.

The captured word changes with an sram125 edge and is taken by the
controller on the next one, four sram125 cycles after the read's address.

=============================================  ===============  ==========
Item                                           Value            Margin
=============================================  ===============  ==========
Read setup at the capture register             24.0 - 20.41     2.47
                                               - 0.317 - 0.8
Read hold at the capture register              26.28 - 24.0     1.22
                                               - 0.258 - 0.8
Capture register to sram125 register           8 - 5.18 - 0.3   2.52
=============================================  ===============  ==========

5.18 ns is the delay from a capture register through the I/O ring's compare
logic to its sram125 register, clock to output included (run 4).

=====  ============  ==========  ==========  ==========  ==========  ==========
Steps  Phase         Read setup  Read hold   Write       Write       Write on
                                             setup       hold        after read
=====  ============  ==========  ==========  ==========  ==========  ==========
37     7.4           1.87        1.82        2.12        2.48        0.02
38     7.6           2.07        1.62        1.92        2.68        0.22
39     7.8           2.27        1.42        1.72        2.88        0.42
0      8.0           2.47        1.22        1.52        3.08        0.62
1      8.2           2.67        1.02        1.32        3.28        0.82
2      8.4           2.87        0.82        1.12        3.48        1.02
=====  ============  ==========  ==========  ==========  ==========  ==========

The table shows how the margins trade as the phase moves (the phase is
counted from the sram125 edge a cycle before the capture). The centre of the
read eye (7.4 ns) leaves no room for a write directly after a read, and
later phases take from the read hold and the write setup. Only at 0 steps
are both crossings whole cycles. At 37 to 39 steps the captured word
changes just before an sram125 edge, and at 1 or 2 steps the write word
is launched just before a capture edge, so one crossing would need a
half-cycle register. We tried 39 steps with the captured word taken on the
sram125 falling edge. The half cycle from that register to the logic behind
it needed 4.23 ns in the I/O ring (run 3, a compare in the test top), so
sram125 failed at 118.3 MHz, and we moved to 0 steps. In the testbenches the
primitive models have no delay, so the SRAM models return read data 4 ns
late to land them in the cycle they reach on the board.

Upstream LVDS link
------------------

Ten lanes and the forwarded clock leave from ODDRX2F cells on one edge
clock, edge-aligned. The host receiver is ours and trains a delay per lane,
so static skew between lanes is trained out and only the unpredictable part
of the timing is budgeted.

=============================================  ============  =============
Item                                           Value         Source
=============================================  ============  =============
Unit interval at 600 Mb/s                      1.667
Output skew of aligned X2 outputs              ±0.16         HSIO
Transmit jitter, PLL_UR and edge clock         0.20 p-p      (assumed)
Channel inter-symbol interference              0.10          (assumed)
Duty cycle distortion of the edge clock        0.10          (assumed)
Receiver window (IDDRX2F setup + hold)         0.382         Trellis
Tap resolution                                 0.025         (assumed)
Drift after training (voltage, temperature)    ±0.10         (assumed)
=============================================  ============  =============

The eye left for sampling is 1.667 - 0.20 - 0.10 - 0.10 - 0.382 - 0.025 -
0.20 = 0.66 ns, or 0.33 ns each side of the trained sampling point. The
0.32 ns of output skew is static and is trained out, so it does not appear
in the sum.

Downstream LVDS link with per-lane training
-------------------------------------------

The receiver sees the same kind of signal as the host does upstream, so the
budget has the same form. Training must also cover the static skew, which
sets the needed range of the delay line.

=============================================  ============  =============
Item                                           Value         Source
=============================================  ============  =============
Unit interval at 600 Mb/s                      1.667
Host output skew, lane to lane and to clock    ±0.16         (assumed)
Board skew between pairs                       ±0.10         (assumed)
Transmit jitter and channel                    0.30 p-p      (assumed)
Receiver window (IDDRX2F setup + hold)         0.382         Trellis
Tap resolution                                 0.025         (assumed)
Delay line range, 127 taps                     3.175         (assumed)
Drift after training                           ±0.10         (assumed)
=============================================  ============  =============

The sampling eye is 1.667 - 0.30 - 0.382 - 0.025 - 0.20 = 0.76 ns,
0.38 ns each side. Training needs one unit interval plus the static skew,
1.667 + 0.52 = 2.19 ns, of the 3.175 ns range, which leaves 0.99 ns. The
one-bit case of the word alignment, if it is solved by moving to the next
eye, needs another 1.667 ns, and 3.86 ns does not fit in the range at the
worst skew. In that case the bits must be paired in the framer.

MDIO
----

MDC is the core clock divided by 40, 2.25 MHz. MDIO changes after the
falling edge of MDC and is sampled by us at the rising edge through a
two-register synchronizer, so the margins are large.

=============================================  ============  =============
Item                                           Value         Source
=============================================  ============  =============
MDC period, minimum allowed                    400           (assumed)
MDC period                                     444.4
MDIO setup and hold at the PHY                 10, 10        (assumed)
PHY output delay after MDC rising              0 to 300      (assumed)
Synchronizer and output register delay         up to 33.3    three core cycles
Board and buffer delays                        10            (assumed)
=============================================  ============  =============

Our write data has about 222 - 10 - 10 = 202 ns of setup and the same hold
at the PHY. Read data must be stable 33.3 ns before the rising edge at which
we take it, so 444.4 - 300 - 33.3 - 10 = 101 ns are left.

Reference clock
---------------

The 25 MHz oscillator feeds PLL_UR on its dedicated input and PLL_UL and
PLL_LL through a DCCA on the primary network.

=============================================  ============  =============
Item                                           Value         Source
=============================================  ============  =============
PLL input frequency range                      8 to 400 MHz  DS
PLL phase detector range                       3.125 to 400  DS
Oscillator accuracy                            ±50 ppm       (assumed)
Host oscillator accuracy                       ±50 ppm       (assumed)
Oscillator jitter                              0.05 p-p      (assumed)
Pad to PLL_UR input                            0.250         nextpnr
Pad to reference DCCA                          2.143         nextpnr
Clock monitor tolerance                        ±1 %          clock and
                                                             reset plan
=============================================  ============  =============

PLL_UR, PLL_UL and PLL_LL take 25 MHz and run their phase detectors at 25
or 5 MHz, inside the data sheet ranges. The two oscillators differ by at most
±100 ppm, which is the offset the link flow control is designed for. The
monitors' 1 % window is 200 times the oscillator error. The delay from the
pad to the DCCA only shifts the phase of PLL_UL and PLL_LL against the pad,
which nothing depends on.

Open items
----------

=========================================================  =====================================
Item                                                       Needed
=========================================================  =====================================
Primary network delay of ports 0 to 2 (1.5 assumed)        a report that models it, or a tap
                                                           sweep on the first board
Port 1 receive margin is negative at worst case            fix the RXC-to-DCCA route, or tighten
                                                           the tree figure by measurement
A write directly followed by a read would overlap          one deselect cycle in the SRAM
                                                           controller
Every "(assumed)" figure                                   the data sheets of the parts chosen
=========================================================  =====================================
