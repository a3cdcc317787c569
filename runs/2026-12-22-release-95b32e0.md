# Release runs on commit 95b32e0

The release runs were made from a clean clone of commit `95b32e0`, side by
side on one 15-core machine that was also placing and routing: `make test`
with an empty HOME and `CI_JOBS=6`, `make coverage JOBS=6` (50 cases),
`python3 tb/run_top.py release`, `make four-state` and `make netlist-smoke`.
`95b32e0` holds every RTL change of this round but the decompressor's
registered clears (`ff4f05f`); the out-of-context figures are in the README.

| Run | Outcome | Figures |
|---|---|---|
| `make test` | 9 of 9 steps pass | 1,344 s wall, planted faults 10 of 10 caught |
| full-length case `release` | passes | 82,000 TLPs, 44.1 ms simulated, 1,759 s; both rings match the traffic (663,698 and 667,602 beats), checker CRCs and record counts match the model |
| four-state `xcheck` (Icarus) | passes | 0 unknown samples after reset, 1,050.9 us simulated, 924 s |
| block RAM model test | passes | the broken model fails both testbenches (5 and 100,030 errors) |
| netlist smoke, replay in the image | passes | 36 checks, 19.9 ms simulated, both rings decode to the traffic (209 and 203 records), simulation 2,253 s |
| line coverage | 94.0 %, target 90 % | 6,166 of 6,563 lines over 50 cases; replay engine 89.9 %, read side 92.2 % |
| top-level cases in the coverage run | 48 of 50 pass | `replay_r8_dropped_reads` (known issue 3) and `first_cycle_rx` fail |

```
  ok   ring a matches sent traffic          compare-records, stamp tolerance 3: match: 663698 beats
  ok   no unknown control output after reset 0 unknown samples
rtl/ total                                6166 /  6563   94.0 %  (target 90 %, from 50 runs)
  FAIL first cycle after rx_a reset         0 of 15 releases with a transfer in the first cycle
case smoke-netlist: PASS
9 passed, 0 failed
```

`first_cycle_rx` failed because the SPI slave's output register (`423b91c`)
lands every register write one core_clk cycle later, so each receiver reset
was released one word after the START word that its release time had been
chosen for (the release log shows every release 10 ns later and every START
now a BODY word). The case passes on `ad4838d`, the commit before. Its first
wait was made 10 ns shorter in `bac4136`, and on the RTL of `ff4f05f` it
passes with 4 and 3 of 15 releases on a START.

`replay_case5_link_reset` passes in this run, and `replay_tag_chain` and
`replay_r8_late_read_after_timeout` were not yet in the coverage list; they
pass on the RTL of `fa64bff` (`tb/README.md`). The replay rate case and the
generated case `replay_random1` were not run on this commit.

Not run on this commit: the Murphi models (`make model`, unchanged since
`runs/2026-12-21-murphi.md`), a routed image with replay, so no crossing
check and no bitstream with replay (`runs/2026-12-22-pnr-final-four-seeds.md`).
