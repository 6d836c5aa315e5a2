# Assertion path through a second-level reset copy

Each second-level copy in `reset_fanout` sets asynchronously from its input
and releases on the next edge (doc/clocking.rst, Resets). Yosys maps it to a
TRELLIS_FF with `SRMODE = ASYNC` and `REGSET = SET`. The release is an
ordinary register-to-register path. The assertion is not: the first-level
copy's output passes the copy's LSR pin and its output within the same clock,
so it reaches the copy's loads after the route into the copy, the LSR to Q
delay and the route out of it. We wanted to know whether nextpnr adds these
up.

`tests/io/reset_copy_probe.v` holds one copy with six LUT levels ahead of it
and six behind it (`FRONT = 0` feeds the copy straight from a register). Both
were run out of context at 200 MHz on commit 60dc297:

```
yosys -p "read_verilog tests/io/reset_copy_probe.v rtl/io/reset_fanout.v; \
          chparam -set FRONT 1 reset_copy_probe; \
          synth_ecp5 -nowidelut -top reset_copy_probe -json probe.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --threads 1 --seed 1 --json probe.json --pre-pack clock.py --report probe.report.json
```

with `ctx.addClock("clk", 200)` in clock.py. With the front logic the worst
path ends at the copy's LSR pin with a setup check, and nothing is timed
through it:

```
  clk-to-q  0.40   0.40 first_TRELLIS_FF_Q_16.Q
  routing   0.47   3.58 second.rst_LUT4_Z.F -> second.rst_TRELLIS_FF_LSR.LSR
  setup     0.29   3.87 second.rst_TRELLIS_FF_LSR.LSR
Info: Max frequency for clock 'clk': 258.73 MHz (PASS at 200.00 MHz)
```

The logic behind the copy is timed from the copy's clock-to-Q, here with
`FRONT = 0` so that it is the worst path:

```
  clk-to-q  0.40   0.40 second.rst_TRELLIS_FF_LSR.Q
  routing   0.12   2.45 out_LUT4_Z.F -> result_TRELLIS_FF_Q.DI
Info: Max frequency for clock 'clk': 408.83 MHz (PASS at 200.00 MHz)
```

| Path | Timed by nextpnr | Delay (ns) |
|---|---|---|
| first register to the copy's LSR | yes, setup at LSR | 3.58 |
| copy's Q to the result register | yes, from clock-to-Q | 2.45 - 0.40 = 2.05 |
| first register through LSR and Q to the result (the assertion) | no | at least 5.63 plus LSR to Q |

Both halves pass at 200 MHz, but an assertion takes more than the 5 ns
period, so the result register sees it one clock later than the copy's
other loads would with a shorter route. In the whole design there is no
logic ahead of a copy, only the route from the first-level copy, which
drives up to ten copies spread over a unit. A copy's own loads were up to
2.21 ns away on runs/pnr-6. The sum was not measured on a routed whole
design, because no netlist of that run is kept, so whether any core copy
misses the period there is not known.

A plain synchronous copy (`held <= rst` on every edge) makes the assertion
one clock later as well and brings both halves under ordinary setup checks.
The RTL check in the top-level testbench (each copy exactly one stage
behind its synchronizer) cannot see this, because simulation has no routing
delay.
