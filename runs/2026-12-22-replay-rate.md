# Replay rate at full length, with both taps capturing at wire rate

The full-length replay rate case (`python3 tb/run_top.py replay_rate`,
Verilator) was run twice. On the RTL of commit `d4dfb62` replay fell short of
the rate that the link allows by one `emu_clk` cycle per TLP, while capture
lost nothing. The transmitter was fixed in commit `8d58706`, and on the RTL
of commit `6c331e5` (run in its own build folder, 161 s to build and 959 s to
simulate) every one of the 50 checks passes: each segment runs at exactly the
derived number of cycles per write, the link has no idle cycle in any
measured window, and both rings match the traffic.

| Writes | Header | Derived cycles per TLP | `d4dfb62` | `6c331e5` | Derived Mb/s | `6c331e5` Mb/s |
|---|---|---|---|---|---|---|
| 64 B | 3 DW | 38 | 39.00 | 38.00 | 673.7 | 673.7 |
| 64 B | 4 DW | 40 | 41.00 | 40.00 | 640.0 | 640.0 |
| 256 B | 4 DW | 136 | 137.00 | 136.00 | 752.9 | 752.9 |
| 256 B | 3 DW | 134 | 135.00 | 134.00 | 764.2 | 764.2 |
| 512 B | 3 DW | 262 | 263.00 | 262.00 | 781.7 | 781.7 |
| 512 B | 4 DW | 264 | 265.00 | 264.00 | 775.8 | 775.8 |

```
  ok   replay rate 64 B, 3 DW header        673.7 Mb/s of payload at 50 MHz (673.8 at the offset clock), derived 673.7; 38.00 cycles a write against 38, over writes 150 to 1349
  link idle cycles, 64 B, 3 DW header       0 of 45562: 0 transmitter between TLPs, 0 posted queue empty, 0 queue dry inside a TLP, 0 no posted credit
  ok   ring a matches sent traffic          compare-records, stamp tolerance 3: match: 631902 beats
  ok   check_order.py                       exit 0: check_order: PASS case replay_rate: 4200 TLPs on the link (4200 down, 0 up), 4201 captured
```

The rest of this record describes the first run, which found the fault.
The first run used `--design` pointing at `rtl/` of commit `d4dfb62` with
`sim/ecp5/`, because the replay engine and its read side were being changed
at the time.

## Case

Replay reads 4,200 back-to-back host writes from ring images loaded into
blocks 1024 and 1536, in six segments of one size each. Meanwhile both taps
send about 10.9 ms of traffic into capture rings at blocks 0 and 512:
512-byte and 4 KB writes back to back, 4 KB writes with tap bursts of 24
minimum TLPs behind them, and back-to-back minimum TLPs. The emulator clock
runs at +150 ppm with a 50 ppm triangle drift, and the endpoint model grants
3, 8 and 3 credits and returns each as the last beat arrives. After capture
stops, both ring checkers run together, and their decompressor output is
compared with the model as in the release case.

| Figure | Value |
|---|---|
| simulated | 20.1 ms, replay from 0.31 to 8.21 ms, both taps sending from 0.06 to 10.97 ms |
| wall time | 980 s to simulate, 212 s to build with Verilator |
| tap wire rate during the replay | 1.956 Gb/s on each link |
| ring bytes written | 2,509,422 (A) and 2,489,723 (B) in 10.9 ms, 3.7 Gb/s for both |
| replay ring A read | 92,400 words in 7.9 ms, 0.75 Gb/s |

## Replay rate

Each segment is measured at the pins over its middle, leaving out a tenth
at each end. The derived figures come from the Rate section of the replay
chapter, two beats per DW back to back at 50 MHz.

| Writes | Header | Derived cycles per TLP | Measured | Derived Mb/s | Measured Mb/s |
|---|---|---|---|---|---|
| 64 B | 3 DW | 38 | 39.00 | 673.7 | 656.4 |
| 64 B | 4 DW | 40 | 41.00 | 640.0 | 624.4 |
| 256 B | 4 DW | 136 | 137.00 | 752.9 | 747.4 |
| 256 B | 3 DW | 134 | 135.00 | 764.2 | 758.5 |
| 512 B | 3 DW | 262 | 263.00 | 781.7 | 778.7 |
| 512 B | 4 DW | 264 | 265.00 | 775.8 | 772.8 |

Over the whole replay the link carried 791.5 Mb/s of TLP data out of 800
(732.5 Mb/s of payload). Measured against the offset clock itself the
figures are 150 ppm higher, for example 656.5 Mb/s for the first segment.
All six rate checks fail, and every other check of the case passes:

```
  ok   ring a matches sent traffic          compare-records, stamp tolerance 3: match: 631902 beats
  ok   ring b matches sent traffic          compare-records, stamp tolerance 3: match: 628446 beats
  ok   check_order.py                       exit 0: check_order: PASS case replay_rate: 4200 TLPs on the link (4200 down, 0 up), 4201 captured
  FAIL replay rate 64 B, 3 DW header        656.4 Mb/s of payload at 50 MHz (656.5 at the offset clock), derived 673.7; 39.00 cycles a write against 38, over writes 150 to 1349
  link idle cycles, 64 B, 3 DW header       1199 of 46761: 1199 transmitter between TLPs, 0 posted queue empty, 0 queue dry inside a TLP, 0 no posted credit
  core side, 64 B, 3 DW header              93508 core cycles: posted DWs written 0.244 a cycle, posted queue without room 91.0 %, stream A beats taken 0.231 a cycle, engine not ready 62.5 %, stream A empty 14.4 %, ring A read request waiting 0.0 %
```

The short form of the case (`replay_rate_short`, 300 writes in three
segments, 3.7 ms simulated in 165 s) fails the same way on the working tree,
its three rate checks at 39, 137 and 263 cycles per TLP, and passes every
other check.

## Capture

Both rings hold every TLP that the taps sent, 12,146 on link A and 12,354 on
link B, and the decompressor output matches the model beat for beat. The
checker stream CRCs match the model (`6d5246a7` and `3176f843`). CRC and
framing errors, overflows, gaps, runts and uncorrectable ECC words are all
zero. Each writer discarded one record, the relock event of its link at
boot, which arrives before capture starts.

## Where replay waits

Every idle cycle on the link is the transmitter choosing its next TLP. The
rate monitor classifies each idle cycle at `emu_link_tx`, and in every
segment the idle cycles equal the writes in the window, with none for an
empty posted queue, a queue that ran dry inside a TLP or a missing posted
credit. The transmitter clears `sending` on the last beat and chooses only
while `sending` is low, so one cycle passes between the last beat of a TLP
and the first of the next.

Nothing upstream of the link holds replay back. The posted queue had no room
in 91 to 99 % of the core cycles, so the engine waits on the link and not the
other way round. The engine was not ready for the next stream beat in 62 to
73 % of the cycles for the same reason. Decompressor A had no beat in 2 to
14 % of the cycles, most at 64 bytes. The ring read request never waited,
which shows only that the ring manager took every request at once. Its data
latency was not measured, but no segment ran out of queued TLPs.

The fix, made in commit `8d58706`, lets the transmitter choose in the cycle
of the last beat and keeps `sending` set when it starts another TLP. A copy
of `emu_link_tx.v` with those two lines changed was first run through the
same case as a trial:

| Writes | Header | Cycles per TLP, committed RTL | With the trial fix | Derived |
|---|---|---|---|---|
| 64 B | 3 DW | 39.00 | 38.00 | 38 |
| 64 B | 4 DW | 41.00 | 40.00 | 40 |
| 256 B | 4 DW | 137.00 | 136.00 | 136 |
| 256 B | 3 DW | 135.00 | 134.00 | 134 |
| 512 B | 3 DW | 263.00 | 262.00 | 262 |
| 512 B | 4 DW | 265.00 | 264.00 | 264 |

With the trial fix every check of the case passed (50 of 50), the link had no
idle cycle inside any window and carried 800.0 Mb/s of TLP data over the whole
replay, which ended 84 us earlier. The posted queue still had no room in 91
to 99 % of the core cycles, so the engine and the ring reads keep up with a
link that never idles. The emulator link unit test has no case of two TLPs
back to back that checks for the idle cycle, so this case is the only check
of it.

## Checks seen to fail

The rate check passed on a link log rewritten to exactly 2(H + P) cycles per
write, and failed on the real log, with one write removed from the link log,
with one 64-byte write turned into a 256-byte one, with an unparsed line in
the rate log and with the rate log missing. The under-capture check failed on
the first short run, whose taps stopped at 0.80 ms while replay ran to
1.04 ms. The capture check failed on the short run when pointed at the whole
decompressor stream, replay beats included, in place of the checker beats.

## Not covered

* The netlist was not simulated. The testbench with the rate monitor was
  compiled with Icarus but not run there.
* Only host posted writes were replayed, so the direction from the emulator,
  reads, completions and the posted-count gate carried no load, and the
  1.6 Gb/s of both directions together was not approached.
* The emulator was given three posted credits. A grant of one, which the
  link chapter allows, was not tried and would cost the credit return time
  on every TLP.
* Emulator clock stops and link resets did not occur during the run.
* The data latency of ring reads under capture was not measured, only the
  request wait.
