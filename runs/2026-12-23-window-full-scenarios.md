# Scenarios with the engine's windows full

Six scenarios keep one of the engine's windows full for thousands of cycles
with an endpoint that is slow but faithful, and one of them adds a real extra
write. They were written from the replay chapter and the rule that a faithful
endpoint gets no log entry at any fill, and run on the current RTL, where
they fail as known issue 6 describes. The loader counts as stopped once it
has waited 32 cycles on a full target, and a posted arrival is then judged
against the entries loaded so far.

The endpoint model needed two behaviours for this. `early` sends an upstream
TLP once an earlier host request has arrived, which PCIe allows for a write
that depends on nothing after that request, and `emu_credit_delay_p` returns
posted credits late (script line `L`). `emu_ppm` sets the emulator clock
offset from the scenario.

## Results

Every run is on the RTL of this tree. "Subsystem" is `python3
tb/unit/replay/run.py NAME`, with and without `--stall-hold`, which gave the
same entries in every case. "Top" is `python3 tb/run_top.py
replay_NAME`.

| Scenario | Subsystem | `--stall-hold` | Top | Log of the failing run |
|---|---|---|---|---|
| `window_full_queue` | fails | fails | fails | `POSTED_UNEXPECTED` twice (S, M), `POSTED_TIMEOUT` S, `POSTED_TIMEOUT` M |
| `window_full_extra` | fails | fails | fails | `POSTED_UNEXPECTED` (expected, for S or the extra), `POSTED_UNEXPECTED`, `POSTED_TIMEOUT` S |
| `window_full_scoreboard` | fails | fails | fails | `POSTED_UNEXPECTED` (head E1), `POSTED_TIMEOUT` W |
| `window_full_buffer` | fails | fails | fails | `POSTED_UNEXPECTED` (head E1), `POSTED_TIMEOUT` W |
| `window_full_read_list` | fails, hang | fails, hang | fails, hang | `READ_TIMEOUT` R9, `READ_UNSUPPORTED` tags 8 and 9, `POSTED_UNEXPECTED` W |
| `window_full_long` | fails | fails | fails (ring images, 42.2 ms simulated, 691 s) | 20 `POSTED_UNEXPECTED` and 20 `POSTED_TIMEOUT`, the status write and MSI of each round |

Lines from the subsystem runs:

```
window_full_queue: unexpected log line 1: POSTED_UNEXPECTED U seq 000 stamp 000000000000 ... actual 40000001
window_full_queue: unexpected log line 3: POSTED_TIMEOUT U seq 001 stamp 00000000afc8 ... (seq of S)
window_full_scoreboard: unexpected log line 1: POSTED_UNEXPECTED U seq 001 stamp 000000001b58 ... (seq of E1)
window_full_scoreboard: unexpected log line 2: POSTED_TIMEOUT U seq 0a1 stamp 0000000036e2 ... (seq of W)
window_full_read_list: hang: nothing moved for 3200 us, status 00000031, beats a 5 of 10404 taken,
  b 23 of 27 taken, issued 1, matched 9, built 2
window_full_read_list: check_order: every emulated read answered  10 checked, 8 failed
```

In the read list case the loader stops at the ninth captured read, which
finds no free slot, and the captured completions of the first eight lie
behind it in stamp order, so they never load. The first eight emulated reads
are never answered, the ninth and tenth get Unsupported Request, and replay
hangs. The ordering checker passes in every other case, and the top-level
runs log the same entries as the subsystem runs.

To show that the early arrivals alone cause the entries, each posted
scenario was also run with its `early` lines removed (copies under `build/`,
not committed). All five pass on the current RTL, `window_full_extra` with
its one expected entry. An earlier version of `window_full_queue` with the
default timeout of 20,000 cycles failed even so, with `POSTED_TIMEOUT` on S
and M. Rule 7 counts a write that waits only for queue room as issued, so
their timers started while about a hundred writes still waited in the issue
queue and the link, some 27,000 cycles at that credit rate. The scenario now
sets a timeout of 100,000.

## How full the windows were

The subsystem testbench counts the `core_clk` cycles of the run in which
each window is full (`window_full_cycles` in `summary.txt`). Figures from
the runs without `--stall-hold`:

| Run | Run cycles | Issue queue | Write payload FIFO | Scoreboard | Compare buffer | Read list | Any |
|---|---|---|---|---|---|---|---|
| `window_full_queue` | 311,070 | 106,075 | 0 | 0 | 0 | 0 | 106,075 |
| `window_full_extra` | 176,474 | 0 | 98,502 | 0 | 0 | 0 | 98,502 |
| `window_full_scoreboard` | 57,122 | 1,433 | 0 | 4,615 | 0 | 0 | 6,048 |
| `window_full_buffer` | 94,084 | 11,397 | 0 | 0 | 11,411 | 0 | 22,747 |
| `window_full_read_list` | 482,049 | 0 | 0 | 0 | 0 | 415,561 | 415,561 |
| `window_full_long` | 4,189,035 | 2,111,840 | 542,656 | 282,622 | 141,268 | 1,089,458 | 3,314,502 |
| `window_full_long` without `early` | 2,409,577 | 505,690 | 542,807 | 282,275 | 141,258 | 1,089,491 | 1,708,042 |

Host writes of 512 bytes fill the payload FIFO in front of the issue queue
after about seven writes, long before its 64 entries, so the queue itself
fills only with short writes. The long scenario therefore alternates bursts
of 512 and 32 bytes. With a faithful endpoint some window of the long case
is full for 71 % of the run, and each window on its own for 6 to 45 %.

## Other checks

| Command | Result |
|---|---|
| `python3 tb/unit/replay/run.py all` | 43 passed, 7 failed: `r8_dropped_reads` and the six new scenarios |
| `python3 tb/unit/replay/run.py all --stall-hold` | 43 passed, 7 failed, the same seven |
| `python3 tb/replay/test_replay_tools.py` | 27 tests pass, two of them new; both fail with the `early` placement broken |
| `sh tb/unit/emu_link/run.sh` | passes, endpoint self-tests 0 to 7, reference and RTL runs |

## Not checked

No fixed RTL was available, so no scenario has been seen to pass. That each
one can pass rests on the replay chapter's rules and on the runs without
`early` above. The model's `L` line is used only for the posted class.
