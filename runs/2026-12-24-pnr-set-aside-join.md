# Set-aside join and timing mends on four seeds

`f4cecbb` holds the mends of a ring started again after it filled, of ECC
counts from void blocks (`4ceceda`), the set-aside join (`a1cc540`), the
engine's timing mends (`a1cc540`, `48c0667`) and the ring manager's sram_clk
mends (`f4cecbb`). The run is `make synth pnr` on a clean clone of `f4cecbb`,
and the same run on a clean clone of `4ceceda` for comparison.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Result |
|---|---|---|---|---|---|---|
| 2 (committed) | 110.8 | 188.8 | 181.1 | 203.2 | 85.4 | all met |
| 1 | 106.2 | 208.5 | 162.0 | 195.3 | 85.5 | all met |
| 3 | 114.7 | 207.7 | 175.7 | 196.1 | 84.3 | clocks and hold met, crossing row C28 fails |
| 4 | 109.5 | 206.7 | 214.9 | 205.6 | 92.2 | all met |

MHz, targets 100, 150, 150, 150 and 50. Hold is met on every seed, the
I/O check gives `155 pins: 150 with their registers in their I/O cells, 2
in the fabric by plan, 3 clock inputs, 0 failures` on each, and each seed
packs a bitstream. The crossing check passes on seeds 2, 1 and 4 (`2909
crossing source-to-endpoint pairs, 78 rows, 0 failures`). On seed 3 the SPI
MISO row fails by 0.13 ns:

```
FAIL C28-spi-miso: 7.13 ns > 7.00 ns (spi.spi_miso_TRELLIS_FF_Q -> spi_miso_o$tr_io.I)
committed seed met: 1, other seeds met: 2
```

The MISO register is one of the two interface registers that sit in the
fabric by plan, so its route to the pin moves with the placement. The same
row measured 7.00 ns on seed 3 of `e708912`.

| Commit | TRELLIS_COMB | Flip-flops | DP16KD | core_clk, seeds 2, 1, 3, 4 | sram_clk, seeds 2, 1, 3, 4 |
|---|---|---|---|---|---|
| `4ceceda` | 67,646 | 46,432 | 163 | 116.0, 112.3, 111.1, 110.7 | 193.7, 194.6, 162.2, 184.0 |
| `f4cecbb` | 68,091 | 46,675 | 164 | 110.8, 106.2, 114.7, 109.5 | 188.8, 208.5, 207.7, 206.7 |

`4ceceda` met every clock, hold, crossing and I/O check on all four seeds,
but kept only 8.1 % of sram_clk margin on seed 3, on a return FIFO's write
side (`return_valid` to the FIFO's address through 2.78 ns of routing). With
the ring manager's mends sram_clk keeps 37.8 to 39.0 % on seeds 1, 3 and 4
and 25.9 % on seed 2. The worst core_clk paths of `f4cecbb` are in decompressor A and
checker A on seeds 2, 4 and 1 (6.4 to 7.1 ns of routing in 9.0 to 9.4 ns),
and from the ring manager's `core_ready` into decompressor A on seed 3.
The extra DP16KD is the set-aside buffer's completion lengths.

Out of context (`flow/ooc.py`, then nextpnr seeds 2 and 3, and 4 for the
ring manager, on the same netlist):

| Unit, clock | `4ceceda` | after |
|---|---|---|
| replay engine with read side, core_clk (133.3) | 120.2, 119.0, 119.9 | 126.5, 119.5, 129.9 (tree of `48c0667`) |
| ring manager, sram_clk (200) | 202.9, 206.9, 194.2, 192.7 | 222.8, 233.8, 208.0, 219.9 (tree of `f4cecbb`) |

The engine's worst paths were the registered tag test of the set-aside
slots into `b_room`, the completion test of the ring A record, the compare
of the slot flags into their age counter, the set-aside RAM's read address,
and the completion port's valid into the read side; each is now registered
or copied beside its loads. Over four trees measured this way, seed 1 moved
between 121.2 and 131.4 MHz, so the engine still misses its target. The ring
manager's worst paths were the arbiter's command decode into the staging
buffers, the write FIFOs' read side into the DP16KD output clock enable,
the ECC encoder and syndrome depth and several high-fanout resets.

`replay_mixed_rate` on a clean clone of `f4cecbb` gives 397.1 Mb/s of TLP
data to the emulator and 431.3 Mb/s from it, against 398.7 and 432.7 on
`4ceceda` and 398.8 and 433.3 on `eb1e569`. The set-aside buffer now sends
back one beat every second cycle, and its flags must stand a cycle longer;
which of these costs the case its cycles was not measured.

The picture is seed 2's placement (`flow/placement_png.py`).

Not run here: simulation of the routed netlists, and the coverage run on
`f4cecbb` (it was stopped after 8 of 98 cases for lack of time).
