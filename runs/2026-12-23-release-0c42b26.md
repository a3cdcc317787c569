# Release simulations on commit 0c42b26

The long simulations of `make release` were run again on a clean clone of
`0c42b26`, whose RTL is that of `03c3027`, the image that meets sign-off on
all four seeds (`runs/2026-12-23-pnr-engine-cuts-four-seeds.md`). It holds
the engine's path cuts, the free-tag search and the receiver's reset stage,
none of which the earlier release runs of `6caf695` had. The runs were
`python3 tb/run_top.py release replay_rate replay_random1` and `make
netlist-smoke`, side by side. Every case passes.

| Run | Outcome | Figures |
|---|---|---|
| full-length case `release` | passes | 82,000 TLPs, 44.1 ms simulated, 849 s; both rings match the traffic (663,698 and 667,602 beats), checker CRCs and record counts match the model |
| `replay_rate` | passes | 4,200 back-to-back host writes at exactly the derived cycles per write in all six segments (673.7 to 781.7 Mb/s of payload), while both taps capture 12,146 and 12,354 records with no loss; 532 s |
| `replay_random1` | passes | 21,791 TLPs on the link, 166 log entries against 166 expected, ordering checker passes; 34.3 ms simulated, 625 s |
| block RAM model test | passes | the broken model fails both testbenches (5 and 100,030 errors) |
| netlist smoke, replay in the image | passes | both rings decode to the traffic (209 and 203 records) and re-encode bit for bit; 1,483 s |

```
  ok   ring a matches sent traffic          compare-records, stamp tolerance 3: match: 663698 beats
  ok   replay rate 512 B, 3 DW header       781.7 Mb/s of payload at 50 MHz (781.8 at the offset clock), derived 781.7; 262.00 cycles a write against 262, over writes 3730 to 3969
  ok   check_order.py                       exit 0: check_order: PASS case random_seed1: 21791 TLPs on the link (11774 down, 10017 up), 20023 captured
case smoke-netlist: PASS
```

The netlist smoke case runs no replay traffic, so it does not exercise the
read side's DP16KD blocks of `a621a80`, among them the 36-bit pseudo
dual-port mode. `tb/unit/ecp5_models/run.sh`, which `make netlist-smoke` runs
first, now also runs `replay_reads_block` as synthesis builds it, at widths
36, 18, 9, 4 and 2, against a plain memory read two cycles after the address:
20,003 cycles compared, with the behavioral branch passing the same test and
the broken model (output register bypassed) failing it.
`make coverage` and `make four-state` on the same RTL are in the README's
table of what is met.
