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
| `S` | `id after_req after_read delay kind ref ndw dw0 ... dw(ndw-1)` | send upstream TLP `id` once `after_req` host requests have arrived and endpoint read `after_read` (`ffff` for none) is complete, then after `delay` more emulator cycles. `kind` 0 sends the DWs as they are, 1 is a completion for the `ref`-th non-posted host request to arrive (0 first), whose requester ID and tag replace those in DW2, 2 is an endpoint read whose tag the model chooses and which becomes read `id` for `after_read` |
| `K` | `after_req cycles` | stop the emulator clock for `cycles` cycles once `after_req` host requests have arrived |
| `R` | `after_req` | pulse `emu_rst_n` once `after_req` host requests have arrived |
| `X` | `after_req` | reset the image's core domain alone at that point (the testbench forces the test reset) |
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
the endpoint to the image. Numbers after `<time_ps>` are hex.
