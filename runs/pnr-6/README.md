# Place and route with second-level reset copies

On commit 4e0c6bb the worst paths of the core, sram125, link_rx, tx125 and
rx0 started at synchronous reset nets whose driver was placed far from most
of its loads (8.02 ns of routing for the cache's copy of the core reset on
seed 1). Commit 235feed registers every domain reset once more inside each
unit, one copy for each block of logic (doc/clocking.rst, Resets). In its
synthesis (`flow/synth.sh`) the largest second-level copy drives 512 cell
inputs (`rst_credits_cold` into queue_credits), the largest in the cache 430
(the pipeline's), and every first-level copy drives at most 10.

The netlist was placed and routed with `flow/pnr.sh` on seeds 1, 2, 4 and 6.
Only seed 6 routed, in 179 router2 iterations (24 min 40 s). The other three
turned and were stopped.

| Seed | Lowest overuse (iteration) | Stopped at |
|---|---|---|
| 1 | 332 (36) | 2,978, iteration 73 |
| 2 | 1,534 (about 26) | 3,847, iteration 35 |
| 4 | 1,358 (20) | 3,375, iteration 34 |
| 6 | routed | |

Routed figures of seed 6 from `flow/check_timing.py build/pnr6`, with the
routed runs of runs/pnr-5 (commit 4e0c6bb, other seeds) beside them:

| Clock | Target (MHz) | 235feed seed 6 | 4e0c6bb seed 1 | 4e0c6bb seed 4 |
|---|---|---|---|---|
| core | 90 | 59.83 | 53.35 | 65.42 |
| tx125 | 125 | 122.29 | 122.56 | 93.40 |
| sram125 | 125 | 167.59 | 112.80 | 97.98 |
| link_tx | 150 | 209.64 | 197.43 | 191.31 |
| link_rx | 150 | 174.09 | 126.97 | 99.58 |
| rx0 | 125 | 132.77 | 112.49 | 116.37 |
| rx1 | 125 | 119.65 | 137.40 | 111.22 |
| rx2 | 125 | 133.76 | 126.23 | 126.31 |
| rx3 | 125 | 102.24 | 121.70 | 97.37 |
| ref | 25 | 92.20 | 87.32 | 92.14 |

No hold violation was reported. The run uses 60,477 of 83,640 logic cells
(72%). nextpnr exits with an error because four clocks miss, so the
bitstream was not packed.

sram125, link_rx and rx0 now meet, and no worst path starts at a reset except
tx125's. The core's worst path is the ready and valid chain through the
upstream merge that runs/pnr-5 found on seed 4, here from the credits' poll
message through the snapshot, cache_store, up_mux, link_tx and the frame
mover's aligner into the mover's state (11 LUT levels, 16.71 ns, 14.05 ns of
it routing):

```
Source core.credits.poll_valid_TRELLIS_FF_Q.Q
Net core.poll_valid (108,73) -> (71,63)                          2.74
Net core.link_transmit.lo_fit_q_LUT4_B_Z[2] (71,63) -> (94,80)   3.05
Net core.mover.aligner.out_last_LUT4_A_Z[2] (86,73) -> (89,43)   2.44
Net core.mover.aligner.out_last_LUT4_A_Z_LUT4_D_Z[3] (89,43) -> (78,60)  2.12
Sink core.mover.state_TRELLIS_FF_Q_1.LSR                        16.71 ns
```

tx125 misses by 0.18 ns. Its path starts at port 0's line-side copy
(`rst_line_side`, 12 loads), placed at row 7 while the frame shift logic it
clears sits at row 41 (2.21 ns), so the port's line side needs one more
split. rx1 and rx3 start at the port writer's checksum verdict
(`s2_tcp_sum_ok`) into a synchronous clear, as rx3 did before.

Seed 1, the committed seed, did not route, so there is no like-for-like
comparison on one seed. On commit 4e0c6bb seeds 1 and 4 routed and seed 6
turned at 411 overused wires, so the change of routing seeds looks like the
usual spread between seeds, but two of six is not enough to tell whether the
compact reset groups make routing harder.
