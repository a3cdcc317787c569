# Release runs on commit d01f977

The release runs were made from a clean clone of commit `d01f977`, side by
side on one 15-core machine: `python3 tb/run_top.py release`, `make
four-state`, `make netlist-smoke` (the RTL smoke case, the block RAM model
test and the smoke case on the synthesized netlist), `make coverage` (21
cases, five at a time), `python3 flow/ooc.py --all` and `make pnr`. Commit
`0e8377e` later changed only the replay engine, its read side and the replay
testbench, so these figures stand for the capture path on the landed RTL but
not for the replay engine.

| Run | Outcome | Figures |
|---|---|---|
| full-length case `release` | passes | 82,000 TLPs, 46.5 ms simulated, 1,843 s; both rings match the traffic (663,698 and 667,602 beats) and the checker CRCs match the model |
| four-state `xcheck` (Icarus) | passes | 0 unknown samples after reset, 1,050.9 us simulated, 950 s |
| RTL smoke | passes | 41 checks |
| block RAM model test | fails | no memory of the image maps its output register into a DP16KD (`REGMODE OUTREG`), so the planted fault in that path is not caught |
| netlist smoke | not finished | the Verilator build of the netlist had not finished after an hour, when the record was written |
| line coverage | 85.3 %, target 90 % | 5,270 of 6,175 lines over 21 cases; replay engine 70.4 %, read side 70.0 % |
| out of context | see README | ring manager sram_clk 179.0 MHz against 200, decompressor 132.8 against 133.3, replay engine 79.3 against 133.3 |
| place and route, four seeds | no seed routes | `runs/2026-12-21-pnr-replay-four-seeds.md` |

```
  ok   no unknown control output after reset 0 unknown samples
  ok   ring a matches sent traffic          compare-records, stamp tolerance 3: match: 663698 beats
rtl/ total                                5270 /  6175   85.3 %  (target 90 %, from 21 runs)
FAIL no PDPW16KD with OUTREG
```

The block RAM model test failed because the dual-clock FIFO's read path has
not mapped its output register into the block RAM since commit `e348c4b`. The
same cause limits the ring manager and the decompressor out of context. The
test is run by `make netlist-smoke` and not by `make test`, which is why it
went unseen. Coverage misses its target because the replay modules are reached
at the top level only by three replay cases, two of which failed on this
commit and pass on `0e8377e`.

Not run: the replay full-length case at the emulator link's rate.
