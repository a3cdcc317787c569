# Completion staging, tag closing and head stamps

An endpoint completion whose request had no captured completion loaded used
to wait in the completion staging buffer until the loader added one, and the
completion port stalled for good when none came (README known issue 4). A
completion also paired with the oldest open host request that had its
captured tag, so a lost captured completion made the next request with that
tag take the wrong one. The replay chapter now closes a request when a later
captured request reuses its tag, logs an answer without a captured
completion as `CPL_UNEXPECTED` within `REPLAY_TIMEOUT`, releases the host tag
of a closed request, and gives the link entries and `READ_UNSUPPORTED` the
stamp and sequence number of the scoreboard head. Its new Stalls section
lists the waits that no endpoint TLP ends.

## Model

`murphi/replay_messages.m` got trace 9 (a host read whose completion the
capture lacks and whose captured tag the next read reuses, with an endpoint
that answers both) and plant 12 (pairing with the oldest open request).

| Command | Result |
|---|---|
| `make model` | 2,412, 4,237 (two faults) and 672,216 states, no error, 64 s with compiling |
| `make -C murphi planted` | 14 of 14 caught, plant 12 by "deviation entry with no deviation behind it" |

## Scenarios

Throwaway scenarios outside `tests/cases/` were run against the replay
modules before and after the change (`python3 tb/unit/replay/run.py FILE`).

| Case | Before | After |
|---|---|---|
| answer to a read whose completion was captured on an unused tag | stall, then `CPL_TIMEOUT` for the next read's completion and `CPL_LATE` | one `CPL_UNEXPECTED`, the next read matches |
| the same with two more reads answered behind it | two false `CPL_TIMEOUT` and two `CPL_LATE` | one `CPL_UNEXPECTED` |
| two reads with captured tag 5, the first without its completion | `CPL_MISMATCH` against the second read's data, the second answer never judged | one `CPL_UNEXPECTED`, the second read matches |
| captured completion lost in an upstream gap, tag reused after it | `GAP` | `GAP` |
| link framing error | `LINK_FRAMING` with sequence number and stamp 0 | `LINK_FRAMING` with those of the head (E1, 1,400 ns) |

`posted_passes_blocked_read` captured nine outstanding reads with one tag
from one requester, which the closing rule treats as each closing the one
before. Its reads now carry tags 2 to 10. `tag_chain` keeps its expected
line, and its comment gives the new pairing.

## Timing

The engine with its read side out of context, 133.3 MHz, before and after
the change on the same tree:

| Seed | Before | Try 1 | Try 2 | Try 3 | Final |
|---|---|---|---|---|---|
| 1 | 133.44 | 118.96 | 137.17 | 134.41 | 137.29 |
| 2 | 127.50 | 134.57 | 130.45 | 127.68 | 134.66 |
| 3 | 140.11 | 132.38 | 126.55 | 133.83 | 138.60 |

Try 1 missed on the test that an arrival ends its request, which read buffer
`tbuf`'s header out of LUT RAM into an adder and a compare in one cycle (8.41
ns on seed 1). It now reads buffer 2 alone over two registers. Try 2 missed
on seed 2 in the sequencer's next state, through LUTs that it shares with
the new release test at allocation, and on seed 3 in the loader's word count,
and its seed 1 was limited by the take of the log output on the enable of the
link entry's new fields. The tag closing test is now registered for a fourth
cycle of T_CLOSE, the release test at allocation is registered, the FIFO's
write pointer steps on its registered write enable and the link fields load
on their valid flop alone. Try 3 missed on seed 2 in the posted compare's
set-up, from `tbuf` through the arrival length's LUT RAM into `cmp_end`. The
arrival length is now registered, because T_CPL and T_HEAD come one and three
cycles after `tbuf` settles. That tree gave 137.70, 134.39 and 135.21 MHz.
The final column is the same logic after a lint fix (the completion header
fields named one by one, `park_waiting` declared ahead of its users). Its
limits are a read side clear copy (seed 1), the completion arrival's tag
state test in T_CPL into `meta_step` (seed 2, 1 % of margin) and the issue
frontier (seed 3). Before the
change seed 2 already missed, on the timer scan's stamp block RAM read
without its output register. LUT4 cells went from 19,119 to 19,148 and
flip-flops from 10,451 to 10,631, with 86 DP16KD in both.

`engine_hazards` checks the new registered decisions in every cycle. Plants
of the completion end test and of a T_CLOSE decision a cycle early were each
caught (46 and 1 cycles).

## Checks

| Command | Result |
|---|---|
| `python3 tb/unit/replay/run.py all` | 43 of 44, `r8_dropped_reads` fails as before |
| `python3 tb/unit/replay/run.py all --stall-hold` | 43 of 44, the same |
| `python3 tb/unit/replay/run.py --random 1` and with `--stall-hold` | pass |
| `python3 flow/mutants.py run --ids 8,12` | both caught |

Planted fault row 7 changed the write of the chain table of the old pairing,
which is gone, so the row left the table. A first replacement drawn with seed 12
(`if (flush_ack)` inverted in the loader's gap end) was not caught, and it is
equivalent, because L_FLUSH waits hundreds of cycles for the flush and loads
the same gap end in each of them. `flow/mutants.py` cannot list a fault as
equivalent without failing, so that row was not kept, and seed 13 drew row
12. Not run: the top-level cases, `make test` and the four-seed run of the
whole image.
