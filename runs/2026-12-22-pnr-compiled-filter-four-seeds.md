# Compiled filter term sets: a third less wire, the router nearly converges

On `827b89a` the router ran short of wire over the whole die, and the two
decoders took 22 to 29 % of the placement's wire, most of it for the
filter's shadow and active term sets (8,192 flip-flops per decoder) and the
header copies that fed them. Commit `71c06c5` compiles the active set into two
banks of 176 LUT RAMs per decoder (one bit per term, 3-bit header chunk and
chunk value) and keeps the shadow set in block RAM (`doc/spec_decoder.rst`,
Capture filter). `d34e16f` then fixes the commit rule after its review (F1 in
`doc/design_review.rst`), which does not change the netlist's size.

## Four seeds on `71c06c5`

`ROUTE_HEATMAP=1 make pnr` (static placer, router2 on two threads, seeds 2,
1, 3 and 4 side by side). 61,145 TRELLIS_COMB (73 %), 43,195 flip-flops
(51 %, 59,909 before), 156 of 208 DP16KD.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | overused wires, lowest and last |
|---|---|---|---|---|---|---|
| 2 (committed) | 82.42 | 83.65 | 144.38 | 122.82 | 87.03 | 227 (iteration 40), 5,564 (97) |
| 1 | 91.70 | 107.40 | 197.20 | 150.90 | 79.56 | 361 (32), 7,042 (77) |
| 3 | 86.90 | 99.45 | 202.14 | 135.15 | 76.99 | 1,311 (22), 6,601 (44) |
| 4 | 71.06 | 117.04 | 192.49 | 107.23 | 73.09 | 157 (45), 3,619 (94) |

Estimates after placement, MHz; targets 100, 150, 150, 150 and 50. The
runs were stopped after about 50 minutes of routing, once every seed's
overuse had risen for 30 or more iterations, so no seed is routed.

| Seed 2 | `827b89a` | `71c06c5` |
|---|---|---|
| half-perimeter wire | 704,959 | 463,827 |
| decoders' own wire | 22 to 29 % | 9.7 % |
| lowest overused wires | 41,650 | 227 |
| span-2 wires used at iteration 40 | (81 % at 12) | 60 % |
| core_clk estimate, MHz | 79.18 | 82.42 |
| failing core_clk endpoints at 10 ns | 274 | 234 |

## Where the router fails now

Late in routing, the overused wires are almost all on nets of the replay
engine, its read side and the emulator link (seed 2 at iteration 97: replay
6,951, read side 2,219, emulator link 753 of 11,364 net overuses), in the
window x 50 to 90, y 10 to 30, where the engine sits between the emulator
link at the top edge and the first block RAM row. The engine holds 488 and
the read side 118 of the image's 1,644 LUT RAMs, and some of its tables are
replicated once per read port (the entry state table takes 72 LUT RAMs for
128 entries of 2 bits). Of the 234 failing core_clk endpoints, 208 are in
the engine and its read side.

Two diagnostic routes on seed 2, both with `--timing-allow-fail`, tested
whether the placer or the timing weights cause the late rise. Without
timing-driven placement and routing (`--no-tmdriv`) the overuse bottomed out
at 2,832 (iteration 12) and rose to 6,502 by iteration 28, again in the
engine's window. The heap placer with a lower density target
(`--placer heap --placer-heap-beta 0.7`) bottomed out at 2,433 (iteration 18)
and rose again. Neither is better than the committed flow, so the engine's
region needs less wire, not another placement.

## What was not run

No seed finished routing, so there is no routed timing, crossing check or
bitstream for this netlist. The picture
(`runs/2026-12-22-pnr-compiled-filter-four-seeds.png`) is seed 2's placement
(replay red, compressors green and blue, decoders orange and purple).
