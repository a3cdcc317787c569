# Replay testbench

Replay cases run the image against an endpoint model on the emulator link
pins. A scenario of `tests/cases/replay/` (format in that folder's README)
is compiled by `tb/replay/scenario.py` into the files below, which the
Verilog endpoint model (`tb/top/endpoint_model.v`) and the host sequence
read. After the run, `tb/replay/check_replay.py` checks the mismatch log that
the host read over SPI against the scenario's `expect` lines, and the
ordering checker `tb/replay/check_order.py` checks the link log against the
captured trace and the replay chapter's rules.

## Files of a compiled case

| File | Written by | Content |
|---|---|---|
| `down.tap`, `up.tap` | compiler | captured traffic for the tap models, when the rings come from a capture |
| `ring_a.img`, `ring_b.img` | compiler, with the bit-exact model's `ring-encode` | ring images loaded into the SRAM models, when the case says so |
| `endpoint.script` | compiler | what the endpoint model does |
| `expect.txt` | compiler | the expected log entries and order lines |
| `trace.txt` | compiler | the captured trace, every TLP with its place in the replay, for the ordering checker |
| `settings.txt` | compiler | the replay registers and endpoint settings of the case, the ring source and notes |
| `ring_a.rec`, `ring_b.rec` | compiler | the record streams that were encoded into the ring images |
| `link.log` | endpoint model | every TLP that crossed the emulator link |
| `log.txt` | host sequence | the mismatch log entries read over SPI, seven words each in hex |

## Endpoint script

One command a line, fields separated by spaces, every number in hex without
`0x`, so that the model reads it with `$fscanf`. Lines starting with `#` are
skipped.

| Command | Fields | Meaning |
|---|---|---|
| `C` | `p np cpl hold` | credits the endpoint grants after every link reset; `hold` 1 returns a non-posted credit only once the endpoint's own DMA reads are complete |
| `F` | `ppm drift_ppm` | emulator clock offset from 50 MHz and the amplitude of its triangle drift |
| `L` | `class cycles` | the endpoint returns each credit of the class (0 posted, 1 non-posted, 2 completion) that many cycles after its TLP arrived |
| `S` | `id after_req after_read delay kind ref ndw dw0 ... dw(ndw-1)` | send upstream TLP `id` once `after_req` host requests have arrived and endpoint read `after_read` (`ffff` for none) is complete, then after `delay` more emulator cycles. `kind` 0 sends the DWs as they are, 1 is a completion for the `ref`-th non-posted host request to arrive (0 first), whose requester ID and tag replace those in DW2, 2 is an endpoint read whose tag the model chooses and which becomes read `id` for `after_read`, 3 sends the DWs as they are although they fall short of the header, and logs the TLP as `B` |
| `K` | `after_req cycles` | stop the emulator clock for `cycles` cycles once `after_req` host requests have arrived |
| `R` | `after_req` | pulse `emu_rst_n` once `after_req` host requests have arrived |
| `G` | `after_req class delay` | once `after_req` host requests have arrived and `delay` more cycles have passed, return one credit of `class` (0 posted, 1 non-posted, 2 completion) above the grant. The model waits until the image holds its whole grant of the class, so that the pulse cannot pass for a return. |
| `X` | `after_req` | reset the image's core domain alone at that point (the testbench forces the test reset) |
| `Y` | | the model counts as finished while it waits here with its queue sent, then waits for a link reset and for the link to come up again, clears its request and read counts, moves its link log from `link_first.log` to `link.log` and goes on at once |
| `E` | | end of script |

The commands run in file order, one at a time, so a `S` line waits for its
conditions before any later line starts. A read is complete when every byte
it asked for has arrived in completions.

## Link log

One line per TLP, in the order its last beat crossed the pins.

```
<dir> <time_ps> <emu_cycle> <ndw> <dw0> ... <dw(ndw-1)>
```

`<dir>` is `D` for a TLP from the image to the endpoint and `U` for one from
the endpoint to the image. `B` is a TLP from the endpoint sent short of its
header on purpose (`kind` 3), which the image must drop. Numbers after
`<time_ps>` are hex.

## Endpoint model

`tb/top/endpoint_model.v` plays the emulator on the link pins of `trace_top`.
It makes `emu_clk` itself, 50 MHz with the `F` offset and a triangle drift of
`+endpoint_drift_period_ps` (100 us by default), and a `K` line stops the clock
low. Without `+endpoint_script` only the clock runs and every other pin stays
low, as in the capture cases. `C`, `F` and `L` lines at the top of the script take
effect at once, and the first action line waits until the host sequence's
`replay` command starts the endpoint. A negative `F` field is written with a
minus sign (`F 64 -a`).

The model's outputs change 2 ns after its rising clock edge, and it samples the
image's outputs on the edge. While `emu_rst_n` or `emu_link_rst_n_o` is low it
drops the TLP in flight in both directions and every credit. Once both are
high it returns the `C` credits one a cycle, and after that one credit per TLP
from the image as its last beat arrives, or that many cycles later for a
class with an `L` line. A link reset drops the credits still waiting. With `hold` 1 a non-posted credit
waits until none of its own reads is outstanding. TLPs of `S` lines leave in
script order, except that a non-posted request or a completion without credit
is passed by the TLPs behind it. A posted TLP without credit holds everything
behind it. A read (`kind` 2) takes the lowest free tag and is complete when
completions have carried every byte it asked for, or on a completion with an
error status. `R` holds `emu_rst_n` low for 32 cycles, and `X` forces the core
test reset for 160 ns.

The model checks the image's side of the link and counts every violation in
`endpoint_errors`, which fails the run:

| Check | Rule |
|---|---|
| framing | a TLP from the image has exactly two beats per DW its header declares and `last` on the final beat |
| credits | the image starts a TLP of a class only while it holds a credit that the model returned |
| grant | the image never gives the model more credits than its buffers hold (3, 8 and 3), and no credit of class 3 |
| link reset | `emu_link_rst_n_o` stays low for at least 16 `emu_clk` cycles |
| completions | a completion to the model carries the tag of an outstanding read and a byte count equal to the bytes still outstanding |
| unknown pins | `emu_tx_valid_o` and `emu_rx_credit_o` are never unknown while the link is up |

The model adds its figures to `summary.txt` (`endpoint_errors`,
`endpoint_finished`, TLP counts each way, link resets seen, outstanding reads,
short TLPs sent, credits above the grant and more). It finishes once the `E` line is reached and its queue has gone
out.

| Plusarg | Default | Meaning |
|---|---|---|
| `endpoint_script` | none | the script, which also makes the model active |
| `link_log` | `link.log` | the link log |
| `endpoint_drift_period_ps` | 100,000,000 | period of the clock's triangle drift |
| `endpoint_gap_percent` | 0 | share of cycles in which `valid` drops inside a TLP |
| `endpoint_seed` | 1 | seed for those gaps |

## Replay cases at the top level

A case of `tests/cases/top/` with a `[replay]` section runs a scenario.
`tb/run_top.py` compiles it into the run folder, and `settings.txt` gives the
ring source and the replay registers. With `source = images` in the case the
scenario is compiled with `--images`, which skips the capture
(`replay_window_full_long`). For a capture, `down.tap` and `up.tap`
become the traffic of taps A and B, and the host script captures both rings
first. For images, both ring images are written with their check bits into
`sram_load.txt`, which `sram_pair.v` loads through the models' back door
(`+sram_load`) at the regions' bases, block 0 for ring A and block 1024 for
ring B unless `region_a` or `region_b` says otherwise. The default host script
then boots, programs blocks 8 and 9 on both regions and the block 10 settings,
and runs `replay`, which drains the log into `log.txt` until replay stops.
When `REPLAY_STATUS` shows done without a link reset, the host keeps
draining until the endpoint has finished its script, because the endpoint can
still send a late read or write once every entry is matched or retired (as in
`r8_dropped_reads_chained`). The replay subsystem testbench ends its runs in
the same way. Both stop reading a log that refills as fast as it is read:
the host sequence at the run's time limit or after 4,096 entries, the
subsystem testbench after 4,096 entries (`log_never_emptied` in its
`summary.txt`); either is a failure.
The endpoint starts its script right after the run bit is written, as an
emulator that runs on its own would. With `endpoint_start = span` it starts
only once `REPLAY_STATUS` shows the span found, which keeps an early first
upstream TLP from meeting an empty scoreboard. The host reads `LOG_LEVEL`
before every seven-word burst. A burst on an empty
log reads zeros, but an entry that arrives before its word 6 is read is then
removed unseen, as the first replay runs showed (3 entries read against a
`LOG_WRITTEN` of 4).

Besides the usual host and time base checks, the run is checked as follows:

| Check | Passes when |
|---|---|
| endpoint model errors | `endpoint_errors` is 0 |
| endpoint script finished | the model reached `E` and sent its queue, or replay stopped on a link reset (`REPLAY_STATUS` bit 2) after the model had got past its own `R` line, because the lines after it wait for host requests that replay no longer issues |
| ring images loaded | every word of both images went into the SRAM models |
| `log.txt`, `link.log` written | both files exist |
| mismatch log read whole | `log.txt` holds as many entries as `LOG_WRITTEN` counted |
| `check_replay.py` | exit code 0, with the sent logs for a capture and, for the scenario's `expect_counter` lines, the `UNPAIRED` and `GAP_DISCARDS` readings after the last run (`counters.txt`) |
| `check_order.py` | exit code 0, with the time base anchor of the run, and with the last run's `MATCHED` readings when `REPLAY_STATUS` shows done |
| `MATCHED` read after replay ended done | `results.txt` holds `REPLAY.MATCHED` and `REPLAY.MATCHED_LATE` of that run |

A scenario whose endpoint resets the core domain (an `X` line) gets the host
command `replaycore` in place of `replay`. The reset clears the run bit and
`REPLAY_STATUS` with the rest of the register file, and in `case5_link_reset`
it comes about 1 us after the run bit is set, before the first status read
has ended (one SPI read takes 6.7 us). The host therefore reads
`REPLAY_CONTROL` after each status read and takes a 0 there, which only a
reset gives, as the end of the run. It then waits for the endpoint to finish
its script and reads the log once more. The `summary` check of the case then
looks at the endpoint's figures of each link-up period, numbered from 0 at
boot:

| Figure | Content |
|---|---|
| `endpoint_link_resets` | link resets the model saw after the link had been up |
| `endpoint_dropped_up` | TLPs of the model cut off by a link reset |
| `endpoint_image_grant_N` | credits by class in the image's initial grant of period N, the unbroken run of pulses from its first credit on |
| `endpoint_up_credits_N` | credit pulses by class that the model returned in period N |
| `endpoint_up_tlps_N` | TLPs the model sent in period N |

`replay_random1` runs the generated producer-consumer scenario at the top
level. Its `generate` line calls `tb/replay/random_case.py`, which writes the
scenario with `gen_random.py`, compiles it with `scenario.py --images` into
the ring images that the model's `ring-encode` gives, and writes the
emulator clock offset and drift into the `F` line. The images are loaded
into the SRAM models like those of any other image case, and nothing is
captured.

`replay_capture_random1` runs the same scenario through the whole product
path. `random_case.py --capture` compiles it into `down.tap` and `up.tap`
instead of images, so both tap models send it at its wire timing, the image
captures it into the rings and replay then runs from those rings. With
`--reset none` the generator leaves out its link reset near the end. A
`LINK_RESET` entry stops replay and turns off the ordering checker's
completeness checks, so without it every host request of the span must be
issued and checked, and the case expects replay to end done. The other
deviations are placed as before, so seed 1 expects 165 entries in place of
166.

## Unit testbenches of the link and the log

`sh tb/unit/emu_link/run.sh` first runs the endpoint model against a pin stub
that plays the image (`endpoint_selftest_tb.v`), once on good traffic and once
for each rule above broken on purpose, and every broken rule must be caught.
`emu_link_tb.v` then puts the model on the pins of `emu_link` and drives the
engine's ports. It is run on a behavioral stand-in for the link
(`emu_link_reference.v`), where it must pass and where each of three faults
planted on the pins (a flipped data bit, a swallowed credit, a lost beat) must
make it fail, and then on the RTL with two seeds. The tests cover traffic of
every class both ways with `valid` and `ready` dropping, the credit limit, a
posted TLP and a completion passing non-posted requests without credit, the
posted count holding a read and a completion, framing errors and an extra
credit from the emulator, freeze, `emu_clk` stopped in mid-traffic, `emu_ticks`,
and a link reset by `emu_rst_n_i`, by the core domain alone and by the
`emu_clk` domain alone, each in mid-traffic and followed by traffic on the
first credits.

`sh tb/unit/replay_log/run.sh` checks `replay_log` against register block 10
and the mismatch log entry table: reset values, settings and their outputs,
status bits, counters cleared when run rises, two matches in one cycle
counted as two, the packing of all seven words with the time base of the
cycle that takes the entry, 512 entries and full, readout order, removal by
word 6 only, empty reads, entries taken while the log is read, and a core
reset with a register write and an entry in the first cycle after it. Three
faults planted at its ports must each make it fail.

## Compiling a scenario

```
python3 tb/replay/scenario.py tests/cases/replay/case1_posted_before_read.txt --out build/replay_tools/case1
python3 tb/replay/scenario.py tests/cases/replay/*.txt --out build/replay_tools/cases
```

With several scenarios, each goes into a subfolder named after its case. The
compiler prints where the rings come from and any warning, and writes the
same notes into `settings.txt`.

A scenario with a `span` or `gap` line is compiled into ring images (the
bit-exact model's `ring-encode`, one unwrapped region starting at block 0),
and every other scenario into tap traffic for a capture, unless `--images`
asks for images. Of the directed scenarios, `case2_gap`,
`case2_span_start`, `review_loader_read_room`, `cpl_no_capture_gap`,
`review_set_aside_span_start`, `review_set_aside_orphan_tag`,
`review_room_gap`, the four `loading_gap_*` scenarios, the four
`review_gap_*` scenarios with a `gap` line and the six with
`filtered` or `add` lines use images.
Stamps become 10 ns ticks rounded up, and the sequence numbers of each link
run from `--first-seq` (0 by default) in captured order.

Replay covers the stamps from the later of the two rings' first stamps, so the
compiler places the first records on purpose:

* Without a `span` line, each ring gets a single-DW write to `0xfffc`
  (`opener_down`, `opener_up`) 500 ns before the first TLP, with equal stamps.
  Without them a capture that starts with an upstream read would replay from
  the first downstream TLP and lose the read.
* With a `span` line, the ring of the earliest TLP at or after the span starts
  with that TLP, as after a wrap, and the other ring keeps its records from
  before the span. If it has none, an opener before the span is added to it.
* A `gap` line leaves the TLPs between its stamps out of that ring and puts a
  loss event (reason 0) at the first stamp and a relock event at the second.
  Downstream TLPs in the window of either ring are not issued, and upstream
  ones are not matched.
* A `filtered` upstream TLP is left out of its ring, and the records after
  it keep their sequence numbers, so the ring shows a jump of one for each.
  An added TLP (`endpoint add`) is left out too, and the TLPs after it are
  numbered as if it did not exist. Either makes the case use images.

In ring images, both rings end with an end event 1 us after the last TLP.

The `C` line takes the `emu_credits_*` settings, the `F` line `emu_ppm` and
`emu_drift_ppm`, and an `L 0` line is written when `emu_credit_delay_p` is
not 0. The endpoint script follows the capture. An upstream TLP waits for every host
request captured before it that replay issues (`after_req`) and for the
endpoint read whose captured completion came last before it, when replay
answers that read from captured data (`after_read`). The endpoint answers only
the requests it receives, so a completion whose request lies before the span
or in a gap is not sent, and it sends the upstream TLPs of a gap window, which
the capture lost but the endpoint did not. A read whose captured completion
has no partner gets Unsupported Request after the hold timeout, and nothing
waits for it. The endpoint actions are translated as follows.

| Action | Script |
|---|---|
| `drop` | no `S` line, and nothing waits for a dropped read |
| `delay` | the `delay` field of its first line |
| `extra` | a copy with a new id right after the line of `LABEL2`, with its conditions; for a host request `LABEL2`, placed and conditioned as for `early` |
| `swap` | the later TLP moves in front of the earlier one, both with the earlier one's conditions (a completion keeps the arrival of its request) |
| `corrupt` | the DW changed in every line of the TLP |
| `split_reads` | every read in aligned pieces, and contiguous reads with nothing between them read as one range; each piece waits for the read before it (`after_read`) |
| `stop_read` | the pieces of the first `BYTES` only |
| `silent` | no completion for a host request to that address |
| `add` | the TLP's own line, with its conditions, although the rings do not hold it. An added completion without `of=` goes out with its own requester ID and tag (`kind` 0). |
| `read_early` | its lines move right after those of `LABEL2`, with its conditions |
| `early` | its lines move in front of the first upstream TLP captured after host request `LABEL2`, behind lines moved there before, and wait for `LABEL2` and for the reads that the capture completed before it |
| `clock_stop`, `rst_pulse`, `reset_core` | `K`, `R`, `X` before the first upstream TLP captured after the stamp, `after_req` counting the host requests captured before it |
| `framing_error` | a `kind` 3 copy of the TLP without its last DW, with a new id, right after the line of `LABEL2` with its conditions and the given delay |
| `extra_credit` | a `G` line right after the line of `LABEL2`, with its `after_req` and the given delay |
| `after_data` | the lines of `LABEL` move right behind the read piece whose range ends where the completion's bytes end, and wait for that piece (`after_read`). The compiler refuses the action when no single piece ends there. |

Ids below the number of upstream TLPs are the TLP's index among them, and
later pieces and copies take ids from there on.

### `expect.txt`

One statement a line, numbers in hex unless noted:

| Line | Meaning |
|---|---|
| `case NAME` | the scenario |
| `source capture` or `source image` | where the rings come from, which decides how stamps are checked |
| `label LABEL DIR ORDER INDEX SEQ STAMP FMT_TYPE` | every captured TLP: `D` or `U`, its capture order and index in its direction (both decimal), its sequence number, stamp in ticks and Fmt and Type |
| `log empty`, `log ordered` or `log counted` | the log stays empty, the `entry` lines list the whole log in order, or the order is free |
| `entry CLASS LABEL [ARG]` | one entry naming the labelled TLP (`-` for none, `head:LABEL` for the scoreboard head) |
| `count CLASS N` | exactly N entries of the class (N decimal) |
| `counter NAME N` | the replay counter `UNPAIRED` or `GAP_DISCARDS` ends at N (decimal) |
| `order A B` | `A` crosses the emulator link before `B` |

In a counted log, every `entry` line needs an entry of its own, a class with a
`count` line has exactly that many, and a class without one has exactly its
`entry` lines.

### `trace.txt`

Header lines `case NAME`, `mps BYTES`, `stamp_error TICKS`, `span STAMP` (the
first replayed stamp) and `gap RING FROM TO`, then one line per captured TLP
in captured order:

```
T <order> <dir> <label> <seq> <stamp> <state> <of> <ndw> <dw0> ... <dw(ndw-1)>
```

`<order>`, `<of>` (the capture order of the request a completion answers, or
`-`) and `<ndw>` are decimal, the rest hex. `<state>` is `replay`, `before`
(before the span), `lost` (in a gap of its own ring), `skipped` (in the gap
window of the other ring) or `filtered` (dropped by the capture filter). An
added TLP has no line in `trace.txt` and no `label` line in `expect.txt`.

## Checking a run

```
python3 tb/replay/check_replay.py log.txt expect.txt [--sent-a sent_a.log --sent-b sent_b.log] [--counters summary.txt]
python3 tb/replay/check_order.py trace.txt link.log log.txt --expect expect.txt [--time-anchor PS TICKS] [--stopped] [--matched COUNT ...]
```

`check_replay.py` decodes each entry by the mismatch log entry table and
compares its class, its argument where the `entry` line gives one, and the TLP
it names: direction, sequence number, Fmt and Type, good record status and
stamp. For a `head:LABEL` line it compares only the sequence number and the
stamp, because such an entry names no TLP of its own. Image stamps must be exact. Capture stamps are taken from the sent logs
(the record at the label's index in its direction) within the stamp error of
3 ticks, and without sent logs they must share one offset from the compiled
stamps within 3 ticks. That offset is the median over the entries whose
sequence number and direction fit exactly one label that an `entry` line of
their class names, so an entry with a wrong sequence number cannot move it.
A `counter` line is compared with the `counter_unpaired` or
`counter_gap_discards` line of the `--counters` file, which the subsystem
runner gives as `summary.txt` and `tb/run_top.py` as `counters.txt`, written
from the registers that the host read after the last run, and it fails when
no such file is given. The
checker lists every difference and exits with 0 only on a full match.

`check_order.py` replays the link log against the captured trace and reports
each rule on its own line:

| Rule | Checked on the link |
|---|---|
| framing | each TLP has the DWs its header declares; `B` lines are left out and noted |
| host requests in captured order | posted and non-posted requests each in captured order, equal to the captured ones except the tag, all of them unless the log holds `LINK_RESET` or `RECORD_BAD` with status 3, which stop replay, or `--stopped` says that a core reset stopped it |
| rule 2 | a host request crosses only after every upstream TLP captured more than the stamp error before it has crossed or is logged as retired |
| reads after earlier posted writes | a non-posted request crosses after every host posted request captured before it |
| rule 3 | a completion crosses after every host posted request captured before the captured completion its bytes come from |
| completion fields and data | tag and requester ID of an open emulated read, byte count, lower address, completer ID and every byte against the captured read that serves it |
| completion splits | at most the maximum payload, and each completion ends at the builder's first boundary (read end, captured split point, 512-byte read list entry, or the last 64-byte boundary within the maximum payload) |
| every emulated read answered | every byte, or an error status where no captured read holds the bytes or the log holds `READ_UNSUPPORTED` for its tag. A read served only by captured reads that no replayed completion in the trace answers may stay unanswered, as it did on the captured link or because a gap took the answers. A read whose answer a gap cut short must get every byte up to the first one that no replayed completion holds. |
| order lines | the `order` lines of `expect.txt` |
| `MATCHED` | with `--matched`, every reading equals the upstream TLPs of the span less the completions retired at pairing and the TLPs that `POSTED_MISSING`, `POSTED_TIMEOUT`, `CPL_TIMEOUT` or `READ_TIMEOUT` retired |

The runners give `--matched` the readings of `MATCHED` taken when replay
has ended done and 50 us later (`counter_matched` and `counter_matched_late`
in the subsystem testbench's `summary.txt`, `REPLAY.MATCHED` and
`REPLAY.MATCHED_LATE` in `results.txt` at the top level). A missing reading
fails the run. The count is not compared when the log holds
`POSTED_MISMATCH`, `CPL_MISMATCH`, `GAP`, `RECORD_BAD` or `LINK_RESET`,
because whether those entries leave an entry matched is not fixed by the
trace, and the rule then says so in a note. After a faithful replay every
upstream TLP of the span that pairs at loading is matched exactly once.

An upstream posted TLP counts as crossed when a TLP with equal compared fields
arrives, taking the oldest such captured TLP that the log does not retire. An
endpoint completion counts once every byte of it has arrived under the tag of
its request, and an endpoint read at the first emulated read that claims one
of its DWs. The DWs of an emulated read are served by the oldest captured
read that covers each DW, has not served it and was not retired before the
read crossed, or else by a captured read that the log retired (a late read).
Retirements come from `POSTED_MISMATCH`, `POSTED_MISSING`, `POSTED_TIMEOUT`,
`CPL_TIMEOUT`, `CPL_MISMATCH`, `READ_TIMEOUT` and `READ_PARTIAL` entries.
Upstream completions with no partner count as retired at loading, and entries
before a gap as retired after it.

With `--time-anchor` a retirement counts from the first link TLP that crossed
at or after the replay time of its entry, so a request that crossed later
passes rule 2 and one that crossed earlier fails. This relies on the log
taking an entry within a few cycles of the retirement, while a request issued
after it needs well over a hundred nanoseconds to cross. Without the anchor,
retirements count at any time, and only a read that `READ_TIMEOUT` retired is
kept from serving a later read of the same addresses, because it was never
claimed. A read that `READ_PARTIAL` retired then still serves its retired DWs
to a later read of its addresses, which fails the data check, so the
subsystem runner (`tb/unit/replay/run.py`) gives the anchor from
`summary.txt` unless it is run with `--untimed`. The generated cases need
the anchor, because their buffer addresses repeat every 256 buffers.

## Full windows

```
python3 tb/replay/gen_window_full.py --rounds 10 --out tests/cases/replay/window_full_long.txt
```

The generator writes `window_full_long`, ten rounds of a driver in which
each window of the engine fills in turn. A round has 60 host reads of 512
bytes and 100 register reads, eight 4 KB endpoint reads that take all 64
read list slots, a burst of 200 host writes (512 bytes in odd rounds, which
fills the payload FIFO of host writes, and 32 bytes in even rounds, which
fills the 64-entry issue queue), the host's answers to the endpoint reads,
two more 4 KB reads, the endpoint's completions and a status write, an MSI
and a poll. The completions come buffers first in odd rounds (the compare
buffer fills) and registers first in even rounds (the scoreboard fills),
and the first is held back 10,000 cycles. The status write and the MSI go
out once the second write of the burst has arrived. The endpoint returns
posted credits 800 cycles late and its clock runs 300 ppm slow.

The replay subsystem testbench counts the `core_clk` cycles of the run in
which each window is full and writes them to `summary.txt` as
`window_full_cycles`: cycles of the run, then the issue queue, the payload
FIFO of host writes (over 892 DWs), the scoreboard (127 entries), the
compare buffer (no room for 128 DWs), the read list (no free slot) and any
of them. The counts read the engine's own signals, so they describe the
implementation and are not a check.

## Read list room

```
python3 tb/replay/gen_read_room.py --out tests/cases/replay/read_room_out_of_order.txt
```

The generator writes `read_room_out_of_order`: a host write and an MSI,
nine 4 KB endpoint reads 130 ns apart and a 64-byte read right behind them.
The host answers the 64-byte read 200 ns after it, and the 4 KB reads from
4 us after the first one on, in order, split at 256 bytes (odd reads) or at
every 64-byte boundary (even reads). Ten pairs of a host write and an
endpoint status write follow. The ninth 4 KB read needs read list slots that
only the completions of the first can free, and the completion of the
64-byte read stands ahead of those in ring A.

## Random scenarios

```
python3 tb/replay/gen_random.py --seed 1 --out build/replay_tools/random1.txt [--tlps 20000] [--faithful] [--name NAME]
```

The generator plays a driver and a DMA engine: a doorbell, a descriptor fetch
with its split completion, buffer reads of 64 to 2,048 bytes with completions
split at 64, 128 or 256 bytes, buffer writes in chunks of up to 512 bytes, a
status write-back, an MSI, one to three status polls and sometimes an
interrupt mask write, in batches until it has the TLPs asked for. Every few
batches it injects one deviation, the least used kind first: a corrupted
posted payload or poll completion, a dropped posted write, poll completion or
read, an extra or swapped write, a delay below a third of the timeout, a read
stopped halfway, a read sent early, and a clock stop. The endpoint also
re-splits its reads at 256 bytes, never answers a second status register, and
pulses its link reset near the end, which is logged as `LINK_RESET`. With
`--reset core` it resets the image's core domain instead, which clears replay
and its log, so that reset leaves no entry and the subsystem runner gives
`check_order.py` the `--stopped` option. With `--reset none` there is no
reset, and replay runs to the end of the span. Each deviation is placed where its log
entry is certain, so a dropped or swapped write is followed by two posted
writes that no host request holds back. The log is counted, because timeouts
land later than the entries around them, and arrivals that match nothing are
expected with `-`, because their entry names the scoreboard head. Timeouts
are kept below 24, since every timed-out tag stays in quarantine and past 31
of them replay would start recycling tags. `--name` gives the case its own
name and writes the command line as the file's first line, for a scenario
that is committed (`matched_same_cycle`).

## Unit tests

```
python3 -m unittest discover -s tb/replay -p 'test_*.py'
```

The tests compile every directed scenario, decode the ring images back with
the model, and run both checkers on good and bad inputs. The ordering checker
gets a link log that follows the capture exactly, which passes, and reordered,
dropped and edited copies of it, which fail on the rule they break. Files go
to `build/replay_tools/unit/`, or to `replay_tools/` in the folder that
`TB_BUILD` names.
