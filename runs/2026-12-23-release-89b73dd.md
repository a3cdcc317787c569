# Release runs on commit 89b73dd

`89b73dd` is the image that meets sign-off on all four seeds
(`runs/2026-12-23-pnr-claim-order-four-seeds.md`). Since the release runs of
`0c42b26` its read side keeps split points per DW and its claim ring in claim
order, the engine registers its commit chain test, and the read side takes
the non-posted port's header every other cycle. Two clean clones of
`89b73dd` ran `python3 tb/run_top.py release replay_rate replay_random1` and
`make four-state coverage JOBS=4` side by side, and the place and route clone
then ran `make netlist-smoke` and `python3 flow/ooc.py --all --jobs 4`.

| Run | Outcome | Figures |
|---|---|---|
| full-length case `release` | passes | 82,000 TLPs, 44.1 ms simulated, 729 s; both rings match the traffic (663,698 and 667,602 beats), checker CRCs and record counts match the model |
| `replay_rate` | passes | 4,200 back-to-back host writes at exactly the derived cycles per write in all six segments (640.0 to 781.7 Mb/s of payload), while both taps capture 12,146 and 12,354 records with no loss; 452 s |
| `replay_random1` | passes | 21,791 TLPs on the link, 166 log entries against 166 expected, ordering checker passes; 34.7 ms simulated, 578 s |
| four-state run (Icarus) | passes | 0 unknown samples over 1,050.9 us |
| `make coverage` | 69 of 70 cases pass | 94.6 % of `rtl/` lines (6,580 of 6,954), replay engine 90.7 %, read side 94.9 %; `replay_r8_dropped_reads` fails (README known issue 3) |
| block RAM model test | passes | the broken model fails all three testbenches (5 and 100,030 errors, and 19,964 of 20,003 cycles of `replay_reads_block`) |
| netlist smoke, replay in the image | passes | both rings decode to the traffic (208 and 202 records) and re-encode bit for bit; 1,329 s |
| every unit out of context | meets its target | engine with read side 133.4 MHz, read side 154.2, emulator link 173.4 and 93.8 on emu_clk, mismatch log 165.4 (the README's timing table) |

```
  ok   replay rate 512 B, 3 DW header       781.7 Mb/s of payload at 50 MHz (781.8 at the offset clock), derived 781.7; 262.00 cycles a write against 262, over writes 3730 to 3969
  ok   check_replay.py                      exit 0: check_replay: PASS case random_seed1: 166 entries in the log against 166 expect lines (log counted, counts CPL_MISMATCH 18, CPL_TIMEOUT 24, LINK_RESET 1, POSTED_MISMATCH 18, POSTED_MISSING 35, POSTED_UNEXPECTED 35, READ_PARTIAL 17, READ_TIMEOUT 18)
rtl/ total                                6580 /  6954   94.6 %  (target 90 %, from 71 runs)
run_top: 0 of 1 cases passed, failed: replay_r8_dropped_reads
case smoke-netlist: PASS
```

The coverage target fails as a whole because `replay_r8_dropped_reads`
fails, and the figure is printed all the same. Out of context the engine with
its read side has 0.1 % of margin on seed 1, behind a path from the claim
runs' block RAM, placed 56 rows from its reader, into the block index.

## Not run

No simulation of the routed netlists. The netlist smoke case carries no
replay traffic.
