# Release checks on the port fault mends and the set-aside buffer

The RTL is that of `204a717`. Every run below was made on a clean clone of
that commit, except `.ci/run`, which ran on a clean clone of `09fb0d3`
(same RTL, one run record more).

| Check | Command | Result |
|---|---|---|
| Full-length case | `python3 tb/run_top.py release` | passes, 967 s |
| `replay_rate` | host posted writes at the link's rate while both taps capture | passes, 640.0 to 781.7 Mb/s of payload as derived |
| `replay_random1` | the generated case from ring images | passes, 166 of 166 entries, ordering checker passes |
| `replay_capture_random1` | the generated case captured through both taps, then replayed | passes, 165 of 165 entries, 22,024 link TLPs |
| `replay_window_full_long` | 6,140 TLPs, every window full most of the time | passes, log empty |
| `replay_mixed_rate` | reads and completions both ways while both taps capture | fails its two rate checks: 398.1 and 432.0 Mb/s of TLP data against 800, log empty |
| Four-state | `make four-state` | passes, 0 unknown samples |
| Netlist smoke | `make netlist-smoke` | passes: block RAM model tests, 36 checks on the synthesized netlist (1,697 s of simulation), `BUILD_ID` 204a7179 |
| Coverage | `make coverage JOBS=3` | 95.4 % (6,989 of 7,328 lines), 92 of 94 cases pass |
| Replay scenarios | `python3 tb/unit/replay/run.py all`, and `all --stall-hold` | 70 of 85 pass each time, the same 15 fail |
| Models | `make model`, `make -C murphi planted` (tree of `204a717`) | 9,654, 17,258 and 672,216 states; 19 of 19 planted faults caught |
| CI | `.ci/run`, empty HOME, `CI_JOBS=6` | 9 of 9 steps, 1,118 s with the coverage run beside it, planted faults 12 of 12 |

The two top-level cases that fail are `replay_r8_dropped_reads` and
`replay_cpl_no_capture_gap`, as on `576b024`. The 15 failing scenarios are
`cpl_no_capture_gap`, `dropped_reads`, eight `review_*` cases of design
review V2 to V11, and `review_set_aside_full_split`,
`review_set_aside_interleaved`, `review_set_aside_tag_reuse`,
`review_store_doorbell_deadlock` and `review_room_gap` of L1, L2, L5 and L6.

On the RTL of `e68a915` (clean clone of `89d768f`, before the set-aside
buffer) the same runs gave 95.4 % coverage with 91 of 94 cases passing
(`replay_read_room_out_of_order` failed as well), 65 of 85 scenarios, the
same long replay results and 398.8 and 433.3 Mb/s on `replay_mixed_rate`.

Not run: simulation of the routed netlists.
