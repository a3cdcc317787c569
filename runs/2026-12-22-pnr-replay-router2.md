# Place and route with the restructured replay engine: the image fits, no seed routes

Two four-seed runs were made after the replay engine and its read side were
restructured. Commit `6c331e5` was synthesized and placed and routed from a
clean checkout with `make synth` and `make pnr` (seeds 2, 1, 3 and 4 side by
side, the default router). Commit `09f8f5d`, whose RTL is that of `696142e`,
was run the same way after `flow/pnr.sh` moved to router2 on two threads.
Neither run finished routing, so no seed has a routed netlist, a timing
report after routing, a crossing check or a bitstream, and the sign-off rule
(committed seed and one other) is not met.

| Figure | `d01f977` (before) | `6c331e5` | `696142e` |
|---|---|---|---|
| TRELLIS_COMB after packing | 80,000 (95 %) | 61,962 (74 %) | 62,259 (74 %) |
| flip-flops | | 54,672 | 54,793 |
| DP16KD | 146 | 152 | 153 |
| core_clk estimate after placement, MHz (target 100) | 40.3 to 42.7 | 46.3 to 51.0 | 46.9 to 55.4 |
| sram_clk estimate, MHz (150) | 84.4 to 114.9 | 107.5 to 126.3 | 101.2 to 111.2 |
| link A sclk estimate, MHz (150) | 89.4 to 113.3 | 114.6 to 172.8 | 133.2 to 162.4 |
| link B sclk estimate, MHz (150) | 98.8 to 124.7 | 80.5 to 169.2 | 91.4 to 136.2 |
| emu_clk estimate, MHz (50) | 57.3 to 66.7 | 57.7 to 77.6 | 63.5 to 77.3 |
| router | default | default | router2, two threads |
| overused when stopped | 274,320 to 338,534 arcs | 90,445 to 224,378 arcs | 19,278 to 22,113 wires |

Estimates by seed on `696142e` (MHz):

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk |
|---|---|---|---|---|---|
| 2 (committed) | 55.42 | 110.19 | 133.21 | 125.60 | 70.90 |
| 1 | 53.38 | 110.19 | 136.30 | 120.98 | 67.07 |
| 3 | 46.86 | 111.19 | 153.92 | 136.20 | 63.54 |
| 4 | 52.86 | 101.20 | 162.36 | 91.42 | 77.33 |

```
Info: 	        TRELLIS_COMB:   62259/  83640    74%
Info: Max frequency for clock                '$glbnet$core_clk': 55.42 MHz (FAIL at 100.00 MHz)
Info:     iter=17 wires=1477111 overused=20409 overuse=20754 archfail=NA
```

The default router on `6c331e5` spent 30 to 35 minutes routing each seed
(1,829 to 2,101 s on its own clock) and still had 90,000 to 224,000 arcs
overused, falling a few percent every ten minutes, so the runs were stopped
58 minutes after they started. A trial of router2 on the same netlist (seeds
2 and 1, otherwise the same options) reached 11,526 overused wires at its
twelfth iteration and then rose again to 16,317 by the eighteenth, and the
run of `696142e` with router2 stayed between 17,000 and 22,000 overused
wires from its tenth iteration on (seed 2 at 20,409 after 17 iterations,
seed 1 at 20,988 after 14, seed 3 at 19,278 after 15 and seed 4 at 22,113
after 13), and was stopped about an hour after it started.

Cause. The replay engine is now a third of its first size, but out of
context it still reaches only 113.3 MHz against 133.3, and the whole image
at 74 % of the LUT4 sites congests. The placement picture (seed 2 of
`696142e`, one colour per top-level instance, the replay engine in red)
shows why the capture clocks suffer as well: the placer spreads the engine
over the left and centre of the die, and the receivers and decoders, whose
pins are on the left edge, are pushed into a band 70 columns wide around it
(receiver B's cells span columns 3 to 76). A placement-only trial with
rectangular regions for the receivers and decoders on the left and the
engine in the centre was tried on seed 2 of `696142e` with `--no-route`
(rectangular regions from a pre-place script: receivers in columns 1 to 20,
decoder B in the upper left, decoder A in the lower left, the replay engine
in columns 45 to 104 of the upper rows). Neither placer finished: the static
placer sat in its strict legalisation for 20 minutes and the HeAP placer in
its first analytical iteration for over 15, so both were stopped. The cause is
the engine's region: it holds block RAM rows 22 and 46 with 25 DP16KD sites
each in its columns, 50 in all, against the 83 block RAMs of the engine and
its read side (counted from the sites of the free placement afterwards). A
region for the engine must span three of the four block RAM rows. The
regions are not part of the flow.

![placement](2026-12-22-pnr-replay-router2.png)

Not checked: the critical paths after placement (nextpnr writes its critical
path report only after routing), the crossing check on a routed image with
replay, and the interface budgets against routed pin delays.
