# All four seeds of 6f163f4 meet sign-off

`6f163f4` maps the engine's free-tag search (lowest word with a free tag,
then the lowest tag in it) as a two-level tree instead of the loop that
yosys had made into a chain of fourteen LUTs, the one endpoint on which seed 1
of `8c69050` missed core_clk (`runs/2026-12-23-pnr-sign-off-four-seeds.md`).
Seeds 2, 1, 3 and 4 were placed and routed side by side with the flow of
`make pnr` (`--placer static`, router1).

## Four seeds

61,049 TRELLIS_COMB (72 %), 43,598 flip-flops, 156 DP16KD, 8 DCCA.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Hold | Crossing check | router1 |
|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 102.81 | 186.12 | 176.49 | 198.26 | 83.92 | met | 0 failures | 467 s |
| 1 | 113.78 | 170.21 | 206.91 | 189.86 | 83.70 | met | 0 failures | 646 s |
| 3 | 117.08 | 186.29 | 193.84 | 198.29 | 87.06 | met | 0 failures | 513 s |
| 4 | 112.26 | 169.26 | 199.88 | 200.76 | 88.79 | met | 0 failures | 747 s |

MHz against 100 (core_clk), 150 (sram_clk, both sclk) and 50 (emu_clk); the
placement estimates of core_clk were 83.6, 88.1, 92.3 and 86.5 MHz. Every
seed meets every clock, hold and the crossing check and packed its
bitstream. The SRAM reset's asynchronous assertion takes 3.65 to 5.01 ns
against 6.67.

```
Info: Max frequency for clock                '$glbnet$core_clk': 102.81 MHz (PASS at 100.00 MHz)
1561 crossing source-to-endpoint pairs, 78 rows, 0 failures
committed seed met: 1, other seeds met: 3
```

The last line is the rule of `flow/pnr_seeds.sh` applied to the four run
directories.

## Margin

The committed seed has the least core_clk margin, 2.8 %. Its worst path
starts at decompressor B's `literal_dw` (9.73 ns, 2.72 ns logic and 7.01 ns
routing).

## Not run

No simulation of the routed netlists. The picture is seed 2.
