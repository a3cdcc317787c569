# Path cuts and fewer engine read ports: seed 4 within 1 % of core_clk

The image of `ac27c20` adds to `9757844`
(`runs/2026-12-22-pnr-reset-copies-four-seeds.md`) the cuts of the paths that
failed on its routed seeds (read side take, mismatch log register read, ring
checker CRC, filter copy, ring manager host port and `sram_down` copies) and
the engine with fewer replicated LUT RAM read ports
(`runs/2026-12-22-engine-read-ports.md`).

## Four seeds

`ROUTE_HEATMAP=1 make pnr` (static placer, router2 on two threads, seeds 2,
1, 3 and 4 side by side). 60,978 TRELLIS_COMB (72 %), 43,540 flip-flops,
156 of 208 DP16KD, 1,576 LUT RAM write ports (1,644 on `9757844`).

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | router2 |
|---|---|---|---|---|---|---|
| 2 (committed) | 85.57 | 107.98 | 177.46 | 101.39 | 77.61 | best 992 overused (iteration 19), 4,352 at 55, stopped |
| 1, routed | **78.41** | **134.50** | **188.68** | **166.09** | **73.11** | 0 overused at iteration 211, 527 s |
| 3 | 83.74 | 128.95 | 195.01 | 170.30 | 81.67 | best 951 (iteration 23), 9,034 at 49, stopped |
| 4, routed | **99.04** | **152.39** | **175.10** | **152.74** | **78.88** | 0 overused at iteration 129, 344 s |

MHz; targets 100, 150, 150, 150 and 50. Bold figures are routed, the others
are nextpnr's estimates after placement. Hold is met on both routed seeds.
Seed 4 meets every clock but core_clk, which it misses by 0.1 ns:

```
Info: Max frequency for clock                '$glbnet$sram_clk': 152.39 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 99.04 MHz (FAIL at 100.00 MHz)
```

## What limits the routed seeds

`flow/routed_arcs.py` and `flow/setup_paths.py` list 5 failing core_clk
endpoints on seed 4 and 179 on seed 1.

| Seed 4 endpoint | ns | Cause |
|---|---|---|
| `reads.candidate_none` | 10.70 | the registered empty test of `11c9dbb` sits behind the served block RAM, 4.85 ns away |
| `nram_write_data` | 10.20 | the slot data register's enable takes the loader's clear from its run flop |
| `captured_wd` | 10.18 | the sequencer's clear through the pairing decisions |
| `word_has_free` | 10.03 | the free-tag map's LUT RAM read and carry chain |

nextpnr's worst path is the second (10.10 ns, 8.98 of it routing). Seed 1
fails in other places: the engine's compare words from the compare buffer
(12.46 ns with one net of 5.64 ns), decompressor A's parsed fields (50
endpoints), ring checker A's CRC share and pending words (37) and the loader's
stream end flags. Its sram_clk path is a write enable from `rings.write_valid_3`
to the transport stage of lane 3, placed 54 rows away near the pins (7.04 ns
of routing), which known issue 16 anticipates.

## Fixes that followed

| Commit | Cause | Fix |
|---|---|---|
| `26fcc3a` | compare verdict's 32-bit OR in front of the first mismatch's enables (seed 4 of `9757844`) | a pipeline stage of its own |
| `08f0f0d` | `reads.candidate_none` | the take is written whether or not it is empty, and the empty test only steers the state |
| `af3b5f6` | `nram_write_data` | the data register loads without the loader's clear |

## Crossing check

Seed 1 passes (1,561 pairs, 78 rows, 0 failures). Seed 4 fails on the SRAM
reset synchronizer's asynchronous assertion again, now by 0.65 and 0.46 ns:

```
FAIL C26-sram-reset-pins: 7.32 ns > 6.67 ns (board_rst_n_i$tr_io -> clocks.sram_reset_sync.last_stage[1].stage.LSR)
FAIL C26-pll-lock-sram: 7.13 ns > 6.67 ns (clocks.system_pll -> clocks.sram_reset_sync.last_stage[1].stage.LSR)
```

## Not run

No bitstream was packed. Seeds 2 and 3 were stopped after router2 had
diverged, so the committed seed has no routed figure.
