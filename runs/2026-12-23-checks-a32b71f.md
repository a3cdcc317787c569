# Release checks on the changed replay rules

The RTL is that of `576b024` (read side gate per captured completion,
completion staging and tag closing, and the loader that passes a waiting
upstream record). The runs below were made on a clean clone of `a32b71f` and
on the working tree of `75ab651`, which hold the same RTL and differ only in
testbench checks and documents.

| Check | Command | Result |
|---|---|---|
| Replay scenarios | `python3 tb/unit/replay/run.py all`, and `all --stall-hold` (tree of `75ab651`, again on `4474d6e` with the flush check of `engine_hazards`) | 61 of 72 pass each time |
| Top-level replay cases | the 63 `replay_*` cases of COVERAGE_CASES with `python3 tb/run_top.py`, four at a time (tree of `75ab651`) | 61 pass |
| `replay_window_full_long` | 6,140 TLPs, every window full most of the time, -300 ppm, late posted credits | passes, log empty, 449 s |
| `replay_rate` | host posted writes at the link's rate while both taps capture | passes, 640.0 to 781.7 Mb/s of payload as derived |
| `replay_random1` | the generated case from ring images | passes, 166 of 166 entries, ordering checker passes, 595 s |
| `replay_capture_random1` | the generated case captured through both taps, then replayed from the rings | passes, 165 of 165 entries, 22,024 link TLPs, 625 s |
| `replay_mixed_rate` | reads and completions both ways while both taps capture | fails its two rate checks: 398.8 and 433.3 Mb/s of TLP data against 800, log empty |
| Full-length case | `python3 tb/run_top.py release`, clean clone of `a32b71f` | passes, 880 s |
| Four-state | `make four-state`, clean clone of `a32b71f` | passes, 0 unknown samples |
| Coverage | `make coverage JOBS=3`, clean clone of `a32b71f` | 95.2 % (6,737 of 7,073 lines), 85 of 87 cases pass |
| Netlist smoke | `make netlist-smoke`, clean clone of `a32b71f` | passes: block RAM model tests, 36 checks of the smoke case on the synthesized netlist (1,362 s of simulation), which reads `BUILD_ID` a32b71fd and `BUILD_FLAGS` 0 over SPI |
| Message and pipeline models | `make model` and `make -C murphi planted` (tree of `576b024`) | 8,298, 14,876 and 672,216 states; 18 of 18 planted faults caught |

The two scenarios that fail besides the ten `review_*` ones are
`r8_dropped_reads`, whose expected lines cannot hold under rule 7, and
`cpl_no_capture_gap`, which expects `CPL_UNEXPECTED` for an answer that the
gap flush finds, where the replay chapter counts it in `GAP_DISCARDS`. The
same two fail at the top level and in the coverage run.

On `replay_mixed_rate` the changed loader took the traffic from 293.4 and
315.3 Mb/s with 80 false entries (`8dd7193`,
`runs/2026-12-23-mixed-rate-and-capture-replay.md`) to 398.8 and 433.3 Mb/s
with none. The captured completion FIFO is never full now, and the issue
queue is never empty:

```
  FAIL mixed rate to the emulator           398.8 Mb/s of TLP data at 50 MHz, 49.8 % of 800
  FAIL mixed rate from the emulator         433.3 Mb/s of TLP data at 50 MHz, 54.2 % of 800
  engine queues                             issue queue empty 0.0 %, captured completion FIFO full 0.0 %, 19.9 of its 64 entries in use on average
```

What paces replay now was not measured further.

`.ci/run` passes on a clean clone of `23a3d7d` with an empty HOME and six
jobs: 943 s, 9 of 9 steps, planted faults 12 of 12.

Not run on this RTL: the out-of-context runs of the units other than the
engine with its read side, and simulation of the routed netlists.
