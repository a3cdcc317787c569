# The changed replay rules on four seeds

`576b024` holds the read side's gate per captured completion and its own
`READ_PARTIAL` timer per read (`9bd6dc3`), the engine's tag closing rule and
completion staging (`a4fc095`) and the loader that lets captured completions
pass a waiting upstream record (`576b024`), with the SRAM region of
`d9953ce` and the build identification of `f05295e`. The run is `make synth`
and `make pnr` on a clean clone of `576b024`. Later commits up to `23a3d7d`
change only the testbenches and documents.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Result |
|---|---|---|---|---|---|---|
| 2 (committed) | 105.0 | 206.3 | 168.2 | 174.2 | 92.9 | all met |
| 1 | 104.3 | 200.0 | 202.7 | 208.7 | 84.0 | all met |
| 3 | 108.9 | 191.8 | 177.7 | 174.6 | 86.1 | all met |
| 4 | 101.1 | 190.6 | 191.0 | 200.9 | 82.5 | all met |

MHz, targets 100, 150, 150, 150 and 50. Hold is met on every seed, the
crossing check gives `1561 crossing source-to-endpoint pairs, 78 rows, 0
failures` and the I/O check `155 pins: 150 with their registers in their I/O
cells, 2 in the fabric by plan, 3 clock inputs, 0 failures` on each, and
each seed packs a bitstream.

```
committed seed met: 1, other seeds met: 3
```

The image takes 62,467 TRELLIS_COMB (75 % of the LUT4 sites), 44,184
flip-flops and 159 DP16KD, against 61,489, 43,600 and 158 on `d9953ce`.
sram_clk keeps 27 to 38 % of margin on the four seeds. core_clk keeps only
1.1 % on seed 4 and 4.3 to 8.9 % on the others, against 9.8 to 18.8 % on
`89b73dd`. The worst path of seed 4 runs from the core reset's DCCA through
the engine's timer freeze decision to the enable of `timer_now`, 9.89 ns of
which 8.42 are routing, and that of seed 2 from the issue pipeline's valid to
the issued flags of the queue, 9.52 ns:

```
Info:    routing  1.40  9.02 Net replay.timers_free_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z[1] (51,33) -> (51,56)
Info:    routing  0.70  9.89 Net replay.timers_free_LUT4_B_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z (51,56) -> (47,56)
Info: 1.48 ns logic, 8.42 ns routing
```

Out of context the engine with its read side reaches 130.1, 128.1 and 133.1
MHz on seeds 1 to 3 against 133.3 on the same RTL, so the margins of the
full image are thinner than before, and the next RTL change needs its own
four-seed run.

![placement of seed 2](2026-12-23-pnr-replay-rules-four-seeds.png)

Not checked: the routed netlists were not simulated.
