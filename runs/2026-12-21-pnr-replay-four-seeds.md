# Four seeds with replay: no seed routes

Commit `d01f977` (replay wired in, before the engine fixes of `0e8377e`) was
synthesized and placed and routed with `make synth` and `sh
flow/pnr_seeds.sh 2 1 3 4` from a clean checkout, each seed stopped by
`flow/pnr.sh` after 50 minutes. All four seeds were still routing with over
270,000 arcs overused, so none has a routed netlist, a crossing check or a
bitstream, and the sign-off rule (committed seed and one other) is not met.

| Figure | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk estimate after placement, MHz (target 100) | 40.8 | 42.0 | 40.3 | 42.7 |
| sram_clk estimate, MHz (150) | 84.4 | 101.8 | 97.5 | 114.9 |
| link A sclk estimate, MHz (150) | 89.4 | 108.3 | 113.3 | 101.9 |
| link B sclk estimate, MHz (150) | 111.7 | 98.8 | 124.7 | 98.8 |
| emu_clk estimate, MHz (50) | 62.7 | 66.7 | 57.3 | 66.5 |
| arcs overused when stopped | 274,556 | 307,310 | 274,320 | 338,534 |

```
Info: 	        TRELLIS_COMB:   80000/  83640    95%
committed seed met: 0, other seeds met: 0
```

The cause is the one found in the first trial
(`runs/2026-12-21-pnr-replay-trial.md`): the replay engine and its read side
take 36,463 LUT4 out of context and reach 79.3 MHz there, so the image fills
95 % of the LUT4 sites and the router cannot resolve the congestion. The
capture clocks lose their margin too, because the placer spreads the capture
path around the engine. The engine fixes of `0e8377e` add a little logic
and were not placed.

The fix belongs in the engine: one registered write port per table instead
of flip-flop arrays written from up to six places, tables that are read one
entry at a time moved into LUT RAM or block RAM, and a register after every
table lookup before a decision. No placement picture was made, because no
seed finished routing.
