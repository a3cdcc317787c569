# Set-aside tag test by the loader, on four seeds

`984e208` changes one thing against `f4cecbb`: the replay engine's
set-aside tag test for the ring A record. Its register was packed with the
OR of sixteen slot hits masked by the sixteen slot flags, so it sat beside
the slots and reached the loader's L_BOUND decision over 3.1 to 3.4 ns of
wire, the worst core_clk path of the engine out of context on seeds 1 and
2. The hits now take the slot flags, the test is an OR of sixteen
registers, and L_BOUND waits one cycle after a slot goes back, while the
test catches up. A simulation check compares the test with the one the flags
give wherever the loader decides on it. It fired on both faults planted in
it (hits without the flags, and no wait after a slot goes back).

## Out of context

`flow/ooc.py replay_engine` on a clean clone of `984e208` reaches 134.0 MHz
(target 133.3). nextpnr seeds 2 to 6 ran on the same netlist, and the
tree of `48c0667`, whose engine `f4cecbb` keeps, ran on all six seeds:

| Engine with read side, core_clk | Seeds 1 to 6, MHz | Mean |
|---|---|---|
| tree of `48c0667` | 126.5, 119.5, 129.9, 124.1, 124.5, 131.4 | 126.0 |
| `984e208` | 134.0, 130.9, 137.2, 135.0, 127.4, 130.7 | 132.5 |

Two other changes were tried on the same tree and dropped. A carry-chain
form of the stamp compare `later` gave 128.6, 122.4 and 122.5 MHz on seeds
1 to 3. A log output mux in which the read side's valid selects last gave
127.1, 135.1 and 134.7 alone, and 127.7, 123.8 and 118.3 together with the
tag test. With the tag test alone, the worst paths on seeds 1 to 3 move to
the read side's IDLE choice, from `reads.expire_waiting` into `build_word`,
and to `reads_close`, whose cone takes `clear_loader`.

## Layout

`make synth pnr` on a clean clone of `984e208`:

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Result |
|---|---|---|---|---|---|---|
| 2 (committed) | 114.7 | 210.8 | 179.0 | 178.7 | 82.1 | all met |
| 1 | 111.6 | 197.4 | 183.2 | 183.8 | 86.5 | all met |
| 3 | 114.4 | 201.3 | 201.2 | 206.0 | 83.2 | all met |
| 4 | 117.1 | 211.8 | 187.5 | 219.4 | 88.4 | clocks and hold met, crossing row C26 fails |

MHz, targets 100, 150, 150, 150 and 50. Hold is met on every seed. The I/O
check gives `155 pins: 150 with their registers in their I/O cells, 2 in
the fabric by plan, 3 clock inputs, 0 failures` on each seed, and every
seed packs a bitstream. The crossing check passes on seeds 2, 1 and 3
(`2909 crossing source-to-endpoint pairs, 78 rows, 0 failures`). On seed 4
the assertion of the SRAM domain's reset from the board reset pin misses
by 0.11 ns:

```
FAIL C26-sram-reset-pins: 6.78 ns > 6.67 ns (board_rst_n_i$tr_io -> clocks.sram_reset_sync.last_stage[1].stage.LSR)
committed seed met: 1, other seeds met: 2
```

The same row measures 6.30, 5.47 and 5.88 ns on seeds 2, 1 and 3. The SPI
MISO row C28, which failed on seed 3 of `f4cecbb` at 7.13 ns, measures
6.00, 6.86, 6.40 and 6.11 ns.

| Commit | TRELLIS_COMB | Flip-flops | DP16KD | core_clk, seeds 2, 1, 3, 4 | sram_clk, seeds 2, 1, 3, 4 |
|---|---|---|---|---|---|
| `f4cecbb` | 68,091 | 46,675 | 164 | 110.8, 106.2, 114.7, 109.5 | 188.8, 208.5, 207.7, 206.7 |
| `984e208` | 68,217 | 46,676 | 164 | 114.7, 111.6, 114.4, 117.1 | 210.8, 197.4, 201.3, 211.8 |

The worst core_clk paths are the issue queue's read pointer into
`queue_issued` on seed 2, decompressor A's payload count into its parse
state on seeds 1 and 4, and checker B's pending word into its CRC input on
seed 3, each with 6.2 to 6.6 ns of routing in 8.5 to 9.0 ns.

The picture is seed 2's placement (`flow/placement_png.py`).

## Mixed replay rate

`replay_mixed_rate` on a clean clone of `984e208` gives 397.1 Mb/s of TLP
data to the emulator and 431.3 Mb/s from it, as on `f4cecbb`. The wait in
L_BOUND after a slot goes back costs no measurable time there.

The cause of the loss against `eb1e569` (398.8 and 433.3) was measured in
the replay subsystem testbench with the same session (300 units, seed 21,
no stalls), which takes 390,106 `emu_clk` cycles against 388,354. 360 of
the 3,978 captured completions go through the set-aside buffer, and since
its RAM's read address became a register it sends one beat every second
cycle. The read side, which takes one DW a cycle while the completion port
is valid, spent 6,608 more core cycles pairing data over the run. A wait of
9 to 12 cycles before each resend, and the posted window during a resend,
were measured as well and cost nothing.

A change in which the read address runs one beat ahead, and steps back
when a beat is not taken, sends one beat a cycle. It gave 388,209 cycles in
the testbench and 398.7 and 432.7 Mb/s in `replay_mixed_rate`, with the same
87 of 105 replay scenarios passing. It is not in `984e208`. On the tree of
`f4cecbb` it moved the engine's out-of-context figure to 112.6, 129.6 and
130.2 MHz on seeds 1 to 3, and on top of `984e208` to 122.8, 120.5 and
125.3 MHz, against 134.0, 130.9 and 137.2 without it. None of its new
registers is on a failing path, so the loss is placement. It also still
misses the `eb1e569` figure, by one 132-DW TLP at the edge of the case's
rate window, which now leaves 24 cycles before the window opens. The
change is kept as `runs/2026-12-25-resend-one-beat.patch`, which applies
to `984e208`.

Not run here: simulation of the routed netlists.
