# Sign-off met on seeds 2 and 4 of 8c69050

The image of `8c69050` was placed and routed on seeds 2, 1, 3 and 4 side by
side with the flow of `make pnr` (`--placer static`, router1 since
`bf6524b`). It changes two things against the router1 run of `9d9dec5`
(`runs/2026-12-23-pnr-router1-four-seeds.md`), each at the cause of a miss
there:

- The receiver framer takes `running`, `start_now` and `lost_now` from flops
  set a cycle ahead. Link A sclk failed on seed 2 at 147.6 MHz on a six-level
  path from `in_record` into the entry register's set/reset input.
- The SRAM reset's fabric copy drives a DCCA, as the core reset does. The
  synchronizer had been placed by its loads in the middle of the die, and C26
  failed on seeds 1 and 3 by 0.14 to 0.27 ns.

## Four seeds

60,936 TRELLIS_COMB (72 %), 43,598 flip-flops, 156 DP16KD, 8 DCCA.

| Seed | core_clk | sram_clk | link A sclk | link B sclk | emu_clk | Hold | Crossing check | router1 |
|---|---|---|---|---|---|---|---|---|
| 2 (committed) | 109.8 | 181.1 | 201.5 | 162.8 | 85.5 | met | 0 failures | 662 s |
| 1 | **99.1** | 172.9 | 185.6 | 156.5 | 86.7 | met | 0 failures | 578 s |
| 3 | **95.9** | 180.3 | 187.3 | 187.6 | 88.5 | met | 0 failures | 795 s |
| 4 | 102.3 | 162.9 | 198.1 | 207.3 | 85.2 | met | 0 failures | 527 s |

MHz against 100 (core_clk), 150 (sram_clk, both sclk) and 50 (emu_clk); the
placement estimates of core_clk were 84.1, 86.9, 74.7 and 84.1 MHz. Seeds 2
and 4 meet every clock, hold and the crossing check, and both packed their
bitstreams, so the sign-off rule (the committed seed and at least one other)
is met. The SRAM reset's assertion now takes 4.0 to 5.4 ns against 6.67.

```
Info: Max frequency for clock                '$glbnet$core_clk': 109.80 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock             '$glbnet$link_a.sclk': 201.48 MHz (PASS at 150.01 MHz)
C26-sram-reset-pins             5.09    6.67  ok        board_rst_n_i$tr_io -> clocks.sram_reset_sync.chain_TRELLIS_FF_Q_1.LSR
1561 crossing source-to-endpoint pairs, 78 rows, 0 failures
committed seed met: 1, other seeds met: 1
```

The last line is the rule of `flow/pnr_seeds.sh` applied to these four
directories.

## What limits the margin

Seeds 1 and 3 fail core_clk on one endpoint each.

- Seed 1 (10.09 ns): the engine's free-slot search, `word_has_free` into
  `low_word`, a priority chain of fourteen LUTs in a row.
- Seed 3 (10.42 ns): `lc_header_r` into the read side's completion pairing
  (`pair_skip`, then the `pair_ends` carry chain), with two routes of about
  3 ns across 60 columns.
- Seed 2's worst core_clk path is ring checker A's CRC input (9.1 ns, 76 %
  routing) and seed 4's the engine's flush copy (9.8 ns, 81 % routing).

## Not run

No simulation of the routed netlists. The picture is seed 2.
