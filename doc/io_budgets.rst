External interface timing budgets
=================================

nextpnr times the paths inside the FPGA but knows nothing of the board, the SRAMs,
the tap or the emulator, so each external interface is budgeted here by hand. Every
figure marked *(assumed)* is a placeholder until the board, the part or the data
sheet gives the real one, and each budget must be redone then. The largest FPGA I/O
delays come from the routed image and the Trellis timing database of speed grade 8,
as described below. The smallest FPGA I/O delays and the clock network are still
assumed. All times are in ns unless stated.

Routed I/O registers
--------------------

Every budget below counts on the capture or launch register of each pin sitting in
the I/O cell of that pin, so that nothing but the pad buffer and a dedicated wire
lies between them. ``flow/check_io.py`` shows this on each routed seed, and
``make pnr`` runs it on every seed::

    python3 flow/check_io.py build/pnr/seed2/routed.json build/pnr/seed2/delays.json

It finds each SRAM, emulator link and trace link pin of the LPF in the routed
netlist by its ball and checks that the IOLOGIC (SIOLOGIC on the bottom and top
edges) at the pin's own site holds the register the plan gives it, in that mode,
clocked on the rising edge of the planned clock, with the pad's data, release and
input wired to that cell only. The forwarded SRAM clocks must leave through an
ODDRX1F with D0 = 1 and D1 = 0, so the pad rises on the rising edge of
``sram_fwd_clk``, and that clock and ``sram_clk`` of the SRAM outputs must come
from one PLL. The two pins that the plan leaves in the fabric (``emu_rst_n_i`` and
``emu_link_rst_n_o``) get their routed path instead. Each figure is the routed net
delay plus the largest database arc of every cell passed, the setup of the register
for an input and the pad buffer for an output. A copy of a test design with one
address register planted in the fabric fails the check, as do doctored netlists
with a register at another site, a register mode turned off, a forwarded clock on
the falling edge or with D0 and D1 swapped, and a register on the wrong clock
(``tests/cases/io_pins/``).

On all four seeds of the current RTL the check passes: 150 pins have their
registers in their own I/O cells, 2 are in the fabric by plan and 3 are clock
inputs. The figures are the same on every seed, because the pad wires are
dedicated.

==============================  =====  ==================  =============  ============  =============
Pins                            Count  I/O cell            Pad to reg     Reg to pad    Fabric hop
==============================  =====  ==================  =============  ============  =============
trace link data and frame       10     IDDRX2F, DELAYF     0.77           \-            0.68 to 1.82
SRAM data                       72     IREG, OREG, TSREG   1.24           2.88 (2.70)   0.71 to 5.11
SRAM address and control        24     OREG                \-             2.88          0.54 to 3.66
SRAM clocks                     2      ODDRX1F             \-             2.61          \-
emulator link inputs            21     IREG, DELAYG        1.34           \-            1.02 to 4.32
emulator link outputs           21     OREG                \-             3.31          0.88 to 2.63
``emu_rst_n_i``                 1      fabric              3.08 to 4.04   \-            \-
``emu_link_rst_n_o``            1      fabric              \-             6.29 to 7.33  \-
==============================  =====  ==================  =============  ============  =============

Pad to register includes the register's setup, register to pad the output buffer
(the figure in parentheses is the release through TSREG). The fabric hop is the
routed net between the I/O register and its first or last fabric register, which
nextpnr times within the pin's clock. ADV/LD is a constant and has none.

The table below says, per interface, what each tool covers and what is left to
assumed figures.

===============  =====================================  =====================================  ==================================
Interface        nextpnr times                          The routed check shows                 Rests on assumed figures
===============  =====================================  =====================================  ==================================
Trace links      IDDRX2F outputs into the sclk          IDDRX2F in the pin's own cell, pad     tap jitter, cable skew, ISI, the
                 fabric, with 0.5 ns clock to output    to register 0.77 ns (LVDS buffer       DELAYF step, the edge clock's
                 and 0.1 ns setup for every I/O cell    0.437, setup 0.284)                    skew across bank 7 *(assumed)*
SRAM             I/O registers to and from the          every register in its own cell, one    SRAM, flight and board figures,
                 transport stages in ``sram_clk``.      PLL, rising edges, the largest tOUT    the smallest tOUT and tIN, the
                 Pad paths appear only as unbounded     and tIN (C41 checks them against       skew between the two global
                 ``<async>`` paths without buffers      the budget's figures)                  clocks *(assumed)*
Emulator link    I/O registers to and from the link     every register in its own cell, pad    emulator and cable figures, the
                 logic in ``emu_clk``                   to register 1.34 ns without the        DELAYG delay, the global clock
                                                        DELAYG's own delay, register to pad    insertion from the clock pin
                                                        3.31 ns                                *(assumed)*
===============  =====================================  =====================================  ==================================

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
IDDRX2F setup and hold, 284 + 98                   382        timing database
Edge clock skew between the pairs of bank 7        0          *(assumed)*
Margin at the default delay                        134.7      +/-67 ps
=================================================  =========  ==================

The link therefore works at its default delays under these figures, with little
to spare. The sampling window was assumed to be 300 ps with the bank's clock skew
in it, and the timing database gives 382 ps for the IDDRX2F alone, so the margin
at the default delays fell from +/-108 to +/-67 ps. No figure we have covers the
skew of the edge clock between the pairs, which is taken as zero. The eye scan
then takes out each pair's skew. A pair that arrives early is delayed further (up
to 2.9 ns beyond the default), and a late pair can lose only the 275 ps of the
default, so a pair 400 ps late keeps 125 ps of offset. After the scan, with 25 ps
of tap quantization on each side and 100 ps of drift *(assumed)*, the margin is
1666.7 - 150 - 200 - 382 - 50 - 100 = 784.7 ps, +/-392 ps for a pair centred
exactly and +/-267 ps for the worst late pair.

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

The board puts both SRAMs on the right and bottom, but their address and
control pins (21 address pins, CE, WE and ADV/LD) leave from bank 6 on the
left side. Those two sides do not have enough user pins for all 98 SRAM pins,
so the 72 data pins and both clocks take them (Pin and bank plan, Banks and
sides). The budget therefore assumes the flight tFa from bank 6 to both SRAMs
and the share of the output skew that the two global clocks add between the
left and right edges, and the address and control setup and hold margins rest
on both.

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
FPGA output register to pad, tOUT, largest                2.88            routed, database
FPGA ODDRX1F to pad, tOUT of the clocks, largest          2.61            routed, database
FPGA release register (TSREG) to pad, largest             2.70            routed, database
FPGA output register or ODDRX1F to pad, smallest          1.6             *(assumed)*
FPGA pad to input register, tIN, largest                  0.92            routed, database
FPGA pad to input register, smallest                      0.5             *(assumed)*
FPGA input register setup, hold                           0.317, 0.258    timing database
Skew between outputs on sram_clk and sram_fwd_clk         +/-0.4          *(assumed)*
PLL output jitter                                         +/-0.1          *(assumed)*
========================================================  ==============  ==============

The SRAM figures are those of a typical 200 MHz speed grade part run at 150 MHz.
The largest FPGA figures are those of the I/O check (routed pad wire plus the
database's OREG, TSREG or ODDRX1F clock to output and the LVCMOS25 buffer). They
replace the assumed 3.2 ns of tOUT and 1.1 ns of tIN, and the crossing rows C41
keep them within those old figures on every seed. The checks take only the largest
figure of each database arc, so the smallest delays stay assumed. Of the 0.4 ns of output skew,
0.27 ns is now the database difference between an address pin (2.88 ns) and a
clock pin (2.61 ns), which always costs address setup. The other 0.13 ns has to
hold the difference between the insertion delays of the two global clocks to the
left and right edges, which nextpnr counts as zero and the database does not give
*(assumed)*.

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
phi + nT + tOUT(max) + tFc(max) + tCO + tFd(max) + tIN(max) + 0.5, where tOUT is
the clock pin's 2.61 ns, so from phi + nT + 8.83,
until phi + (n+1)T + tOUT(min) + tFc(min) + tDOH + tFd(min) + tIN(min) - 0.5
= phi + nT + 10.77, a window of 1.94 ns. It is taken on the ``sram_clk`` edge
2T after the launching edge (13.333), which requires
13.333 - 0.317 >= phi + 8.83 and 13.333 + 0.258 <= phi + 10.77, so
2.82 <= phi <= 4.19. With the assumed 3.2 ns of tOUT and 1.1 ns of tIN the window
was 1.17 ns and the limits 2.87 <= phi <= 3.53, so the choice below holds under
both. The round trip through tOUT and tIN is what makes the window narrow, and its
short end rests on the assumed smallest figures. No input delay is used on the data
pins.

We choose phi = 3.125 ns, 15 fine steps of the PLL (168.75 degrees).

==============================  ===============  =========
Check                           Margin (ns)      Limit
==============================  ===============  =========
Read, setup side                1.06             phi <= 4.19
Read, hold side                 0.30             phi >= 2.82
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

======================================================  ============  ================
Figure                                                  Value         Source
======================================================  ============  ================
Emulator clock to output, tCO(emu)                      2.0 to 8.0    *(assumed)*
Cable skew between clock and data                       +/-0.5        *(assumed)*
Cable flight, each direction                            1.0 to 2.0    *(assumed)*
Emulator input setup, hold                              3.0, 1.0      *(assumed)*
FPGA input setup, hold at the pins, with SCLK_ZEROHOLD  1.5, 0.0      *(assumed)*
FPGA input setup, hold at the pins, without delay       0.0, 2.0      *(assumed)*
FPGA clock pin to output pin, output register           3.0 to 6.5    *(assumed)*
FPGA output register to pad, largest                    3.31          routed, database
FPGA clock pin buffer, largest                          0.97          timing database
======================================================  ============  ================

Input setup: 20 - 8.0 - 0.5 - 1.5 = 10.0 ns of margin. Input hold:
2.0 - 0.5 - 0.0 = 1.5 ns. Without the delay, hold would fail by 0.5 ns, which is
why the delay is there. The I/O check shows each input register in its own
SIOLOGIC behind a delay of 59 taps, which is what nextpnr sets for
``SCLK_ZEROHOLD``, and 1.34 ns from pad to register without the delay itself. The
database has no arc for the delay line or the global clock, so the input setup and
hold at the pins stay assumed. Output setup at the emulator:
20 - (2.0 + 6.5 + 2.0) - 3.0 = 6.5 ns. Output hold: 1.0 + 3.0 + 1.0 - 1.0 = 4.0 ns. Of the assumed
6.5 ns from clock pin to output pin, the database and the routed pad wires account
for 0.97 + 3.31 = 4.28 ns, which leaves 2.2 ns for the global clock network from
the clock pin to the output registers *(assumed)*.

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
7 ns pad and 2 ns board *(assumed)*, 49 ns after the rising edge. The crossing row
C28 holds the routed path from the MISO register to the pin, output buffer
included, to those 7 ns (6.86 ns on the worst seed of `984e208`). The host samples at
the next rising edge, 100 ns later, with 5 ns setup *(assumed)*, so the setup
margin is 46 ns. MISO does not change earlier than 20 ns after the rising edge,
against 5 ns of host hold *(assumed)*, a hold margin of 15 ns. Updating MISO on the
falling edge instead would leave 50 - 49 - 5 = -4 ns.

A register read frame has one turnaround byte between the last address bit and the
first data bit, 8 SCK periods (800 ns at 10 MHz). The register must reach the MISO
shift register within 800 - 49 = 751 ns, 75 ``core_clk`` cycles. Register reads
never wait on another clock domain, so this is always met.
