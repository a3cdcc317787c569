# Mixed replay at the link's rate, and the generated case captured and replayed

Two full-length Verilator cases were added and run on the RTL of commit
`8dd7193`, in the working tree of that commit with the testbench changes
described here. `replay_capture_random1` takes the generated
producer-consumer traffic of seed 1 through the whole product path and
passes. `replay_mixed_rate` loads both directions of the emulator link with
DMA reads, completions, DMA writes, MSIs, doorbells and polls. It fails:
replay carries 37 and 39 % of 800 Mb/s, and a faithful endpoint gets 80
false log entries. Capture lost nothing in either case.

```
python3 tb/run_top.py replay_capture_random1
python3 tb/run_top.py replay_mixed_rate
python3 -m unittest discover -s tb/replay -p 'test_*.py'
```

| Case | Outcome | Simulated | Simulation wall time | Checks |
|---|---|---|---|---|
| `replay_capture_random1` | passes | 54.88 ms, replay from 15.05 to 49.74 ms | 515 s | 47 of 47 |
| `replay_mixed_rate` | fails: rates, `check_replay.py` | 27.85 ms, replay from 0.31 to 11.31 ms | 586 s | 44 of 47 |

Each case was run more than once, with the same figures. The first run of
`replay_capture_random1` failed only its summary check, which expected no
link reset at the endpoint. The one reset it saw is the run bit cleared after
replay, as the mid-replay reset cases describe, and no TLP crossed after it.
The case now expects that reset and `endpoint_up_tlps_1=0`.

## Generated case through capture

`random_case.py --capture` compiles the scenario into tap traffic instead of
ring images, and `--reset none` leaves out the generator's link reset, so the
case replays to the end of its span and expects replay to end done. The
default of the generator is kept, so `replay_random1` still covers the link
reset and was not run again. Both taps send the 20,021 TLPs at their wire
timing (14.6 ms), the image captures them, and replay runs from those rings
with the emulator clock 150 ppm fast and 50 ppm of drift.

```
  ok   register RX_A.RECORDS                12129, tap sent 12129
  ok   ring a matches sent traffic          compare-records, stamp tolerance 3: match: 248767 beats
  ok   ring b checker stream CRC            register c6b841d7, model c6b841d7
  ok   summary endpoint_host_requests       3280, 3280 expected
  ok   register REPLAY.ISSUED               3280 = 3280
  ok   check_replay.py                      exit 0: check_replay: PASS case random_seed1: 165 entries in the log against 165 expect lines (log counted, counts CPL_MISMATCH 18, CPL_TIMEOUT 24, POSTED_MISMATCH 18, POSTED_MISSING 35, POSTED_UNEXPECTED 35, READ_PARTIAL 17, READ_TIMEOUT 18)
  ok   check_order.py                       exit 0: check_order: PASS case random_seed1: 22024 TLPs on the link (11922 down, 10102 up), 20023 captured
```

Every one of the 3,280 captured host requests was issued, in captured order,
against 3,253 in `replay_random1`, and the ordering checker ran its
completeness checks. Each of its rules passes: 3,280 host requests under
rule 2, 8,642 completions under rule 3 with their fields, data and splits,
and 4,497 emulated reads answered in full. Capture lost nothing: the
receivers counted every record the taps sent, CRC and framing errors,
overflows, gaps and runts are zero, and after replay the ring checkers read
both rings back and match the model beat for beat.

## Mixed traffic at the link's rate

`tb/check/replay_mixed_rate.py` plays a DMA engine and a driver on a Gen1 x1
wire. Each of 300 units has a DMA read of 64 B to 4 KB with host completions
split at 64 or 128 bytes, a DMA write of the same range in TLPs of up to 512
bytes, an MSI every fourth unit, a doorbell every other unit and a status
poll every third. The 5,546 TLPs are replayed from ring images, while both
taps send 15.8 ms of the `replay_rate` traffic and two more segments of its
maximum-payload writes into two other regions, 1.956 Gb/s of TLP data on each link
during the measured window. The window is the middle 80 % of the replay,
from 1.414 to 10.210 ms.

| Figure | Measured | Against |
|---|---|---|
| completion payload to the emulator | 255.8 Mb/s | |
| completion TLP data to the emulator | 290.6 Mb/s | |
| all TLP data to the emulator | 293.4 Mb/s (36.7 %) | 800 Mb/s |
| endpoint posted payload compared | 300.2 Mb/s | |
| all TLP data from the emulator | 315.3 Mb/s (39.4 %) | 800 Mb/s |
| false log entries with a faithful endpoint | 80 (40 `POSTED_UNEXPECTED`, 29 `POSTED_TIMEOUT`, 11 `POSTED_MISSING`) | 0 |

Capture passes every check here too (13,652 and 13,848 records, both rings
against the model, no loss), and `check_order.py` passes on all 5,546 TLPs,
because it counts the retirements that the false entries make.

### What paces it

The link is not the limit. Towards the emulator it is idle in 63.3 % of the
window, and nearly every idle cycle has nothing queued (277,986 of 278,972),
never a missing credit or a completion held for the posted count. From the
emulator it is idle in 60.6 %, and the endpoint's script then waits for host
requests (188,236 cycles) or for the data of its own reads (67,981).

```
  loader waits                              of 880620 core cycles: completion report FIFO 43.3 %, host request queue 0.0 %, compare buffer 0.0 %, read list 0.5 %, settling 1.0 %, other 4.5 %, completion body on the read side 30.9 %
  engine queues                             issue queue empty 23.0 %, captured completion FIFO full 43.6 %, 48.2 of its 64 entries in use on average
  loader sequencer states                   L_BOUND 49.3 %, L_A_BODY 39.0 %, L_B_BODY 9.4 %, L_B_HEADER 0.8 %, L_A_END 0.4 %, L_TAKE_A 0.4 %
  host request after its last endpoint TLP  emu cycles, median 265, mean 1913, 90th percentile 3331, over 250
  endpoint read to its first completion     emu cycles, median 516, mean 1320, 90th percentile 3039, over 300
```

The step that paces replay is the engine's loader. It takes both rings in
stamp order through one sequencer and stops at the first record whose target
is full. In 43.6 % of the core cycles its FIFO of captured completions not
yet built (`cc_fifo`, 64 entries, which serves rule 7) is full. An entry
leaves only once every byte of its captured read has been served, so with
64-byte completions the loader runs at most 4 KB of read data ahead of the
emulated endpoint. A further 30.9 % go to completion payload, which the read
side takes at most one DW every other cycle. The host requests and upstream
entries captured behind a blocked completion wait with it, so the issue
queue is empty in 23 % of the cycles, a host request leaves a median of 265
`emu_clk` cycles after the last endpoint TLP that rule 2 makes it wait for,
and an endpoint read gets its first completion a median of 516 cycles after
it crossed. The endpoint, following the capture, waits on those host
requests and reads.

When a posted write of the endpoint arrives while its entry is still behind
the blocked loader, the engine judges it against the entries loaded so far
(README known issue 6) and logs it as unexpected, and the entry later times
out. 13 host requests waited more than the rule 7 timeout of 20,000 cycles
for such an entry.

Three trials with 120 units each, no capture and every completion split at
one size, show the dependence (`tb/check/replay_mixed_rate.py generate
--units 120 --ppm 150 --drift-ppm 50 --seed 21 --splits N`, run as cases of
their own):

| Split | To the emulator | From the emulator | FIFO full | Loader waits on the compare buffer | False entries | Host requests after a rule 7 timeout |
|---|---|---|---|---|---|---|
| 64 B | 286.4 Mb/s | 288.0 Mb/s | 45.4 % | 0 % | 38 | 8 |
| 128 B | 350.4 Mb/s | 401.8 Mb/s | 35.5 % | 0 % | 4 | 2 |
| 512 B | 365.0 Mb/s | 447.6 Mb/s | 0.1 % | 25.5 % | 0 | 0 |

With 512-byte completions the FIFO no longer fills and the log stays empty,
but the rate stays below 60 % of the link, because the same loader then waits
on the full compare buffer. Upstream payloads are loaded ahead of host
requests and read data that the endpoint needs first. A fix belongs to the
engine's loading (separate loaders for the two rings, as the replay
chapter's Loading section describes, or a captured-completion FIFO sized in
bytes rather than in completions), and no RTL was changed here.

## Checks seen to fail

The rate check passed on a copy of the link log rewritten so that each
direction's TLPs follow back to back (800.2 and 800.3 Mb/s), and failed on
the real log. The monitor check failed on a monitor log with an unparsed
line and on a missing one. `check_order.py` failed on the link log of the
capture case with its last host request removed ("1 of 1960 captured
non-posted requests never crossed"). The new generator test failed with the
`none` reset option broken, and the 26 replay tool tests pass. The endpoint
model's unit test (`sh tb/unit/emu_link/run.sh`) passes with its new wait
cause, and still catches its three planted faults.

## Not covered

* Neither case was run on the netlist or with Icarus.
* The trials ran without capture, and the latencies are medians over the
  window. Their attribution to the loader comes from the wait counts above,
  not from following single TLPs through the engine.
* The traffic of `replay_mixed_rate` is one pattern, with a doorbell or poll
  every 1.2 units. How much of the shortfall a driver with fewer sync points
  would recover was not tried.
* `replay_capture_random1` has no link reset, so the reset near the end is
  covered only by `replay_random1`, from ring images.
