# PCIe trace recorder-replayer

This is the FPGA image of a PCIe trace recorder-replayer for an LFE5U-85F,
speed grade 8, in the CABGA381 package. A tap chip forwards both directions of
a PCIe Gen1 x1 link as TLP records over two LVDS trace links of four data
pairs at 600 Mb/s. The image stamps every TLP with the time at which it ended
on the wire, filters it, compresses its header against recent headers from the
same requester and writes each direction into its own ring in a pair of
2M x 36 synchronous SRAMs with (72,64) SECDED ECC. A decompressor per direction
reads a ring back, for a ring check or for replay. Replay plays the captured
host side against an emulated endpoint over the 16-bit emulator link, answers
the endpoint's DMA reads from the captured completions and logs every
deviation for the host to read over SPI.

Capture is complete and meets its targets. Replay is built at full size and
runs through the pins, but it does not yet meet every rule of the replay
chapter: some deviations of the emulated endpoint are logged with extra or
wrong entries, a few stalls are unbounded, and on mixed traffic it reaches
about half of the emulator link's rate (known issues 1 to 9). The SRAM
address and control pins sit on the left side, off the board's SRAM sides
(known issue 14). The RTL of `e9e1d5c`, which has the read list of headers,
is not signed off: its layout meets every clock, hold, crossing and I/O check
on seed 4 and every clock on seed 3, but the committed seed 2 misses
core_clk by 0.01 MHz (99.99 MHz) and seed 1 by 0.5 % (known issue 10). The
last image that signed off is that of `984e208`
(`runs/2026-12-25-pnr-tag-test.md`), whose read list of slots could answer a
read with another read's bytes. The status table gives each target with its
figure and the run behind it.

| Document | Content |
|---|---|
| `doc/bring_up.rst` | bring-up as SPI register sequences: lock, eye scan, capture, ring check, replay, log readout, and what the host sees when something is wrong |
| `doc/specification.rst` | formats and rules: tap link, records, stamps, filter, rings and record coding, internal interfaces, and the list of unit chapters (`doc/spec_*.rst`) |
| `doc/spec_replay.rst` | replay and the emulator link, with the internal interfaces of the replay modules |
| `doc/interface.rst` | ports, register map, SPI, and the outcome wherever two requests meet |
| `doc/pin_plan.rst` | pin and bank plan, frozen |
| `doc/clocks_resets.rst` | clock and reset plan, PLL settings |
| `doc/floorplan.rst` | floorplan: sites, pins by side, where each unit is placed, the SRAM region and the region trials |
| `doc/io_budgets.rst` | timing budgets of the external interfaces against the routed design, assumed figures marked |
| `doc/spec_crossings.rst` | every clock crossing with its bound, the routed-delay check, and the reset of each domain alone |
| `doc/design_review.rst` | faults found in the plan, in the built image and in changed rules, their fixes and the tests that cover them |
| `tb/README.md` | the top-level testbench and its cases |
| `tb/replay/README.md` | replay scenarios, the endpoint model, the replay checkers and testbenches |
| `runs/` | records of the runs that decided something, with the history of earlier commits |

## Building and testing

The tools are yosys with `synth_ecp5`, nextpnr-ecp5 and ecppack (Project
Trellis with its timing database), Verilator, Icarus Verilog, Python 3
(standard library only) and, for the protocol models, rumur. `.ci/run`
installs whichever of them is missing from Debian's packages and then runs
the test command:

```
make test
```

`make test` runs a Verilator lint and an Icarus elaboration of the whole
image, the model's unit tests, the crossing and I/O checks' unit tests, every
unit testbench (receiver, decoder, SPI and register file, compressor, ring manager and ECC,
decompressor, dual-clock FIFO, emulator link with the endpoint model, mismatch
log, and the replay tools), the top-level smoke case, one replay case from
ring images, the two read-mismatch replay cases and three read list cases,
synthesis and packing of the whole image, the pin check, and the planted
faults of `tests/mutants.tsv`. The steps run side by side, as many at
once as the machine has cores (`CI_JOBS=N` sets another number). Each step
writes its log to `build/ci/<step>.log`. A step that fails, cannot run or
runs longer than `CI_STEP_LIMIT` seconds (3,600 by default) fails the run,
which ends with a table of the steps and a line `N passed, N failed`.

The bitstream is `build/pnr/seed2/trace_top.bit` after `make synth pnr`.
Synthesis writes the commit of the sources into the image, which the host
reads back as `BUILD_ID` (`doc/interface.rst`).

| Command | What it does |
|---|---|
| `make synth pnr` | synthesis, then the image placed (static placer, SRAM region of `constraints/sram_floorplan.py`) and routed (router1) on seeds 2 (committed), 1, 3 and 4 side by side, each checked for timing, crossings and the I/O registers of its pins, bitstreams packed, and the sign-off rule applied |
| `make release` | `pnr`, the full-length case, the five full-length replay cases, and the netlist, four-state and coverage runs |
| `make model` | both Murphi models of replay with rumur (`make -C murphi planted` for their planted faults) |
| `make ooc` | every unit alone, out of context, a third faster than its clock |
| `make unit-test JOBS=4`, `make mutants JOBS=4` | the unit testbenches, the planted faults |
| `make coverage JOBS=4` | the top-level cases with line coverage of `rtl/` |
| `python3 tb/run_top.py --list`, `python3 tb/run_top.py CASE` | the top-level cases, one case |
| `python3 tb/unit/replay/run.py all --stall-hold` | every replay scenario against the replay modules alone |
| `python3 tb/unit/replay/run.py --random 1 --stall-hold` | the generated producer-consumer case of about 20,000 TLPs |
| `python3 flow/check_io.py ROUTED DELAYS` | where the register of every interface pin sits in a routed seed |
| `python3 flow/routed_arcs.py ROUTED DELAYS OUT`, then `python3 flow/setup_paths.py OUT` | every failing core_clk endpoint of a routed seed, by unit |
| `PYTHONPATH=model python3 -m tracemodel ratios` | compression ratios from the bit-exact model |

`build/` holds every output and is not committed. A flow stage is redone only
when the content of its inputs changes.

## Status

Figures are from the commit and run named in each row. The RTL is that of
`e9e1d5c`, with the floorplan of `3cf6e23`, placed and routed on four seeds in
`runs/2026-12-26-read-list-headers.md`.

| Target | Figure | Met | From |
|---|---|---|---|
| Capture without loss, both links at wire rate | back-to-back minimum TLPs on both links at once (one header every 5 core cycles); the full-length case of 82,000 TLPs with 4 KB bursts matches the model in both rings | yes | `python3 tb/run_top.py release` on a clean clone of `e9e1d5c` |
| Bit-exact round trip, compressor and decompressor | 110 model tests, 29 and 32 RTL cases against the model's ring images and streams; the first TLP record behind an event that opens a block takes the 13-bit sequence form | yes | `make test` |
| Compression ratios from the bit-exact model | 0.27 to 0.99 of the tap link bytes, worst-case ring rate 4.72 Gb/s for both directions | yes | `doc/spec_model.rst` |
| Resynchronize within 10 us of a clock's return | at most 2.99 us | yes | receiver unit test `link_rx_lock127` |
| SRAM bandwidth | 7.68 Gb/s floor against 4.4 Gb/s of capture and 1.6 Gb/s of replay | yes | ring manager unit test, `doc/spec_ring.rst` |
| Replay protocol model-checked | every model finishes: the read list as built (`READ_LIST` 1, traces 0 to 14) 15,713 states, the earlier read list of slots 13,209 and 25,697 states with one and two faults, the pipeline 672,216; 21 planted faults caught, among them plant 18 on trace 14 (a read that takes its store block at load); traces 13 and 14 fail on the earlier read list | yes | `make model` and `make -C murphi planted` on the tree of `71b67af`, whose model `e9e1d5c` keeps |
| Replay scenarios against the replay modules | 107 of 127 pass, with and without stalls on the record streams, the same 20 failing each time: 8 `review_*` cases of design review V2 to V11, `r8_dropped_reads` and `cpl_no_capture_gap` (known issues 3 to 5), 3 `review_gap_*` cases and 7 `review_header_*` cases (known issue 2). `interleaved_small_reads_first`, `review_set_aside_interleaved`, `review_store_doorbell_deadlock`, the five added for the read list faults and the generated case of seed 1 pass; `review_header_reused_entry_late_read` passed on `984e208` and fails (known issue 2) | no | `python3 tb/unit/replay/run.py all`, `all --stall-hold` and `--random 1 --stall-hold` on a clean clone of `e9e1d5c` |
| Replay at the top level, through the pins and SPI | 77 of the 80 replay cases pass on `e9e1d5c`, among them the eight added for the read list faults (`replay_read_retired_piece_faithful`, `replay_interleaved_small_reads_first`, `replay_review_store_doorbell_deadlock` and five more), `replay_window_full_long` (6,140 TLPs, every window full most of the time), `replay_rate`, `replay_random1` and `replay_capture_random1` (the same traffic captured through both taps and replayed from the rings); `replay_r8_dropped_reads` and `replay_cpl_no_capture_gap` fail (known issue 5), and `replay_mixed_rate` fails only its two rate checks (known issue 1) | no | `make coverage` and the release cases (`python3 tb/run_top.py`) on a clean clone of `e9e1d5c` |
| Replay at the emulator link's rate (800 Mb/s of TLP data per direction) | 405.4 Mb/s of TLP data to the emulator and 434.5 Mb/s from it, 50.7 and 54.3 % of 800, against 398.8 and 433.3 on `eb1e569` and 397.1 and 431.3 on `984e208` (known issue 1) | no | `replay_mixed_rate` on a clean clone of `e9e1d5c`; with host posted writes only `replay_rate` reaches the link rate (640.0 to 781.7 Mb/s of payload) |
| Every clock and hold met, committed seed and one other | core_clk 99.99, 99.5, 111.5 and 104.7 MHz on seeds 2, 1, 3 and 4 (100); seeds 3 and 4 meet every clock and hold, seeds 2 and 1 miss core_clk (99.99 and 99.5 MHz) and meet every other clock; hold met on all four | no | `make synth pnr` on a clean clone of `e9e1d5c`, `runs/2026-12-26-read-list-headers.md` |
| sram_clk margin at least 10 % on all four seeds | 185.2, 192.8, 188.0 and 184.3 MHz, at least 22.9 % above 150 | yes | the same run |
| Every clock crossing listed and within its routed bound | 2,909 crossing pairs on 78 rows, 0 failures on seeds 1 and 4; on seed 3 row C26 (board reset pin to the SRAM domain's reset synchronizer) measures 6.70 ns against 6.67 (known issue 11); 0 failures on seed 2 | yes on the committed seed and two others | the same run |
| Interface registers in their I/O cells | 150 registered interface pins with their registers in their I/O cells, 2 in the fabric by plan, 0 failures on each seed | yes | the same run |
| Every port with its pin and I/O standard | 162 port bits on 174 balls, every one with its I/O standard | yes | `make pins` in `make test` |
| SRAM pins on the board's SRAM sides (right and bottom) | 74 of the 98 SRAM pins (the 72 data pins and both clocks); the 21 address pins, CE, WE and ADV/LD are in bank 6 on the left side (known issue 14) | no | `doc/pin_plan.rst`, `constraints/trace_top.lpf` |
| Each unit out of context, a third above its clock | every unit but the replay engine on `flow/ooc.py`'s seed 1; the replay engine with its read side reaches 113.2 MHz against 133.3, and 112.0 and 118.1 MHz on seeds 2 and 3 of the same netlist, against 134.0 on `984e208` (known issue 10); the ring manager reaches 222.8, 233.8, 208.0 and 219.9 MHz on sram_clk on seeds 1 to 4 against 200 | no | `flow/ooc.py` on a clean clone of `e9e1d5c` (engine) and on the tree of `f4cecbb` (ring manager, which `e9e1d5c` keeps), and nextpnr seeds 2 and 3 (and 4) on their netlists |
| Line coverage of `rtl/` by the top-level testbench, 90 % | 94.0 % (7,295 of 7,762 lines over 106 cases); `replay_r8_dropped_reads` and `replay_cpl_no_capture_gap` fail there as without coverage (known issue 5) | yes | `make coverage JOBS=8` on a clean clone of `e9e1d5c` |
| Smoke case on the synthesized netlist | passes (1,688 s of simulation), and the block RAM model test passes and fails on its planted broken model | yes | `make netlist-smoke` on a clean clone of `e9e1d5c` |
| No unknown control output after reset (four-state) | 0 unknown samples | yes | `make four-state` on a clean clone of `e9e1d5c` |
| Planted faults caught | 13 of 13 rows, one in the constraints | yes | `make mutants` in `.ci/run` on a clean clone of `7c93dc1` (RTL of `e9e1d5c`; the next commit changes only the README) |
| `make test` near twenty minutes | 774 s with 15 jobs and an empty HOME, 9 of 9 steps | yes | `.ci/run` on a clean clone of `7c93dc1` (the next commit changes only the README) |

Per unit, out of context on seed 1 (`flow/ooc.py`): receiver 205.0 MHz on
sclk (target 200), decoder 164.0, ring checker 162.2, SPI slave 221.5 and
emulator link 173.4 and 93.8 on emu_clk (66.7) on `89b73dd`, whose RTL these
units keep; register file 198.0 and mismatch log 165.5 on `89d768f` (RTL of
`e68a915`); compressor 142.3 and decompressor 142.2 on `4ceceda`; ring
manager 172.7 on core_clk and 222.8 on sram_clk (200) on the tree of
`f4cecbb`; replay engine with read side 113.2 on `e9e1d5c` (known issue
10); all against 133.3 MHz on core_clk unless given. The whole image takes
71,254 TRELLIS_COMB (85 % of the LUT4 sites), 48,418 flip-flops and 177 of
208 DP16KD on `e9e1d5c`.

## Known issues

Each entry says what is missing or unmet and why, the first ones those that a
user of the board meets first. Entries marked *assumed* rest on figures that
are not measured.

**Replay**

1. Replay runs at about half of the emulator link's rate on mixed traffic
   (`replay_mixed_rate`, 405.4 Mb/s of TLP data to the emulator and 434.5 Mb/s
   from it, 50.7 and 54.3 % of 800, on `e9e1d5c`, against 398.8 and 433.3
   Mb/s on `eb1e569` and 397.1 and 431.3 Mb/s on `984e208`). The engine's
   one loader takes both rings in stamp order and stops at the first full
   target, and the engine and the read side each serve their tables from
   one sequencer instead of the replay chapter's keyed pipeline with two
   loaders. With host posted writes only, replay reaches the link's rate
   (`replay_rate`, 2(H + P) `emu_clk` cycles per TLP, 640.0 to 781.7 Mb/s of
   payload). The set-aside buffer still sends its beats back one every
   second cycle, but it now takes completions only while the scoreboard or
   the compare buffer is full. Two changes that send one beat a cycle are
   kept as `runs/2026-12-25-resend-one-beat.patch` and
   `runs/2026-12-25-resend-queue.patch`, which apply to `d897e05` and are
   not in the image.
2. The read list has one entry for each scoreboard index, and six rows of
   its design review stay open, each with a failing scenario (design review
   H3, H8, K1, K3, K4 and K5). A read that the host answers late, behind
   126 upstream TLPs and a host doorbell, holds the tail of a full window,
   and replay stops without a log entry (`review_header_scoreboard_tail`,
   `review_header_scoreboard_doorbell`). A gap that swallows the rest of a
   claimed read stalls the drain (`review_header_gap_unstored`). A late read
   of a read whose retained block the next completion took is accepted and
   never answered (`review_header_retained_late_read`). A read whose fourth
   64-byte completion was lost stalls (`review_header_hole_faithful_read`,
   `review_header_hole_stale_block`). A new read that takes the scoreboard
   index of a retired read, while a late claim of that read still waits for
   its data, waits for the index while host writes that wait for the new
   read under rule 2 keep ring A from that data. It then times out, and its
   emulated read gets Unsupported Request
   (`review_header_reused_entry_late_read`, which passed on `984e208`,
   whose slots were not tied to scoreboard indices). Every read also loads,
   and so starts its rule 7 timer, as soon as the scoreboard takes it. An
   endpoint whose own upstream queue and non-posted credits hold a read back
   for most of `REPLAY_TIMEOUT` then needs the read side to match the reads
   ahead of it quickly. `replay_read_room_behind_writes` (32 KB of endpoint
   writes ahead of nine 4 KB reads, at the reset timeout) passes on
   `e9e1d5c`, but an earlier version of the change, whose matching was
   slower, logged `READ_TIMEOUT` for the ninth read there. The review of the
   tag marks and the gap close (design review G1 to G10) left these open,
   each with a failing scenario: a read that the host never answered takes
   the set-aside completion of the next read with its tag
   (`review_gap_unanswered_tag`), a partly answered read before a gap holds
   back the rule 7 timers, so an endpoint write dropped before the gap
   stalls the drain (`review_gap_partial_timer`), and an endpoint read of a
   captured read without a captured completion keeps its entry
   (`review_gap_tag_no_completion`). `review_gap_ring_b_after` passes but
   does not reach the case of G5, which has no working scenario. A
   piecewise reader logs `READ_PARTIAL` and `READ_TIMEOUT` beside `GAP`
   (G6). Found by reading the RTL, with no test: a completion of a read that
   used its tag again after a timeout joins the set-aside slot of the
   earlier read when its byte count happens to continue that read's run.
3. A review of the changed replay rules found cases in which a deviating or
   slow endpoint gets extra, wrong or no entries, or replay stalls (design
   review V2, V4, V5, V6, V8, V10 and V11). Each is a failing
   `review_*` scenario: a read retried on the same tag, a host tag
   released while the endpoint still owes an answer on it, a staged
   completion that holds the completion port and freezes the timers, an
   answer after the end of the upstream ring that is only counted, a posted
   arrival judged against part of the window while the loader waits for
   room, and a held read whose hold restarts at every load.
4. A host request whose captured completion never comes, whose captured tag
   no later request uses and which the endpoint never answers holds its host
   tag until a gap or the end, and `REPLAY_TAGS` of them stop issue without
   a log entry (the chapter's Stalls section, design review P10).
5. `r8_dropped_reads` fails, because its expected lines cannot hold under
   rule 7: its late read RL comes 5,000 `emu_clk` cycles after the opener,
   and its captured read times out only after the 20 dropped reads before
   it, at least 10,500 cycles. The chained timeouts are now 1,018 to 1,252
   cycles apart at a timeout of 500, the loader's time for each read's 4 KB
   of captured completions (`runs/2026-12-23-replay-window-timer-start.md`).
   `cpl_no_capture_gap` fails too: it expects `CPL_UNEXPECTED` for an answer
   whose captured completion was lost in a gap, and the chapter counts an
   answer that the gap flush finds in `GAP_DISCARDS`.
6. An answer without a captured completion waits up to `REPLAY_TIMEOUT` with
   the completion port and the timers held. After the upstream ring has
   ended it is only counted, and a captured request closes an earlier one
   on its tag whatever the requester ID. A captured completion that loads
   after its request's host tag went to another request is told by a 4-bit
   allocation count, so a multiple of 16 allocations in between hides it.
   A set-aside completion finds its read by captured tag alone.
7. An endpoint write that waits when the drain of a gap begins is judged
   against the entries before the gap, so one that belonged after the gap
   gets two entries (`POSTED_UNEXPECTED`, then `POSTED_TIMEOUT` for its
   reloaded entry), and one that arrives during a short drain is discarded
   without a count in `GAP_DISCARDS`. Both were seen in replay scenarios
   that are not in the repository; the replay chapter's Replayed span
   section gives this behaviour.
8. Smaller departures of the engine and the read side from the replay
   chapter are listed at the end of its Internal interfaces part: host
   requests leave without ECRC and a header-only write with a zero payload,
   reads are matched by DW and not by byte, a part with three or more
   captured completions gates the middle ones on the last one's posted
   count, and loading waits 256 cycles after a gap flush. The engine's
   expiry takes an entry's kind from its timer copy, so an entry freed and
   reused between expiry and log would be logged with its old kind, which
   no scenario reaches. `LINK_CREDIT` and `LINK_FRAMING` each wait in a
   one-bit flag, so pulses that come while a link entry waits for the log
   merge into one entry (found by reading the RTL). A replay started while
   a ring check holds a checker region does not restart that decompressor,
   so its end is never seen; such a run finds no span and makes no progress
   anyway. A cancelled read load with no piece loaded can report its
   retirement twice, which the engine takes, and no test covers it.
9. Replay uses more block RAM than the owner's estimate of 62: 115 DP16KD
   (the engine with its read side 105, of which the read side takes 59, the
   set-aside completions and their lengths 5 and the list of captured
   completions 2, the emulator link 4 and the mismatch log 6), because small
   tables each take a whole block, the read side's slot fields are 187 bits
   wide and its served words are kept for every DW of 128 pages. The image
   has 177 of 208.

**Timing**

10. The replay engine with its read side misses its out-of-context target
    of 133.3 MHz: 113.2 MHz on `flow/ooc.py`'s seed 1 on `e9e1d5c`, and
    112.0 and 118.1 MHz on seeds 2 and 3 of the same netlist, against 134.0,
    130.9 and 137.2 MHz on `984e208`, so the figure is worse than before the
    read list of headers. Out of context the engine takes 27,933 LUT4 and
    105 DP16KD (92 on `984e208`), and on seed 1 of `71b67af` 229 endpoints
    failed, 150 of them in the read side. The worst paths are routing from
    block RAM outputs and registers placed across the die, each with 3 to 4
    ns of wire: the piece words into the block index, the engine's span flag
    into the issue sequencer's enables and ring A's record valid into the
    loader's header registers. Registers on three such paths of the read
    side moved the worst paths elsewhere without raising the figure
    (`runs/2026-12-26-read-list-headers.md`). In the image core_clk misses
    on seed 1 (99.5 MHz) and on the committed seed 2 (99.99 MHz, a path of 10.00 ns), and on seeds 1, 3 and 4 the worst
    core_clk path runs from the header register of the `rl_*` port through
    the read side's decode of the read's first and last DW and byte enables
    (`rl_start`, `rl_end`, `rl_trail`), eleven levels of logic into the load
    registers, so the image is not signed off (Status).
11. On seed 3 of `e9e1d5c` crossing row C26 measures 6.70 ns against its
    bound of 6.67 ns, on the path from the board reset pin to the reset of
    the SRAM domain's reset synchronizer (6.78 ns on seed 4 of `984e208`).
    The row bounds the assertion of that reset by one `sram_clk` period, and
    its path runs from a pin on the left side to the synchronizer, so it
    moves with the placement (5.93 and 5.49 ns on seeds 1 and 4). The SPI
    MISO row C28, which failed on seeds 2 and 3 of `71b67af` at 7.28 and
    7.84 ns, measures 4.01, 4.40 and 4.43 ns on seeds 1, 3 and 4, since the
    MISO register is held by its pad (`doc/floorplan.rst`).
12. The crossing check bounds every row by routed net delays and database
    cell delays, but the DCCA, PLL and edge clock primitives have no
    database entry and count as zero, and the clock network is in no figure
    (`runs/2026-12-23-crossing-database-arcs.md`). Row C42 (written-burst
    counts) relies on the SRAM domain reset lasting at least three
    `sram_clk` cycles, which `reset_sync` guarantees and the ring manager's
    unit testbench does not.
13. The interface budgets rest on assumed board, SRAM, tap and emulator
    figures, on assumed minimum FPGA delays and on an assumed skew between
    the global clocks, which nextpnr counts as no delay (`doc/io_budgets.rst`).

**Interfaces and board** (*assumed* figures)

14. The 24 SRAM address and control pins leave the board's SRAM sides. The
    requirements put both SRAMs on the right and bottom sides, but the pair
    needs 98 pins (72 data, 21 address, two clocks, CE, WE and ADV/LD), and
    those sides have 80 user pins, of which bank 8's five configuration
    flash pins leave 75. The data pins and both clocks take 74 of them, and
    the 21 address pins, CE, WE and ADV/LD are in bank 6, the lower half of
    the left side (`doc/pin_plan.rst`). The SRAM budget then assumes 1.0 to
    1.6 ns of board flight from bank 6 to both SRAMs and 0.13 ns for the
    difference between the global clock's insertion delays to the left and
    right edges, which nextpnr counts as zero, and address and control
    setup keeps 0.33 ns of margin (`doc/io_budgets.rst`, SRAM). All three
    figures are *assumed*.
15. *Assumed*: the 400 ps pair-to-pair skew is the owner's figure. At the
    default delays of 11 taps the trace-link margin is 67 ps each side, and
    a pair more than 275 ps late cannot be fully corrected by its delay
    line.
16. Bank 7 has only eight true A/B pairs, so four LVDS inputs
    (`rxb_clk_i`, `rxa_data_i[0]`, `rxa_data_i[2]`, `rxb_data_i[3]`) are on
    C/D pairs, which nextpnr accepts with 100-ohm termination. The boot flash
    on bank 8 must run at 2.5 V. Trellis cannot set the drive strength of
    2.5 V outputs, which keep the default.
17. The number of words lost at a clock stop (10, or 9 when words start on
    falling edges at offset 3) and the DP16KD output register come from the
    simulation models of the primitives, not from a device.

**Capture**

18. A second reset of the SRAM domain before the void writes of the first
    have finished drops the remaining void writes, which leaves holes with
    no void bit. A host access right after an SRAM reset waits about 240
    cycles, and one during a ring check up to 1,468.
19. A capture stop that comes while the ring is stalled for good never
    completes. The
    stamp of a lost receiver, filter or gap event is not in the model, so
    no test checks it.
20. A word offered in the cycle in which the SRAM side's flush request
    reaches a writer FIFO, before the core side sees the SRAM reset, is
    counted as taken and dropped with the FIFO's contents. It falls under
    the lost-burst handling, but no test times a word into that cycle, nor a
    host SRAM access into the first cycle after an SRAM reset.
21. The took flags of the top level also clear when a stream's valid drops
    (`9138efc`), and a decompressor copy whose outstanding count fell one
    cycle early passed its unit cases. Both were found by reading the RTL,
    and no test shows either failing.
22. `ecc_void_blocks` runs over one fill of the SRAM's power-up contents,
    and its resets lose most of the traffic, so it checks few void blocks
    (three in each ring). The
    word at a seek's target is used without a look at its uncorrectable
    flag, and reports that are due when a decode is stopped are lost. The
    report queue of each decompressor has 8 places, and at most 5 can wait
    by the RTL's own timing; a report that finds it full would be dropped.
23. Block headers add 16 bytes in 8,176, so a stream of worst-case 4 KB
    literal records takes 0.17 % more ring than link. A filter commit right
    after a term write waits for the compiled set (321 core cycles for 16
    terms), which SPI cannot reach.

**Verification**

24. The routed netlists are not simulated. The smoke case on the
    synthesized netlist takes about forty minutes (2,258 s of simulation on
    a clean clone of `984e208`).
25. The eye scan case checks taps 0 to 65 only, because beyond one bit of
    delay the DELAYF model under Verilator lets every pair pass again; the
    Icarus unit test covers all 128 taps.
26. The replay subsystem testbench checks the engine's and the read side's
    timing assumptions in every cycle (`engine_hazards`, `take_hazards`,
    `partial_hazards`, `report_overflows`) and each LUT RAM side table
    against its writes. These are checks of the implementation, not of the
    replay chapter. The check of the loader's lookup of a completion's read
    still assumes the lookup timing from before the set-aside buffer.
27. `matched_same_cycle` shows two matches in one cycle only under some
    record stream stalls (on the parent of `128cba9` it was one short with
    the runner's stall seeds 1 and 4, right with seeds 2, 3 and 5 and with
    `--stall-hold`), so a change that only moves the timing can pass it.
    Every run that ends done checks `MATCHED`. `first_cycle_rx` rests its
    release phases on the SPI write latency and the receiver's lock
    sequence, and a change to either moves them.
28. Checks of the new loading rules that are weaker than they look: the
    message model's trace 12 answers every read in one completion, so the
    marks' stop at the closing completion is never exercised there (a model
    that takes only the oldest set-aside completion of the tag also passes),
    and the model does not include the passed test of a set-aside slot. The
    replay subsystem testbench ends once replay is done and the endpoint has
    finished, so a `READ_UNSUPPORTED` due after that is never checked, and
    the order checker does not count completions with a failed status as
    crossing, so `loading_tag_reuse_failed_status` has no order line for
    them.
29. `make test` runs only part of the replay tests: 42 of the 127 replay
    scenarios and the generated case of seed 1, as the checks of the
    planted faults in `tests/mutants.tsv` (each also run on the unchanged
    tree), and 6 of the 80 top-level replay cases (`replay_images_span`,
    the two read-mismatch cases, `replay_read_retired_piece_faithful`,
    `replay_interleaved_small_reads_first` and
    `replay_review_store_doorbell_deadlock`). The rest run by hand, and the
    top-level cases in `make coverage` and `make release`, so a replay fault
    that only they show passes `make test`.