# First place and route with replay: the image does not fit

The emulator link, the mismatch log and the first versions of the replay
engine and its read side were wired into the top level, and the whole image
was synthesized (`synth_ecp5 -nowidelut`) and placed and routed once on seed 2
with the options of `flow/pnr.sh` and a 60-minute limit. The RTL was the
working tree between commits `c330a5a` and the next one, before the replay
modules were complete.

| Figure | Capture only (`6b3ef3e`) | With replay |
|---|---|---|
| LUT4 before packing (logic, carry, RAM) | about 39,300 | 78,350 (93 %) |
| TRELLIS_COMB after packing | 39,349 | 80,602 (96 %) |
| Flip-flops | 42,459 | 56,499 (67 %) |
| DP16KD | 56 | 146 (70 %) |
| core_clk estimate after placement | above 100 MHz | 31.1 MHz |
| Routing | complete | stopped at the limit with 264,813 arcs left overused |

```
Info:     Total LUT4s:     78350/83640    93%
Info: Max frequency for clock                '$glbnet$core_clk': 31.10 MHz (FAIL at 100.00 MHz)
Info:     238000 |    39168     198831 |  344   656 |    264813|       5.68     979.52|
```

Placement took 44 minutes and routing was stopped after 16 minutes, so there
is no routed netlist and no placement picture.

The cause is the size of the replay engine. Out of context with its
hierarchy kept, the engine's own module takes 15,982 LUT4, 777 carry cells
and 340 LUT RAMs, and the read side 6,271 LUT4, 603 carry cells and 230 LUT
RAMs, about 27,000 LUT4 together against the owner's estimate of 14,500 for
the scoreboard, tag remap, completion store and compare. A count of the coarse
netlist by source line puts most of it in flip-flop arrays of 128 and 256
entries (entry state, tag state, timer flags) that are written at a random
index from up to six places in the same cycle, each of which makes a decoder
and a multiplexer per bit. The block RAM count is above the estimate too (90
against 62 for replay), because small tables each take a whole DP16KD, but
the device has room for them.

Not checked: the per-path timing of the engine, since nothing was routed.
The fix, which is for the next change to the engine, is one registered write
port per table, with the sources queued or stalled, and tables that are only
read one entry at a time moved into LUT RAM or block RAM.
