# Registers at every failing path of the estimates: core_clk estimates rise, routing gets worse

Before this round the RTL of `ff4f05f` (tree of `703c449`) was placed once
more on seed 2 and routed with router2 and its heatmap, to find out where the
router runs short. `make place-estimate` gave core_clk 66.53 MHz with 1,481
failing endpoints at 10 ns (replay 503, decoder_b 339, decompressor_b 313,
decompressor_a 145, spi 51, decoder_a 50, registers 31, compressor_a 22,
mismatch_log 15). That diagnostic route ran with `--timing-allow-fail` so
that it could not stop on timing, and it was stopped at iteration 12. It is
not a sign-off run.

```
Info:     iter=8 wires=1509076 overused=28988 overuse=29505 archfail=NA
Info:     iter=12 wires=1548464 overused=33358 overuse=33965 archfail=NA
```

`python3 flow/route_congestion.py` on the heatmaps shows that the shortage
is not one hot spot. At iteration 8 the router used 75 % of the device's
span-2 wires (H02 144,081 of 191,008) and 65 % of the span-6 wires, and at
iteration 12 79 % and 72 %, with the overused wires spread over every general
wire type. `python3 flow/wirelength.py` splits the placement's 602,494 units
of half-perimeter wire among the units: replay engine 31.0 %, decoder A
11.8 %, decoder B 10.4 %, decompressors 10.6 %, compressors 11.0 %, nets
between units 11.8 %. In each decoder the filter's shadow and active term
sets (8,192 flip-flops) and the header broadcast to them take 55 % of its
wire. The same netlist placed without timing-driven placement (`--no-tmdriv`)
had 597,850 units of wire, 0.8 % less, so the timing weights are not the
cause. The register file's read multiplexer was the largest contributor to
the most congested window (x 64 to 87, y 40 to 55).

## What changed

Each path that failed on the estimates was cut at its cause, in
`12a3d30` to `eb1d9ac`: the ring writers' ready from a flop, the scan map
load and the mismatch log head from registers, the filter in five stages
with a header copy per group of four terms, the decompressor output in two
alternating slots with the fork deciding from flops only, run and flush
copies per register group in the engine and read side, and the register
file's read words picked next to each source unit. `make test` passes on a
clean clone of `827b89a` with an empty HOME and six jobs (797 s, 9 steps).

## Four seeds on `827b89a`

`ROUTE_HEATMAP=1 make pnr` (static placer, router2 on two threads, seeds 2,
1, 3 and 4 side by side). 63,442 TRELLIS_COMB (75 %), 59,909 flip-flops
(71 %, 57,428 before), 154 of 208 DP16KD.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | overused wires, lowest and last |
|---|---|---|---|---|---|---|
| 2 (committed) | 79.18 | 84.53 | 145.45 | 121.89 | 71.46 | 41,650 (iteration 6), 57,261 (12) |
| 1 | 60.98 | 108.26 | 72.60 | 90.40 | 71.25 | 47,233 (6), 68,413 (12) |
| 3 | 75.77 | 111.19 | 117.12 | 102.51 | 69.03 | 46,260 (6), 56,796 (11) |
| 4 | 70.75 | 100.30 | 80.57 | 103.18 | 67.00 | 37,486 (7), 59,714 (14) |

Estimates after placement, MHz; targets 100, 150, 150, 150 and 50. Every
seed's router rose again after its sixth or seventh iteration, so the runs
were stopped after about 25 minutes of routing, and `flow/pnr_seeds.sh`
reported no routed seed.

| Seed 2 | `703c449` | `827b89a` |
|---|---|---|
| core_clk estimate, MHz | 66.53 | 79.18 |
| failing core_clk endpoints at 10 ns | 1,481 | 274 |
| half-perimeter wire | 602,494 | 704,959 |
| decoder B's own wire | 62,880 | 119,839 |
| lowest overused wires | 28,988 | 41,650 |
| span-2 wires used at iteration 12 | 79 % | 81 % |

The failing endpoints fell to 274 (replay 84, decoder_b 82,
decompressor_a 45, link_a 37, decoder_a 15, checker_a 6, registers 3,
link_b 1, decompressor_b 1), with the worst at 12.07 ns
(`decompressor_a.fetch_blocks` enable, 3.97 ns of one net across 34 rows).
But the placement needs 17 % more wire, and every seed's router has more
overuse than the four seeds of `95b32e0` (26,150 to 30,469 at best). The
placer spread decoder B over columns 24 to 106 and rows 8 to 80 (picture,
decoder B green), and sram_clk fell to 84.53 MHz on seed 2 because one of
the ring arbiter's LUTs was put at [13, 13], 8.56 ns of wire from the
rest of the ring manager. The unit's wire varies by 10 % or more between
placements of nearly the same netlist (the placements made while each of
these changes was tested alone had 598,709 to 675,096 units), but the four
seeds agree that this netlist routes worse.

## Region trial

The decoders were held in two rectangles on the left half of the die
(decoder B columns 2 to 70 and rows 2 to 45, decoder A rows 48 to 93) with a
pre-place script, seed 2, placement only. The placement needed 791,508 units
of wire against 704,959 without the rectangles, and core_clk fell to 70.22
MHz with 977 failing endpoints (722 of them in the engine, whose cells
spread over columns 21 to 112 against 32 to 101), while sram_clk rose to
109.47 MHz and link B's sclk to 142.21 MHz. It was not taken further
(`doc/floorplan.rst`).

## Diagnostic: four filter terms

To measure how much of the demand the term sets carry, the RTL of `827b89a`
was synthesized once with `chparam -set FILTER_TERMS 4 capture_decoder`
(four terms per filter instead of the sixteen that the specification
requires; a diagnostic netlist only) and placed and routed on seed 2 with
`--timing-allow-fail` and the heatmap. It packed into 59,319 TRELLIS_COMB and
45,761 flip-flops, the placement needed 473,443 units of wire (33 % less),
and the core_clk estimate was 79.26 MHz. router2 came down to 1,243 overused
wires at iteration 23, with 61 % of the span-2 wires used, and then rose to
2,715 by iteration 39, when it was stopped.

```
Info:     iter=23 wires=1271915 overused=1243 overuse=1250 archfail=NA
Info:     iter=39 wires=1288532 overused=2715 overuse=2732 archfail=NA
```

So the term sets account for most of the shortage, but even without twelve
of each decoder's sixteen terms the router does not converge.

## Cause and next step

The image with replay asks for more wire than the device has in its
general routing, and the path-level registers of this round cut the
failing paths but added wire. Core_clk with replay has now been missed by
four different attempts (restructured engine tables, boundary registers,
region constraints, and registers at every failing path). What limits it
is the total wire demand: the engine's 84 block RAMs, which need two of
the four block RAM rows and so spread the engine across the die, and the
decoders' term sets, 8,192 weakly connected flip-flops each, which the
placer spreads into every other unit's area. Cutting those two is a change
of the architecture (fewer, deeper engine tables; the shadow term set in
RAM with the decoder's input held for the copy) and was not made in this
round.

![placement, seed 2 of 827b89a](2026-12-22-pnr-path-registers-four-seeds.png)

Not run: routing to completion, timing after routing, the crossing check on
a routed image with replay, the bitstream.
