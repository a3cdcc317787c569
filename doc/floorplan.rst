Floorplan
=========

The LFE5U-85F has logic tiles (PLC) in columns 2 to 124 and rows 2 to 93,
eight LUT4 and eight flip-flops a tile. Rows 22, 46, 70 and 82 hold the block
RAM, 52 DP16KD a row between columns 4 and 120, and rows 10, 34 and 58 the
multipliers, which the image does not use. The primary clock buffers (DCCA)
sit at the middle of each edge.

The pins fix where each interface enters (``doc/pin_plan.rst``):

=====================  ====================================================
Interface              Pins
=====================  ====================================================
trace link B           left edge, rows 11 to 20
trace link A           left edge, rows 35 to 41, both link clocks at row 44
SRAM address, control  left edge, rows 53 to 92
SRAM data and clocks   right edge and bottom edge
emulator link          top edge, transmit columns 13 to 65, receive and resets 69 to 114
SPI, oscillator, reset top edge, columns 4 to 11
=====================  ====================================================

Plan
----

Capture runs from the left edge inward. Each receiver sits by its pins,
because its I/O registers, its deskew delays and its sclk logic form one
timing domain at 150 MHz. The decoders and compressors follow, and the ring
manager lies along the SRAM pins on the bottom and right. The decompressors
read the rings on the right, and the replay engine, which needs 83 DP16KD,
takes the middle of the die where three block RAM rows are within reach, with
the emulator link above it by its pins. The placer follows this plan only loosely, as
the table below shows.

The flow holds one group of cells to a region, and nextpnr's static placer
decides the rest, with the pins and the primary clock nets as the other fixed
points. The core reset and the SRAM reset's fabric copy leave their
synchronizers on primary clock nets (``doc/clocks_resets.rst``). Region
constraints for whole units were tried and are described below, because none
of them improved the image as a whole.

SRAM region
-----------

Each SRAM data bit passes its I/O register, a near transport stage and a far
transport stage before the ECC, and the write data the same stages the other
way. The near stage belongs by its pin and the far stage by the ECC, so that
the long route lies between two registers with no logic. Without a constraint
the placer put a far read stage of a bottom-edge bit by its pin on seed 3 of
``89b73dd``, 4.84 ns of route from the syndrome logic, and sram_clk kept 1.3 %
of margin. The pre-place script ``constraints/sram_floorplan.py`` holds the
far read and write stages and the ECC (584 cells) in columns 88 to 124 and
rows 36 to 92, beside the right-edge data pins, and leaves the near stages
free. On the four seeds of ``d9953ce`` every held cell was placed in the
region, the near stages by their pins, and sram_clk reached 175.1, 193.1,
185.5 and 188.4 MHz on seeds 2, 1, 3 and 4, at least 16.7 % above 150
(``runs/2026-12-23-pnr-sram-floorplan-four-seeds.md``). Bits 65 to 71 sit on
the bottom edge in columns 4 to 15, so their near-to-far route crosses the die,
with no logic on it.

On the four seeds of ``576b024``, with the changed replay rules, sram_clk
reached 206.3, 200.0, 191.8 and 190.6 MHz on seeds 2, 1, 3 and 4
(``runs/2026-12-23-pnr-replay-rules-four-seeds.md``). The placement of its
seed 2 is below, one colour a unit.

.. image:: ../runs/2026-12-23-pnr-replay-rules-four-seeds.png

SPI MISO register
-----------------

The MISO register drives its pad in the top-left corner directly, and the
SPI budget gives that path 7 ns (crossing row C28). The placer draws the SPI
slave towards the register file in the middle of the die, and on seeds 2 and
3 of ``71b67af`` it put the register 37 columns and 49 rows from the pad,
7.28 and 7.84 ns away. The pre-place script holds the register and the LUT
in front of it in columns 4 to 22 and rows 1 to 12, so the long route moves
to the register's input, which has a whole ``core_clk`` period.

Resources
---------

Cells of each top-level unit in the placement of seed 2 (commit
``827b89a``, ``runs/2026-12-22-pnr-path-registers-four-seeds.md``). The last
column is where the placer put the middle 80 % of the unit's cells, as
columns and rows.

==================  ======  ======  ======  ===================
Unit                LUT4    FF      DP16KD  Placed (x, y)
==================  ======  ======  ======  ===================
replay engine       17,844  10,273  84      33 to 101, 13 to 80
decoder A           4,808   11,529  5       6 to 78, 51 to 87
decoder B           4,812   11,529  5       23 to 106, 8 to 80
compressor A        5,587   4,474   9       5 to 65, 35 to 69
compressor B        5,609   4,474   9       13 to 100, 78 to 92
decompressor A      4,129   2,510   8       103 to 123, 7 to 54
decompressor B      4,138   2,510   8       94 to 120, 56 to 90
register file       3,131   1,384   0       8 to 98, 4 to 69
ring manager        2,528   2,948   12      78 to 123, 64 to 80
emulator link       2,377   1,843   4       45 to 101, 2 to 20
receiver B          1,629   2,242   2       11 to 80, 5 to 50
receiver A          1,452   1,954   2       3 to 59, 5 to 51
mismatch log        732     896     6       50 to 76, 27 to 47
==================  ======  ======  ======  ===================

The decoders hold more flip-flops than LUTs (the filter's shadow and active
term sets are 8,192 of them), so they spread into the tiles of their
neighbours, and the placer drew the receivers towards the register file in
the middle of the die, 50 to 60 columns from their I/O registers.

Region trials
-------------

Each trial placed seed 2 and compared the estimates with the same netlist
placed without regions.

* Every unit in an overlapping rectangle: the total wire grew by 40 % and the
  failing core_clk paths from 15,217 to 22,644.
* The decoders, compressors or the engine in rectangles: the static placer's
  legalisation stalled for more than 15 minutes, and HeAP stayed in its first
  analytical iteration, so those runs were stopped. An engine rectangle must
  span three block RAM rows, because two rows give at most 72 sites in the
  columns it can use.
* Only the receivers, in rectangles of columns 2 to 30 by their pins (link B
  rows 2 to 45, link A rows 20 to 62): link B's sclk estimate passed on all
  four seeds (172 to 225 MHz), but link A's failed on all four (105 to
  125 MHz, its framing logic squeezed into the overlap), and on the same
  netlist sram_clk fell from 114.9 to 92.6 MHz and core_clk from 62.8 to
  61.0 MHz with 4,830 failing endpoints against 2,772. The receivers'
  rectangles were therefore taken out of the flow again.
* The two decoders in generous rectangles on the left half (decoder B
  columns 2 to 70 and rows 2 to 45, decoder A rows 48 to 93), placement only,
  on ``827b89a``: the placement needed 791,508 units of wire against 704,959
  without them, core_clk fell from 79.2 to 70.2 MHz with 977 failing
  endpoints against 274 (the engine's rose from 84 to 722), while sram_clk
  rose from 84.5 to 109.5 MHz and link B's sclk from 121.9 to 142.2 MHz.

The router runs short of wire over the whole die rather than in one area.
On seed 2 it used 79 % of the span-2 wires at its twelfth iteration on
``703c449`` and 81 % on ``827b89a``, and a placement of the image needs
600,000 to 700,000 units of half-perimeter wire, of which the replay engine
takes about 30 % and the decoders, whose term-set flip-flops the placer
spreads into the area of every other unit, 22 to 29 %
(``runs/2026-12-22-pnr-path-registers-four-seeds.md``). No floorplan has
reduced that demand.
