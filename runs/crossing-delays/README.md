# Routed delay of every clock crossing, seed 6

Until now `flow/check_timing.py` judged only each clock's Fmax. nextpnr
relates no two clocks here (the constraint file blocks asynchronous paths,
and the two PLL_UL outputs of the SRAM pair are not related either), so the
whole-cycle SRAM paths and the Gray buses passed every release check
whatever their routed delay. The place and route record of seed 6 kept no
crossing figure, and the only one on record was the I/O ring's 1.28 ns.

The judge now reads the worst path of each clock pair from `report.json`,
checks that the log's last timing summary gives the same figures, and holds
each pair to the bound derived in the clock and reset plan. We ran it on a
new route of seed 6 from the netlist of `flow/synth.sh` at commit ffc09d6
(the RTL of ddb3e4b), with the settings of `flow/pnr.sh`. The clock figures
are those of runs/pnr-7 to the hundredth of a MHz, so the placement is the
same. The report has the same 37 cross-clock pairs as the log, with the same
figures.

```
Info: Clock 'clk_sram_cap' has no interior paths
Info: Max delay posedge clk_ref      -> posedge clk_link_rx : 6.07 ns
Info: Max delay posedge clk_sram     -> posedge clk_sram_cap: 5.34 ns
Info: Max delay posedge clk_sram_cap -> posedge clk_sram    : 2.24 ns
```

## Crossings

Every pair of the plan is in the run, the run has no other pair, and every
pair is within its bound.

| Launch | Capture | Kind | Max delay (ns) | Bound (ns) | Worst path |
|---|---|---|---|---|---|
| pin | core | pin | 3.53 | 10.81 | MDIO pin to `management.master[0].in_sync` |
| pin | ref | pin | 1.54 | 39.70 | `board_reset_n` to `board_sync.chain` |
| core | pin | output | 9.93 | | `management.master[0].bit_index` to the MDIO pin |
| ref | pin | output | 2.25 | | `link_rx_cells.start.gearing_reset` to `link_rx_cells.divider` |
| core | link_rx | Gray | 2.08 | 6.37 | `request_level` to `link_rx_sync.copy[1]` |
| core | link_tx | Gray | 2.45 | 6.37 | `request_level` to `link_tx_sync.copy[1]` |
| core | rx0 | Gray | 2.22 | 7.70 | `request_level` to `rx_reset[0].sync.chain` |
| core | rx1 | Gray | 2.31 | 7.70 | `receive[1]` reset copy to `writer.core_reset_sync.stage1` |
| core | rx2 | Gray | 1.66 | 7.70 | `request_level` to `rx_reset[2].sync.chain` |
| core | rx3 | Gray | 2.02 | 7.70 | `receive[3]` reset copy to `writer.core_reset_sync.stage1` |
| core | sram125 | Gray | 2.49 | 7.70 | `return_fifo.r_gray` to `return_fifo.r_gray_w1` |
| core | tx125 | Gray | 2.40 | 7.70 | `request_level` to `tx125_port_reset[1].sync.chain` |
| link_rx | core | Gray | 1.27 | 6.37 | `align.locked` to `from_rx.stage1` |
| link_rx | link_tx | Gray | 1.45 | 6.37 | `align.locked` to `to_framer.stage1` |
| link_rx | ref | Gray | 1.57 | 6.37 | `link_rx_monitor.edge_count_gray` to `gray_meta` |
| link_tx | core | Gray | 2.17 | 6.37 | link_tx reset copy to `up_fifo.sync_to_w.stage1` |
| ref | core | Gray | 5.76 | 10.81 | `board_async_sync` to `core_sync.copy[20]` |
| ref | link_rx | Gray | 6.07 | 6.37 | `board_async_sync` to `link_rx_sync.copy[1]` |
| ref | link_tx | Gray | 3.61 | 6.37 | `board_async_sync` to `link_tx_sync.copy[1]` |
| ref | rx0 | Gray | 4.37 | 7.70 | `board_async_sync` to `rx_reset[0].sync.chain` |
| ref | rx1 | Gray | 4.49 | 7.70 | `board_async_sync` to `rx_reset[1].sync.chain` |
| ref | rx2 | Gray | 3.54 | 7.70 | `board_async_sync` to `rx_reset[2].sync.chain` |
| ref | rx3 | Gray | 4.17 | 7.70 | `board_async_sync` to `rx_reset[3].sync.chain` |
| ref | sram125 | Gray | 5.51 | 7.70 | `board_async_sync` to `sram_sync.copy[1]` |
| ref | tx125 | Gray | 3.65 | 7.70 | `board_async_sync` to `tx125_port_reset[1].sync.chain` |
| rx0 | core | Gray | 1.61 | 7.70 | `writer.frames_gray` to `reader.frames_sync_stage.stage1` |
| rx0 | ref | Gray | 1.14 | 7.70 | `rx_monitor[0].edge_count_gray` to `gray_meta` |
| rx1 | core | Gray | 1.90 | 7.70 | `writer.frames_gray` to `reader.frames_sync_stage.stage1` |
| rx1 | ref | Gray | 1.32 | 7.70 | `rx_monitor[1].edge_count_gray` to `gray_meta` |
| rx2 | core | Gray | 1.60 | 7.70 | `writer.frames_gray` to `reader.frames_sync_stage.stage1` |
| rx2 | ref | Gray | 1.16 | 7.70 | `rx_monitor[2].edge_count_gray` to `gray_meta` |
| rx3 | core | Gray | 1.79 | 7.70 | `writer.frames_gray` to `reader.frames_sync_stage.stage1` |
| rx3 | ref | Gray | 1.17 | 7.70 | `rx_monitor[3].edge_count_gray` to `gray_meta` |
| sram125 | core | Gray | 1.13 | 7.70 | `return_fifo.w_gray` to `return_fifo.w_gray_r1` |
| sram125 | capture | cycle | 5.34 | 7.70 | `ctl_wdata_oe` to the DQ I/O cell of bit 31 |
| capture | sram125 | cycle | 2.24 | 7.70 | DQ capture of bit 27 to the return FIFO's LUT RAM |
| tx125 | core | Gray | 2.55 | 7.70 | `transmit_port[3].aborted_gray` to `aborted_core_sync.stage1` |

The tightest pair is the board reset into the link_rx reset synchronizer
(6.07 ns against 6.37 ns), a path across the die from the reference domain
to the copy beside the left-edge I/O cells. The SRAM write-enable path takes
5.34 ns of its 7.70 ns, against 4.17 ns in the I/O ring, so the write-data
margin of the SRAM budget shrinks from 3.53 ns to 8 - 5.34 - 0.3 = 2.36 ns
on this placement.

The clocks are judged as before: core, tx125 and rx0 to rx2 miss (runs/pnr-7),
and the capture clock, which has no path of its own, passes on nextpnr's
"has no interior paths" line.

## Checks of the judge

Each of these copies of the seed 6 run was judged and failed as it should:

| Copy | Judge's verdict |
|---|---|
| sram125 to capture raised to 8.34 ns in the report and the log | `crossing sram125 -> sram_capture: 8.34 ns against a bound of 7.70 ns` |
| ref to link_rx removed from both | `crossing ref -> link_rx of the clock plan has no figure in the run` |
| a Max delay line given in ps | `unparsed line in the log`, and the report's pair then has no log line |
| a core to ref path added to both | `clock pair posedge clk_core -> posedge clk_ref is not a crossing of the clock plan` |

## Not checked

- The route is of the netlist before the synchronizer changes of this branch
  (the registered SRAM hold request, the LED synchronizer, the gearing lock
  synchronizer without reset). Those add or move single flops, and their
  pairs are already in the list, but no route of them was made.
- Only the worst path of each pair is reported, so a pair is only known to
  meet its strictest bound. A pair over its bound would need its paths
  listed one by one, which this nextpnr does not report.
- nextpnr's figures are at its single timing corner, with no clock skew.
  The bounds take 0.3 ns off for skew and jitter, both assumed figures of
  the SRAM timing budget.
