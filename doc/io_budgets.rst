External interface timing budgets
=================================

nextpnr times the paths inside the FPGA but knows nothing of the board, the SRAMs,
the tap or the emulator, so each external interface is budgeted here by hand. Every
figure marked *(assumed)* is a placeholder until the board, the part or the data
sheet gives the real one, and each budget must be redone then. The FPGA I/O figures
of the ECP5-8 are assumed as well, because the data sheet values were not at hand.
All times are in ns unless stated.

Trace links
-----------

Each link carries 600 Mb/s a pair, so one unit interval (UI) is 1666.7 ps. The
tap forwards a 300 MHz clock that we assume to be centred in the data eye
*(assumed, a requirement on the tap)*. Both edges of the edge clock sample data
in the IDDRX2F, and each data and frame pair passes a DELAYF first. A DELAYF step
is about 25 ps *(assumed)* over 128 steps, 3.2 ns or 1.9 UI, so an eye scan always
finds both edges of one eye.

The edge clock reaches the IDDRX2F cells later than the data reaches them through
a DELAYF at zero taps. For a centred clock, nextpnr's ``ECLK_CENTERED`` mode uses
11 taps (275 ps) to make up for that, and we take the same value as the default of
every pair: the receiver's delay registers reset to 11.

=================================================  =========  ==================
Item                                               ps         Source
=================================================  =========  ==================
Unit interval                                      1666.7     600 Mb/s
Tap output jitter and duty-cycle error             150        *(assumed)*
Pair-to-pair cable skew, +/-400 ps                 800        owner *(assumed)*
Intersymbol interference and receiver jitter       200        *(assumed)*
IDDRX2F sampling window, bank 7 clock skew          300        *(assumed)*
Margin at the default delay                        216.7      +/-108 ps
=================================================  =========  ==================

The link therefore works at its default delays under these figures, with little
to spare. The eye scan then takes out each pair's skew. A pair that arrives early
is delayed further (up to 2.9 ns beyond the default), and a late pair can lose only
the 275 ps of the default, so a pair 400 ps late keeps 125 ps of offset. After the
scan, with 25 ps of tap quantization on each side and 100 ps of drift *(assumed)*,
the margin is 1666.7 - 150 - 200 - 300 - 50 - 100 = 866.7 ps, +/-433 ps for a
pair centred exactly and +/-308 ps for the worst late pair.

Relock (design review R24) loads the default with one LOADN pulse and then steps
every pair in parallel to its register value, at most 116 steps. With one MOVE
pulse every two ``core_clk`` cycles that takes 2.3 us, inside the 3 us design
target and the 10 us limit.

SRAM interface
--------------

Two pipelined 2M x 36 SRAMs of the no-bus-latency type run at 150 MHz
(T = 6.667 ns). Address, control and write data leave from the output registers
of their pins on ``sram_clk``. The SRAM clocks leave from ODDRX1F cells (D0 = 1,
D1 = 0) on ``sram_fwd_clk``, which lags ``sram_clk`` by phi. Read data is taken in
the input registers of the data pins on ``sram_clk``. Times below are measured
from a ``sram_clk`` edge at the I/O registers.

========================================================  ==============  ==============
Figure                                                    Value           Source
========================================================  ==============  ==============
SRAM clock to output valid, tCO                           3.0 max         *(assumed)*
SRAM output hold, tDOH                                    1.3 min         *(assumed)*
SRAM input setup tS, hold tH (address, control, data)     1.4, 0.4        *(assumed)*
SRAM clock to output low-Z tCLZ, high-Z tCHZ              1.3 min, 3.0    *(assumed)*
Flight, forwarded clock to its SRAM, tFc                  0.7 to 0.9      *(assumed)*
Flight, address and control from bank 6 to both, tFa      1.0 to 1.6      *(assumed)*
Flight, data, tFd                                         0.5 to 0.9      *(assumed)*
FPGA output register or ODDRX1F to pad, tOUT              1.6 to 3.2      *(assumed)*
FPGA pad to input register, tIN                           0.5 to 1.1      *(assumed)*
FPGA input register setup, hold                           0.2, 0.3        *(assumed)*
Skew between outputs on sram_clk and sram_fwd_clk         +/-0.4          *(assumed)*
PLL output jitter                                         +/-0.1          *(assumed)*
========================================================  ==============  ==============

The SRAM figures are those of a typical 200 MHz speed grade part run at 150 MHz.

Address, control and write data. The register launches at 0 and the SRAM samples
on its clock edge, which arrives phi + tOUT + tFc later. tOUT appears on both paths
and cancels, except for the output skew.

* Address setup: phi >= tS + tFa(max) - tFc(min) + skew + jitter
  = 1.4 + 1.6 - 0.7 + 0.4 + 0.1 = 2.80.
* Address hold: phi <= T - tH + tFa(min) - tFc(max) - skew - jitter
  = 6.667 - 0.4 + 1.0 - 0.9 - 0.5 = 5.87.
* Write data setup: phi >= 1.4 + 0.9 - 0.7 + 0.5 = 2.10.
* Write data hold: phi <= 6.667 - 0.4 + 0.5 - 0.9 - 0.5 = 5.37.

Read data. Data from SRAM edge *n* is valid at the input registers from
phi + nT + tOUT(max) + tFc(max) + tCO + tFd(max) + tIN(max) + 0.5 = phi + nT + 9.60
until phi + (n+1)T + tOUT(min) + tFc(min) + tDOH + tFd(min) + tIN(min) - 0.5
= phi + nT + 10.77, a window of 1.17 ns. It is taken on the ``sram_clk`` edge
2T after the launching edge (13.333), which requires
13.333 - 0.2 >= phi + 9.60 and 13.333 + 0.3 <= phi + 10.77, so
2.87 <= phi <= 3.53. The round trip through tOUT and tIN (2.2 ns of corner
spread) is what makes the window narrow. No input delay is used on the data pins.

We choose phi = 3.125 ns, 15 fine steps of the PLL (168.75 degrees).

==============================  ===============  =========
Check                           Margin (ns)      Limit
==============================  ===============  =========
Read, setup side                0.41             phi <= 3.53
Read, hold side                 0.26             phi >= 2.87
Address and control setup       0.33             phi >= 2.80
Address and control hold        2.74             phi <= 5.87
Write data setup                1.03             phi >= 2.10
Write data hold                 2.24             phi <= 5.37
==============================  ===============  =========

Latencies, counted in ``sram_clk`` edges from the edge that loads a command into the
address and control output registers (edge *a*): the SRAMs sample it on their own
edge *a*, read data leaves the SRAM after its edge *a* + 2 and is in the input
registers after edge *a* + 4. Write data for a write at edge *a* is loaded into the
data output registers, with the output enable register driving, at edge *a* + 2.
The read latency is therefore 4 cycles to the input register, before the transport
stages and ECC.

Bus turnaround. Between the last read data and the first write data the ring
manager leaves two idle cycles. The SRAM releases the bus tCHZ after its edge
*a* + 3, where *a* is the edge of the last read, and the FPGA starts driving at
``sram_clk`` edge *a* + 5. At the SRAM pins the gap is
2T - phi - tCHZ - skew + tFd(min) - tFc(max) = 13.333 - 3.125 - 3.0 - 0.4 - 0.4
= 6.41 ns in the worst case. With a single idle cycle it was T less, -0.26 ns,
so under the assumed figures the drivers could overlap for up to 0.26 ns, and
the board must not depend on that. From write to read one idle cycle stays, and
the gap is more than 9 ns.

The second idle cycle costs bandwidth only where a write follows a read. If
every burst paid two idle cycles, 8 words would take 10 cycles, 7.68 Gb/s of
the 9.6 Gb/s peak. That floor is above the 4.4 Gb/s of worst-case capture and
1.6 Gb/s of replay that the owner's budget gives (6.0 Gb/s), and above the
7.5 Gb/s of tap bursts and replay counted in ring bytes. The ring manager
chapter shows the rates measured in its unit testbench.

Emulator link
-------------

The emulator link runs at 50 MHz (T = 20 ns) on the emulator's own clock, which
enters on a PCLK pin and drives a primary clock. Inputs are taken in input registers
behind a DELAYG in mode ``SCLK_ZEROHOLD`` (59 taps), and outputs leave from output
registers, all on ``emu_clk``. The cable is assumed to carry clock and data with
matched lengths.

======================================================  ============  ============
Figure                                                  Value         Source
======================================================  ============  ============
Emulator clock to output, tCO(emu)                      2.0 to 8.0    *(assumed)*
Cable skew between clock and data                       +/-0.5        *(assumed)*
Cable flight, each direction                            1.0 to 2.0    *(assumed)*
Emulator input setup, hold                              3.0, 1.0      *(assumed)*
FPGA input setup, hold at the pins, with SCLK_ZEROHOLD  1.5, 0.0      *(assumed)*
FPGA input setup, hold at the pins, without delay       0.0, 2.0      *(assumed)*
FPGA clock pin to output pin, output register           3.0 to 6.5    *(assumed)*
======================================================  ============  ============

Input setup: 20 - 8.0 - 0.5 - 1.5 = 10.0 ns of margin. Input hold:
2.0 - 0.5 - 0.0 = 1.5 ns. Without the delay, hold would fail by 0.5 ns, which is
why the delay is there. Output setup at the emulator: 20 - (2.0 + 6.5 + 2.0) - 3.0
= 6.5 ns. Output hold: 1.0 + 3.0 + 1.0 - 1.0 = 4.0 ns.

SPI
---

The host drives SPI mode 0 at up to 10 MHz (100 ns period, 50 ns each half). SCK,
CS and MOSI go through two-flop synchronizers in ``core_clk`` (10 ns), so the image
sees every edge 20 to 30 ns late and samples MOSI from the same synchronizer
depth. MOSI is stable from one falling SCK edge to the next, 100 ns, and the
sampled value is taken 20 to 30 ns after the rising edge, 20 ns before MOSI may
change. A half period of 45 ns *(assumed, 10 MHz with 45/55 duty)* spans four
``core_clk`` cycles, so no SCK edge is missed.

MISO changes as soon as the image has seen a rising SCK edge, not at the falling
edge. It is valid at most 4 cycles (synchronizer, edge detect, output register) plus
7 ns pad and 2 ns board *(assumed)*, 49 ns after the rising edge. The host samples at
the next rising edge, 100 ns later, with 5 ns setup *(assumed)*, so the setup
margin is 46 ns. MISO does not change earlier than 20 ns after the rising edge,
against 5 ns of host hold *(assumed)*, a hold margin of 15 ns. Updating MISO on the
falling edge instead would leave 50 - 49 - 5 = -4 ns.

A register read frame has one turnaround byte between the last address bit and the
first data bit, 8 SCK periods (800 ns at 10 MHz). The register must reach the MISO
shift register within 800 - 49 = 751 ns, 75 ``core_clk`` cycles. Register reads
never wait on another clock domain, so this is always met.
