Clock and reset plan
====================

The image has seven clocks from three sources. The system PLL turns the board
oscillator into the core clock and the two SRAM clocks. Each trace link brings its
own 300 MHz DDR clock, which drives an edge clock of bank 7 and, divided by two,
the receiver's word clock. The emulator clock comes straight from its pin. Every
pair of clocks is treated as asynchronous, and every crossing goes through a
synchronizer, a handshake or a dual-clock FIFO that the specification lists.

Clocks
------

================  ========================================  =========  ===========================================
Clock             Source                                    Frequency  Network
================  ========================================  =========  ===========================================
``core_clk``      EHXPLLL CLKOP                             100 MHz    primary clock
``sram_clk``      EHXPLLL CLKOS                             150 MHz    primary clock
``sram_fwd_clk``  EHXPLLL CLKOS2, 3.125 ns after sram_clk    150 MHz    primary clock, only to two ODDRX1F
``rxa_eclk``      ``rxa_clk_i`` (PCLKT7_1), ECLKSYNCB       300 MHz    bank 7 ECLK0, only to IDDRX2F
``rxb_eclk``      ``rxb_clk_i`` (PCLKT7_0), ECLKSYNCB       300 MHz    bank 7 ECLK1, only to IDDRX2F
``rxa_sclk``      CLKDIVF of ``rxa_eclk``, DIV 2.0          150 MHz    primary clock
``rxb_sclk``      CLKDIVF of ``rxb_eclk``, DIV 2.0          150 MHz    primary clock
``emu_clk``       ``emu_clk_i`` (PCLKT1_0), no PLL          50 MHz     primary clock
================  ========================================  =========  ===========================================

System PLL
~~~~~~~~~~

The oscillator is assumed to run at 100 MHz (LVCMOS33) until the board says
otherwise. The PLL sits in the upper left corner (EHXPLL_UL), fed by the
ULC_GPLL1T_IN pin A6. With feedback from CLKOP the output frequency of CLKOP is
f(osc) x CLKFB_DIV / CLKI_DIV, and the VCO runs at CLKOP_DIV times that.

===============  ================  ==============================================
Parameter        Value             Reason
===============  ================  ==============================================
CLKI_DIV         1                 100 MHz at the phase detector
CLKFB_DIV        1                 CLKOP = 100 MHz
FEEDBK_PATH      CLKOP
CLKOP_DIV        6                 VCO 600 MHz, inside 400 to 800 MHz
CLKOS_DIV        4                 150 MHz
CLKOS2_DIV       4                 150 MHz
CLKOP_CPHASE     5                 zero phase (DIV - 1)
CLKOS_CPHASE     3                 zero phase
CLKOS2_CPHASE    4                 one VCO cycle (1.667 ns) after CLKOS
CLKOS2_FPHASE    7                 7/8 of a VCO cycle (1.458 ns) more
===============  ================  ==============================================

A VCO cycle is 1.667 ns and a fine phase step 208.3 ps, so ``sram_fwd_clk`` lags
``sram_clk`` by 15 steps, 3.125 ns or 168.75 degrees. The value comes from the SRAM
interface budget, which allows 2.867 to 3.533 ns. We use the convention
CPHASE = DIV - 1 for zero phase (the one Lattice's tools write). Note that
``ecppll`` uses a different base, so its output must not be mixed with these
values. A different oscillator changes only CLKI_DIV and CLKFB_DIV (a 25 MHz
oscillator needs CLKFB_DIV = 4). The loop filter attributes that ``ecppll``
writes (ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1,
MFG_GMCREF_SEL 2) are set on the instance, because nextpnr otherwise leaves them
at zero.

Trace link clocks
~~~~~~~~~~~~~~~~~

Each link clock enters on a PCLKT pin of bank 7 and goes, on dedicated routing,
into one ECLKSYNCB. Its output is the edge clock of the link's IDDRX2F cells and
feeds one of the two left-side CLKDIVF dividers. The divider's output,
``rxa_sclk`` or ``rxb_sclk``, goes onto a primary clock and clocks the IDDRX2F
outputs and the receiver logic. When the link clock stops, both stop.

When the clock returns (or after any reset of the receiver), a sequencer in
``core_clk``, which belongs to the receiver, runs the edge clock reset sequence:

1. STOP of the ECLKSYNCB high, so the edge clock stops low.
2. RST of the CLKDIVF and of every IDDRX2F of the link high.
3. RST low, with the edge clock still stopped.
4. STOP low. The divider and the gearboxes start together, so the word phase of
   every IDDRX2F matches the divided clock.

Each step holds for at least four ``core_clk`` cycles. ECLKSYNCB resynchronizes
STOP on its own clock, and the model takes two falling edges, so the fourth step
must not be taken before the link clock has toggled. Word alignment then uses
ALIGNWD of the IDDRX2F cells (each pulse moves the word boundary one bit later).
CLKDIVF's ALIGNWD stays low.

Emulator clock
~~~~~~~~~~~~~~

``emu_clk_i`` enters on PCLKT1_0 and drives a primary clock directly. There is no
PLL, because the emulator stops its clock whenever it pauses, and a stopped clock
must simply freeze the link (design review R5).

Resets
------

Every domain has its own reset synchronizer (``rtl/reset_sync.v``): the reset
asserts asynchronously and is released on the domain's own clock after three
edges. The board reset ``board_rst_n_i`` resets every domain.

===================  =============================================================  ======================
Reset                Asserted by                                                    Synchronizer
===================  =============================================================  ======================
``core_rst``         board reset, PLL lock lost, core test reset                    ``clock_reset``
``sram_rst``         board reset, PLL lock lost, SRAM test reset                    ``clock_reset``
``rxa_rst``          board reset, link A monitor, receiver test reset               receiver A
``rxb_rst``          board reset, link B monitor, receiver test reset               receiver B
``emu_rst``          board reset, ``emu_rst_n_i`` low, emulator-link test reset     ``emu_reset_sync``
``link_reset_seen``  board reset, PLL lock lost, core test reset, emulator-link     ``link_reset_sync``
                     test reset, replay run bit cleared (16 ``core_clk`` cycles)
===================  =============================================================  ======================

Loss of PLL lock resets the core and SRAM domains together, because both run from
the PLL. A write burst in flight when the oscillator stops can leave a word that is
not a codeword at its address.
The ring pointers live in the core domain, so the SRAM domain alone can be
reset without losing them.

The emulator link has two resets in ``emu_clk``. ``emu_rst`` clears the
link's pin registers and the link check, and it holds the queues, framing and
credits of the link in reset. The link reset (``link_reset_seen``) reaches
only the queues, framing and credits. The emulator link drives
``emu_link_rst_n_o`` low while either is asserted, then for 16 more ``emu_clk``
cycles and until the link FIFOs have flushed, so the emulator restarts its
side of the link with ours (replay chapter, Reset).

The test resets come from a register in ``core_clk`` (``TEST_RESET``). The
core test reset clears its own register bit, so it is short. ``core_rst`` is
asserted as soon as the bit is written and clears the bit at the next edge,
and ``reset_sync`` releases it on the third edge after that. ``core_rst`` is
therefore high for four ``core_clk`` cycles and is seen at four rising edges.
The other test resets are held for 16 ``core_clk`` cycles and then released.

The SRAM reset comes in two copies, one for the fabric logic (``sram_rst[0]``) and
one for the CE and WE I/O registers on the left side (``sram_rst[1]``). A single
release flip-flop could not reach both in one 150 MHz cycle: in the placement check
the release path from one flip-flop to the far side took 7.0 ns of routing against
6.67 ns. The other SRAM I/O registers are not reset, because a write in flight must
still get its data on the bus two cycles later. Releasing the data pins at reset
made the SRAM store an undriven bus. ``reset_sync`` builds its last stage as
FD1S3BX instances because yosys merges identical inferred flip-flops back into one.
The fabric copy leaves through a DCCA onto a primary clock net, like the core
reset below. Placed by its fabric loads, the synchronizer sat in the middle of
the die, about a hundred tiles from the reset pin and the PLL, and its
asynchronous assertion took up to 6.94 ns against the 6.67 ns of row C26 of the
crossing table. With the DCCA it sits nearer the pin and takes 4.0 to 5.4 ns.

The core reset reaches about 5,100 synchronous and asynchronous loads spread over
the whole die, so it leaves its synchronizer through a DCCA onto a primary clock
net, which nextpnr only chooses by itself for clocks. Its release path is one
flip-flop, the DCCA and the clock tree. nextpnr times the paths through the
DCCA as core_clk paths and counts the global network as no delay, as it does
the clock network, which holds while the reset and the clock reach a load
over the global network in about the same time. The crossing check walks through the DCCA too, so
the reset's loads in other domains and at pins are crossings of core_clk. A
load that takes the reset as data leaves the global network through general
routing, so the mismatch log keeps the reset out of its take and its bus
strobes, whose registers all clear in reset anyway. In a
placement of seed 2 the global reset took the core_clk endpoints that fail on
nextpnr's estimates from 15,217 to 13,268 (the RTL of ``696142e`` with and
without it, offline analysis of the arc delays).

What a reset of one domain does to the clocks is given below. What it does to
capture, rings and replay is for the specification.

==============  ==============================================================================
Reset alone     Clocking effect
==============  ==============================================================================
core            PLL keeps running. The edge clock sequencers restart, so both receivers run
                the edge clock reset sequence again and relock.
sram            PLL keeps running. ``sram_fwd_clk`` keeps toggling, so the SRAMs stay clocked,
                and CE is held high (deselect) by the I/O register's preset.
rxa or rxb      That link's sequencer runs the edge clock reset sequence. The other link and
                the PLL clocks are untouched.
emu             Nothing. ``emu_clk`` is the emulator's own clock.
board           Everything, and the PLL is not reset: it keeps lock unless the oscillator stops.
==============  ==============================================================================

RTL
---

``rtl/clock_reset.v`` holds the PLL and the core and SRAM reset synchronizers.

==================  ======  =====  ============================================
Port                Dir     Width  Meaning
==================  ======  =====  ============================================
``osc_clk``         in      1      oscillator pin
``board_rst_n``     in      1      board reset pin, low active
``core_test_rst``   in      1      test reset of the core domain (``core_clk``)
``sram_test_rst``   in      1      test reset of the SRAM domain (``core_clk``)
``core_clk``        out     1      100 MHz
``sram_clk``        out     1      150 MHz
``sram_fwd_clk``    out     1      150 MHz, 3.125 ns after ``sram_clk``
``pll_locked``      out     1      PLL LOCK, asynchronous
``board_rst``       out     1      board reset, high active, asynchronous
``core_rst``        out     1      core reset, high active, released on ``core_clk``
``sram_rst``        out     2      SRAM resets: fabric, CE and WE I/O registers
==================  ======  =====  ============================================

The receivers build their own synchronizers. ``emu_rst`` is synchronized in
``trace_top`` (``emu_reset_sync``) and the link reset in the emulator link
(``link_reset_sync``), both with ``reset_sync``.

Placement check
---------------

``flow/pin_check.sh`` synthesizes ``flow/pin_check_top.v`` (the port list of
``trace_top`` with ``clock_reset``, both link receivers' ECLKSYNCB, CLKDIVF, DELAYF
and IDDRX2F cells, the SRAM I/O registers and forwarded clocks, and the emulator
link's I/O registers) with yosys ``synth_ecp5``, places and routes it with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1`` on
``constraints/trace_top.lpf`` and packs it with ``ecppack``. The run passed.
nextpnr reported::

    Info: placed PLL 'clocks.system_pll' at bel 'X1/Y4/EHXPLL_UL'
    Info: Promoted 'link_a.eclk' to bank 7 ECLK0.
    Info: Promoted 'link_b.eclk' to bank 7 ECLK1.
    Info:     Derived frequency constraint of 300.0 MHz for net link_a.eclk
    Info:     Derived frequency constraint of 150.0 MHz for net link_a.sclk
    Info:     Derived frequency constraint of 150.0 MHz for net sram_fwd_clk
    Info:     trying dedicated routing for edge clock source rxa_clk_i$TRELLIS_IO_IN
    Info:     trying dedicated routing for edge clock source link_a.eclk

==================  ===========  ============
Clock               Constraint   Achieved
==================  ===========  ============
``core_clk``        100 MHz      329 MHz
``sram_clk``        150 MHz      182 MHz
``rxa_sclk``        150 MHz      357 MHz
``rxb_sclk``        150 MHz      345 MHz
``emu_clk``         50 MHz       219 MHz
==================  ===========  ============

All 150 I/O registers, DDR cells and delays were packed into the IOLOGIC of their
pins (101 IOLOGIC and 49 SIOLOGIC). The edge clocks carry no fabric paths, so
nextpnr reports no figure for them. The check logic says nothing about the timing
of the real design. Its first versions failed on ``sram_clk`` at 78, 131, 146 and
143 MHz, every time on a path that crossed the die in one cycle (a 72-input XOR,
the single reset release, a shared shift chain). That is design review R21 seen in
routing, 4.7 and 6.7 ns from bank 3 to bank 8 and back to bank 2, and it is why
the SRAM path needs two transport stages on each side and a reset copy per side.
nextpnr reports no hold figures for ECP5 here, so hold was not checked.

Simulation models
-----------------

``sim/ecp5/`` holds behavioral models, one module a file, for Icarus and
Verilator: EHXPLLL, ECLKSYNCB, CLKDIVF, IDDRX2F, IDDRX1F, ODDRX1F, DELAYF, DELAYG,
BB, FD1S3BX and FD1S3DX. They carry the port and parameter lists of yosys's ECP5
cell library, so the same RTL synthesizes, and they are never read by synthesis.
Every model has ``timescale 1ns / 1ps``, so RTL files simulated with them need a
timescale too.

The PLL model locks after 32 steady reference edges and drops LOCK when the
reference stops. A testbench forces a loss of lock with
``<path to the PLL>.force_unlock = 1`` or with ``+EHXPLLL_UNLOCK_AT=<ns>`` and
``+EHXPLLL_UNLOCK_FOR=<ns>``, and the output clocks keep running meanwhile. The
IDDRX2F model gives Q0 as the earliest bit in time and Q3 as the latest, and each
ALIGNWD rising edge moves the word boundary one bit later. This is the order of
Lattice's own ECP5 simulation library for the cell. Lattice's application note on
ECP5 high-speed I/O was not at hand to confirm it. CLKDIVF's output lags its input
by 100 ps in the model, which stands in for the divider's insertion delay, so a
testbench must take ``sclk`` from the CLKDIVF model and never make its own.

``sim/ecp5/models_tb.v`` checks the models (PLL periods and phase, forced unlock,
DELAYF steps and CFLAG, ODDRX1F and IDDRX1F order, BB, the IDDRX2F bit order over
five ALIGNWD pulses and the ECLKSYNCB stop). It passes on Icarus
(``iverilog -g2005 -y sim/ecp5 sim/ecp5/models_tb.v``) and on Verilator
(``verilator --binary --timing -y sim/ecp5``), and it failed with five errors on a
copy of IDDRX2F with the bit order reversed.
