# The set-aside buffer on four seeds

`204a717` adds the set-aside buffer of captured completions to the replay
engine and the load cancel to the read side, on top of the port fault mends
of `e68a915` (`runs/2026-12-24-pnr-port-faults-four-seeds.md`). The run is
`make synth pnr` on a clean clone of `204a717`.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Result |
|---|---|---|---|---|---|---|
| 2 (committed) | 106.8 | 186.9 | 200.8 | 203.4 | 81.5 | all met |
| 1 | 102.6 | 190.4 | 190.0 | 199.9 | 82.1 | all met |
| 3 | 106.0 | 193.7 | 215.0 | 178.7 | 84.3 | all met |
| 4 | 114.9 | 169.4 | 204.0 | 200.6 | 84.0 | all met |

MHz, targets 100, 150, 150, 150 and 50. Hold is met on every seed, the
crossing check gives `2905 crossing source-to-endpoint pairs, 78 rows, 0
failures` and the I/O check `155 pins: 150 with their registers in their I/O
cells, 2 in the fabric by plan, 3 clock inputs, 0 failures` on each, and
each seed packs a bitstream.

```
committed seed met: 1, other seeds met: 3
```

| Commit | TRELLIS_COMB | Flip-flops | DP16KD | core_clk, seeds 2, 1, 3, 4 |
|---|---|---|---|---|
| `e68a915` | 63,395 | 44,566 | 159 | 112.4, 104.8, 109.2, 105.4 |
| `204a717` | 65,435 | 45,093 | 163 | 106.8, 102.6, 106.0, 114.9 |

The buffer takes 2,040 more TRELLIS_COMB (78 % of the LUT4 sites now) and
4 DP16KD. core_clk keeps only 2.6 % of margin on seed 1, whose worst path
runs from the set-aside buffer's due flags into its resend choice (6.8 ns of
routing and 2.9 ns of logic). On seed 4 the worst core path is in
decompressor A, from its parse state into the clock enable of its parsed
data (6.9 ns of routing). sram_clk keeps 12.9 % on seed 4 and 24.6 to
29.1 % on the others.

Out of context, `flow/ooc.py replay_engine` on a clean clone of `204a717`
gives 122.0, 125.4 and 121.1 MHz on seeds 1 to 3 against 133.3, where
the RTL of `e68a915` (a clean clone of `89d768f`) gave 117.8, 131.1 and 134.0; both miss.

The picture is seed 2's placement (`flow/placement_png.py`).

Not run here: simulation of the routed netlists.
