# Compare stage and two more cuts: one seed routes, 86.4 MHz

The image of `af3b5f6` adds three cuts to `ac27c20`
(`runs/2026-12-23-pnr-read-ports-four-seeds.md`): the compare verdict in a
pipeline stage of its own (`26fcc3a`), the read side's take written whether
or not it is empty (`08f0f0d`) and the slot data register without the
loader's clear (`af3b5f6`).

## Four seeds

`ROUTE_HEATMAP=1 make pnr`, seeds 2, 1, 3 and 4 side by side. 60,976
TRELLIS_COMB (72 %), 43,615 flip-flops, 156 of 208 DP16KD.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | router2 |
|---|---|---|---|---|---|---|
| 2 (committed) | 87.75 | 114.25 | 170.82 | 146.89 | 77.80 | best 472 overused (iteration 30), 3,054 at 59, stopped |
| 1 | 92.52 | 132.89 | 174.52 | 199.84 | 73.15 | best 13 (iteration 143), 795 at 211, stopped |
| 3 | 91.60 | 125.64 | 157.48 | 152.44 | 72.53 | best 143 (iteration 50), 3,209 at 93, stopped |
| 4, routed | **86.36** | **154.82** | **154.89** | **184.84** | **70.50** | 0 overused at iteration 163, 374 s |

MHz; bold figures are routed, the others are estimates after placement.
Hold is met on seed 4 and its crossing check passes (1,561 pairs, 78 rows, 0
failures). The estimates of all four seeds are higher than on `ac27c20`
(87.8 to 92.5 MHz against 83.7 to 96.6), but seed 4 routes to 86.4 MHz
where it reached 99.0 on `ac27c20`.

```
Info: Max frequency for clock                '$glbnet$sram_clk': 154.82 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 86.36 MHz (FAIL at 100.00 MHz)
```

## What limits seed 4

73 failing core_clk endpoints: replay 37, decompressor B 31, ring checkers 4,
decompressor A 1. nextpnr's worst path runs from the compare buffer's bank
registers through the bank multiplexer into `cmp_mismatch` (11.58 ns, 10.10
of it routing, across three block RAM rows). `9d9dec5` registers the words
before the verdict, so that path ends at a register. Decompressor B's
endpoints start at its parse state and feed flags into the window shift, the
read side's at its answer pop into the emulated read's length.

Between `ac27c20` and `af3b5f6` the same seed moved from 99.0 to 86.4 MHz
after three local changes, and the set of failing paths changed with it. The
routed figure of a seed follows the placement more than the last cuts.

## Not run

No bitstream. Seeds 2, 1 and 3 were stopped after router2 had diverged.
`9d9dec5` was placed and routed in the next run
(`runs/2026-12-23-pnr-compare-words-four-seeds.md`).
