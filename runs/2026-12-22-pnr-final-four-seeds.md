# Four seeds on the final RTL of the session: no seed routes

The RTL of commit `95b32e0` (every unit meets its out-of-context target,
boundary registers from `1da33c7`, `9138efc`, `ad4838d` and `423b91c`, core
reset on a primary clock net) was synthesized on a clean clone and placed
and routed with the flow of `16cd1a9`: `sh flow/pnr_seeds.sh 2 1 3 4`, static
placer, router2 on two threads, no region constraints. `sh
flow/place_estimate.sh 2` placed seed 2 once more on one thread for the path
analysis. A run of the same RTL with the receivers' regions of `95b32e0` was
stopped after placement and is compared in `doc/floorplan.rst`.

63,527 TRELLIS_COMB (75 %), 57,412 flip-flops (68 %), 153 of 208 DP16KD.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | overused wires, lowest and last |
|---|---|---|---|---|---|---|
| 2 (committed) | 69.29 | 119.40 | 128.70 | 134.63 | 80.53 | 29,716 (iteration 9), 34,726 (12) |
| 1 | 59.94 | 95.76 | 113.25 | 128.22 | 66.72 | 28,647 (8), 29,742 (10) |
| 3 | 58.48 | 116.28 | 110.23 | 128.68 | 81.56 | 30,469 (9), 31,470 (10) |
| 4 | 50.72 | 79.32 | 121.89 | 128.21 | 72.49 | 26,150 (9), 28,540 (12) |

Estimates after placement, MHz; targets 100, 150, 150, 150 and 50. The
router fell from about 105,000 overused wires to 26,000 to 30,000 within
eight or nine iterations and then rose again on every seed, so the runs were
stopped after about 45 minutes of routing. The RTL of `696142e` with only the
global reset had stayed near 18,600 (`runs/2026-12-22-pnr-boundary-four-seeds.md`).
Since then the image has gained about 2,600 flip-flops and 1,300 LUT4, most
of them registers added for timing, and the router is left with more overuse,
not less.

On the placement estimates of seed 2 the failing core_clk endpoints fell to
1,416 (2,772 on `a30ccee`, 15,217 on `696142e`): replay engine 790,
decompressor B 316, decoder A 129, decompressor A 100, emulator link 55,
decoder B 26.

```
endpoints 106084, failing 1416 at 10.00 ns
13.30 ns to replay.expiry_steady_TRELLIS_FF_Q_1.DI
   0.37  emulator_link.datapath.receive.posted_fifo.fifo.read_open  from [109, 11]
13.25 ns to replay.reads.block_pointer_TRELLIS_FF_Q_1_DI_LUT4_C_Z_TRELLIS_FF_DI.DI
13.13 ns to decoder_a.filter.match_TRELLIS_FF_Q_15.DI
   6.63  decoder_a.filter.chunk_miss[4]  from [16, 69]
12.79 ns to emulator_link.datapath.receive.nonposted_fifo.fifo.stages_full_TRELLIS_FF_Q.DI
12.62 ns to replay.cc_done_TRELLIS_FF_Q.DI
```

The worst paths run from the emulator link's receive FIFOs into the engine,
between the engine's loader and the read side's block pointer (7.1 ns of one
net across 40 rows), and inside decoder A's filter, whose chunk and match
registers lie 70 columns apart because the decoder's 10,533 flip-flops are
spread over most of the die. The picture (seed 2, the placement-only run)
shows the replay engine (red) across the upper two thirds, decoder A (green)
along the bottom and decoder B (blue) in the upper left.

![placement, seed 2](2026-12-22-pnr-final-four-seeds.png)

Not run: routing to completion, timing after routing, the crossing check on
a routed image with replay, the bitstream.
