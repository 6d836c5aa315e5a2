# Place and route after the link, credit, parking, restore and crossing repairs

The repairs of this round (cold link-up numbering, resends first after a warm
restart, the registered training request and SRAM request into their
synchronizers, the credit judged in stage 3, one TX_CREDIT per port at
link-up, whole-frame parking of SYN and RST, restores only from deliveries
that advanced `rcv_nxt`, restore-holding miss entries that survive timeouts
and cancels) were merged and laid out once. The netlist is that of
`flow/synth.sh` at commit a6c1c7d. The commits after it up to the README
that names this record change no RTL, constraint or flow setting of
synthesis and place and route. Every run uses `flow/pnr.sh` (`--placer
static --router router2`, every clock constrained, no allow-fail or
allow-unconstrained option), ten seeds side by side on a 15-core machine.

Seed 8 routed in 110 router2 iterations, 17 minutes from start to end
(placement 10 minutes, router2 382 s). The other nine diverged and were
stopped. Seed 6, the committed seed of the previous netlist, no longer
routes, so the committed seed is now 8 (`Makefile`, `flow/full.sh`).

| Seed | Lowest overuse (iteration) | Stopped at |
|---|---|---|
| 1 | 126 (51) | iteration 99, 8,861 |
| 2 | 4,646 (15) | iteration 29, 12,990 |
| 3 | 1,607 (19) | iteration 40, 8,887 |
| 6 | 627 (32) | iteration 54, 10,916 |
| 7 | 3,176 (14) | iteration 32, 11,003 |
| 8 | routed at iteration 110 | |
| 9 | 1,239 (28) | iteration 50, 8,000 |
| 10 | 4,602 (14) | iteration 28, 13,494 |
| 11 | 3,580 (17) | iteration 31, 8,964 |
| 12 | 2,625 (20) | iteration 34, 10,509 |

## Seed 8

```
ERROR: Max frequency for clock   'clk_tx125': 115.19 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock   'clk_rx[3]': 132.96 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock   'clk_rx[2]': 117.98 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock   'clk_rx[1]': 127.99 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock   'clk_rx[0]': 118.60 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock    'clk_sram': 150.01 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock 'clk_link_tx': 155.88 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock 'clk_link_rx': 169.78 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock     'clk_ref': 87.47 MHz (PASS at 25.00 MHz)
ERROR: Max frequency for clock    'clk_core': 64.31 MHz (FAIL at 90.00 MHz)
```

| Clock (target, MHz) | ddb3e4b, seed 6 (runs/pnr-7) | a6c1c7d, seed 8 |
|---|---|---|
| core (90) | 59.48 | 64.31 |
| tx125 (125) | 124.52 | 115.19 |
| sram125 (125) | 162.28 | 150.01 |
| link_tx word (150) | 183.72 | 155.88 |
| link_rx word (150) | 163.53 | 169.78 |
| rx0 to rx3 (125) | 92.72, 113.90, 122.90, 134.41 | 118.60, 127.99, 117.98, 132.96 |
| ref (25) | 91.86 | 87.47 |
| logic cells | 61,310 of 83,640 | 61,751 of 83,640 |
| block RAM | 184 of 208 | 185 of 208 |

No hold violation is reported. `ecppack --compress` packs the routed
configuration (1,718,305 bytes). The netlist has 44,039 LUT4, 4,280 CCU2C,
1,031 TRELLIS_DPR16X4, 35,458 FF and 185 DP16KD.

The worst paths, from the log's critical path reports:

| Clock | Path | Total (ns) | Routing (ns) |
|---|---|---|---|
| core | miss table `cam_index` through `look_parked` to the entry-state select and `front_cancel_fetching` | 15.55 | 13.72, one net of 6.03 |
| tx125 | port 0's `state` to the clock enable of `fetch_addr` | 8.68 | 7.39 |
| rx0, rx2 | the writer's synchronized arrival stamp (`time_sync_stage.stage2`) through its Gray decode into `time_now` | 8.43, 8.48 | 6.24, 6.11 |

The core path runs through the miss table's entry-state logic, which the
restore repairs widened (the `holds_restore` flag and the cancel that keeps
a restore-holding entry). The receive paths are new worst paths: on
runs/pnr-7 they started at the writer's restart.

## Crossings

`flow/check_timing.py` read every clock pair from `report.json` and the
log, and every pair of the clock plan is within its bound (bounds derived in
the clock and reset plan).

| Launch | Capture | Kind | Max delay (ns) | Bound (ns) | Status |
| --- | --- | --- | --- | --- | --- |
| async | core | pin | 2.63 | 10.81 | met |
| async | ref | pin | 1.63 | 39.70 | met |
| core | async | output | 9.27 |  | not a crossing |
| core | link_rx | gray | 1.80 | 6.37 | met |
| core | link_tx | gray | 1.89 | 6.37 | met |
| core | rx0 | gray | 2.24 | 7.70 | met |
| core | rx1 | gray | 2.18 | 7.70 | met |
| core | rx2 | gray | 2.24 | 7.70 | met |
| core | rx3 | gray | 3.20 | 7.70 | met |
| core | sram125 | gray | 1.78 | 7.70 | met |
| core | tx125 | gray | 1.89 | 7.70 | met |
| link_rx | core | gray | 3.09 | 6.37 | met |
| link_rx | link_tx | gray | 2.91 | 6.37 | met |
| link_rx | ref | gray | 1.34 | 6.37 | met |
| link_tx | core | gray | 2.47 | 6.37 | met |
| ref | async | output | 1.81 |  | not a crossing |
| ref | core | gray | 7.10 | 10.81 | met |
| ref | link_rx | gray | 6.32 | 6.37 | met |
| ref | link_tx | gray | 3.52 | 6.37 | met |
| ref | rx0 | gray | 5.36 | 7.70 | met |
| ref | rx1 | gray | 5.32 | 7.70 | met |
| ref | rx2 | gray | 4.89 | 7.70 | met |
| ref | rx3 | gray | 5.63 | 7.70 | met |
| ref | sram125 | gray | 5.60 | 7.70 | met |
| ref | tx125 | gray | 4.38 | 7.70 | met |
| rx0 | core | gray | 1.88 | 7.70 | met |
| rx0 | ref | gray | 1.13 | 7.70 | met |
| rx1 | core | gray | 2.47 | 7.70 | met |
| rx1 | ref | gray | 1.32 | 7.70 | met |
| rx2 | core | gray | 1.86 | 7.70 | met |
| rx2 | ref | gray | 1.31 | 7.70 | met |
| rx3 | core | gray | 1.60 | 7.70 | met |
| rx3 | ref | gray | 1.15 | 7.70 | met |
| sram125 | core | gray | 1.31 | 7.70 | met |
| sram125 | sram_capture | cycle | 6.66 | 7.70 | met |
| sram_capture | sram125 | cycle | 2.31 | 7.70 | met |
| tx125 | core | gray | 2.10 | 7.70 | met |

The tightest pair is again the board reset into the link_rx reset
synchronizer, 6.32 ns against 6.37 ns. The SRAM write data and drive enable
take 6.66 ns to the capture clock's I/O cells, which leaves
8 - 6.66 - 0.3 = 1.04 ns of the write margin (3.53 ns in the I/O ring).

## Judge

```
check_timing: 11 clocks, 37 crossings, 5 faults
FAIL clock core (clk_core) reaches 64.31 MHz against 90.00
FAIL clock tx125 (clk_tx125) reaches 115.19 MHz against 125.00
FAIL clock rx0 (clk_rx[0]) reaches 118.60 MHz against 125.00
FAIL clock rx2 (clk_rx[2]) reaches 117.98 MHz against 125.00
FAIL the log reports an error
```

The placement picture below is drawn by `flow/placement_png.py` from the
run's `--placed-svg` output. The seeds that were stopped kept no report.

![placement density, a6c1c7d seed 8](placement.png)
