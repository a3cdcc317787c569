# Reset copies and the corrected crossing check: two seeds route

The image of `9757844` differs from the first routed image with replay
(`477085e`, `runs/2026-12-22-pnr-first-route-four-seeds.md`) in two places.
The record FIFO's write side of each receiver takes its own copy of the sclk
reset (`4d6b5db`), and the mismatch log keeps the core reset out of its take
and bus strobes (`9757844`). The run was made on a clone whose last commit
differed from `9757844` in one comment, so the netlist is the same.

## Four seeds

`ROUTE_HEATMAP=1 make pnr` (static placer, router2 on two threads, seeds 2,
1, 3 and 4 side by side). 61,106 TRELLIS_COMB (73 %), 43,305 flip-flops,
156 of 208 DP16KD.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | router2 |
|---|---|---|---|---|---|---|
| 2 (committed) | 87.57 | 123.90 | 209.25 | 160.03 | 77.33 | best 1,184 overused (iteration 23), 17,565 at 64, stopped |
| 1, routed | **85.16** | **149.66** | **181.23** | **185.22** | **80.34** | 0 overused at iteration 64, 234 s |
| 3 | 85.67 | 120.93 | 187.79 | 144.26 | 75.81 | best 59 (iteration 77), 17,520 at 153, stopped |
| 4, routed | **74.97** | **150.97** | **172.29** | **178.25** | **80.63** | 0 overused at iteration 94, 342 s |

MHz; targets 100, 150, 150, 150 and 50. Bold figures are routed, the others
are nextpnr's estimates after placement. Hold is met on both routed seeds
(`flow/timing_report.py`: 0 hold violations). Two seeds now route, against
one before, and link B sclk, 140.0 MHz on the first routed image, reaches
185.2 and 178.2 MHz. Seed 1 misses sram_clk by 0.35 MHz and seed 4 meets it.
core_clk is met on neither.

```
ERROR: Max frequency for clock                '$glbnet$sram_clk': 149.66 MHz (FAIL at 150.01 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 85.16 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock             '$glbnet$link_b.sclk': 185.22 MHz (PASS at 150.01 MHz)
```

## What limits the routed seeds

nextpnr reports one path a clock, so `flow/routed_arcs.py` (new) writes the
routed netlist and the routed arc delays in the form that
`flow/setup_paths.py` reads, which then lists every failing core_clk endpoint
at 10 ns. Its cell delays are typical figures, and its worst path on seed 1
(11.85 ns) is within 0.11 ns of nextpnr's.

| | Seed 1 | Seed 4 |
|---|---|---|
| failing core_clk endpoints | 161 | 330 |
| by instance | replay 135, checker_a 19, mismatch log 2, decoder_a 2, decompressor_a 2, emulator link 1 | replay 276, decoder_b 32, checker_a 17, decompressor_a 3, decompressor_b 1, mismatch log 1 |
| main start points | `reads.candidate_take` (135, into `take_mask`, `chunk_left` and the served RAM's write address), `checker_a.crc_input` (17) | `replay.cmp_mismatch` (110, into `cmp_expected` and `cmp_actual`), `reads.build_attr` logic (39), `decoder_b.filter.copy_address` (32, into the group write registers), `checker_a.crc` (17) |

Seed 1's worst path is the mismatch log's register read, eight levels from
`bus_r_addr` with one net of 4.52 ns. Seed 4's is a compare path in the engine
(0.75 ns of logic, 12.58 ns of routing). The sram_clk path of seed 1 runs from
`rings.sram_down` across 11 columns into write FIFO B's load logic (6.68 ns).
Many of the remaining paths are single nets of 4 to 8 ns across the replay
region, which spans the whole upper part of the die in the picture
(`runs/2026-12-22-pnr-reset-copies-four-seeds.png`, seed 1, replay red).

## Fixes that followed

Each was run through its unit testbench, and the read side through the
replay scenarios (22 of 23, `dropped_reads` failing as before).

| Commit | Cause | Fix |
|---|---|---|
| `11c9dbb` | the take's empty test on 32 bits ahead of 160 enables | registered with the mask |
| `85b9694` | full decode of the mismatch log's register address | tree on the low five address bits, equivalence proved with yosys `equiv_simple` |
| `7fe9764` | 32-bit CRC step on the registered DW | the DW's share taken a cycle ahead (linearity proved with yosys `sat`) |
| `f95c5e5`, `d3c3c6a` | the filter copy's block RAM read and the compiled words crossing to the group registers | a register after the block RAM and a central register before the group copies, 20 cycles a pass |
| `8e2ae8e` | `sram_down` into both write paths | a copy for each write path |

## Crossing check

With the check's DCCA handling corrected (`cc2c85c`), seed 1 passes:
1,561 crossing pairs, 78 rows, 0 failures. Seed 4 fails on two rows by 0.04
and 0.09 ns:

```
FAIL C26-sram-reset-pins: 6.76 ns > 6.67 ns (board_rst_n_i$tr_io -> clocks.sram_reset_sync.chain_TRELLIS_FF_Q.LSR)
FAIL C26-pll-lock-sram: 6.71 ns > 6.67 ns (clocks.system_pll -> clocks.sram_reset_sync.chain_TRELLIS_FF_Q.LSR)
```

These are the asynchronous assertion paths of the SRAM reset synchronizer,
whose limit of one period the chapter allows without a correctness need. The
check run inside `make pnr` used the script and table as they were before
`cc2c85c` and reported 15 and 17 failures on seeds 1 and 4: the same two C26
rows on seed 4, the replay stop timer's and the `emu_clk` reset's routes
that no row listed, and the DCCA taken for a clock of its own.

## Not run

No bitstream was packed and no seed meets every clock. Seeds 2 and 3 were
stopped after router2 had diverged.
