Bring-up
========

A board comes up in six steps, each a short sequence of SPI register
accesses: power-up and lock, the eye scan, capture into the rings, the ring
check, replay, and the readout of the mismatch log and the counters. The
sequences below are the ones that the top-level testbench's host macros issue
(``boot``, ``capture``, ``check`` and ``replay`` in
``tb/check/host_script.py``, and the replay run of ``tb/top/host_sequencer.v``),
so every step has a passing case behind it. Register indices are the 14-bit
SPI indices of ``doc/interface.rst``, block in bits 13:10. Times are the
limits that the testbench allows, with the board clocks at their nominal
rates.

Power-up and lock
-----------------

After ``board_rst_n_i`` is released, the PLL locks and both receivers lock to
their trace links without host action.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Index
     - Expect
   * - 1
     - poll ``STATUS``
     - 0x003
     - bits 2:0 all set within 100 us (PLL locked, link A up, link B up)
   * - 2
     - read ``ID``
     - 0x000
     - ``50435452``
   * - 3
     - read ``VERSION``
     - 0x001
     - 1 in bits 7:0
   * - 4
     - read ``BUILD_ID``
     - 0x00B
     - the first 32 bits of the image's commit
   * - 5
     - read ``BUILD_FLAGS``
     - 0x00C
     - bit 0 clear for a release image

``BUILD_ID`` tells which image is loaded. A set bit 0 of ``BUILD_FLAGS``
means that the image was built from sources that differ from that commit.

Eye scan
--------

The receivers lock at the delays held in ``DELAY_FRAME`` and ``DELAY_DATA0``
to ``DELAY_DATA3`` (reset value 11). An eye scan measures, for every pair,
which of the 128 delay steps receive the link cleanly, and leaves the link
locked again afterwards. Receiver A is block 1 (0x400), receiver B block 2
(0x800).

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Index (A)
     - Expect
   * - 1
     - write ``CONTROL`` = 2
     - 0x408
     - scan starts
   * - 2
     - poll ``STATUS``, mask 0x4C
     - 0x409
     - 0x08 (done, not busy, not aborted) within 600 us
   * - 3
     - read ``SCAN_MAP``, 20 words
     - 0x440 to 0x453
     - four words a pair, frame pair first, bit *n* of word *w* set when delay 32 *w* + *n* passes
   * - 4
     - write ``DELAY_FRAME``, ``DELAY_DATA0`` to ``DELAY_DATA3``
     - 0x400 to 0x404
     - the middle of each pair's widest passing run
   * - 5
     - write ``CONTROL`` = 1
     - 0x408
     - relock at the new delays
   * - 6
     - poll ``STATUS`` bit 0
     - 0x409
     - link up again

A clean link gives one passing run per pair of about the bit period less the
pair's jitter (one bit at 600 Mb/s is about 66 steps). The runs of the data pairs are
shifted against the frame pair's by the pair-to-pair skew of the cable, which
the owner's figure puts at 400 ps at most.

Capture
-------

Each trace direction writes its own ring. Ring A (downstream, block 5 at
0x1400) and ring B (upstream, block 6 at 0x1800) each take a region of whole
8 KB blocks of the SRAM pair, and the two regions must not overlap.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Index
     - Expect
   * - 1
     - write ``REGION_BASE`` of ring A, B
     - 0x1400, 0x1800
     - first block of the region
   * - 2
     - write ``REGION_BLOCKS`` of ring A, B
     - 0x1401, 0x1801
     - blocks in the region, 1 to 2048
   * - 3
     - set ``CONTROL`` bits 3:2 (optional)
     - 0x002
     - overwrite mode, else capture stops at the end of the region
   * - 4
     - set ``CONTROL`` bits 1:0
     - 0x002
     - capture A and B run
   * - 5
     - poll ``STATUS`` bits 4:3
     - 0x003
     - both set within 20 us
   * - 6
     - clear ``CONTROL`` bits 1:0
     - 0x002
     - stop
   * - 7
     - poll ``STATUS`` bits 4:3
     - 0x003
     - both clear within 200 us

After the stop, ``BLOCKS_WRITTEN``, ``WRITE_POINTER``, ``RECORDS_WRITTEN``
and ``BYTES_WRITTEN`` of each ring (0x1402 to 0x1405, 0x1802 to 0x1805) say how
much was captured. A region that overlaps the other ring or an active check is
refused, which ``STATUS`` shows in bit 8 or 9, and the capture does not start.

Ring check
----------

A ring checker decodes a ring region in the image and computes a CRC of the
record stream, so a capture can be checked without reading the ring out over
SPI. Checker A is block 8 (0x2000), checker B block 9 (0x2400).

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Index
     - Expect
   * - 1
     - write ``REGION_BASE``, ``REGION_BLOCKS``
     - 0x2000, 0x2001
     - the capture ring's region
   * - 2
     - write ``START_BLOCK`` = 0, ``BLOCK_LIMIT`` = 0
     - 0x2002, 0x2003
     - decode from the start to the end event
   * - 3
     - set ``CONTROL`` bit 4 (bit 5 for B)
     - 0x002
     - check runs
   * - 4
     - poll ``STATUS`` bit 1
     - 0x2004
     - done (the testbench allows 20 ms)
   * - 5
     - read ``RECORDS``, ``STREAM_CRC``, ``RING_ERRORS``, ``EVENTS``
     - 0x2005 to 0x2008
     - ``RECORDS`` plus ``EVENTS`` equals the ring's ``RECORDS_WRITTEN``, ``RING_ERRORS`` 0
   * - 6
     - clear ``CONTROL`` bit 4
     - 0x002
     - check stops

``STATUS`` bit 2 of the checker says that the end event was seen. A check
adds the ECC errors of the words that it decodes to ``ECC_CORRECTED`` and
``ECC_UNCORRECTABLE`` of block 7, so on a good ring both stay as they were,
whatever the SRAM holds behind the ring's end. The host
can read any word of a ring through block 7 as well: write ``HOST_ADDRESS``
(0x1C00), set ``HOST_CONTROL`` bit 0 (0x1C03), poll ``HOST_STATUS`` bit 1
(0x1C04) and read ``HOST_RDATA_LOW`` and ``HOST_RDATA_HIGH`` (0x1C05, 0x1C06),
or set bit 2 as well and stream the ring with SPI burst reads from 0x1D00.

Replay
------

Replay takes ring A as the captured downstream traffic and ring B as the
upstream traffic, through the two checkers, so the checker regions select
what is replayed. The emulated endpoint must be connected to the emulator
link and running its clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Index
     - Expect
   * - 1
     - checker A and B region, start and limit
     - 0x2000, 0x2400
     - ring A and ring B regions, start 0, limit 0
   * - 2
     - write ``REPLAY_TIMEOUT``, ``REPLAY_TAGS``, ``REPLAY_MPS``, ``REPLAY_COMPARE`` as needed
     - 0x2802 to 0x2805
     - ``REPLAY_TAGS`` and ``REPLAY_MPS`` read back the value in force
   * - 3
     - write ``REPLAY_CONTROL`` = 1
     - 0x2800
     - run
   * - 4
     - poll ``REPLAY_STATUS`` bit 5
     - 0x2801
     - span found (both rings gave their first record)
   * - 5
     - drain the log (next section) while polling ``REPLAY_STATUS``
     - 0x2801
     - bit 0 running, then bit 1 done or bit 2 stopped by a link reset
   * - 6
     - write ``REPLAY_CONTROL`` = 0
     - 0x2800
     - stops replay and resets the emulator link

Replay is done once both rings have ended and every captured TLP is matched
or retired. The emulated endpoint may still send a late TLP after that, so we
keep draining the log until the endpoint has finished.

Mismatch log and counters
-------------------------

Every deviation is one log entry of seven words (format in the replay chapter,
Mismatch log entry). The host reads ``LOG_LEVEL`` (0x280E) and, while it is
not zero, burst-reads seven words from ``LOG_WORD0`` (0x2810). The read of the
seventh word removes the entry. Word 0 bits 31:26 give the class. A burst on an
empty log reads class 0 and removes nothing. ``IRQ_STATUS`` bit 0 (0x009) is
set while the log holds an entry, and with ``IRQ_ENABLE`` bit 0 set it drives
``irq_n_o``.

At the end of a run the counters of block 10 summarize it: ``ISSUED``,
``MATCHED``, ``COMPLETIONS_BUILT``, ``LOG_WRITTEN``, ``UNPAIRED`` and
``GAP_DISCARDS`` (0x280A to 0x280D, 0x2808, 0x2809). The capture counters are
those of the receivers (0x410 to 0x416 for A), the decoders (``RECORDS``,
``FILTER_DROPS``, ``RUNTS``, ``GAPS``, ``OVERFLOWS``) and the ring writers
above. The ``counters`` macro of the testbench reads all of them.

When something is wrong
-----------------------

.. list-table::
   :header-rows: 1

   * - What the host sees
     - Meaning and next step
   * - ``ID`` not ``50435452``
     - SPI wiring, mode or clock. Nothing else can be read.
   * - ``STATUS`` bit 0 clear
     - no PLL lock. The oscillator or its pin is wrong.
   * - ``STATUS`` bit 1 or 2 clear
     - a trace link is down. The receiver's ``STATUS`` and its ``DOWN_CLOCK``, ``DOWN_FRAME`` and ``DOWN_CRC`` counters give the reason. A stopped tap clock relocks within 10 us of its return without host action.
   * - Eye scan ``STATUS`` bit 6
     - the scan was aborted because the link went down during it. Scan again once the link is up.
   * - decoder ``GAPS`` or receiver ``RELOCKS`` rising
     - a tap reset or a clock stop during capture. The ring holds a gap event at that point, and replay logs ``GAP`` and goes on after it.
   * - ``OVERFLOWS`` not 0
     - the ring could not take the traffic for a while. The ring holds an overflow event with the count of lost items.
   * - ``STATUS`` bit 5 or 6
     - ring full in stop mode. Capture stopped at the end of its region.
   * - ``ECC_UNCORRECTABLE`` rising, checker ``RING_ERRORS`` not 0
     - the SRAM bus is dead or a data line is open. ``ECC_LAST_ADDRESS`` gives the last bad word, and a host read through block 7 shows the pattern. ``IRQ_STATUS`` bit 3 is set.
   * - ``HOST_STATUS`` bit 4
     - the SRAM domain is in reset (``STATUS`` bit 7). The access completed at once with no data.
   * - Checker ``STATUS`` bit 3
     - the check was aborted by a reset of the SRAM domain. Run it again.
   * - ``REPLAY_STATUS`` bit 3
     - the mismatch log is full (512 entries). Replay stalls, with its timers frozen, until the host reads entries.
   * - ``REPLAY_STATUS`` bit 2
     - the emulator reset the link. Replay stopped and logged ``LINK_RESET``.
   * - ``REPLAY_STATUS`` bit 6
     - the replay regions overlap an active capture ring. Replay did not start.
   * - ``REPLAY_STATUS`` bit 5 clear
     - a ring gave no record. Check the checker regions and the ring's ``BLOCKS_WRITTEN``.
