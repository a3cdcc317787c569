Pin and bank plan
=================

The image sits in an LFE5U-85F in the CABGA381 package. The board fixes which
interface lands on which side and at which bank voltage, and the pins below were
chosen once from those sides and then frozen. No pin moves to help timing.
``flow/pinplan.py`` holds the plan as lists of balls, reads the Trellis pin
database (``iodb.json`` of the LFE5U-85F) for banks, PIO names and pin functions,
and writes both ``constraints/trace_top.lpf`` and the tables at the end of this
page. ``flow/check_pins.py`` checks an LPF against the same database, the ports of
the top module and the bank rules below, independently of the generator.

Banks and sides
---------------

=========  =====  =====  ==================================================
Side       Banks  VCCIO  Use
=========  =====  =====  ==================================================
Left       7, 6   2.5 V  trace links (bank 7), SRAM address and control (bank 6)
Right      2, 3   2.5 V  SRAM data and both SRAM clocks
Bottom     8      2.5 V  SRAM data
Top        0, 1   3.3 V  emulator link, SPI, interrupt, reset, oscillator
=========  =====  =====  ==================================================

The SRAM pair needs 72 data pins, 21 address pins, two clocks and three control
pins (CE, WE, ADV/LD), 98 pins in all. The right and bottom sides have
34 + 33 + 13 = 80 user pins, and five of bank 8's pins carry the configuration
flash (CSSPIN, MOSI, MISO, D2 and D3), which leaves 75. The 72 data pins and the
two clocks (74) fit there with one pin to spare, so the 24 address and control
pins go to bank 6, the lower half of the left side, which is next to the bottom
edge. Bank 6 runs at 2.5 V like the SRAMs.

The 21 address pins, CE, WE and ADV/LD are therefore the one group that leaves
its board side, because the board puts both SRAMs on the right and bottom. The
SRAM interface budget gives the flight and clock skew that this placement
assumes (External interface timing budgets, SRAM interface).

Trace links
-----------

Both links use bank 7 (32 pins, 16 pairs). Each forwarded clock must reach one of
the bank's two ECLKSYNCB cells, and only the dedicated clock inputs PCLKT7_0 and
PCLKT7_1 do. The general-routing clock pins of the bank (GR_PCLK7_0 and
GR_PCLK7_1) do not: nextpnr stops with "Unable to route edge clock source ... using
dedicated routing" when a link clock is put on one. So ``rxa_clk_i`` takes
PCLKT7_1 (G3/F3) and ``rxb_clk_i`` takes PCLKT7_0 (F2/E2).

Bank 7 has eight A/B pairs and eight C/D pairs. PCLKT7_0 is itself a C/D pair,
and the twelve pairs of the two links cannot all sit on A/B pairs, so four pairs
(``rxb_clk_i``, ``rxa_data_i[0]``, ``rxa_data_i[2]``, ``rxb_data_i[3]``) use C/D
pairs. On the left and right sides every pair, A/B and C/D, has an LVDS input
receiver and the 100 ohm termination (the Trellis database has the
``DIFFRESISTOR`` bits for PIOA and PIOC), and only true LVDS outputs are limited to
A/B pairs. Every port is declared as its P side only. The P ball is the A or C
ball of its pair and the N ball is left to the buffer. The C/D pair at row 35
holds VREF1_7 and stays unused.

Link A keeps its five data and frame pairs in rows 35 to 41, next to both clock
pairs, and link B uses rows 11 to 20. Skew inside the FPGA between pairs of one
bank is small against the 400 ps assumed cable skew, and each pair has its own
DELAYF.

SRAM
----

SRAM 0 takes ``sram_dq_io[35:0]`` and ``sram_clk_o[0]``, SRAM 1 takes
``sram_dq_io[71:36]`` and ``sram_clk_o[1]``. Byte lane *n* is
``sram_dq_io[9n+8:9n]``. Bank 2 carries SRAM 0's clock on K16 in its middle and
lanes 0 to 2 with six bits of lane 3. The other three bits of lane 3 start bank 3,
which then carries SRAM 1's clock on T16 in its middle, lanes 4 to 6 and two bits of
lane 7. The last seven bits of lane 7 are on bank 8. Lanes 3 and 7 are the only
ones split, and the split costs nothing electrically because the SRAMs have no
per-lane strobes.

Bank 8 loses CSSPIN (R2), MOSI (W2) and MISO (V2), which the flash needs to boot,
and D2 (Y2) and D3 (W1), so that an x4 flash still works. WRITEN (T3) is not used
because its tile has no I/O register bits in the Trellis database (ecppack stops
with "no word named IOLOGICA.DELAY.DEL_VALUE" when an I/O register is put there),
and every SRAM pin needs its I/O register. D4/MOSI2, D5/MISO2, SN/CSN, CS1N and
DOUT/CSON carry data bits, so the board must not use a configuration mode that
needs them. Bank 8 sets the configuration I/O voltage, so the flash must run at
2.5 V (``SYSCONFIG CONFIG_IOVOLTAGE=2.5`` in the LPF).

Address and control fill bank 6 from its bottom row upwards. VREF1_6 (K5) and the
rows 47 and 50 stay unused. ``sram_ce_n_o`` has a pull-up so that both SRAMs stay
deselected while the FPGA configures. The data pins have weak pull-downs, so an
idle bus does not float. Trellis cannot set the drive strength of 2.5 V outputs,
so the SRAM outputs keep the default drive with fast slew, and only 3.3 V outputs
carry a ``DRIVE`` setting.

Top side
--------

The oscillator enters on A6 (ULC_GPLL1T_IN), which nextpnr routes to the upper left
PLL (EHXPLL_UL) through its reference clock input. The board reset, SPI and the
interrupt follow on the next balls of bank 0. The image-to-emulator half of the
link fills the rest of bank 0, and the emulator clock takes PCLKT1_0 (B12) in bank
1 with its complement C12 unused. B6, the complement of the oscillator pin, is unused as well. The credit and emulator-to-image signals follow
in bank 1, and the last six balls of bank 1 are spare. Inputs from the emulator
have weak pull-downs, so an unplugged cable holds the link in reset
(``emu_rst_n_i`` low) with valid and credit low.

Pin counts
----------

======================================  =====  ======
Group                                   Pins   Banks
======================================  =====  ======
Trace links (12 pairs)                  24     7
SRAM data and clocks                    74     2, 3, 8
SRAM address and control                24     6
Emulator link                           45     0, 1
Oscillator, reset, SPI, interrupt       7      0
Total                                   174
======================================  =====  ======

Checks
------

The plan is regenerated and checked with::

    python3 flow/pinplan.py
    python3 flow/check_pins.py constraints/trace_top.lpf --top rtl/trace_top.v
    flow/pin_check.sh

``pinplan.py`` and ``check_pins.py`` find ``iodb.json`` from ``--db``, then from
``$TRELLIS_DB``, then under ``/usr/share/trellis/database`` and
``/usr/local/share/trellis/database``. ``check_pins.py`` fails on a port bit that is
not constrained exactly once, a constraint for an unknown port, a ball used twice
(N balls included), a bank or I/O standard outside the plan, LVDS off the P ball
of a pair or without termination, a link clock off PCLKT7, an emulator clock off a
PCLK input, an oscillator off a GPLL or PCLK input, a configuration flash pin, a
ball without I/O registers, mixed VCCIO in a bank, and a missing or wrong clock
frequency. A copy of the LPF with six planted faults gave nine findings and exit
status 1. ``flow/pin_check.sh`` places and routes ``flow/pin_check_top.v``, which
has the port list of ``trace_top`` and the primitives the image puts on every pin,
on these pins and packs a bitstream. Its results are in the clock and reset plan.

The tables below are generated, so they are never edited by hand.

.. pin table begin (generated by flow/pinplan.py)

Bank use:

====  ======  =====  =========  ====  =====================================
Bank  Side    VCCIO  User pins  Used  Interfaces
====  ======  =====  =========  ====  =====================================
0     top     3.3 V  27         26    emulator link, SPI, reset, oscillator
1     top     3.3 V  33         26    emulator link, SPI, reset, oscillator
2     right   2.5 V  34         34    SRAM data and clocks
3     right   2.5 V  33         33    SRAM data and clocks
6     left    2.5 V  33         24    SRAM address and control
7     left    2.5 V  32         24    links A and B (12 LVDS pairs)
8     bottom  2.5 V  13         7     SRAM data
====  ======  =====  =========  ====  =====================================

Pins:

=====================  ===  ====  ======  ====  ======  =============  ========
Port                   Bit  Ball  N ball  Bank  PIO     Function       Standard
=====================  ===  ====  ======  ====  ======  =============  ========
rxa_clk_i              -    G3    F3      7     PL44A   PCLKT7_1       LVDS
rxa_frame_i            -    H4    G5      7     PL41A   GR_PCLK7_1     LVDS
rxa_data_i             0    H5    H3      7     PL41C   GR_PCLK7_0     LVDS
rxa_data_i             1    C1    D1      7     PL38A   -              LVDS
rxa_data_i             2    D2    E1      7     PL38C   -              LVDS
rxa_data_i             3    A2    B1      7     PL35A   -              LVDS
rxb_clk_i              -    F2    E2      7     PL44C   PCLKT7_0       LVDS
rxb_frame_i            -    F4    E3      7     PL20A   -              LVDS
rxb_data_i             0    E4    D5      7     PL17A   -              LVDS
rxb_data_i             1    C4    B4      7     PL14A   -              LVDS
rxb_data_i             2    A4    A5      7     PL11A   ULC_GPLL0T_IN  LVDS
rxb_data_i             3    E5    F5      7     PL20C   -              LVDS
sram_dq_io             0    C18   -       2     PR11A   URC_GPLL0T_IN  LVCMOS25
sram_dq_io             1    D17   -       2     PR11B   URC_GPLL0C_IN  LVCMOS25
sram_dq_io             2    E16   -       2     PR11C   -              LVCMOS25
sram_dq_io             3    F16   -       2     PR11D   -              LVCMOS25
sram_dq_io             4    D18   -       2     PR14A   -              LVCMOS25
sram_dq_io             5    E17   -       2     PR14B   -              LVCMOS25
sram_dq_io             6    E18   -       2     PR14C   -              LVCMOS25
sram_dq_io             7    F18   -       2     PR14D   -              LVCMOS25
sram_dq_io             8    F17   -       2     PR17A   -              LVCMOS25
sram_dq_io             9    G18   -       2     PR17B   -              LVCMOS25
sram_dq_io             10   G16   -       2     PR17C   -              LVCMOS25
sram_dq_io             11   H16   -       2     PR17D   -              LVCMOS25
sram_dq_io             12   H18   -       2     PR20A   -              LVCMOS25
sram_dq_io             13   H17   -       2     PR20B   -              LVCMOS25
sram_dq_io             14   J17   -       2     PR20C   -              LVCMOS25
sram_dq_io             15   J16   -       2     PR20D   -              LVCMOS25
sram_dq_io             16   K17   -       2     PR29B   -              LVCMOS25
sram_dq_io             17   C20   -       2     PR35A   -              LVCMOS25
sram_dq_io             18   D19   -       2     PR35B   -              LVCMOS25
sram_dq_io             19   D20   -       2     PR35C   VREF1_2        LVCMOS25
sram_dq_io             20   E19   -       2     PR35D   -              LVCMOS25
sram_dq_io             21   E20   -       2     PR38A   -              LVCMOS25
sram_dq_io             22   F19   -       2     PR38B   -              LVCMOS25
sram_dq_io             23   F20   -       2     PR38C   -              LVCMOS25
sram_dq_io             24   G20   -       2     PR38D   -              LVCMOS25
sram_dq_io             25   G19   -       2     PR41A   GR_PCLK2_1     LVCMOS25
sram_dq_io             26   H20   -       2     PR41B   -              LVCMOS25
sram_dq_io             27   J18   -       2     PR41C   GR_PCLK2_0     LVCMOS25
sram_dq_io             28   K18   -       2     PR41D   -              LVCMOS25
sram_dq_io             29   J19   -       2     PR44A   PCLKT2_1       LVCMOS25
sram_dq_io             30   K19   -       2     PR44B   PCLKC2_1       LVCMOS25
sram_dq_io             31   J20   -       2     PR44C   PCLKT2_0       LVCMOS25
sram_dq_io             32   K20   -       2     PR44D   PCLKC2_0       LVCMOS25
sram_dq_io             33   L20   -       3     PR47A   PCLKT3_1       LVCMOS25
sram_dq_io             34   M20   -       3     PR47B   PCLKC3_1       LVCMOS25
sram_dq_io             35   L19   -       3     PR47C   PCLKT3_0       LVCMOS25
sram_dq_io             36   M19   -       3     PR47D   PCLKC3_0       LVCMOS25
sram_dq_io             37   L16   -       3     PR50A   GR_PCLK3_0     LVCMOS25
sram_dq_io             38   L17   -       3     PR50B   -              LVCMOS25
sram_dq_io             39   L18   -       3     PR50C   GR_PCLK3_1     LVCMOS25
sram_dq_io             40   M18   -       3     PR50D   -              LVCMOS25
sram_dq_io             41   N16   -       3     PR53A   -              LVCMOS25
sram_dq_io             42   M17   -       3     PR53B   -              LVCMOS25
sram_dq_io             43   N18   -       3     PR53C   -              LVCMOS25
sram_dq_io             44   P17   -       3     PR53D   -              LVCMOS25
sram_dq_io             45   N17   -       3     PR56A   -              LVCMOS25
sram_dq_io             46   P16   -       3     PR56B   VREF1_3        LVCMOS25
sram_dq_io             47   R16   -       3     PR56C   -              LVCMOS25
sram_dq_io             48   R17   -       3     PR56D   -              LVCMOS25
sram_dq_io             49   N19   -       3     PR83A   -              LVCMOS25
sram_dq_io             50   N20   -       3     PR83B   -              LVCMOS25
sram_dq_io             51   P19   -       3     PR83C   -              LVCMOS25
sram_dq_io             52   P18   -       3     PR83D   -              LVCMOS25
sram_dq_io             53   P20   -       3     PR86A   -              LVCMOS25
sram_dq_io             54   R20   -       3     PR86B   -              LVCMOS25
sram_dq_io             55   T20   -       3     PR86C   -              LVCMOS25
sram_dq_io             56   U20   -       3     PR86D   -              LVCMOS25
sram_dq_io             57   T19   -       3     PR89A   -              LVCMOS25
sram_dq_io             58   R18   -       3     PR89B   -              LVCMOS25
sram_dq_io             59   U19   -       3     PR89C   -              LVCMOS25
sram_dq_io             60   T18   -       3     PR89D   -              LVCMOS25
sram_dq_io             61   U18   -       3     PR92A   -              LVCMOS25
sram_dq_io             62   U17   -       3     PR92B   -              LVCMOS25
sram_dq_io             63   U16   -       3     PR92C   LRC_GPLL0T_IN  LVCMOS25
sram_dq_io             64   T17   -       3     PR92D   LRC_GPLL0C_IN  LVCMOS25
sram_dq_io             65   R1    -       8     PB4A    D7/IO7         LVCMOS25
sram_dq_io             66   T1    -       8     PB4B    D6/IO6         LVCMOS25
sram_dq_io             67   U1    -       8     PB6A    D5/MISO2/IO5   LVCMOS25
sram_dq_io             68   V1    -       8     PB6B    D4/MOSI2/IO4   LVCMOS25
sram_dq_io             69   T2    -       8     PB13A   SN/CSN         LVCMOS25
sram_dq_io             70   U2    -       8     PB13B   CS1N           LVCMOS25
sram_dq_io             71   R3    -       8     PB15B   DOUT/CSON      LVCMOS25
sram_clk_o             0    K16   -       2     PR29A   -              LVCMOS25
sram_clk_o             1    T16   -       3     PR77A   -              LVCMOS25
sram_addr_o            0    P1    -       6     PL92A   -              LVCMOS25
sram_addr_o            1    P2    -       6     PL92B   -              LVCMOS25
sram_addr_o            2    P3    -       6     PL92C   LLC_GPLL0T_IN  LVCMOS25
sram_addr_o            3    P4    -       6     PL92D   LLC_GPLL0C_IN  LVCMOS25
sram_addr_o            4    N2    -       6     PL89A   -              LVCMOS25
sram_addr_o            5    M1    -       6     PL89B   -              LVCMOS25
sram_addr_o            6    L1    -       6     PL89C   -              LVCMOS25
sram_addr_o            7    N1    -       6     PL89D   -              LVCMOS25
sram_addr_o            8    N3    -       6     PL86A   -              LVCMOS25
sram_addr_o            9    M3    -       6     PL86B   -              LVCMOS25
sram_addr_o            10   L3    -       6     PL86C   -              LVCMOS25
sram_addr_o            11   L2    -       6     PL86D   -              LVCMOS25
sram_addr_o            12   M4    -       6     PL83A   -              LVCMOS25
sram_addr_o            13   N5    -       6     PL83B   -              LVCMOS25
sram_addr_o            14   N4    -       6     PL83C   -              LVCMOS25
sram_addr_o            15   P5    -       6     PL83D   -              LVCMOS25
sram_addr_o            16   M5    -       6     PL77A   -              LVCMOS25
sram_addr_o            17   K4    -       6     PL56A   -              LVCMOS25
sram_addr_o            18   L4    -       6     PL56C   -              LVCMOS25
sram_addr_o            19   L5    -       6     PL56D   -              LVCMOS25
sram_addr_o            20   K2    -       6     PL53A   -              LVCMOS25
sram_ce_n_o            -    J1    -       6     PL53B   -              LVCMOS25
sram_we_n_o            -    H1    -       6     PL53C   -              LVCMOS25
sram_adv_o             -    K1    -       6     PL53D   -              LVCMOS25
osc_clk_i              -    A6    -       0     PT4A    ULC_GPLL1T_IN  LVCMOS33
board_rst_n_i          -    E6    -       0     PT6A    -              LVCMOS33
spi_sck_i              -    D6    -       0     PT6B    -              LVCMOS33
spi_cs_n_i             -    E7    -       0     PT9A    -              LVCMOS33
spi_mosi_i             -    D7    -       0     PT9B    -              LVCMOS33
spi_miso_o             -    C6    -       0     PT11A   -              LVCMOS33
irq_n_o                -    C7    -       0     PT11B   -              LVCMOS33
emu_tx_data_o          0    E8    -       0     PT13A   -              LVCMOS33
emu_tx_data_o          1    D8    -       0     PT13B   -              LVCMOS33
emu_tx_data_o          2    C8    -       0     PT15A   -              LVCMOS33
emu_tx_data_o          3    B8    -       0     PT15B   -              LVCMOS33
emu_tx_data_o          4    A7    -       0     PT18A   -              LVCMOS33
emu_tx_data_o          5    A8    -       0     PT18B   -              LVCMOS33
emu_tx_data_o          6    D9    -       0     PT20A   -              LVCMOS33
emu_tx_data_o          7    E9    -       0     PT20B   -              LVCMOS33
emu_tx_data_o          8    C9    -       0     PT54A   -              LVCMOS33
emu_tx_data_o          9    D10   -       0     PT56A   -              LVCMOS33
emu_tx_data_o          10   E10   -       0     PT56B   -              LVCMOS33
emu_tx_data_o          11   B9    -       0     PT58A   -              LVCMOS33
emu_tx_data_o          12   C10   -       0     PT58B   -              LVCMOS33
emu_tx_data_o          13   A9    -       0     PT60A   GR_PCLK0_1     LVCMOS33
emu_tx_data_o          14   B10   -       0     PT60B   GR_PCLK0_0     LVCMOS33
emu_tx_data_o          15   A10   -       0     PT63A   PCLKT0_1       LVCMOS33
emu_tx_valid_o         -    A11   -       0     PT63B   PCLKC0_1       LVCMOS33
emu_tx_last_o          -    B11   -       0     PT65A   PCLKT0_0       LVCMOS33
emu_tx_credit_i        -    C11   -       0     PT65B   PCLKC0_0       LVCMOS33
emu_tx_credit_class_i  0    D11   -       1     PT69A   PCLKT1_1       LVCMOS33
emu_tx_credit_class_i  1    E11   -       1     PT69B   PCLKC1_1       LVCMOS33
emu_clk_i              -    B12   -       1     PT71A   PCLKT1_0       LVCMOS33
emu_rx_credit_o        -    D12   -       1     PT74A   GR_PCLK1_0     LVCMOS33
emu_rx_credit_class_o  0    E12   -       1     PT74B   GR_PCLK1_1     LVCMOS33
emu_rx_credit_class_o  1    A12   -       1     PT76A   -              LVCMOS33
emu_rx_data_i          0    A13   -       1     PT76B   -              LVCMOS33
emu_rx_data_i          1    B13   -       1     PT78A   -              LVCMOS33
emu_rx_data_i          2    C13   -       1     PT78B   -              LVCMOS33
emu_rx_data_i          3    D13   -       1     PT80A   -              LVCMOS33
emu_rx_data_i          4    E13   -       1     PT80B   -              LVCMOS33
emu_rx_data_i          5    A14   -       1     PT83A   -              LVCMOS33
emu_rx_data_i          6    C14   -       1     PT83B   -              LVCMOS33
emu_rx_data_i          7    D14   -       1     PT85A   -              LVCMOS33
emu_rx_data_i          8    E14   -       1     PT85B   -              LVCMOS33
emu_rx_data_i          9    A15   -       1     PT103A  -              LVCMOS33
emu_rx_data_i          10   B15   -       1     PT105A  -              LVCMOS33
emu_rx_data_i          11   C15   -       1     PT105B  -              LVCMOS33
emu_rx_data_i          12   D15   -       1     PT107A  -              LVCMOS33
emu_rx_data_i          13   E15   -       1     PT107B  -              LVCMOS33
emu_rx_data_i          14   A16   -       1     PT110A  -              LVCMOS33
emu_rx_data_i          15   B16   -       1     PT110B  -              LVCMOS33
emu_rx_valid_i         -    C16   -       1     PT112A  -              LVCMOS33
emu_rx_last_i          -    D16   -       1     PT112B  -              LVCMOS33
emu_rst_n_i            -    B17   -       1     PT114A  -              LVCMOS33
emu_link_rst_n_o       -    C17   -       1     PT114B  -              LVCMOS33
=====================  ===  ====  ======  ====  ======  =============  ========

.. pin table end
