# Compare words registered: seed 4 routes at 82.4 MHz

The image of `9d9dec5` (run on a clone of `0be7519`, the same RTL) registers
the compare words ahead of the verdict, the worst path of seed 4 of
`af3b5f6` (`runs/2026-12-23-pnr-compare-stage-four-seeds.md`).

## Four seeds

`ROUTE_HEATMAP=1 make pnr`, seeds 2, 1, 3 and 4 side by side. 60,917
TRELLIS_COMB (72 %), 43,592 flip-flops.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | router2 |
|---|---|---|---|---|---|---|
| 2 (committed) | 90.02 | 128.65 | 123.58 | 155.38 | 76.99 | best 270 overused (iteration 36), 3,422 at 70, stopped |
| 1 | 86.57 | 132.89 | 136.20 | 138.08 | 74.13 | best 135 (iteration 68), 1,320 at 112, stopped |
| 3 | 93.24 | 133.99 | 200.56 | 124.25 | 70.80 | best 1,204 (iteration 24), 5,202 at 47, stopped |
| 4, routed | **82.43** | **155.18** | **181.59** | **195.81** | **79.83** | 0 overused at iteration 85, 315 s |

MHz; bold figures are routed, the others are estimates after placement. Hold
is met on seed 4 and its crossing check passes (1,561 pairs, 78 rows, 0
failures).

```
Info: Max frequency for clock                '$glbnet$sram_clk': 155.18 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 82.43 MHz (FAIL at 100.00 MHz)
```

## What limits seed 4

160 failing core_clk endpoints: replay 129, ring checker A 21, ring checker
B 10. The compare path of `af3b5f6` is gone. nextpnr's worst path is ring
checker A's CRC loop (12.1 ns), in which one net between two neighbouring
tiles takes 6.05 ns, a detour around congestion. The largest groups start at
the engine sequencer's run flop (65 endpoints, among them `captured_wd` and
`quarantine_*`), the tag state lookup (22) and the loader's word count into
`pfifo_write_data` (14).

With `9757844`, `ac27c20`, `af3b5f6` and `9d9dec5` seed 4 routed at 75.0,
99.0, 86.4 and 82.4 MHz. Each round removed the paths it aimed at, and the
placement brought up others of the same kind.

## Not run

No bitstream. Seeds 2, 1 and 3 were stopped after router2 had diverged.
