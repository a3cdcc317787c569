# Read list of headers in the image, with a faster read side

Two faults of `d897e05` came from the read list of 64 slots taken in ring
order. A read that timed out while only some of its pieces had loaded left
its captured completions set aside, and when they were paired afterwards,
`PAIR_PLACE` took `slot_index = pair_slot + pair_piece` without checking that
the slot held their read. The pieces of the next read in ring order were
overwritten and marked present, and that read was answered with the other
read's bytes and nothing logged. Reads answered in interleaved completions
ahead of the completions that free read list room filled the 16 set-aside
slots, so the waiting read timed out and its emulated read got Unsupported
Request. Both come from reads that wait for room that only later records
free, so the fix is the read list of headers (`8bc94c4`, kept until now as
`runs/2026-12-25-header-read-list.patch`): every read loads into the entry of
its own scoreboard index with its header only, a completion is paired with
the entry whose requester ID and tag it carries, and a 512-byte piece takes a
store block when its first data loads. Completions are set aside only while
the scoreboard or the compare buffer is full or a read waits for its entry.

The patch had lowered the mixed replay rate, so the read side was made
faster in the same change. Waiting operations now start in rotation from a
registered choice, where a turn counter stepped one operation a cycle. The
reclaim scan takes a turn only while the pool holds fewer than four blocks.
A completion that continues the read of the last one paired skips the slot
search, one of at most 128 DWs goes on with two pooled blocks, and the first
piece word of a pairing is looked up in `PAIR_CHECK`. The first match pass
leaves out slots whose every DW was requested, which had made a page read
again walk the slots of its earlier reads. A build updates its tables while
its last DWs drain from the store.

## Tests

Cases for the two faults and for forms around them, run through the pins
(`python3 tb/run_top.py CASE`):

| Case | `984e208` | `e9e1d5c` |
|---|---|---|
| `replay_read_retired_piece_faithful` | fails: `READ_UNSUPPORTED` and `READ_TIMEOUT` for Q8, and Ra answered with Q8's bytes with no entry | passes |
| `replay_read_retired_piece_merged` | fails: the 1 KB read answered with Q8's seventh and eighth completions, no entry | passes |
| `replay_interleaved_small_reads_first` | fails: `READ_TIMEOUT` and `READ_UNSUPPORTED` for the ninth and tenth reads, `UNPAIRED` 32 | passes |
| `replay_review_set_aside_interleaved` | fails: 8 entries, `UNPAIRED` 32 | passes |
| `replay_review_store_doorbell_deadlock` | fails: 16 entries, `UNPAIRED` 56 | passes |
| `replay_read_room_behind_writes` | passes | passes |
| `replay_read_room_small_first_in_order` | passes | passes |
| `replay_read_room_behind_writes_in_order` | passes | passes |

`replay_read_room_small_first_in_order` and
`replay_read_room_behind_writes_in_order` are further forms of nine 4 KB
reads behind a small read answered first and behind 32 KB of endpoint
writes. Four variants of each passed on both `984e208` and the patch, and
the plainest of each is kept. `replay_read_room_behind_writes` logged `READ_TIMEOUT` for its ninth read on an intermediate version of this
change (the patch with only the first timing edits), whose matching was
slower. The read loads and starts its rule 7 timer at once, the endpoint
sends it only after 32 KB of its own writes and a non-posted credit, and the
read side then has to match the eight reads ahead of it first.

`python3 tb/unit/replay/run.py all` on a clean clone of `e9e1d5c` gives 107
of 127, and the same 20 fail with `--stall-hold`. The generated case of seed
1 (`--random 1 --stall-hold`), which the patch had failed with
`POSTED_TIMEOUT` in place of `POSTED_MISSING`, passes.
Against `984e208`, `review_set_aside_interleaved`,
`review_store_doorbell_deadlock`, `interleaved_small_reads_first`,
`loading_gap_ring_b`, `review_gap_host_request`,
`review_gap_claimed_blocks` and six `review_header_*` scenarios pass now,
and `review_header_reused_entry_late_read` (design review K3) fails: the new
read that takes the retired read's index waits for it while host writes that
wait for the new read keep ring A from the late claim's data.

## Rate

The replay subsystem testbench ran the session of `replay_mixed_rate` (300
units, seed 21, no stalls). Cycles are `emu_clk` cycles from the first to the
last TLP on the link, with the case's own figures over that span:

| RTL | Cycles | To the emulator | From the emulator |
|---|---|---|---|
| `eb1e569` | 388,354 | 398.1 | 432.3 |
| `984e208` | 390,106 | 397.4 | 430.4 |
| patch | 398,592 | 389.8 | 414.4 |
| rotation, reclaim turns, first piece word, smaller pool need | 392,381 | 396.4 | 421.6 |
| first match pass without fully requested slots | 383,587 | 401.7 | 431.9 |
| completion that continues the last read | 380,471 | 405.5 | 435.7 |
| registered cover bounds (`MATCH_COVER`) | 382,949 | 403.0 | 432.8 |
| build tables updated while the last DWs drain (`71b67af`, `e9e1d5c`) | 380,599 | 405.7 | 434.8 |

At the top level `replay_mixed_rate` on a clean clone of `e9e1d5c` gives
405.4 Mb/s of TLP data to the emulator and 434.5 Mb/s from it, against 397.1
and 431.3 on `984e208` and 398.8 and 433.3 on `eb1e569`:

```
  FAIL mixed rate to the emulator           405.4 Mb/s of TLP data at 50 MHz, 50.7 % of 800
  FAIL mixed rate from the emulator         434.5 Mb/s of TLP data at 50 MHz, 54.3 % of 800
  mixed replay                              5546 TLPs on the link, 0.324 to 7.940 ms, window of 304708 emu cycles (1.087 to 7.178 ms)
  read side to the emulator                 353.4 Mb/s of completion payload, 401.5 Mb/s of completion TLP data, 405.4 Mb/s of all TLP data, agains...
  endpoint data compared                    413.6 Mb/s of posted payload, 434.5 Mb/s of all TLP data, against 800
  endpoint read to its first completion     emu cycles, median 440, mean 813, 90th percentile 2197, over 300
  loader waits                              of 609593 core cycles: completion report FIFO 0.0 %, host request queue 0.0 %, scoreboard allocation 0....
  reads sequencer states                    IDLE 33.0 %, PAIR_DATA 12.8 %, BUILD_DATA 11.0 %, MATCH_PICK 2.1 %, BUILD_HEADER 2.0 %, MATCH_WAIT 1.4 %
```

## Layout

`make synth pnr` on a clean clone of `71b67af` met no seed:

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Result |
|---|---|---|---|---|---|---|
| 2 (committed) | 105.36 | 182.82 | 188.82 | 130.75 | 87.09 | link B sclk fail; crossing row C28-spi-miso fails |
| 1 | 107.27 | 147.78 | 172.68 | 197.20 | 89.41 | sram_clk fail |
| 3 | 77.35 | 184.26 | 211.51 | 182.48 | 86.42 | core_clk fail; crossing row C28-spi-miso fails |
| 4 | 98.78 | 186.08 | 175.96 | 190.08 | 83.93 | core_clk fail |

The image took 72,299 TRELLIS_COMB (86 % of the LUT4 sites), 48,221
flip-flops and 175 of 208 DP16KD. On seeds 3 and 4 the worst core_clk path
ran from the read side's entry index through the state decode that chose
the read address of the slot claims' LUT RAM, through the RAM and its output
mux into `claims_now`, with 11.1 and 8.1 ns of routing. On seeds 2 and 3 the
placer put the SPI MISO register beside the SPI slave in the middle of the
die, 37 columns and 49 rows from its pad. Link B's sclk on seed 2 and
sram_clk on seed 1 failed in logic that the change does not touch, placed
apart from its pins:

```
Info:    routing  2.26  2.66 Net link_b.datapath.word_data[14] (23,37) -> (9,20)
Info:    routing  4.18  12.14 Net replay.reads.slot_claims.0.7_DO[3] (54,8) -> (21,60)
FAIL C28-spi-miso: 7.28 ns > 7.00 ns (spi.spi_miso_TRELLIS_FF_Q -> spi_miso_o$tr_io.I)
```

Three changes followed. The claims of the slot under a match or a build are
read every cycle from a register that `MATCH_READ` and `BUILD_BLOCK` set
(`101d764`). The list of captured completions (128 places of 56 bits, the
largest LUT RAM of the engine) moved into two block RAMs, which took 309
LUT4 and 112 LUT RAMs of 16 x 4 out of the netlist, and the loader position
of the timer bound now passes two more registers, because the list shows a
new head two cycles later (`e9e1d5c`; without that, `review_loader_read_room`
logged `POSTED_TIMEOUT` for its write). The pre-place script holds the MISO
register and the LUT in front of it by the pad (`3cf6e23`).

`make synth pnr` on a clean clone of `e9e1d5c`, whose floorplan is that of
`3cf6e23`:

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Result |
|---|---|---|---|---|---|---|
| 2 (committed) | 99.99 | 185.19 | 182.25 | 174.46 | 79.81 | core_clk fail |
| 1 | 99.51 | 192.75 | 213.27 | 212.77 | 77.90 | core_clk fail |
| 3 | 111.47 | 188.01 | 179.37 | 156.05 | 79.64 | crossing row C26-sram-reset-pins fails |
| 4 | 104.65 | 184.33 | 197.24 | 199.96 | 86.01 | all met |

MHz, targets 100, 150, 150, 150 and 50. Hold is met on every seed, the I/O
check gives 150 pins with their registers in their I/O cells, 2 in the
fabric by plan and 0 failures on each seed, and the C28 row measures 4.01 to
4.43 ns. Seed 4 meets every check. The committed seed 2 misses core_clk by
one hundredth of a MHz, and seed 1 by 0.5 %, so the sign-off rule is not met
(`committed seed met: 0, other seeds met: 1`). On seed 3 crossing row C26
measures 6.70 ns against 6.67. The worst core_clk path of every seed runs
from the header register of the `rl_*` port through the read side's decode
of the read's first and last DW and byte enables into the load registers:

```
Info:   clk-to-q  0.40  0.40 Source replay.rl_header_r_TRELLIS_FF_Q_68.Q
Info:      logic  0.18  3.04 Source replay.reads.rl_end_LUT4_Z.F
Info:      logic  0.18  9.08 Source replay.reads.rl_trail_LUT4_Z_D_LUT4_D.F
Info:      setup  0.29  10.00 Source replay.reads.load_end_TRELLIS_FF_Q.LSR
Info: 3.13 ns logic, 6.87 ns routing
ERROR: Max frequency for clock                '$glbnet$core_clk': 99.99 MHz (FAIL at 100.00 MHz)
```

The image takes 71,254 TRELLIS_COMB (85 % of the LUT4 sites), 48,418
flip-flops and 177 of 208 DP16KD. The next step is a register stage on that
decode, which is not in this run.

The picture is seed 2's placement of `e9e1d5c` (`flow/placement_png.py`).

## Out of context

`flow/ooc.py replay_engine` on a clean clone of `e9e1d5c` reaches 113.2 MHz
against 133.3 (27,933 LUT4, 14,869 flip-flops and 105 DP16KD), and on
`71b67af` 110.9 MHz (28,806 LUT4 and 103 DP16KD). nextpnr seeds 2 and 3 ran
on the same netlists:

| Engine with read side, core_clk | Seeds 1 to 3, MHz |
|---|---|
| `984e208` | 134.0, 130.9, 137.2 |
| patch (`8bc94c4`) | 124.8, 119.2, 122.1 |
| `71b67af` | 110.9, 116.6, 117.3 |
| `e9e1d5c` | 113.2, 112.0, 118.1 |

On seed 1 of `71b67af`, 229 endpoints fail, 150 of them in the read side.
The worst paths are routing from block RAM outputs and registers placed
across the die, each with 3 to 4 ns of wire: the piece words into the block
index, the engine's span flag into the issue sequencer's enables and ring
A's record valid into the loader's header registers. The registered turn
choice, the registered cover bounds and the reclaim index set in its own
state each took a path of the read side off the list, and other paths of the
same kind took their place. The target stays missed (README known issue 10).

## Release

On a clean clone of `e9e1d5c`: `release`, `replay_rate`, `replay_random1`,
`replay_window_full_long` and `replay_capture_random1` pass, and
`replay_mixed_rate` fails only its two rate checks against 800 Mb/s.
`make coverage JOBS=8` gives 94.0 % of the lines of `rtl/` (7,295 of 7,762
over 106 cases), with `replay_r8_dropped_reads` and
`replay_cpl_no_capture_gap` failing as before. `make netlist-smoke` passes
(1,688 s of simulation) and `make four-state` gives 0 unknown samples. `make
model` and `make -C murphi planted` ran on the tree of `71b67af`, whose model
`e9e1d5c` keeps: every model finishes and 21 planted faults are caught.

Not run: simulation of the routed netlists. Not tried for the out-of-context
figure: a floorplan of the engine's block RAMs, or moving more of the read
side's tables out of LUT RAM.
