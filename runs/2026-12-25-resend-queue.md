# Set-aside resend through a queue, not taken

The mixed replay rate lost 1.7 and 2.0 Mb/s against `eb1e569` when the
set-aside buffer came in, because the buffer sends its beats back one every
second cycle. `runs/2026-12-25-resend-queue.patch` (on `984e208`) sends
them back one a cycle in a different way from the step-back change of
`runs/2026-12-25-resend-one-beat.patch`. The buffer RAM now reads through
the DP16KD output registers (0.7 ns clock to output instead of 4.25 ns),
three cycles from a fetch to a queue of four beats by the loader. Fetches
run ahead of the `lc` port while fewer than four beats are fetched and not
taken, and the DW after the last beat is fetched when the slot keeps more,
for the length that L_A_END writes back. Simulation checks compare the
address of every beat used with the one it stands for, the queue against
its four places, and the fetch counts against the slot's fields. The first
two were seen to fire on planted faults (a fetch address that steps by two,
a fetch without the room test). The third was not planted.

## Replay rate

The replay subsystem testbench ran the session of `replay_mixed_rate` (300
units, seed 21). The table gives the span from the first to the last TLP on
the emulator link, in `emu_clk` cycles, and the case's own rate figures
over that span:

| RTL | No stalls | Stalls 30 %, seed 1 | Stalls 30 %, seed 2 |
|---|---|---|---|
| `eb1e569` | 388,354 (398.1, 432.3) | 394,578 (395.0, 428.6) | 394,672 (394.8, 427.8) |
| `984e208` | 390,106 (397.4, 430.4) | 394,746 (394.9, 428.4) | 395,024 (394.7, 428.1) |
| step-back patch | 388,192 (398.5, 432.5) | 394,244 (395.3, 428.9) | 394,420 (395.0, 428.1) |
| queue patch | 388,240 (398.4, 432.4) | 394,244 (395.3, 428.9) | 394,324 (395.1, 428.8) |

Both patches are faster than `eb1e569` here. At the top level the case
gives:

| RTL | To the emulator | From the emulator | Window |
|---|---|---|---|
| `eb1e569` | 398.8 | 433.3 | 310,920 cycles |
| `984e208` | 397.1 | 431.3 | 311,904 cycles |
| step-back patch | 398.7 | 432.7 | 310,906 cycles |
| queue patch | 398.4 | 432.6 | 310,920 cycles |

Mb/s of TLP data over the middle of the replay, without its first and last
tenth. A TLP of 132 DWs is 0.68 Mb/s of that window. Against `eb1e569` the
queue patch sends each TLP from number 338 to about 3,200 of the 4,229
downstream TLPs 34 to 97 cycles earlier, then loses about 35 cycles around
TLP 4,191 (a status read and the completions beside it) and ends 2 to 10
cycles later. With the first and last 5, 8 or 12 % of the span left out
instead of 10 %, both patches give the `eb1e569` figures to 0.2 Mb/s, and
`984e208` stays 0.5 to 1.5 Mb/s below. So the set-aside loss is recovered,
but the case's figure, which moves by one TLP with a few cycles at the window
edges, stays below `eb1e569` by one TLP in each direction.

The replay scenarios give 87 of 105 with and without stalls on the queue
patch, the same 18 failing as on `984e208`.

## Out of context

`984e208`'s engine reaches 134.0 MHz on the flow's seed 1. The queue patch
on seeds 1 to 6 of one netlist:

| RTL | Seeds 1 to 6, MHz | Mean |
|---|---|---|
| `984e208` | 134.0, 130.9, 137.2, 135.0, 127.4, 130.7 | 132.5 |
| queue patch | 128.4, 133.4, 128.8, 134.4, 132.6, 134.0 | 131.9 |
| queue patch, loader copies of the rl port for `a_rl` | 123.8, 121.6, 129.0, 122.9, 125.1, 119.9 | 123.7 |

The six-seed mean is unchanged, but seed 1 falls to 128.4 MHz. Its seven
failing endpoints all start at `a_rl`, which was placed beside the read
side, 67 columns from the loader, because it compares the rl port's
registers. Copies of the rl port's valid and tag by the loader took that path
away, but the mean over the six seeds fell by 8 MHz, with the worst paths
spread over the read side's cursor, the issue sequencer's state, the
rl port's valid into the deferral and the resync compares, each with 5.9 to
7.0 ns of routing. The first version of the patch also had the fetch count of
L_RS_START in one cone with the slot's length compare (130.6 MHz on seed 3),
which the registered fetch counts removed.

```
7.89 ns to ld_state_TRELLIS_FF_Q_2.CE
   0.66  a_rl  from [11, 12]
   2.70  a_rl_LUT4_D_Z[3]  from [12, 12]
   0.38  a_aside_room_LUT4_D_Z_LUT4_D_Z[1]  from [78, 12]
```

The patch is not in the image: it would lower the engine's figure on the
flow's seed below its target, and the case's rate would still not reach the
`eb1e569` figures. Not run on the patch: the layout, the other top-level
cases and the release runs.
