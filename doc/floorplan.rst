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

The flow constrains no unit to a region: nextpnr's static placer decides,
with the pins and the primary clock nets as the only fixed points. The core
reset leaves its synchronizer on a primary clock net
(``doc/clocks_resets.rst``). Region constraints were tried and are described
below, because none of them improved the image as a whole.

Resources
---------

Cells of each top-level unit in the placement of seed 2 (commit
``a30ccee``, ``runs/2026-12-22-pnr-boundary-four-seeds.md``). The last column is
where the placer put the middle 80 % of the unit's cells, as columns and rows.

==================  ======  ======  ======  ===================
Unit                LUT4    FF      DP16KD  Placed (x, y)
==================  ======  ======  ======  ===================
replay engine       17,796  10,266  83      7 to 89, 11 to 66
decoder A           4,943   10,533  5       9 to 84, 50 to 90
decoder B           4,946   10,533  5       13 to 85, 5 to 72
compressor A        5,505   4,370   9       19 to 73, 73 to 92
compressor B        5,545   4,370   9       82 to 115, 63 to 92
decompressor A      4,928   2,494   8       104 to 123, 30 to 84
decompressor B      4,888   2,494   8       91 to 121, 5 to 32
register file       2,582   837     0       54 to 95, 42 to 57
ring manager        2,487   2,942   12      79 to 123, 38 to 71
emulator link       2,391   1,843   4       39 to 89, 2 to 40
receiver B          1,692   2,240   2       5 to 84, 35 to 67
receiver A          1,459   1,952   2       12 to 83, 40 to 66
mismatch log        720     895     6       43 to 64, 43 to 56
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

The routing congestion of the image with replay is one area around the
replay engine, columns 63 to 85 and rows 20 to 43, where the engine's wide
stamp and header registers meet nets of the capture path that pass through
(``runs/2026-12-22-pnr-boundary-four-seeds.md``). No floorplan has yet removed
it.
