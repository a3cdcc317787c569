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

The capture path is complete and met every clock on two seeds before replay
was added. Replay is built at full size and wired in, and 17 of its 21
directed scenarios pass, but the image with replay does not yet fit the
device at its clock rates. The status below gives each figure with its
commit.

| Document | Content |
|---|---|
| `doc/specification.rst` | formats and rules: tap link, records, stamps, filter, rings and record coding, internal interfaces, and the list of unit chapters (`doc/spec_*.rst`) |
| `doc/spec_replay.rst` | replay and the emulator link, with the internal interfaces of the replay modules |
| `doc/interface.rst` | ports, register map, SPI, and the outcome wherever two requests meet |
| `doc/pin_plan.rst` | pin and bank plan, frozen |
| `doc/clocks_resets.rst` | clock and reset plan, PLL settings |
| `doc/io_budgets.rst` | timing budgets of the external interfaces, assumed figures marked |
| `doc/spec_crossings.rst` | every clock crossing with its bound, the routed-delay check, and the reset of each domain alone |
| `doc/design_review.rst` | faults found in the plan and in the built image, their fixes and the tests that cover them |
| `tb/README.md` | the top-level testbench and its cases |
| `tb/replay/README.md` | replay scenarios, the endpoint model, the replay checkers and testbenches |
| `runs/` | records of the runs that decided something |

## Building and testing

The tools are yosys with `synth_ecp5`, nextpnr-ecp5 and ecppack (Project
Trellis), Verilator, Icarus Verilog, Python 3 (standard library only) and, for
the protocol models, rumur. `.ci/run` installs whichever of them is missing
from Debian's packages and then runs the test command:

```
make test
```

`make test` runs, in order: a Verilator lint of the whole image, the model's
unit tests, the crossing check's unit tests, every unit testbench (receiver,
decoder, SPI, compressor, ring manager and ECC, decompressor, dual-clock FIFO,
emulator link with the endpoint model, mismatch log, and the replay tools),
the top-level smoke case and one replay case from ring images, synthesis and
packing of the whole image, the pin check, and the planted faults of
`tests/mutants.tsv`. It ends with a line `N passed, N failed` that counts
these steps.

| Command | What it does |
|---|---|
| `make model` | both Murphi models of replay with rumur (outside CI) |
| `make ooc` | every unit alone, out of context, a third faster than its clock |
| `make pnr` | the full image placed and routed on seeds 2 (committed), 1, 3 and 4 side by side, each checked for timing and crossings |
| `make release` | `pnr`, the full-length testbench case and the netlist, four-state and coverage runs |
| `python3 tb/run_top.py --list` | the top-level cases |
| `python3 tb/unit/replay/run.py all --stall-hold` | every replay scenario against the replay modules alone |
| `python3 tb/unit/replay/run.py --random 1 --stall-hold` | the generated producer-consumer case of about 20,000 TLPs |
| `PYTHONPATH=model python3 -m tracemodel ratios` | compression ratios from the bit-exact model |

`build/` holds every output and is not committed. A flow stage is redone only
when the content of its inputs changes.

## Status

### What is met

| Target | Figure | From |
|---|---|---|
| Bit-exact round trip of every traffic mix in the model, errors included | 5 mixes, 104 model tests pass | `make model-test`, commit `d01f977` |
| RTL compressor and decompressor against the model's ring images and streams | 25 and 29 cases, word for word and beat for beat, with 12 assertions on the decompressor's registered precomputations | unit testbenches, commit `d01f977` |
| Replay protocol model-checked | both Murphi models finish, 2,400 and 672,216 states, 84 s in all, 13 planted faults caught | `make model`, `runs/2026-12-21-murphi.md` |
| Compression ratios from the bit-exact model | 0.27 to 0.99 of the tap link bytes, worst-case ring rate 4.72 Gb/s for both directions at tap bursts | `doc/spec_model.rst` |
| Pin plan on the frozen package and banks | 162 port bits on 174 balls, every port with its standard | `make pins` |
| Capture rate | back-to-back minimum TLPs on both links at once, one header every 5 core cycles | unit tests and the top-level smoke case |
| Lock after a clock returns | at most 2.99 us against 10 us (every delay at 127 steps) | receiver unit test `link_rx_lock127` |
| SRAM bandwidth with two idle cycles at every read-to-write change | 7.68 Gb/s floor against 4.4 Gb/s of capture and 1.6 Gb/s of replay; 8.62 Gb/s on the pins in the unit test | ring manager unit test, `doc/spec_ring.rst` |
| No unknown control output after reset (four-state, Icarus) | `xcheck` passes, 0 unknown samples | `make four-state`, clean checkout of `d01f977` |
| Top-level testbench | 28 cases pass, covering review findings R1 to R4, R6, R12, R13, R15, R17 and R18, a reset of each domain alone, a transfer in the first cycle after each reset, the faults found in the built image and three replay cases | `tb/README.md`, clean checkout of `d01f977`, and commit `0e8377e` for the replay and first-cycle cases |
| Full-length case | passes: 82,000 TLPs at wire rate, back-to-back minimum TLPs and 4 KB bursts on both links, 46.5 ms simulated, both rings match the traffic and the checker CRCs match the model | `python3 tb/run_top.py release`, clean checkout of `d01f977` |
| Planted faults caught | 6 of 6, one in the constraints, three in the emulator link and the mismatch log | `make mutants` in `make test`, clean clone of `0e8377e` |
| Every clock crossing listed and within its routed bound | 1,061 crossings, every one on a row, on the capture image of `6b3ef3e`; the replay rows are not yet shown routed | `runs/2026-12-21-crossing-check.md` |
| Emulator link and mismatch log against the replay chapter | 14 and 10 tests pass, first transfer after each reset included | `tb/unit/emu_link`, `tb/unit/replay_log`, commit `d01f977` |
| Replay scenarios against the replay modules | 17 of 21 directed scenarios pass, with and without stalls on the record streams, among them a passing case for each of the eight Murphi counterexample traces and for R5, R7, R9 to R11, R16, R19 and R20 | `python3 tb/unit/replay/run.py all`, commit `0e8377e` |

### Timing

Each unit alone, out of context, seed 1, at a clock a third above its own
(`python3 flow/ooc.py --all`, clean checkout of commit `d01f977`). The LUT4
column counts nextpnr's TRELLIS_COMB cells, which include carry halves and
LUT RAM.

| Unit | Clock | Target MHz | Achieved MHz | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| receiver logic | sclk | 200.0 | 201.4 | 1,708 | 2,240 | 2 |
| receiver logic | core_clk | 133.3 | 177.9 | | | |
| capture decoder | core_clk | 133.3 | 142.7 | 4,906 | 10,393 | 5 |
| header compressor | core_clk | 133.3 | 153.5 | 5,662 | 4,354 | 9 |
| ring manager | sram_clk | 200.0 | 179.0 (miss) | 2,587 | 3,059 | 8 |
| ring manager | core_clk | 133.3 | 169.7 | | | |
| decompressor | core_clk | 133.3 | 132.8 (miss by 0.4 %) | 4,294 | 1,942 | 8 |
| ring checker | core_clk | 133.3 | 154.2 | 610 | 388 | 0 |
| register file | core_clk | 133.3 | 191.7 | 3,554 | 948 | 0 |
| SPI slave | core_clk | 133.3 | 257.3 | 162 | 151 | 0 |
| emulator link (without its pins) | core_clk | 133.3 | 187.7 | 2,292 | 1,418 | 4 |
| emulator link (without its pins) | emu_clk | 66.7 | 93.4 | | | |
| mismatch log and block 10 | core_clk | 133.3 | 176.3 | 1,035 | 935 | 6 |
| replay read side | core_clk | 133.3 | 135.5 | 10,463 | 4,782 | 42 |
| replay engine with its read side | core_clk | 133.3 | 79.3 (miss) | 36,463 | 11,796 | 64 |

The last full image that met every clock is the capture image without
replay: commit `a9f9c8c`, seeds 2 and 4 met every clock and hold and packed
(`runs/2026-12-21-pnr-fifth-four-seeds.md`; core_clk 109.5, sram_clk 171.6,
link A sclk 182.2, link B sclk 180.6, emu_clk 172.1 MHz on seed 2). With
replay the image does not fit. On commit `0e8377e` it is 0.8 % over the LUT4
capacity after packing (known issue 1). On commit `d01f977`, seeds 2, 1, 3 and 4 all
stopped at the 50-minute limit while still routing, with 95 % of the LUT4
sites used and core_clk estimated at 40 to 43 MHz after placement
(`runs/2026-12-21-pnr-replay-four-seeds.md`).

## Known issues

Each entry says what is missing or unmet and why. Entries marked *assumed*
rest on figures that are not measured.

**Replay**

1. The image with replay does not fit the device at its clocks. The replay
   engine and its read side take 36,463 LUT4 and reach 79.3 MHz out of
   context, against the owner's estimate of 14,500 LUTs and a target of 133.3
   MHz, and the whole image fills 96 % of the LUT4 sites. Most of the area is
   in flip-flop arrays of 128 and 256 entries written at a random index from
   up to six places in one cycle, and the critical path runs from a table
   lookup straight into the tag allocation. The fix is a registered write
   port per table and registered lookups ahead of every decision
   (`runs/2026-12-21-pnr-replay-trial.md`). On commit `d01f977` no seed of
   four finished routing (`runs/2026-12-21-pnr-replay-four-seeds.md`), so no
   clock is met with replay and no bitstream with replay exists. The engine
   fixes of `0e8377e` added LUT RAM, and on that commit `make pack` reports
   84,320 TRELLIS_COMB cells against the device's 83,640 (82,028 LUT4 before
   packing, 7,872 of them LUT RAM), so the landed image is 0.8 % over the
   LUT4 capacity and cannot be placed at all. `make pack` does not check
   capacity and passes; `make pnr` would fail.
2. Four directed replay scenarios fail in the subsystem testbench (commit
   `0e8377e`): `r8_dropped_reads` (the late read gets Unsupported Request
   instead of `READ_LATE`, because its captured read is not loaded within the
   hold timeout), `case5_link_reset` (the testbench's host never sees the
   running status around the core reset), and `timer_waits_for_tag` and
   `pipeline_back_to_back` (issue 4). The generated case (seed 1, 20,022 TLPs
   with deviations of every class) runs to its end without a hang, but its
   log holds 40 `POSTED_MISSING` and 40 `POSTED_UNEXPECTED` entries against 35
   expected and one unexpected `POSTED_TIMEOUT`, and the ordering checker
   reports 2,632 rule 2 failures, the first a host write issued before a
   delayed endpoint read captured ahead of it. The cause is not found.
3. At the top level the three replay cases pass on commit `0e8377e`:
   `replay_capture` (rings from a capture through the tap models),
   `replay_images` and `replay_images_span` (rings from the bit-exact model's
   images). The other scenarios, the generated case and the review findings
   run only against the replay modules, without the capture path and SPI.
4. `REPLAY_TAGS` takes 32 or 256 only, so the scenarios written for two host
   tags (`timer_waits_for_tag`, `pipeline_back_to_back`) cannot set up their
   case through the registers and fail on the read-back.
5. The engine and the read side each run their tables from one sequencer
   instead of the three-stage keyed pipeline of the replay chapter, so an
   operation waits for the one before it, about three cycles per compared
   DW. The chapter's Internal interfaces section lists their other
   departures: host requests go out without ECRC, a header-only write goes
   out with a zero payload, endpoint completions pair by captured tag only,
   rule 7 timers start later than the rule allows, reads are matched by DW
   and not by byte, one shared `READ_PARTIAL` timer, `REPLAY_COMPARE` is not
   applied to `READ_MISMATCH`, and a few stalls that only a gap restart clears.
6. The read list is loaded by the loader's own pass over both rings, not
   ahead of the scoreboard window as review finding R11 asked, so an early
   read is held until the loader reaches it. The replay chapter states this.
7. Not run: the full-length case of replay at the emulator link's rate while
   both tap links capture at the worst-case rate, and the replay rate figure.
   No planted fault is drawn in the engine or its read side yet, because no
   engine check passed when the rows were drawn.
8. `LINK_FRAMING` and `LINK_CREDIT` entries and the log entry of an
   Unsupported Request carry a zero stamp and sequence number.
9. The replay checker's `--time-anchor` option maps a retirement to the next
   link TLP, so it reports false rule 2 failures; it is off by default.
10. `rtl/cdc/async_packet_fifo.v` repeats the handshake of
    `rtl/cdc/async_fifo.v` with a commit and abort added, so a fix to one
    must be copied to the other.
11. Replay uses 90 block RAMs against the estimate of 62, because small
    tables each take a whole DP16KD. The image has 146 of 208.

**Timing**

12. Out of context the ring manager reaches 179.0 MHz on sram_clk against
    200, and the decompressor 132.8 MHz against 133.3. Both are limited by a
    block RAM's clock-to-output delay (4.26 ns) into fabric logic: the read
    path of the dual-clock FIFO no longer maps its output register into the
    DP16KD (`REGMODE OUTREG`) since commit `e348c4b`, which the block RAM
    model test (`tb/unit/ecp5_models/run.sh`, run by `make netlist-smoke`)
    now reports as a failure.
13. Seeds that do not route: seed 1 of the first four-seed run and seed 2 of
    the second stopped with over 16,000 and 159,000 overused wires.
    `flow/pnr.sh` stops nextpnr after 50 minutes.
14. The crossing check's delays use the largest delay of each cell type on
    the report's critical paths, not each cell's own arc, so a figure is an
    estimate that is high for most paths but not a proven bound.
15. No routed image with replay exists, so the crossing check has not run on
    the current RTL. The emulator link's rows (C31 to C39) were shown only on
    an out-of-context route of the link, and three crossings added in this
    change have no row yet: the ring manager's written-burst count and void
    decision, and each receiver's record FIFO overrun flag. The check will
    report them as unlisted until they get rows.
16. The interface budgets (`doc/io_budgets.rst`) were not compared with the
    routed pin delays, and the placer was not shown to put the SRAM near-pin
    transport stages by their pins.

**Interfaces and board** (*assumed* figures)

17. *Assumed*: the 400 ps pair-to-pair skew is the owner's figure. At the
    default delays the trace-link margin is 108 ps each side, and a pair more
    than 275 ps late cannot be fully corrected by its delay line.
18. Bank 7 has only eight true A/B pairs, so four LVDS inputs
    (`rxb_clk_i`, `rxa_data_i[0]`, `rxa_data_i[2]`, `rxb_data_i[3]`) are on
    C/D pairs, which nextpnr accepts with 100-ohm termination. The boot flash
    on bank 8 must run at 2.5 V. Trellis cannot set the drive strength of
    2.5 V outputs, which keep the default.
19. The number of words lost at a clock stop (10, or 9 when words start on
    falling edges at offset 3) comes from the simulation models of the I/O
    primitives, not from a device.

**Capture**

20. An overflow count is sent by the RTL ahead of the next stored entry, and
    by the model with the next stored record, so their stamps differ and a
    later loss gives a second event. An overflow event still queued behind
    records when capture stops is discarded with them, so that loss reaches
    only the decoder's counter and not the ring.
21. A second reset of the SRAM domain before the void writes of the first
    have finished drops the remaining void writes. A host access right after
    an SRAM reset waits about 240 cycles.
22. Per record a ring is never longer than the tap link, but block headers
    add 16 bytes in 8,176, so a stream of worst-case 4 KB literal records
    takes 0.17 % more than the link.
23. A host SRAM access waits while the ring checkers read (up to 1,468 core
    cycles in the ring manager's unit test).
24. The filter's shadow term set stays in flip-flops (4,096 per decoder),
    because a block-RAM copy would break the commit rule.
25. The decoder's register port relies on the top level, which clears the
    bus strobes as soon as the core reset asserts.

**Verification**

26. The eye scan case checks taps 0 to 65 only, because beyond one bit of
    delay the DELAYF model under Verilator lets every data pair pass again;
    the Icarus unit test covers all 128 taps.
27. No top-level case times a host SRAM access into the first cycle of the
    host port after an SRAM reset. A frame whose chip select falls in the last
    core cycle in reset is carried out, as the crossings chapter states.
28. The planted fault in the block RAM model test (`styles_broken`) passes,
    because no memory of the image uses the output register (issue 12).
29. Line coverage of `rtl/` by the top-level testbench is 85.3 % (5,270 of
    6,175 lines) against the target of 90 % (`make coverage`, 21 cases, clean
    checkout of `d01f977`). The replay engine and its read side are 70 %
    covered, because only three replay cases reach them at the top level; the
    replay subsystem testbench is not counted.
30. The smoke case on the synthesized netlist has not run with replay in the
    image. On a clean checkout of `d01f977` the Verilator build of the
    netlist had not finished after an hour, when this change was committed. It passed (36 of 36 checks) on a netlist of the capture image with
    the four-state fix, before replay was wired in. The block RAM model test
    that `make netlist-smoke` runs first fails (issue 12).
31. `make test` took 47 minutes on a clean clone of `0e8377e` (9 steps
    passed) on a machine running other simulations, against the twenty
    minutes that CI aims at. The planted faults took 755 s, the unit
    testbenches 773 s, synthesis 560 s and the two top-level cases 514 s;
    synthesis grew with the replay engine.
