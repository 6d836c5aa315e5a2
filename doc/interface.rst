======================
huningue-toe interface
======================

The adapter meets the outside world at four RGMII ports with their MDIO
buses, one pipelined SRAM and a host link of ten LVDS lanes each way. The host
reaches the registers through messages on that link. This document gives
what is seen at each of them, fully enough to write a testbench from. The
reasons behind the rules, and the internal behaviour, are in *huningue-toe
specification*. Pin positions and I/O standards are in *the pin and bank
plan*, and I/O timing in *the clock and reset plan*.

The board also provides ``ref_clk_25``, the 25 MHz reference, and
``board_reset_n``, which resets every clock domain together. Four status
outputs ``led[3:0]`` each show the PHY link state of one port.

Multi-byte protocol fields are in network order on the wire. A 48-bit MAC
address held in a context word goes out most significant byte first, so
W0[47:40] is the first byte of the destination address.


Ethernet ports
==============

Signals
-------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Signal
     - Dir
     - Meaning
   * - ``rgmii_rxc[n]``
     - in
     - 125 MHz receive clock from PHY *n*
   * - ``rgmii_rx_ctl[n]``
     - in
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_rxd[4n+3:4n]``
     - in
     - bits [3:0] of each byte on the rising edge, [7:4] on the falling edge
   * - ``rgmii_txc[n]``
     - out
     - 125 MHz transmit clock, from tx125
   * - ``rgmii_tx_ctl[n]``
     - out
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - ``rgmii_txd[4n+3:4n]``
     - out
     - bits [3:0] on the rising edge, [7:4] on the falling edge
   * - ``mdc[b]``, ``mdio[b]``
     - out, inout
     - MDIO bus 0 (PHY0 to PHY2) and bus 1 (PHY3)
   * - ``phy_reset_n``
     - out
     - reset of all four PHYs, low while ``board_reset_n`` is low
   * - ``phy_int_n``
     - in
     - PHY interrupt, readable in a register

The ports run at 1000 Mb/s only. The banks are at 2.5 V.

Receive
-------

A port accepts a frame of 7 preamble bytes or fewer and an SFD, followed by
64 to 1,518 bytes (1,522 with one 802.1Q tag) including the FCS. Frames may
follow each other with the minimum gap of 12 bytes. The parser knows:

* EtherType 0x0800 (IPv4), or 0x8100 with one tag followed by 0x0800
* IPv4 with IHL 5 to 15, protocol 6, MF clear and fragment offset zero
* TCP with data offset 5 to 15

Anything else that is well formed is an exception and is delivered whole to
the exception queue. The TCP payload length is the IPv4 total length less
both headers, so Ethernet padding is never delivered as payload. A frame is
given the first verdict that applies in this order:

1. MAC error (RX_ER or no valid SFD)
2. length (short or long)
3. FCS
4. exception, if not IPv4
5. header, if the IPv4 version is not 4 or the IHL is below 5
6. length, if the frame ends inside the IPv4 header (the FCS not counted)
7. IP checksum
8. header, if the IPv4 total length runs beyond the frame
9. exception, if a fragment or not TCP
10. header, if the TCP data offset is below 5 or beyond the IP payload
11. TCP checksum
12. FIFO full, in place of TCP_OK or EXCEPTION, for a frame whose data words
    could not all be stored

A frame that finds no room for its descriptor when it ends is only counted.

In simulation the primary clock network has no delay while the input delays
of ports 0 to 2 do, so only data that change 1.0 to about 1.4 ns after each
RXC edge are taken on every port. A centred RGMII-ID model gives nibble
errors on port 2.

Transmit
--------

A port sends two kinds of frames, ACKs that the adapter builds and frames
from the host. Each goes out with 7 preamble bytes, an SFD, the frame padded
with zeros to 60 bytes, and the FCS, with a gap of at least 12 bytes. A
released ACK goes before the next host frame unless 8 ACKs are already
queued in the port, and no frame interrupts another. A tx125 reset cuts
the frame in transmission short, so its FCS fails and the link partner
discards it, and discards every frame queued in the port, each counted as
aborted. No ACK requested before the reset leaves after it.

.. list-table:: ACK frame, 64 bytes with FCS
   :header-rows: 1
   :widths: 16 36 48

   * - Bytes
     - Field
     - Value
   * - 0 to 5
     - destination MAC
     - W0[47:0]
   * - 6 to 11
     - source MAC
     - W1[47:0]
   * - 12 to 13
     - EtherType
     - 0x0800
   * - 14
     - version, IHL
     - 0x45
   * - 15
     - TOS
     - W1[63:56]
   * - 16 to 17
     - total length
     - 40
   * - 18 to 19
     - identification
     - 0
   * - 20 to 21
     - flags, fragment offset
     - 0x4000 (DF)
   * - 22
     - TTL
     - W1[55:48]
   * - 23
     - protocol
     - 6
   * - 24 to 25
     - header checksum
     - computed
   * - 26 to 29
     - source address
     - W2[31:0] (local)
   * - 30 to 33
     - destination address
     - W2[63:32] (remote)
   * - 34 to 35
     - source port
     - W3[47:32] (local)
   * - 36 to 37
     - destination port
     - W3[63:48] (remote)
   * - 38 to 41
     - sequence number
     - W7[31:0] (``snd_nxt``) when built
   * - 42 to 45
     - acknowledgement number
     - W5[31:0] (``rcv_nxt``) when built
   * - 46
     - data offset
     - 0x50
   * - 47
     - flags
     - 0x10 (ACK)
   * - 48 to 49
     - window
     - W4[15:0]
   * - 50 to 51
     - TCP checksum
     - computed with the pseudo-header
   * - 52 to 53
     - urgent pointer
     - 0
   * - 54 to 59
     - padding
     - 0
   * - 60 to 63
     - FCS
     - computed

The ACK leaves on the port in W0[52:51]. A duplicate ACK has the same layout.

A host frame arrives in a TX_FRAME message without FCS, 14 to 1,514 bytes
(1,518 with a tag), with its IPv4 and TCP checksums already filled in. The
port pads it to 60 bytes and appends the FCS. Each port has two transmit
buffers. For a tracked connection the adapter reads the sequence number, the
SYN and FIN flags and the payload length (IPv4 total length less both
headers) from the frame. A tracked frame that does not parse as IPv4/TCP is
sent unchanged and raises nothing.

MDIO
----

Each bus runs IEEE 802.3 clause 22 frames with MDC at 2.25 MHz. The adapter
polls the basic status register (register 1) of each PHY and shows its link
bit in a register. A single read or write of any PHY register can be
requested through registers. A poll and a requested access on the same bus
never overlap, and the Registers section gives their order. PHY0 to PHY2
are at addresses 0 to 2 on bus 0, PHY3 at address 3 on bus 1.


SRAM port
=========

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Dir
     - Meaning
   * - ``sram_clk``
     - out
     - 125 MHz, from sram125
   * - ``sram_a[18:0]``
     - out
     - word address
   * - ``sram_dq[35:0]``
     - inout
     - data
   * - ``sram_we_n``
     - out
     - write enable, low for a write
   * - ``sram_adv_ld_n``
     - out
     - low loads a new address
   * - ``sram_ce_n``
     - out
     - chip enable, low for an access
   * - ``sram_oe_n``
     - out
     - output enable

BW#, CEN#, ZZ, MODE and CE2 are tied on the board. The bank is at 3.3 V.
The SRAM is a pipelined (ZBT) 512K x 36 part. Write data is driven two clocks
after its address, and read data appears at the pins two clocks after its
address. One deselect cycle (CE# high) separates a write from a following
read, and a write may follow a read directly. Commands reach the SRAM in the
order issued, so a read returns the value of the last write issued before it. Every write issued is completed,
data included, before the controller enters reset. In reset CE# and WE# are
held high and DQ is not driven.

The word map, slot word and key store layouts are in the specification's
Connection table section.


Host link
=========

Lanes
-----

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Dir
     - Meaning
   * - ``up_data[9:0]``
     - out
     - upstream lanes, LVDS pairs, 600 Mb/s each
   * - ``up_clk``
     - out
     - upstream forwarded clock, LVDS pair, 300 MHz, edge-aligned with the
       data
   * - ``dn_data[9:0]``
     - in
     - downstream lanes, LVDS pairs, 600 Mb/s each, 100-ohm termination in
       the FPGA
   * - ``dn_clk``
     - in
     - downstream forwarded clock, LVDS pair, 300 MHz

Each lane carries two bits per clock period, one on each edge. The receiver
trains its own sampling point, so the host may send its data at any fixed
phase to its clock. Both directions follow the same rules below.

Words and blocks
----------------

A word is 40 bits, one per 150 MHz word clock. Word bit *j* travels on lane
*j* / 4 in time slot *j* mod 4, slot 0 first on the wire. A block is five
consecutive words, 200 bits, word 0 first, and block bit *b* is bit *b* mod 40
of word *b* / 40.

.. list-table:: Data block (sync 2'b01)
   :header-rows: 1
   :widths: 24 76

   * - Block bits
     - Field
   * - [1:0]
     - sync, 2'b01
   * - [3:2], [5:4], [7:6]
     - type of beat 0, 1, 2: 0 idle, 1 first beat (header), 2 middle beat,
       3 last beat (CRC)
   * - [71:8]
     - beat 0
   * - [135:72]
     - beat 1
   * - [199:136]
     - beat 2

A message may span blocks. Idle beats appear only between messages.

.. list-table:: Control blocks (sync 2'b10)
   :header-rows: 1
   :widths: 14 18 68

   * - Name
     - Bits [7:2]
     - Beats
   * - ALIGN
     - 6'b000000
     - all three 64'hA55A_C33C_0FF0_9669
   * - TRAIN
     - 6'b101010
     - beat 0 {32'h544F_4554, 31'h0, rx_locked}, beat 1
       64'hF0E1_D2C3_B4A5_9687, beat 2 64'h1E2D_3C4B_5A69_7887

An ALIGN block replaces one data block in every 1,024, and one is also sent
when the next beats of an open message are late. The receiver checks lane,
word and block alignment against it. TRAIN blocks are sent
continuously while the link is down, and ``rx_locked`` says that the
sender's own receiver has finished training. The receiver tolerates lane
skew of up to one word time (6.67 ns).

Each receiver loses its lock, and the link goes down, after 8
blocks within any 256 consecutive blocks that are neither data blocks nor a
good ALIGN or TRAIN block, or when no ALIGN or TRAIN block has come for 2,048 blocks. Loss of the
forwarded clock, or three TRAIN blocks in a row while up, also takes the link
down.

Link-up
-------

A side sends TRAIN blocks until its receiver is locked and it receives TRAIN
blocks with ``rx_locked`` = 1. It then sends LINK_INIT followed by data
blocks. No other message is sent before the peer's LINK_INIT has been
received. The adapter returns to training if no good LINK_INIT arrives
within 16,384 core cycles (182 us) of its own.

.. list-table:: LINK_INIT, type 14, unsequenced
   :header-rows: 1
   :widths: 18 26 56

   * - Direction
     - Part
     - Contents
   * - host to adapter
     - header [47:16]
     - host boot count
   * - host to adapter
     - body beat *q*, *q* = 0 to 7
     - [63:32] buffers the host gives queue *q*, [31:0] the host's
       cumulative freed count for queue *q*
   * - host to adapter
     - body beat 8
     - [11:0] next downstream sequence number the host will send, [23:12]
       next upstream sequence number it expects
   * - adapter to host
     - header [47:16]
     - the host boot count the adapter last knew, 0 after configuration
   * - adapter to host
     - body beat 0
     - [11:0] next upstream sequence number the adapter will send, [23:12]
       next downstream sequence number it expects

Equal boot counts make a warm restart, different ones a cold restart. On a
warm restart sequence numbers continue and the adapter resends its
unacknowledged messages first, from the number the host expects. If that
number lies outside the adapter's unacknowledged range, the adapter treats
the restart as cold but keeps its expected downstream number. On a cold
restart the adapter discards its replay buffer and starts from the number
the host expects, re-bases every queue from the host's LINK_INIT, and each
port sends its TX_CREDIT count again. The host therefore announces the
buffers free at that moment in every LINK_INIT. No response to a request
that arrived before a cold restart, and no fetch, snapshot data or credit
poll formed before it, is sent after it. A LINK_INIT that arrives while the link is
up is ignored. After the link has gone down, the host answers only a locked
TRAIN block of the adapter that follows an unlocked one, because the
adapter's TRAIN blocks still show ``rx_locked`` = 1 for a few blocks before
its receiver drops its lock to retrain.

Messages
--------

A message is a header beat, body beats and a CRC beat. The header beat holds
the type in [63:60], the sequence number in [59:48] (zero in unsequenced
messages) and type-specific fields in [47:0]. The CRC beat holds in [31:0]
the Ethernet CRC-32 (reflected, initial value all ones, final complement) of
the header and body beats taken byte 0 first, bits [7:0] of each beat first,
and zero in [63:32].

For example, the CREDIT_POLL for queue 3 with sequence number 5 has the header
beat 64'h7005_6000_0000_0000, sent as the bytes 00 00 00 00 00 60 05 70, and
the CRC beat 64'h0000_0000_0087_9130.

Sequenced messages are numbered consecutively, modulo 4,096. LINK_ACK,
LINK_NAK and LINK_INIT are unsequenced.

.. list-table:: LINK_ACK and LINK_NAK, type 15, both directions, no body
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Field
   * - [47:46]
     - 0 for ACK (every message up to and including [11:0] received), 1 for
       NAK (message [11:0] damaged or missing)
   * - [11:0]
     - sequence number

The host sends at most one ACK or NAK per 64 beats received. The adapter
sends an ACK once 64 beats have arrived since its last one, or 256 core
cycles after its last one while a message is unacknowledged. Upstream, a NAK
asks for that one message again (selective repeat), and the host puts the
messages back in order. The adapter keeps at most 510 upstream messages
unacknowledged. It sends the oldest again when no ACK has moved the
acknowledged number for 8,192 core cycles (91 us), and takes the link down
at the fourth such timeout in a row. Downstream, a NAK makes the host go back
to that message and resend everything from there (go-back-N). The adapter
sends one NAK and repeats it only after the next message taken in sequence
or after 2,048 core cycles.

Upstream messages
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 14 40 40

   * - Type
     - Name
     - Header [47:0]
     - Body
   * - 1
     - DELIVER
     - [47:45] queue, [44] first segment, [43] last segment, [42:32] bytes
       in this segment, [31:16] connection ID (0 if none), [15:6] ticket,
       [5:3] kind, [2:1] receive port, [0] whole frame
     - two descriptor beats and payload beats in the first segment, payload
       beats only in later segments
   * - 2
     - WRITEBACK
     - [47:32] connection ID, [31:24] dirty mask (bit *w* for word W\ *w*),
       [23] a fetch follows, [21:16] write-back tag for the adapter's own
       use, [22] and [15:0] zero
     - the dirty words in ascending order, then if [23] one beat with
       [63:48] fetch connection ID, [31:0] fetch ID, [47:32] zero
   * - 3
     - FETCH
     - [47:32] connection ID, [31:0] fetch ID
     - none
   * - 4
     - CMD_RSP
     - [47:44] opcode, [43:40] status, [39:32] tag, [31:16] connection ID
     - none
   * - 5
     - REG_RSP
     - [47:40] tag, [39:24] register address, [23:0] zero
     - one data beat
   * - 6
     - SNAPSHOT
     - [47:32] beat offset modulo 65,536, [31] last segment of the source,
       [30:24] source (0 slot arrays and stash, 2 credit table)
     - up to 32 beats
   * - 7
     - CREDIT_POLL
     - [47:45] queue
     - none
   * - 8
     - TX_CREDIT
     - [47:46] port, [31:0] cumulative transmit buffers freed
     - none
   * - 14
     - LINK_INIT
     - see Link-up
     -
   * - 15
     - LINK_ACK, LINK_NAK
     - see above
     -

Header bits not named are zero.

.. list-table:: DELIVER descriptor beats
   :header-rows: 1
   :widths: 12 20 68

   * - Beat
     - Bits
     - Field
   * - 1
     - [63:32]
     - sequence number of the first delivered byte, after trimming
   * - 1
     - [31:0]
     - acknowledgement number
   * - 2
     - [63:48]
     - window
   * - 2
     - [47:40]
     - TCP flags, as in the frame
   * - 2
     - [39:29]
     - total bytes of the delivery
   * - 2
     - [28:16]
     - zero
   * - 2
     - [15:0]
     - arrival stamp

The payload starts at byte 0 of the first payload beat, byte *k* in bits
[8(k mod 8)+7 : 8(k mod 8)] of payload beat *k* / 8, and the last beat is
padded with zeros. A whole-frame delivery (header bit 0) carries the frame
from its destination MAC, without FCS. The TCP fields of the descriptor are
zero when the frame is not TCP or a fragment.

.. list-table:: DELIVER kinds
   :header-rows: 1
   :widths: 8 40 16 36

   * - Kind
     - Frame
     - Class
     - Contents
   * - 0
     - hit, payload after trimming
     - H
     - payload, possibly none (FIN only)
   * - 1
     - exception, not IPv4/TCP or a fragment
     - H
     - whole frame
   * - 2
     - TCP frame of an unknown connection
     - H
     - whole frame
   * - 3
     - SYN or RST on a tracked connection
     - H, L when replayed from parking
     - whole frame
   * - 4
     - parked frame released by the miss timeout
     - L
     - payload, untrimmed
   * - 5
     - replayed parked frame, payload after trimming
     - L
     - payload

Class H deliveries are single messages with both segment bits set. Class L
deliveries are cut into segments of at most 256 payload bytes. Only the
first carries the descriptor beats, and every segment carries the same
ticket. A delivery counts as delivered when the host acknowledges its last
segment.

.. list-table:: SNAPSHOT bodies
   :header-rows: 1
   :widths: 16 84

   * - Source
     - Beats
   * - 0
     - one slot word per beat in [35:0], [63:36] zero, bucket array A from
       bucket 0 slot 0, then array B, 131,072 beats, followed by two beats
       per stash entry, entry 0 first: [63:0] key[95:32], then
       {key[31:0], 15'b0, valid, connection ID[15:0]}
   * - 2
     - one beat per queue, queue 0 first: [63:32] available credit as a
       32-bit two's complement number, [31:0] the host's last cumulative
       freed count

The segments of each source are sent in ascending offset order, so the host
extends the 16-bit offset of the slot arrays, which wraps once, by counting.
A snapshot is not atomic. Each slot word and each stash entry comes from one
read and is consistent in itself, but a key that moves during the copy may
appear twice or not at all.

CMD_RSP statuses are 0 OK, 1 TABLE_FULL (insert failed, the connections in
the table unchanged), 2 NOT_FOUND, 3 DUPLICATE (key or ID already present),
4 ABORTED and 15 BAD_COMMAND (an unknown opcode or an insert without both key
beats, answered at once). ABORTED answers an INSERT or REMOVE whose
completion reached the cache while a core reset by register was under way.
The table change may or may not have been made, so the host reads the entry
back or repeats the command after the reset. A
REG_RSP carries the register's value, after the write for a write request.

Downstream messages
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 14 40 40

   * - Type
     - Name
     - Header [47:0]
     - Body
   * - 1
     - FILL
     - [47:32] connection ID, [31:0] fetch ID
     - context words W0 to W7
   * - 2
     - COMMAND
     - [47:44] opcode (1 insert, 2 remove, 3 flush all, 4 context update),
       [39:32] tag, [31:16] connection ID
     - For an insert, key[95:32] and then {key[31:0], 20'b0, VLAN[11:0]}.
       For a context update, one beat with the word mask in [7:0] and then
       the masked words in ascending order. None for remove and flush all.
   * - 3
     - CREDIT_COUNT
     - [47:45] queue, [31:0] cumulative buffers freed by the host
     - none
   * - 4
     - REG_REQ
     - [47:40] tag, [39:24] register address, [23] write
     - one data beat for a write
   * - 5
     - TX_FRAME
     - [47:46] port, [45] tracked connection, [31:16] connection ID, [10:0]
       frame length in bytes
     - frame bytes, byte 0 in [7:0] of the first beat, last beat padded with
       zeros
   * - 14, 15
     - LINK_INIT, LINK_ACK
     - see above
     -

The context line layout of a FILL and a WRITEBACK is in the specification's
Context cache section. A flush-all responds when every dirty line has been
written back and acknowledged. A remove responds when the write-back of its
line, if it was dirty, and every delivery of the connection committed before
it have been acknowledged.

Host obligations
----------------

The adapter relies on the host for the following.

* It processes upstream messages in sequence order, holding later ones until
  a missing message arrives.
* It sends at most one ACK or NAK per 64 beats received, and sends it once
  64 beats have arrived or 0.71 us after the first unacknowledged beat,
  whichever is first. It resends from a NAKed number, resends unacknowledged
  downstream messages after 20 us without an ACK that moves, and takes the
  link down at the fourth such timeout in a row.
* When it applies a WRITEBACK it keeps the later of its own ``snd_nxt`` and
  the one written back, in sequence-number order.
* It writes ``snd_nxt`` into its own copy of the context before it sends the
  TX_FRAME that advances it.
* It keeps within its credits, which are one reserved fill per FETCH, the
  per-port transmit credits, and at most 4 unanswered COMMAND and 8
  unanswered REG_REQ messages.
* It answers a CREDIT_POLL with a CREDIT_COUNT for that queue.
* After a cold link-up or a core reset it sends no TX_FRAME to a port
  before that port's first TX_CREDIT, and takes that count as its new
  base.
* Each host buffer holds a whole delivery, up to 1,518 bytes.


Registers
=========

Registers are 64 bits wide at 16-bit addresses, read and written with
REG_REQ and REG_RSP. Requests are executed one at a time in arrival order,
and responses return in the same order, except that a request taken before a
cold restart is not answered after it. A snapshot started before a cold
restart runs to its end without sending its data. A read of an unused address returns
zero, and a write to it is ignored. Bits not named read as zero.

Times are in core cycles of 11.1 ns.

The reset value is the value after configuration and after a core reset by
lock loss. The configuration registers, miss_use, operations and the MDIO
registers also return to it at a core reset by register. The snapshot and
stats_status registers and every counter keep their values through a core
reset by register, and host_link follows the link, which that reset leaves
up.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 9 14 13 34

   * - Address
     - Name
     - Access
     - Reset value
     - Width, wrap
     - Contents
   * - 0x0000
     - ident
     - R
     - 0x48554E49_00010000
     - 64
     - identification and version
   * - 0x0001
     - status
     - R
     -
     - 23
     - [0] link up, [15:8] queues with a credit, [18:16] stash entries in
       use, [22:20] highest stash use since the last core reset
   * - 0x0002
     - exception_queue
     - RW
     - 7
     - 3
     - [2:0] exception queue
   * - 0x0003
     - poll_interval
     - RW
     - 900 (10 us)
     - 16
     - [15:0] credit poll interval
   * - 0x0004
     - miss_timeout
     - RW
     - 3,600 (40 us)
     - 16
     - [15:0] miss timeout
   * - 0x0005
     - reset_request
     - W, reads 0
     - 0
     - 9
     - one bit per domain, a 1 resets it: [3:0] rx0 to rx3, [4] tx125,
       [5] sram125, [6] link_tx, [7] link_rx, [8] core
   * - 0x0006
     - snapshot
     - RW
     - 0
     - [63:32] wraps
     - write [0] = 1 to start a snapshot. Read [0] busy, [1] done, [2]
       abandoned by a core reset, [63:32] core cycles from the start to the
       end of the last snapshot, or so far while busy. A start clears [2:1]
       and [63:32]
   * - 0x0007
     - stats_status
     - R, W1C
     - 0
     - 1
     - [0] a statistics event was lost
   * - 0x0008
     - miss_use
     - R
     - 0
     - 15
     - [6:0] miss entries in use, [14:8] highest use since the last core
       reset
   * - 0x0009
     - operations
     - R
     - 0
     - 32, wraps
     - [31:0] context pipeline operations issued since the last core reset
   * - 0x000A
     - phy_status
     - R
     - 0
     - 9
     - [3:0] link bit of PHY0 to PHY3 at its last poll, [8] ``phy_int_n``
       asserted (low)
   * - 0x000B
     - host_link
     - R
     - 0
     - 64
     - [0] link up, [1] training, [2] LINK_INIT exchange, [63:32] the host
       boot count the adapter last knew, 0 after configuration
   * - 0x000C, 0x000E
     - mdio_command
     - RW
     - 0
     - 27
     - bus 0, bus 1. A write starts one clause 22 access: [15:0] data to
       write, [20:16] register, [25:21] PHY address, [26] 1 write, 0 read. A
       write while the bus is busy is ignored. Reads return the last command
       taken
   * - 0x000D, 0x000F
     - mdio_status
     - R
     - 0
     - 18
     - bus 0, bus 1: [15:0] data of the last read, [16] busy, [17] the last
       read found no PHY (the second turnaround bit was not low)
   * - 0x1000 + 32\ *p* + *r*
     - drops
     - R
     - 0
     - 48, wraps
     - port *p*, drop reason *r* (0 to 20) of the specification
   * - 0x1000 + 32\ *p* + 28
     - port deliveries
     - R
     - 0
     - 48, wraps
     - deliveries of frames received on port *p* acknowledged by the host,
       whatever their kind
   * - 0x1000 + 32\ *p* + 29
     - frames sent
     - R
     - 0
     - 48, wraps
     - frames that port *p* sent whole, ACKs and host frames
   * - 0x1000 + 32\ *p* + 30
     - frames aborted
     - R
     - 0
     - 48, wraps
     - frames of port *p* ended with TX_ER or discarded from its queue at a
       tx125 reset
   * - 0x1000 + 32\ *p* + 31
     - frames received
     - R
     - 0
     - 48, wraps
     - records written by port *p*, any verdict, overflows excluded
   * - 0x1080 + *q*
     - deliveries
     - R
     - 0
     - 48, wraps
     - deliveries of queue *q* acknowledged by the host
   * - 0x1088 + *q*
     - credit drops
     - R
     - 0
     - 48, wraps
     - frames of queue *q* dropped for lack of credit
   * - 0x1090 to 0x1099
     - table and link events
     - R
     - 0
     - 48, wraps
     - in order: inserts, failed inserts, removes, lookups, upstream
       resends, NAKs received, NAKs sent, warm restarts, cold restarts,
       fills discarded. Lookups count TCP_OK records, each once. Inserts
       and removes count those answered OK, failed inserts those answered
       TABLE_FULL
   * - 0x109A
     - stale reports
     - R
     - 0
     - 48, wraps
     - delivery and write-back reports of messages sent before a core reset
       by register, dropped after it
   * - 0x109B + *p*
     - ACKs dropped
     - R
     - 0
     - 48, wraps
     - ACKs for port *p* dropped because the held-ACK store was full

Every counter is 48 bits in [47:0], wraps to zero, and is never cleared by a
read. A counter read passes through the same read-add-write pipeline as the
increments, so it counts every event accepted before it and none after, all
48 bits from one RAM word. Events still queued are counted later, normally
within 100 cycles. Drop events wait in a queue of 17 per source, and an event
is lost only if one source keeps up more than about one drop every 2 cycles
for tens of cycles. Then stats_status[0] is set. Every other count is kept
as a running count that a scan revisits every 47 cycles, so it is never
lost. A core reset by lock loss clears every counter together.

The overflow count of a port is added to its drop reason 6 and not to its
frames received. With the adapter idle, the frames sent to the four ports
equal the deliveries of all queues plus all the drop counters, and the
deliveries of all queues equal those of all ports.

A write of reset_request is answered before the reset begins. Bit 8 starts
a core reset by register, and the other bits reset their domain alone, as
the specification's Resets section describes.

Each MDIO bus polls register 1 of its PHYs in turn, and all of its PHYs
back to back after a reset and after each falling edge of ``phy_int_n``. A
poll starts once the bus has been idle for 1 ms since the previous poll,
about 1.03 ms from start to start. A requested access waits for a poll in progress and goes
before the next one. It takes 64 MDC periods (28.4 us), so the host polls
mdio_status until [16] is clear, writes the command, and polls again for the
result. For example, writing 0x0041_0000 to 0x000C reads register 1 of
PHY 2, and mdio_status then holds 0x796D with [16] clear for a PHY whose link
is up.

The following are not in the register block yet: the counts of ACKs (sent,
replaced and flushed), host frames apart,
SRAM words, cache hits and misses, installs, write-backs, miss timeouts,
restores, upstream and downstream messages, CRC, sync and ALIGN errors and
link downs.


Concurrent requests
===================

Where two requests can meet on one address or resource, the outcome is as
below, or the order is free where it says so.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - lookup during a displacement step
     - A key present for the whole lookup is found, after the lookup is
       issued again if it missed while a step ran. A lookup overlapping the
       step that first puts a new key in the stash may hit or miss.
   * - insert into a full table
     - An insert answers TABLE_FULL at once when all four stash entries are
       in use, and after its walk of 32 displacements when no slot is found.
       Either way the table holds the same connections as before and the new
       key never hits. The failed-insert count goes up by one. After the walk,
       one more stash entry may be in use.
   * - remove while entries wait in the stash
     - After the remove is answered, one waiting stash entry gets another walk
       before the next command starts. Frames meanwhile find every connection,
       in its slot or in the stash. The stash use in the status register
       (bits [18:16]) falls as entries are placed.
   * - insert and remove of the same connection
     - Commands run one at a time in arrival order. A remove after an insert
       waits for the insert's last step, then removes it. A remove before the
       insert answers NOT_FOUND and the insert then succeeds. Frames before
       the REMOVE marker in the lookup stream may hit, frames after it never
       do.
   * - remove while a fetch is out
     - The miss entry is cancelled, its parked frames are dropped under
       "connection removed", and the CMD_RSP follows the acknowledgement of
       the connection's earlier deliveries. The late fill is
       discarded and counted, also when the ID has been inserted again and a
       new fetch for it is out, because the fetch IDs differ.
   * - fill after a timeout or a cancel
     - Discarded and counted, with no change to any line or entry.
   * - two fills for one connection
     - Only the one whose fetch ID matches the live entry installs.
   * - fetch ID reuse
     - A fetch ID is a 26-bit fetch count in [31:6] and the miss entry in
       [5:0]. IDs repeat after 2\ :sup:`26` fetches, 11.3 s at 5.952 M
       misses a second, far beyond the 40 us timeout, so a stale fill never
       matches.
   * - ``snd_nxt`` raise against a fetch
     - The raise waits in the miss entry and is applied at install. W7
       becomes the later of the filled value and the raise.
   * - ``snd_nxt`` raise against a write-back
     - The raise is skipped, and the host keeps the later of its value and
       the written-back one.
   * - write-back and fetch of one connection
     - The host processes them in sequence order, so the fetch reads the
       written data.
   * - context update against a fetch
     - The update waits until the miss entry is freed, then applies to the
       cached line.
   * - two frames of one connection on two ports
     - Taken in arrival-stamp order, equal stamps by lower port, also when
       the older frame waits behind others in its FIFO. Frames ending closer
       together than the specification's cross-port margin, or waiting longer
       than 2\ :sup:`15` core cycles (364 us) in their FIFOs, are taken in a
       free order.
   * - a frame of a connection whose entry is replaying
     - Parks behind the entry and is delivered after every replayed frame.
   * - counter read while it increments
     - Old or new value, never a mix.
   * - snapshot during updates
     - Not atomic. Each slot word, stash entry and credit entry is one
       consistent read. A moving key may appear twice or not at all.
   * - credit count lost or repeated
     - A lost count is made good by the next one, because counts are
       cumulative. A count equal to or older than the last, in 32-bit
       sequence order, changes nothing.
   * - credit count and commit in the same cycle
     - Both apply, because the arithmetic is cumulative.
   * - command responses
     - Matched by tag. Their order is free, because an insert answers at its
       last step and a remove after its write-back is acknowledged.
   * - register requests
     - Executed and answered in arrival order.
   * - register write starting a core reset
     - Answered before the reset begins. The link stays up. Sequenced
       messages that arrive during the reset are refused, and the host
       resends them (go-back-N). FILL and TX_FRAME messages taken but not
       yet used are discarded, and COMMAND, CREDIT_COUNT and REG_REQ
       messages are kept. An upstream message cut by the reset ends with a
       wrong CRC.
   * - SRAM read and write of one word
     - In issue order. The read returns the last value written before it.
   * - MDIO poll and requested access
     - Never overlap on a bus. A requested access waits for a poll in
       progress and goes before the next one.
   * - MDIO command while the bus is busy
     - Ignored. mdio_command keeps the command taken before.
   * - snapshot and core reset by register
     - The snapshot stops, a SNAPSHOT message cut by the reset ends with a
       wrong CRC, and snapshot[2] is set. Counters lose no event.
