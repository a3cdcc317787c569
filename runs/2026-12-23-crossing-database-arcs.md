# Crossing bounds from the timing database, and the I/O registers on the routed seeds

The crossing check took each cell's delay as the largest delay of its type on
the critical paths of nextpnr's report, so a row's figure was an estimate. It
now takes each cell's arcs from the Trellis timing database of speed grade 8
(`ECP5/timing/speed_8/cells.json`): the largest arc of the cell's configured
type and mode into the output that the path leaves by, the largest setup of
the endpoint's mode, and the pad buffers of pins (`flow/cell_timing.py`). The
report is no longer read. A new check, `flow/check_io.py`, shows where the
register of every SRAM, emulator link and trace link pin sits in the routed
netlist. Both ran on the four routed seeds of the current RTL (the `89b73dd`
row of the README, core_clk 118.8, 109.8, 115.9 and 116.9 MHz on seeds 1 to 4),
without routing again. The "before" figures are the old script on the same
files, and they match the `crossings.txt` that `make pnr` wrote.

```
python3 flow/check_crossings.py build/pnr/seedN/routed.json build/pnr/seedN/delays.json
python3 flow/check_io.py build/pnr/seedN/routed.json build/pnr/seedN/delays.json
```

## Crossing rows

Every seed gives `1561 crossing source-to-endpoint pairs, 78 rows, 0 failures`
after the change, as before. Of the 78 rows, 45 did not move by more than
0.01 ns on any seed, because a slice flip-flop's clock to Q (0.395 ns) and the
setup of M and DI (0) are what nextpnr's report had shown. The 33 rows that
moved, with the largest figure of the four seeds:

| Row | Before, ns | After, ns | Change | Limit, ns |
|---|---|---|---|---|
| C10-a-delay-control | 1.69 | 1.97 | +0.28 | 10 |
| C11-a-gearing-reset | 1.77 | 2.05 | +0.28 | 40 |
| C9-a-measure-result | 1.52 | 1.35 | -0.17 | 20 |
| C10-b-delay-control | 2.03 | 2.31 | +0.28 | 10 |
| C11-b-gearing-reset | 1.80 | 2.09 | +0.29 | 40 |
| C9-b-measure-result | 1.66 | 1.48 | -0.18 | 20 |
| C14-emu-test-reset | 3.66 | 3.42 | -0.24 | 20 |
| C14-emu-reset-pins | 6.70 | 7.29 | +0.59 | 20 |
| C30-emu-input-pins | 0.55 | 1.34 | +0.79 | 11.5 |
| C31-tx-nonposted-memory | 2.50 | 2.54 | +0.04 | 20 |
| C32-rx-nonposted-memory | 3.92 | 3.79 | -0.13 | 10 |
| C37-link-reset-core | 3.66 | 3.42 | -0.24 | 20 |
| C38-link-reset-out | 5.07 | 6.91 | +1.84 | 20 |
| C39-emu-output-pins | 0.60 | 3.31 | +2.71 | 6.5 |
| C17-request-memory | 0.62 | 0.84 | +0.22 | 13.33 |
| C19-host-request-bus | 3.07 | 2.72 | -0.35 | 13.33 |
| C20-host-response-bus | 1.96 | 1.78 | -0.18 | 20 |
| C42-written-bursts | 3.32 | 2.79 | -0.53 | 20 |
| C43-void-decision | 4.45 | 3.75 | -0.70 | 13.33 |
| C25-sram-test-reset | 2.51 | 2.62 | +0.11 | 6.67 |
| C26-core-reset-pins | 4.96 | 5.54 | +0.58 | 10 |
| C26-sram-reset-pins | 5.66 | 6.24 | +0.58 | 6.67 |
| C27-spi-pins | 3.89 | 4.20 | +0.31 | 10 |
| C28-spi-miso | 3.73 | 5.92 | +2.19 | 7 |
| C15-emu-link-reset-out | 5.84 | 7.33 | +1.49 | 20 |
| C28-irq | 4.90 | 7.09 | +2.19 | 20 |
| C26-pll-lock-core | 5.12 | 4.73 | -0.39 | 10 |
| C26-pll-lock-sram | 5.27 | 4.88 | -0.39 | 6.67 |
| C40-a-trace-pins | 0.55 | 0.77 | +0.22 | 1.5 |
| C40-b-trace-pins | 0.55 | 0.77 | +0.22 | 1.5 |
| C41-sram-data-in | 0.55 | 1.24 | +0.69 | 1.5, now 1.3 |
| C41-sram-outputs | 0.60 | 2.88 | +2.28 | 1.5, now 3.2 |
| C41-sram-clock-out | 0.60 | 2.61 | +2.01 | 1.5, now 3.2 |

The rows that rose pass a pin, whose buffer (0.44 to 2.54 ns) the old figures
left out, or end at a DELAYF control or IDDRX2F reset, where the IDDRX2F setup
(0.284 ns) now counts. C17-request-memory rose by the LUT RAM's write clock to
output (0.717 ns against the flip-flop's 0.395). The rows that fell pass LUTs,
which the report's largest logic delay had counted at up to 0.5 ns where the
database gives 0.180 ns into F. C26-pll-lock fell because the PLL has no
database entry and counts as zero.

The three C41 rows failed with their old 1.5 ns limits once the pad buffers
counted (2.88 ns for an address pin on seed 2). Those limits only stood for
"no logic between pin and register", which `flow/check_io.py` now shows
directly, so they became the SRAM budget's own FPGA figures: 1.3 ns for tIN
and setup, 3.2 ns for tOUT. The test fixtures' pin rows went from 6 to 8 ns
for the same reason. The closest rows to their limits are now
C41-sram-data-in (1.24 against 1.3) and C26-sram-reset-pins (6.24 against
6.67 on seed 4).

With a row removed (C43-void-decision) seed 4 fails with 48 unlisted
crossings, and with C26-sram-reset-pins tightened to 5.0 ns it fails with
`FAIL C26-sram-reset-pins: 6.24 ns > 5.00 ns`. The unit tests hold both cases
on the routed fixtures, which were routed again with their mode parameters
kept (the routes came out the same), and fail on a missing database, a
database without `SLOGICB` and a netlist without mode parameters.

## I/O registers

Every seed gives `155 pins: 150 with their registers in their I/O cells, 2 in
the fabric by plan, 3 clock inputs, 0 failures`. The pad figures are the same
on all four seeds.

```
rxa_frame_i     H4   X0/Y41/IOLOGICA    IDDRX2F          0.77     -   1.25  ok  $glbnet$link_a.sclk
sram_dq_io[0]   C18  X126/Y11/IOLOGICA  IREG OREG TSREG  1.24  2.88   2.58  ok  $glbnet$sram_clk
sram_clk_o[0]   K16  X126/Y29/IOLOGICA  ODDRX1F             -  2.61      -  ok  $glbnet$sram_fwd_clk
emu_rst_n_i     B17  fabric             fabric input     4.04     -      -  ok  emu_reset_sync.last_stage[0].stage.LSR
  ODDRX1F          from clocks.system_pll.CLKOS2
  OREG             from clocks.system_pll.CLKOS
```

The forwarded clocks leave through ODDRX1F on `sram_fwd_clk` and the SRAM data,
address and control through OREG on `sram_clk`, both PLL outputs of
`clocks.system_pll`, both on rising edges. The database puts the clock pins
0.27 ns ahead of the address pins (2.61 against 2.88 ns), inside the 0.4 ns of
output skew that the SRAM budget assumes. The fabric hops between the I/O
registers and the transport stages reach 5.11 ns of routing for SRAM data and
3.66 ns for address and control, which nextpnr times within sram_clk. The
planted test design with an address register in the fabric fails with
`no I/O cell in use at the pin's own site` and a register 3.39 ns from its pad.

`make flow-test` passes (19 crossing tests, 11 I/O tests). The summary part of
`flow/pnr_seeds.sh` was run on links to these four seeds and gives
`committed seed met: 1, other seeds met: 3`, but `make pnr` itself was not run.

## Not covered

The DCCA, the PLL, ECLKSYNCB and CLKDIVF have no database entry and count as
zero, so rows C11, C14-emu-test-reset, C15, C26-pll-lock and C37 are bounded
only up to those cells. The clock network is in no figure. Both checks take
only the largest figure of each arc, so the smallest delays of the budgets
stay assumed, and the delay lines (DELAYF, DELAYG) have no arc. `make pnr`
and `make test` as a whole were not run.
