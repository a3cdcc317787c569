# A late read behind twenty chained timeouts

Review finding R8 asks for twenty dropped reads and a descriptor read that
arrives after its captured read has timed out. `r8_dropped_reads` cannot show
this (known issue 3). Under rule 7 each dropped read's timer starts only when
the completions of the read before it count as issued, which happens when
that read times out, so the twenty timeouts run one after another and RL,
sent 5,000 cycles after the opener, always arrives first. Two scenarios
with the same traffic and RL sent late enough are written from the replay
chapter and run as top-level cases as well.

## Expected log

The chapter gives a lower bound for the chain. R1's timer starts when the
opener is issued, and R2 to R20 and RL each start when the read before them
times out, so RL's captured read times out at least 21 timeouts after the
opener. W's timer starts at that point too, because CL then counts as issued.
The endpoint sends W only once RL is answered, so W always times out before
it arrives and then matches nothing. Every entry is then ordered by the
chain, and the scenarios list the whole log in order:

| Entries | Class | Named TLP |
|---|---|---|
| 1 to 20 | `READ_TIMEOUT` | R1 to R20 |
| 21 | `READ_TIMEOUT` | RL |
| 22 | `POSTED_TIMEOUT` | W |
| 23 | `READ_LATE` | RL |
| 24 | `POSTED_UNEXPECTED` | none (`-`) |

## Margin

Cycles are `emu_clk` cycles after the opener crossed the link, taken from
the replay times in `log.txt` and the cycle counts in `link.log`.

| Run | Timeout | Chained spacing | RL's captured read times out | W times out | RL arrives | RL / timeout |
|---|---|---|---|---|---|---|
| `run.py r8_dropped_reads_chained` | 500 | 1,340 to 1,424 | 27,530 | 28,049 | 100,006 | 3.63 |
| the same, `--stall-hold` | 500 | 1,329 to 1,412 | 27,223 | 27,742 | 100,006 | 3.67 |
| `run_top.py replay_r8_dropped_reads_chained` | 500 | 1,320 to 1,384 | 27,028 | 27,547 | 100,006 | 3.70 |
| `run.py r8_dropped_reads_chained_long_timeout` | 2,000 | 2,040 to 2,208 | 44,197 | 46,217 | 130,006 | 2.94 |
| the same, `--stall-hold` | 2,000 | 2,040 to 2,184 | 44,088 | 46,109 | 130,006 | 2.95 |
| `run_top.py replay_r8_dropped_reads_chained_long_timeout` | 2,000 | 2,040 to 2,166 | 43,913 | 45,934 | 130,006 | 2.96 |

The chapter's bound is 21 x 500 = 10,500 and 21 x 2,000 = 42,000 cycles. At
a timeout of 500 the image spaces its chained read timeouts about 1,330
cycles apart, not 500, so RL's read times out about 2.6 times later than the
bound. The loader sets that spacing. It takes each record in stamp order,
so R2 is loaded only after the eight completions of R1, and a captured
completion's payload loads at about one DW every 2.5 core cycles, so 4 KB
take about 2,600 core cycles (1,300 `emu_clk` cycles). The timer of R2 waits
for the loader to pass the completions of R1 as well, because a downstream
TLP not yet loaded is not issued. A probe of `down_done` in a copy of the
subsystem testbench showed it stepping over the stamps of R1's completions
about 3.2 us apart as they loaded, and R2's timer starting 45.7 us into the
run, after the last of them. At 2,000 the spacing is 40 to 210 cycles above
the timeout, because the load then ends before the timeout. W times
out 519 and 2,020 cycles after RL's read, close to the timeout itself as the
chapter gives. RL is sent 100,000 and 130,000 cycles after the opener, at
least 2.94 times the measured time, more than a margin of two. The second delay is kept below 150,000 because the subsystem
testbench gives a run up as stuck after 2,120 us without traffic at this
timeout (3 timeouts plus 2,000 us), and with 150,000 cycles the link was
quiet for 2,075 us between W's timeout and RL.

A copy of the first scenario with RL sent 20,000 cycles after the opener
fails as expected: RL gets `READ_UNSUPPORTED` and W `POSTED_UNEXPECTED`,
and `READ_LATE` is missing.

## End of a run

In the first run of `r8_dropped_reads_chained` the subsystem testbench
ended the run when `REPLAY_STATUS` showed done, 620 us after the start,
with 22 entries read. Every entry was retired by then, and the endpoint had
not yet sent RL ("endpoint script not finished (4 script lines, 1 up TLPs
sent)"). Both the subsystem testbench and the top-level host sequence now
keep draining the log after done, unless a link reset stopped replay, until
the endpoint has finished its script. The image then answered RL from the
retired bytes and logged `READ_LATE` and the unexpected W.

| Run | Before | After |
|---|---|---|
| `run.py r8_dropped_reads_chained` | fails, 22 entries, RL never sent | passes, 24 entries |
| `run.py all` and `all --stall-hold` | | 43 of 44 each, `dropped_reads` fails as before |
| `run_top.py` on the 47 other replay cases of `make coverage`, three at a time (214 s) | | 46 pass, `replay_r8_dropped_reads` fails as before (24 entries against 1 line and 2 counts) |
| `run.py --sim icarus posted_before_read` | | passes |
| `python3 flow/mutants.py run --ids 7,8,9,10,11 --jobs 3` (the replay rows) | | baselines pass, with `--random 1`; 5 of 5 caught (552 s) |

## Not checked

The replay chapter does not say whether replay still answers a read and
logs an arrival once done is reported. The new cases rest on the image doing
so. The scenario format has no check of replay times, so the cases do not
catch a chained spacing that grows, as long as the order holds. The
spacing of about 1,330 cycles at a timeout of 500 comes from the loader's
rate for captured completion payload, which the chapter's bound leaves out. `make coverage` and the
Icarus four-state run were not run with the testbench change, and of the
planted faults only the five replay rows were run again. A fault that raises
done early while the endpoint still has TLPs to send no longer ends a run
early, so it is caught only where the log or the ordering checks see it.
