# The port fault mends on four seeds

`e68a915` holds the compressor's sequence form behind a block-opening event,
the delay registers' reset to 11 taps and the ECC counts of used words only
(`e68a915`), and the replay engine's done flags per run and the 2-bit
`MATCHED` pulse (`128cba9`). The run is `make synth pnr` on a clean clone of
`e68a915`.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Result |
|---|---|---|---|---|---|---|
| 2 (committed) | 112.4 | 190.3 | 179.5 | 183.4 | 83.0 | all met |
| 1 | 104.8 | 184.7 | 194.0 | 181.6 | 83.8 | all met |
| 3 | 109.2 | 183.9 | 187.8 | 188.5 | 84.3 | all met |
| 4 | 105.4 | 186.5 | 200.7 | 188.0 | 86.5 | all met |

MHz, targets 100, 150, 150, 150 and 50. Hold is met on every seed, the
crossing check gives `2905 crossing source-to-endpoint pairs, 78 rows, 0
failures` and the I/O check `155 pins: 150 with their registers in their I/O
cells, 2 in the fabric by plan, 3 clock inputs, 0 failures` on each, and
each seed packs a bitstream.

```
committed seed met: 1, other seeds met: 3
```

The image takes 63,395 TRELLIS_COMB (76 % of the LUT4 sites), 44,566
flip-flops and 159 DP16KD, against 62,467, 44,184 and 159 on `576b024`; most
of the growth is the decompressors' ECC report queues and the ring
manager's reader counts. The crossing pairs rose from 1,561 because the
host port's ECC snapshot, which crosses by its toggle handshake (row C21),
now feeds the core-side sums and the last-address choice, so more endpoints
read it; every pair is within its row's bound.

core_clk keeps 4.8 % of margin on seed 1, where the worst path (9.54 ns)
runs from the engine's issue pipeline into `queue_issued`, and 5.4 % on
seed 4, where it runs through the read side's sequencer state into its age
front (9.49 ns). On `576b024` seed 4 kept 1.1 %. sram_clk keeps 22.6 to
26.9 %.

The picture is seed 2's placement (`flow/placement_png.py`).

Not run here: simulation of the routed netlists.
