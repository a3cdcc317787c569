# Release simulations on commit 6caf695

The long simulations of `make release` were run on a clean clone of
`6caf695`, whose RTL is that of `9d9dec5`: `python3 tb/run_top.py release
replay_rate replay_random1` and `make netlist-smoke`, side by side with four
place-and-route jobs. Every case passes.

| Run | Outcome | Figures |
|---|---|---|
| full-length case `release` | passes | 82,000 TLPs, 44.1 ms simulated, 717 s; both rings match the traffic (663,698 and 667,602 beats), checker CRCs and record counts match the model |
| `replay_rate` | passes | 4,200 back-to-back host writes at exactly the derived cycles per write in all six segments (673.7 to 781.7 Mb/s of payload), while both taps capture 12,146 and 12,354 records with no loss; 454 s |
| `replay_random1` | passes | 21,791 TLPs on the link, 166 log entries against 166 expected, ordering checker passes; 34.3 ms simulated, 537 s |
| block RAM model test | passes | the broken model fails both testbenches (5 and 100,030 errors) |
| netlist smoke, replay in the image | passes | both rings decode to the traffic (209 and 203 records) and re-encode bit for bit; 19.9 ms simulated, 1,326 s |

```
  ok   replay rate 512 B, 3 DW header       781.7 Mb/s of payload at 50 MHz (781.8 at the offset clock), derived 781.7; 262.00 cycles a write against 262, over writes 3730 to 3969
  ok   check_replay.py                      exit 0: check_replay: PASS case random_seed1: 166 entries in the log against 166 expect lines (log counted, counts CPL_MISMATCH 18, CPL_TIMEOUT 24, LINK_RESET 1, POSTED_MISMATCH 18, POSTED_MISSING 35, POSTED_UNEXPECTED 35, READ_PARTIAL 17, READ_TIMEOUT 18)
  ok   ring b re-encoded bit for bit        0 of 1176 words differ, 0 words beyond the read-back
case smoke-netlist: PASS
```

`replay_random1` stops at its generator's link reset, as known issue 9 of
the README says. Not run on this commit: `make coverage` and `make
four-state` (last run on the RTL of `af3b5f6`), and the Murphi models.
