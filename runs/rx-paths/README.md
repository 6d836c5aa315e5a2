# Receive paths: the link_rx block enable and the port writer's verdict

The routed design of commit 40a37df (runs/pnr-5) missed the link_rx word
clock (124.77 and 122.71 MHz against 150 on seeds 2 and 4) and the receive
clocks of ports 0 and 3. Two of the worst paths were logic of this side, not
reset nets:

```
rx3, seed 2 (8.81 ns): the port writer's checksum verdict, 9 LUT levels into s3_d3 LSR
link_rx, seed 2 (8.02 ns): align.block_end, a clock enable of 64 bits, routing 5.71 ns
```

Both units met their out-of-context aims alone, so the fix is fewer levels
and smaller nets on these paths rather than more speed in general. The reset
nets that lead the other failing paths are not touched here.

## Cause and fix

In link_rx_align, `block_end` was a decode of the block-word counter and was
the clock enable of all 200 bits of the block register (201 loads, driven by
a LUT). In the full device those flip-flops spread out, and the net took
5.7 ns of routing. The block register now loads from 13 registered copies
of `block_end`, one per 16 bits, each written by its own process with
`(* keep *)`. A keep on the register alone does not stop Yosys from merging
the copies. The copies, the four assembly enables and the expected TRAIN and
ALIGN words are all registered from the next value of the counter, which is
a table rather than adders. The wide-search word skip is registered on the
way into T_JUDGE, so the counter no longer decodes the state. The block's
kind bits and its bad verdict are registered with the block, so the gap
registers take a flip-flop as their enable, and the slip range has a process
of its own. With the expected words registered, each lane's TRAIN compare is
3 LUT levels and its ALIGN compare 2, against 5 each before.

In port_rx_writer, stage 3 took the verdict through the whole chain of nine
causes and the FIFO-full override, and `tcp_ok` was the synchronous clear of
D3's payload length field. Stage 2 now registers the outcome of every cause
that needs no arithmetic (MAC error, length, FCS, not IPv4, header), with
the FIFO-full override already applied. Stage 3 is left with the checksum
and length checks, and the clear is 2 levels. What the writer writes, and
when, is unchanged. A Yosys miter of the old and new writer (`miter -equiv
-flatten -make_outputs`, then `sat -verify -seq 8 -set-init-zero -prove
trigger 0`) compares every output for 8 cycles from a zero state, long
enough for a frame end at the inputs to reach D3 at the write port (5
cycles), and finds no difference in 21 seconds. With 12 cycles it also
finds none, in 22 minutes. The same check finds a difference in 7
seconds when the IP checksum and total-length checks swap places. Note that
a first run had `-ignore_gold_x` on the miter. In this two-valued proof that
option hides every output bit where the old writer drives 0, so it passed
the swapped version too and is not counted. The new unit case verdict_order sends nine frames with
two causes each. It passes on the old and new RTL and fails on the swapped
version ("frame 3 (ip checksum before total length): verdict DROP_HEADER,
expected DROP_IP_CHECKSUM").

In the parser, the EtherType's high byte is compared when it is taken, the
MAC registers a zero flag beside each byte for the low byte and the fragment
check, and `header_end` is formed once, at the IHL byte, from `vlan_tagged`.

## LUT levels

Counted by `flow/lut_levels.py` on the netlists of `synth_ecp5 -nowidelut`
of each unit alone (link_rx by `tests/link/synth.sh`, port_rx by the same
command as `tests/port/timing.sh` with `-nowidelut`). A carry chain counts as
one level. The same verdict path counted 9 levels in the whole design of
runs/pnr-5, which is mapped in one piece.

| Path | Pin | Commit 9233704 | After |
|---|---|---|---|
| block register enable (`align.block`) | CE | 2, one net of 201 loads | 0, 13 copies of at most 16 loads |
| assembly enables | CE | 1 | 0 |
| lane TRAIN compare (`lane_miss`) | D | 5 | 3 |
| lane ALIGN compare (`lane_align`) | D | 5 | 2 |
| expected words (new registers) | D | | 4 to 5 |
| D3 payload length (`s3_d3[28:18]`) | LSR | 7 | 2 |
| D3 verdict (`s3_d3[47:44]`) | D | 6 | 3 |
| kept data words (`s3_data_words`) | LSR | 6 | 4 |
| parser `header_end` | D | 7 | 2 |
| parser `in_header` | D | 6 | 5 |
| parser `in_eth`, `ipv4` enable | D, CE | 5 | 4 |
| parser `tcp_take` | D | 5 | 6 |
| deepest word-clock path (training counter) | D | 6 | 6 |
| deepest rx path (gray decode of the core time) | D | 7 | 7 |

The "after" column is commit cb0cfad for link_rx and f030f1a for port_rx.
The `tcp_take` figure rose by one level without a change to its logic,
because ABC shares the byte compares of the parser differently.

## Out-of-context timing

`tests/link/synth.sh SEED` (with `UNITS=link_rx`) and `tests/port/timing.sh
port_rx SEED`, nextpnr-ecp5 0.11.1 `--out-of-context --placer static`, word
clock aim 200 MHz, rx aim 167 MHz, core aim 120 MHz. Note that
`tests/port/timing.sh` synthesizes without `-nowidelut`.

| Unit | Commit | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|
| link_rx word clock | 9233704 | 2,427 | 2,534 | 204.12 | 210.93 |
| link_rx word clock | cb0cfad | 2,467 | 2,578 | 202.35 | 211.69 |
| link_rx core | 9233704 | | | 129.13 | 129.67 |
| link_rx core | cb0cfad | | | 138.06 | 135.67 |
| port_rx rx | 9233704 | 1,381 | 1,933 | 174.98 | 174.67 |
| port_rx rx | f030f1a | 1,374 | 1,921 | 180.25 | 177.09 |
| port_rx core | 9233704 | | | 153.07 | 159.57 |
| port_rx core | f030f1a | | | 150.06 | 150.92 |

```
Info: Max frequency for clock 'clk_link_rx': 202.35 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock 'clk_link_rx': 211.69 MHz (PASS at 200.00 MHz)
```

Out of context, these changes move the unit figures by about as much as
the seed does, and the core clock of port_rx, whose logic did not change,
moved by 3 to 9 MHz between runs. The worst word-clock path is now the
training state machine's count compares into its state (6 levels, 4.94 ns
on seed 1), which only matter during training. The worst rx paths are the
writer's free-space check (`free_now` into `descriptor_room`, 5.55 ns on
seed 1) and the parser's IP byte decode into the `source_ip` enable (5.65
ns on seed 2, 4.35 ns of it routing).

## Tests

| Check | Commit | Result |
|---|---|---|
| `tests/link/run.sh` | cb0cfad | 24 of 24 |
| `tests/port/run.sh` | f030f1a | 28 of 28, with verdict_order |
| `tests/top/run.sh` (`JOBS=2`) | f030f1a | 44 passed, the 7 listed misses XFAIL, no new failure |
| reply time, first transmission | f030f1a | reply_time 9.599 us, hit_behind_exception 9.666 us, hit_during_flush 9.634 us |
| `tests/reset4state/run.sh` | f030f1a | 19 of 19, no unknown output after reset |

## What failed and what was not run

Two further attempts were measured and taken back. Keeping the free count
less five in the writer, so that `store_ok` needs one compare, moved the rx
critical path to `descriptor_room` and gave 170.77 and 178.44 MHz, no gain.
Tracking "two or more bytes left" for `tcp_take` in its own flag left the
path at 6 levels. In the align change, the counter first kept its adders and
the state decode, and Yosys gave it carry chains that put the expected words
7 levels deep, so it became a table. With only the block enables and the
expected words registered, link_rx reached 191.13 and 184.13 MHz, held by the
slip-range update and by the block decode into `peer_train`. Registering the
block kind and giving the slip range its own process gave 198.14 and 181.06
MHz, now held by the block decode into the gap registers' enable, and the
registered bad verdict gave the figures of cb0cfad above.

The whole design was not placed and routed again, so the effect on the
routed link_rx and rx figures is not known yet. The equivalence check of
the writer is bounded (8 and 12 cycles), was run by hand and is not part
of CI. The same miter of the old and new MAC and parser did not finish 26
cycles (the first EtherType decision is at cycle 21) in 15 minutes, even on
a version with a wrong EtherType byte, so the parser and MAC changes rest on
the port and top-level testbenches. Planted-fault row 6, whose line moved to 244 in
the parser, is still caught (`flow/mutants.py run 6`). The link_rx
changes were checked by the link testbench only, with the word skip of a
wide search seen at block words 0 and 2 (scenarios window and reset_rx).
