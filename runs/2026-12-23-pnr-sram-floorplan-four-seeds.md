# SRAM far transport stages and ECC held beside the data pins, four seeds

On seed 3 of `89b73dd` sram_clk kept 1.3 % of margin (151.98 MHz). The worst
path ran from a far read transport register, which the placer had put by its
bottom-edge pin at (20,83), 4.84 ns of route to the syndrome logic at
(110,59):

```
Info:   clk-to-q  0.40  0.40 Source rings.transport_read_far_TRELLIS_FF_Q_7.Q
Info:    routing  4.84  5.24 Net rings.transport_read_far[65] (20,83) -> (110,59)
Info: 0.94 ns logic, 5.64 ns routing
```

The far stage exists to carry the long route from the pins, so it belongs
beside the ECC and the near stage beside its pin. `d9953ce` adds a pre-place
script, `constraints/sram_floorplan.py`, that holds the far read and write
transport stages and the ECC (584 cells) in columns 88 to 124 and rows 36 to
92, beside the right-edge data pins. The near stages stay free. The run is
`make synth` and `make pnr` on a clean clone of `d9953ce`, which also holds
the build identification registers of `f05295e`.

| Seed | sram_clk before (`89b73dd`) | sram_clk after (`d9953ce`) | core_clk after | Result |
|---|---|---|---|---|
| 2 (committed) | 181.1 | 175.1 | 102.4 | all met |
| 1 | 176.1 | 193.1 | 112.2 | all met |
| 3 | 152.0 | 185.5 | 116.0 | all met |
| 4 | 191.9 | 188.4 | 102.2 | link B sclk 141.0, fails |

sram_clk now keeps 16.7 to 28.7 % of margin on the four seeds, against 10 %
asked. Every held cell was placed inside the region on each seed (columns 88
to 124, rows 36 to 92). Hold is met on every seed, the crossing check gives
0 failures on each and the I/O check of `1df0e50`, run afterwards on the same
routes, finds all 150 registered interface pins with their registers in their
I/O cells. The worst sram_clk path of seed 2 is now the host port's response
load from `sram_down`, 5.71 ns, 4.49 of it routing inside the ring manager.

Seed 4 missed link B sclk at 141.0 MHz on a path from the record FIFO's
reset copy at (15,25) to the FIFO's space flag at (32,64), 2.80 ns of route
and five LUTs:

```
Info:   clk-to-q  0.40  0.40 Source link_b.datapath.fifo_reset_stage.copy[0].set.flop.Q
Info:    routing  2.80  3.19 Net link_b.datapath.fifo_rst (15,25) -> (32,64)
Info: 1.48 ns logic, 5.61 ns routing
```

The placer drew receiver B's record FIFO 40 rows down from its pins on that
seed. The path does not pass the region and was not cut in this run. Sign-off
holds on seed 2 and two others.

![placement of seed 2](2026-12-23-pnr-sram-floorplan-four-seeds.png)

Not checked: the routed netlists were not simulated.
