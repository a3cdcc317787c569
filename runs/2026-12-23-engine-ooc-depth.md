# Replay engine out of context: deep paths cut at their cause

The replay engine with its read side is timed alone at 133.3 MHz, a third
above core_clk. Before this change it reached 132.49, 131.93 and 130.91 MHz on
seeds 1, 2 and 3, and each seed failed on a different path of six or seven
LUT levels with routes of 1 to 2 ns:

```
seed 1: queue_frontier -> frontier_eligible (4 levels) -> frontier_valid -> queue_frontier CE     7.55 ns
seed 2: matched_write -> matched_take (3 levels) -> free_ready -> free_step -> state_wa           7.58 ns
seed 3: posted_list_read -> read_step_q / list_read_pending (5 levels) -> te                      7.64 ns
```

Seed 4 of the routed image of `9d9dec5` (82.4 MHz,
`runs/2026-12-23-pnr-compare-words-four-seeds.md`) showed the same families
among its failing core_clk endpoints: the sequencer's clear into the
captured table and quarantine write data, the tag state lookup into the
TAG_REUSE log entry, the loader's word count into the payload write data,
and the first difference of a compare into the log entry.

## What changed

Each test that sat in front of a decision was registered a cycle earlier,
where the decision only reads it once its inputs have stood still, so the
registered value equals the test in every cycle that uses it. The replay
subsystem testbench checks each of these in every cycle (`engine_hazards`),
and each check was seen to fail on a copy of the engine with the
assumption broken.

| Cut | Change | Why it is equivalent |
|---|---|---|
| Issue frontier | `frontier_step` from four flops: two `frontier_held` flags, the issued bit at the frontier and its valid flag, a cycle old | The held flags are the old compares with the delayed copies. An entry issued in the last cycle was eligible already, and one loaded in the last cycle is neither issued nor eligible yet |
| Scoreboard free | `reports_waiting` registers the FIFO compares and the report pulses | With `report_valid` it equals the pointer compares, because a report taken in that cycle shows as `report_valid` |
| Posted list walks | `list_differs`, `tpos_at_write` and `tpos_at_held` registered | The walks act only once their pointers stood for two edges |
| Completion timeout | `expire_quarantine` registered, `tt_busy` beside `tt_state`, quarantine write data loaded every cycle | The lookups stand through the six cycles of T_META |
| Posted compare verdict | `cmp_exact_q` registered, set by T_HELD_MATCH | A compare leaves a cycle after its last word with `cmp_diffs` and `te_info` standing |
| Issue backoff | `backoff_zero` kept beside `is_backoff` | Set from the same cases as the count |
| Loader wait of 32 cycles | `ld_waiting` registered, the count a cycle behind it, `ld_waited` at 31 | `ld_waited` equals bit 5 of the old count, checked against a copy of it |
| Sequencer data | first difference, look-ahead results, log entry, TAG_REUSE owner and the write data of the captured, tag, owner, side, follow, request, next and entry tag tables load on the state alone | Every operation writes them before it reads them, and write data only counts with its enable |
| Loader data | word count, payload and header write data and addresses, gap end, record status, allocation and port data load on the state alone | Every record writes them before they are read, and port data only counts with its valid |
| Captured completion port | `lc_valid_r` in two flops (`flop_copies`), one for the read side's port and one for the loader's tests | Both take the same next value |
| Block RAM outputs | the captured table, the claim runs, the part data, the entry and completer of a block, the position of each emulated read and 126 of the 196 bits of the slot fields are read through the DP16KD output register | The output register stands in for the fabric register behind the RAM, so every reader sees the same word in the same cycle |

`replay_reads_block` gained the pseudo dual-port mode of 36 bits and
`replay_reads_ram` a mode that uses it, so the wider tables keep one block.
The address and block fields of a slot (70 bits) and the scoreboard entries
keep the fabric register, because several levels of logic read them and a
register beside that logic is placed better than the block RAM.

## Out of context figures

`yosys ... synth_ecp5 -nowidelut -top replay_engine`, then `nextpnr-ecp5
--85k --package CABGA381 --speed 8 --out-of-context` at 133.3 MHz on seeds
1, 2 and 3 side by side (the command of `flow/ooc.py` on three seeds).

| Tree | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|
| before | 132.49 | 131.93 | 130.91 | 18,688 | 10,454 | 84 |
| after | 133.33 | 136.87 | 137.32 | 18,580 | 10,245 | 84 |
| after, with the free-tag search of `6f163f4` (`a621a80`) | 137.10 | 139.96 | 138.08 | 18,642 | 10,245 | 84 |

MHz. LUT4 counts nextpnr's TRELLIS_COMB cells (carry halves and LUT RAM
included). The figures of one seed move by several MHz between trees that
differ in a few registers. The intermediate trees of this change reached
between 111.7 and 143.3 MHz on one seed, and the worst path of each was a
route of 6 to 7 ns across the die through three to six LUTs, or a block RAM
output without its register placed 50 rows from its reader. The worst paths
of the final tree are these:

```
seed 1: ld_length -> ld_count < ld_length (carry) -> shared LUT -> ld_count CE       7.50 ns, 6.06 ns routing
seed 2: the same path                                                                 7.31 ns, 5.76 ns routing
seed 3: te_info -> cpl_j (carry) -> segment_past (carry)                              7.28 ns, 4.60 ns routing
```

Every seed meets 133.3 MHz, seed 1 with no margin to spare, and none reaches
the aim of 140 MHz. The loader's word count test is shared by the count's
enable and the payload write strobes, and the LUT that holds it was placed
between the loader and the compare buffer. A count of the words left with a
registered flag in place of that compare reached 120.85, 144.40 and 132.75
MHz, so it was not taken. The same RTL with the captured table still behind
a fabric register reached 129.20, 143.29 and 142.65 MHz, limited on seed 1
by that block RAM output (4.26 ns) and a route of 3.18 ns, which is why the
table now uses its output register.

## Checks

| Command | Result |
|---|---|
| `python3 tb/unit/replay/run.py all --stall-hold` | 22 of 23, `dropped_reads` fails with the same log and result file as before the change (known issue 3); `engine_hazards` and `take_hazards` 0 in every case |
| `python3 tb/unit/replay/run.py --random N --stall-hold`, N = 1, 2, 3, side by side | pass with 166, 168 and 171 log entries, `engine_hazards` 0 |
| `make unit-test JOBS=4` | every unit testbench passes (101 s) |
| `python3 tb/run_top.py replay_images_span` | passes |
| `make lint` | passes |

Each new `engine_hazards` check failed on a copy of the engine with its
assumption broken (`REPLAY_RTL_OVERRIDE`, all directed scenarios). The
number of scenarios that counted a hazard is given for each fault: the
frontier with one held flag (7), the report flag without the match pulse
(10), the list, write and held compares against a shifted pointer (23, 23
and 1), the quarantine test with the wrong generation (3), a compare verdict
held during the compare (3), the backoff test at 1 only (23) and the wait
counted to 32 behind its flag (15). A first plant of the verdict, which only
dropped the T_HELD_MATCH term, was not caught, because no scenario reaches
T_HEAD_DONE from T_HELD_MATCH with a verdict that differs.

Not run with this record: the full image, the netlist smoke case, the
four-state run and `make coverage`. They were run later on `03c3027`, which
holds this change (`runs/2026-12-23-pnr-engine-cuts-four-seeds.md`,
`runs/2026-12-23-release-0c42b26.md`), and `make mutants` runs in `make
test`. No check proves that the read side's readers of the
block RAM outputs take them only at the documented cycles beyond the
scenarios and generated cases, and no scenario reaches the posted compare
verdict after T_HELD_MATCH with a verdict that differs.
