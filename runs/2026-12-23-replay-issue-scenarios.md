# Scenarios for replay known issues 4, 5, 8 and 37

We wrote nine directed scenarios from the replay chapter for the open
replay weaknesses of known issues 4, 5, 8 and 37, and ran them on the
current RTL. They check what the chapter asks for, so seven of them fail
today. The two that pass are `cpl_unknown_tag` and
`read_mismatch_requester`. The first is a completion on a tag that no
request holds, which the engine already logs at once. The second is the
control case of the compare mask. With bit 0 clear, a mask that is never
applied gives the same entry.

The endpoint model and the compiler gained what the scenarios need: TLPs
the capture lacks (`add`, already there for TLPs that the silicon never sent, now also
for a completion without `of=`), a TLP one DW short (`framing_error`, a
`B` line in the link log), a credit above the grant (`extra_credit`, script
command `G`), a TLP sent once one piece of a split read is answered
(`after_data`), the `replay_compare` setting and `head:LABEL` expect lines,
whose sequence number and stamp `check_replay.py` compares.

The TLPs that the capture lacks use the compiler's `add` action, so
`cpl_no_capture_timeout` and `cpl_unknown_tag` are compiled into ring
images like every scenario with an added TLP, and an added TLP keeps its
place in the capture order and the index of its direction. The other seven
compile to the same endpoint scripts, traces, expect files and tap or ring
records as when the scenarios were written.

## Results

`python3 tb/unit/replay/run.py all` and `all --stall-hold` give 45 of 53 each,
with the same lines, and `python3 tb/run_top.py` on each new case gives the
same verdicts at the top level. On the merged tree `all` gives 48 of 72, the nine scenarios give the
same verdicts and log lines, and `replay_link_entry_stamps` and
`replay_cpl_no_capture_timeout` fail at the top level with the lines above,
the second now from ring images. On the tree that the scenarios were
written on, the 44 older scenarios gave 43 of 44 (`r8_dropped_reads`,
known issue 3).

| Scenario | Today | Log lines or cause |
|---|---|---|
| `cpl_no_capture_timeout` | fails | `CPL_MISMATCH` naming E2 (expected `0x2`, actual `0x1`) in place of `CPL_UNEXPECTED` tag 0, because E2 was paired with H1 |
| `cpl_no_capture_gap` | fails | only `GAP`, E1 waited in the staging buffer and was counted in `GAP_DISCARDS` although it arrived about 300 cycles before the gap entry |
| `cpl_unknown_tag` | passes | `CPL_UNEXPECTED` tags 9 and 255 |
| `cpl_tag_reuse_after_loss` | fails | `CPL_MISMATCH` naming E2 (expected `00000504`, actual `00080108`, the answer to G), then `CPL_TIMEOUT` naming EG |
| `gate_two_completions_deadlock` | fails | hang: built 0, the endpoint sent the first 16-byte read and stopped, one `READ_PARTIAL` naming R (12 DWs), DB never issued |
| `read_mismatch_compare_mask` | fails | `READ_MISMATCH` naming R1 at DW 1 (`010000ff` against `020000ff`) with `REPLAY_COMPARE` 1 |
| `read_mismatch_requester` | passes | `READ_MISMATCH` naming R |
| `read_partial_two_readers` | fails | `READ_PARTIAL` RB, RA, RC at 104.5, 186.6 and 269.4 us, one timeout apart, where RB, RC, RA each a timeout after its own read is expected |
| `link_entry_stamps` | fails | `LINK_FRAMING`, `LINK_CREDIT` and `READ_UNSUPPORTED` with sequence number 0 and stamp 0 |

In `link_entry_stamps` the head of each entry was checked against the link
log of the run. The short copy of W2 crossed at `emu_clk` cycle 1,357, after
W1 (859) and before W2 (2,859). The credit pulse came at about 3,158, before
W3 (4,659). The second read of R was held from cycle 4,671 and answered at
8,744, with U matched at 6,735 and E sent at 9,780, about 1,000 cycles
before its own timeout.

## Checker

`check_replay.py` with a `head:LABEL` line fails on an entry whose stamp is
7 ticks off, and on the zero stamps of today's RTL. The first version took
the common stamp offset of a run without sent logs from every entry whose
sequence number fit a label, so the three wrong entries set an offset of
-50 ticks, and correct entries with direction 0 were matched against C and
DB. The offset now comes only from labels that an expect line of the entry's
class names. The replay tools' unit tests cover both (33 tests pass on the merged tree).

## Not run or not shown

The scenarios were not run against fixed RTL, so their expected logs rest
on the chapter and on the margins above. `cpl_no_capture_gap` assumes that
an arrival before the `GAP` entry is logged, not discarded, even when its
entry is taken after the `GAP` entry. No scenario checks the time of an
entry against `REPLAY_TIMEOUT` directly. The `G` command was tested only
for the posted class.
