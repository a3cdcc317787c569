# Release runs on commit 696142e

The release runs were made from a clean clone of commit `696142e`, side by
side on one 15-core machine that was also placing and routing: `python3
tb/run_top.py release`, `make four-state`, `make netlist-smoke`, `make
coverage JOBS=5` (50 cases) and `python3 flow/ooc.py --all`. `make test` ran
on a clean clone of `4881e8f` with an empty HOME and `CI_JOBS=6`. The
commits after `696142e` change the replay subsystem testbench, the planted
faults' checks, one top-level case's expected count, the flow's router and
the documents, not `rtl/`.

| Run | Outcome | Figures |
|---|---|---|
| full-length case `release` | passes | 82,000 TLPs, 46.5 ms simulated, 2,619 s; both rings match the traffic (663,698 and 667,602 beats), checker CRCs and record counts match the model |
| four-state `xcheck` (Icarus) | passes | 0 unknown samples after reset, 1,050.9 us simulated, 1,106 s |
| block RAM model test | passes | three DP16KD with `REGMODE_B` `OUTREG` in the netlist; the broken model fails both testbenches (5 and 100,030 errors) |
| netlist smoke, replay in the image | passes | 36 checks, 19.9 ms simulated, both rings decode to the traffic (208 and 202 records); Verilator build 1,173 s, simulation 1,991 s |
| line coverage | 93.8 %, target 90 % | 6,041 of 6,441 lines over 50 cases; replay engine 89.5 %, read side 92.2 % |
| top-level cases in the coverage run | 47 of 50 pass | `emu_reset` (its expected pulse count, changed in `8a04a3f`), `replay_case5_link_reset` and `replay_r8_dropped_reads` fail |
| out of context | every unit meets its target but the replay engine | engine with its read side 113.3 MHz against 133.3, 18,233 LUT4 |
| `make test` | 9 of 9 steps pass | 1,291 s wall, planted faults 10 of 10 caught |
| place and route, four seeds | no seed routes | `runs/2026-12-22-pnr-replay-router2.md` |

```
  ok   no unknown control output after reset 0 unknown samples
  ok   ring a matches sent traffic          compare-records, stamp tolerance 3: match: 663698 beats
rtl/ total                                6041 /  6441   93.8 %  (target 90 %, from 50 runs)
| replay_engine | core_clk | 133.3 | 113.3 (miss) | 18233 | 9068 | 83 |
9 passed, 0 failed
```

`emu_reset` counted two pulses of `emu_link_rst_n_o` where the case expected
one. The image now holds the pin low while its `emu_clk` domain is in reset,
so the emulator's own `emu_rst_n` pulse gives a pulse too. The case's count
was changed to two in `8a04a3f`, and the case passes with it on the RTL of
`696142e` (653 s, not a clean checkout).

Not run on this commit: the Murphi models (`make model`, unchanged since
`runs/2026-12-21-murphi.md`), a routed image with replay, so no crossing
check and no bitstream with replay.
