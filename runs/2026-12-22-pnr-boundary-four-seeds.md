# Registered unit boundaries: estimates up, routing still congested at the replay engine

These runs looked for the cause of the routing failure of the image with
replay and measured the fixes that followed. Placements were stopped before
routing and analysed with `flow/setup_paths.py`, which walks every core_clk
register path over nextpnr's own placement estimates (nextpnr prints no path
before routing). All runs used the static placer and seed 2 unless a row says
otherwise. No seed finished routing, so nothing here is a sign-off figure.

## Cause

On the RTL of `696142e` the failing core_clk endpoints (15,217 at 100 MHz)
sat in the replay engine (4,048), the decoders (7,411), the decompressors
(2,415) and the register file (914). The worst paths were chains of LUTs that
crossed unit boundaries: the engine's record-stream ready ran through the
took flags of the top level into the decompressor's parser (18.0 ns on
estimates), the decoder's filter term writes went from the bus address to
4,096 shadow enables spread over 70 columns (16.5 ns), and the register file's
read and write decode reached every unit (12 to 16 ns). The core reset (about
5,100 loads) and each decoder's commit (4,154 enables) were nets in general
routing across the whole die. Every unit's cells spread over most of the die.

A routing trial of the same RTL with the core reset on a primary clock net
(router2 with its congestion map) stayed at 18,600 overused wires after 11
iterations. The congestion map below (red is overuse, iteration 11) has one
hot spot, columns 63 to 85 and rows 20 to 43. That area holds 2,769 LUT sites
and 2,127 flip-flops of the replay engine. The nets crossing it are the
engine's own wide stamp and header registers (queue and loader stamps, loaded
headers, the read side's slot fields) and the capture path of link B passing
through (decoder B's header, link B's records, the bus to decoder B).

![router2 congestion, iteration 11](2026-12-22-pnr-congestion.png)

## Fixes and their effect on the placement estimate

| RTL | Failing core_clk endpoints | core_clk estimate, MHz |
|---|---|---|
| `696142e` | 15,217 | 55.4 |
| `696142e`, core reset on a DCCA | 13,268 | 51.4 |
| `a30ccee` (engine boundary registers, decoder, decompressor, register file and compressor paths registered, global reset) | 2,772 | 62.8 |

On `a30ccee` the worst paths are from the emulator link's receive FIFOs into
the engine's posted window and expiry logic (14.7 ns), inside the engine
(`run_q` to `captured_wd` 13.9 ns, the loader's blocked decision to the skid
buffer enable 12.7 ns), the receivers' scan map enable (13.4 ns, drawn to the
register file in the middle of the die) and the decompressor run bit into its
synchronous clears (12.4 to 12.6 ns). The scan map was narrowed in the
register file afterwards (`ad4838d`), and the compressor ready and SPI slave
were registered (`423b91c`).

## Floorplan trials

| Trial | Netlist | Outcome |
|---|---|---|
| every unit in an overlapping rectangle | `696142e` | placed; wirelength 735,000 against 519,000 unconstrained, 22,644 failing endpoints, core_clk 45.2 MHz |
| engine upper right with block RAM row 70 added to its region, capture left, rings along the bottom | `696142e` + DCCA | static placer still spreading after 35 minutes, stopped |
| receivers, decoders and compressors left | same | static legalisation stalled over 15 minutes; HeAP with the same regions stayed in its first analytical iteration for 25 minutes; both stopped |
| HeAP, density 0.8, no regions | same | core_clk 54.8 MHz, 16,201 failing endpoints, more estimated wire than the static placer |
| receivers only, next to their pins | `a30ccee` | link A and B sclk 192.7 and 169.2 MHz (173.8 and 112.2 without), core_clk 61.0 MHz (62.8), sram_clk 92.6 MHz (114.9), 4,830 failing endpoints (2,772) |

Only the last is in the flow (`flow/floorplan.py`, `95b32e0`), because it
puts the receivers' sclk logic next to its I/O registers. Its sram_clk and
core_clk figures are one placement each and are compared again on four seeds
in the next run.

## Four seeds on `a30ccee`

`sh flow/pnr_seeds.sh 2 1 3 4` on a clean clone, router2 on two threads.
62,992 TRELLIS_COMB (75 %), 57,060 flip-flops (68 %), 153 of 208 DP16KD.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | overused wires when stopped |
|---|---|---|---|---|---|---|
| 2 (committed) | 62.83 | 114.90 | 173.79 | 112.16 | 63.80 | 31,327 (iteration 9) |
| 1 | 58.46 | 93.57 | 130.19 | 165.70 | 69.97 | 28,694 (iteration 10) |
| 3 | 62.44 | 96.95 | 111.32 | 112.16 | 72.73 | 30,100 (iteration 10) |
| 4 | 64.47 | 99.45 | 175.87 | 139.51 | 78.36 | 27,806 (iteration 13) |

Estimates after placement, MHz; targets 100, 150, 150, 150 and 50. The
router fell from about 100,000 overused wires to 28,000 to 31,000 and then
stayed there, so the runs were stopped after about 40 minutes of routing.
The placement picture (seed 2, placement-only run) shows the replay engine
(red) in the upper middle, both decoders still spread over 70 columns and the
receivers in the middle, which the floorplan above addresses.

![placement, seed 2](2026-12-22-pnr-boundary-four-seeds.png)

Not run: routing to completion, timing after routing, the crossing check on
a routed image with replay, the bitstream.
