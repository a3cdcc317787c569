# Checks on the RTL of 477085e

The compiled filter (`71c06c5`, `d34e16f`) and the path changes of `890f782`
to `477085e` touched the decoder, the compressor, the decompressor, the ring
manager, the register file, the replay read side, the engine and the
mismatch log. Every top-level check that `make test` does not cover was run
again on clean clones of `2f64bd7`, whose RTL is that of `477085e`.

| Check | Command | Outcome |
|---|---|---|
| Line coverage and every top-level case | `make coverage JOBS=5` | 51 of 52 cases pass, `replay_r8_dropped_reads` fails as before (known issue 3); 94.1 % of lines (6,354 of 6,751), engine 89.9 %, read side 93.6 %; 27.8 minutes |
| Full-length case | `python3 tb/run_top.py release` | passes, 25 checks, 714 s of simulation |
| Replay rate | `python3 tb/run_top.py replay_rate` | passes with the same rates, 640.0 to 781.7 Mb/s of payload, 434 s of simulation |
| Generated replay case | `python3 tb/run_top.py replay_random1` | passes, 166 of 166 injected deviations logged with their class, ordering checker passes, 573 s of simulation |
| Replay scenarios against the modules | `python3 tb/unit/replay/run.py all --stall-hold`, `--random 1 --stall-hold` (clean clone of `477085e`) | 22 of 23 (`dropped_reads` fails as before), 1 of 1 |
| Four-state run | `make four-state` (clean clone of `d34e16f`) | passes, 0 unknown samples |
| CI entry point | `bash .ci/run` on a clean clone of `abf6385`, empty HOME, six jobs | 9 steps pass, 784 s |

`make coverage` exits with status 2 because of the one failing case, as it
did on `827b89a`. The smoke case on the synthesized netlist was not run
again on this RTL; its last pass is on the RTL of `827b89a`.
