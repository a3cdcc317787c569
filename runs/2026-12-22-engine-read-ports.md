# Fewer LUT RAM read ports in the replay engine

The routed image of `477085e` is limited by a 9.89 ns detour from `te` to a
read port of `entry_kind_parity`, and every seed runs short of wire in the
engine's region (`runs/2026-12-22-pnr-first-route-four-seeds.md`). yosys
builds each read port of a LUT RAM as a full copy of the table, and every copy
also takes the write port's address, data and enable nets. After
`memory_collect` the entry state had 11 read ports and the kind and parity
table 5. Synthesis merges reads of the same address, which still left 9
copies of the state (72 TRELLIS_DPR16X4) and 4 of the kind table (32).

## What changed

Most of the state's readers are pointer scans that only ask whether an entry
is pending, so we moved them to a table of pending flags, four entries a word,
which each state write updates in place from a read port of its own. A port
of it takes 2 LUT RAM cells instead of 8. The scans that needed the entry kind
(timer and expiry) now find it in spare bits of the block RAMs they already
read, and the kind table became a packed parity table whose one port at the
loader's entry also serves the update. Reads of one address were merged into
one read, and the side list gets one registered lookup for pairing and tag
allocation. `doc/spec_replay.rst` lists the tables and their ports, and
`engine_hazards` checks every new assumption in each cycle.

The changes moved the placement, and paths that had been close behind came
up as the worst paths of some seeds. We cut three of them at their cause.
The large-payload test of the record at the loader's port is now a register
beside the other L_BOUND compares, and the chain tail compare behind the
`captured` block RAM is an XOR there and an OR in T_COMMIT. The posted
payload and non-posted slot addresses of the issuer are registers set a
cycle ahead from the next word count, so the payload adder no longer feeds a
block RAM 45 rows away. The kind test in the stream's ready is a flop of its
own (`ld_completion`).

## Read ports after memory_collect

`read_verilog`, `hierarchy -top replay_engine`, `proc`, `flatten`,
`memory_collect`, then `RD_PORTS` and `WR_PORTS` of each `$mem_v2`. Tables with
one port of each before and after are left out.

| Table | Words x bits | Before | After |
|---|---|---|---|
| `state_ram` | 128 x 2 | 11 | 3 |
| `pending_ram` (new) | 32 x 4 | | 6 |
| `entry_kind_parity` | 128 x 3 | 5 | removed |
| `parity_ram` (new) | 32 x 4 | | 2 |
| `entry_tag` | 128 x 13 | 3 | 2 |
| `next_entry` | 128 x 8 | 3 | 1 |
| `tag_entry` | 256 x 8 | 2 | 1 |
| `side` | 64 x 8 | 2 | 1 |
| `free_map` | 16 x 16 | 2, 2 writes | 2, 1 write |
| `tag_state` | 256 x 2 | 1, 2 writes | 1, 1 write |
| `posted_list` | 128 x 7 | 2 | 2 |
| `reads.take_mask` | 4 x 32 | 4 | 4 |
| `reads.slot_entry_table` | 64 x 7 | 2 | 2 |

`reads.take_mask` is 128 flip-flops after synthesis (three of its reads are
at fixed addresses), so its ports cost no LUT RAM. The read side's
`slot_entry_table` and the engine's `posted_list` were left as they are.

## Out of context

`python3 flow/ooc.py replay_engine` for seed 1, and seeds 2 and 3 with the
same nextpnr command on the netlist it wrote. The baseline is the same flow
on an unchanged copy of the tree.

| | Before | After |
|---|---|---|
| TRELLIS_DPR16X4 (netlist) | 606 | 538 |
| of it `state_ram` / pending flags | 72 / 0 | 24 / 12 |
| of it kind and parity | 32 | 4 |
| of it `side` | 12 | 8 |
| TRELLIS_COMB (LUT4 column) | 19,092 | 18,634 |
| TRELLIS_FF | 10,361 | 10,401 |
| DP16KD | 84 | 84 |
| routed arcs, seed 1 | 87,263 | 84,698 |
| seed 1, MHz | 126.34 | 133.80 |
| seed 2, MHz | 126.23 | 125.91 |
| seed 3, MHz | 129.38 | 125.31 |

The target is 133.3 MHz. Seed 1 meets it now, and seeds 2 and 3 miss it by
about as much as before. Their worst paths are of kinds the engine had
before. On seed 2 it is a decision of the table sequencer (`tt_state` to
`tag_write_state`, 7.9 ns, three quarters routing) and on seed 3 a read side
block RAM output without its register (`reads.run_ram`, 63 rows).

```
seed 1: Info: Max frequency for clock 'core_clk': 133.80 MHz (PASS at 133.32 MHz)
seed 3: clk-to-q  4.26  4.26 Source reads.run_ram.latched.memory.0.1.DOB6
seed 3:  routing  3.72  7.98 Net reads.run_read_data[15] (13,82) -> (13,19)
```

Before the issue addresses were registered, the same changes gave 129.53,
114.35 and 133.28 MHz, with seed 2 limited by the payload address adder:

```
 routing  2.88  8.57 Net pfifo_read_address[9] (38,25) -> (37,70)
   setup  0.17  8.74 Source posted_payload.memory.0.1.ADB13
```

## Checks

| Command | Result |
|---|---|
| `python3 tb/unit/replay/run.py all --stall-hold` | 22 of 23, `dropped_reads` fails with the same log as before (known issue 3); `engine_hazards` and `table_mismatches` 0 in every case |
| `python3 tb/unit/replay/run.py --random N --stall-hold`, N = 1, 2, 3 | pass, 166 log entries for seed 1, `engine_hazards` 0 |
| faults planted in copies of the engine, directed cases | `engine_hazards` fails on each: pending flag write, timer kind, expiry kind, side lookup select, parity read, parity write, loader entry moved after L_ALLOC, large-payload flag, chain tail XOR, issue address |
| `make unit-test JOBS=4` | 10 passed, 0 failed |
| `python3 tb/run_top.py replay_images_span` | passes |
| `python3 flow/mutants.py run --ids 7,8` | both engine faults caught |
| `make lint` | passes |

The whole image was not placed and routed again, so whether the router
still runs short of wire in the engine's region is open. The LUT4 figure is
2.4 % lower and the LUT RAM cells 11 % lower, which is a small part of the
engine's region. The widest LUT RAMs left have one read port each (`cc_fifo`
56 cells, `queue_stamp_f` 48, `arrival_header` 34), and `posted_list` (two
ports, 32 cells) and `entry_tag` (two ports, 40 cells) are the largest
replicated ones. The full `make test`, the top-level cases other than
`replay_images_span` and the planted faults other than rows 7 and 8 were not
run.
