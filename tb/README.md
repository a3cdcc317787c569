# Top-level testbench

The testbench drives `trace_top` at its pins. Two tap models send both link
directions bit by bit, two ZBT SRAM models sit on the SRAM pins, and a host
sequence programs the image over SPI, runs a capture and reads both rings back.
Python glue then checks the read-back rings against the traffic with the
bit-exact model. Nothing in the checks is taken from the RTL except through
its pins, apart from the time base anchor and the decompressors' output
streams, which are observed inside the image and which a netlist run does
without. The PLL lock loss and a held SRAM reset are driven through the
hierarchy too.

```
tests/cases/top/<case>.case ─► tb/run_top.py ─► traffic files, host script
                                     │
                                     ▼
          tap A ─► LVDS pins ─┐
          tap B ─► LVDS pins ─┼─► trace_top ◄─► SRAM pair (sram_zbt x 2)
          host  ─► SPI pins ──┘
                                     │ sent logs, ring images, register log
                                     ▼
                    tb/check (model: expect, ring-decode, compare-records, ring-encode)
```

## Running

```
python3 tb/run_top.py smoke                 # one case, Verilator
python3 tb/run_top.py --list                # the cases and what they cover
python3 tb/run_top.py r2_clockstop r3_crc   # several cases
python3 tb/run_top.py xcheck --sim icarus   # four-state run
python3 tb/run_top.py replay_random1        # generated replay case, about 20 minutes
python3 tb/run_top.py smoke --check-only    # the checks again on the last run's files
python3 tb/run_top.py smoke --coverage      # Verilator with --coverage-line
python3 tb/coverage.py                      # line coverage of rtl/ over every coverage run in TB_BUILD
python3 tb/run_top.py smoke --netlist       # the yosys synth_ecp5 netlist instead of the RTL
sh tb/unit/ecp5_models/run.sh               # the block RAM models on their own
TB_BUILD=build/mine python3 tb/run_top.py smoke   # builds and runs in another folder
```

The smoke case takes about 4.6 minutes alone (`python3 tb/run_top.py smoke`:
32 s to build, 243 s to simulate 19.9 ms, most of it the SPI readback of
2,374 ring words at 8 us a word). A run works in
`build/tb/runs/<case>[-icarus|-netlist|-coverage]/` and ends
with a report there (`report.txt`), also printed. The exit code is 0 only when
every check of every case passed. The simulator is built once per set of
sources and options in `build/tb/<simulator>-<hash>/`, so a second case reuses
the build.

Verilator runs use `--binary --timing -O3 --x-assign fast` with the C++
compiled at `-O2`, because the tap models, the SPI master and the ECP5
primitive models in `sim/ecp5/` use delays. One thread is fastest: four
threads ran the same model 1.6 times slower. The time unit is 1 ps in the
testbench and 1 ns elsewhere, with a 1 ps precision throughout. Builds are
serialized through a lock file, so cases can be started side by side.
A netlist build splits the generated functions at 2,000 statements and
compiles each generated file on its own (`--output-groups 0`) at `-Os`, with
the run-once code at `-O0`, because functions of 20,000 statements in one
file took 25 minutes to compile. It also runs on one thread.

For the netlist run, `--netlist` synthesizes `rtl/` with `yosys synth_ecp5
-nowidelut`, turns the `TRELLIS_IO` cells back into `BB` (`chtype`) and writes
the netlist with `write_verilog`. Verilator cannot take the tri-state of the
yosys `TRELLIS_IO` model through the top level, and both cells have the same
pins. The netlist is simulated with the yosys `cells_sim.v` and `simcells.v`
models and every model in `sim/ecp5/`. The yosys `DP16KD` has ports and
parameters but no behaviour, so `run_top.py` writes a copy of `cells_sim.v`
without it to `build/tb/netlist/cells_sim_without_dp16kd.v` (and stops if it
does not find that module exactly once), and `sim/ecp5/DP16KD.v` takes its
place. `NO_INCLUDES` keeps out the yosys `BB` and `FD1S3*` models, which
`sim/ecp5/` has as well. `--netlist FILE` takes a netlist that the flow
already wrote, which must then have `BB` and not `TRELLIS_IO`. A netlist has no
hierarchy to observe, so the run takes the time base anchor of an RTL run of
the same case (`--anchor-from build/tb/runs/smoke/summary.txt`) and leaves out
the decompressor stream comparison.

## How it works

### Tap model (`top/tap_model.v`)

The tap model reads its link's part of the traffic (`traffic_<link>.tap`,
written by `run_top.py`). A reader process queues every TLP at its wire end
time and notes the testbench time base there, which becomes the record's
expected stamp. A sender process runs the link on the tap's own clock: one
word is 4 bit slots of 1/600 MHz, stretched by a fixed ppm offset plus a
triangle-shaped drift. It sends idle words (`IDLE 0011`, data `5A5A`) and,
when the queue head's wire end lies at least `latency_ns` (20 ns) back and at
least one idle word has gone by, the next record: prefix `{seq, forwarding
delay}`, the TLP DWs and the CRC-32/BZIP2, with `START 0001` on the first word
and `BODY 0111` on the rest. The forwarding delay is the time from the wire
end to the START word in whole 10 ns ticks. Each data and frame pair follows
the bit slot after its own skew, and the clock pair toggles half a bit after
the slot plus its skew, so the clock sits in the middle of the eye. Every pin
also waits a common 100 ps. Without it a pin with no skew was driven after a
dynamic `#0`, and when both links switched in the same time step Verilator
gave the receivers bit errors that Icarus did not (62 and 39 CRC errors in
220 records with both taps at +100 ppm and no skew, none with one link moved
by 1 ps).

Every record sent is written to the sent log (`sent_<link>.log`) in the format
shared with the model, `S <ps> <stamp> <dws>`, where `<ps>` is the start of
the record's last word. Other lines say what happened on the link:

| Line | Meaning |
|---|---|
| `K <ps> <stamp> <words> <dws>` | a record cut off after `<words>` link words (clock stop or tap reset) |
| `B <ps> <stamp> <word> <dws>` | a record sent whole whose word `<word>` (counted from 0) carried frame code `0000` (flag bit 2): word 12, or the first word of the CRC in a record of fewer than 14 words |
| `C <ps> <stamp> stop <duration_ps>` | the forwarded clock stops (duration 0 when the host stops it) |
| `C <ps> <stamp> start` | the forwarded clock runs again |
| `R <ps> <stamp> reset <duration_ps>` / `R <ps> <stamp> resume` | tap reset with the clock running |
| `D <wire_ps> <stamp> <seq>` | a TLP the tap drops (flag bit 1) |
| `L <wire_ps> <stamp> <seq>` | a TLP lost in a tap reset or its flushed queue |

After a clock stop the tap sends only idle words for `relock_idle_us` (12 us)
before it sends the next queued record, so a receiver that relocks within the
10 us budget loses nothing that the model does not expect.

### Time base (`top/tb_time.v`)

Expected stamps come from the testbench's own count of 10 ns ticks, run from
the oscillator period. It is anchored once to the image: at the first two core
clock edges at which the image's time base (`time_base.time_now`) is seen to
count, and again after every jump, which is logged (`time.log`) and counted.
Every other core clock edge compares the image's counter with our own count,
so a time base that does not follow the oscillator fails the run. A case
states how many jumps it expects (a preload, a core reset). A stamp is then
expected within the specification's stamp error of 3 ticks. The report gives
the spread of the image's stamps against ours.

### SRAM pair (`top/sram_pair.v`)

Two `sram_zbt` models share address and control. SRAM 0 holds pins 35:0 and
takes `sram_clk_o[0]`, SRAM 1 pins 71:36 and `sram_clk_o[1]`. The board is
modelled with the nominal figures of the SRAM interface budget: the
forwarded clocks arrive 3.2 ns late (output pad 2.4 ns and clock flight
0.8 ns), address and control 3.7 ns late (pad and 1.3 ns from bank 6). The
data pins are joined without delay, because a delayed two-way bus needs the
drive enables of both sides, so read data reaches the input registers
1.5 ns earlier than on the board (0.66 ns of hold margin instead of 2.2 ns
at the sampling edge). Without the clock flight the image reads every word
one cycle early. The host command `flip <word address> <pin bit>` inverts
one stored bit, through the model's `flip_bits` task.

Both models start as the stored form of a zero word, a clean code word, so
reads past the written part of a ring count no ECC error. With
`+sram_fill=<seed>` every word of both parts is instead a random 72-bit word
from `$random` with that seed, like SRAM contents after power-up. About one
word in 256 is then a code word by chance, and most of the rest read as
uncorrectable.

### Host sequence (`top/host_sequencer.v`, `top/spi_master.v`)

The SPI master runs mode 0 at 10 MHz (`+spi_half_period_ps`, 50,000 by
default), the figure the image is specified for. A frame is a command byte
(`02` write, `03` read), a 16-bit register index and 32-bit words at
successive indices, each read word after its own turnaround byte. The host
sequencer runs a host script, one command a line:

| Command | Action |
|---|---|
| `reset <ns>` | board reset (and `emu_rst_n`) low for a time |
| `wait <ns>` | wait |
| `write <index> <data>` | register write |
| `read <index> <value> <mask>` | register read, an error unless the masked value matches |
| `log <index> <tag>` | register read, value written to `results.txt` |
| `poll <index> <mask> <value> <timeout_ns>` | read until the masked value matches, an error on timeout |
| `traffic start` / `traffic wait <timeout_ns>` | start both taps' traffic, wait until both are done |
| `tapclock <a\|b> <0\|1>` | stop or run a tap's forwarded clock |
| `dump <a\|b> <file>` | read a ring back into a ring image file |
| `pll <ns>` | drop the PLL lock for a time (the EHXPLLL model's `force_unlock`) |
| `emureset <ns>` | `emu_rst_n` low for a time |
| `sramreset <0\|1>` | hold the SRAM domain in reset by forcing `clock_reset.sram_test_rst` (RTL only) |
| `flip <address> <bit>` | invert one SRAM bit |
| `sramload` | load the ring images of `+sram_load` again through the SRAM models' back door |
| `mark <tag>` | note the time in `results.txt` |
| `irq <tag>` | the level of `irq_n_o`, written to `results.txt` like a logged register |
| `hold core <0\|1>` | hold the core domain in reset by forcing its test reset (RTL only) |
| `atrelease core write <index> <data>` / `read <index> <value> <mask>` | wait until the core reset ends and start the frame at once, so its chip select is first sampled low on the first core edge out of reset (RTL only) |
| `armemu <data>` | drive a credit pulse and a one-beat TLP of `<data>` on the emulator link pins for exactly the first `emu_clk` cycle after the next reset of that domain (RTL only) |
| `replay <timeout_ns> <file>` | set `REPLAY_CONTROL` bit 0, start the endpoint script, and drain the mismatch log into the file, reading `LOG_LEVEL` before each seven-word burst from `LOG_WORD0`, until replay has stopped and the log is empty (an error if `REPLAY_STATUS` never shows a run, if `LOG_LEVEL` is still not 0 at `<timeout_ns>`, or if 4,096 entries were read, so a log that refills as fast as it is read ends the run) |
| `replayspan <timeout_ns> <file>` | the same, but the endpoint script starts only once `REPLAY_STATUS` shows the span found |
| `replaycore <timeout_ns> <file>` | the same for a scenario whose endpoint resets the core domain: the run ends once `REPLAY_CONTROL` reads 0 and the endpoint has finished its script (an error if `REPLAY_CONTROL` never reads 0) |

A ring is read from its writer's region registers, up to its write pointer
(or the whole region once it has wrapped), through the host access port's
auto-increment window: `HOST_ADDRESS`, then `HOST_CONTROL` = 5 (read,
auto-increment), then SPI burst reads of 256 indices from block 7 index
`0x100`, which give the low and high halves of 128 words in turn.

The case files write their host scripts with register names (`STATUS`,
`RX_A.CRC_ERRORS`, `DEC_B.TERM3.MASK0`, `HOST.STATUS` and so on, from the
register map) and a few macros that `tb/check/host_script.py` expands:
`boot`, `region`, `capture start|stop|overwrite`, `check <link> [<timeout_us>]
[start=<block>]` (the image's ring checker from block 0, or from the block
given, then its registers are logged as `CHECK_<link>.*`, or
`CHECK_<link>.START<block>.*` with a start block), `readback`, `counters` (every
counter logged), `time`, `testreset <domain> [<us>|hold]`,
`filter <link> term|off|default|commit`, `filterprogram <link> <group>`,
`wait_us`, and `replay [key=value ...]` (ring checkers of blocks 8 and 9 on
both regions, the block 10 settings, the run with its log, then the replay,
checker and link counters, and `MATCHED` once more 50 us later). With
`setup=0` the macro leaves the checker regions and settings as the run before
left them.

A `TEST_RESET` bit resets its domain for 16 cycles (register map), too short
for an SPI frame, so a host access with the SRAM domain in reset is tested
with `sramreset`, which forces the SRAM test reset in the RTL for as long as
the script says.

### Block RAM models (`sim/ecp5/DP16KD.v`, `sim/ecp5/PDPW16KD.v`)

The synthesized image holds `DP16KD` blocks that yosys infers, all with
`REGMODE` `NOREG`, and `DP16KD` blocks that `rtl/cdc/async_fifo.v` places
itself, as 1,024 x 18 with the write on port A and the read through port B's
output register (`REGMODE_B` `OUTREG`), because yosys's memory library never
sets the output register. The `PDPW16KD` model is kept for the 36-bit mode,
which the image no longer uses. Yosys has no behaviour for either primitive, so both are modelled here. The
models follow the sysMEM chapter of the ECP5 family data sheet and the ECP5
memory usage guide as far as we could read them through secondary sources,
and the pin use of the yosys memory library (`brams_map_16kd.v`) and of the
nextpnr packer, which is what decides how the netlist drives the pins.

Both ports see one array of 2,048 nine-bit words, so ports of different
widths share bits. For example, word 9 at width 18 is words 18 (DI[8:0]) and
19 (DI[17:9]) at width 9, and widths 1, 2 and 4 use the low eight bits of a
nine-bit word.

| Width | Word address | Other low address pins |
|---|---|---|
| 1, 2, 4 | AD[13:0], AD[13:1], AD[13:2] | |
| 9 | AD[13:3] | unused |
| 18 | AD[13:4] | AD[1:0] enable the writes of DI[8:0] and DI[17:9] |
| 36 (port A writes, port B reads) | AD[13:5] | ADA[3:0] enable DIA[8:0], DIA[17:9], DIB[8:0], DIB[17:9] |

| Setting | Model |
|---|---|
| read | CE and a matching chip select load the output latch on the clock edge |
| `REGMODE` `NOREG` / `OUTREG` | data one edge after the address, or two with the register loaded while OCE is high |
| `WRITEMODE` in a write | `NORMAL` holds the output, `WRITETHROUGH` shows the new word, `READBEFOREWRITE` the old one |
| `CSDECODE` `"0bXYZ"` | the port works only while CS2, CS1, CS0 equal X, Y, Z |
| `RESETMODE` `SYNC` | RST clears latch and register on the edge, whatever CE and OCE are, and blocks that port's write |
| `RESETMODE` `ASYNC` | RST clears them at once, writes go on |
| `INITVAL_00` to `_3F` | 16 chunks of 20 bits each, the low 18 bits one width-18 word |
| width 36 | port A writes without WEA, port B reads with its low half on DOA |
| `PDPW16KD` | the width 36 block with RST on both ports, DO[35:0] returning DI[35:0], or DO[17:0] for a narrower read |
| `CLK`, `CE`, `OCE`, `WE`, `RST`, `CS` MUX | the pin or `INV`; other values and illegal widths stop the simulation |

The models leave out timing, GSR and the effect of `ASYNC_RESET_RELEASE`. A
read of a word that the other port writes on the same edge returns the old
word, as the RTL does, where the device leaves the result undefined. The data
and address pin MUX parameters are not declared, so a netlist that sets one
does not build. One difference between the tools is not settled by these
models: for a 36-bit `PDPW16KD` read, nextpnr's packer connects DO[17:0] to
DOB, while the yosys memory library reads the low half from DOA. On the
device one of the two must return the halves of the 512-word FIFOs' words
swapped. The netlist simulation cannot show which, so the FIFOs place
1,024 x 18 blocks and never use the 36-bit mode.

`sh tb/unit/ecp5_models/run.sh [build folder]` checks the models. It lints
them, synthesizes `tb/unit/ecp5_models/memory_styles.v` (the header history,
a 2,048-word `record_fifo`, a register copy and `async_fifo` at 512 and 256
words, which give every configuration above) and stops unless the netlist
contains `DP16KD` at widths 9, 18 and 36 and exactly three `DP16KD` with
`REGMODE_B` `OUTREG`.
`primitive_tb.v` (Icarus) then runs 38 directed checks of the table above,
among them the exact latency with and without `OUTREG`, and
`memory_styles_tb.v` (Verilator) runs the netlist against the same RTL for
100,000 cycles on two clocks, comparing every output before every edge and
checking the FIFOs' word order. Last, both testbenches run on a copy of
`DP16KD.v` with the output register bypassed and must fail.

| Run | Outcome |
|---|---|
| `primitive_tb.v` | 38 checks pass |
| `memory_styles_tb.v` | passes: 24,930 history writes, 31,044 FIFO words, 49,992 copy reads, 30,856 and 12,355 words through the dual-clock FIFOs |
| both, output register bypassed | 5 directed checks fail, 99,974 netlist outputs differ from the RTL |
| `memory_styles_tb.v` with the yosys `cells_sim.v` in place of the models (run once by hand) | every block RAM reads 0, 471,002 netlist outputs differ from the RTL |

### Checks (`check/`)

After the simulation, `check/check_top.py` runs these checks, each reported on
its own line:

1. The host script finished without an error, the taps saw no error, and the
   time base jumped exactly as often as the case says.
2. Every register expectation of the case holds (`registers`, on the last
   logged value, `=`, `>=`, `<=`, alternatives with `|`, and `NAME&MASK` for
   some bits of a value, such as `IRQ_STATUS&8=0`). A value that is not a
   number names another logged register, so that two readings of one
   register can be compared (`RING_A.RECORDS_DISCARDED=STARTED.RECORDS_DISCARDED`).
3. Per ring: the read-back image decodes with the model (`ring-decode`); it
   ends with an end event whose stamp lies between the stop request and its
   acknowledge; the model's stream for the sent log (`expect`) matches it
   (`compare-records` with the stamp tolerance of 3 ticks, everything else bit
   for bit); re-encoding the decoded stream (`ring-encode`) gives the image
   back bit for bit; the image's ring checker gives the stream CRC of the
   decoded stream and its counts; and the decompressor's output, observed in
   the image, equals the decoded stream beat for beat. A ring named in
   `start_stamp` must also hold in block 0 a reference stamp between the
   last capture start request and its acknowledge (within the stamp
   tolerance), and a ring named in `void_blocks` may show at most one ring
   error for each block of the read-back image whose header has the void
   bit set, in the model's decode and in the image's checker.
4. In a four-state (Icarus) run, no control output is unknown once reset has
   settled (20 us after the board reset is released). MISO is checked only
   while chip select is low.
5. With `first_cycle`, every domain named had a reset release in which a
   transfer landed in its first cycle. `top/release_monitor.v` writes one
   line per release to `release.log`: the core cycle that first samples chip
   select low, the first ready cycle of each core port of the ring manager
   and whether a valid was waiting, the frame code that the receiver's
   aligner saw in its first cycle (decoded at the offset it locks on), and
   the emulator link pulse of `armemu`.

The sent log given to `expect` is cut to the lines between the last capture
start request and the stop request, because records outside never reach a
ring. A ring whose stream holds a ring error (a void block or an
uncorrectable word) cannot be encoded again, and the report says so in place
of the re-encoding check. With `source = monitor` (the release case) the
checks take the decompressor's observed output instead of a read-back image,
because reading megabytes over SPI at 10 MHz takes seconds of simulated time.

A case with a `[filter]` section gives each link's filter program in the
model's filter file format, with `C auto` ending each group of term writes.
The host writes a group and commits it with `filterprogram <link> <group>`.
The checker places each commit where the ring's filter event says it took
effect: between the last record before the event and the first after it,
trying each record boundary there until the expected stream matches.

Loss windows (`windows_<link>`) name a host mark and a time before and after
it. Inside, records may be lost or cut short (padded with zero DWs) and
events may appear, but every record seen must be one that was sent there;
`window_events_<link>` names the events that must appear. Outside, the ring
must match exactly.

## Case files

A case (`tests/cases/top/<name>.case`) has these sections:

| Section | Keys |
|---|---|
| `case` | `description`, `covers` (the document sections that the case checks), `timeout_us`, `osc_ppm`, `plusargs` |
| `traffic` | `segments` (one a line: `gen <model gen options>` or `scenario <name> --seed N --count N`), `gap_ticks`, `first_seq`, `flags_<link>` (`segment:index:flags`), `directives_<link>` |
| `tap.<link>` | `ppm`, `drift_ppm`, `drift_period_us`, `skew_ps` (clock, frame, data 0 to 3, spanning at most 400 ps), `latency_ns`, `relock_idle_us` |
| `host` | `script` |
| `filter` | `<link>`: the filter program |
| `replay` | `scenario` (a file of `tests/cases/replay/`), `source` (`auto`, `capture` or `images`), `endpoint_start` (`run` or `span`), `region_a`, `region_b`, `traffic_wait_us`, `replay_wait_us`, `replay_timeout`, `replay_tags`, `replay_mps`, `replay_compare`, `reset`, `reset_after`, `reset_delay_cycles` (Resets in mid-replay below), `restart_wait_us` (Second run after a stop below), `generate` (a script of `tb/` that writes the compiled files in place of `scenario`); see the replay testbench README |
| `checks` | `rings`, `source` (`readback` or `monitor`), `registers`, `stamp_tolerance`, `event_stamp_tolerance`, `expect` (options of the model's `expect`), `windows_<link>`, `window_events_<link>`, `bad_words_<link>`, `check_from_<link>` (below), `start_stamp`, `void_blocks` (links, Checks above), `time_jumps`, `emu_link_resets`, `receiver_counts`, `eye_scan` (links whose logged scan maps, `RX_<link>.SCAN_MAP0` to `19`, must fit the eye of the tap skews over taps 0 to 65), `summary` (figures of `summary.txt`, `NAME=value` or `NAME=v1,v2,v3`), `replay_end` (`done` or `link_reset`, the stop that the last `REPLAY_STATUS` of the run must show) |

Segments follow one another on the wire, each `gap_ticks` after the last TLP
of the one before, and the sequence numbers of each link are renumbered from
`first_seq` (4000 by default, so they wrap at 4095 early on). The directed
scenarios are in `check/scenarios.py`: `max_payload_burst` (4 KB writes each
followed by 24 minimum writes, which queue in the tap), `doorbells` (the
design review's doorbell behind a large write and the DMA read it causes) and
`long_writes` (sequential writes of mixed sizes from a few requesters),
`large_writes` (back-to-back sequential writes of 56 to 71 DWs from 01:00.0 on
link A), `gap_writes` (the same with every second write a sequence number
ahead, so each of them is followed by a gap event), `fill_writes`
(back-to-back writes of 64 to 191 DWs from the host on link A, about 510
bytes each) and
`config_reads` (configuration reads on link A, a few microseconds apart). A
scenario can leave sequence numbers out before a TLP, and the renumbering
skips them.

`check_from_<link>` lists blocks as `BLOCK` or `BLOCK:EVENT`, for a ring
checker run with `check <link> start=BLOCK`. The model decodes the read-back
image from that block, and the decode must open with event code `EVENT` when
one is given, must be the tail of the whole stream, and must give the logged
`STREAM_CRC`, `RECORDS`, `EVENTS` and `RING_ERRORS`.

### Directives

A directive line in `directives_<link>` (or an `X` line in a traffic file)
acts on the tap:

| Directive | Action |
|---|---|
| `X <tick> clockstop <ticks>` | stop the forwarded clock for a time, at the first word boundary between records after the tick |
| `X <tick> clockstop <ticks> word <n>` | stop it at word `n` of the first record that starts after the tick (`n` < 0 counts from the end) |
| `clockstop <ticks> tlp <segment>:<index> word <n>` | stop it at word `n` of that TLP's record |
| `tapreset <ticks> ...` | the same forms for a tap reset with the clock running: the record in flight is cut, the queue is lost and TLPs that end on the wire during the reset are lost |

A cut record is logged as `K`, and the model's `expect` turns a cut followed by
a clock stop into a truncated record with loss and relock events, and a cut
followed by a tap reset into a record with a bad CRC or framing.

## Resets in mid-replay

A replay case with a `reset` key runs its scenario twice on the same rings
and resets one domain alone during the first run. `check/replay_resets.py`
rewrites the compiled endpoint script for this. The endpoint plays the
scenario up to the upstream TLP named by `reset_after`. A `W` line then waits
until its queue has gone out and `reset_delay_cycles` `emu_clk` cycles more
(1,000 by default, so the host has seen replay running), and the reset
follows:

| `reset` | Reset | Endpoint line |
|---|---|---|
| `core` | the core domain alone: the output of `TEST_RESET` bit 0 forced for 16 core cycles, which holds the core reset longer than a write of the register does | `X` |
| `emu` | the `emu_clk` domain alone: `TEST_RESET` bit 4 forced for 16 core cycles | `T` |
| `emu_rst_n` | the emulator's own reset: `emu_rst_n` low for 32 `emu_clk` cycles | `R` |

The test reset is forced because the host is busy draining the log while
replay runs and cannot write `TEST_RESET` in mid-run. A `Z` line then empties
the endpoint's queue, clears its request and read counts, moves its link log
from `link_first.log` (`+link_log_first`) to `link.log` and waits for the first host request of
the second run. The host drains the first run's log into `log_first.txt`.
After a reset of `emu_clk` it clears the run bit, because replay has stopped on
the link reset and a new run needs the bit to rise again. Clearing the bit
resets the link once more. The second run is then checked like any replay
case, and the first run and the link as follows:

| Check | Passes when |
|---|---|
| run 1 log | `log_first.txt` is empty after a core reset, which clears replay and its log, and holds one `LINK_RESET` and nothing else after a reset of `emu_clk` |
| run 1 status | `REPLAY_STATUS` after the first run shows replay stopped, with bit 2 (stopped by a link reset) set after a reset of `emu_clk` only |
| run 1 log read whole | `log_first.txt` holds as many entries as `LOG_WRITTEN` counted |
| credit in the first cycle | every period with the link up began with a credit pulse in its first cycle: two periods after a core reset (boot and the reset), three after a reset of `emu_clk` (boot, the reset and the cleared run bit) |
| link check credits | after a reset of `emu_clk`, `TX_CREDITS` counts by class exactly the credit pulses that the endpoint returned from the end of the reset on |
| emulator link resets | `emu_link_rst_n_o` pulsed as often as the case says: once for a core reset, twice for `TEST_RESET` bit 4 (the reset and the cleared run bit), and twice for `emu_rst_n` (the image holds the pin low while its `emu_clk` domain is in reset, and again for the cleared run bit) |

The endpoint model's own checks still apply, among them that
`emu_link_rst_n_o` stays low for at least 16 `emu_clk` cycles.

With `+endpoint_first_cycle`, which these cases set, the endpoint puts the
first credit of its initial grant on the pins in the first `emu_clk` cycle in
which both link resets are high, one cycle before it samples them high
itself. The link rules allow no TLP in that cycle, because the endpoint holds
no credit yet, so the credit pulse is the transfer offered there. All three
cases use `case1_posted_before_read`, where the endpoint grants one posted
credit. After a core reset the second run can send its posted writes only if
the image took the credit of that first cycle.

## Second run after a stop

A replay case with `restart_wait_us` runs its scenario from ring images to
done, clears the run bit, loads the images again into the same regions
(`sramload`), waits that long and runs it again (`replay setup=0`).
`check/replay_restart.py` puts a `Y` line between two copies of the
endpoint script. Clearing the run bit resets the link, and the endpoint
starts its second copy as soon as the link is up again on the initial
credits of both ends, so the TLPs that its scenario sends before any host
request reach the image before the run bit. The host drains the first run's
log into `log_first.txt`, and the endpoint writes its first link log to
`link_first.log`. The second run is checked like any replay case, and the
first run and the restart as follows:

| Check | Passes when |
|---|---|
| run 1 ended done | the first `REPLAY_STATUS` shows done, neither running nor stopped by a link reset |
| run 1 log read whole | `log_first.txt` holds as many entries as the first `LOG_WRITTEN` |
| run 1 log, run 1 order and `MATCHED` | `check_replay.py` and `check_order.py` pass on the first run's files against the scenario, with its two `MATCHED` readings |
| ring images loaded twice | the SRAM models took the images at boot and at `sramload` |
| run bit set twice, images loaded between | the host's marks come in that order |
| run 2 endpoint TLP before the run bit | the first endpoint TLP of `link.log` crossed before the write of the second run bit ended |

`replay_restart_posted_before_run` uses it with a wait of 20 us. Its first
endpoint write then reaches the image about 25 us before the run bit, and
the case also checks the image's initial grant of 3, 8 and 3 credits before
and after the stop and the one link reset that the stop gives.

## Replay rate of both directions

`replay_mixed_rate` loads both directions of the emulator link at once. Its
generator (`check/replay_mixed_rate.py generate`) plays a DMA engine and a
driver on a Gen1 x1 wire of 4 ns a byte in each direction. Each unit is a DMA
read of 64 bytes to 4 KB, answered by host completions split at 64 or 128
bytes, a DMA write of the same range of sizes in TLPs of up to 512 bytes, an
MSI after every fourth write, a doorbell every other unit and a status poll
with the endpoint's completion every third. At most eight reads are
outstanding on the wire. The scenario is compiled into ring images, and the
endpoint model replays it faithfully while both taps capture the traffic of
`replay_rate` and two more segments of its large writes into two other
regions.

`top/replay_mixed_monitor.v` (`+mixed_log`) writes a row of counters at the
last beat of every TLP in either direction, and every 20 us a snapshot of the
states of the engine's loader and table sequencer and of the read side's
sequencer, with the cause of every loader wait in `L_BOUND`. The check
measures each direction at the pins over the middle of the replay, leaving
out a tenth at each end, in `emu_clk` cycles of 20 ns, and passes a direction
that carries at least 99 % of 800 Mb/s of TLP data. From the link log and
the trace it also gives the time from the last endpoint TLP that rule 2 makes
each host request wait for to that request on the link, and from each
endpoint read to its first completion. It reports the idle cycles of each
direction by cause:

| Direction | Causes |
|---|---|
| image to emulator | the transmitter choosing, a queue dry inside a TLP, no credit, a completion or read held for the posted count, nothing queued |
| emulator to image | the endpoint with a TLP but no credit, its script waiting for host requests, for one of its reads, for a delay or for something else, the script done |

The endpoint model keeps the cause of its script's wait in `wait_cause` for
this count. The causes are taken two cycles ahead of the pins, so counts and
idle cycles can differ by a few at the ends of the window.

## Cases

| Case | Covers |
|---|---|
| `smoke` | CI: back-to-back minimum TLPs on both links at once, a 4 KB write on each link with a tap queue burst behind it, a mixed stretch, ppm offsets and drift, skew up to 400 ps, SPI readback of both rings |
| `r1_doorbells` | R1: doorbells behind 64 to 1024 DW writes and the DMA reads they cause |
| `r2_clockstop` | R2: clock stops at a header, mid-payload, at the last word and in a long record; relock within 10 us; link B untouched |
| `r3_crc` | R3: runs of 1 to 4 bad CRCs on both links |
| `r4_tapreset` | R4: tap reset with the clock running, dropped records, sequence gaps |
| `r6_sram_reset` | R6: the SRAM domain reset alone mid-capture |
| `r6_pll_loss` | R6: PLL lock loss through the EHXPLLL model's hook |
| `r12_blocks` | R12, R13: many blocks in small regions, history clears |
| `r15_rx_reset` | R15: each receiver reset alone under back-to-back traffic |
| `r17_filter` | R17: three filter rewrites on link A under back-to-back minimum TLPs |
| `r18_time_wrap` | R18: time base preloaded 150 us before its wrap |
| `sram_host_reset` | R18: host SRAM accesses with the SRAM domain in reset, and right after |
| `core_reset` | the core domain reset alone, the SPI frame across its release |
| `emu_reset` | the emulator link domain reset alone and by `emu_rst_n` |
| `ecc` | single-bit and double-bit SRAM errors |
| `xcheck` | short four-state run for Icarus |
| `region_admission` | R18: starts refused on overlapping regions, on two overlapping starts in one write, on a rewritten active region, on regions that do not fit, and on a checker region while its ring finishes |
| `first_cycle_core` | an SPI write and an SPI read starting in the first core cycle after a core reset |
| `first_cycle_sram` | capture bursts waiting at the ring manager when the SRAM domain leaves a held reset |
| `first_cycle_rx` | twelve resets of each receiver under back-to-back traffic, at least one with a START word in the first sclk cycle |
| `first_cycle_emu` | a credit pulse and a beat in the first `emu_clk` cycle after `emu_rst_n` |
| `invalid_code` | an invalid frame code inside records of both links, in a header, a payload and the CRC of a minimum TLP; four in a row take link B down |
| `eye_scan` | the eye scan of both links at the image's 256 words a tap with pair skews up to 400 ps, each pair's map against the eye of the skews (`eye_scan` check), then a capture |
| `release` | full length: about 80,000 TLPs at wire rate, checked through the decompressors' output |
| `replay_capture` | replay of a directed scenario captured through both taps, against the endpoint model |
| `replay_images` | replay of a directed scenario from ring images loaded into the SRAM models |
| `replay_images_span` | the same with the endpoint starting once the span is found |
| `replay_case2_span_start` | S2, R16, trace 5: both rings wrapped, loaded as the model's ring images with the span at 5,000 ns, and the halves of transactions that straddle it retired at pairing |
| `replay_case3_partial_read` | S3, R8, trace 2: a read requested only in part, logged once as `READ_PARTIAL` |
| `replay_case3_split_read_doorbell` | S3, R9, trace 2: a 512-byte read taken 256 bytes at a time around a doorbell |
| `replay_case4_dropped_msi_tie` | S4, R7, trace 4: a dropped MSI and a tie in the posted look-ahead |
| `replay_case4_extra_msi` | S4, R7, trace 4: one extra MSI held and logged alone |
| `replay_case5_link_reset` | S5, R5, R23: the core domain reset alone while the first of three 512-byte posted TLPs crosses the link, the initial credits of both ends after it, and the two TLPs left sent on the new credits |
| `replay_tag_chain` | two captured host reads with one tag, the first without its completion, and the completion of the second dropped (`CPL_TIMEOUT` on the second read's host tag, because the second read closes the first) |
| `replay_r8_late_read_after_timeout` | R8, trace 3: twenty dropped 4 KB reads, and a read sent after its captured read timed out (`READ_LATE`) |
| `replay_random1` | release: the generated producer-consumer scenario of seed 1, 20,021 TLPs with deviations of every kind, from ring images, the emulator clock at +150 ppm with 50 ppm of drift; every deviation logged with its class, no other entry, the ordering rules, and replay running up to the endpoint's link reset near the end |
| `replay_case6_tag_recycle` | S6, trace 6: 300 unanswered polls recycle the 32 host tags |
| `replay_completion_gate` | R19, trace 7: a captured completion held back until the doorbell before it is issued |
| `replay_pipeline_back_to_back` | the pipeline model's plants 1 and 2: back-to-back posted TLPs and a tag freed as another is taken (asks for two host tags) |
| `replay_pipeline_store_refill` | the pipeline model's plant 3: store bytes kept until their completion is built |
| `replay_posted_passes_blocked_read` | R19, trace 1: a doorbell passes host reads blocked on the endpoint's only non-posted credit |
| `replay_r10_retagged_reads` | R10: endpoint reads with their own tags, and a changed write address logged |
| `replay_r11_read_early` | R11, trace 0: a descriptor read sent 200 writes early, held and answered once loaded |
| `replay_r20_log_full` | R20: 600 entries through a log of 512, replay stalled while it is full |
| `replay_r5_emu_clock_stop` | R5: `emu_clk` stopped for 1 ms with a read outstanding, then `emu_rst_n` pulsed in mid-replay |
| `replay_r8_dropped_reads` | R8, R23, trace 3: twenty dropped 4 KB reads answered in 512-byte completions, and a late read |
| `replay_r8_dropped_reads_chained` | R8, trace 3: the traffic of `replay_r8_dropped_reads` with the late read sent 100,000 `emu_clk` cycles after the opener, well after its captured read timed out behind the 20 chained timeouts (`READ_LATE`), and the write after it timed out and then unexpected |
| `replay_r8_dropped_reads_chained_long_timeout` | R8, trace 3: the same with a timeout of 2,000 cycles and the read sent 130,000 cycles after the opener |
| `replay_r9_reverse_split` | R9: two captured 256-byte reads taken as one |
| `replay_reread_ownership` | R9, trace 3: one descriptor read twice, the first read getting the first captured data |
| `replay_timer_waits_for_tag` | S6, trace 6: a host read waiting for a tag counts for the rule 7 timer (asks for two host tags) |
| `replay_takes_two_halves` | R9: one 128-byte part of an emulated read from two captured reads, with a captured split inside a take |
| `replay_takes_three_pieces` | R9: parts from three captured reads, one read starting inside its part |
| `replay_takes_four_pieces` | R9: parts from four captured reads, the read side's limit, twice in one 256-byte read |
| `replay_takes_reverse_load` | R9, trace 3: a part whose upper half comes from the read loaded first |
| `replay_takes_around_served` | R9, trace 3: a part whose older read is taken around bytes it already served |
| `replay_takes_five_pieces` | R9: a part that five captured reads cover, held and answered with Unsupported Request |
| `replay_takes_stale_parts` | R9: parts with one and two takes after a part with four, in the same and the next reads |
| `replay_split_below_rcb` | R9: a captured read split between read completion boundaries |
| `replay_split_three_in_part` | R9: three captured completions inside one part, twice, the second read starting inside its part |
| `replay_split_partial_reads` | R9: a read split at 0x18 and 0x48, read 32 bytes at a time |
| `replay_split_small_pieces` | R9: a read split inside parts, read 12 bytes at a time, with reads on, next to and across the split points |
| `replay_split_two_reads_joined` | R9: two split captured reads that meet inside a part, taken as one read |
| `replay_split_entry_boundary` | R9: splits three DWs before and after a 512-byte read list piece boundary |
| `replay_split_mps_cut` | R9: splits inside parts with a maximum payload of 128 bytes, and three reads sent early answered in claim order |
| `replay_split_one_dw` | R9: one-DW captured completions in the middle of a part |
| `replay_split_read_early` | R9, trace 7: the first completion of a part leaves while the second cannot be stored yet |
| `replay_split_gate_last_stored` | R9, trace 7: both completions of a part stored before the read, so the first waits on the posted count of the second |
| `replay_split_reread` | R9, trace 3: one descriptor read twice with different split points |
| `replay_split_partial_stop` | R8, R9, trace 2: a split completion served in part and the rest logged as `READ_PARTIAL` |
| `replay_window_full_queue` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): 300 host writes of 32 bytes taken late keep the issue queue full, and the status write and MSI sent early must match |
| `replay_window_full_extra` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): 200 host writes of 512 bytes taken late keep the payload FIFO of host writes full, the status write sent early must match, and one real extra write is logged as `POSTED_UNEXPECTED` |
| `replay_window_full_scoreboard` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): 127 held-back completions fill the scoreboard, and a status write sent ahead of them must match |
| `replay_window_full_buffer` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): 56 held-back completions of 512 bytes fill the compare buffer, and a status write sent ahead of them must match |
| `replay_window_full_read_list` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): ten 4 KB endpoint reads outstanding, two more than the read list holds, all answered from captured data |
| `replay_window_full_long` | release, passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): 6,140 TLPs from ring images in ten rounds that fill every window in turn, emulator clock at -300 ppm, posted credits 800 cycles late, log empty |
| `replay_cpl_no_capture_timeout` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): an endpoint completion for a host read whose completion timed out on the silicon, logged as `CPL_UNEXPECTED` on its host tag, and the next read with the same captured tag paired with its own answer |
| `replay_cpl_no_capture_gap` | fails on `75ab651`: the answer is counted in `GAP_DISCARDS` as the replay chapter asks, and the case expects `CPL_UNEXPECTED` (README known issue 5); an endpoint completion whose captured completion ring B lost in a gap, arriving before the gap is drained and logged as `CPL_UNEXPECTED` |
| `replay_cpl_unknown_tag` | completions on host tags 9 and 255, which no request used, logged as `CPL_UNEXPECTED` while a read is outstanding |
| `replay_cpl_tag_reuse_after_loss` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): a captured tag reused after its completion was lost, so the later read closes the earlier one and takes its own completion |
| `replay_gate_two_completions_deadlock` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): two completions of one read in one part with a status write and a doorbell between them, read 16 bytes at a time, where the per-part posted count deadlocks |
| `replay_read_mismatch_compare_mask` | CI (`make top-smoke`); passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): `REPLAY_COMPARE` bit 0 leaves the requester ID out of the read compare |
| `replay_read_mismatch_requester` | CI (`make top-smoke`): an endpoint read with another requester ID and only `REPLAY_COMPARE` bit 1 set, logged as `READ_MISMATCH` |
| `replay_read_partial_two_readers` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): three reads requested in part, each with its own `READ_PARTIAL` timer |
| `replay_link_entry_stamps` | passes on `75ab651` (failed before `576b024`, `a4fc095` or `9bd6dc3`): `LINK_FRAMING`, `LINK_CREDIT` and `READ_UNSUPPORTED` entries with the scoreboard head's sequence number and stamp |
| `replay_reset_core` | the core domain reset alone in mid-replay, a credit in the first `emu_clk` cycle after the link reset, and a second run |
| `replay_reset_emu` | the `emu_clk` domain reset alone by `TEST_RESET` bit 4 in mid-replay, the same first-cycle credit, and a second run |
| `replay_reset_emu_rst_n` | the emulator's `emu_rst_n` in mid-replay, a credit in the first cycle after its release, and a second run |
| `replay_read_room_out_of_order` | fails on the RTL of `576b024`: replay stalls (`REPLAY_STATUS` 0x31 at the 5 ms limit) with 2 of 12 host writes issued and 2 of 10 reads answered, and logs `READ_TIMEOUT` for the ninth read and `READ_UNSUPPORTED` for endpoint tags 8 and 9; loading, read list: nine 4 KB endpoint reads and a 64-byte read back to back, the 64-byte read answered first in the capture, so its completion stands ahead of the completions that free read list slots for the ninth read; every read answered from the capture, every host request issued, done, log empty |
| `replay_read_rcb_out_of_order` | passes on `984e208`; failed on the RTL of `e281eeb`, as in the replay subsystem testbench: replay ends done (`REPLAY_STATUS` 0x32) with all 12 host requests issued, 8 of the 10 reads answered from the capture and 96 completions retired unpaired, and logs `READ_TIMEOUT` for the ninth and tenth reads and `READ_UNSUPPORTED` for endpoint tags 8 and 9; loading, read list: the reads of `replay_read_room_out_of_order` with a 2 KB tenth read, all answered in 64-byte completions at the reset settings, and the 32 completions of the tenth ahead of the first read's; every read answered from the capture, every host request issued, done, log empty |
| `replay_interleaved_small_reads_first` | passes on `e9e1d5c`; fails on the RTL of `984e208`, as in the replay subsystem testbench: replay ends done (`REPLAY_STATUS` 0x32) with all 12 host requests issued, each after the endpoint writes captured before it, the ninth and tenth reads answered with Unsupported Request and their 32 captured completions retired unpaired (`UNPAIRED` 32), and logs `READ_TIMEOUT` for the ninth and tenth reads and `READ_UNSUPPORTED` for endpoint tags 8 and 9; loading, read list: nine 4 KB endpoint reads and two 1 KB reads back to back, the two 1 KB reads answered first in 32 completions of 64 bytes that alternate between them, then the 4 KB reads in 256-byte completions, at the reset settings, with ten endpoint writes captured during those and ten host writes after them; every read answered from the capture, every host write after the endpoint writes captured before it, done, log empty, `UNPAIRED` 0 |
| `replay_read_room_small_first_in_order` | passes on `984e208`, on the read list of headers alone (`8bc94c4`) and on `e9e1d5c`; loading, read list: the reads of `replay_read_room_out_of_order`, the 64-byte read answered first and the 4 KB reads then in order, each in eight completions of 512 bytes that fill one 512-byte piece apiece; every read answered from the capture, every host request issued, done, log empty |
| `replay_read_room_behind_writes_in_order` | passes on `984e208`, on the read list of headers alone (`8bc94c4`) and on `e9e1d5c`; loading, read list, scoreboard: nine 4 KB endpoint reads back to back, then 256 endpoint writes of 128 bytes (32 KB, twice the scoreboard), and only then the answers to the reads in order in 256-byte completions, so the room that the ninth read or the writes wait for is freed only by answers that ring A holds after every write; every read answered from the capture, every host request issued, done, log empty |
| `replay_read_retired_piece_faithful` | passes on `e9e1d5c`; fails on the RTL of `984e208`, as in the replay subsystem testbench: replay ends done with `READ_UNSUPPORTED` for endpoint tag 9 (the emulated read of Q8) and `READ_TIMEOUT` for Q8, `UNPAIRED` 2, and the two completions built for Ra carry the bytes of Q8's thirteenth and fourteenth captured completions without a log entry; loading, read list, timeouts: Ra and Rb of 512 bytes and sixteen 4 KB reads Q1 to Q16 outstanding on 18 tags, so Q8 waits for room in a read list of 64 slots, answered Rb first, then Q1 to Q16 in order and Ra last in 256-byte completions whose data names the read and the completion, `REPLAY_TIMEOUT` 250,000, faithful endpoint; every read answered with its own captured bytes, done, log empty, `UNPAIRED` 0 |
| `replay_read_retired_piece_merged` | passes on `e9e1d5c`; fails on the RTL of `984e208`, as in the replay subsystem testbench: the log holds exactly the 16 `READ_TIMEOUT` entries, Q1 to Q8 about 5 ms before Q9 to Q16, but the 1 KB read, answered between the two groups, gets the bytes of Q8's seventh captured completion in Ra's half and of its eighth in Rb's half; R8, R9, loading, timeouts: the capture of `replay_read_retired_piece_faithful` in 512-byte completions, with an endpoint that reads Ra and Rb as one 1 KB read, never sends Q1 to Q16 and sends the write U 150,000 `emu_clk` cycles late; `READ_TIMEOUT` for Q1 to Q16 and nothing else, the 1 KB read answered with the bytes of Ra and Rb, done |
| `replay_read_room_behind_writes` | passes on `984e208` and `e9e1d5c`; loading, read list: 64 endpoint writes of 512 bytes (32 KB) and then nine 4 KB endpoint reads, answered in order in 256-byte and 512-byte completions at the reset settings, so the reads load and start their timers long before the endpoint, behind its own writes, sends them; every read answered from the capture, done, log empty, `UNPAIRED` 0 |
| `replay_review_set_aside_interleaved` | passes on `e9e1d5c`; fails on the RTL of `984e208` (README known issue 2), as in the replay subsystem testbench: replay ends done with `READ_UNSUPPORTED` and `READ_TIMEOUT` for each of R9 to R12 and `UNPAIRED` 32, and the ordering checker passes; design review L1: twelve 4 KB endpoint reads answered in rounds of one 512-byte completion each, `REPLAY_TIMEOUT` 250,000, faithful endpoint; every read answered from the capture, done, log empty, `UNPAIRED` 0 |
| `replay_review_store_doorbell_deadlock` | passes on `e9e1d5c`; fails on the RTL of `984e208` (README known issue 2), as in the replay subsystem testbench: replay ends done 41.7 ms into the run with `READ_TIMEOUT` for R9 to R16, `READ_UNSUPPORTED` for endpoint tags 8 to 14 and `READ_LATE` for R16, and `UNPAIRED` 56, and the ordering checker passes; design review L5: sixteen 4 KB endpoint reads, 64 KB against the 60 KB completion store, then a host doorbell that every completion must follow, `REPLAY_TIMEOUT` 250,000, faithful endpoint; the doorbell after R16 and before the first completion, every read answered from the capture, done, log empty, `UNPAIRED` 0 |
| `replay_restart_posted_before_run` | fails on the RTL of `576b024`: run 1 passes, and in run 2 the early write is logged as `POSTED_UNEXPECTED` with sequence number and stamp 0 and its entry later as `POSTED_TIMEOUT`; matching, reset: a run to done, the stop, the images loaded again, and a second run whose first endpoint write comes 20 us before the run bit on the credits of the stop's link reset; it must wait for its entry and match it, both logs empty, `MATCHED` counts every upstream TLP of each run |
| `overflow_stop` | a record FIFO overflow forced just before capture stop: the overflow event reaches ring A before its end event |
| `seq_form_after_event` | Record coding: 260 back-to-back writes of 56 to 71 DWs on link A over 9 blocks, every second one a sequence number ahead, so that gap events open blocks 1, 3, 5 and 7 of the model's ring; the ring against the model bit for bit and checker A from block 1 (fails on the RTL of `576b024`, which writes the 1-bit sequence form behind those events) |
| `seq_form_after_filter_event` | Record coding: a filter commit timed so that its filter event opens block 1 of ring A, the 13-bit sequence form behind it and checker A from block 1 (fails on the RTL of `576b024` like `seq_form_after_event`) |
| `delay_reset_taps` | I/O budgets, Trace links: `DELAY_FRAME` and `DELAY_DATA0` to `3` of both receivers read 11 taps once both links have locked after the board reset (fails on the RTL of `576b024`, every register reads 0) |
| `ecc_past_ring_end` | Bring-up, When something is wrong: five configuration reads in ring A at block 0 over random SRAM contents (`+sram_fill`), checked to the end event with no ECC error counted, `ECC_LAST_ADDRESS` 0 and neither `IRQ_STATUS` bit 3 nor `irq_n_o` asserted (fails on the RTL of `576b024`, whose decompressor reads three bursts past the end and counts their errors) |
| `restart_after_full_stop` | passes on `984e208`; failed on the RTL of `e281eeb`: the new capture shows running but never writes or stops (`STATUS` 0x0F 200 us after the stop, `BLOCKS_WRITTEN` and `RECORDS_WRITTEN` 0, `RECORDS_DISCARDED` up from 9 to 29, checker A still idle after 20 ms); Capture start and stop: a one-block ring A fills in stop mode under about 12 KB of writes of 64 to 191 DWs (`STATUS` bit 5 and `IRQ_STATUS` bit 4 set, bit 3 clear), the host clears the run bit, sets `REGION_BLOCKS` to 4 and starts again, and 20 writes follow; the new capture opens at block 0 with the start time as its reference stamp, runs into block 1, holds the 20 records and the end event, discards none, and stops within 200 us |
| `restart_after_full_idle` | passes on `984e208`; failed on the RTL of `e281eeb` like `restart_after_full_stop`: `STATUS` 0x0F 200 us after the stop, `BLOCKS_WRITTEN` and `RECORDS_WRITTEN` 0; the same restart with no traffic behind it, so block 0 must hold the end event alone |
| `ecc_void_blocks` | passes on `984e208`; failed on the RTL of `e281eeb`: after both checks `ECC_CORRECTED` reads 841, `ECC_UNCORRECTABLE` 2,157 and `ECC_LAST_ADDRESS` 0x10BFF (the last word of a void block of ring B), with `IRQ_STATUS` bit 3 set and `irq_n_o` low; everything else passes, with 3 void blocks and 3 ring errors in each ring. Bring-up, When something is wrong, and Ring reads: both links capture mixed traffic over random SRAM contents, the SRAM domain is reset once and later twice in a row by `TEST_RESET`, and the ECC counters read 0 after each reset; checkers A and B decode their whole regions to the end event with at most one ring error for each void block, and no ECC error is counted |
| `replay_capture_sram_fill` | the same ECC expectations for `replay_capture`'s scenario captured and replayed over random SRAM contents (fails on the RTL of `576b024`) |
| `replay_rate` | full length: 4,200 back-to-back host writes of 64, 256 and 512 bytes replayed at the emulator link's rate while both taps capture at wire rate into two other regions; the link rate by segment at the pins, and both rings against the model |
| `replay_rate_short` | the same with 300 writes in three segments |
| `replay_mixed_rate` | full length: 300 DMA reads of 64 B to 4 KB answered from captured completions split at 64 and 128 bytes, 300 DMA writes, MSIs, doorbells and status polls replayed from ring images while both taps capture at wire rate into two other regions; the rate of each link direction at the pins against 800 Mb/s, the waits behind every idle cycle, and both rings against the model |
| `replay_capture_random1` | release: the generated producer-consumer case of seed 1 (20,021 TLPs) captured through both taps at its wire timing, then replayed from those rings to the end of its span, without the generator's link reset; every deviation with its class, the ordering checker with its completeness checks, the rings against the model and no capture loss |

## Status against the image

The cases below were run from a clean checkout of commit `696142e` by `make
coverage JOBS=5` (`python3 tb/run_top.py --coverage <case>`, five at a time)
on a 15-core machine that was also placing and routing and running the other
release cases, so a case run alone takes less wall time than given. 47 of
the 50 pass.

A second run of the same 50 cases on a clean clone of commit `95b32e0` (`make
coverage JOBS=6`) passed 48. `replay_r8_dropped_reads` fails as before, and
`first_cycle_rx` failed because the SPI slave's output register moved every
release by one core_clk cycle off the START word it had been placed on; with
the first wait of `bac4136` it passes again on the RTL of `ff4f05f` (4 and 3
of 15 releases on a START). `emu_reset` and `replay_case5_link_reset` pass in
that run. A third run, of 52 cases on the tree of commit `827b89a` after its
timing changes to the SPI slave, register file, decoders, decompressors,
ring manager and replay engine (`make coverage JOBS=5`, 31.7 minutes),
passed 51, with `replay_r8_dropped_reads` failing as before. On a clean
clone of `03c3027` (59 cases, `make coverage JOBS=4`) `first_cycle_rx` failed
again, with 0 of 15 releases on a START on each link, because that commit's
last sclk reset stage moves every release one sclk cycle later. Its first
wait is now 7 ns shorter, and it passes with 2 and 2 of 15. The figures in
the table are those of `696142e`.

| Case | Outcome | Simulated | Wall | Checks |
|---|---|---|---|---|
| `smoke` | passes | 19.9 ms | 405 s | 41 |
| `r1_doorbells` | passes | 23.3 ms | 472 s | 33 |
| `r4_tapreset` | passes | 26.7 ms | 504 s | 33 |
| `r2_clockstop` | passes | 63.4 ms | 1,324 s | 34 |
| `r3_crc` | passes | 68.0 ms | 1,395 s | 33 |
| `r6_pll_loss` | passes | 52.4 ms | 1,097 s | 31 |
| `r6_sram_reset` | passes | 55.1 ms | 1,170 s | 29 |
| `r17_filter` | passes | 21.6 ms | 580 s | 19 |
| `r12_blocks` | passes | 72.2 ms | 1,592 s | 33 |
| `r15_rx_reset` | passes | 48.1 ms | 1,085 s | 37 |
| `r18_time_wrap` | passes | 63.8 ms | 1,283 s | 29 |
| `sram_dead` | passes | 675.1 us | 27 s | 15 |
| `ecc` | passes | 41.6 ms | 724 s | 31 |
| `region_admission` | passes | 384.4 us | 13 s | 5 |
| `core_reset` | passes | 60.6 ms | 1,188 s | 33 |
| `sram_host_reset` | passes | 122.9 us | 5 s | 5 |
| `first_cycle_core` | passes | 57.5 us | 3 s | 7 |
| `first_cycle_emu` | passes | 60.9 us | 3 s | 7 |
| `emu_reset` | fails: two pulses of `emu_link_rst_n_o` where the case expected one (expectation changed in `8a04a3f`, below) | 48.3 ms | 880 s | 30 |
| `first_cycle_rx` | passes | 2.4 ms | 61 s | 30 |
| `eye_scan` | passes | 1.9 ms | 94 s | 39 |
| `replay_capture` | passes | 306.4 us | 9 s | 12 |
| `replay_images` | passes | 334.2 us | 14 s | 13 |
| `replay_images_span` | passes | 340.9 us | 15 s | 13 |
| `overflow_stop` | passes | 1.2 ms | 40 s | 24 |
| `replay_case2_span_start` | passes | 259.4 us | 11 s | 13 |
| `replay_case3_partial_read` | passes | 385.6 us | 9 s | 12 |
| `replay_case4_dropped_msi_tie` | passes | 343.9 us | 7 s | 12 |
| `replay_case3_split_read_doorbell` | passes | 308.0 us | 9 s | 12 |
| `replay_case4_extra_msi` | passes | 344.1 us | 8 s | 12 |
| `replay_case5_link_reset` | failed: the host never saw replay running; passes with the host fix below (run on the RTL of `fa64bff`) | 485.2 us | 13 s | 13 |
| `replay_completion_gate` | passes | 306.5 us | 12 s | 12 |
| `replay_pipeline_back_to_back` | passes | 306.4 us | 7 s | 12 |
| `replay_pipeline_store_refill` | passes | 306.4 us | 12 s | 12 |
| `replay_posted_passes_blocked_read` | passes | 308.3 us | 8 s | 12 |
| `replay_r10_retagged_reads` | passes | 742.9 us | 12 s | 12 |
| `replay_r11_read_early` | passes | 403.2 us | 6 s | 12 |
| `replay_rate_short` | passes | 3.7 ms | 151 s | 47 |
| `replay_r5_emu_clock_stop` | passes | 1.3 ms | 19 s | 12 |
| `replay_r8_dropped_reads` | fails: `READ_UNSUPPORTED` in place of `READ_LATE` (below) | 1.5 ms | 29 s | 12 |
| `replay_r9_reverse_split` | passes | 307.7 us | 7 s | 12 |
| `replay_reread_ownership` | passes | 306.8 us | 6 s | 12 |
| `replay_timer_waits_for_tag` | passes | 418.6 us | 9 s | 12 |
| `replay_reset_core` | passes | 558.1 us | 16 s | 21 |
| `invalid_code` | passes | 43.2 ms | 746 s | 35 |
| `replay_reset_emu` | passes | 606.4 us | 10 s | 22 |
| `replay_reset_emu_rst_n` | passes | 606.4 us | 13 s | 22 |
| `replay_case6_tag_recycle` | passes | 22.0 ms | 355 s | 12 |
| `replay_r20_log_full` | passes | 23.1 ms | 349 s | 12 |
| `first_cycle_sram` | passes | 48.0 ms | 777 s | 31 |
| `release` | passes: 82,000 TLPs, both rings match the traffic (663,698 and 667,602 beats), checker CRCs and counts match the model | 46.5 ms | 2,619 s | 25 |
| `xcheck` (Icarus) | passes, 0 unknown samples | 1.05 ms | 1,106 s | 30 |
| `replay_rate` | passes, every segment at the derived cycles per TLP (RTL of `6c331e5`, `runs/2026-12-22-replay-rate.md`) | 20.1 ms | 959 s | 50 |
| `replay_mixed_rate` | fails: 398.8 and 433.3 Mb/s of TLP data to and from the emulator against 800, no log entry (tree of `a32b71f`); 293.4 and 315.3 Mb/s with 80 false entries on the RTL of `8dd7193` (`runs/2026-12-23-mixed-rate-and-capture-replay.md`) | 27.8 ms | 586 s | 47 |
| `replay_capture_random1` | passes, 165 of 165 entries, all 3,280 host requests issued (RTL of `8dd7193`) | 54.9 ms | 515 s | 47 |

* `replay_case4_dropped_msi_tie` and `replay_case6_tag_recycle` failed on
  `d4dfb62` because `check_order.py` placed a retirement at the link TLP that
  followed it and then demanded that it come before that TLP. The checker now
  counts a retirement as made just before that TLP, and both pass.
* `replay_case5_link_reset` resets the core domain about 1 us after the run
  bit is set, as soon as the endpoint has seen the first host request. The
  host's first `REPLAY_STATUS` read ends later, because one SPI read takes
  6.7 us, and the reset clears the run bit and the status with the rest of
  the register file, as the crossings chapter states for a core reset. The
  host therefore never saw replay running and reported an error. The fault
  was in the host sequence, not in the image. A scenario with a core reset
  now runs `replaycore`, which ends the run once `REPLAY_CONTROL` reads 0.
  The case also checked too little of what the scenario is about, so it now
  checks the endpoint's figures of both link-up periods: one link reset
  seen, the TLP on the link dropped, the image's initial grant of 3, 8 and 3
  credits before and after the reset, the endpoint's own 3, 8 and 3 after it,
  and the two posted TLPs left sent in the second period on the new credits.
  The first of the three TLPs is on the link at the reset, not in the
  receive buffer as the scenario's comment says, because the engine takes
  every posted TLP as it arrives.
* `replay_r8_dropped_reads` fails as it does in the replay subsystem
  testbench. The read list holds eight of the twenty dropped 4 KB reads, so
  they time out one after another, and the late read RL arrives before its
  captured read has loaded. The replay chapter's hold rule then gives it
  Unsupported Request, and the write W behind it is judged before its entry
  loads and logged as `POSTED_UNEXPECTED` and `POSTED_TIMEOUT`. The scenario
  `r8_late_read_after_timeout`, which sends RL after its captured read timed
  out, gets `READ_LATE` in the subsystem testbench.
* `replay_timer_waits_for_tag` and `replay_pipeline_back_to_back` run with
  two host tags since `REPLAY_TAGS` takes any count from 1 to 256, and pass.
* `emu_reset` expected one pulse of `emu_link_rst_n_o`. Since the image holds
  the pin low while its `emu_clk` domain is in reset, the emulator's own
  `emu_rst_n` pulse gives a second one, so the case now expects two.
* `replay_reset_emu_rst_n` showed a gap in the link reset rules on
  `d4dfb62`. After the emulator released `emu_rst_n`, `emu_link_rst_n_o` was
  already high, so the emulator returned its initial credits at once, while
  the image's `emu_clk` domain left reset three `emu_clk` edges later through
  its reset synchronizer. The endpoint returned 1, 8 and 3 credits by class
  and the link check counted 0, 7 and 2. The image now holds
  `emu_link_rst_n_o` low while its `emu_clk` domain is in reset, and the case
  passes with all 1, 8 and 3 counted.

The cases added or changed since that run were run on the RTL of commit
`fa64bff` (`python3 tb/run_top.py <case> --design <rtl and sim/ecp5 files
of fa64bff>`) with the testbench described here, on a machine shared with
other runs, between 02:32 and 03:32 UTC on 22 December.

| Case | Outcome | Simulated | Wall | Checks |
|---|---|---|---|---|
| `replay_case5_link_reset` | passes | 304.3 us | 7 s | 20 |
| `replay_tag_chain` | passes | 351.2 us | 6 s | 12 |
| `replay_r8_late_read_after_timeout` | passes, 21 `READ_TIMEOUT` and one `READ_LATE` | 1.4 ms | 22 s | 12 |
| `replay_r8_dropped_reads` | fails as before, 24 entries against 1 expect line and 2 counts | 1.5 ms | 39 s | 12 |
| `replay_random1` | passes: 166 entries, as many as expected in every class, 21,791 TLPs on the link, every ordering rule | 33.7 ms | 959 s (1,097 s with the build) | 16 |

With the same testbench and RTL, `smoke` and every other replay case but
`replay_rate` were run again and pass (`replay_rate_short` and `smoke` with
`TB_STREAMS` defined, which `--design` leaves out).

The seven `replay_takes_*` cases were added in `b9d4721` and run on the RTL
of `8c69050` (`python3 tb/run_top.py <case>`), and all pass
(`runs/2026-12-23-read-side-takes.md`).

| Case | Outcome | Simulated | Wall | Checks |
|---|---|---|---|---|
| `replay_takes_two_halves` | passes | 307.1 us | 4 s | 12 |
| `replay_takes_three_pieces` | passes | 307.1 us | 3 s | 12 |
| `replay_takes_four_pieces` | passes | 321.4 us | 3 s | 12 |
| `replay_takes_reverse_load` | passes | 306.7 us | 3 s | 12 |
| `replay_takes_around_served` | passes | 306.6 us | 3 s | 12 |
| `replay_takes_five_pieces` | passes, 5 `READ_TIMEOUT` and one `READ_UNSUPPORTED` | 571.8 us | 5 s | 12 |
| `replay_takes_stale_parts` | passes | 321.6 us | 3 s | 12 |

The cases `replay_r8_dropped_reads_chained` and
`replay_r8_dropped_reads_chained_long_timeout` were added with a change to
the host sequence, which now keeps draining the log after `REPLAY_STATUS`
shows done until the endpoint has finished its script, unless a link reset
stopped replay. Both pass, and with that host sequence the 47 other replay
cases of `make coverage` give the same results as before
(`replay_r8_dropped_reads` fails, `runs/2026-12-23-r8-chained-timeouts.md`).

| Case | Outcome | Simulated | Wall | Checks |
|---|---|---|---|---|
| `replay_r8_dropped_reads_chained` | passes, 21 `READ_TIMEOUT`, `POSTED_TIMEOUT`, `READ_LATE` and `POSTED_UNEXPECTED` in order | 2.7 ms | 20 s | 12 |
| `replay_r8_dropped_reads_chained_long_timeout` | passes, the same entries | 3.3 ms | 25 s | 12 |

`replay_split_below_rcb` fails on the RTL of `03c3027`, as in the subsystem
testbench: the ordering checker finds the completion data wrong (`byte 200032
is 00, C2 holds 02 and 7 more`) and the completion splits wrong (README known
issue 37).

The five cases below were added with their scenarios and run on the RTL of
`984e208` (`python3 tb/run_top.py <case>`, up to four side by side), and all
five pass on `e9e1d5c`. On `984e208` each
gives the same entries and data faults in the replay subsystem testbench,
where `review_store_doorbell_deadlock` needs `--wait-us 100000` because its
chain of timeouts outlasts the runner's default limit of about 22 ms. In the
two `replay_read_retired_piece_*` cases the image logs nothing for the wrong
bytes, and only the data check of `check_order.py` finds them.

| Case | Outcome | Simulated | Wall | Checks |
|---|---|---|---|---|
| `replay_read_retired_piece_faithful` | fails `check_replay.py` (`READ_UNSUPPORTED` and `READ_TIMEOUT` for Q8, `UNPAIRED` 2) and `check_order.py` (Ra's bytes) | 6.9 ms | 75 s | 14 |
| `replay_read_retired_piece_merged` | fails `check_order.py` alone (the bytes of the 1 KB read) | 14.0 ms | 133 s | 14 |
| `replay_read_room_behind_writes` | passes | 1.7 ms | 20 s | 14 |
| `replay_review_set_aside_interleaved` | fails `check_replay.py` (8 entries, `UNPAIRED` 32) | 21.6 ms | 261 s | 14 |
| `replay_review_store_doorbell_deadlock` | fails `check_replay.py` (16 entries, `UNPAIRED` 56) | 41.7 ms | 433 s | 14 |

`replay_random1` is a release case and not part of `make test` or `make
coverage`. The generator gives 20,021 TLPs in 995 batches (20,023 with the
two span openers), and the deviations drawn are 18 corrupted posted
payloads, 18 corrupted poll completions, 18 dropped posted writes, 16 dropped
poll completions, 18 dropped reads, 18 extra and 17 swapped writes, 18
delayed writes, 17 reads stopped halfway, 18 reads sent early, 17 clock
stops, 8 polls of a register that is never answered, reads re-split at 256
bytes and one link reset. The log then holds 18 `POSTED_MISMATCH`, 18
`CPL_MISMATCH`, 35 `POSTED_MISSING`, 35 `POSTED_UNEXPECTED`, 24
`CPL_TIMEOUT`, 18 `READ_TIMEOUT`, 17 `READ_PARTIAL` and one `LINK_RESET`.
The endpoint pulses `emu_rst_n` once the 3,253 host requests captured before
that point have reached it, and replay stops there, as the replay chapter
asks of a link reset. The 27 host requests of the last batches are never
issued, so replay does not reach the last stamp of the span, and the case
checks instead that it stopped on that reset (`REPLAY_STATUS` 0x34) with the
endpoint past its reset line and no read of the endpoint left without its
bytes.

Earlier runs of these cases found five faults, each fixed at its cause:

1. `WRITE_POINTER` read the last word written after a stop, not the next word
   address, so a host reading up to it missed a word (every case). Fixed in
   the ring writer.
2. A reset of the SRAM domain alone that caught writer A halfway through
   handing over a burst put every later burst of ring A at word 0 of the
   SRAM (`r6_sram_reset`). The writer now resends the burst in flight.
3. At a clock stop the RTL lost words that the model kept (`r2_clockstop`).
   The words in the receiver's sclk pipeline cannot move once its clock
   stops, and the specification now states that the last 10 link words are
   lost; the model follows it.
4. A framing error with an odd word count: the RTL forwarded the last whole
   DW and the model held it back as the CRC (`r4_tapreset`). The
   specification now says every whole DW is forwarded; the model follows it.
5. Stamps were 4 to 5 ticks after the wire end until the receiver took its
   own latency off; they are now 0 or 1 tick after it.

### Four-state run

`xcheck` passes under Icarus with no unknown control output on a clean
checkout of commit `696142e`, with replay in the image (the rings match the
traffic, 1,050.9 us simulated, 1,106 s on a loaded machine). It
used to fail with `sram_ce_n_o` unknown from 21 us on. The flush handshake
of `async_fifo` was computed in `always @(*)` blocks that no event ever
started, because under `-g2012` a variable's initial value is not an event,
so the first clock edge loaded X into every FIFO's handshake. Each
receiver's `sclk` reset was also unknown until `core_clk` ran. The unit
runner `tb/unit/cdc/run.sh` repeats the power-up of the FIFO under the same
semantics. Note that `x_monitor.v` now checks `sram_clk_o[1]` too, which a
32-bit vector had cut off.

### Netlist run

`smoke` passes on the synthesized netlist with replay in the image. The run
was `make netlist-smoke` on a clean checkout of commit `696142e`, which runs
the RTL smoke case for the time base anchor, the block RAM model test and
`python3 tb/run_top.py smoke --netlist --anchor-from <file>`. All 36 checks
passed, with 208 and 202 records in the rings and stamps 0 to 1 tick after
the wire end. The Verilator build took 1,173 s and the simulation of 19.9 ms
1,991 s, on 15 cores shared with other runs. The capture image without replay
had passed the same case before.

Earlier netlist runs received no records (`RX_A.RECORDS` 0 with both links
up) because the yosys `DP16KD` has ports but no behaviour. Every block RAM of
the netlist read 0, among them the 512-word record FIFO behind each receiver,
so `link_rx_out` never saw a record. The same swap on the small netlist of
`tb/unit/ecp5_models` makes every block RAM read 0. Once `async_fifo` placed
`PDPW16KD` blocks and `sram_phy` placed `BB` cells, Verilator also refused the
netlist (`Unsupported: tristate in top-level IO` in the yosys `TRELLIS_IO`
model). The flow now uses the block RAM models of `sim/ecp5/` and turns
`TRELLIS_IO` back into `BB`, as described under Running.

| Register | RTL run | Netlist, yosys `DP16KD` | Netlist, `sim/ecp5` models |
|---|---|---|---|
| `RX_A.RECORDS` / `RX_B.RECORDS` | 208 / 202 | 0 / not read | 208 / 202 |
| `RING_A.WRITE_POINTER` | 0x4B0 | not read | 0x4B0 |
| ring checker errors, A / B | 0 / 0 | 1,836 on A, B not read | 0 / 0 |
| outcome | passes | stopped after 64 minutes at 20.5 ms | passes |

## Checker self-test

Every checker has been seen to fail on a bad input. `python3
tb/check/selftest.py smoke` copies the files of the last smoke run once per
fault, plants the fault and runs the checks again. A fault counts as caught
when a check that passed on the unmodified copy fails. The run on the final
smoke files gave:

| Fault planted | Caught by |
|---|---|
| A bit flipped in the ring image (word 40) | the ring no longer decodes to its end event |
| A bit flipped inside a 4 KB payload (word 700) | ring against sent traffic, checker stream CRC, decompressor stream |
| A padding bit flipped in the last word | re-encoding bit for bit |
| An expected stamp 40 ticks off in the sent log | ring against sent traffic |
| `STREAM_CRC` off by one bit | checker stream CRC |
| Checker record count off by one | checker counts |
| A payload beat changed in the observed decompressor stream | decompressor stream against the model's decode |
| A host script error | host sequence errors |
| A time base jump | time base follows the oscillator |
| Unknown control outputs in a four-state run | no unknown control output |
| A record inside a loss window that was never sent | records inside loss windows |

A record cut short and padded inside a loss window was accepted, as it must
be.

For a replay case with a reset in mid-run, `python3 tb/check/selftest.py
replay_reset_core --run-dir <run folder>` plants these faults instead and runs
the replay checks as well. On the files of `replay_reset_core` and
`replay_reset_emu` every fault was caught by the check named:

| Fault planted | Caught by |
|---|---|
| `link_first.log` removed | `link_first.log` written |
| A stray `POSTED_UNEXPECTED` entry in `log_first.txt` | run 1 log, run 1 log read whole |
| The first `LOG_WRITTEN` one higher | run 1 log read whole |
| The running bit set in the first `REPLAY_STATUS` | run 1 status |
| One first-cycle credit fewer | credit in the first cycle |
| No second run | endpoint second run started |
| One `emu_link_rst_n_o` pulse fewer | emulator link resets |
| The first `TX_CREDITS` one lower (`emu` only) | link check credits |

To see that the first-cycle credit is needed, we ran `replay_reset_core` once
with a copy of the endpoint model that sends that pulse as class 3, which the
image ignores, and books it as posted. The image then never held the
endpoint's only posted credit, sent no host request, and the case failed 9
checks, the reset never coming.

For any other replay case, `python3 tb/check/selftest.py <case> --run-dir
<run folder>` plants the faults below that the case's files allow. On the
runs of `replay_random1`, `replay_case5_link_reset`, `replay_tag_chain` and
`replay_r8_late_read_after_timeout` every fault that applied was caught:

| Fault planted | Caught by |
|---|---|
| A host script error | host sequence errors |
| A stray `POSTED_UNEXPECTED` entry in `log.txt` | `check_replay.py`, mismatch log read whole |
| `link.log` removed | `link.log` written, `check_order.py` |
| The first entry of `log.txt` removed | `check_replay.py`, mismatch log read whole |
| The class of the first entry changed | `check_replay.py` |
| The first host request removed from `link.log` | `check_order.py` |
| A host request moved ahead of the three upstream TLPs before it (`replay_random1`) | `check_order.py` (rule 2) |
| Each figure of the case's `summary` line changed | that `summary` check |
| `REPLAY_STATUS` showing done instead of stopped by a link reset (`replay_random1`) | replay ended by `link_reset`, endpoint script finished |
| The endpoint stopped before its reset line (`replay_random1`) | endpoint script finished |
| The last `MATCHED` reading one off (`replay_tag_chain`) | `check_order.py` |
| The last `MATCHED_LATE` reading removed (`replay_tag_chain`) | `MATCHED` read after replay ended done |
| The first endpoint TLP of run 2 200 us later (`replay_restart_posted_before_run`) | run 2 endpoint TLP before the run bit |
| One image load in `summary.txt` (`replay_restart_posted_before_run`) | ring images loaded twice |
| `link_first.log` removed (`replay_restart_posted_before_run`) | `link_first.log` written, run 1 order and `MATCHED` |
| The `MATCHED` reading of run 1 one low (`replay_restart_posted_before_run`) | run 1 order and `MATCHED` |

On the RTL of `576b024` the run of `replay_restart_posted_before_run` fails
`check_replay.py` already, so the stray entry, the removed entry and the
changed class show there as failing in the baseline, and every other row of
that case was caught.

The core reset and the credit restart of `replay_case5_link_reset` were also
shown to fail on a bad image and a bad scenario, each run once:

| Run | Failing checks |
|---|---|
| The image of `fa64bff` without `core_rst` in `link_reset_async`, so a core reset leaves `emu_link_rst_n_o` high | host sequence errors, emulator link resets, endpoint script finished and six `summary` figures |
| The image of `fa64bff` with an initial posted grant of 2 | `endpoint_image_grant_0` and `endpoint_image_grant_1` (the endpoint's own grant check sees only too many credits) |
| The scenario's `X` line waiting for five host requests, so no reset comes | host sequence errors (`REPLAY_CONTROL never read 0`), time base jumps, emulator link resets and the `summary` figures |

The four-state check was also seen to pass on a real run (Icarus, `xcheck`,
0 unknown samples, commit `d01f977`).

## Coverage

`python3 tb/coverage.py` merges the `coverage.dat` of every `--coverage` run
in the build folder (`TB_BUILD`, `build/tb` by default) and counts the lines of
`rtl/` that Verilator's `--coverage-line` marks. Over the 50 cases of `make
coverage` on a clean checkout of commit `696142e` it reported 6,041 of 6,441
lines, 93.8 %, against the release target of 90 %. Three cases failed (Status
against the image) but ran to their end and count. The replay files:

| File | Lines hit | Lines | Share |
|---|---|---|---|
| `replay/replay_engine.v` | 1,532 | 1,712 | 89.5 % |
| `replay/replay_reads.v` | 988 | 1,072 | 92.2 % |
| `replay/replay_log.v` | 87 | 95 | 91.6 % |
| `replay/emu_link.v`, `emu_link_logic.v` | 62 | 62 | 100.0 % |
| `replay/emu_link_queue.v` | 31 | 33 | 93.9 % |
| `replay/emu_link_rx.v` | 86 | 90 | 95.6 % |
| `replay/emu_link_tx.v` | 69 | 75 | 92.0 % |
| RAM and store wrappers | 33 | 33 | 100.0 % |

The lowest file is `ecc_secded.v` (25.0 %, its function bodies count once
per call site). The replay subsystem testbench is not counted.

## What is not covered

* The first-cycle cases time the releases through the hierarchy, so they
  run on the RTL only. A host SRAM access is not timed into the first cycle
  of the host port after an SRAM reset, only a capture burst is.
* The SRAM data pins have no board or pad delay (see SRAM pair), and no
  timing corner is simulated.
* Every directed replay scenario and the generated producer-consumer case
  of seed 1 run at the top level. The generated case loads model-encoded
  ring images, so its rings never pass the capture path, and it is replayed
  only up to the link reset that the generator places before the last
  batches. Seeds 2 and 3 and the variant with a core reset run only against
  the replay modules. Overwrite mode is not exercised, and a full ring in
  stop mode only by the two `restart_after_full_*` cases.
* The test resets of the mid-replay cases are forced on the register's
  output, not written over SPI, because the host is busy draining the log.
  For `emu_rst_n` the first cycle offered is the emulator's, in which the
  image's own `emu_clk` domain is still in reset for about three cycles. No
  TLP is offered in a first cycle, because the link rules give the emulator
  no credit there.
* Clock stops are checked against the model's own guess of the relock time
  (300 ticks) with 700 ticks either side, which holds any relock within
  10 us but measures nothing finer.
* A filter commit while the link is idle after its last record cannot be
  expected, because the model places commits only before a record, so
  `r17_filter` commits under traffic only.
* `EHXPLLL.v` polls its reference every 1 ns. Polling every 10 ns made the
  image's idle simulation 26 % faster (13.9 s against 10.3 s for 2 ms).
