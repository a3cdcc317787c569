# Crossing check on per-net routed delays

The crossing check used to read nextpnr's log, which reports one worst path
per pair of clocks. A row was shown only through that path, and a crossing
missing from the table went unseen unless it was the worst of its pair. The
check now walks the routed netlist from every register, RAM and pin input
back to its launching registers, and sums the routed delay of each net arc
(written by `flow/routed_delays.py` after routing) with the largest cell
delay of each type on the report's critical paths.

This run routed commit `6b3ef3e` (capture path, rings, checkers, register
bus and emulator link pins; replay not built) on seed 2 with the options of
`flow/pnr.sh` in a clean export, and ran `flow/check_crossings.py` on it.
The clocks came out as in the fifth four-seed run on the same RTL (core_clk
109.5, sram_clk 171.6, link A sclk 182.2, link B sclk 180.6, emu_clk 172.1
MHz, no hold violation).

The first pass found 1,061 crossing source-to-endpoint pairs and failed on
crossings that the table did not list:

| Crossing | Pairs | Worst ns | Cause |
|---|---|---|---|
| Gray pointer MSB of six FIFOs | 6 | 1.37 | yosys merges the Gray MSB with the binary MSB, so the launching flop is named `write_binary` or `read_binary` |
| `seq.link_up` into `enable_sync` | 2 | 1.39 | the capture enable into each sclk domain, omitted from row C4 |
| `down_seen_delay` into `down_echo_sync` | 1 | 1.64 | the SRAM-down echo, merged with the register file's status flop |
| `eclk_stop` into ECLKSYNCB STOP, `clkdiv_reset` into CLKDIVF RST | 4 | 4.33 | the gearing reset lands on the edge clock and the link clock pin, not on sclk |
| PLL lock into the core and SRAM reset synchronizers | 2 | 5.66 | the PLL is clocked by the oscillator |
| pins into and out of their I/O registers | 178 | 0.60 | the trace link, SRAM and SRAM clock pins |

The FIFO memories, the LUT RAM of the request FIFOs and every other row were
found and within their limits. The table now has rows for each of the above.
In the second pass the only failures are the twelve rows of the emulator link's
queues and credits, whose logic is not in this netlist.

```
C17-request-memory              0.62   13.33  ok        rings.request_a_fifo.memory.0.0$DPRAM_COMB0 -> rings.request_a_fifo.ram_data_TRELLIS_FF_Q.DI
C26-sram-reset-pins             5.19    6.67  ok        board_rst_n_i$tr_io -> clocks.sram_reset_sync.chain_TRELLIS_FF_Q.LSR
1061 crossing source-to-endpoint pairs, 74 rows, 12 failures
```

The unit test (`tests/cases/crossings/`) routes a two-clock design and shows
the check failing on a removed row, on a removed row that is not the worst of
its pair, on a LUT RAM read without a row, on a limit made too tight and on a
stale row.

Not checked: the cell delays are the largest of each type on the report's
critical paths, not the delay of each cell's own arc, so a crossing's figure
is an estimate that is high for most paths but not a proven bound.
