# Status history before the README rewrite

The README gave the figures below, with the commits and runs behind them, until it was rewritten for users of the image. They are kept here as they stood on `a32b71f`, before the rewrite, so that the README can name only the runs behind its current figures.

## Status as it stood

The release figures (full-length case, netlist smoke and coverage) first came
from a clean clone of commit `95b32e0` (`runs/2026-12-22-release-95b32e0.md`).
Commits `12a3d30` to `827b89a` then put registers at every path that failed
on the placement estimates (ring writer ready, receiver scan map, mismatch
log head, the filter in five stages, the decompressor output slots and the
fork, the engine's clear copies, the register file's reads by source unit
and the SPI slave's bus outputs). `make test` passes on a clean clone of
`827b89a`, the four-state run and the top-level cases of `make coverage` were
run again on its tree, and the full-length case and the netlist smoke on a
clean clone of its RTL (below). Commits `71c06c5` and `d34e16f` then compiled
the capture filter's term sets into LUT RAM, with the shadow set in block RAM
(`doc/spec_decoder.rst`, reviewed as F1 to F4 in `doc/design_review.rst`).
`make test` passes on a clean clone of `d34e16f` with an empty HOME and four
jobs (1,343 s, 9 steps), the four-state run passes on it (0 unknown
samples), and the top-level cases `smoke` and `r17_filter` pass on the RTL
of `71c06c5`. Commits `890f782` to `477085e` cut the paths of the new
placement at their cause (compressor ready, decompressor flags, register file
host posts, ring manager written-burst counters, the replay read side's
load, pick and slot flag paths, the mismatch log's room and the completion
walk), and on a clean clone of `477085e` the replay scenarios give 22 of 23,
as before, and the generated case of seed 1 passes. On clean clones of
`2f64bd7` (RTL of `477085e`) `make coverage`, the full-length case, the
replay rate case and `replay_random1` were run again
(`runs/2026-12-22-checks-477085e.md`), and `.ci/run` passes on a clean clone
of `abf6385` with an empty HOME and six jobs (784 s).

Commits `4d6b5db` to `9d9dec5` cut the paths that failed on the routed seeds
of this round (receiver and ring manager reset copies, the mismatch log's
register read, the ring checker's CRC, the filter copy, the read side's take,
the engine's compare verdict and slot data) and the engine's replicated LUT
RAM read ports, and `cc2c85c` corrected the crossing check's handling of a
DCCA. On the tree of `9d9dec5` the replay scenarios give 22 of 23 as before,
the generated cases of seeds 1, 2 and 3 pass, and the unit testbenches pass.
On a clean clone of `50a765f` (RTL of `af3b5f6`) `make coverage` gives 51 of
52 cases (`replay_r8_dropped_reads` fails, known issue 3) and 94.2 % of the
lines, and the four-state run shows 0 unknown samples. `.ci/run` passes on a
clean clone of `0be7519` with an empty HOME and six jobs (802 s, 9 steps).
On a clean clone of `6caf695` (RTL of `9d9dec5`) the full-length case, the
replay rate case, `replay_random1` and the netlist smoke pass
(`runs/2026-12-23-release-6caf695.md`), and again on a clean clone of
`0c42b26`, the RTL of `03c3027` (`runs/2026-12-23-release-0c42b26.md`).

Since `bf6524b` the image is routed with router1, which finishes every seed
in 8 to 13 minutes where router2 diverged on seeds 2 and 3 of every commit
(`runs/2026-12-23-pnr-router1-four-seeds.md`). `8c69050` then removed the two
misses of that run at their cause (the receiver framer's entry decisions and
the SRAM reset synchronizer's placement), and seeds 2 and 4 met sign-off
(`runs/2026-12-23-pnr-sign-off-four-seeds.md`). `6f163f4` removed the one
endpoint that failed on seed 1 (the engine's free-tag search), and all four
seeds met sign-off (`runs/2026-12-23-pnr-free-tag-four-seeds.md`).

`268716c` keeps the read side's split points per DW, which fixes a captured
split inside a 64-byte part (design review P6), and eleven scenarios with
such splits followed (`f95e646`). `89b73dd` keeps the builder's claim ring in
claim order (P7) and cuts the two paths on which seed 2 of `268716c` missed
core_clk (the non-posted queue's ready and the engine's commit chain test).
All four seeds of `89b73dd` meet sign-off
(`runs/2026-12-23-pnr-claim-order-four-seeds.md`). On clean clones of
`89b73dd` the full-length case, the replay rate case, `replay_random1`, the
netlist smoke, the four-state run and `make coverage` pass, apart from
`replay_r8_dropped_reads`, and every unit meets its target out of context
(`runs/2026-12-23-release-89b73dd.md`).
The other figures below come from the commits they name.

An endpoint completion whose request has no captured completion is now logged
as `CPL_UNEXPECTED` within `REPLAY_TIMEOUT`, a captured host request closes
an earlier one with its tag, and the link entries and `READ_UNSUPPORTED`
carry the stamp and sequence number of the scoreboard head
(`runs/2026-12-23-completion-staging.md`). On that tree the replay scenarios
give 43 of 44 with and without `--stall-hold`, the generated case of seed 1
passes, and the engine with its read side meets 133.3 MHz out of context at
137.29, 134.66 and 138.60 MHz on seeds 1, 2 and 3 (133.44, 127.50 and
140.11 MHz on the same tree before it). The whole image was not routed on it.

The engine's deep paths were then cut at their cause
(`runs/2026-12-23-engine-ooc-depth.md`): decisions of the issue frontier,
the scoreboard free, the posted list walks, the completion timeout, the
posted compare, the issue backoff and the loader's wait now take flags
registered a cycle ahead, the sequencer's and the loader's data registers
no longer take the clear, and five tables of the read side and the engine's
captured table are read through their block RAMs' output registers. Out of
context the engine with its read side now meets 133.3 MHz on seeds 1, 2 and
3: 137.10, 139.96 and 138.08 MHz on `a621a80`, which also holds the free-tag
search of `6f163f4` (133.33, 136.87 and 137.32 MHz without it). On
`a621a80` the replay scenarios give 29 of 31 as before, the generated cases
of seeds 1, 2 and 3 pass, the unit testbenches pass and six top-level replay
cases and `smoke` pass. In the full image seed 2 of `a621a80` then missed
link B sclk by 27 ps behind the record FIFO's reset copy, which `03c3027`
gives a stage of its own, and all four seeds of `03c3027` meet sign-off
(`runs/2026-12-23-pnr-engine-cuts-four-seeds.md`). Out of context every unit
meets its target on a clean clone of `8fe99d2`. `make coverage` and the
four-state run were run on a clean clone of `03c3027` (below), and `.ci/run`
passes with an empty HOME and six jobs on clean clones of `e91c81d` (831 s),
`6b706e5` (757 s), `8fe99d2` (881 s, 9 steps), `69e9067` (855 s, 9 steps, planted faults 10 of 10) `d630be0` (792 s, 9 steps, planted faults 11 of 11) and `74ea545` (801 s, 9 steps, with the testbenches' drain past done).

### What is met

| Target | Figure | From |
|---|---|---|
| Bit-exact round trip of every traffic mix in the model, errors included | 5 mixes, 110 model tests pass | `make model-test` in `make test`, clean clones of `ff4f05f`, `827b89a`, `abf6385` and `0be7519` |
| RTL compressor and decompressor against the model's ring images and streams | 27 and 29 cases, word for word and beat for beat, with 14 assertions on the decompressor's registered precomputations | unit testbenches in `make test`, clean clones of `ff4f05f`, `827b89a`, `abf6385` and `0be7519` |
| Replay protocol model-checked | both Murphi models finish, 8,125 and 672,216 states, 16 planted faults caught | `make model` and `make -C murphi planted` (16 of 16 caught), `runs/2026-12-23-murphi-loader-window.md`, earlier runs in `runs/2026-12-21-murphi.md` |
| Compression ratios from the bit-exact model | 0.27 to 0.99 of the tap link bytes, worst-case ring rate 4.72 Gb/s for both directions at tap bursts | `doc/spec_model.rst` |
| Pin plan on the frozen package and banks | 162 port bits on 174 balls, every port with its standard | `make pins` |
| Capture rate | back-to-back minimum TLPs on both links at once, one header every 5 core cycles | unit tests and the top-level smoke case |
| Every loss reaches its ring | an overflow count pending at capture stop, or followed only by records the filter drops, is in the ring before its end event, with the same stamp in the model and the RTL | decoder and compressor unit tests, top-level case `overflow_stop`, commit `baafa7a` |
| Lock after a clock returns | at most 2.99 us against 10 us (every delay at 127 steps) | receiver unit test `link_rx_lock127` |
| SRAM bandwidth with two idle cycles at every read-to-write change | 7.68 Gb/s floor against 4.4 Gb/s of capture and 1.6 Gb/s of replay; 8.62 Gb/s on the pins in the unit test | ring manager unit test, `doc/spec_ring.rst` |
| Replay rate at the emulator link | 2(H + P) `emu_clk` cycles per TLP exactly, 640.0 to 781.7 Mb/s of payload for 64- to 512-byte host writes (800 Mb/s of TLP data) while both taps capture at 1.956 Gb/s each and lose nothing | `python3 tb/run_top.py replay_rate`, RTL of `6c331e5`, `runs/2026-12-22-replay-rate.md`; the same figures on clean clones of `58cd458` (RTL of `827b89a`, `runs/2026-12-22-checks-827b89a.md`) `2f64bd7` (RTL of `477085e`, `runs/2026-12-22-checks-477085e.md`) `6caf695` (RTL of `9d9dec5`, `runs/2026-12-23-release-6caf695.md`) `0c42b26` (RTL of `03c3027`, `runs/2026-12-23-release-0c42b26.md`) and `89b73dd` (`runs/2026-12-23-release-89b73dd.md`) |
| Replay scenarios against the replay modules | 43 of 44 directed scenarios pass, with and without stalls on the record streams (`r8_dropped_reads` fails, known issue 3), and the nine scenarios of known issues 4, 5, 8 and 37 give 2 of 9 (`runs/2026-12-23-replay-issue-scenarios.md`), among them a passing case for each Murphi counterexample trace and for R5, R7, R9 to R11, R16, R19 and R20, six that put two, three or four captured reads into one 128-byte part of an emulated read and one that needs five, and twelve with captured completions split inside 64-byte parts; the generated producer-consumer cases of seeds 1, 2 and 3 (about 20,000 TLPs each, deviations of every class) pass their log and ordering checks; no cycle breaks the engine's timing assumptions (`engine_hazards` is 0) or the read side's take choice (`take_hazards` is 0 with up to four takes in use) | `python3 tb/unit/replay/run.py`, `all --stall-hold` and `--random 1`, `2` and `3` on the tree of `89b73dd` (41 of 42, 41 of 42, 3 of 3), and with the two `r8_dropped_reads_chained` scenarios and the testbench's drain past done of `runs/2026-12-23-r8-chained-timeouts.md` 43 of 44 with and without `--stall-hold`; the split scenarios of `f95e646` on the RTL of `268716c` (40 of 42, `split_mps_cut` failed until `89b73dd`); earlier `all` and `--random N` on the RTL of `1da33c7`, on clean clones of `827b89a` and `477085e`, on the tree of `9d9dec5` and with the take scenarios of `b9d4721` (`runs/2026-12-23-read-side-takes.md`, `runs/2026-12-23-engine-ooc-depth.md`) |
| Top-level testbench | 70 cases of `make coverage` run on a clean clone of `89b73dd`, 69 pass (`replay_r8_dropped_reads` fails, known issue 3): R1 to R4, R6, R12, R13, R15, R17 and R18, a reset of each domain alone, a transfer in the first cycle after each reset, the faults found in the built image and the replay cases below | `make coverage JOBS=4` on a clean clone of `89b73dd`; 57 of 59 on a clean clone of `03c3027` (`first_cycle_rx` failed until `ef9f97f`); 51 of 52 on a clean clone of `50a765f`; earlier runs in `runs/2026-12-22-checks-477085e.md` and `runs/2026-12-22-release-95b32e0.md`; `tb/README.md` |
| Replay at the top level | every directed scenario as a top-level case through the pins and SPI, and a reset of the core, the `emu_clk` domain and the emulator in mid-replay: 46 of 47 replay cases pass (`replay_r8_dropped_reads` fails, known issue 3), among them the seven `replay_takes_*` and the twelve `replay_split_*` cases; the generated case `replay_random1` (20,021 TLPs from the model's ring images, +150 ppm emulator clock with drift) flags all 166 injected deviations with their class, logs nothing else and keeps every ordering rule; outcomes in `tb/README.md` | `python3 tb/run_top.py` with every `replay_*` case but `replay_rate` and `replay_random1` on the tree of `89b73dd`, and again in `make coverage` on its clean clone; `replay_random1` on clean clones of `89b73dd` (166 of 166 entries, ordering checker passes, 578 s of simulation), `0c42b26`, `6caf695`, `2f64bd7` and `827b89a` |
| Emulator link and mismatch log against the replay chapter | 14 and 10 tests pass, first transfer after each reset included | `tb/unit/emu_link`, `tb/unit/replay_log`, commit `696142e`; both pass again in `make test` on clean clones of `ff4f05f`, `827b89a`, `abf6385` and `0be7519` |
| Planted faults caught | 11 of 11, one in the constraints, three in the emulator link and the mismatch log, two in the replay engine and three in its read side (row 11, drawn on `5a2784d`, plants a fault in the marking of stored DWs; row 12 replaces row 7, whose chain table the tag closing rule removed) | `make mutants` in `make test`, clean clones of `d630be0` (792 s) and `74ea545` (801 s); rows 8 and 12 with `python3 flow/mutants.py run --ids 8,12` on the tree of the tag closing rule; 10 of 10 on clean clones of `95b32e0`, `ff4f05f`, `827b89a`, `abf6385` and `0be7519` |
| No unknown control output after reset (four-state, Icarus) | `xcheck` passes, 0 unknown samples over 1,050.9 us | `make four-state`, clean clones of `95b32e0`, `d34e16f`, `50a765f` (RTL of `af3b5f6`), `6b706e5` (RTL of `6f163f4`), `03c3027` and `89b73dd`, and on the tree of `827b89a` |
| Full-length case | passes: 82,000 TLPs at wire rate, back-to-back minimum TLPs and 4 KB bursts on both links, 44.1 ms simulated, both rings match the traffic and the checker CRCs and counts match the model | `python3 tb/run_top.py release`, clean clones of `95b32e0`, of `58cd458` (RTL of `827b89a`, 781 s of simulation), of `2f64bd7` (RTL of `477085e`, 714 s), of `6caf695` (RTL of `9d9dec5`, 717 s) of `0c42b26` (RTL of `03c3027`, 849 s) and of `89b73dd` (729 s) |
| Smoke case on the synthesized netlist with replay | passes, 36 checks, both rings decode to the traffic; the block RAM model test before it passes and its broken model fails; since `a621a80`'s read-side blocks the test also runs `replay_reads_block` as synthesis builds it, at widths 36 to 2, against a plain memory (passes on the RTL of `03c3027`, fails on the broken model) | `make netlist-smoke`, clean clones of `95b32e0`, of `58cd458` (RTL of `827b89a`), of `6caf695` (RTL of `9d9dec5`) of `0c42b26` (RTL of `03c3027`, `runs/2026-12-23-release-0c42b26.md`) and of `89b73dd` (1,329 s, `runs/2026-12-23-release-89b73dd.md`); `tb/unit/ecp5_models/run.sh` with the read-side block on the RTL of `03c3027` |
| Line coverage of `rtl/` by the top-level testbench, target 90 % | 94.6 % (6,580 of 6,954 lines over 70 cases), replay engine 90.7 %, read side 94.9 % | `make coverage` on a clean clone of `89b73dd`; 94.6 % on a clean clone of `03c3027` (59 cases); 94.5 % on `6b706e5`, 94.2 % on `50a765f`, 94.1 % on `2f64bd7` and `827b89a`, 94.0 % on `95b32e0` |
| Every clock and hold met with replay, on the committed seed and one other | all four seeds of `89b73dd`: core_clk 109.8, 118.8, 115.9 and 116.9 MHz on seeds 2, 1, 3 and 4 (100), sram_clk 152.0 to 191.9 (150), link A sclk 184.9 to 207.5 (150), link B sclk 192.4 to 203.3 (150), emu_clk 80.8 to 89.7 (50), hold met, bitstreams packed; also all four seeds of `03c3027` and `6f163f4` and seeds 2 and 4 of `8c69050`; seed 2 of `268716c` missed core_clk (96.5 MHz) | `make pnr` flow, `runs/2026-12-23-pnr-claim-order-four-seeds.md`, `runs/2026-12-23-pnr-engine-cuts-four-seeds.md`, `runs/2026-12-23-pnr-free-tag-four-seeds.md`, `runs/2026-12-23-pnr-sign-off-four-seeds.md` |
| Every clock crossing listed and within its routed bound | with replay, 1,561 crossing pairs on 78 rows and 0 failures on every seed of `8c69050`, `6f163f4`, `03c3027`, `268716c` and `89b73dd`; the SRAM reset synchronizer's assertion takes 3.65 to 5.4 ns against 6.67; 1,061 crossings on the capture image of `6b3ef3e`; rows C42 to C44 shown on out-of-context routes of the ring manager and the receiver | `make pnr` with the check of `cc2c85c`, `runs/2026-12-23-pnr-claim-order-four-seeds.md`, `runs/2026-12-23-pnr-engine-cuts-four-seeds.md`, `runs/2026-12-23-pnr-free-tag-four-seeds.md`, `runs/2026-12-23-pnr-sign-off-four-seeds.md`, `runs/2026-12-21-crossing-check.md` |

### Timing

Each unit alone, out of context, seed 1, at a clock a third above its own
(`python3 flow/ooc.py --all` on a clean clone of commit `89b73dd`). The LUT4 column counts nextpnr's TRELLIS_COMB cells, which
include carry halves and LUT RAM. Every unit meets its target.

| Unit | Clock | Target MHz | Achieved MHz | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| receiver logic | sclk | 200.0 | 205.0 | 1,713 | 2,248 | 2 |
| receiver logic | core_clk | 133.3 | 181.0 | | | |
| capture decoder | core_clk | 133.3 | 164.0 | 3,795 | 3,269 | 6 |
| header compressor | core_clk | 133.3 | 148.2 | 5,792 | 4,475 | 9 |
| ring manager | sram_clk | 200.0 | 205.0 | 2,596 | 2,967 | 12 |
| ring manager | core_clk | 133.3 | 168.6 | | | |
| decompressor | core_clk | 133.3 | 144.1 | 4,517 | 2,510 | 8 |
| ring checker | core_clk | 133.3 | 162.2 | 752 | 391 | 0 |
| register file | core_clk | 133.3 | 194.1 | 3,281 | 1,396 | 0 |
| SPI slave | core_clk | 133.3 | 221.5 | 194 | 192 | 0 |
| emulator link (without its pins) | core_clk | 133.3 | 173.4 | 2,301 | 1,445 | 4 |
| emulator link (without its pins) | emu_clk | 66.7 | 93.8 | | | |
| mismatch log and block 10 | core_clk | 133.3 | 165.4 | 1,023 | 944 | 6 |
| replay read side | core_clk | 133.3 | 154.2 | 7,668 | 4,266 | 47 |
| replay engine with its read side | core_clk | 133.3 | 133.4 | 19,119 | 10,451 | 86 |

With the posted window and rule 7 timer changes of
`runs/2026-12-23-replay-window-timer-start.md` the engine with its read side
reaches 134.61, 144.28 and 129.27 MHz on seeds 1, 2 and 3 (19,228 LUT4, 10,651
FF, 86 DP16KD), so seed 3 misses by 3 %, on a loader path with 6.6 ns of
route. The same run on the RTL before those changes gave 133.44, 127.50 and
140.11 MHz. The engine with its read side reaches 133.4 MHz on seed 1 of
`89b73dd`, 0.1 % above its target, limited by a read-side path from the claim
runs' block RAM 56 rows away (2.9 ns of route) into the block index. With the
commit chain test registered but before the non-posted ready change it reached
135.5, 138.3, 136.0 and 134.3 MHz on seeds 1 to 4, and 137.10, 139.96 and
138.08 MHz on seeds 1, 2 and 3 of `a621a80`
(`runs/2026-12-23-engine-ooc-depth.md`). Before its path cuts it reached
132.49, 131.93 and 130.91 MHz, and 127.8 MHz on seed 1 of `26fcc3a`. The
receiver missed sclk at 197.0 MHz on `26fcc3a`, in its framer.

The whole image with replay, routed figures of each run, and for the runs
with router2 the best overuse of the seeds that did not finish routing
(stopped after router2 diverged):

| Commit | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 | Run record |
|---|---|---|---|---|---|
| `477085e` | 1,363 overused | 885 overused | core 71.3, link B 140.0 | 2 overused | `runs/2026-12-22-pnr-first-route-four-seeds.md` |
| `9757844` | 1,184 overused | core 85.2, sram 149.7 | 59 overused | core 75.0, others met | `runs/2026-12-22-pnr-reset-copies-four-seeds.md` |
| `ac27c20` | 992 overused | core 78.4, sram 134.5 | 951 overused | core 99.0, others met | `runs/2026-12-23-pnr-read-ports-four-seeds.md` |
| `af3b5f6` | 472 overused | 13 overused | 143 overused | core 86.4, others met | `runs/2026-12-23-pnr-compare-stage-four-seeds.md` |
| `9d9dec5` | 270 overused | 135 overused | 1,204 overused | core 82.4, others met | `runs/2026-12-23-pnr-compare-words-four-seeds.md` |
| `9d9dec5`, router1 | core 111.0, link A 147.6 | core 113.2, C26 fails | core 110.1, C26 fails | core 106.5, all met | `runs/2026-12-23-pnr-router1-four-seeds.md` |
| `8c69050`, router1 | **core 109.8, all met** | core 99.1 | core 95.9 | **core 102.3, all met** | `runs/2026-12-23-pnr-sign-off-four-seeds.md` |
| `6f163f4`, router1 | **core 102.8, all met** | **core 113.8, all met** | **core 117.1, all met** | **core 112.3, all met** | `runs/2026-12-23-pnr-free-tag-four-seeds.md` |
| `a621a80`, router1 | core 103.4, link B 149.4 | **core 107.0, all met** | **core 108.7, all met** | **core 113.1, all met** | `runs/2026-12-23-pnr-engine-cuts-four-seeds.md` |
| `03c3027`, router1 | **core 114.6, all met** | **core 110.6, all met** | **core 116.9, all met** | **core 110.5, all met** | `runs/2026-12-23-pnr-engine-cuts-four-seeds.md` |
| `268716c`, router1 | core 96.5 | **core 119.5, all met** | **core 110.2, all met** | **core 110.1, all met** | `runs/2026-12-23-pnr-claim-order-four-seeds.md` |
| `89b73dd`, router1 | **core 109.8, all met** | **core 118.8, all met** | **core 115.9, all met** | **core 116.9, all met** | `runs/2026-12-23-pnr-claim-order-four-seeds.md` |

MHz, targets core_clk 100, sram_clk and both link clocks 150, emu_clk 50.
"All met" is every clock, hold and the crossing check, and since the I/O
check joined `make pnr`, that check too. On the four seeds of the `89b73dd` row the crossing check
with database cell delays gives 0 failures and the I/O check finds every one
of the 150 registered interface pins with its register in its own I/O cell
(`runs/2026-12-23-crossing-database-arcs.md`). Hold is met on every
routed seed. Up to `9d9dec5` the paths that failed on the routed seeds were
cut at their cause (`flow/routed_arcs.py` lists every failing endpoint of a
routed seed), but each new placement brought up others, single nets of 4 to
8 ns around congestion in the replay region. The cause was the router:
router2 scales congestion cost by criticality down to a twentieth, so with
core_clk failing at placement its detours fed on themselves. On `9d9dec5`
router1 finished all four seeds at 106.5 to 113.2 MHz core_clk, where router2
finished only seed 4, at 82.4 MHz. With router1 the routed core_clk of the
twenty seeds up to `03c3027` and the four of `89b73dd` is 12 to 32 MHz above nextpnr's placement estimate.

The compiled filter term sets of `71c06c5` took the placement from 704,959
to 463,827 units of wire, and router2 from 41,650 overused wires at best to
157 to 1,311 (`runs/2026-12-22-pnr-compiled-filter-four-seeds.md`). Before
that change, on `827b89a`, router2 reached only 37,000 to 47,000 overused
wires at its best, and it used 79 to 81 % of the device's span-2 wires by
its twelfth iteration (`runs/2026-12-22-pnr-path-registers-four-seeds.md`).

Before replay, the capture image of `a9f9c8c` met every clock and hold on
seeds 2 and 4 (`runs/2026-12-21-pnr-fifth-four-seeds.md`; core_clk 109.5 MHz
on seed 2).


## Known issues as they stood

Each entry says what is missing or unmet and why. Entries marked *assumed*
rest on figures that are not measured.

**Replay and the whole image**

1. The routed figures of one seed move by several MHz from commit to
   commit. On `89b73dd` every seed meets sign-off with core_clk at 109.8 to
   118.8 MHz, but seed 2 of `268716c` missed core_clk at 96.5 MHz on two
   paths that `89b73dd` cut (`runs/2026-12-23-pnr-claim-order-four-seeds.md`),
   and sram_clk keeps 1.3 % of margin on seed 3 of `89b73dd`, behind a far
   transport register of the SRAM read data. Seed 2 of `a621a80` missed link B sclk by 27 ps and seeds 1
   and 3 of `8c69050` missed core_clk at 99.1 and 95.9 MHz, each on one
   endpoint, before those were cut (`runs/2026-12-23-pnr-engine-cuts-four-seeds.md`,
   `runs/2026-12-23-pnr-sign-off-four-seeds.md`). A later change can bring up
   a new miss on any seed, so every RTL change needs its four-seed run. Before router1, five
   attempts missed core_clk: the engine's tables restructured (36,463 to
   18,233 LUT4 with the read side); registers at every unit boundary, the
   core reset on a primary clock net and router2; region constraints
   (`doc/floorplan.rst`); registers at every path that failed on the
   placement estimates (`12a3d30` to `827b89a`); and cuts of every path that
   failed on routed seeds (`4d6b5db` to `9d9dec5`, best 99.0 MHz on seed 4 of
   `ac27c20`). Those cuts are kept. What they could not remove was router2's
   divergence in the replay region (see Timing above). Out of context, the
   engine with its read side misses 133.3 MHz on seed 3 (129.27 MHz) after
   the posted window and timer start changes, and met it on seeds 1 and 3
   but not 2 (127.50 MHz) in the same run before them (Timing below).
2. Replay uses 92 block RAMs on commit `f823277` (engine 38, read side 44,
   emulator link 4, mismatch log 6), and the wider tag owner table of
   `696142e` adds one, against the owner's estimate of 62, because small
   tables each take a whole DP16KD and the read side's slot fields are 196
   bits wide. The image has 154 of 208 on `827b89a`, where the read side's
   served RAM takes one more for its output register, and 158 on `89b73dd`,
   whose read side keeps its stored DWs and completion ends in two more
   (47 for the read side, 86 for the engine with it).
3. `r8_dropped_reads` fails in the subsystem testbench (the top-level case
   was not run on this RTL), and its expected lines cannot hold under rule 7.
   The scenario expects its read RL to reach the image after RL's captured
   read has timed out, so that RL claims the retired bytes and is logged as
   `READ_LATE`. The endpoint sends RL 5,000 `emu_clk` cycles after the
   opener, but RL's captured read times out only after the 20 dropped reads
   before it, at least 21 x 500 = 10,500 cycles after the opener, and it
   loads only once 13 of them have retired, because the read list holds eight
   4 KB reads. RL is therefore held and gets Unsupported Request after 500
   cycles in which no read list entry loads. The scenario is kept as written,
   as a failing case. Rule 7 timers count the captured completions of a
   retired read as issued once the loader has passed them, and the loader
   takes their payload one DW a cycle. The chained timeouts are then 1,018 to
   1,252 cycles apart (17 of 20 within 1,018 to 1,045), against 1,342 to
   1,551 (17 of 20 within 1,342 to 1,354) before, because the loader still
   needs about 2,050 core cycles of the testbench's 100 MHz for each read's
   4 KB of captured completions (the replay chapter's Timeouts gives the
   bound). W waits for its entry and is matched, not logged. The scenarios
   `r8_late_read_after_timeout`, `r8_dropped_reads_chained` and
   `r8_dropped_reads_chained_long_timeout` send their reads late enough and
   pass with `READ_LATE` (`runs/2026-12-23-r8-chained-timeouts.md`,
   `runs/2026-12-23-replay-window-timer-start.md`).
4. An endpoint completion whose request has no captured completion waits in
   the completion staging buffer for up to `REPLAY_TIMEOUT` cycles before it
   is logged as `CPL_UNEXPECTED`, unless a later captured request has closed
   its request. Meanwhile the completion port and the rule 7 timers stand, so
   each such answer slows replay by up to that time. Once the upstream ring has
   ended, such an answer is taken for the late half of a transaction that
   straddles the span end and only counted, so a read that timed out on the
   silicon shortly before the end of the capture is not logged. A captured
   request closes an earlier one with its tag whatever its requester ID. A
   host request whose captured completion never comes, whose captured tag is
   never used again and which the endpoint never answers holds its host tag
   until a gap or the end, and `REPLAY_TAGS` of them stop issue without a log
   entry (the replay chapter's Stalls section). A captured completion that
   loads after its request's tag went to another request is retired as
   unpaired, which a 4-bit allocation count per tag tells, so a multiple of 16
   allocations of that tag in between hides it.
5. The engine and the read side each run their tables from one sequencer
   instead of the three-stage keyed pipeline of the replay chapter, so an
   operation waits for the one before it. The chapter's Internal interfaces
   section lists their other departures: host requests go out without ECRC,
   a header-only write goes out with a zero payload, rule 7 timers start only
   once the loader has passed the records before them, reads are matched by
   DW and not by byte, one `READ_PARTIAL` timer serves the oldest matched
   read, `REPLAY_COMPARE` is not applied to `READ_MISMATCH`, loading waits
   256 cycles after a gap flush, and a few stalls that only a gap restart
   clears.
6. A posted arrival that comes while the loader waits for room is judged as
   soon as the head is loaded, against the loaded entries only. A faithful
   endpoint's arrival then equals the head, but a deviation in that state can
   log an extra entry that names a neighbouring TLP. A late claim of retired
   completions works only on a read-list slot retired by timeout and not yet
   reused. When the read list is full and the host answers a later read
   first (nine 4 KB reads and a tenth that is answered before them), the
   captured completion at the head of ring A cannot load, the slots are never
   freed and replay stalls (replay chapter, Loading).
7. The engine's list head steps over retired entries two to three cycles a
   slot, and an entry freed at the head is reloaded only after a loader
   operation of several cycles. Nothing forbids the reload from coming first.
   The read side's reports reach the engine through two 16-entry FIFOs with
   no backpressure, and no overflow was seen. Both rest on timing that no
   check proves.
8. The link entries, `READ_UNSUPPORTED` and an unexpected arrival carry the
   stamp and sequence number of the scoreboard head at the time of logging,
   which only says how far replay had come. The head is followed through
   registers, so it can name an entry matched a few cycles before, and
   both fields are zero while no entry is pending.
9. The generated case `replay_random1` runs from ring images and stops at
   the generator's own link reset near the end, so the last 27 of its 3,280
   host requests are never issued there, and the ordering checker skips its
   completeness checks once the log holds a `LINK_RESET`.
   `replay_capture_random1` captures the same traffic through both taps,
   replays it from those rings without the link reset and issues and checks
   all 3,280 (`runs/2026-12-23-mixed-rate-and-capture-replay.md`). The link
   reset near the end is covered only from ring images.
10. Replay does not reach the emulator link's rate on mixed traffic.
    `replay_mixed_rate` (DMA reads of 64 B to 4 KB answered in 64- and
    128-byte completions, DMA writes, MSIs, doorbells and polls, with both
    taps capturing at wire rate) fails on the RTL of `8dd7193`. It carries
    293.4 Mb/s of TLP data to the emulator and 315.3 Mb/s from it against
    800, and a faithful endpoint gets 80 false `POSTED_UNEXPECTED`,
    `POSTED_TIMEOUT` and `POSTED_MISSING` entries. The engine's one loader
    takes both rings in stamp order and stops at the first full target. Its
    64-entry FIFO of captured completions not yet built, which a read leaves
    only once all its bytes are served, is full in 43.6 % of the core cycles,
    so at 64-byte splits the loader runs at most 4 KB of read data ahead, and
    host requests and upstream entries behind it wait. Posted writes then
    arrive before their entries (item 6). With 512-byte completions the FIFO
    stays free and no false entry is logged, but the rate stays at 365 and
    448 Mb/s, the loader then waiting on the compare buffer. The replay rate
    case with host posted writes only runs on the RTL, not on the netlist,
    and the generated cases of seeds 2 and 3 run only against the replay
    modules.
11. The engine's timing rests on assumptions that the replay subsystem
    testbench checks in every cycle (`engine_hazards`: one-hot sequencer,
    loader state copies, allocation and commit decisions taken a cycle
    early, the completion walk, the posted-list steady flags, the head
    of the issue queue, the packed pending flags against the state table,
    the expiry's and the timer scan's lookups at their pointers, the
    loader's registered parity, the shared side list lookup, the
    registered large-payload flags, the issue addresses set a cycle
    ahead, the issue frontier's step, the free's registered report flag,
    the posted list's registered pointer compares, the expiry's
    quarantine test, the registered compare verdict, the backoff test, the
    loader's wait count, the tag closing test and the release test at
    allocation, the allocation count test at pairing, the test that a
    completion ends its request, the lookup of a completion's read in L_BOUND, the
    completion taken ahead of a waiting upstream record, the list of
    captured completions, the completion port's spare and the loader's
    payload flag), and each was broken once in a copy of the engine and
    caught. Two further plants, the completion port's empty flag without its
    spare and the lookup's quiet count without its reset on a write, change
    nothing, because the spare is only full while the output register is, and
    a write lands in the first cycle of L_BOUND, which the three quiet cycles
    already leave behind. This is a check of the implementation, not of the
    replay chapter. A first plant of the registered compare verdict, which
    only dropped its T_HELD_MATCH term, was not caught, because no scenario
    reaches the verdict after T_HELD_MATCH with a verdict that differs
    (`runs/2026-12-23-engine-ooc-depth.md`). A captured completion's payload
    loads one DW every other cycle.
12. A register slice on the emulator link's posted and completion receive
    ports, which removes the 14.7 ns path above, was built and taken out
    again: an emulator reset's flush did not clear words already in the
    slice, a malformed TLP of one or two words could return its credit while
    still in the slice, and the engine fell to 129.9 MHz out of context. The
    non-posted port cannot take a slice, because its last word must stay in
    the link's queue to withhold the credit.
13. The top level's took flags, which let the ring checker and the engine
    take each decompressor beat at their own times, now also clear when the
    stream's valid drops (`9138efc`). Before, a decode stopped after only
    one consumer had taken a beat left that consumer's flag set, and it
    missed the first beat of the next decode. The fault was found by
    reading the RTL; no test shows it failing before the fix.
14. The compressor's input skid buffer makes the header spacing at its port
    vary from two to six cycles (five before). A decompressor copy whose
    outstanding count fell one cycle early passed all 29 unit cases, because
    no case starts a decode while a word is in flight in that cycle. A
    registered return path into the decompressor's word RAM passed its unit
    cases but reached 132.3 MHz on seed 1 (136.2 and 136.7 on seeds 2 and 3)
    and was not taken.

**Timing**

15. The crossing check takes each cell's delay from the Trellis timing
    database of speed grade 8, as the largest arc of the cell's configured
    type and mode, with the endpoint's setup and the pad buffers of pins, so
    each row is bounded by routed net delays and database cell delays. The
    DCCA, PLL and edge clock primitives have no database entry and count as
    zero (rows C11, C14-emu-test-reset, C15, C26-pll-lock and C37 say so),
    and the clock network is in no figure
    (`runs/2026-12-23-crossing-database-arcs.md`).
16. `flow/check_io.py` shows on every routed seed that each SRAM, emulator
    link and trace link pin has its register in its own I/O cell, and
    `doc/io_budgets.rst` now sets each budget against that and the database
    figures. The budgets still rest on assumed board, SRAM, tap and emulator
    figures, on assumed minimum FPGA delays (the checks take only the
    largest figure of each arc) and on an assumed skew between the global
    clocks, which
    nextpnr counts as no delay. The SRAM near-pin transport stages are
    placed 0.5 to 5.1 ns of routing from their I/O registers, which
    nextpnr times within sram_clk. `doc/floorplan.rst` gives the floorplan
    as planned and as placed, but the flow holds no unit to a region,
    because every region trial cost the image more than it gained, so the
    placer decides where each unit goes and spreads the decoders and the
    receivers over most of the die.
17. The replay engine with its read side meets 133.3 MHz out of context on
    seeds 1, 2 and 3 since its path cuts, with 3 to 5 % of margin on
    `a621a80` (137.10, 139.96 and 138.08 MHz), 0.1 % on seed 1 of `89b73dd`
    (133.4 MHz, and 134.3 to 138.3 on seeds 1 to 4 one change before) and none on the same cuts
    without the free-tag search (133.33 on seed 1). The intermediate trees of
    that change reached anywhere
    from 111.7 to 143.3 MHz on one seed (`runs/2026-12-23-engine-ooc-depth.md`).
    Its limits are single paths of about 7.5 ns, three quarters routing,
    through three to six LUTs across the die (the loader's word count test on
    seeds 1 and 2) or from a block RAM output without its register to a
    reader 50 rows away. The scoreboard entries and the address fields of a
    slot still read their block RAMs that way, because several levels of
    logic follow them. The receiver missed sclk at 197.0 MHz on `26fcc3a` in
    its framer and meets it at 210.7 MHz on `8c69050`, whose framer registers
    its decisions a cycle ahead, and at 205.0 MHz on `8fe99d2`. Other margins are thin too: the ring
    manager reached 184.8 MHz on sram_clk on `477085e`, limited by the host
    port's data enable, which `ffcb18f` takes from its own load only (205.0
    MHz on `26fcc3a`), and the decompressor reaches 144.1 MHz. The ring
    manager takes 12 DP16KD, because its writer FIFOs place their block RAMs
    themselves to get the output register, which yosys's memory mapping
    never sets.
18. The crossing row C42 (written-burst counts) relies on the SRAM domain
    reset lasting at least three `sram_clk` cycles, which `reset_sync`
    guarantees; the ring manager's unit testbench drives one-cycle resets,
    where the counts can change after `sram_down` rises.

**Interfaces and board** (*assumed* figures)

19. *Assumed*: the 400 ps pair-to-pair skew is the owner's figure. At the
    default delays the trace-link margin is 67 ps each side (108 ps before the
    IDDRX2F window came from the timing database), and a pair more
    than 275 ps late cannot be fully corrected by its delay line.
20. Bank 7 has only eight true A/B pairs, so four LVDS inputs
    (`rxb_clk_i`, `rxa_data_i[0]`, `rxa_data_i[2]`, `rxb_data_i[3]`) are on
    C/D pairs, which nextpnr accepts with 100-ohm termination. The boot flash
    on bank 8 must run at 2.5 V. Trellis cannot set the drive strength of
    2.5 V outputs, which keep the default.
21. The number of words lost at a clock stop (10, or 9 when words start on
    falling edges at offset 3) comes from the simulation models of the I/O
    primitives, not from a device. The DP16KD output register used by the
    FIFOs follows the project's model of the primitive, with no board.

**Capture**

22. A second reset of the SRAM domain before the void writes of the first
    have finished drops the remaining void writes. A host access right after
    an SRAM reset waits about 240 cycles.
23. Per record a ring is never longer than the tap link, but block headers
    add 16 bytes in 8,176, so a stream of worst-case 4 KB literal records
    takes 0.17 % more than the link.
24. A host SRAM access waits while the ring checkers read (up to 1,468 core
    cycles in the ring manager's unit test).
25. A commit that follows a value or mask write waits until the filter's
    compiled set is rebuilt (321 core cycles for 16 terms since `d3c3c6a`,
    `doc/spec_decoder.rst`). SPI cannot deliver a commit that soon after a
    term write, so a host never sees the wait, but a commit on the register
    bus right after a term write is later than the old filter's. The decoder
    now takes six DP16KD, because the shadow set's two read ports need two.
26. The decoder's register port relies on the top level, which clears the
    bus strobes as soon as the core reset asserts.
27. A capture stop that comes while the ring is stalled for good never
    completes. The stamp of a lost receiver, filter or gap event is not in
    the model, so no test checks it.

**Verification**

28. The eye scan case checks taps 0 to 65 only, because beyond one bit of
    delay the DELAYF model under Verilator lets every data pair pass again;
    the Icarus unit test covers all 128 taps.
29. No top-level case times a host SRAM access into the first cycle of the
    host port after an SRAM reset. A frame whose chip select falls in the last
    core cycle in reset is carried out, as the crossings chapter states.
30. The smoke case on the synthesized netlist takes about an hour with replay
    in the image (Verilator build 1,173 s and simulation 1,991 s on a loaded
    machine, commit `696142e`; simulation 2,253 s on `95b32e0`, and 1,637 s
    with 42 minutes for the whole target on the RTL of `827b89a`). Four
    simulation threads ran it about half as fast as one.
31. `make test` took 20.5 and 25.3 minutes (1,227 and 1,516 s) on clean
    clones of `d4dfb62` with two jobs on a shared machine, against 57.5
    minutes in sequence. On a clean clone of `4881e8f` with an empty HOME and
    six jobs it took 21.5 minutes (1,291 s, 9 steps passed), and on a clean
    clone of `95b32e0` 22.4 minutes (1,344 s, 9 steps passed, on a machine
    also running four place-and-route jobs) and on a clean clone of
    `ff4f05f` 21.0 minutes (1,260 s, 9 steps passed), bounded each time by
    the planted faults, of which the four replay rows take about five minutes
    each. On a quieter machine clean clones of `703c449`, `827b89a` and
    `736c6c0` took 741 s, 797 s and 768 s (9 steps passed each), and a clean
    clone of `d34e16f` with four jobs 1,343 s on a machine also running
    three other builds and a place and route. A clean clone of `0be7519`
    with six jobs took 802 s alongside a coverage run.
32. The engine's side-table check in the replay subsystem testbench compares
    each LUT RAM table with what its write port wrote, which is a check of
    the implementation and not of the replay chapter. It was added because
    no scenario otherwise showed a write enable fault on a table that only a
    lost captured completion uses.
33. Since `12a3d30` a ring writer's ready is a flop set a cycle ahead, so a
    word offered in the cycle in which the SRAM side's flush request reaches
    the write FIFO, before the core side sees the SRAM reset, is counted as
    taken and dropped with the FIFO's contents (`doc/spec_ring.rst`). It
    falls under the lost-burst and void handling of every word taken since
    the last burst written, but no test times a word into that cycle.
34. The crossing check failed on the first routed image with replay (seed 3
    of `477085e`) with 16 failures, most of them because it took the core
    reset's DCCA for a clock of its own and because the replay stop timer's
    and the `emu_clk` reset's routes to the emulator link reset had no row.
    The check now walks through a DCCA as a buffer and those routes are on
    rows C15, C37 and C38 (`cc2c85c`). Until `8c69050` the asynchronous
    assertion of the SRAM reset synchronizer (rows C26-sram-reset-pins and
    C26-pll-lock-sram) failed on some seeds by up to 0.27 ns against 6.67 ns,
    because the placer put the synchronizer by its loads in the middle of the
    die. Its fabric copy now drives a DCCA like the core reset, and on all
    four seeds of `8c69050` the assertion takes 4.0 to 5.4 ns. nextpnr times
    the paths through a DCCA but counts the global network as no delay, as it
    does the clock network, and the crossing check's routed arcs out of the
    DCCA are zero for the same reason. A load that takes the core or SRAM
    reset as data is therefore timed only as well as the global network's
    delays to the reset and to the clock are alike.
35. Since `ac27c20` the engine's expiry takes an entry's kind from the copy
    stored with its timer start, not from a kind table at the time of the
    log. An entry freed and reallocated between the expiry's request and its
    log would be logged with its old kind. No scenario reaches this, and
    `engine_hazards` checks the expiry's pointer and lookups in every cycle,
    but nothing proves it unreachable.
36. The read side writes a candidate take into its take list even when the
    take is empty (`08f0f0d`), at the next free position. That `MATCH_WHICH`
    never chooses such an entry, or a stale one, is checked in every cycle by
    the replay subsystem testbench (`take_hazards`, seen failing on a planted
    stale mask). The seven `takes_*` scenarios put two, three and four takes
    into a part, and `take_hazards` stays 0 in each. The testbench's summary
    gives the largest take count (`take_count_max`) and take chosen
    (`take_used_max`), 4 and 4 in `takes_stale_parts` and at most 1 in every
    older scenario and in the generated cases of seeds 1 to 3. Of the
    scenarios, only `takes_stale_parts` fails when `MATCH_WHICH` prefers a
    stale take, so the stale-take check rests on it and on `take_hazards`
    (`runs/2026-12-23-read-side-takes.md`).
37. The read side keeps the posted count and the failed status of a captured
    completion per 64-byte part. A part that holds DWs of two captured
    completions gates every completion built from it on the posted count of
    the one stored last (`split_gate_last_stored` checks this), and a failed
    completion answers its whole part with its status. In
   `gate_two_completions_deadlock` this deadlocks a faithful endpoint that
   writes its status after the first completion of a part, and the run hangs.
   Until `268716c` the
    split points were kept per part too, and a read captured as completions of
    0x10 to 0x30 and 0x30 to 0x80 was answered with 16 bytes that were not
    stored yet and no log entry (`split_below_rcb`, design review P6). The
    split points are now kept per DW.
38. Until `89b73dd` the completion builder did not always
    serve the oldest emulated read first, which the replay chapter asks
    (`split_mps_cut` failed on an order line). Of three reads that the
    endpoint sent before their captured reads were loaded, the first was
    answered, then the third and then the second. The builder moved a read
    whose next completion could not leave to the tail of its claim ring, where
    newly claimed reads are written as well, so the ring lost claim order.
    The ring now stays in claim order, with a scan pointer and done marks
    (design review P7). A read answered while an older one waits leaves a
    hole in the ring, and 767 holes behind one waiting read make the next
    emulated read wait in its queue, which no scenario reaches.
39. Ten of the thirteen `review_*` scenarios fail against the replay
    modules on this RTL, with and without `--stall-hold`. Each states the
    outcome that the replay chapter aims at (no entry for a faithful
    endpoint, one entry of its class for each deviation, no stall), and each
    failure comes from a rule or a limit of the read side, not from the
    scenario. `review_filtered_completion`, `review_staged_completion_drop`
    and `review_tag_reuse_behind_writes` pass.

    | Scenario | Outcome on this RTL |
    |---|---|
    | `review_loader_read_room` | the completions of R1 load only after R2 to R7 time out, the emulated R9 gets Unsupported Request, R9 times out, W is logged as unexpected and replay stops |
    | `review_read_retry_same_tag` | C2 pairs with R1, the read the host never answered, so the first read gets R2's data and replay stops with an empty log |
    | `review_tag_owed_answer` | the answer to H1, which the filter dropped, is compared with H2's completion (`CPL_MISMATCH`) |
    | `review_staged_completion_swap` | CX waits in the completion port ahead of CA, so CA is logged as `CPL_TIMEOUT` and then `CPL_LATE` |
    | `review_answer_not_captured` | the answer to a read the silicon never answered is counted in `GAP_DISCARDS` and not logged |
    | `review_posted_judged_early` | one dropped write gives three `POSTED_UNEXPECTED` and four `POSTED_TIMEOUT` entries, because P1 is judged while the loader waits for read list room |
    | `review_part_gate_first_completion` | C1 waits for W, because its part takes the posted count of C2 |
    | `review_part_abort_after_data` | the Completer Abort of C2 answers the whole part, so C1's 20 bytes never leave |
    | `review_unanswered_read_tag` | the read the silicon never answered keeps the only host tag, H2 is never issued, W times out and replay stops |
    | `review_held_read_restart` | every read list load restarts the hold of X, which gets Unsupported Request 170 us after it arrived instead of 80 us, so S1 to S8 time out |
