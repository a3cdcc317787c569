# Read list stall behind a completion of an unloaded read

Replay stalled with more than 32 KB of endpoint reads outstanding when the
host answered a later read first. With nine 4 KB reads and a tenth of 64
bytes answered first, the first eight reads took the 64 read list slots and
the ninth waited on `rl_*`. The next record of ring A was the tenth read's
completion, whose read was not loaded, so it could not pass the waiting
record, and the first read's completions behind it never loaded. No slot was
freed. The ninth read then timed out on `rl_*` but stayed there, and its
entry waited for a retirement report that never came. A second form of the
same cause showed with eight 4 KB reads and a ninth small read answered
first: the completion was offered on `lc_*` while its read still waited on
`rl_*`, and the read side held the port. `review_loader_read_room` (design
review V1) is the same stall with a completion of a read from before the span
start.

The mend sets such a completion aside in the engine, in 16 slots of 128 DWs
(4 DP16KD), and pairs it once its read has loaded or, for the oldest one,
once the upstream loader has passed its stamp. The read that waits on `rl_*`
starts its rule 7 timer only once the loader has stood still for 32 cycles,
and when it expires the read side ends its load and reports the
retirement. The replay chapter's Loading, Timeouts, Stalls and Internal
interfaces parts give the rules. The message model has the set-aside buffer,
trace 11 and plant 16.

On the way, the top-level cases showed that the loader's lookup of a
completion's read was taken in the cycle in which a new record arrived with
the quiet count at three, from the lookup of the record before. It now needs
that cycle quiet as well.

## Results

Replay scenarios, `python3 tb/unit/replay/run.py all` and `all --stall-hold`:

| Tree | Without stalls held | With `--stall-hold` |
|---|---|---|
| before | 61 of 72 | 61 of 72 |
| after | 62 of 72 | 62 of 72 |

`review_loader_read_room` passes after, and the other ten failures are the
same ones with the same first reason: `cpl_no_capture_gap`,
`dropped_reads`, `review_answer_not_captured`, `review_held_read_restart`,
`review_posted_judged_early`, `review_read_retry_same_tag`,
`review_staged_completion_drop`, `review_staged_completion_swap`,
`review_tag_owed_answer` and `review_unanswered_read_tag`.

```
before: FAIL review_loader_read_room  hang: nothing moved for 2120 us, status 00000031,
        beats a 10404 of 10404 taken, done, b 22 of 22 taken, done, issued 0, matched 9
after:  PASS review_loader_read_room
```

The generated case of seed 1 passes in the subsystem testbench with
`--stall-hold`, and the Icarus smoke case passes. At the top level,
`replay_images`, `replay_window_full_read_list`, `replay_takes_four_pieces`,
`replay_split_reread` and `replay_random1` pass. Before the lookup fix the
middle three failed there with 1 to 5 completions retired as unpaired and
replay not done after 20 ms, while they passed in the subsystem testbench,
also when it was fed the record streams of the top-level run.

`make model` passes (9,654 and 17,258 states with one and two faults,
672,216 for the pipeline), and `make -C murphi planted` catches all 19
plants. Plant 16 fails trace 11 with a false Unsupported Request.

Engine with its read side out of context, seed 1, `flow/ooc.py replay_engine`:

| Tree | core_clk MHz | LUT4 (yosys) | TRELLIS_COMB | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|
| before | 132.7 | 12,556 | 20,018 | 11,035 | 87 | 597 |
| after | 128.5 | 14,227 | 22,167 | 11,562 | 91 | 655 |

Both miss 133.3. The first versions after the change reached 102.8, 123.3,
120.0 and 124.6 MHz, on the head stamp's LUT RAM read into its 48-bit
compare, the tag test of the set-aside slots into the loader's decision, an
adder in front of the set-aside block RAM address and the read side's
`rl_ready` into the slot flags. Each was cut by a register. The worst path
left runs from the loader's clear to the write enable of the list of
captured completions:

```
Info: clk-to-q 0.40 0.40 Source run_stage.copy[2].clear.flop.Q
Info: setup 0.27 7.78 Source cc_fifo.0.33$DPRAM_COMB3.WRE
Info: 1.38 ns logic, 6.40 ns routing
```

The change costs 1,671 LUT4, 527 flip-flops, 58 LUT RAM cells and
4 block RAMs. Seeds 2 and 3 were not run.

## Not covered

The reproductions of this run (the tenth read answered first, the ninth
answered first, a full set-aside buffer and a host write ahead of the
completions that free the room) stayed outside the repository. The last two
end in `READ_TIMEOUT` and `READ_UNSUPPORTED` entries as the chapter states,
and the full buffer with a timeout of 2,000 cycles also times out a read
that the read side was still loading. The capacity of the set-aside buffer
and the timeout of a waiting read are not in the message model. The image
was not placed and routed with the change.
