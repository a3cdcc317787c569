# Engine path cuts in the full image: all four seeds of 03c3027 meet sign-off

The engine's path cuts of `a621a80` (`runs/2026-12-23-engine-ooc-depth.md`)
bring the engine with its read side to 137.1, 140.0 and 138.1 MHz out of
context. The full image was placed and routed with them twice, each time on
seeds 2, 1, 3 and 4 side by side with the flow of `make pnr` (`--placer
static`, router1).

## a621a80

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk |
|---|---|---|---|---|---|
| 2 (committed) | 103.38 | 183.22 | 219.68 | **149.37** | 91.22 |
| 1 | 107.02 | 176.52 | 158.60 | 178.06 | 90.24 |
| 3 | 108.65 | 182.12 | 197.08 | 199.72 | 85.18 |
| 4 | 113.12 | 183.79 | 184.88 | 203.87 | 90.05 |

Seeds 1, 3 and 4 met every clock, hold and the crossing check; seed 2 missed
link B sclk by 27 ps, so sign-off was not met. Its path began at the record
FIFO's copy of the sclk reset, which the placer had put beside the
synchronizer, 39 rows from its five loads:

```
Info:    routing  2.75  3.14 Net link_b.datapath.fifo_rst (7,24) -> (18,63)
Info: 1.48 ns logic, 5.22 ns routing
```

`03c3027` passes the reset through one more stage in two copies, one for the
receiver and one for the FIFO, so the FIFO's copy has a flop of its own
between the synchronizer and the space test.

## 03c3027

60,889 TRELLIS_COMB (72 %), 43,393 flip-flops, 156 DP16KD, 8 DCCA.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Hold | Crossing check | router1 |
|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 114.55 | 178.73 | 203.00 | 164.39 | 88.13 | met | 0 failures | 592 s |
| 1 | 110.57 | 182.38 | 194.82 | 178.41 | 89.28 | met | 0 failures | 475 s |
| 3 | 116.89 | 165.84 | 197.90 | 211.28 | 85.35 | met | 0 failures | 603 s |
| 4 | 110.52 | 185.32 | 210.26 | 190.15 | 80.66 | met | 0 failures | 644 s |

MHz against 100 (core_clk), 150 (sram_clk, both sclk) and 50 (emu_clk); the
placement estimates of core_clk were 86.4, 90.8, 86.2 and 78.3 MHz. Every
seed meets every clock, hold and the crossing check and packed its
bitstream, and the committed seed 2 has 14.6 % of core_clk margin, against
2.8 % on `6f163f4`. The SRAM reset's asynchronous assertion takes 4.28 to
5.19 ns against 6.67.

```
Info: Max frequency for clock                '$glbnet$core_clk': 114.55 MHz (PASS at 100.00 MHz)
1561 crossing source-to-endpoint pairs, 78 rows, 0 failures
committed seed met: 1, other seeds met: 3
```

The last line is the rule of `flow/pnr_seeds.sh` applied to the four run
directories. The worst core_clk paths are ring checker A's and B's pending
words into their CRC input (8.7 and 9.0 ns on seeds 2 and 1, three quarters
routing) and the read side's slot index (8.6 ns on seed 3).

## Not run

No simulation of the routed netlists. The picture is seed 2 of `03c3027`.
