# Posted window at any fill, completions past a waiting read, rule 7 start

## Cause

The engine counted its loader as stopped once it had waited 32 cycles on any
full target, and then judged a posted arrival against the entries loaded so
far, even with no posted entry loaded. Two endpoint reads of 4 KB answered in
interleaved 64-byte completions, with a status write captured after the 36th
pair, show it: the loader stopped on the list of captured completions (64
places, one per completion, freed only when a read retires), the faithful
status write was logged as `POSTED_UNEXPECTED`, and replay hung because the
list never drained. Ten 4 KB endpoint reads show the read list case: the
ninth waits on the read side's port, the tenth waits in L_BOUND, and the
captured completions that would free slots are behind it in stamp order. The
run logged `READ_TIMEOUT`, two `READ_UNSUPPORTED` and a `POSTED_UNEXPECTED`
and hung.

Rule 7 timers of `r8_dropped_reads` started only after the loader had passed
the captured completions of the read before, at one DW every other cycle,
and froze whenever the write W waited for its window.

## Fix

* A waiting loader opens the posted window only with the head loaded. Timers
  freeze for a waiting arrival only while a posted entry is pending and the
  loader still loads.
* The list of captured completions holds one place per read, and the
  read-by-tag table marks a read open until its last captured completion.
  A captured completion of an open loaded read loads past an upstream record
  that waits for room.
* The captured completion port has a spare register and loads a DW a cycle.
* Timing cuts: the loader's payload count compare and the rule 7 bound's
  three inputs take a register more.

The message model checks the window rule, the pass and the timer freeze
(`runs/2026-12-23-murphi-loader-window.md`).

## Results

Throwaway scenarios, each with a faithful endpoint unless named, in the
subsystem testbench (`python3 tb/unit/replay/run.py FILE`):

| Scenario | Before | After |
|---|---|---|
| two 4 KB reads, interleaved 64-byte completions, status write | `POSTED_UNEXPECTED`, hang | pass, no entry |
| the same with one extra status write | hang | pass, one `POSTED_UNEXPECTED` |
| nine 4 KB reads | pass | pass |
| ten 4 KB reads | 4 false entries, hang | pass, no entry |
| ten reads, the tenth answered first | 4 false entries, hang | 3 false entries, hang (limit in Loading) |
| 800 host writes of 512 bytes, one posted credit, status writes | pass | pass |
| 300 endpoint writes of 512 bytes, host writes between | pass | pass |
| the same with distinct data and one extra write | pass, one `POSTED_UNEXPECTED` | pass, one `POSTED_UNEXPECTED` |
| 150 host reads with two status writes each | pass | pass |

`run.py all` and `all --stall-hold` give 43 of 44, `r8_dropped_reads`
failing as before, and `--random 1` passes. `engine_hazards` is 0 in every
case. Chained timeouts of `r8_dropped_reads`, from the replay times in its
log, in `emu_clk` cycles:

| | Spacing | 17 of 20 within |
|---|---|---|
| before | 1,342 to 1,551 | 1,342 to 1,354 |
| after | 1,018 to 1,252 | 1,018 to 1,045 |

The loader still needs about 2,050 testbench core cycles (100 MHz) for the
4 KB of completions of each read, mostly the read side's marking of stored
DWs, so the chain stays above the 500-cycle timeout. RL is held, because its
captured read loads only once 13 reads have retired, and it gets Unsupported
Request after 500 cycles with no read list load. The scenario keeps failing
for that reason.

Engine with its read side out of context, 133.3 MHz target (yosys
`synth_ecp5 -nowidelut`, nextpnr-ecp5 `--out-of-context`):

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| before | 133.44 | 127.50 | 140.11 |
| window, pass, spare port | 131.82 | 132.59 | 140.69 |
| and the payload flag | 128.67 | 140.19 | 133.07 |
| and the payload flag off the count enable | 134.19 | 129.79 | 137.61 |
| and timers free with no posted entry | 128.07 | 143.82 | 133.26 |
| and the rule 7 bound's input register (final) | 134.61 | 144.28 | 129.27 |

Every miss is routing-bound (5.5 to 6.7 ns of route in 7.5 ns) on a path
that moved from run to run: the loader's count enable, a read-side block RAM
58 rows from its register, the rule 7 bound's stamp compare, the issue
drain and, in the final run, `ld_at` into `b_ready_registered`.

```
Info: Max frequency for clock 'core_clk': 134.61 MHz (PASS at 133.32 MHz)
Info: Max frequency for clock 'core_clk': 144.28 MHz (PASS at 133.32 MHz)
ERROR: Max frequency for clock 'core_clk': 129.27 MHz (FAIL at 133.32 MHz)
Info: 1.12 ns logic, 6.62 ns routing
```

## Not run

The top-level cases, the four-seed run of the full image and runs with an
offset emulator clock or late posted credits were not run. The scenarios
above live outside `tests/cases/`.
