# Read list of headers, on four seeds, kept as a patch

`8bc94c4` (kept as `runs/2026-12-25-header-read-list.patch`, with the
planted-fault rows 9 and 10 moved to its rewritten lines) replaces the read
list of 64 slots of 512 bytes, each taken with a
store block at load and in ring order, by one slot per scoreboard entry that
holds the read's header and a served bit per DW of its page. Store blocks
are taken from a pool only as captured data loads, and a reclaim scan gives
them back once their piece can take no more data and every DW is built or
retired. The cause of the false entries was that a read waited for slots
that only the completions of older reads could free, while completions of
reads that were not loaded yet stood ahead of those in ring A and filled
the 16 set-aside slots. With the slot tied to the scoreboard entry, no read
waits for room that later records free while the window has room.

## Replay scenarios

`python3 tb/unit/replay/run.py all` on the tree of `8bc94c4`:

| RTL | Scenarios | Pass |
|---|---|---|
| `984e208` | 105 | 87 |
| `8bc94c4` | 122 (the new case and 16 `review_header_*`) | 101 |

Newly passing: `interleaved_small_reads_first`, `review_set_aside_interleaved`,
`review_store_doorbell_deadlock`, `review_gap_host_request`,
`review_gap_claimed_blocks` and `loading_gap_ring_b`. Failing among the new
ones: eight `review_header_*` cases of review rows that stay open (H3, H4,
H8, K1, K3, K4 twice, K5). `loading_gap_partial_reader` was changed to expect
the `GAP` entry alone, because its ninth read no longer waits for room.
The same 21 fail with `--stall-hold`.

## Out of context

The first version of the read side routed at 88 to 111 MHz on seeds 1 to 6
of the engine. Each round showed one path of the new logic and was fixed by
a register: the owner slot's flags in the reclaim scan (from the block
owner RAM through a 128-way select, 100.4 MHz), the pool test of a
completion (from the piece RAM into the state, 105.6 to 111.4 MHz), the
crossing of a piece boundary (the next-beat compare into the piece
lookup's enable, 113.1 MHz), the pool take (the piece RAM's valid into
the block tables' write enables, 116.2 MHz), the age pointer of a load (the
engine's rl port into a 128-bit shifter, 110.8 MHz) and the stored-piece
count (a LUT RAM read into its own write data, 116.3 and 121.4 MHz).
On `8bc94c4` the engine with its read side reaches 124.8, 119.2 and 122.1
MHz on seeds 1 to 3 (the yosys and nextpnr commands of `flow/ooc.py`,
seeds 2 and 3 added), against 134.0, 130.9 and 137.2 on `984e208` and a
target of 133.3. Seeds 4 to 6 were not run. The worst paths are the cover
mask of a 32-DW chunk, from `chunk_base` into `candidate_span` (8.01 and
8.39 ns on seeds 1 and 2), and the age thermometer of a load, from
`load_entry` into `ring_next` (8.19 ns on seed 3).

## Layout

`make synth pnr` on a clean clone of `8bc94c4`:

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Result |
|---|---|---|---|---|---|---|
| 2 (committed) | 110.5 | 188.2 | 196.2 | 210.8 | 91.5 | all met |
| 1 | 102.4 | 181.3 | 195.3 | 206.9 | 94.4 | all met |
| 3 | 103.6 | 192.6 | 213.8 | 207.0 | 87.7 | clocks and hold met, crossing row C28 fails |
| 4 | 96.1 | 178.7 | 197.0 | 197.3 | 80.7 | core_clk and crossing row C28 fail |

MHz, targets 100, 150, 150, 150 and 50. Hold is met on every seed, and the
I/O check gives 150 pins with their registers in their I/O cells, 2 in the
fabric by plan and 0 failures on each. The SPI MISO row misses on seeds 3
and 4:

```
FAIL C28-spi-miso: 7.88 ns > 7.00 ns (spi.spi_miso_TRELLIS_FF_Q -> spi_miso_o$tr_io.I)
FAIL C28-spi-miso: 7.39 ns > 7.00 ns (spi.spi_miso_TRELLIS_FF_Q -> spi_miso_o$tr_io.I)
committed seed met: 1, other seeds met: 1
```

The image takes 71,260 TRELLIS_COMB (85 % of the LUT4 sites), 48,138
flip-flops and 175 of 208 DP16KD, against 68,217, 46,676 and 164 on
`984e208`. The worst core_clk paths end at the ring manager's ECC error
address on every seed, from checker A on seed 2, from the read side's
entry index on seeds 1 and 3 and from decompressor A on seed 4 (6.67 ns of
routing in 9.05 ns on seed 2). Routing took more than an hour a seed, with
the machine shared. The placement of seed 2 is in
`runs/2026-12-25-header-read-list.png`.

## Rate

`replay_mixed_rate` gives 388.0 Mb/s of TLP data to the emulator and 413.6
from it, against 397.1 and 431.3 on `984e208`. Two changes of the set-aside
trigger (never on a full compare buffer, or only after the loader has
waited 32 cycles) gave 388.3 and 413.9, and 388.0 and 413.6 Mb/s, and
neither is in the tree. The read side is idle 29.6 % of the run, and the
loader waits on a full compare buffer 27.9 % and on the read side's
completion body 29.6 % of the time. Not tried: keeping the last piece word
of a build, so that a build within the same piece skips its lookup.

## Not taken

`.ci/run` on a clean clone of the commit after `8bc94c4` failed its
planted-fault step: the check of rows 7 to 12 runs the generated scenario
`random_seed1` in the replay subsystem testbench, and on the change it logs
`POSTED_TIMEOUT` for the dropped write `B562W1_0` where the scenario expects
`POSTED_MISSING`, because the endpoint's next write comes after the write's
timeout. The same scenario passes at the top level (`replay_random1`). With
that, the lower mixed rate and the engine's out-of-context figure, the
change is not in the image, and the tree keeps the RTL of `984e208`. The
patch applies to the commit that adds it. Not run on the patch after that
point: the layout again, the netlist smoke case.
