# Floorplan regions, placement only

We placed the whole design of commit 19838bc (48,076 LUT4 after synthesis)
with `--placer static --seed 1 --no-route`, once without regions and once
with each region of `constraints/floorplan.py` alone, and compared the
placer's timing estimates. Regions were selected with `FLOORPLAN_REGIONS`.

| Regions | core | tx125 | sram125 | rx0 / rx1 / rx2 / rx3 | Placement |
|---|---|---|---|---|---|
| none | 46.2 | 82.4 | 102.2 | 130.3 / 120.6 / 122.2 / 144.8 | finished |
| sram (SRAM controller and lookup, upper left) | 50.0 | 70.2 | 116.9 | 102.1 / 112.7 / 134.4 / 78.3 | finished |
| port3 (port 3 receive and transmit, lower right) | 51.7 | 82.3 | 95.5 | 94.4 / 96.1 / 86.3 / 118.6 | finished |
| link_dn (downstream link, left) | 41.9 | 69.6 | 120.6 | 101.3 / 95.6 / 89.7 / 78.0 | finished |
| link_up (upstream link, right) | 49.0 | 64.8 | 94.3 | 93.9 / 109.0 / 116.9 / 82.8 | finished |
| ports (ports 0 to 2, top right) | | | | | strict legalisation did not end within 25 minutes, twice |
| all | | | | | strict legalisation did not end, stopped |

Figures are the placer's estimates in MHz, not routed timing, and they move
by 10 to 20% from one placement to the next, so only a large change means
anything. The sram region is the only one that moved its own clock a long
way (sram125 from 102 to 117 MHz). No region helped tx125, which confirms
that its limit is logic shared by the ports rather than placement.

The static placer's strict legaliser does not finish when the ports region
is set (16,938 cells between columns 54 and 125 and rows 1 to 26). The first
try of the port3 region (rows 80 to 94) hung the same way and finished only
after it was enlarged to rows 72 to 94.

## Decision

`flow/pnr.sh` runs with no region by default (`FLOORPLAN_REGIONS=none`).
The regions stay in `constraints/floorplan.py` for the routed runs that
follow, where a region is switched on only when a routed run shows it helps.
