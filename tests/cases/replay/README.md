# Replay scenarios

Each `.txt` file here is one directed replay scenario: the captured
downstream and upstream TLPs with their stamps, how the emulated endpoint
behaves, and the mismatch log entries that replay must produce. The
top-level testbench turns a scenario into two rings and an endpoint model
and checks the log and the order rules.

## Format

One statement per line. `#` starts a comment. Numbers are decimal unless
written `0x...`. Stamps are in ns and must grow down the file within each
direction. Labels name TLPs for later lines.

| Statement | Meaning |
|---|---|
| `case NAME` | scenario name, first statement |
| `covers ID ...` | review findings, model traces or plants, or replay chapter sections it shows |
| `set KEY VALUE` | a replay or endpoint setting (table below) |
| `span STAMP` | the replayed span starts here. Captured lines above it lie before the span. |
| `gap RING FROM TO` | ring `down` or `up` lost its records between the two stamps |
| `filtered LABEL ...` | the capture filter dropped these upstream TLPs. Their ring holds no record of them but skips their sequence numbers, and the endpoint still sends them. |
| `down STAMP LABEL: TLP` | captured host-to-endpoint TLP |
| `up STAMP LABEL: TLP` | captured endpoint-to-host TLP |
| `endpoint ACTION ...` | endpoint behaviour (table below). The default is `faithful`. |
| `expect CLASS LABEL [ARG]` | one log entry naming the captured TLP `LABEL` (`-` for none, `head:LABEL` for an entry that carries only the sequence number and stamp of `LABEL` as the scoreboard head). Without `expect_count` lines, the `expect` lines list the whole log in order. |
| `expect_count CLASS N` | the log holds exactly N entries of the class, in any order among themselves |
| `expect none` | the log stays empty |
| `expect_counter NAME N` | the register `UNPAIRED` or `GAP_DISCARDS` reads N at the end of the run |
| `order A before B` | TLP `A` crosses the emulator link before `B`, in either direction |
| `repeat COUNT STEP` ... `end` | the lines between are repeated COUNT times, stamps shifted by STEP ns each time and `#` in labels replaced by 1, 2, ... |

An entry of a link fault or an Unsupported Request names no captured TLP,
and like an arrival that matches nothing it carries the sequence number and
stamp of the scoreboard head, so its `expect` line gives that head as
`head:LABEL`.

A TLP is its type and fields as `key=value`: `MWr addr len data`,
`MRd addr len tag req`, `CfgRd reg tag`, `CplD req tag lo bc data` and
`Cpl req tag status`, `Msg code`. `data` lists DWs separated by commas. `x8`
repeats the previous DW eight times. `of=LABEL` on a completion names the
captured request it answers.

| Setting | Default | Meaning |
|---|---|---|
| `emu_credits_p`, `emu_credits_np`, `emu_credits_cpl` | 3, 8, 3 | credits the endpoint model gives the image |
| `emu_np_hold` | `no` | `until_dma_done`: the endpoint returns a non-posted credit only after its outstanding DMA reads complete |
| `replay_tags` | 32 | host tags replay may use, 1 to 256 |
| `replay_timeout` | 20000 | rule 7 time in `emu_clk` cycles |
| `replay_mps` | 512 | maximum payload on the link |
| `emu_ppm`, `emu_drift_ppm` | 0, 0 | emulator clock offset from 50 MHz and the amplitude of its triangle drift, in ppm |
| `emu_credit_delay_p` | 0 | `emu_clk` cycles by which the endpoint returns each posted credit after its TLP has arrived |
| `replay_compare` | 0 | `REPLAY_COMPARE`, written only when not 0 |

| Endpoint action | Meaning |
|---|---|
| `faithful` | sends each upstream TLP once every downstream TLP it follows has arrived |
| `drop LABEL` | never sends the TLP |
| `delay LABEL CYCLES` | sends it that much later |
| `extra LABEL after LABEL2` | sends one more copy of `LABEL` right after `LABEL2`, or once `LABEL2` has arrived when it is a host request |
| `swap LABEL LABEL2` | sends the two in the other order |
| `corrupt LABEL DW VALUE` | changes one DW |
| `split_reads BYTES` | splits its reads into this many bytes, one outstanding |
| `stop_read LABEL after BYTES` | never requests the rest of the read |
| `silent ADDR` | never answers a host request to this address |
| `read_early LABEL after LABEL2` | sends the read right after `LABEL2` |
| `early LABEL after LABEL2` | sends upstream TLP `LABEL` once host request `LABEL2` has arrived, ahead of the upstream TLPs captured after `LABEL2` |
| `clock_stop AT CYCLES` | stops `emu_clk` at a stamp for so many cycles |
| `rst_pulse AT` | pulses `emu_rst_n` at a stamp |
| `reset_core AT` | the image resets `core_clk` alone at a stamp (`TEST_RESET` bit 0) |
| `add LABEL` | sends the upstream TLP `LABEL`, which the silicon never sent, so the capture does not hold it and no sequence number is spent on it |
| `framing_error LABEL after LABEL2 CYCLES` | sends a copy of the posted TLP `LABEL` one DW short of its header, that many cycles after `LABEL2` |
| `extra_credit CLASS after LABEL2 CYCLES` | returns one credit of `posted`, `non_posted` or `completion` above the grant, that many cycles after `LABEL2` and while the image holds its whole grant of the class |
| `after_data LABEL COMPLETION` | sends `LABEL` as soon as the read piece that ends with the bytes of the captured completion `COMPLETION` is answered, ahead of the later pieces (with `split_reads`) |

A `filtered` or added TLP is sent at its stamp like any other, but no
`expect` or `order` line may name it, and no completion may answer an added
read. An added completion without `of=` goes out with its own requester ID
and tag. A scenario with either is compiled into ring images, because a tap
capture would take the skipped sequence number for a gap.

The `covers` line names the message model's trace (`trace N`) and planted
fault (`plant N`) or the pipeline model's plant, as listed in the run record
of the Murphi models.

## Scenarios with full windows

The `window_full_*` scenarios keep one of the engine's windows full for
thousands of cycles with an endpoint that only takes its own time and
sends upstream TLPs that depend on nothing recent early (`early`), as a
real endpoint may. A faithful endpoint must get no log entry whatever the
fill, and a real extra TLP must still be logged.

| Scenario | Window kept full |
|---|---|
| `window_full_queue` | issue queue, 300 host writes of 32 bytes with posted credits 800 cycles late |
| `window_full_extra` | payload FIFO of host writes, 200 writes of 512 bytes, with one real extra write (`POSTED_UNEXPECTED`) |
| `window_full_scoreboard` | scoreboard, 160 register completions held back 3,000 cycles |
| `window_full_buffer` | compare buffer, 64 completions of 512 bytes held back 3,000 cycles |
| `window_full_read_list` | read list, ten 4 KB endpoint reads outstanding |
| `window_full_long` | all of them in turn over ten rounds, 5,540 TLPs, emulator clock at -300 ppm |

`window_full_long.txt` is generated by `tb/replay/gen_window_full.py`, as
its first line says.

## Scenarios of single rules

| Scenario | Rule |
|---|---|
| `read_room_out_of_order` | nine 4 KB endpoint reads and a 64-byte read outstanding, the 64-byte read answered first, so its completion stands in ring A ahead of the completions that free read list slots for the ninth read; every read must get its captured data and the log stay empty |
| `read_rcb_out_of_order` | nine 4 KB endpoint reads and a 2 KB read outstanding, every read answered in 64-byte completions and the 2 KB read first, so its 32 completions stand in ring A ahead of those that free read list slots for the ninth read. At the reset settings every read must get its captured data and the log stay empty |
| `interleaved_small_reads_first` | nine 4 KB endpoint reads and two 1 KB reads outstanding, the two 1 KB reads answered first in 32 completions of 64 bytes that alternate between them, so that all of them stand in ring A ahead of the completions that free read list slots for the ninth read; ten endpoint writes are captured while the 4 KB reads are answered in 256-byte completions, and ten host writes after them. At the reset settings every read must get its captured data, each host write must cross after the endpoint writes captured before it, and the log stay empty with `UNPAIRED` 0 |
| `read_room_small_first_in_order` | nine 4 KB endpoint reads and a 64-byte read outstanding, the 64-byte read answered first and then the 4 KB reads in order, each in eight completions of 512 bytes, so that every completion fills one 512-byte piece of its read; every read must get its captured data and the log stay empty |
| `read_room_behind_writes_in_order` | nine 4 KB endpoint reads outstanding while the endpoint writes 32 KB in 256 writes of 128 bytes, twice the scoreboard, and only then the answers to the reads in order in 256-byte completions, so that the room that R9 or the writes wait for is freed only by answers that ring A holds after every write; every read must get its captured data and the log stay empty |
| `read_room_behind_writes` | 64 endpoint writes of 512 bytes (32 KB, more than the 28 KB compare buffer holds) and then nine 4 KB endpoint reads, answered in order in 256-byte and 512-byte completions. The reads load and start their timers long before the endpoint, behind its own writes, sends them. At the reset settings every read must get its captured data and the log stay empty with `UNPAIRED` 0 |
| `restart_posted_before_run` | a short capture whose first upstream TLP is a posted write; the top-level case `replay_restart_posted_before_run` replays it twice, and in the second run that write reaches the image before the run bit and must wait for its entry |
| `matched_same_cycle` | a faithful generated producer-consumer scenario of 317 TLPs (56 endpoint writes with the MSIs, 40 endpoint reads, 37 endpoint completions and 58 host requests, and the two openers); `MATCHED` must count all 134 upstream TLPs, also where a posted or completion match and an endpoint read match fall in one cycle (the replay subsystem testbench reads 133 on the RTL of `576b024`, at the end and 50 us later) |

A match of each kind in one cycle depends on the timing of the run, so
`matched_same_cycle` shows the fault only in some runs. On the RTL of
`576b024` its count is one short with the runner's default record stream
stalls of seeds 1 (the default) and 4, and right with seeds 2, 3 and 5 and
with `--stall-hold`.

`read_room_out_of_order.txt` is generated by `tb/replay/gen_read_room.py`,
`read_rcb_out_of_order.txt` by the same script with `--rcb`,
and `matched_same_cycle.txt` by `tb/replay/gen_random.py` (seed 10,
faithful, no link reset), as their first lines say.

## Scenarios with a loader waiting for room

In these scenarios the upstream loader waits at an endpoint read for read
list room, or at the 128th upstream TLP for scoreboard room, while ring A
holds something other than the completions that give the room back: the
answers to later reads, a host request or a gap. The endpoint is faithful,
so every read must get the captured bytes that the rings hold, with no log
entry but the one `GAP` of `review_room_gap` and no stall. They set
`REPLAY_TIMEOUT` to 250,000 cycles (5 ms), twice the time in which this RTL
accepts and answers sixteen 4 KB emulated reads, so that only a stall, a
false entry or wrong data can fail them.

| Scenario | Capture |
|---|---|
| `review_set_aside_full_split` | R1 to R8 fill the read list and R9 waits, and the host answers R10 first in 32 completions of 64 bytes |
| `review_set_aside_interleaved` | twelve 4 KB reads answered in rounds of one 512-byte completion each, so R9 to R12 get data before R1 is complete |
| `review_set_aside_span_start` | the completions of 20 reads from before the span start come while R9 waits (`UNPAIRED` 20) |
| `review_set_aside_orphan_tag` | the completion of a read from before the span start comes while R9 waits, and a later read reuses its tag (`UNPAIRED` 1) |
| `review_set_aside_tag_reuse` | two reads on one tag answered while R9 waits |
| `review_set_aside_overtake` | the two halves of R10 answered on either side of the completions that free the room |
| `review_room_host_request` | a host doorbell between R9 and the completions that free its room |
| `review_store_doorbell_deadlock` | sixteen 4 KB reads, 64 KB against the 60 KB completion store, then a doorbell that every completion must follow |
| `review_room_gap` | ring A loses the completions of R1 to R9 in a gap, and R10's completion came before it |
| `review_scoreboard_room` | R1, 126 endpoint writes and R2 fill the 128 scoreboard entries, and the host answers R2 first |
| `set_aside_join_unaligned` | R10 answered first from byte 2 of a DW (58 bytes, then 63 completions of 64 bytes), then R11 in 64 completions of 64 bytes: exactly the 16 slots |
| `set_aside_join_odd_sizes` | R10 answered in 20, 44, 31 x 128 and 64 bytes, its first slot left at 112 DWs, and R11 in 256-byte completions: 16 slots |
| `set_aside_join_three_reads` | R10 (4 KB), R11 and R12 (2 KB each) answered first in 64-byte completions, each read starting its own slot: 16 slots |
| `set_aside_join_failed_status` | R10 answered in four 64-byte completions and a Completer Abort for the rest, which continues at the next byte but takes its own slot, then R11 |
| `set_aside_join_interleaved` | R10 and R11 answered in alternating 128-byte completions, none of which joins: 15 slots |

## Scenarios of the loading rules

These follow the two loading rules of the replay chapter that bound the
set-aside completions of a read and close the read list at a gap. R1 to R8
fill the read list and R9 waits for room, as in the scenarios above, and they
set `REPLAY_TIMEOUT` to 250,000 cycles for the same reason. The endpoint is
faithful except in `loading_gap_partial_reader`, whose entries come from the
timers.

| Scenario | Capture |
|---|---|
| `loading_tag_reuse_three` | one descriptor read three times on one tag, each read answered while R9 waits |
| `loading_tag_reuse_split` | a reused tag whose first read is answered in two completions, only the second closing it |
| `loading_tag_reuse_failed_status` | a reused tag whose first read ends with Unsupported Request while R9 waits |
| `loading_tag_reuse_waiting_read` | R9 answered while it waits, and a later read on R9's tag answered too |
| `loading_gap_ring_b` | ring B loses a window right after R9, so its gap event comes ahead of the completions that ring A holds for R1 to R9 (`GAP` of ring B) |
| `loading_gap_after_pass` | 1 KB of R1 loads past R9 before a gap on ring A takes the rest, and the endpoint reads late |
| `loading_gap_partial_reader` | `review_room_gap` without R10, with an endpoint that never asks for the last 512 bytes of R1 (`READ_TIMEOUT`, `GAP`, `READ_UNSUPPORTED`) |
| `loading_gap_set_aside_orphan` | the completion of a read from before the span start is set aside just ahead of a gap on ring A (`UNPAIRED` 1) |

## Scenarios of a read answered behind a partly loaded read

Ra and Rb (512 bytes each) and sixteen 4 KB reads Q1 to Q16 are outstanding
at once. In a read list of 64 slots of 512 bytes Q8 waits for room while Ra,
which the host answers last, still holds its slot. Every completion carries
data that names its read and its place in the read, so bytes that reach the
wrong emulated read fail the data check of the ordering checker. Both
scenarios set `REPLAY_TIMEOUT` to 250,000 cycles.

| Scenario | Capture and endpoint |
|---|---|
| `read_retired_piece_faithful` | the host answers Rb, then Q1 to Q16 in order and Ra last, in 256-byte completions, and the endpoint is faithful. Every read must get its own captured bytes and the log stay empty with `UNPAIRED` 0 |
| `read_retired_piece_merged` | the same capture in 512-byte completions, with an endpoint that reads Ra and Rb as one 1 KB read, never sends Q1 to Q16 and sends the write U 150,000 cycles late. The log must hold `READ_TIMEOUT` for Q1 to Q16 and nothing else, and the 1 KB read must get the bytes of Ra and Rb |

## Scenarios of the tag marks and the gap close

These follow the set-aside marks of a loading read and the close of the read
list at a gap. The endpoint is faithful except in `review_gap_partial_timer`,
which drops one write, so every read must get the captured bytes that the
rings hold and the log must show no entry but the ones given.

| Scenario | Capture |
|---|---|
| `review_gap_unanswered_tag` | R9's place is taken by RU, which the host never answered, and RN reads RU's bytes on its tag after the completion timeout, with CN set aside while RU waits |
| `review_gap_host_request` | a host doorbell between R9 and a gap on ring A that takes the answers to R1 to R9 (`GAP`) |
| `review_gap_claimed_blocks` | sixteen 4 KB reads, all answers lost in a gap on ring A, so R9 to R16 need the slots and store blocks of R1 to R8 (`GAP`) |
| `review_gap_partial_timer` | the first completion of R1 before a gap on ring A and the rest in it, and an endpoint write between them that the endpoint drops (`POSTED_TIMEOUT`, `GAP`) |
| `review_gap_ring_b_after` | R9 waits for a late endpoint read of R1, and the completion of a read after a gap on ring B comes in between (`GAP` of ring B) |
| `review_gap_tag_no_completion` | a read that the host never answered, a read on its tag after the completion timeout, and eight 4 KB reads that wrap the read list round to its slot |

## Scenarios of the read list of headers

These follow the review of the proposed read list of headers (design review H1 to H8
and K1 to K6). The endpoint is faithful unless the row says otherwise.

| Scenario | Capture |
|---|---|
| `review_header_round_robin` | sixteen 4 KB reads answered round-robin in 64-byte completions, so every read has a partly filled piece at once (H1) |
| `review_header_partial_pieces` | 121 reads of 512 bytes answered round-robin in 64-byte completions (H2) |
| `review_header_scoreboard_tail` | a 4 KB read answered after 126 later reads that are each answered at once, then a read and a doorbell before its completion (H3) |
| `review_header_reverse_halves` | 18 pages each read as 512 bytes and 3.5 KB, the second reads answered first, and an endpoint that reads each page in one 4 KB read (H4) |
| `review_header_abort_after_data` | a 1 KB read answered with 512 bytes and then a Completer Abort (H5) |
| `review_header_unsupported_only` | a 64-byte read answered only by an Unsupported Request (H5) |
| `review_header_late_claim` | a read that times out behind other reads and is then read late, with its completion after 64 KB of other answers (H6, `READ_TIMEOUT`, `READ_LATE`) |
| `review_header_entry_reuse` | reads that take the scoreboard entries of earlier reads while those reads' blocks are free (H7) |
| `review_header_gap_unstored` | a read fully claimed, its first completion built, the rest lost in a gap, and an endpoint write between them that the endpoint drops (H8, `POSTED_TIMEOUT`, `GAP`) |
| `review_header_retained_late_read` | a read whose stored completion outlives its timeout while the store fills, and a late read of it at the end (K1, `READ_TIMEOUT`, `READ_LATE`) |
| `review_header_late_claim_unloaded` | a late read that claims a timed-out read before its completion loads (K2, `READ_TIMEOUT`, `READ_LATE`) |
| `review_header_reused_entry_late_read` | a late read that claims a timed-out read whose entry a later read takes before the completion loads (K3, `READ_TIMEOUT`, `READ_LATE`) |
| `review_header_hole_faithful_read` | a 1 KB read whose middle completion is missing from the ring (K4, `READ_UNSUPPORTED`) |
| `review_header_hole_stale_block` | the same hole, with the endpoint reading the missing bytes after the block has gone to another read (K4, `READ_UNSUPPORTED`) |
| `review_header_scoreboard_doorbell` | a 512-byte read answered after 200 endpoint writes and a host doorbell (K5) |
| `review_header_block_wait_fallback` | a read that spans two captured reads answered in reverse order, with 16 reads that the endpoint never sends in between (K6, `READ_TIMEOUT`) |
