# Host link units alone, before and after the size and speed changes

link_tx and link_rx were synthesized and placed and routed out of context on
seeds 1 and 2, first at commit 19838bc and then after the changes (link_rx at
493079b, link_tx at 12c3c7c).

## Command and tools

```
tests/link/synth.sh 1
tests/link/synth.sh 2
```

Each runs `synth_ecp5 -nowidelut -top <unit>` (Yosys 0.69) and
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static`
(nextpnr 0.11.1) with the clocks of `tests/link/clocks.py` (core 120 MHz,
word clocks 200 MHz). The script had no `-nowidelut` before, so the baseline
was run with the same script, the flag added, on the old RTL.

## Result

| Unit | Run | LUT4 | CCU2C | FF | LUT RAM (DPR16X4) | EBR | Word clock (MHz) | Core (MHz) |
|---|---|---|---|---|---|---|---|---|
| link_tx | 19838bc | 2,179 | 235 | 1,496 | 37 | 11 | 208.3, 212.8 | 137.8, 126.7 |
| link_tx | 12c3c7c | 2,062 | 235 | 1,526 | 20 | 11 | 224.0, 214.8 | 132.0, 131.9 |
| link_rx | 19838bc | 2,722 | 300 | 2,346 | 110 | 6 | 191.5, 178.7 | 122.1, 132.1 |
| link_rx | 493079b | 2,427 | 317 | 2,534 | 93 | 12 | 204.1, 210.9 | 129.1, 129.7 |

Frequencies are seed 1, then seed 2. The host link went from 4,901 to 4,489
LUT4 and from 7,353 to 6,779 logic cells placed (TRELLIS_COMB, seed 1), while
it gained the sliding bad-block window and a transmit queue four times the
size.

```
Info: Max frequency for clock 'clk_link_rx': 204.12 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock    'clk_core': 129.13 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk_link_tx': 223.96 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock    'clk_core': 132.00 MHz (PASS at 120.00 MHz)
```

The whole design (`flow/synth.sh`, `synth_ecp5 -nowidelut`) went from 48,076
LUT4, 4,361 CCU2C, 1,197 LUT RAM cells and 141 EBR at 19838bc to 47,752, 4,378,
1,163 and 147 with these changes alone, about 10 minutes on one core each.

## Cause and fix

The receive word clock was held by the TRAIN and ALIGN word compares: the
block-word counter decoded the expected word, which was compared over all 40
bits and reduced into one register, six LUT levels. Each lane now registers
its own nibble compare and the ten results are reduced after the register,
in the same cycle as before. The next limit was the slip decision of the
search, whose "no slip in the last words" test is now one register per lane.

Most of the saving is the lane window. Each lane picked 4 bits at any of 20
offsets in a 24-bit history, a 20-way shifter per lane (66 LUT4). The offset
is now whole words, then bits, in two registered stages (about 40 LUT4), and a
lane that slipped waits one word longer. The downstream crossing FIFO went
from 32 to 16 entries. The core reads a beat every cycle and nothing holds the
writer back, and the writer's count peaks at 7 entries over the link scenarios,
whose testbench now stops on a write into a full crossing FIFO (with 8 entries
every scenario does). The upstream one also went to 16 entries: the link
test up_rate measures 88.82 M beats a second with 16 entries and with 32, and
51.42 M with 8. In the upstream framer the 200-bit block no longer shifts but
is sent a word at a time through an output register. At 99b22d7 the link_tx
word clock missed on seed 1 (198.1 MHz) through the framer's plan, whose
beat counts waited for the stall test; they no longer do, since a block that
carries beats never stalls.

The transmit queue grew from 512 to 2,048 beats, which takes 8 EBR instead of
2 (the arithmetic is in the specification, *Downstream flow control*). The
sliding window adds seven 9-bit gap registers and an adder.

## Not done

The host link is still well above the requirements' 3,000 LUTs. What is left
is mostly function: the two CRC trees (about 440 LUT4 each), the ten lane
windows (about 450), the beat selection from the received block (138), the 64-bit
beat selections of the sender, and the 65-bit read ports of the two small
LUT-RAM queues (119 each). Only seeds 1 and 2 were run.
