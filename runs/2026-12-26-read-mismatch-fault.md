# A read mismatch that is logged for ever

## The fault

`rtl/replay/replay_reads.v`, state `MATCH_LOG`: after the `READ_MISMATCH`
entry is handed to the log, `mismatch_none <= 1'b1;` sends the read side on to
the `READ_LATE` check and back to idle. With that statement deleted the state
stays in `MATCH_LOG` and writes the same `READ_MISMATCH` entry again each time
the log takes one, and the read side builds no completion after it. Any run
with a read mismatch shows it at the ports: the mismatch log never empties,
the read is never answered and replay never ends.

Before this change `make test` ran no case with a read mismatch. The replay
scenarios `read_mismatch_requester` and `read_mismatch_compare_mask` and
their top-level cases have one, but ran only by hand and in `make coverage`.
Neither testbench would have ended on the fault in a useful time: the replay
subsystem testbench read the log until it was empty, so it read for ever, and
the top-level host sequence read up to 4,096 entries whatever its time limit.

## What was changed

- `tb/unit/replay/replay_subsystem_tb.v` stops reading the log after 4,096
  entries in one run and writes `log_never_emptied` to `summary.txt`;
  `tb/unit/replay/run.py` fails the case when that line reads 1 or is
  missing.
- `tb/top/host_sequencer.v` stops reading the log when `LOG_LEVEL` is not 0
  at the run's time limit, and fails the run.
- `make top-smoke` (a step of `make test`) also runs
  `replay_read_mismatch_requester` and `replay_read_mismatch_compare_mask`.
- `tests/mutants.tsv` row 14 plants the fault with the new operator
  `delete-statement` of `flow/mutants.py`, checked by
  `python3 tb/unit/replay/run.py read_mismatch_requester`.

## Runs

All on the tree of `0b9b521` with the changes above, the fault applied by hand
where it says so.

| Run | Result |
|---|---|
| `tb/unit/replay/run.py read_mismatch_requester read_mismatch_compare_mask`, fault applied, testbench before the change | both over the 600 s wall-clock limit; 35,433 entries in the log of the first, all the same `READ_MISMATCH` |
| the same, testbench after the change | `read_mismatch_requester` fails in 84.4 s: log never emptied at 4,096 entries, `READ_MISMATCH` entries 2 onwards unexpected, the read at 0x200000 got 0 of 16 bytes, replay still running at the time limit (status 0x31) |
| `tb/run_top.py replay_read_mismatch_requester`, fault applied, host sequence before the change | 390 entries read after about 10 minutes of wall-clock time, stopped by hand |
| the same, host sequence after the change | fails in 192 s of simulation (20.4 ms simulated): `mismatch log still not empty at the time limit`, `did not finish in time`, 535 entries read against `LOG_WRITTEN` 1047, the endpoint script not finished |
| `flow/mutants.py run --ids 14` | baseline passes (44 s), row 14 caught (141 s) |
| `tb/run_top.py replay_read_mismatch_requester`, no fault | passes, 1 entry against 1 expect line, 5 s of simulation |
| `tb/unit/replay/run.py read_mismatch_requester --sim icarus`, no fault | passes |
| `tb/unit/replay/run.py all`, no fault | 91 of 122, as on `984e208` before the change; no run set `log_never_emptied`, the longest log 600 entries |
| `tb/run_top.py` on each of the 99 cases of `COVERAGE_CASES`, no fault, without coverage | 96 pass; `replay_r8_dropped_reads`, `replay_cpl_no_capture_gap` and `replay_interleaved_small_reads_first` fail as in README known issues 5 and 2 |

A summary without its `log_never_emptied` line was seen to fail
`run.py --recheck` ("summary.txt has no readable log_never_emptied line").
