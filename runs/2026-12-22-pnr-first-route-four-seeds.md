# Paths cut at their cause: the first routed image with replay

After the compiled filter (`runs/2026-12-22-pnr-compiled-filter-four-seeds.md`)
the failing paths of seed 2's placement estimates were cut at their cause in
`890f782` (compressor ready, decompressor flags, register file host posts,
ring manager written-burst counters), `7a552d0` (replay read side: load,
pick, slot flags, completion room, tag age RAM) and `477085e` (mismatch log
room from a level register, completion walk decisions, queue compares). Each
change passed its unit testbenches and the replay scenarios (22 of 23, with
`dropped_reads` failing as before, known issue 3).

## Four seeds on `477085e`

`ROUTE_HEATMAP=1 make pnr` (static placer, router2 on two threads, seeds 2,
1, 3 and 4 side by side). 61,124 TRELLIS_COMB (73 %), 43,303 flip-flops,
156 of 208 DP16KD.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | router2 |
|---|---|---|---|---|---|---|
| 2 (committed) | 81.63 | 113.29 | 128.68 | 204.71 | 80.92 | best 1,363 overused (iteration 27), rising |
| 1 | 88.32 | 132.89 | 166.78 | 150.26 | 76.26 | best 885 (25), rising |
| 3, routed | **71.32** | **156.20** | **163.11** | **139.96** | **76.80** | 0 overused at iteration 149, 353 s of router2 |
| 4 | 89.25 | 119.15 | 166.78 | 141.06 | 79.55 | 2 overused (143), then rising |

MHz; estimates after placement, except seed 3's bold figures, which are
routed; targets 100, 150, 150, 150 and 50. Seed 3 is the first image with
replay that routes. Its hold is met everywhere, and sram_clk, link A sclk and
emu_clk meet their targets. The seeds that did not finish were stopped.

```
ERROR: Max frequency for clock             '$glbnet$link_b.sclk': 139.96 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock             '$glbnet$link_a.sclk': 163.11 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$emu_clk_i$TRELLIS_IO_IN': 76.80 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock                '$glbnet$sram_clk': 156.20 MHz (PASS at 150.01 MHz)
ERROR: Max frequency for clock                '$glbnet$core_clk': 71.32 MHz (FAIL at 100.00 MHz)
```

## What limits the routed seed

core_clk is limited by routing detours in the engine's region, not by logic.
The worst path has 0.94 ns of logic and 13.09 ns of routing, 9.89 ns of it
on one net that spans only 33 columns:

```
clk-to-q  0.40  0.40 Source replay.te_TRELLIS_FF_Q_4.Q
 routing  9.89 10.29 Net replay.te[3] (54,30) -> (87,28)
   logic  0.18 10.47 Source replay.entry_kind_parity.3.6$DPRAM_COMB1.F
 routing  2.43 13.72 Net replay.entry_kind_parity.3.4_DO_1_LUT4_B_Z[1] (87,29) -> (85,33)
```

`te` addresses one of the replicated read ports of the engine's entry kind
table, so the congestion that every seed shows in this region turns into
detours once the router resolves it. The placement estimate of this path was
about 84 MHz. link B sclk is limited by the receiver's `sclk_rst`, which
crosses from the receiver at (7,38) to the record FIFO's write side at
(51,56) in 2.92 ns.

## Crossing check on the routed seed

`python3 flow/check_crossings.py` on seed 3: 17,179 crossing source-to-endpoint
pairs, 78 rows, 16 failures. Row C37 (link reset from the core) matches no
routed crossing, because its pattern names `clocks.core_reset_sync`, while
the core reset now reaches the emulator link's reset synchronizer and the
`emu_link_rst_n_o` pin from the global reset net
(`clocks.core_reset_global`), and the replay stop timer drives the same two
places. These routes, and the one from the `emu_clk` reset synchronizer to
that pin, are unlisted (13 failures). The global reset net also
reaches `mismatch_log.log_written` as data in 14.74 ns, which is unlisted,
and row C26-pll-lock-sram (PLL lock into the SRAM reset synchronizer) takes
7.29 ns against its 6.67 ns bound.

## Not run

No bitstream was packed, because timing is not met, and no seed meets every
clock. The picture (`runs/2026-12-22-pnr-first-route-four-seeds.png`) is the
routed seed 3 (replay red, compressors green and blue, decoders orange and
purple).
