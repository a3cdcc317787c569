# Verification runs on the RTL of 827b89a

The registers of `12a3d30` to `eb1d9ac` changed internal latencies in the
SPI slave (read data five cycles after `reg_read`), the register file, the
filter (five stages, delay line of seven), the decompressor (output slots,
run bit registered at its port), the ring manager (registered writer ready)
and the replay engine (clear copies, posted list write a cycle later). The
checks below were run again on that RTL to show that nothing seen at the
ports changed. Commit `58cd458` holds the RTL of `827b89a` with later
documents only.

| Run | Where | Result | Time |
|---|---|---|---|
| `make test` (`.ci/run`, empty HOME, `CI_JOBS=6`) | clean clone of `827b89a` | 9 passed, 0 failed | 797 s |
| `make coverage JOBS=5` | tree of `827b89a` | 51 of 52 cases pass, 94.1 % of the lines (6,281 of 6,677) | 31.7 min |
| `make four-state` | tree of `827b89a` | passes, 0 unknown samples over 1,050.9 us | 5.7 min |
| `python3 tb/run_top.py release` | clean clone of `58cd458` | passes, 82,000 TLPs, 44.1 ms simulated | 14.7 min |
| `make netlist-smoke` | clean clone of `58cd458` | block RAM model test and smoke case on the netlist pass, 36 checks | 42.2 min |
| `python3 tb/unit/replay/run.py all --stall-hold` | clean clone of `827b89a` | 22 passed, 1 failed (`dropped_reads`) | 72 s |
| `python3 tb/unit/replay/run.py --random 1 --stall-hold` | clean clone of `827b89a` | passes | 25 s |
| `python3 tb/run_top.py replay_random1` | clean clone of `827b89a` | passes, 166 of 166 log entries, ordering checker passes | 11.0 min |
| `python3 tb/run_top.py replay_rate` | clean clone of `58cd458` | passes, 50 checks, every segment at exactly its derived cycles per write (640.0 to 781.7 Mb/s of payload), no idle link cycle, both capture rings match | 7.4 min |
| `python3 flow/ooc.py --all` | tree of `827b89a` | every unit meets but the engine, 129.0 MHz against 133.3 | 5.0 min |

```
rtl/ total                                6281 /  6677   94.1 %  (target 90 %, from 52 runs)
run_top: 0 of 1 cases passed, failed: replay_r8_dropped_reads
  ok   check_replay.py                      exit 0: check_replay: PASS case random_seed1: 166 entries in the log against 166 expect lines
  ok   ring a checker stream CRC            register 5a84404c, model 5a84404c
ERROR: Max frequency for clock 'core_clk': 129.02 MHz (FAIL at 133.32 MHz)
```

The only failing case is `replay_r8_dropped_reads`, known issue 3 of the
README, which failed in the same way before these changes. The engine's
out-of-context miss is known issue 17; its limiting path is a block RAM
output whose reader the placer put 61 rows away.

Not run on this RTL: the Murphi models, whose protocol did not change.
