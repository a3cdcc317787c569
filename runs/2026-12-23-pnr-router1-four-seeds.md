# router1: every seed routes, core_clk met on all four

The image of `9d9dec5` (synthesized from the tree of `6caf695`, the same RTL)
placed as before with `--placer static` and routed with router1 instead of
router2 (`bf6524b`). On every commit since replay went in, router2 diverged
on seeds 2 and 3: its overuse fell to a few hundred wires by iteration 36 and
then grew again (270 at best on seed 2 of `9d9dec5`).

## Cause

router2 multiplies an arc's congestion cost by `1 - crit^2`, with a floor of
0.05, so the most critical arcs see a twentieth of the congestion that others
see. With core_clk failing at placement (80 to 93 MHz estimated), many arcs
are critical, and each detour makes more of them critical. The heatmaps of
seed 2 show the overuse growing in one block of the replay region (x 56 to
100, y 8 to 48) on span-2 and span-6 wires. router1 does not weigh
congestion by criticality. It finished every seed in 8 to 10 minutes.

## Four seeds

Seeds 2 and 3 were routed first, seeds 1 and 4 after them, each with
`ROUTER=router1 sh flow/pnr.sh SEED`; 60,917 TRELLIS_COMB (72 %), 43,592
flip-flops, 156 DP16KD.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Hold | Crossing check | router1 |
|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 110.95 | 197.04 | **147.60** | 202.92 | 86.97 | met | 0 failures | 512 s |
| 1 | 113.17 | 191.98 | 167.28 | 173.64 | 89.81 | met | **2 failures** (C26) | 518 s |
| 3 | 110.06 | 197.12 | 189.39 | 176.58 | 82.16 | met | **2 failures** (C26) | 613 s |
| 4 | 106.48 | 187.79 | 187.23 | 213.49 | 84.20 | met | 0 failures | 492 s |

MHz against 100 (core_clk), 150 (sram_clk, both sclk) and 50 (emu_clk). The
placement estimates of core_clk were 90.0, 86.6, 93.2 and 80.1 MHz. Seed 4
meets every clock, hold and the crossing check, and seeds 1, 3 and 4 packed
bitstreams. The committed seed 2 misses link A sclk, so sign-off is not met.

```
Info: Max frequency for clock                '$glbnet$core_clk': 110.95 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock             '$glbnet$link_a.sclk': 147.60 MHz (FAIL at 150.01 MHz)
FAIL C26-sram-reset-pins: 6.94 ns > 6.67 ns (board_rst_n_i$tr_io -> clocks.sram_reset_sync.last_stage[0].stage.LSR)
```

## What limits it

- Seed 2, link A sclk: the framer's entry register, six LUT levels from
  `in_record` through `start_now` to the entry's set/reset input, 1.76 ns
  logic and 5.01 ns routing. This is the receiver's out-of-context miss.
- Seeds 1 and 3, C26: the SRAM reset synchronizer is placed by its loads in
  the middle of the die (X60 to X68, Y48), about a hundred tiles from the
  reset pin (X6/Y0) and the PLL (X1/Y4), so its asynchronous assertion takes
  6.81 to 6.94 ns against the 6.67 ns of the crossings chapter. The core
  synchronizer sits by its DCCA at the top edge and takes 4.65 to 5.72 ns.
- core_clk on seed 2 is limited by decompressor B's parse state (9.0 ns, 72 %
  routing).

## Not run

No netlist simulation of these images. The picture is seed 2.
