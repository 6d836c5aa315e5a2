==========================
huningue-toe specification
==========================

huningue-toe terminates the receive side of up to 65,536 TCP connections for
an embedded host. Four RGMII ports bring frames in at 1 Gb/s each. A 90 MHz
core with a 64-bit datapath looks each IPv4/TCP frame up in a two-way cuckoo
table held in an external 512K x 36 pipelined SRAM, updates the connection's
64-byte context in a 2,048-line on-chip cache, queues an ACK for the port's
transmitter and sends the payload to one of eight host queues over a
source-synchronous LVDS link. Contexts live in host memory. The cache fetches
them and writes them back over the same link. The device is the LFE5U-85F in
the 554-ball package, speed grade 8.

Take a 64-byte segment of connection 17 arriving on port 2. The port checks
its FCS and both checksums, writes the frame into its FIFO and follows it
with a descriptor holding the key, the TCP fields and a verdict. The core
takes the descriptor when it is the oldest at the heads of the four FIFOs,
hashes the key, reads two buckets and the key store from the SRAM and finds
connection ID 17. The context cache holds line 17, so the data pipeline reads
it, checks the sequence number against ``rcv_nxt``, advances it and asks for
an ACK. Queue 3 has a credit, so the frame is committed with a delivery
ticket, and the frame mover streams a DELIVER message from the port FIFO onto
the host link. When the host's link layer acknowledges that message the ACK is
released to port 2, and the delivery is counted.

This document fixes the behaviour that every unit is built and verified
from. What is seen at the device's pins and registers is given in
*huningue-toe interface*. Pin positions are in *the pin and bank plan* and
clock and reset circuits in *the clock and reset plan*. A figure that the
requirements do not give is marked (assumed) wherever it is used, and the
assumed figures are collected at the end.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 24

   * - Unit
     - Top modules
     - Count
     - Clocks
   * - Chip I/O, clocks, resets
     - ``toe_clocks``, ``toe_resets``, ``rgmii_rx_io``, ``rgmii_tx_io``,
       ``sram_io``, ``link_tx_phy``, ``link_rx_phy``
     - 1
     - all
   * - Port receive (MAC, parser, frame FIFO)
     - ``port_rx``
     - 4
     - rx\ *n*, core
   * - Port transmit (MAC, ACK and host frames)
     - ``port_tx``
     - 4
     - core, tx125
   * - Connection lookup and SRAM controller
     - ``lookup_engine``
     - 1
     - core, sram125
   * - Context cache, miss table, parking, write-back buffer
     - ``ctx_unit``
     - 1
     - core
   * - Core frame path, credits, registers
     - ``ingress_arb``, ``frame_mover``, ``queue_credits``,
       ``tcp_rx_update``, ``up_mux``, ``up_store``, ``cmd_router``,
       ``regs_stats``, ``table_snapshot``
     - 1
     - core
   * - Host link
     - ``link_tx``, ``link_rx``
     - 1
     - link_tx, link_rx, core
   * - Top level
     - ``huningue_toe``, ``toe_core``
     - 1
     - all

Every core-side interface runs on ``clk_core`` with ``rst_core`` and uses
valid/ready handshakes. Bit 0 is the least significant bit. Protocol fields
on the wire are in network order, and inside the design a 32-bit number is a
plain binary value. The interfaces below are frozen. A unit that needs a
change asks for it and does not make it alone.

Port receive to core
--------------------

Each port writes one record per frame into an 8 KB frame FIFO of 1,024
words of 64 bits. A record is four descriptor words followed by the frame's
data words. Byte *k* of the frame, counted from the destination MAC, sits in
bits [8(k mod 8)+7 : 8(k mod 8)] of data word k/8, and the FCS is not
stored. A frame whose verdict is a drop keeps no data words. Data words are
written as the bytes arrive, D0 to D2 once the TCP header is parsed and D3,
at the start of the record, last of all. A gray-coded record count steps on
the clock edge that writes D3, and that step alone publishes the record, so
the reader never sees half a record and finds the record's size in D3.

.. list-table:: Descriptor words
   :header-rows: 1
   :widths: 10 14 76

   * - Word
     - Bits
     - Field
   * - D0
     - [63:32]
     - source IPv4 address (remote end)
   * - D0
     - [31:0]
     - destination IPv4 address (local end)
   * - D1
     - [63:48]
     - TCP source port (remote)
   * - D1
     - [47:32]
     - TCP destination port (local)
   * - D1
     - [31:0]
     - TCP sequence number
   * - D2
     - [63:32]
     - TCP acknowledgement number
   * - D2
     - [31:16]
     - TCP window
   * - D2
     - [15:8]
     - TCP flags CWR, ECE, URG, ACK, PSH, RST, SYN, FIN (FIN in bit 8)
   * - D2
     - [7:0]
     - payload offset, the index of the first TCP payload byte in the frame
   * - D3
     - [63:48]
     - arrival stamp, the core time at the frame's last byte, late by at
       most 2 core cycles
   * - D3
     - [47:44]
     - verdict
   * - D3
     - [39:29]
     - frame length in bytes without FCS
   * - D3
     - [28:18]
     - TCP payload length in bytes, zero unless the verdict is TCP_OK
   * - D3
     - [17]
     - an 802.1Q tag was present
   * - D3
     - [16:5]
     - VLAN ID, zero without a tag
   * - D3
     - [43:40], [4:0]
     - zero

The key of a frame is {D0, D1[63:32]}, 96 bits with the source address in
[95:64]. D0 to D2 are zero unless the verdict is TCP_OK, and every other
field that does not apply to a verdict is zero.

.. list-table:: Verdicts
   :header-rows: 1
   :widths: 8 22 56 14

   * - Code
     - Name
     - Meaning
     - Data kept
   * - 0
     - TCP_OK
     - good IPv4/TCP, unfragmented, both checksums good
     - yes
   * - 1
     - EXCEPTION
     - good frame that is not IPv4/TCP, or an IPv4 fragment
     - yes
   * - 2
     - DROP_FCS
     - FCS error
     - no
   * - 3
     - DROP_LENGTH
     - shorter than 64 bytes, longer than 1,518 (1,522 with one tag), or
       ended inside the IPv4 header
     - no
   * - 4
     - DROP_MAC_ERROR
     - RX_ER during the frame, or no valid SFD
     - no
   * - 5
     - DROP_IP_CHECKSUM
     - IPv4 header checksum error
     - no
   * - 6
     - DROP_TCP_CHECKSUM
     - TCP checksum error, pseudo-header included
     - no
   * - 7
     - DROP_HEADER
     - IPv4 version not 4 or IHL below 5, total length beyond the frame,
       TCP data offset below 5 or beyond the IP payload
     - no
   * - 8
     - DROP_FIFO_FULL
     - a TCP_OK or EXCEPTION frame whose data words could not all be
       stored (room for one descriptor is always kept)
     - no
   * - 9
     - DROP_PORT_RESET
     - the frame was in progress when the rx domain was reset
     - no

The port decides room at the frame's end. A frame that then finds no room
even for its descriptor is counted in the port's overflow count and leaves no
record. The order in which the verdicts are tried is given in *huningue-toe
interface*.

.. list-table:: Core side of ``port_rx``
   :header-rows: 1
   :widths: 30 8 8 54

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``core_time``
     - in
     - 16
     - free-running core-cycle count, synchronized to rx as gray code
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - 1
     - next record's descriptor, in FIFO order
   * - ``desc_pending``
     - out
     - 1
     - a published record is being fetched into the empty head
   * - ``desc``
     - out
     - 256
     - {D3, D2, D1, D0}
   * - ``desc_addr``
     - out
     - 10
     - word address of the record's first data word
   * - ``desc_next``
     - out
     - 10
     - word address just after the record
   * - ``rd_en``, ``rd_addr``, ``rd_data``
     - in, in, out
     - 1, 10, 64
     - data read of any published word, data one clock after ``rd_en``
       straight from the block RAM
   * - ``release_valid``, ``release_ptr``
     - in
     - 1, 10
     - frees the FIFO up to ``release_ptr``, in record order
   * - ``overflow_count``
     - out
     - 16
     - frames that ended without room for a descriptor (not reset by
       ``rst_rx``)
   * - ``frames_count``
     - out
     - 32
     - records written, any verdict

On the transmit side ``port_tx`` takes whole frames on
``fr_valid/ready/data/last`` with ``fr_bytes``, the frame's length in bytes
without FCS, and counts ``frames_sent`` and ``frames_aborted``. It shows the
core its own tx125 reset, synchronized to the core clock, on ``tx_reset``.

Core frame path
---------------

Every record takes one in-order path through ``ingress_arb``,
``lookup_engine``, ``ctx_unit`` and ``frame_mover``. The arbiter keeps the
core time that the ports stamp with. It picks among the four head descriptors
the oldest by stamp, comparing the 16-bit stamps with wrap-around, and gives
ties to the lower port number. A head becomes eligible only when its stamp is
at least 24 core cycles older than the current core time and no port shows
``desc_pending``. The port reader fetches a descriptor as soon as the
synchronized record count passes it and the head is empty, in 5 cycles on
the FIFO's read port. With the read port free, the descriptor is at the head
at most 15 core cycles after its stamp whatever the frame size. The core's
own data reads take the read port first, and each one during the fetch adds a
cycle, so a fetch can wait as long as the frame mover reads a maximum-size
frame from the same FIFO (about 190 cycles). While the head is empty, the
reader shows ``desc_pending`` from the moment the record count passes the
next record until its descriptor is there. The record's stamp is not known before D3 is read, so in that
time the arbiter takes no frame from any port (host commands still go).

The arbiter relies on one bound. A record is known on the core side, as
``desc_pending`` or at the head, at most 16 core cycles after its stamp,
however busy the read port, and the port testbench checks this on every
record it takes. The 24-cycle hold-off covers that with margin, so
any record older than an eligible head is either compared with it or holds
the arbiter back. The arbiter issues at most one request every 2 cycles,
gives host commands every other slot when frames are waiting, and reports the
drop events of the port verdicts.

Frames of different ports therefore enter the core in the order of their
arrival stamps, the older first, with equal stamps going to the lower port.
This holds for a frame queued behind others in its port's FIFO as much as for
one at the head, so a younger head must not be taken while another port has
a published record whose descriptor is not yet at its head. A stamp is the
core time as the receive domain sees it through the two-stage synchronizer,
sampled at the frame's last byte. Two frames whose last bytes reach their
pins at the same moment can differ by up to 2 in stamp, from the receive
clock phases (up to 8 ns apart) and the synchronizer (one receive cycle more
or less), about 16 ns in all. Adding one core cycle of stamp resolution and a
margin gives the cross-port margin of 40 ns. A frame that ends at least
40 ns before a frame of another port enters the core first, and for two
frames that end less than 40 ns apart the order is free. A remote that sends
one connection's segments over two ports must allow for either order within
that distance, and the reference model of the testbench accepts both.

The lookup engine carries each frame as a 288-bit meta word, returned
unchanged with its response.

.. list-table:: Frame meta
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [255:0]
     - descriptor {D3, D2, D1, D0}
   * - [265:256]
     - ``desc_addr``
   * - [275:266]
     - ``desc_next``
   * - [277:276]
     - port
   * - [287:278]
     - zero

.. list-table:: ``lookup_engine`` requests and responses
   :header-rows: 1
   :widths: 36 64

   * - Signal
     - Meaning
   * - ``req_kind[1:0]``
     - 0 LOOKUP (frame with key), 1 PASS (frame without lookup), 2 COMMAND
   * - ``req_key[95:0]``, ``req_vlan[11:0]``
     - key, VLAN ID reserved for the VLAN release
   * - ``req_meta``
     - frame meta, returned unchanged
   * - ``req_cmd_op[3:0]``, ``req_cmd_conn_id[15:0]``, ``req_cmd_tag[7:0]``
     - 1 INSERT (key and ID), 2 REMOVE (ID)
   * - ``rsp_kind``, ``rsp_hit``, ``rsp_conn_id``, ``rsp_meta``
     - one response per request, in request order for LOOKUP, PASS and the
       REMOVE marker
   * - ``rsp_cmd_op``, ``rsp_cmd_status``, ``rsp_cmd_tag``
     - status 0 OK, 1 TABLE_FULL, 2 NOT_FOUND, 3 DUPLICATE key or ID
   * - ``snap_req``, ``snap_valid``, ``snap_data[63:0]``, ``snap_last``,
       ``snap_done``
     - snapshot stream, slot arrays then stash
   * - ``stat_insert``, ``stat_insert_fail``, ``stat_remove``,
       ``stat_stash_used[2:0]``, ``stat_lookups``, ``stat_sram_words``
     - table statistics

An INSERT responds when its last step is done. A REMOVE's response takes its
place in the in-order stream at the moment its slot (or stash entry) is
cleared, so every lookup issued before the clear retires before it and may
hit, and none issued after it hits.

The context unit takes the lookup responses, fills and context commands from
the link, ``snd_nxt`` raises from transmit frames and delivery reports from
the link. It gives ``frame_mover`` exactly one disposition per input record,
in input order.

.. list-table:: Disposition to ``frame_mover``
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Meaning
   * - ``disp_action[1:0]``
     - 0 DISCARD (release only), 1 DELIVER from the port FIFO, 2 PARK (copy
       into parking cells, then release)
   * - ``disp_meta[287:0]``
     - frame meta
   * - ``disp_queue[2:0]``
     - host queue, the exception queue for exceptions
   * - ``disp_class``
     - 0 for every port FIFO delivery (class H)
   * - ``disp_whole``
     - 1 delivers the whole frame (exceptions), or with PARK parks it (a SYN
       or RST), 0 the payload only
   * - ``disp_trim[10:0]``, ``disp_len[10:0]``
     - payload bytes skipped at the start, bytes delivered
   * - ``disp_conn_id[15:0]``, ``disp_conn_valid``
     - connection, if any
   * - ``disp_ticket[9:0]``
     - delivery ticket, valid with DELIVER
   * - ``disp_kind[2:0]``
     - 0 hit, 1 exception (not TCP), 2 unknown connection, 3 SYN or RST on
       a tracked connection, 4 timeout release, 5 replay
   * - ``disp_cells``
     - number of parking cells, for PARK

For PARK the cell indices follow on ``park_cell_valid/ready/index[8:0]``, and
``frame_mover`` writes the parking RAM through ``pk_wr_*``. Replays and
timeout releases come on a second stream (``rp_*``) with the parked
descriptor, queue, trim, length, connection, ticket, miss entry and a last
flag, and the frame's cells on ``rp_cell_*``. ``frame_mover`` returns each
cell on ``rp_free_*`` after its last read and reports on ``rp_sent_*`` when an
entry's last replayed frame has been accepted by the link. These deliveries
are class L.

``queue_credits`` holds the eight queues' credits. It tells the context unit
which queues have a credit (``credit_ok[7:0]``), takes one credit for each
committed delivery (``take_*``) and counts each credit drop (``drop_*``).
It receives the host's credit counts from ``link_rx``, sends credit polls to
``up_mux`` and is re-based on a cold link-up.

Every delivery is committed with a 10-bit ticket from a counter in
``ctx_unit``, in commit order, and at most 512 tickets are outstanding.
``link_tx`` reports each ticket once on ``dlv_done_*``, either acknowledged
by the host or discarded (``dlv_done_discarded``), and a discard carries the
connection and the sequence number of the delivery's first byte. In the same
way it reports each WRITEBACK once on ``wb_done_valid/ready/tag[5:0]`` with
``wb_done_discarded``. The tag is the write-back buffer entry, carried in the
message header. The context unit frees the entry when the write-back is
acknowledged, and sends a discarded one again once the link is up.

``link_tx`` takes class H messages on ``up_hi_*`` and class L messages on
``up_lo_*``, where ``up_mux`` merges the class L sources by whole messages.
``link_rx`` gives one stream per consumer (``dn_fill_*``, ``dn_cmd_*``,
``dn_credit_*``, ``dn_reg_*``, ``dn_txf_*``), each with the header beat
first, and tells the core ``link_up``, ``link_cold_restart`` with the host's
boot count, and ``link_warm_restart``. Units hand ``link_tx`` the header with
a zero sequence field and the body beats, and ``link_tx`` inserts the
sequence number and appends the CRC beat. DELIVER and TX_CREDIT headers
carry a cold-restart count in bits 51:48 of that field, and the messages
formed on a request carry the request's restart count there (see Link down
and restart).

Every handshake on the upstream path is registered on one side of each unit
boundary, so no combinational path runs from one unit through a second. The
ready of a two-entry slice comes from its own spare register, so the slice
passes a beat a clock and holds one more beat when the far side stalls. The
frame mover and the replay sender take their next parking cell a clock before
they need it, for the same reason. We place these slices:

.. list-table:: Upstream register slices
   :header-rows: 1
   :widths: 34 42 24

   * - Place
     - Slice
     - Added latency
   * - ``link_tx``, ``up_hi_*`` input
     - two entries, registered ready
     - 1 cycle
   * - ``link_tx``, ``up_lo_*`` input
     - two entries, registered ready
     - 1 cycle
   * - ``up_mux`` output
     - registered grant, two entries
     - 1 cycle
   * - ``frame_mover``, ``park_cell_*``
     - next cell held, registered ready
     - 1 cycle when the cell was not yet held
   * - ``replay_sender``, ``rp_cell_*``
     - next cell held, ready from registers
     - 1 cycle on a frame's first cell

A hit therefore reaches the host link one core cycle (11 ns) later than
before, and a class L message two cycles later. The smallest reply-time
margin (0.04 us, under Reply time) covers the hit's cycle. The slices empty
on a core reset, together with the message that ``link_tx`` was taking.
Because the replay side no longer waits for a port delivery's accept, a
replay's ticket note that meets a port delivery's note is held one cycle, and
each note carries its receive port.

Every unit that drops a record reports ``drop_valid``, ``drop_reason[4:0]``
and ``drop_port[1:0]`` on its own port into ``regs_stats``.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 14 26 40

   * - Clock
     - Frequency
     - Source
     - Logic
   * - rx0 to rx3
     - 125 MHz
     - PHY RXC (PHY3 through PLL_LR)
     - RGMII input, MAC receive, parser, FIFO write side
   * - tx125
     - 125 MHz
     - PLL_UL
     - RGMII output and MAC transmit of all four ports
   * - sram125
     - 125 MHz
     - PLL_UL
     - SRAM controller and pins
   * - SRAM capture
     - 125 MHz
     - PLL_UL, own phase
     - read data capture inside ``sram_io``
   * - link_tx ECLK, SCLK
     - 300, 150 MHz
     - PLL_UR, then CLKDIVF
     - upstream ODDRX2F gearing, framing, replay
   * - link_rx ECLK, SCLK
     - 300, 150 MHz
     - forwarded clock, ECLKSYNCB, CLKDIVF
     - downstream IDDRX2F gearing, training, deframing
   * - core
     - 90 MHz
     - PLL_LL
     - everything else
   * - ref
     - 25 MHz
     - board oscillator
     - PLL reference, clock monitors, reset control

The EHXPLLL output on CLKOP is f\ :sub:`in` x CLKFB_DIV / CLKI_DIV with
feedback from CLKOP, and its VCO runs at the output times CLKOP_DIV. The
*ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide* describes the
dividers, and the *ECP5 and ECP5-5G Family Data Sheet* (section sysCLOCK PLL
Timing) gives the ranges we check against: input 8 to 400 MHz, phase
detector 3.125 to 400 MHz, VCO 400 to 800 MHz, output 3.125 to 400 MHz.

.. list-table:: PLL settings
   :header-rows: 1
   :widths: 11 15 9 9 9 11 11 25

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - CLKOP_DIV
     - PFD
     - VCO
     - Outputs
   * - PLL_LL
     - 25 MHz ref
     - 5
     - 18
     - 7
     - 5 MHz
     - 630 MHz
     - core 90 MHz
   * - PLL_UL
     - 25 MHz ref
     - 1
     - 5
     - 5
     - 25 MHz
     - 625 MHz
     - tx125, sram125, SRAM capture (all divider 5)
   * - PLL_UR
     - 25 MHz on C25
     - 1
     - 12
     - 2
     - 25 MHz
     - 600 MHz
     - link_tx ECLK 300 MHz
   * - PLL_LR
     - PHY3 RXC 125 MHz
     - 1
     - 1
     - 5
     - 125 MHz
     - 625 MHz
     - rx3 125 MHz with a set phase

The core clock is 25 x 18 / 5 = 90 MHz, and its VCO 90 x 7 = 630 MHz. PLL_UL
gives 25 x 5 / 1 = 125 MHz with a VCO of 125 x 5 = 625 MHz, so its phase
steps are 1/8 of a 1.6 ns VCO period, 0.2 ns. PLL_UR gives 25 x 12 = 300
MHz with a VCO of 600 MHz, and PLL_LR runs 125 MHz at 1:1 with a VCO of
625 MHz. Every phase detector lies between 5 and 125 MHz and every VCO between
600 and 630 MHz, inside the ranges above. The same dividers come out of the
Trellis ``ecppll`` calculator installed with the tools. The phases of the
SRAM capture clock and of PLL_LR's output are set in *the clock and reset
plan*.

PLL_UR takes the oscillator on its dedicated input and drives the bank 3 edge
clock. PLL_UL and PLL_LL take the reference from the primary clock network.
All four PLLs are used. Every crossing between two of these clocks goes
through an asynchronous FIFO or a synchronizer, outputs of one PLL included,
and only the ECLK/SCLK gearing inside the I/O cells is synchronous.


Frame path
==========

Ports
-----

Each port decodes RGMII with IDDRX1F cells, checks the preamble, SFD, length
and FCS, and parses Ethernet, one optional 802.1Q tag, IPv4 and TCP a byte at
a time at 125 MHz. It checks the IPv4 header checksum and the TCP checksum
with its pseudo-header and extracts the key, sequence and acknowledgement
numbers, flags, window and payload offset. Every frame that the MAC sees
leaves exactly one record in the FIFO, or, when not even a descriptor fits,
one count in the overflow counter. The core therefore sees every frame,
dropped or not.

Dispositions
------------

The core decides one disposition per record, in arrival order:

* A port drop verdict is discarded and counted under its reason.
* An EXCEPTION verdict, or a TCP_OK frame whose key is not in the table, is
  delivered whole to the exception queue, which a register selects among the
  eight.
* A TCP_OK frame of a known connection whose line is cached, and which has no
  live miss entry, is processed by the TCP receive rules. It is delivered
  (payload only, after trimming), absorbed as ack-only, sent whole to the
  exception queue (SYN or RST), or dropped under a TCP reason.
* A TCP_OK frame of a known connection whose line is not cached, or whose
  connection has a live miss entry, is parked. It is processed when its
  context arrives, or released to the exception queue by the miss timeout.

A frame is committed (receive state advanced, credit taken, ticket issued)
only when the link is up and its queue has a credit. Otherwise it is dropped
before commit, so the remote retransmits it. The frame mover copies every
committed frame from its port FIFO, or from the parking buffer, to the
upstream link.

Deliveries from a port FIFO, hits and exceptions alike, are class H. They are
sent whole and oldest first, which is the order in which the frame mover
takes them. Replays of parked frames and timeout releases are class L and are
cut into segments of at most 256 payload bytes.

A committed delivery counts as delivered when the host's link layer
acknowledges its last segment. If the delivery is discarded by a cold link
restart or a core reset, it is counted under "host reset" or "core reset"
instead.

Drop reasons
------------

Every record ends either delivered, counted per queue, or counted under
exactly one of the reasons below. The overflow count of a port is added to
reason 6. With the adapter idle, for each port, the frames seen by the MAC
equal ``frames_count`` plus ``overflow_count``, and these equal the
deliveries plus the drops of the port.

.. list-table::
   :header-rows: 1
   :widths: 7 28 12 53

   * - Code
     - Reason
     - Unit
     - When
   * - 0
     - fcs
     - port
     - verdict DROP_FCS
   * - 1
     - length
     - port
     - verdict DROP_LENGTH
   * - 2
     - mac error
     - port
     - verdict DROP_MAC_ERROR
   * - 3
     - ip checksum
     - port
     - verdict DROP_IP_CHECKSUM
   * - 4
     - tcp checksum
     - port
     - verdict DROP_TCP_CHECKSUM
   * - 5
     - header
     - port
     - verdict DROP_HEADER
   * - 6
     - rx fifo full
     - port
     - verdict DROP_FIFO_FULL, and every overflow count
   * - 7
     - port reset
     - port
     - verdict DROP_PORT_RESET
   * - 8
     - no credit
     - ctx
     - a frame to be committed finds no credit in its queue (also counted
       per queue)
   * - 9
     - host link down
     - ctx
     - a frame that needs the host (a fetch or a delivery) while the link is
       down
   * - 10
     - host reset
     - link, ctx
     - a committed delivery discarded by a cold restart, or a parked frame
       whose miss entry a cold restart cancels
   * - 11
     - core reset
     - core
     - a parked frame, a record in the core path, or a committed delivery not
       yet on the link, at a core reset by register
   * - 12
     - parking full
     - ctx
     - a frame to be parked finds too few free cells
   * - 13
     - miss table full
     - ctx
     - a frame needs a new miss entry and none is free
   * - 14
     - entry cell limit
     - ctx
     - parking the frame would take its entry past 64 cells
   * - 15
     - connection removed
     - ctx
     - a parked frame whose connection is removed
   * - 16
     - tcp out of window
     - ctx
     - the segment ends beyond ``rcv_nxt`` plus the window
   * - 17
     - tcp out of order
     - ctx
     - the segment starts after ``rcv_nxt`` but inside the window (a gap)
   * - 18
     - tcp duplicate
     - ctx
     - the segment is wholly old
   * - 19
     - ack only
     - ctx
     - no payload and no FIN, absorbed after updating the context
   * - 20
     - closed connection
     - ctx
     - data on a connection closed to data, or beyond a received FIN

When more than one reason could apply, the first in this list is counted:

1. The port verdict.
2. Core reset, for records in the core at a core reset by register.
3. Host reset, for deliveries and parked frames that a cold restart
   discards.
4. For a frame to be parked, host link down if it needs a new miss entry
   while the link is down, then miss table full, entry cell limit and
   parking full.
5. Connection removed, for parked frames of a removed connection.
6. For a frame checked against its context, the TCP reasons in the order of
   the acceptance table.
7. For a frame to be committed, host link down, then no credit.

A frame that the TCP rules reject needs no host, so it is counted under its
TCP reason even while the link is down. A frame whose line is not cached
cannot be checked while the link is down and is counted under "host link
down". A frame that parks behind an existing entry needs no host to park.


Connection table
================

SRAM layout
-----------

The SRAM is 512K x 36, pipelined with no bus turnaround. Write data follows
its address by two clocks, and so does read data at the pins. A write may
follow a read directly, but the controller leaves one deselect cycle between
a write and a following read, because our drive of the write word lasts
until the capture edge (see the I/O timing budget). Read data reaches the
controller 4 sram125 cycles after its address.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Words
     - Contents
     - Index
   * - 0 to 65,535
     - bucket array A, 16,384 buckets of 4 slots
     - bucket *b*, slot *s* at 4\ *b* + *s*
   * - 65,536 to 131,071
     - bucket array B, 16,384 buckets of 4 slots
     - 65,536 + 4\ *b* + *s*
   * - 131,072 to 393,215
     - key store, 65,536 connections of 4 words
     - connection *c*, word *w* at 131,072 + 4\ *c* + *w*
   * - from 393,216
     - stash mirror and journal
     - laid out by ``lookup_engine``

.. list-table:: Slot word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [35]
     - valid
   * - [34:16]
     - tag, 19 bits
   * - [15:0]
     - connection ID

.. list-table:: Key store words of connection *c*
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - w0
     - key[95:64] (remote IPv4) in [31:0]
   * - w1
     - key[63:32] (local IPv4) in [31:0]
   * - w2
     - key[31:0] (remote and local TCP ports) in [31:0]
   * - w3
     - [35] valid, [11:0] VLAN ID (reserved, zero)

Bits [35:32] of w0 to w2 and the unused bits of w3 are zero. The fourth word
leaves room for the VLAN ID that the VLAN release adds to the key.

Hashes
------

Two CRC-style hashes of the 96-bit key, each a pure XOR network, give one
bucket in each array and the tag. ``lookup_hash`` shifts the key in from bit
95 down to bit 0 with a zero start value and no reflection, once with the
polynomial ``POLY_A`` and once with ``POLY_B``. Bucket A is bits [13:0] of the
first remainder and bucket B bits [13:0] of the second, and the tag takes 19
of the remaining bits as ``lookup_hash`` fixes them. The reference model takes
both polynomials from that module.

Lookup
------

A lookup reads bucket A and bucket B (8 words), compares the tags of the
valid slots, reads the four key words of the matching slot's connection and
compares all 96 bits. The four stash entries are compared with the key in
parallel. A second tag match costs a second key read. The engine keeps up to
8 lookups in flight and retires them in order. A hit is confirmed by the full
key and is final. A lookup that misses while the update count changed during
its flight is issued again, because a displacement step may have moved the
key between the reads.

Insert and remove
-----------------

The host inserts a connection by key and ID and removes it by ID. The engine
runs one command at a time, in arrival order, while lookups go on. An insert
fails with TABLE_FULL, changing nothing, when the stash has no free entry.
It fails with DUPLICATE when the key is already in the table or the ID's key
store word w3 is valid. Otherwise it writes the key store, puts the new
entry in the stash as the homeless entry and places it in steps:

1. If bucket A or bucket B of the homeless key has a free slot, the entry is
   written there and leaves the stash.
2. Otherwise an occupant of one of its buckets is chosen, its key is read
   into the stash, and the homeless entry is written over its slot. The
   occupant is now the homeless entry.
3. If an entry is still homeless after 32 displacements, the insert fails.
   The last homeless entry keeps its stash entry, the new key is removed
   again by the remove steps below, and the insert answers TABLE_FULL.

Every key is thus in its slot or in the stash at every step. Each step bumps
the update count. A failed insert leaves the table holding exactly the
connections it held before, each under its own ID, with one more stash entry
in use (none if the new key itself ended homeless). The failure is counted
under failed inserts.

A remove reads the ID's key, finds its slot or stash entry and clears it,
then clears the key store word w3. It answers NOT_FOUND if the ID is not in
use. An entry left in the stash is placed again after removes. After every
remove that succeeds, and after a failed insert has taken its key back, the
engine gives one stash entry another walk of at most 32 displacements by the
same steps, taking the entries in turn. A walk that places its entry frees
that stash entry. A walk that runs out leaves the table as it was, with the
last homeless entry in that stash entry. The walk runs before the next
command is taken and sends no response. Each removal thus gives a waiting
entry a chance at the freed slot, and a stash that filled while the table
was full empties as connections are removed. For example, a stash holding
four entries in a nearly full table empties after a few removes, and the
next insert starts again.

Update steps share the SRAM with lookups. While any lookup is on its way
through the SRAM, one step of at most 9 words is issued after every 4
lookups, so inserts finish under full load and take no more than the
budget's share. With no lookup in flight, a step goes at once. A
displacement step fits the 9 words as a read of the target bucket (4), a read
of the chosen occupant's key (3), a journal write (1) and the slot write (1).

Journal and recovery
--------------------

Before each step the engine writes a journal record (step, homeless entry,
target slot) into the reserved region, and after the last step it clears the
record. The stash is mirrored in the same region. After a core reset or an
sram125 reset, the engine reloads the stash from its mirror and redoes the
journalled step before lookups resume. Redoing a step is harmless, because a
step only writes values that the record names. The SRAM controller completes
every write it has issued before it enters reset, and it holds CE# and WE#
inactive while in reset, so the SRAM never stores an undriven bus.

A never-written SRAM lacks the format mark in its signature word. The engine
then clears both bucket arrays, every key store valid word, the stash mirror
and the journal (about 2.2 ms), and writes the mark last. Commands and
lookups wait until then.


Context cache and misses
========================

Context line
------------

A context is 64 bytes, eight 64-bit words W0 to W7 with W0 at the lowest host
address.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Word
     - Fields
     - Written by
   * - W0
     - [47:0] remote MAC, [50:48] host queue, [52:51] port, [63:53] zero
     - host
   * - W1
     - [47:0] local MAC, [55:48] IP TTL, [63:56] IP TOS
     - host
   * - W2
     - [63:32] remote IPv4, [31:0] local IPv4
     - host
   * - W3
     - [63:48] remote TCP port, [47:32] local TCP port, [31:16] connection ID,
       [15:0] VLAN tag control (reserved, zero)
     - host
   * - W4
     - [15:0] receive window advertised, [19:16] window scale, [63:20] zero
     - host
   * - W5
     - [31:0] ``rcv_nxt``, [32] FIN received, [33] closed to data, [47:40]
       unacknowledged in-order segments, other bits zero
     - adapter
   * - W6
     - [31:0] last acknowledgement number received, [47:32] last window
       received, [63:48] zero
     - adapter
   * - W7
     - [31:0] ``snd_nxt``, [63:32] zero
     - adapter (transmit raise) and host

A frame update dirties at most W5 and W6 and a ``snd_nxt`` raise W7, so a
write-back carries at most three dirty words. Because every data segment
requests an ACK, the frame update writes W5[47:40] as zero.

Cache
-----

The cache is 4-way set-associative with 512 sets and pseudo-LRU replacement,
2,048 lines in all. The set is connection ID [8:0] and the tag connection ID
[15:9]. The data array is eight 2,048 x 64 RAMs, one per word, so a whole
512-bit line is read or written in one cycle, and each word has its own
write enable. Word 4's RAM is 94 bits wide and also holds the receive window
already shifted by its scale, formed when W4 is written, so the TCP rules add
it to ``rcv_nxt`` without a shifter after the RAM. The eight dirty bits of a
line are in a 2,048 x 8 RAM of their own, read and written with the line, so
a flush clears them without writing any data word. Tags, valid bits and
pseudo-LRU state are in a separate array, which a probe stage reads before
the data pipeline.

The read port is enabled only in the read cycle and holds its output until
the next operation's read, which comes 4 cycles later at the earliest. The
later stages, the write-back capture and the ACK record therefore take the
line from the RAM output, with no copy register. A simulation assertion stops
on a read while an operation is in stages 2 to 4.

The probe sends a hit to the data pipeline. A miss goes to the miss table,
and so does every frame of a connection that has a live miss entry, hit or
not.

Data pipeline
-------------

Every operation on a line goes through one ordered data pipeline, which
accepts at most one operation every 4 core cycles. An operation is issued in
cycle t, reads the line in t + 1 and writes it in t + 4 at the latest, so the
next operation on the same line, issued at t + 4, reads the data just
written without a bypass. The TCP receive rules (``tcp_rx_update``) take the
line straight from the RAM output and run at a latency of 2, which keeps the
loop at 4 cycles. Their last step takes the unchanged fields of W5 and W6
from the RAM output again, which still holds the line, rather than from
copies carried through the steps.

Two rules keep the probe consistent with the pipeline. The tags, valid bits
and pseudo-LRU state of an install are written when it issues, not at its
write stage, because the probe of the very next operation must already see
them. Without this, a parked frame replayed in the cycle after the install
probes a miss, and a ``snd_nxt`` raise that arrives in the next 3 cycles is
stored in a miss entry that has already installed, and is lost. The dirty
mask of a victim or a flushed line is read with its data in the read stage,
not at probe. Otherwise a flush probed while a frame update of the same line
is still in the pipeline sees a clean mask and never writes that update back.
Because the probe cannot know the mask, an install with a valid victim, a
flush and a remove take their write-back buffer entry before they issue.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Operation
     - Source
     - Effect
   * - frame update
     - hit or replayed frame
     - TCP receive rules on W4 to W7, writes W5 and W6
   * - install
     - matching fill
     - reads the victim and writes the filled line in the same operation,
       applies a waiting ``snd_nxt`` raise
   * - ``snd_nxt`` raise
     - transmit frame of a tracked connection
     - W7 becomes the later of its value and the frame's end
   * - restore
     - discarded delivery
     - ``rcv_nxt`` goes back to the first discarded byte
   * - context update
     - COMMAND opcode 4
     - writes the masked words and marks them dirty
   * - flush
     - COMMAND opcode 3
     - writes back the dirty words of every line and clears the masks
   * - remove
     - REMOVE marker from the lookup stream
     - cancels a live miss entry, writes back a dirty line, invalidates it
   * - invalidate
     - INSERT completion
     - invalidates any line left for the connection ID

A context update marks its words dirty so that a later write-back carries the
host's own values again, and no older adapter value can reach host memory
after them. A context update for a connection with a live miss entry waits
until that entry is freed. If the line is then not cached, the update has
nothing to do, because the host's copy already holds the values.

Miss table
----------

A miss allocates one of 64 entries, each matched on connection ID against
every arriving frame. The entry takes a 32-bit fetch ID, whose bits [31:6]
come from a 26-bit counter that no reset clears and whose bits [5:0] are the
entry's number, and a FETCH with that ID goes upstream, or rides on a
write-back that is waiting (WRITEBACK with its fetch flag). The frame and
every later frame of the connection park behind the entry.

A fetch is sent only while one of the 56 fill buffers in ``link_rx`` is
free, and reserves it. A FETCH goes out behind every write-back already
queued, alone or carried by the last of them, and only when no write-back of
its own connection is still in the pipeline or was captured into the buffer
in the cycle before. Both compares are registered, so a fetch also waits one
cycle after any write-back operation enters the pipeline.
After a cold restart it waits until every write-back sent before it has been
reported. The host handles one connection's messages in order, so a fetch
always reads the data of an earlier write-back of the same connection.

A fill installs only if a live entry matches both its connection ID and its
fetch ID. Any other fill is discarded and counted. The fill header is
matched outside the front end: bits [5:0] of its fetch ID name the only
entry that can match, whose fetch ID and connection ID are then read and
compared, so no search of the table is needed. The install picks an
invalid way first, otherwise a victim by pseudo-LRU among the lines of the
set whose connection has no live miss entry. A line whose miss entry is
still replaying is therefore never a victim, and a connection keeps its line
while its parked frames replay. If all four ways are held that way, the
fill waits in its reserved buffer. The install sends the victim's dirty
words upstream together with the next waiting fetch where there is one, and
keeps the victim in the write-back buffer until the link acknowledges that
message. The parked frames then replay through the data pipeline in order,
and the entry is freed only when ``frame_mover`` reports that the last of
them has been accepted by the link. Frames of the connection that arrive
meanwhile keep parking behind the entry, so they can never overtake a
replayed frame.

A miss entry left unanswered for the miss timeout (register, default 40 us)
releases its parked frames in order to the exception queue, as class L
deliveries of kind 4, and is freed when the last of them has been accepted
by the link. Its late fill is then discarded by fetch ID. Released frames
were never processed, so they advance no receive state and draw no ACK. The
timeout expires between the register value and 1 us after it.

Parking
-------

The parking buffer holds 512 cells of 64 bytes (4,096 words). A parked frame
takes ceil((32 + payload length) / 64) cells. Its first cell holds the
descriptor in words 0 to 3 and payload byte *k* at cell byte 32 + *k*,
continuing into the next cells of the entry's list. A minimum-size frame with
6 payload bytes takes one cell, and a frame with 1,460 payload bytes takes
ceil(1,492 / 64) = 24 cells.

A SYN or RST is parked whole, because its replay is delivered whole (kind 3).
Frame byte *k*, counted from the destination MAC without FCS, is then at cell
byte 32 + *k*, and the frame takes ceil((32 + frame length) / 64) cells. A
bare SYN of 60 bytes takes 2 cells. A timeout release of such a frame starts
at its payload offset, so kind 4 carries the payload as for any other frame.
Both the front end's cell count and ``replay_sender`` tell the two layouts
apart by the SYN and RST flags in the descriptor.

An entry holds at most 64 cells. The miss
reasons are checked in the order "miss table full" (no free entry for a new
miss), "entry cell limit" (the entry would pass 64 cells) and "parking full"
(too few free cells).

Engines and front end
---------------------

The unit is built as a front end and eight engines, each in its own file
under ``rtl/ctx/``. The front end takes one item at a time, probes the tags
and the miss table, and decides. Everything else runs beside it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Work
   * - ``ctx_unit``
     - front end (item choice, probe, look, decide), intake register, wiring
   * - ``ctx_tags``
     - tag array, pseudo-LRU, hit, victim and flush choice, new tag words
   * - ``ctx_miss_table``
     - entry states and flags, connection match, fields in distributed RAM,
       picks, miss timeout scan, fill buffer release
   * - ``ctx_parking``
     - cell allocation, cell and frame lists, parking RAM, streamer
   * - ``ctx_pipeline``
     - issue register, data pipeline, commit, disposition, ACK and replay
       queues, drop events
   * - ``ctx_fill``
     - fill header match, fill RAM, two staging lines for installs
   * - ``ctx_replay``
     - walk of an entry's parked frames, walk ends
   * - ``ctx_writeback``
     - write-back buffer, WRITEBACK and FETCH sender, fetch IDs
   * - ``ctx_tickets``
     - delivery tickets, command slots and responses, update buffer, flush
       walk, cold restart and core reset sequences

Only what is compared or scanned every cycle is kept in registers: the 64
connection IDs of the match, the entry states and five flag bits per entry
(frames parked, draining, install blocked, timed out, holds a restore). The
fields read one entry at a time (fetch ID, start time, held raise and restore
values and their flags, list head and tail, frame and cell counts, write-back
connection and mask) are in distributed RAM with one write port each, read
through a registered index. The decision's changes to the miss table are
registered and applied in the next cycle through one index port, and the
engines change no entry in that cycle. The entry states and flags take
changes through eleven index ports, and events that never fall in one cycle
share a port. The operation handed to the pipeline carries a few
control fields, and the frame fields are plain copies of the front end's
item registers, so no wide record is chosen by a multiplexer. A replayed
frame's descriptor travels as the 136 bits that a replay uses.

A lookup record is taken into an intake register when the register is
empty, and its meta goes to the meta queue at that moment. A record taken in
before a flush walk began goes ahead of the walk. During the walk, records
and flush steps take turns, and a flush step that would wait for the
write-back buffer gives way to a waiting record, so a frame record waits for
one flush step at most and the walk still ends.

The front end spends these cycles on a miss, one probe, look and decision
each: the frame record (5 cycles with the park of a one-cell frame), the
install (4) and the replay of the frame (4), 13 in all against the 15.1
cycles between minimum-size frames at line rate. The unit testbench measures
13.4 cycles per miss over 48 misses. The fill header, the fill body and the
read of the filled line take no front-end cycle. A filled line is read into
a second staging line while the first installs, so an install never waits
for the read. The replay engine moves on to the next entry as soon as the
last item of a walk is handed over, and the end of the walk is taken when
that item commits.

The front end changes miss entries only in its decision cycle, and the
engines never in it. Timeouts and frees are taken in cycles where the
front end is idle or issuing. Fills are also taken while it parks or pushes
a frame, because a fill only moves its entry from fetching to filling to
filled, which no decision already made reads again, while a free or a
timeout could remove the entry a park is adding a frame to. A fill is not
accepted while a miss timeout is being taken or applied. A fetch is taken in any cycle but the
look and decision cycles, so the waiting entry it moves to fetching is
settled before the next decision reads it. No two engine events meet on one
entry in a cycle, because each needs a different entry state, except a fetch
and a miss timeout taken together. The entry then ends releasing, and the
fetch's fill buffer is given back as for a timed-out fetch.

A fill's last beat is taken at once, and its entry becomes filled in the
next change window. The header of the following fill is read and compared
meanwhile, and the end has an index port of its own into the entry states,
so the next fill's decision and the end of the one before it can share a
window. A fill therefore needs one window, at least 11 cycles after the one
before. A busy front end gives a window every 4 cycles (the issue cycle of
each item), so a fill takes 12 cycles there, within the 15.1 between frames
at line rate. Were the next header matched only after the end, a fill would
take 16 cycles there, and a backlog of fills would never drain.

Remove and insert
-----------------

A remove goes through the data pipeline. It cancels a live miss entry,
drops that entry's parked frames under "connection removed", writes back a
dirty line and invalidates it. Its CMD_RSP goes upstream only after the link
acknowledges that write-back and every delivery of the connection committed
before the remove. An insert invalidates any line left for its
connection ID. A fill whose entry a remove has cancelled is discarded by
fetch ID, even if the connection ID has been reused.


TCP receive
===========

Acceptance
----------

Let S be the segment's sequence number, L its payload length plus one for
FIN, N the connection's ``rcv_nxt`` and W the window, W4[15:0] shifted left
by W4[19:16] with the shift capped at 14. The cache forms W whenever W4 is
written (an install, or an update that includes W4) and keeps it beside W4,
so W always follows the W4 in the line. Sequence numbers compare modulo
2\ :sup:`32`. The rules are tried in this order, and the first that applies
decides.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Condition
     - Outcome
   * - 1
     - SYN or RST set
     - delivered whole to the exception queue (kind 3), W5[33] set
   * - 2
     - W5[33] set
     - dropped, "closed connection"
   * - 3
     - L = 0
     - absorbed under "ack only"
   * - 4
     - S after N
     - dropped, "tcp out of window" if S + L is after N + W, otherwise
       "tcp out of order", duplicate ACK
   * - 5
     - S + L at or before N (wholly old)
     - dropped, "tcp duplicate", duplicate ACK
   * - 6
     - S + L after N + W
     - dropped, "tcp out of window", duplicate ACK
   * - 7
     - W5[32] set (data beyond a received FIN)
     - dropped, "closed connection"
   * - 8
     - otherwise (S at or before N)
     - accepted, the first N minus S bytes trimmed

An accepted segment, and a SYN or RST for step 1 (on the exception queue's
credit), is committed if the link is up and its queue has a credit, and
dropped before commit otherwise. An ack-only segment needs neither, and the
drops of steps 2 and 4 to 7 take precedence over "host link down" and "no
credit". On commit, ``rcv_nxt`` becomes S + L and FIN sets W5[32]. A SYN or
RST sets W5[33] and changes neither ``rcv_nxt`` nor W6. The
delivery carries the trimmed payload. A FIN without payload is delivered as a
zero-length delivery, so the host learns of it. For a committed or ack-only
segment with the ACK flag set, W6 takes the acknowledgement number and window
unless the number is older than W6's.

ACKs
----

Every accepted segment that carries data or FIN requests a cumulative ACK
when it is committed. A segment dropped before commit requests none, because
the remote must send it again anyway. There is no delayed-ACK timer, so
acknowledging only every second segment would leave a lone retransmission
unacknowledged until the sender times out again. Steps 4 to 6 request a
duplicate ACK at once. Ack-only segments, closed-connection drops and
exceptions request none.

The ACK builder forms a complete Ethernet, IPv4 and TCP ACK from the context
with both checksums. It carries ``snd_nxt`` as its sequence number, the
current ``rcv_nxt`` as its acknowledgement number and W4[15:0] as its window.
Its layout is given in *huningue-toe interface*.

An ACK is held until every delivery committed before it was built has been
acknowledged by the host's link layer. The builder stamps each ACK with the
next ticket number and releases it when every older ticket is done, so the
remote is never told of data the host has not received. Duplicate ACKs wait
in the same order as cumulative ones. A released ACK joins its port's ACK
queue. There a newer cumulative ACK for the same connection takes the place
of one still queued, but duplicate ACKs are never merged, so fast retransmit
still sees each of them. The older ACK is discarded, and counted as replaced,
when it reaches the head of the queue and the newest cumulative ACK released
for its connection is a later one in the same port. That newest ACK is looked
up by the low 10 bits of the connection ID and checked against the whole ID,
so two connections that share those bits can miss a replacement, and both
ACKs then leave. A released ACK goes before the next host frame of its port
unless 8 ACKs are already queued in the port, counting those on their way to
it.

The held-ACK store has 128 slots, shared by held ACKs and the ports' ACK
queues, with the records in 2 EBR. A request that finds every slot taken is
accepted at once, dropped and counted for its port (``stat_ack_dropped``), so
a full store never holds the context unit back. The new ACK is the one
dropped, so nothing already held or queued changes and duplicate ACKs are
still never merged. The store fills when the link goes down with deliveries
not yet acknowledged, because every later ACK waits behind their tickets
while duplicate ACKs for retransmitted segments keep coming. A dropped
cumulative ACK is made good by the next one, and a dropped duplicate ACK by
the remote's retransmission after its timeout. Otherwise an ACK is flushed
and counted only by a discard or by a tx125 reset, as described below and
under Resets.

Discarded deliveries
--------------------

A cold link restart or a core reset can discard deliveries that were
committed and whose ``rcv_nxt`` advance is already in the context. Frame
intake stops when the discard begins. For each discarded ticket whose commit
advanced ``rcv_nxt`` (an in-order delivery of a tracked connection) the
context unit runs a restore on the connection, which sets ``rcv_nxt`` to the
first discarded byte if that byte lies before it. Exception, SYN or RST and
timeout deliveries advance nothing, so their discards restore nothing. The
0 that kinds 1 and 2 carry in the connection field is therefore never taken
for connection 0.
Restores are applied in ticket order, so the earliest discarded byte wins. A
restore on a line that is not cached takes a miss entry and fetches the line
like a frame. The entry holds the earliest restore value, the install applies
it, and frames of the connection park behind the entry meanwhile. Frame
intake resumes only after every discarded ticket has been reported and its
restore has entered the pipeline, so no frame of the connection is checked
against the advanced value. A discarded ticket never releases an ACK. Every
ACK held behind it is flushed and counted, and so is every ACK request that
arrives in the 512 core cycles after a discard, a cold restart, a core reset
or a tx125 reset. The remote's retransmission of the discarded bytes is then
accepted and delivered.

An entry that holds a restore is freed only by its install or by a remove,
because nothing else can apply the value. A miss timeout releases its parked
frames to the exception queue as usual, but the entry stays and fetches
again. A cancel at a later cold restart or core reset drops its parked
frames and keeps the restore with the restart's own, and frame intake waits
until those frames are gone, so that no new frame parks behind the entry only
to be dropped. A restore that meets a releasing entry is held by it in the
same way. A core reset by register clears the core only after every
restore it started has been installed and written back. A restore for a
connection whose remove the cache has already processed is dropped, because
the remove wrote the line back and the context ends with the connection. The
message model checks these rules (see Protocol models). A restore leaves W6
as it is. A restore installs only if the host answers one of its fetches
within miss_timeout.

Transmit frames
---------------

Host frames for transmission share each port with ACKs, and no frame
interrupts another. A host frame of a tracked connection names its
connection ID, and the adapter reads its sequence number, flags and payload
length from its headers. A pipeline operation raises ``snd_nxt`` to the
later of its value and the end of the frame's sequence space (sequence
number plus payload, plus one each for SYN and FIN), and the frame's last
beat is held until the raise has been accepted. Raises of frames for
different ports take effect in the order in which their last beats reach the
ports. If the line is being
fetched, the raise waits in the miss entry and is applied at install. If the
line is in host memory or the write-back buffer, the raise is skipped,
because the host wrote its own copy before it sent the frame. A tracked
frame that does not parse as IPv4/TCP is sent without a raise and counted.

When the host applies a write-back it keeps the later of its own
``snd_nxt`` and the write-back's, in sequence order, instead of overwriting
its copy. Otherwise a write-back of an older value that crosses a transmit
frame on the link would replace the host's newer value, the raise would be
skipped, and the adapter's ACKs would carry a sequence number that the remote
discards.

Each port's transmit unit is placed beside its own bank, while ``tx_path``
sits in the middle of the die, so a signal between them can take 3 to 4 ns of
routing. We therefore take every signal that crosses from a flip-flop on the
side that drives it, and only the receiving side puts it through logic. No
path goes from one unit to the other and back within a clock. The levels in
the table are LUT4 levels after ``synth_ecp5 -nowidelut``, counted by
``tests/txpath/levels.py``.

.. list-table:: Signals between ``tx_path`` and each ``port_tx``
   :header-rows: 1
   :widths: 30 14 26 30

   * - Signal
     - Driven by
     - Leaves from
     - Levels behind the crossing
   * - ``fr_valid``, ``fr_data``, ``fr_last``, ``fr_bytes``
     - ``tx_path``
     - the port register
     - 3, 2, 3 and 0 in ``port_tx``
   * - ``fr_ready``
     - ``port_tx``
     - its own flop
     - 8 in ``tx_path`` (the ACK builder's beat count)
   * - ``frames_sent``, ``frames_aborted``
     - ``port_tx``
     - the count registers
     - 8 in ``tx_path`` (the port account)
   * - ``tx_reset``
     - ``port_tx``
     - a flop behind the synchronizer
     - 7 or 8 in ``tx_path`` (the held-ACK store)

The port register holds one beat with its last flag, its length and its kind
(ACK, duplicate ACK or host frame). It loads from the host frame path or the
ACK builder whenever it is empty or the port takes its beat, and a spare
register behind it takes the beat when it cannot. The ready that the host
frame path and the builder see is the spare's empty flag, a flop, so no path
runs from the middle of the die to a port's register and back within a clock,
and a port still takes a beat every clock. A host frame may start on a port
when that port was open in the clock before, and the start closes the port to
the ACK queue in its own clock. ``fr_ready`` is set
from the values that the writer's settle count, header write, pause and room
will have after the next edge, so it falls in the clock after a frame's last
beat, as it did when it was combinational. The tx125 reset passes one flop
more on its way to ``tx_reset`` than on its way to ``fr_ready``, so ready
falls in the clock in which ``tx_reset`` rises. The TX_FRAME stream from
``link_rx`` passes a skid register, so ``dn_txf_ready`` is a flop too and a
port's ``fr_ready`` never reaches ``link_rx`` within a clock.

The cost is one core clock of latency on each frame, 80 flip-flops in each
port register, 80 in each spare with the start flop, and 67 in the skid
register, 707 in all. A minimum-size ACK
still leaves every port with the 12-byte gap when all four ports are busy.
A frame counts as handed to its port, in the port account and toward the
limit of 8 ACKs, when the port takes its last beat. An ACK still in the
register or the spare counts toward that limit, and a host frame there holds
back the port's first TX_CREDIT. When a tx125 reset is seen, a
host frame whose first beat is still in the register is sent after the reset,
like one not yet handed over. An ACK whose first beat no port has taken, in
the register or in the spare behind another frame's last beat, is withdrawn
and the builder drops the rest of it, so no ACK requested before the reset
leaves after it. The builder offers no first beat while any port is in reset.


Host queues and credits
=======================

Each of the eight queues has one credit per host buffer. The host returns
credits as its cumulative count of freed buffers for the queue, and the
adapter keeps, for each queue, the initial credit, the last count received
and the count of credits taken, all 32-bit. The available credit is
initial + freed - taken, with wrapping arithmetic. A count that is older than
or equal to the last one, in 32-bit sequence order, changes nothing, so a
lost count is made good by the next and a repeated one is harmless.

A delivery takes one credit when it is committed, with its first segment. A
frame that finds no credit is dropped before commit, counted per queue, and
asks for a CREDIT_POLL for its queue, at most one per queue per poll interval
(register, default 10 us). The host answers a poll with its count. A lost
message can therefore slow a queue but never stall it. The idea follows the
generic, loss-tolerant requests of *Central FPGA-based Destination and Load
Control in the LHCb MHz Event Readout* (section 3.2, Dynamic Event
Destination Assignment), where a node's requests name no event and carry a
credit, so losing one costs only time.

In every LINK_INIT the host announces, for each queue, the buffers it has
free and its current freed count. At a cold link-up, also one taken as cold
outside the unacknowledged range, every queue is re-based from them, taken
count included, so that the available credit equals the buffers given. A
warm link-up changes no credit.

Transmit frames use per-port transmit credits, two transmit buffers per
port. The adapter sends a TX_CREDIT with the port's cumulative count of
freed transmit buffers when the count has changed, at most one per port per
2 us where the adapter forms them. Class L waiting can bring two of a port
closer together on the link. The count restarts at zero after a core reset.
After a cold link-up or a core reset the host sends no TX_FRAME to a port
until it has received that port's first TX_CREDIT, which the adapter holds
until the port has no host frame in flight. The host takes that count as its
new base. A TX_CREDIT is formed only while the link is up, and one that a
cold link-up overtakes before it is numbered is dropped, so a port's first
count after a cold link-up is always formed after it.


Host link
=========

Lanes and blocks
----------------

Each direction runs ten LVDS lanes at 600 Mb/s with a forwarded 300 MHz
clock, edge-aligned at the transmitter. The 4:1 gearing gives 40 bits per
150 MHz word, four bits per lane. Five words form a 200-bit block of an 8-bit
header and three 64-bit beats, so a direction carries 30 million blocks and
90 million beats a second. One block in 1,024 is an ALIGN control block, which
leaves 89.91 million beats a second for messages. The block and word layouts
are in *huningue-toe interface*.

Training
--------

While the link is down each side sends TRAIN blocks. The receiver sweeps the
DELAYF taps 0 to 127 of all lanes together. At each tap it waits 8 words and
then watches 256 words, and a lane's tap is good when every 4-bit group
equals the one 5 words (one block) earlier. Each lane is set to the centre of
its longest good run. Each lane then slides a 4-bit window over its last 24
bits until it matches the TRAIN pattern against one shared block-word
counter, which aligns the bit slots, the lanes and the block boundary at
once. After 16 good TRAIN blocks the receiver is locked and says so in the
TRAIN blocks it sends. A side that is locked and receives TRAIN blocks from a
locked peer sends LINK_INIT and then data blocks. A side sends no other
message before it has received the peer's LINK_INIT.

The adapter's link controller runs in the core clock.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - The adapter
   * - DOWN
     - restarts its receiver's training, and leaves after 8 cycles once the
       receiver has dropped its lock
   * - TRAIN
     - sends TRAIN blocks until its receiver and the peer are locked, the
       upstream sender is idle and no cold restart walk is running
   * - RELEASE
     - switches the upstream framer to data blocks
   * - INIT
     - sends its LINK_INIT and waits for the host's, at most 16,384 cycles
   * - RESTART
     - after a cold LINK_INIT, waits until the replay buffer has been
       discarded and every lost delivery and write-back reported
   * - UP
     - sends and takes messages

A warm LINK_INIT goes from INIT straight to UP. The link testbench measures
264.7 us from the start of training to the first link-up.

Messages and sequence numbers
-----------------------------

A message is a header beat, body beats and a CRC beat. The CRC-32 is the
Ethernet one over the header and body beats. Every message except
LINK_INIT, LINK_ACK and LINK_NAK carries a 12-bit sequence number,
consecutive in each direction.

Upstream the adapter uses selective repeat. The host acknowledges
cumulatively and names a damaged or missing message with a NAK, and the
adapter resends that message only, with its sequence number. The host
processes messages in sequence order, holding later ones until a missing one
arrives, so a fetch that follows a write-back of the same connection reads
its data. Each NAK inside the unacknowledged range queues one resend of that
message, up to 16 waiting. The replay timer runs while messages are
unacknowledged and restarts at every ACK that moves the acknowledged number.
When it reaches 8,192 core cycles (91 us) the oldest unacknowledged message
is sent again, and the fourth timeout without an ACK in between takes the
link down.

Downstream the host uses go-back-N. The adapter acknowledges cumulatively,
names the first damaged or missing message with one NAK, discards every
message after it and takes the host's resend from there. The NAK is armed
again by the next message taken in sequence, or 2,048 core cycles after it
was sent. The adapter sends an ACK once 64 beats have arrived since its last
one, or 256 core cycles after its last one while a message is
unacknowledged, so never more than one per 64 core cycles. The host sends at
most one ACK or NAK per 64 beats received.

Replay buffer
-------------

The adapter keeps every upstream sequenced message in a 2,048-beat replay
buffer until it is cumulatively acknowledged. A message starts only when it
fits whole in the free replay space. Whenever lack of replay space blocks a
fresh delivery, resends go first, so a damaged message that holds the buffer
is always resent and the link cannot deadlock. At most 510 messages are
unacknowledged, set by the size of the message table, well within the 2,048
that selective repeat allows with a 12-bit sequence number.

Priorities and segmentation
---------------------------

Upstream messages go out in this order of rank:

1. LINK_ACK and LINK_NAK.
2. LINK_INIT.
3. After a warm restart, the unacknowledged messages from the number the
   host expects.
4. Resends, when lack of replay space blocks a fresh message.
5. Class H deliveries (from a port FIFO), oldest first and whole.
6. Other resends, for a NAK or a timeout.
7. Class L messages, each at most 256 payload bytes, so at most 36 beats.

Priority is strict. No class L message starts while a class H message is
waiting, so a connection's deliveries enter the link in commit order even
when a later one is replayed from parking. A later hit of a connection can
still complete between the segments of its earlier class L replay, so the
host orders a connection's deliveries by their first segments. The ACK
barrier and the remove acknowledgement rely on this. A message once started
is never interrupted.
A class H delivery therefore waits for at most one class L segment, or one
resend already started, ahead of the class H messages older than itself.
Replays and timeout releases never delay a hit by more than one segment.
Class L covers replays, timeout releases, write-backs, fetches, command and
register responses, snapshot data, credit polls and transmit credits.
``up_mux`` merges them by whole messages, and their order among sources is
free. The context unit writes a write-back a word every three cycles, so its
messages pass a store-and-forward buffer (``up_store``, 32 beats) and reach
``up_mux`` whole, and ``link_tx`` never waits between their beats.
``link_tx`` takes a header in the cycle it appears while its replay buffer
has room for the largest message (36 beats), and otherwise a cycle later,
after its registered room test.

Downstream flow control
-----------------------

The adapter never drops a good downstream message for lack of room. A fill's
buffer is reserved when its fetch is sent, TX_FRAME messages use the per-port
transmit credits, and the host may have at most 4 COMMAND and 8 REG_REQ
messages unanswered. Credit counts and link ACKs are consumed as they arrive.
The host can therefore not overrun the adapter whatever the offset of the two
oscillators.

``link_rx`` writes each message into its consumer's queue while it checks
it. A message is taken only if the queue has at least one beat more room
than the message uses, and a message that finds less is treated as damaged
(NAKed and taken again from the host's resend).

.. list-table:: Downstream queues
   :header-rows: 1
   :widths: 30 20 50

   * - Queue
     - Beats
     - Largest message, beats used
   * - fill
     - 512
     - FILL, 9 (56 reserved fills use 504)
   * - transmit
     - 2,048
     - TX_FRAME of 1,518 bytes, 191
   * - command
     - 64
     - context update, 10
   * - register
     - 32
     - REG_REQ write, 2
   * - credit
     - 32
     - CREDIT_COUNT, 1

The transmit queue must take every TX_FRAME that the transmit credits allow,
because the host sends against credits and never sees the queue. Four ports
with two transmit buffers each allow eight frames in flight, and a frame
keeps its credit while it waits in the queue. A frame of 1,518 bytes takes a
header beat and 190 data beats, so eight take 1,528 beats, and the test for
one more beat than the message uses asks for 1,529. The queue therefore
holds 2,048 beats of 65 bits in 8 EBR (2048 x 9 mode). With 512 beats it
held only two such frames, so a consumer held up for long, for example by a
``snd_nxt`` raise, could make the link NAK a TX_FRAME for lack of room.

Link down and restart
---------------------

Any of these takes the link down: loss of the forwarded clock or of the
upstream word clock, loss of the receiver's lock (8 blocks that are neither
data nor a good ALIGN or TRAIN block within any 256 consecutive blocks, or no
ALIGN or TRAIN block for 2,048 blocks), three TRAIN blocks in a row from the
host, replay exhaustion, a LINK_INIT that does not come within 16,384 core cycles, and a
core reset by lock loss. The MACs and the SRAM table keep running, and every
frame that needs the host is dropped before commit under "host link down".
Dirty lines, the write-back buffer, the replay buffer and its sequence state
are kept.

The 256 blocks are a sliding window, not fixed frames, so the count never
depends on where a run of bad blocks falls. The receiver keeps the gaps
between its last eight bad blocks, each counted up to 256, and loses its
lock on a bad block when the seven newest gaps add up to 255 or less. Eight
bad blocks in a row therefore take the lock wherever they fall, and a run of
seven with no other bad block within 256 blocks of it never does. For
example, bad blocks at 10, 100, 150, 200, 240, 250, 260 and 265 take it at
265 (a span of 255), while the same run starting at 9 does not.

The host's LINK_INIT carries its boot count. If the count equals the one the
adapter last knew, the restart is warm. Sequence numbers continue, the
unacknowledged upstream messages are resent first from the number the host
expects, and nothing is lost. If the host expects a number outside the
adapter's unacknowledged range, the adapter treats the restart as cold, but
keeps its expected downstream number, which the host still holds. After a core reset by lock loss the adapter announces boot count 0,
as after configuration, so that restart is cold too.

If the boot count changed, the restart is cold. The replay buffer is
discarded, and every committed delivery not yet acknowledged, in the buffer
or still queued for it, is reported as discarded, counted under "host reset"
and restored as described in the TCP rules. Live miss entries are cancelled
and their parked frames counted under "host reset", held ACKs are flushed,
credits are re-based, TX_CREDITs not yet numbered are dropped, and every
dirty line and buffered write-back is written back. Fetches, command and
register responses, snapshot data and credit polls that are not yet
numbered are dropped when they were formed before the restart or answer a
request taken before it. In both cases traffic resumes within 1 ms of the
start of training.

A delivery still queued for the buffer carries the cold-restart count of its
commit. The frame mover writes the four-bit count of ``link_tx``
(``cold_epoch``) into each DELIVER header, and takes up a new count only
while no committed delivery is waiting for it, which is safe because the
context unit commits nothing after a cold restart until every earlier ticket
has been reported. ``link_tx`` reads a first segment with an old count to its
end without sending it, reports it discarded as the restart's walk of the
buffer does, and drops its later segments by ticket.

Fetches, command and register responses, snapshot data and credit polls
carry a second four-bit count in the same bits, that of ``link_rx``
(``link_epoch``). It rises when ``link_rx`` takes a restart as cold, before
any message of the host's new boot is accepted. ``link_rx`` writes it into
each command and register request it queues, ``regs_stats`` and
``cmd_router`` copy it into the response, a snapshot keeps the count of the
request that started it, and fetches and credit polls take the count of the
clock they are formed in. ``link_tx`` drops such a message when its count is
not the current one. ``cmd_router`` takes a command of a newer count only
after every command of the older one has been answered, so one register
holds the count of every response in flight.


Registers, statistics and snapshot
==================================

Registers are reached by REG_REQ and REG_RSP messages over the link, with a
16-bit address and 64-bit data. Requests are executed one at a time in
arrival order, so a read that follows a write returns the written value. The
register map is given in *huningue-toe interface*.

Statistics are 48-bit counters in EBR, kept per port, per drop reason, per
queue (deliveries and credit drops) and for the table and the link, and
numbered as the register map places them. A read returns the value before or
after a concurrent increment, never a mix, because the whole counter is read
in one EBR access. Counters wrap and are never cleared by a read. Counts kept
in another clock domain cross to the core as gray-coded counts and are added
there. The counting side is reset only with the statistics, so no event is
lost at a core reset by register. The miss-table use, its peak and the count
of context operations issued are plain registers beside the statistics.

A snapshot request copies the slot arrays and the stash from the SRAM on
idle SRAM cycles, and the credit table on idle core cycles, as SNAPSHOT
messages, then sets a done bit. It is not atomic. Each slot word comes from
one SRAM read and is consistent in itself, but a key that moves during the
copy may show twice or not at all. A request while a snapshot runs has no
effect. The idle-cycle copy follows the credit table spy of *Central
FPGA-based Destination and Load Control in the LHCb MHz Event Readout*
(section 3.4, Central Monitoring of the Farm Nodes and Recovery).

An MDIO master on each of the two buses (PHY0 to PHY2 on bank 1, PHY3 on bank
4) runs clause 22 frames at 2.25 MHz, 90 MHz counted down by 40. It polls each
PHY's status register for link state and carries single register accesses
requested through registers.


Resets
======

Each domain has its own synchronous reset, synchronized outside the units.
No port accepts a transfer while the logic behind it is in reset. An
asynchronous FIFO shows full to its writer while its reader side is in reset
and empty to its reader while its writer side is, and its pointers restart
only when both sides have been in reset together. The port frame FIFO is the
one exception, described with the rx reset below. After any reset ends, a
transfer offered in the first cycle is handled normally. The board reset
resets every domain together, and the SRAM table is then recovered as after
a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Domain
     - A reset of this domain alone
     - Survives
   * - rx\ *n*
     - resets the MAC and parser, rewinds the FIFO write side to the last
       published record and, when the reset ends, writes one DROP_PORT_RESET
       record for the frame in progress before accepting frames
     - the record start, the record count and the frame-open flag, so the
       core drains every whole frame, and every count
   * - tx125
     - ends the frame in transmission, discards every frame queued in the
       port, ACK or host frame, and the one being handed to it, counts each
       as aborted and returns the transmit credits of the host frames. In the
       core it flushes and counts every ACK held, queued or being built, and
       every ACK request of the next 512 core cycles
     - host frames not yet handed to a port, which go out afterwards, and
       everything else
   * - sram125
     - completes the issued writes, then aborts the SRAM commands. In-flight
       lookups are issued again and the journalled step is redone
     - SRAM contents
   * - link_tx, link_rx
     - takes the link down, and it restarts warm
     - as for a link down, the replay buffer and its sequence state included
   * - core, by register
     - stops intake, drops parked and queued frames under "core reset",
       restores ``rcv_nxt`` for discarded deliveries, flushes held ACKs,
       waits for the reports of deliveries already on the link, writes back
       every dirty line, then clears the core and reloads the stash
     - SRAM table, statistics, port FIFOs and their pointers, the link and
       its state, the credit table
   * - core, by PLL_LL losing lock
     - clears all core state, statistics and port counts, holds the rx
       domains in reset with it and takes the link down cold
     - SRAM contents

During an rx reset the reader keeps seeing the last published record count,
so the core drains every whole frame, and a delivery in progress from that
FIFO completes. The reader shows the FIFO empty only after that. Each rx
domain is also held in reset while its clock monitor reports a lost or
off-frequency clock (more than 1% off over a 100 us window), or for port 3
while PLL_LR is out of lock.

While a core reset by register is under way, the ingress takes no new
descriptor from the ports, so their frames wait in the port FIFOs for the
core after the reset. The cache keeps taking the records still queued in the
lookup and drops each frame under "core reset". An INSERT or REMOVE
completion that reaches the cache then is answered at once with CMD_RSP
status 4 (ABORTED), because the reset clears the cache's part of the
command. The lookup engine has made its table change, or not, as it would
have otherwise.

The tx125 reset has one synchronizer for each port, all with the same
causes, so no tx125 net joins two ports and each port's transmit logic can
be placed beside its own bank (ports 0 to 2 on bank 1 at the top, port 3 on
bank 4 at the bottom). When the core first sees a port's ``tx_reset``, it
flushes every ACK that the transmit side holds for any port, in the held-ACK
store, in the ports' ACK queues and in the builder, so that no ACK requested
before the reset leaves after it. An ACK requested later than the 512-cycle
fence, for example for a frame parked on a miss whose line installs after
the reset, goes out normally. A frame that was being handed to a port at
that moment is written to the FIFO with a cut flag, and the port discards
and counts it like the frames queued there. An ACK whose first beat has not
been handed over is dropped in the builder instead. Host frames still coming
over the link are sent after the reset.

A core reset by register leaves the link up. The link's state (controller,
boot count, sequence numbers, replay buffer, ACK and NAK state) is reset only
by a lock-loss core reset. While the core is in reset, ``link_rx`` hands it
nothing and refuses every sequenced message, which the host's go-back-N
resends afterwards. It empties the fill and transmit queues, because the
fetches and transmit credits they belong to are gone with the reset, and keeps
the command, credit and register queues, whose messages the host has already
seen acknowledged. ``link_tx`` takes no new message, ends one it has half
taken with a wrong CRC so that the host drops it, and goes on sending and
resending what its replay buffer holds. Delivery and write-back reports for
messages sent before the reset are dropped and counted under stale reports.
The REG_RSP of the register write that starts the reset is sent before the
reset begins. A lock-loss reset loses every dirty line, so
host memory may hold a ``rcv_nxt`` older than data the host has already
received. The host must bring such contexts up to date by context update
before it expects those connections to make progress.


Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Crossing
     - Domains
     - Scheme
   * - Port frame FIFO
     - rx\ *n* to core and back
     - asynchronous FIFO, 1,024 x 64. The record count crosses in gray code
       through two flops and steps once per record, on the write of D3. The
       release pointer crosses back in gray code, one word per core cycle.
       The record count is kept out of the rx reset
   * - Arrival stamp
     - core to rx\ *n*
     - ``core_time`` as gray code through a two-stage synchronizer, sampled
       at the frame's last byte
   * - Port counts
     - rx\ *n* to core
     - gray-coded counts through synchronizers
   * - ACK and host transmit frames
     - core to tx125
     - asynchronous FIFOs per port, freed buffers returned as a gray-coded
       count
   * - SRAM commands and read data
     - core to sram125 and back
     - one command FIFO and one response FIFO, each read tagged
   * - SRAM capture
     - capture clock to sram125
     - inside ``sram_io``, as *the clock and reset plan* fixes
   * - Upstream beats
     - core to link_tx
     - asynchronous FIFOs for class H and class L beats
   * - Downstream beats
     - link_rx to core
     - asynchronous FIFO per consumer stream
   * - Delivery reports
     - link_tx to core
     - asynchronous FIFO of ``dlv_done`` records
   * - Link ACK state
     - link_rx to link_tx
     - asynchronous FIFO of received ACKs and NAKs and of ACKs to send
   * - Link status
     - link_tx, link_rx to core
     - level synchronizers, and toggle synchronizers for the restart pulses
   * - Statistics
     - any to core
     - gray-coded counts, added into 48-bit counters in the core
   * - Resets and clock monitors
     - ref to every domain
     - reset synchronizers, monitored clocks counted against ref
   * - Clock monitor status
     - ref to core
     - level synchronizer, for the LEDs
   * - Gearing
     - ECLK to SCLK
     - synchronous inside the I/O cells (CLKDIVF)

Every synchronizer takes its input from a register of the source domain, a
pin or a PLL lock, never from logic, and a structural check of the elaborated
design and of the synthesized netlist fails the build otherwise. The worst
routed path of every pair of clocks is held to a bound, and the place and
route judge fails a run on a pair over its bound or on a pair missing from
the list. *The clock and reset plan* gives the synchronizer circuits, the
checks, the list of pairs and the derivation of each bound.


Budgets
=======

Line rate
---------

A 64-byte frame takes 64 + 8 (preamble and SFD) + 12 (gap) = 84 byte times,
672 ns at 1 Gb/s. Each port brings 1 / 672 ns = 1.488 million frames a
second, and the four together 5.952 million. At 90 MHz that is one frame
every 90 / 5.952 = 15.1 core cycles. The budgets below hold for any mix of
hits and misses over 65,536 connections.

SRAM words
----------

A lookup reads 8 bucket words and 4 key words. 12 x 5.952 M = 71.4 M words a
second. Update steps of at most 9 words, one per 4 lookups, add 9 x 5.952 M / 4
= 13.4 M, 84.8 M in all. Lookups only read, and every step ends with a read,
so a step changes from writing to reading at most once. Only that change
costs a deselect cycle (a write may follow a read directly), 5.952 M / 4 =
1.5 M a second. That makes 86.3 M of the 125 M raw cycles (69.0%), 1.2 M
below the requirements' 87.5 M at 70% efficiency.

The lookup testbench runs lookups of present keys at one per 15 core cycles
with removes and inserts one after another beside them. It counts 41,226
words and 373 deselect cycles in 62,541 SRAM cycles, 83.1 M cycles a second,
with one deselect for each of the 373 bundles that wrote.

A lookup that misses reads no key, so it costs 8 words, and is issued again
if a step ran during its flight. A lookup is in flight for about 410 ns
(measured at idle in the lookup testbench) and a step lasts 9 words, 72 ns,
so a step overlaps at most (410 + 72) / 168 = 2.9, that is 3, lookups. The
engine issues a miss again only when the step moved an entry with the
lookup's 19-bit tag, so almost no miss is issued again, and a missing lookup
costs about 8 words, less than a hit.

Context pipeline
----------------

One operation every 4 cycles gives 90 / 4 = 22.5 M operations a second. A hit
takes one, a miss two (install with the victim read, then the replay), and a
transmitted frame of a tracked connection one. Host frames and ACKs share the
ports, so at most 5.952 M host frames a second are sent. With every frame
missing, 2 x 5.952 M + 5.952 M = 17.9 M operations a second are needed, which
leaves 4.6 M for commands, flushes and restores.

Miss entries
------------

.. list-table:: Lifetime of a miss entry at minimum frame size
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Time
   * - fetch waits for the upstream link
     - 0.3 us (assumed)
   * - upstream and host link latency
     - 0.1 us (assumed)
   * - host fetch latency
     - 5.0 us (assumed)
   * - fill, 10 beats at 90 M beats a second
     - 0.11 us
   * - downstream latency
     - 0.1 us (assumed)
   * - install, replay and send of one parked frame
     - 0.1 us
   * - total
     - 5.7 us

With every frame a different connection, 5.952 M entries a second are
allocated, and 64 entries allow 64 / 5.952 M = 10.75 us each. The table holds
5.952 M x 5.7 us = 34 entries on average. With 5 us of margin, "miss table
full" drops should begin near a host fetch latency of 10 us. When fewer
connections carry the frames, more frames park behind each entry and fewer
entries are allocated.

Parking
-------

At minimum size every parked frame takes one cell, so the 512 cells hold
512 / 5.952 M = 86 us of frames that all miss. The densest case is a frame
of 33 payload bytes, which takes 2 cells in 33 + 78 = 111 byte times, so the
four ports park at most 4 x 2 / (111 x 8 ns) = 9.0 M cells a second. With a
5.7 us lifetime about 9.0 M x 5.7 us = 51 cells are in use.

If the host stops answering, the 40 us timeout releases each entry, so at
most 9.0 M x 40 us = 360 cells are held, within 512. One port's
minimum-size stream for one connection reaches the 64-cell limit only after
64 x 672 ns = 43 us, later than the timeout.

A SYN or RST is parked whole and is denser. A frame of L bytes takes
ceil((32 + L) / 64) cells in L + 24 byte times, and the worst case is L = 97,
3 cells in 121 byte times, so four ports of such frames park
4 x 3 / (121 x 8 ns) = 12.4 M cells a second. That is 71 cells at the 5.7 us
lifetime and 12.4 M x 41 us = 508 cells when the timeout expires 1 us late,
still within 512. One port's stream of 60-byte SYNs for one connection takes
2 cells every 672 ns and meets the 64-cell limit after 21.5 us, so its later
frames are dropped under "entry cell limit" until the timeout.

Upstream link
-------------

.. list-table:: Upstream beats per frame
   :header-rows: 1
   :widths: 50 50

   * - Frame
     - Beats
   * - minimum-size hit (6 payload bytes)
     - header, 2 descriptor, 1 payload, CRC = 5
   * - write-back with fetch for a miss
     - header, up to 3 dirty words, fetch, CRC = 6
   * - minimum-size exception (60 bytes whole)
     - 4 + ceil(60 / 8) = 12
   * - maximum-size hit (1,460 payload bytes)
     - 4 + ceil(1,460 / 8) = 187
   * - maximum-size exception (1,514 bytes whole)
     - 4 + ceil(1,514 / 8) = 194

With every frame missing and every victim dirty, (5 + 6) x 5.952 M = 65.5 M
beats a second. Minimum-size exceptions are heavier, 12 x 5.952 M = 71.4 M.
Maximum-size frames bring less, 4 x 194 beats per 12.3 us = 63.1 M. On top
come link ACKs, at most 2 beats per 64 received, 2.8 M, transmit credits, at
most 4 ports x 2 beats per 2 us = 4.0 M, and credit polls, at most 8 x 2 beats
per 10 us = 1.6 M. The worst case is 71.4 + 2.8 + 4.0 + 1.6 = 79.8 M of 89.91 M
beats a second (89%).

Downstream link
---------------

A fill is 10 beats (header, W0 to W7, CRC), 10 x 5.952 M = 59.5 M beats a
second if every frame misses. Link ACKs for the upstream add at most 2.8 M.
Transmit frames fill the rest under their credits, at least
89.91 - 59.5 - 2.8 = 27.6 M beats a second, about 1.7 Gb/s of host frames.
With every frame hitting, four ports of maximum-size host frames need
4 x 192 beats per 12.3 us = 62.4 M, which fits.

Reply time
----------

A frame that hits the cache must be wholly on the host link within 10 us of
its last byte. Earlier frames on each port ended at least one maximum-size
frame time, 12.3 us, before, and were on the link within 10 us, so no class H
delivery is waiting when the case starts. The first message's latency from
its last byte through ingress, lookup, cache and the link is 0.60 us
(assumed, to be measured by the testbench), of which the arbiter's hold-off
takes 24 cycles, 0.27 us. A lookup may also wait for one update step, 9
words or 0.07 us.

*Four maximum-size hits ending together.* At most 13 ACKs of 2 beats fall in
the 9.0 us that the messages take, one per 64 of at most 819 downstream
beats.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Beats
   * - four deliveries, 4 x 187
     - 748
   * - one class L segment already started
     - 36
   * - link ACKs, 13 x 2
     - 26
   * - one ALIGN block
     - 3
   * - total
     - 813

813 / 90 M = 9.03 us, and 0.60 + 0.07 + 9.03 = 9.70 us, within 10 us. The
plan's 9.54 us counted the link ACKs as 14 beats and left out the ALIGN
block.

*One damaged message.* Until the resend is acknowledged, the cumulative
acknowledgement cannot pass the damaged message, so the replay buffer holds
all four deliveries and the class L segment, 784 beats. The 2,048-beat buffer
never blocks a fresh message, and the three undamaged messages end as above,
within 9.70 us. The damaged message's first copy is also wholly on the link by
then. Its resend ranks below fresh hits and goes out after the NAK, so if the
last message is the damaged one, its copy arrives by 9.70 + 4.04 (round trip)
+ 2.08 (187 beats) = 15.8 us. No order can meet 10 us for five transmissions,
because 5 x 187 = 935 beats take 10.39 us at 90 M beats a second. We read the
requirement as holding for the first transmission, which the link can
guarantee. A resend already started when a burst begins holds the burst for up
to 194 beats instead of 36, which adds (194 - 36) / 90 M = 1.76 us, so a link
error can also delay the following frames to about 11.5 us.

*Three maximum-size exceptions and one maximum-size hit ending together,
followed by minimum-size hits.* The exceptions are class H and rank by age,
so at equal stamps the hit on port 3 goes last. The link ACKs are at most
one per 64 of at most 836 downstream beats, 14 of them.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Beats
   * - three exceptions and the hit, 3 x 194 + 187
     - 769
   * - one class L segment
     - 36
   * - link ACKs, 14 x 2
     - 28
   * - one ALIGN block
     - 3
   * - total
     - 836

836 / 90 M = 9.29 us, and 0.67 + 9.29 = 9.96 us, within 10 us by 0.04 us.
The exceptions need no lookup, so their latency is smaller than the 0.67 us
counted. The first minimum-size hits end 672 ns later, and port 3's is fourth
of them, so it goes after 769 + 20 = 789 beats. With the same extras that is
856 beats, 9.51 us. It is wholly on the link at 0.67 + 9.51 = 10.18 us, which
is 10.18 - 0.67 = 9.51 us after its last byte. Each later round of
minimum-size hits ends 672 ns later but adds only 20 beats (0.22 us), so it
fares better.

Replay buffer and round trip
----------------------------

.. list-table:: Round trip of an upstream message's acknowledgement
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Time
   * - serializer, flight, deserializer and CRC check
     - 0.1 us (assumed)
   * - host coalescing, at most 64 beats received
     - 0.71 us
   * - host turnaround
     - 1.0 us (assumed)
   * - wait for a downstream message in progress, at most 192 beats
     - 2.13 us
   * - downstream flight and decode
     - 0.1 us (assumed)
   * - total
     - 4.04 us

At 90 M beats a second, 4.04 us is 364 beats. With the largest message, 194
beats, at most 558 beats are outstanding in error-free operation, which the
former 512-beat buffer could not hold. A damaged message costs the message, a
NAK round trip, the resend and another round trip, 194 + 364 + 194 + 364 =
1,116 beats, which leaves 932 of the 2,048 beats for fresh hits that go first.
If more are waiting, the resend goes first. 2,048 beats are 22.8 us of
traffic at the full rate.

Resume
------

Training sweeps 128 DELAYF taps on all lanes together, 8 + 256 words on
each, 128 x 264 x 6.67 ns = 0.23 ms, and then aligns words, lanes and
blocks. The link testbench measures 264.7 us from the start of training to
the first link-up. A warm restart then resends at most 2,048 beats, 0.02 ms.
A cold restart writes back at most 2,048 dirty lines of 6 beats, 12,288 beats
or 0.14 ms, in class L beside new traffic. Traffic resumes within
0.27 + 0.14 = 0.41 ms of the start of training, well inside 1 ms.

Resources
---------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Unit
     - LUTs
     - EBR
     - Note
   * - MACs, RGMII, FIFOs (4)
     - 8,000
     - 24
     -
   * - Parsers (4)
     - 3,600
     - 0
     -
   * - Lookup and SRAM controller
     - 6,800
     - 6
     -
   * - Context cache
     - 4,500
     - 68
     -
   * - Miss serializer and parking
     - 4,000
     - 20
     -
   * - TCP receive and ACK builder
     - 6,000
     - 4
     -
   * - Host link
     - 3,000
     - 12
     - replay buffer 2,048 x 72 bits in 8 blocks instead of 2
   * - Host queues (8)
     - 9,600
     - 8
     -
   * - Registers, statistics, snapshot
     - 2,500
     - 6
     -
   * - Total
     - 48,000
     - 148
     - 57% of 83,640 LUTs, 71% of 208 EBR

The figures are the requirements' estimates. The only change is the replay
buffer, 2,048 beats of 64 bits in 2048 x 9 mode, which takes 8 blocks where
512 beats took 2, so 142 + 6 = 148. No multiplier is used.

The first synthesis of each unit alone (``synth_ecp5``) gives more than the
estimates in two places. ``ctx_unit`` takes 14,583 LUT4 and 92 EBR against
8,500 and 88, and the host link 17 EBR against 12 (replay buffer 8, message
and ticket tables 3, downstream queues 6). The transmit queue has since grown
to 8 EBR (*Downstream flow control*), which brings the host link to 23 EBR and
the whole design's synthesis from 141 to 147 of the 208. The transmit path takes 5 EBR,
2 of them for the held-ACK store, and the register block 3. The first
synthesis of the whole design, made while ``ctx_unit`` still took 20,725
LUT4, packs into 70,009 of the 83,640 logic cells (83%) and 142 EBR, and it
does not route (*First place and route of the whole design*). After the
cache was rebuilt and its wide storage paths were cut, the design takes
60,671 logic cells (72%) and 184 EBR and routes on some seeds, the
committed one among them (*Fifth place and route of the whole design*).

Pins
----

The constraints place 142 ports, 120 single-ended pins (8 board, 48 RGMII, 4
MDIO, 60 SRAM) and 22 LVDS pairs (44 pins), so 164 of the 259 user pins are
used, below the plan's estimate of about 180. *The pin and bank plan* gives
the pin of every port and its I/O standard.


Protocol models
===============

Two Murphi models, run by ``make model`` with rumur, checked the context
protocol before its RTL was written. Each stops with an error on any message
or input that arrives in a state that does not expect it, and checks
ownership (one miss entry and at most one cached copy per connection), data
(the newest copy always holds the reference ``rcv_nxt``, the host's
``snd_nxt`` never goes back, no ACK acknowledges data the link has not
acknowledged), order (the host sees each connection's deliveries in sequence
without a gap) and that every state can drain.

The message model holds two connections, one cache line, two miss entries
with one parked frame each, one fill buffer, one unacknowledged message in
the replay buffer and one write-back in flight. Upstream messages wait in
class H or class L, and the host receives them in sequence order. The whole
model ran past the five-minute limit (more than 6 million states), so it is
run in four configurations: restarts and core reset (549,180 states),
remove and insert with cold restarts (1,426,934), stale fills with two fill
buffers and wrapping fetch IDs (400,653), and transmit frames (1,518,674).
The pipeline model follows the probe stage and the four-cycle data pipeline
cycle by cycle for two connections, one way and two words per line
(642,360 states). All five runs end without error, and each fix below,
taken out again, gives its failure back.

.. list-table:: Faults the models found in the plan
   :header-rows: 1
   :widths: 8 50 42

   * - Case
     - Failure
     - Rule now in this specification
   * - P1, P2
     - A parked frame replayed in the cycle after its install probes a miss,
       and a ``snd_nxt`` raise 1 to 3 cycles after the install is stored in a
       finished miss entry and lost, because the tags were written at the
       write stage.
     - Tags and valid bits are written when the install issues.
   * - P3
     - A flush probed 3 cycles after a frame update of the same line reads a
       clean mask, and the update is never written back.
     - The dirty mask is read with the victim's data.
   * - M1
     - B's install evicts A's line before A's parked frame replays, so the
       frame has no line and A's entry can never finish.
     - A line whose miss entry is still replaying is never a victim.
   * - M2
     - A cold restart cancels A's entry but leaves A's committed delivery
       queued, and A's next hit reaches the host first.
     - A cold restart discards every committed delivery not yet
       link-acknowledged, queued or in the replay buffer, and restores
       ``rcv_nxt`` to the first discarded byte.
   * - M3
     - A class L replay of A's later segment leaves before A's hit
       delivery still waiting in class H.
     - Upstream priority is strict.

The models' writer had to decide several things the plan left open. The
decisions that reach the design are the five rules above, an ACK barrier on
the deliveries of the ACK's own connection (waiting for every connection's,
as this specification words it, is stronger and also passed), a remove
acknowledged after its write-back (strict priority makes the wait for
earlier deliveries redundant, and this specification keeps it), a fill matching
an entry that has already installed treated as an error because the link
removes duplicates, a raise during a fetch kept in the entry and applied at
install, and a host that keeps its contexts across a reboot and takes each
connection's remove state from the adapter afterwards. The message model
checks the restore of an uncached line through a miss entry, and it found
that a timeout, a second restart or a remove could each lose a held restore.
The rules above are its fix.

The models leave out the following. Sizes are the smallest at which requests
collide, as above. Because of the split, core reset is never checked
together with remove, insert or transmit frames, nor cold restart with
transmit frames. Restarts are single atomic steps, so the RTL must stall
intake to keep frames away from an unrestored ``rcv_nxt``. Link damage and
warm restarts appear only as delays. The exception queue, link ACK
coalescing, class L segmentation, queue credits, ACK merging, the port's
transmit queue, payload, FIN, SYN and window checks are not modelled.


Assumed figures
===============

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Value
     - Used in
   * - host fetch latency (named by the requirements as assumed)
     - 5 us
     - miss entries, parking
   * - first-frame latency through the adapter
     - 0.60 us
     - reply time
   * - lookup flight time
     - 180 ns
     - SRAM words
   * - fetch wait for the upstream link
     - 0.3 us
     - miss entries
   * - link latency each way
     - 0.1 us
     - miss entries, round trip
   * - host ACK turnaround
     - 1.0 us
     - round trip
