# Split points per DW and claim order: all four seeds of 89b73dd meet sign-off

`268716c` keeps the read side's stored DWs and completion ends per DW in a
new 1,024 x 32 table, which fixes `split_below_rcb` (design review P6). The
image was placed and routed with it on seeds 2, 1, 3 and 4 side by side with
the flow of `make pnr` (`--placer static`, router1), from a clean clone.

## 268716c

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk |
|---|---|---|---|---|---|
| 2 (committed) | **96.5** | 200.7 | 187.4 | 176.4 | 86.2 |
| 1 | 119.5 | 174.9 | 203.7 | 219.9 | 83.4 |
| 3 | 110.2 | 176.8 | 196.9 | 209.2 | 82.6 |
| 4 | 110.1 | 180.2 | 205.7 | 198.2 | 88.1 |

Seeds 1, 3 and 4 met every clock, hold and the crossing check, but seed 2
missed core_clk, so sign-off was not met. `flow/setup_paths.py` found five
failing endpoints on two paths of 10.3 ns:

```
10.32 ns to emulator_link.datapath.receive.nonposted_fifo.fifo.stages_full_TRELLIS_FF_Q.DI
   0.91  emulator_link.datapath.receive.nonposted_fifo.fifo.request_seen  from [106, 7]
   2.29  replay.reads.run_stage.copy[0].clear.flop_Q_LUT4_B_D[2]  from [98, 7]
10.31 ns to replay.captured_wd_TRELLIS_FF_Q_14.DI
   1.32  replay.captured_q[25]  from [60, 22]
```

The first runs from the non-posted queue's output through the read side's
header logic (the queue's valid and last bits, the header phase and the run
bit) back into the queue's ready, across 25 rows each way. The second runs
from the engine's captured table through the chain test of T_COMMIT into the
table's write data. Out of context the engine with its read side showed the
second path too, at 8.4 to 8.5 ns on seeds 1 and 2 of the claim ring change
before the chain test was registered (118.1 and 118.8 MHz against 133.3),
while `268716c` itself reached 137.4, 133.7 and 135.8 MHz on seeds 1 to 3.

`89b73dd` cuts both at their cause. T_COMMIT_TEST registers the chain test a
cycle before T_COMMIT, and the read side takes a header DW at most every
other cycle, so its ready comes from two flags set in the cycle before and
the queue's last bit in one LUT. The same commit keeps the claim ring in
claim order (design review P7). Out of context the engine with its read side
reached 135.5, 138.3, 136.0 and 134.3 MHz on seeds 1 to 4 with the chain test
registered, against 133.3.

## 89b73dd

61,461 TRELLIS_COMB (73 %), 43,599 flip-flops, 158 DP16KD, 8 DCCA.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Hold | Crossing check | router1 |
|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 109.8 | 181.1 | 207.5 | 199.0 | 89.7 | met | 0 failures | 626 s |
| 1 | 118.8 | 176.1 | 193.7 | 203.3 | 80.8 | met | 0 failures | 574 s |
| 3 | 115.9 | 152.0 | 184.9 | 200.2 | 86.7 | met | 0 failures | 694 s |
| 4 | 116.9 | 191.9 | 207.1 | 192.4 | 84.0 | met | 0 failures | 835 s |

MHz against 100 (core_clk), 150 (sram_clk, both sclk) and 50 (emu_clk). The
placement estimates of core_clk were 90.6, 91.3, 99.0 and 93.3 MHz. Every
seed meets every clock, hold and the crossing check and packs its bitstream.

```
Info: Max frequency for clock                '$glbnet$core_clk': 109.77 MHz (PASS at 100.00 MHz)
1561 crossing source-to-endpoint pairs, 78 rows, 0 failures
committed seed met: 1, other seeds met: 3
```

The worst core_clk path of seed 2 is decoder B's payload FIFO from its empty
flag to its stored count (9.1 ns, 6.7 ns of it routing). sram_clk on seed 3
keeps only 1.3 % of margin: its worst path starts at a far transport
register of the read data, which the placer put at (20,83), 4.8 ns of route
from the syndrome logic at (110,59).

```
Info:    routing  4.84  5.24 Net rings.transport_read_far[65] (20,83) -> (110,59)
```

## Not run

No simulation of the routed netlists. The picture is seed 2 of `89b73dd`.
