# Several captured reads in one part of an emulated read

The read side matches an emulated read DW by DW against the loaded captured
reads, and for each 128-byte part it keeps the captured reads it draws from
as takes, at most four. The replay subsystem testbench checks the take that
`MATCH_WHICH` chooses in every cycle (`take_hazards`), but until this run no
scenario put more than one take into a part (known issue 36). We wrote seven
scenarios from the replay chapter that do, and added each as a top-level
case (`b9d4721`). The runs below were made on the RTL of `8c69050`; on
`b9d4721` itself `all --stall-hold` gives the same 29 of 31 and
`replay_takes_stale_parts` and `replay_takes_five_pieces` pass at the top
level.

| Scenario | Takes in a part | What it shows |
|---|---|---|
| `takes_two_halves` | 2, 2 | two 64-byte reads with different data served by one 128-byte read, completions split at the captured split points, also inside a take |
| `takes_three_pieces` | 3, 3 | pieces of 32, 32 and 64 bytes, and a read that starts 16 bytes into its part |
| `takes_four_pieces` | 4, 4, 4 | the limit, twice in one 256-byte read with takes of other sizes in the second part |
| `takes_reverse_load` | 2 | the newer read below and the older one above, then the newer read's upper half to the next read |
| `takes_around_served` | 2 | the older read taken around bytes it already served, the newer one in the hole |
| `takes_five_pieces` | 5 | one take too many: held, Unsupported Request at the hold timeout, five `READ_TIMEOUT`, then a normal read |
| `takes_stale_parts` | 4, 1, 2, 1 | parts with fewer takes after a part with four, in the same and the next reads |

Every captured completion carries DWs numbered by their place in the part,
so a DW from the wrong take or the wrong offset fails the ordering checker's
data check. The testbench's summary now also gives `take_count_max`, the
largest take count seen, and `take_used_max`, the largest take chosen.

## Results

| Command | Result |
|---|---|
| `python3 tb/unit/replay/run.py all --stall-hold` | 29 of 31 pass; `dropped_reads` fails as before (known issue 3), `split_below_rcb` fails (below) |
| `python3 tb/unit/replay/run.py all` | the same 29 of 31 |
| the seven scenarios with `--seed 2` to `5`, each with and without `--stall-hold`, and with `--stall 0` and `--stall 70 --stall-hold` | pass |
| `python3 tb/unit/replay/run.py --sim icarus case1_posted_before_read takes_two_halves` | pass, the summary the same as under Verilator |
| `python3 tb/run_top.py replay_takes_<name>` for all seven | pass, 12 checks each, 307 to 572 us simulated |
| `python3 tb/unit/replay/run.py --random N --stall-hold`, N = 1, 2, 3 | pass, 166 entries for seed 1, `take_count_max` 1 in each |

| Scenario | `take_count_max` | `take_used_max` | `take_hazards` |
|---|---|---|---|
| `takes_two_halves`, `takes_reverse_load`, `takes_around_served` | 2 | 2 | 0 |
| `takes_three_pieces` | 3 | 3 | 0 |
| `takes_four_pieces`, `takes_stale_parts` | 4 | 4 | 0 |
| `takes_five_pieces` | 4 | 1 | 0 |
| the 23 older scenarios and the generated cases of seeds 1 to 3 | 0 or 1 | 0 or 1 | 0 |

In `takes_five_pieces` the read arrived before its captured reads had
loaded. It was held from 19.47 us, the last read list load came at
23.94 us, and the hold fired at 63.95 us, a 2,000-cycle timeout after that
load, as the chapter's hold rule gives. The five `READ_TIMEOUT` entries came
first and the `READ_UNSUPPORTED` entry (endpoint tag 0) last.

## Planted faults

Two faults were planted in a copy of `replay_reads.v`, which the runner takes
ahead of `rtl/replay` (`REPLAY_RTL_OVERRIDE`), and `all --stall-hold` was run
on each.

| Fault | Scenarios that fail |
|---|---|
| `MATCH_WHICH` prefers the highest take that holds the DW | `takes_stale_parts` only: the second read gets R4's data from the first read's part at 0x210060 (`byte 210062 is 04, C7 holds 07`), 6 `take_hazards` cycles, then a hang |
| `MATCH_WHICH` always chooses take 0 | the six passing multi-take scenarios, each with a hang and `take_hazards` in every cycle of the match |

No older scenario fails on either fault apart from `dropped_reads`, which
fails anyway.

## Finding

`split_below_rcb` fails. Its captured read of 0x10 to 0x80 was answered in
two completions split at 0x30, and the chapter asks for completions that end
at the captured split point. The image sends a completion of 0x10 to 0x40
with the first completion's 32 bytes and 16 zero bytes, then 0x40 to 0x80,
and the second completion's first 16 bytes never reach the endpoint. No
entry is logged.

```
D ... 13 4a00000c 00000070 01000010 00000104 ... 0000010b 00000000 00000000 00000000 00000000
D ... 19 4a000010 00000040 01000040 00000210 ... 0000021f
```

Splits at 64-byte boundaries pass, both with one take and with two takes in
the part. The same happened with a split at 0x20 in the first take and at
0x60 in the second take of a two-take part (scenarios not kept), which is
why `takes_two_halves` splits at 0x40 only. A host that keeps the PCIe rule
ends every completion of a read but the last at its read completion boundary
(64 or 128 bytes), so this needs a non-compliant host, but the replay chapter
does not state the limit. The cause in the read
side was not looked for. It is known issue 37.

## Not run

`make coverage` and `make test` were not run with the new cases. The replay
tools' unit tests, which compile every directed scenario, pass
(`python3 -m unittest discover -s tb/replay -p 'test_*.py'`, 25 tests). The
planted faults were run against the replay modules only, not at the top
level, and they are not rows of `tests/mutants.tsv`.
