# Place and route after the TX_CREDIT, warm-restart and core-drain repairs

The netlist is that of `flow/synth.sh` at commit 1475e22 (44,027 LUT4, 4,298
CCU2C, 1,031 TRELLIS_DPR16X4, 35,487 FF, 185 DP16KD). Later commits change
no RTL, constraint or synthesis setting. Every run uses `flow/pnr.sh`
(`--placer static --router router2`, every clock constrained, no allow-fail
option), ten seeds side by side on a 15-core machine.

Seed 26 routed in 86 router2 iterations and is now the committed seed. Seed 8
no longer routes. Every other seed diverged and was stopped.

| Seed | Lowest overuse (iteration) | Stopped at (iteration, overuse) |
|---|---|---|
| 1, 2, 3, 5 to 9 | 2,060 to 8,788 (13 to 25) | 14 to 33 |
| 4 | 36 (84) | 215, 706 |
| 10 | 335 (33) | 68, 3,346 |
| 11 to 25, 27 to 30 | 335 to 9,219 | 18 to 66 |
| 26 | routed at iteration 86 | |

## Seed 26

| Clock (target, MHz) | a6c1c7d, seed 8 (runs/pnr-8) | 1475e22, seed 26 |
|---|---|---|
| core (90) | 64.31 | 65.93 |
| tx125 (125) | 115.19 | 96.87 |
| sram125 (125) | 150.01 | 162.10 |
| link_tx word (150) | 155.88 | 162.39 |
| link_rx word (150) | 169.78 | 160.44 |
| rx0 to rx3 (125) | 118.60, 127.99, 117.98, 132.96 | 111.88, 109.55, 112.98, 123.26 |
| ref (25) | 87.47 | 85.51 |
| logic cells | 61,751 of 83,640 | 61,787 of 83,640 |

No hold violation is reported. `ecppack --compress` packs the routed
configuration (1,716,160 bytes). `flow/check_timing.py` finds all 37 clock
pairs within their bounds; the SRAM write data path measures 4.91 ns against
7.70 ns, and the tightest pair is the board reset into the link_rx reset
synchronizer (5.70 ns against 6.37 ns).

Worst paths from the log:

| Clock | Path | Total (ns) | Routing (ns) |
|---|---|---|---|
| core | link_tx's `dlv_done_ticket` through the cache's report handshake to the clock enable of the front end's record registers | 15.17 | 12.48 |
| tx125 | port 3's `state` through `data_last` to the clock enable of its shift register | 10.32 | 9.03 |
