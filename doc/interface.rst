Interface specification
=======================

This document gives what can be seen at the image's ports and registers. The
formats behind the registers (records, rings, the record stream) are in the
specification.

Register map
------------

Registers are 32 bits wide and addressed by a 14-bit register index over SPI.
Bits 13:10 select a block. Unlisted bits read as zero and ignore writes.
Reading an unlisted register returns zero.

Block 0, global
~~~~~~~~~~~~~~~

======  ==================  ====  ============================================================
Index   Name                Type  Content
======  ==================  ====  ============================================================
0x000   ``ID``              RO    ``50435452``
0x001   ``VERSION``         RO    format version in bits 7:0 (1)
0x002   ``CONTROL``         RW    0 capture A run, 1 capture B run, 2 overwrite A, 3 overwrite B, 4 check A run, 5 check B run
0x003   ``STATUS``          RO    0 PLL locked, 1 link A up, 2 link B up, 3 capture A running, 4 capture B running, 5 ring A full, 6 ring B full, 7 SRAM domain in reset, 8 region A refused, 9 region B refused, 10 check A busy, 11 check B busy, 12 check region A refused, 13 check region B refused
0x004   ``TEST_RESET``      W1    0 core, 1 SRAM, 2 receiver A, 3 receiver B, 4 emulator link: writing 1 resets that domain alone, bits 1 to 4 for 16 cycles and bit 0 for the shorter core reset of the clock and reset plan
0x005   ``TIME_LOW``        RO    time base bits 31:0, and latches bits 47:32 for ``TIME_HIGH``
0x006   ``TIME_HIGH``       RO    latched time base bits 47:32
0x007   ``TIME_LOAD_LOW``   RW    preload value bits 31:0
0x008   ``TIME_LOAD_HIGH``  W     preload bits 47:32, and loads the time base
0x009   ``IRQ_STATUS``      RO    0 mismatch log not empty, 1 link A down, 2 link B down, 3 ECC uncorrectable, 4 ring A full, 5 ring B full
0x00A   ``IRQ_ENABLE``      RW    mask for ``IRQ_STATUS``; ``irq_n_o`` is asserted while any enabled bit is set
0x00B   ``BUILD_ID``        RO    first 32 bits of the commit that the image was built from
0x00C   ``BUILD_FLAGS``     RO    0 the image sources (``rtl/``, ``constraints/``) differed from that commit
======  ==================  ====  ============================================================

``STATUS`` bits 5, 6, 8, 9, 12 and 13 and ``IRQ_STATUS`` bits 4 and 5 hold until
that ring or check is started again.

Synthesis writes ``BUILD_ID`` and ``BUILD_FLAGS`` into the image from
``flow/build_id.py``, so a board team can tell which image is loaded. An image
built outside a git checkout reads commit 0 with bit 0 of ``BUILD_FLAGS`` set.

Blocks 1 and 2, receivers A and B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ====================  ====  =====================================================
Index   Name                  Type  Content
======  ====================  ====  =====================================================
0x000   ``DELAY_FRAME``       RW    delay steps 6:0 of the frame pair, loaded at every lock, reset value 11
0x001   ``DELAY_DATA0``       RW    the same for data pair 0, up to 0x004 for pair 3
0x008   ``CONTROL``           W1    0 relock, 1 start eye scan
0x009   ``STATUS``            RO    0 link up, 1 aligned, 2 scan busy, 3 scan done, 5:4 word offset, 6 scan aborted, 7 record FIFO overrun (held until a core reset)
0x010   ``CRC_ERRORS``        RO    records ended with a CRC error
0x011   ``FRAMING_ERRORS``    RO    records ended with a framing error
0x012   ``RELOCKS``           RO    completed locks
0x013   ``DOWN_CLOCK``        RO    link-down events by stopped clock
0x014   ``DOWN_FRAME``        RO    link-down events by invalid frame codes
0x015   ``DOWN_CRC``          RO    link-down events by CRC errors
0x016   ``RECORDS``           RO    records received
0x040   ``SCAN_MAP``          RO    eye scan pass map, 4 words per pair: index 0x040 + 4 x pair + word, pair 0 the frame pair, word 0 for delays 31:0
======  ====================  ====  =====================================================

Blocks 3 and 4, capture decoders A and B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Defined with the decoder (filter terms, default action, commit and counters).

Blocks 5 and 6, ring writers A and B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ======================  ====  ===================================================
Index   Name                    Type  Content
======  ======================  ====  ===================================================
0x000   ``REGION_BASE``         RW    first block of the ring, 10:0, held while the ring is active
0x001   ``REGION_BLOCKS``       RW    ring size in blocks, 11:0 (1 to 2048), held while the ring is active
0x002   ``BLOCKS_WRITTEN``      RO    blocks started in this capture
0x003   ``WRITE_POINTER``       RO    next word address, 20:0
0x004   ``RECORDS_WRITTEN``     RO    TLP and event records written in this capture, injected events and the end event included
0x005   ``BYTES_WRITTEN``       RO    ring bytes of those records, without block headers and the final padding
0x006   ``RECORDS_DISCARDED``   RO    records that arrived while the writer was not running
======  ======================  ====  ===================================================

Block 7, ring manager
~~~~~~~~~~~~~~~~~~~~~

======  ======================  ====  ===================================================
Index   Name                    Type  Content
======  ======================  ====  ===================================================
0x000   ``HOST_ADDRESS``        RW    word address 20:0 of the next host access
0x001   ``HOST_WDATA_LOW``      RW    write data bits 31:0
0x002   ``HOST_WDATA_HIGH``     RW    write data bits 63:32
0x003   ``HOST_CONTROL``        W1    0 post a read, 1 post a write, 2 auto-increment reads
0x004   ``HOST_STATUS``         RO    0 busy, 1 read data valid, 2 corrected, 3 uncorrectable, 4 failed (SRAM domain in reset), 5 stream underrun
0x005   ``HOST_RDATA_LOW``      RO    read data bits 31:0
0x006   ``HOST_RDATA_HIGH``     RO    read data bits 63:32
0x008   ``ECC_CORRECTED``       RO    corrected words read by the host or used by a ring check or replay
0x009   ``ECC_UNCORRECTABLE``   RO    uncorrectable words, the same way
0x00A   ``ECC_LAST_ADDRESS``    RO    address of the last word counted
======  ======================  ====  ===================================================

With auto-increment set, reading ``HOST_RDATA_HIGH`` posts a read of the next
address. Indices 0x100 to 0x1FF all read the stream window, which returns the
low half of the read data, then the high half, and then posts the next read,
so an SPI burst read starting at 0x100 streams up to 128 words of a ring. A
window read that finds no valid data sets the underrun bit, and the host then
reads more slowly. A host access posted while the SRAM domain is in reset
completes at once with the failed bit set.

Blocks 8 and 9, ring checkers A and B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each decompressor can decode a ring region and compute a CRC over the record
stream it produces, so a ring can be checked on the board without reading it
out.

======  ======================  ====  ===================================================
Index   Name                    Type  Content
======  ======================  ====  ===================================================
0x000   ``REGION_BASE``         RW    first block of the region, held while the check is active
0x001   ``REGION_BLOCKS``       RW    region size in blocks, held while the check is active
0x002   ``START_BLOCK``         RW    position of the first block to decode within the region, 11:0. The decoder takes the block number that it finds there and expects the following numbers in order
0x003   ``BLOCK_LIMIT``         RW    number of blocks to decode, or 0 to decode until an end event, for at most one pass over the region
0x004   ``STATUS``              RO    0 busy, 1 done, 2 end event seen, 3 aborted by a reset of the SRAM domain
0x005   ``RECORDS``             RO    TLP records decoded
0x006   ``STREAM_CRC``          RO    CRC-32 of the record stream
0x007   ``RING_ERRORS``         RO    ring error events
0x008   ``EVENTS``              RO    event records decoded, the decoder's own ring error events included
======  ======================  ====  ===================================================

Block 10, replay
~~~~~~~~~~~~~~~~

Replay reads ring A as the downstream source and ring B as the upstream
source through the two decompressors, with the region, start block and block
limit of blocks 8 and 9. While replay runs, the check run bits of ``CONTROL``
are ignored and the ring checkers see the same streams, so their counters and
stream CRCs stay valid. A replay start on a region that overlaps an active
capture ring is refused like a check start.

======  ======================  ====  ===================================================
Index   Name                    Type  Content
======  ======================  ====  ===================================================
0x000   ``REPLAY_CONTROL``      RW    0 run. Clearing it stops replay, and the emulator link is reset.
0x001   ``REPLAY_STATUS``       RO    0 running, 1 done, 2 stopped by a link reset, 3 log full, 4 link up, 5 span found, 6 region refused
0x002   ``REPLAY_TIMEOUT``      RW    rule 7 and hold timeout in ``emu_clk`` cycles, reset value 20,000
0x003   ``REPLAY_TAGS``         RW    usable host tags, 1 to 256 (0 or a value above 256 is taken as 32), reset value 32
0x004   ``REPLAY_MPS``          RW    maximum payload on the link in bytes, 128, 256 or 512 (any other value is taken as 512), reset value 512
0x005   ``REPLAY_COMPARE``      RW    1 leaves the requester ID out of the compare, bit 1 the completer ID
0x008   ``UNPAIRED``            RO    completions retired at pairing
0x009   ``GAP_DISCARDS``        RO    arrivals discarded after a ``GAP`` entry
0x00A   ``ISSUED``              RO    host requests issued
0x00B   ``MATCHED``             RO    upstream TLPs matched
0x00C   ``COMPLETIONS_BUILT``   RO    completions sent for emulated reads
0x00D   ``LOG_WRITTEN``         RO    entries written into the mismatch log
0x00E   ``LOG_LEVEL``           RO    entries in the log now, 0 to 512
0x010   ``LOG_WORD0``           RO    word 0 of the oldest entry, up to 0x016 for word 6 (see below)
======  ======================  ====  ===================================================

The counters are cleared when the run bit rises. A read of ``LOG_WORD0``
opens the oldest entry, ``LOG_WORD1`` to ``LOG_WORD6`` read the open entry,
and the read of ``LOG_WORD6`` removes it. With the log empty, ``LOG_WORD0``
reads as zero, which is no class, no entry is opened, and the other words read
as zero and remove nothing, even when an entry arrives during the burst. An
SPI burst read from 0x010 of seven words therefore reads one entry or none.
``REPLAY_TAGS`` and ``REPLAY_MPS`` read back the value in force.
``IRQ_STATUS`` bit 0 is set while the log is not empty.

Block 11, emulator link
~~~~~~~~~~~~~~~~~~~~~~~

Until replay runs, the image sends no TLP on the emulator link. It returns its
initial credits (3 posted, 8 non-posted, 3 completion) whenever the link leaves
reset, also before the first run and after every stop, and TLPs that arrive
before the run bit is set wait in the receive queues for replay, on a run after
a stop too. The receive side counts every beat, so the wiring can be checked
from the host. The counts are a snapshot taken every 256 ``emu_clk`` cycles and are
cleared by a reset of the ``emu_clk`` domain (board reset, ``emu_rst_n`` or
``TEST_RESET`` bit 4). A core reset clears only the copy that the host reads,
and the next snapshot fills it again.

======  ======================  ====  ===================================================
Index   Name                    Type  Content
======  ======================  ====  ===================================================
0x000   ``RX_BEATS``            RO    beats received with ``emu_rx_valid_i``
0x001   ``RX_TLPS``             RO    beats received with ``emu_rx_last_i``
0x002   ``RX_CHECKSUM``         RO    per beat, the 32-bit checksum is rotated left by one bit and XORed with the 16 data bits in bits 15:0
0x003   ``TX_CREDITS``          RO    credit pulses received, 8 bits per class, class 0 in bits 7:0
======  ======================  ====  ===================================================

The stream CRC is CRC-32/BZIP2 over these DWs per beat, most significant byte
first:

=======  ===========================================================================
Beat     DWs
=======  ===========================================================================
header   ``{8'h48, 11'b0, header_only, seq}``, ``{16'b0, stamp[47:32]}``, ``stamp[31:0]``, DW0, DW1, DW2, DW3
payload  the DW
end      ``{8'h45, 22'b0, status}``
event    ``{8'h56, 5'b0, event, arg}``, ``{16'b0, stamp[47:32]}``, ``stamp[31:0]``
=======  ===========================================================================

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

==========================================  ===================================================================
Meeting                                     Outcome
==========================================  ===================================================================
host SRAM access and capture writes         Capture writes always win and the host access waits for an idle
                                            cycle. A host read of a word that a writer is writing returns the
                                            old or the new word, and which one is free.
host SRAM access and ring checker reads     The checkers' reads go first, so a host access waits while a check
                                            runs (up to 1,468 core cycles in the ring manager's unit test).
two filter terms match one header           The lowest-numbered enabled term decides.
register write in the cycle of a commit     The write lands in the shadow set only and takes effect at the
                                            next commit.
commit requested while one is pending       The request stays one request. The copy takes the shadow set as it
                                            is at the record boundary.
capture or check start on a region that     The start is refused and the region-refused bit is set. The run
overlaps an active ring or checker region,  bit must be cleared and set again after the region is changed.
is empty or runs past block 2047            A ring stays active after its run bit is cleared until its
                                            running bit falls, and a check until its busy bit falls.
starts of two overlapping regions in one    They are taken in the order capture A, capture B, check A,
``CONTROL`` write                           check B. The first is admitted and the later one is refused.
write to ``REGION_BASE`` or                 The write is ignored while that ring or check is active, so the
``REGION_BLOCKS`` of an active region       region that later starts are compared with is the one in use.
checker run and SRAM reset                  The check stops with the aborted bit set and must be started
                                            again.
host access posted during an SRAM reset     It completes at once with the failed bit set.
host access posted while one is busy        It is ignored. The host must poll the busy bit.
stream window read before its data is       The read returns the old data and sets the underrun bit.
valid
test reset of the core domain during an     The frame is lost, and the SPI slave ignores it until chip select
SPI frame                                   goes high.
credit pulse in the cycle a TLP starts      The TLP uses a credit held before that cycle, and the new credit
                                            counts from the next cycle.
==========================================  ===================================================================
