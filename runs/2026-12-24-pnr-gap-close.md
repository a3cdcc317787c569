# Tag marks and gap close: two layouts that miss core_clk

`904d110` adds the tag marks of set-aside completions and the close of the
read list at a gap, and `5d3623b` adds the passed test of each set-aside slot
and a pipelined mark search. Both runs are `make synth pnr` on clean clones.
Neither meets core_clk on the committed seed. The RTL after them (`ebedcec`,
`e281eeb`) has not been placed and routed.

| Commit | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 | sram_clk |
|---|---|---|---|---|---|
| `204a717` | 106.8 | 102.6 | 106.0 | 114.9 | 169.4 to 193.7 |
| `904d110` | 93.0 | 89.4 | 87.4 | 98.2 | 155.8 to 178.8 |
| `5d3623b` | 98.4 | 104.0 | 88.4 | 99.8 | 181.3 to 194.8 |

core_clk in MHz against 100, sram_clk against 150. Hold is met on every seed
of both runs, and each seed gives `2905 crossing source-to-endpoint pairs, 78
rows, 0 failures` and `155 pins: 150 with their registers in their I/O cells,
2 in the fabric by plan, 3 clock inputs, 0 failures`.

```
904d110: committed seed met: 0, other seeds met: 0
5d3623b: committed seed met: 0, other seeds met: 1
```

On `904d110` the worst path of seeds 2 and 1 started at `mark_closers`: the
search for the first closing slot was one combinational chain of sixteen
steps between two rotations, 10.7 ns out of context. `5d3623b` spreads it over
four registers. Its worst path on seeds 2, 3 and 4 is then the older one from
the due flags through the lowest-set search into `resend_pick`, 11.4 ns on
seed 3, where `flow/setup_paths.py` lists it as the only failing endpoint:

```
endpoints 83600, failing 1 at 10.00 ns
11.42 ns to replay.resend_pick_TRELLIS_FF_Q.DI
9.51 ns to replay.head_after_b_TRELLIS_FF_Q.DI
9.31 ns to replay.aside_ready_TRELLIS_FF_Q_6.DI
```

`ebedcec` splits that pick over two registers and registers the rl tag test
of a new slot, which was the third path. Out of context the engine with its
read side reaches 129.1, 115.9 and 125.5 MHz on seeds 1 to 3 on `5d3623b`,
against 133.3; its worst path there is the read side's block status write.

| Commit | TRELLIS_COMB | Flip-flops | DP16KD |
|---|---|---|---|
| `204a717` | 65,435 | 45,093 | 163 |
| `904d110` | 66,133 | 45,215 | 163 |
| `5d3623b` | 67,546 | 46,081 | 163 |

The passed test keeps a copy of the 16 set-aside stamps in flip-flops with a
48-bit compare each, which is most of the growth of `5d3623b`.

The picture is seed 3 of `5d3623b` (`flow/placement_png.py`).

Not run: the layout of `ebedcec` and `e281eeb`, and simulation of any routed
netlist.

## Simulation checks of the same RTL

On a clean clone of `fe89685`, whose RTL is that of `5d3623b`:

| Check | Result |
|---|---|
| `make coverage JOBS=3` | 95.3 % of `rtl/` (7,033 of 7,376 lines), 92 of 94 cases pass; `replay_r8_dropped_reads` and `replay_cpl_no_capture_gap` fail as before |
| `make netlist-smoke` | pass |
| `tb/run_top.py release replay_rate` | both pass, `replay_rate` 640.0 to 781.7 Mb/s of payload |
| `replay_random1`, `replay_capture_random1`, `replay_window_full_long` | pass |
| `replay_mixed_rate` | fail, 398.2 and 432.0 Mb/s of TLP data against 800 |
| `tb/unit/replay/run.py all`, with and without `--stall-hold` | 79 of 93 pass in each |
| `make four-state` | could not build: Icarus rejected `ld_closes`, used before its declaration |

`make four-state` on a clean clone of `e281eeb`, which declares it first,
gives 0 unknown samples.
