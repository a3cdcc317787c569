PCIe trace recorder-replayer specification
==========================================

The image records both directions of a PCIe Gen1 x1 link as TLPs that a tap
chip forwards over two LVDS trace links. Each TLP is stamped with the time at
which it ended on the wire, filtered, compressed against recent headers from
the same requester and written into a ring in external SRAM. A decompressor per
direction reads a ring back, and the replay engine plays the host side of a
ring against an emulated endpoint over the emulator link. This document refines
the architecture into the rules that the RTL, the bit-exact model and the
testbenches are checked against. Where a figure here differs from the
architecture, this document is the reference. The units have chapters of
their own, listed at the end, which belong to this specification.

Link A carries host-to-endpoint traffic (downstream) and link B
endpoint-to-host traffic (upstream). Everything in the capture path exists
once per link, and the letters ``a`` and ``b`` in signal names select the link.

Units
-----

========================================  =====  ==========  ============================================
Unit                                      Count  Clock       RTL module
========================================  =====  ==========  ============================================
LVDS receiver, deskew, framing, CRC       2      rx, core    ``link_rx``
TLP decoder, timestamp, capture filter    2      core        ``capture_decoder``, ``time_base``
Header compressor and bit packer          2      core        ``header_compressor``
SRAM ring manager with ECC                1      sram, core  ``ring_manager``, ``sram_phy``
Decompressor                              2      core        ``decompressor``, ``stream_check``
Ordering scoreboard, 128 outstanding      1      core        ``replay_engine``
Tag remap, completion store, compare      1      core        ``replay_reads``, inside ``replay_engine``
Emulator link with credits                1      emu, core   ``emu_link``
Register bus, counters, mismatch log      1      core        ``spi_regbus``, ``register_file``, ``replay_log``
========================================  =====  ==========  ============================================


Trace link
----------

Requirements on the tap
~~~~~~~~~~~~~~~~~~~~~~~

The tap chip is outside the image, so the rules below are requirements on the
tap. The tap model in the testbench and the bit-exact model follow them.

* The tap stores each TLP and forwards it only once the link has accepted it.
  Nullified TLPs, data link layer replays and TLP prefixes are never forwarded,
  so the sequence numbers of forwarded TLPs in one direction are consecutive.
* Each forwarded TLP is one record (below), with the TLP's 12-bit data link
  sequence number and its forwarding delay.
* Records are separated by at least one idle word.
* The tap stops its forwarded clock while it is in reset.
* Every link word starts on a rising edge of the forwarded clock, which fixes
  how many words a clock stop loses in the receiver (section Clock stop).
* Each link has four data pairs, a clock pair and a frame pair, 600 Mb/s a
  pair, with the clock forwarded as a 300 MHz DDR clock centred in the data
  eye. Pair-to-pair skew at the FPGA balls is at most 400 ps. The 400 ps is the
  owner's assumed figure for the cables and is not yet measured.

Link words
~~~~~~~~~~

A link word is 4 bit times of every pair, so it carries 16 data bits
``d[15:0]`` and a 4-bit frame code ``f[3:0]``, one word per 150 MHz ``sclk``
cycle. Data pair ``k`` carries ``d[4k+3]``, ``d[4k+2]``, ``d[4k+1]``, ``d[4k]``
in that order in time, and the frame pair carries ``f[3]`` first.

=========  ==========  ========================================
Code       ``f[3:0]``  Meaning
=========  ==========  ========================================
IDLE       ``0011``    no record
START      ``0001``    first word of a record
BODY       ``0111``    every later word of a record
=========  ==========  ========================================

These are the three aperiodic 4-bit necklaces, so no rotation of one code
equals another code and no code is ``0000`` or ``1111``. In a steady stream of
any code, exactly one of the four bit offsets of the frame pair shows a valid
code, and at every legal change of code (IDLE to START, START to BODY, BODY to
IDLE, BODY to BODY) the three wrong offsets show no valid code. One word
therefore gives both the word type and the word alignment. The receiver locks
when one offset has shown valid codes on 4 consecutive words, and it never
waits for a record boundary. Every other frame pattern is invalid.

Idle words carry ``d = 5A5A``, so every data pair toggles on every bit while
the link is idle, which the eye scan relies on.

Records
~~~~~~~

A record is an even number of link words. Each pair of words makes one DW,
first word in the upper half (``DW = {word0, word1}``).

=============  ============================================================
DW             Content
=============  ============================================================
0 (prefix)     ``[31:20]`` sequence number, ``[19:0]`` forwarding delay
1 to 3 or 4    TLP header (3 or 4 DW, from Fmt bit 0)
next           payload DWs (Length DWs, 1024 for Length 0, when Fmt bit 1 is set)
next           ECRC, when TD is set
last           CRC-32 of the record
=============  ============================================================

The forwarding delay is the time in 10 ns units from the end of the TLP on the
PCIe wire to the START word of its record, saturating at ``0xFFFFF``.

The CRC is CRC-32/BZIP2 (polynomial ``04C11DB7``, initial value ``FFFFFFFF``,
no reflection, final XOR ``FFFFFFFF``) over the bytes of every DW from the
prefix to the last TLP DW, each DW taken most significant byte first. The
check value of the ASCII string ``123456789`` is ``FC891918``.

A record is 5 to 1031 DWs long. A minimum TLP of 3 header DWs is 10 link words
plus one idle word, 73.3 ns, which is the fastest record rate of a link.

Receiver
--------

Lock and link down
~~~~~~~~~~~~~~~~~~

After reset, or after the clock of a link returns, a sequencer in ``core_clk``
waits for the link clock to run, stops ``ECLKSYNCB``, resets ``CLKDIVF``,
restarts both, loads the delay lines of all five data and frame pairs in
parallel from their delay registers and then looks for word alignment. The
link is up once alignment holds. The lock budget from the first clock edge to
the link-up flag is 10 us, and the design target is 3 us.

A link goes down on any of these conditions:

* its ``sclk`` heartbeat is not seen in ``core_clk`` for 64 cycles (640 ns),
* 8 link words in a row carry invalid frame codes,
* 4 records in a row end with a CRC or framing error.

Every link-down event restarts the lock sequence.

Receiver output
~~~~~~~~~~~~~~~

The receiver hands records to the decoder in ``core_clk`` as a stream of beats
without back-pressure. The CRC DW is checked and not forwarded.

=================  =====  ==========================================================
Signal             Width  Meaning
=================  =====  ==========================================================
``rx_valid``       1      a beat is present this cycle
``rx_kind``        2      0 DW, 1 record end, 2 event
``rx_data``        32     the DW (kind 0)
``rx_first``       1      this DW is the prefix of a record (kind 0)
``rx_stamp``       48     with ``rx_first``: the record's stamp; with an event: time of the event
``rx_status``      2      with record end: 0 good, 1 CRC or framing error, 2 truncated
``rx_event``       2      with an event: 0 link down, 1 link up
``rx_reason``      2      with link down: 0 clock stopped, 1 invalid frame codes, 2 CRC errors, 3 reset
=================  =====  ==========================================================

A record is one ``rx_first`` DW, the other DWs up to the last TLP DW, and a
record end. A framing error (odd word count, a record under 5 DWs or over 1031
DWs, START inside a record, a word with an invalid frame code) ends the record
with status 1. When the link goes down inside a record, the receiver ends the
record with status 2 before it sends the link-down event.

A word with an invalid frame code ends its record at once. The record keeps
the words before it, under the rule below, and the BODY words that follow it
are ignored up to the next START. For example, a record whose thirteenth word
carries frame code ``0000`` ends after 12 words with its first 5 DWs and
status 1. Eight invalid words in a row therefore end the record with status 1
at the first of them, and the link-down event follows at the eighth without
a truncated record.

A DW is forwarded once the first word of the next DW has arrived, whatever
ends the record. With an even word count the last whole DW, normally the CRC,
is therefore held back. With an odd word count every whole DW is forwarded,
because it is not known which DW was meant as the CRC, and the half DW is
dropped. For example, a record that a tap reset cuts after 9 words ends with
its first 4 DWs and status 1. A record forwards at most 1,030 DWs, and a record
that forwards no DW gives no beat at all.

Clock stop
~~~~~~~~~~

When the forwarded clock of a link stops, the words in the receiver's
``sclk`` pipeline can never move, because their clock has stopped. The last
10 link words that reached the pins before the clock stopped are lost, and the
receiver behaves as if the link had ended before them:

* a record whose end, its closing IDLE word included, lies among the lost
  words ends with status 2 and keeps the DWs whose next word arrived,
* a record whose START lies among them is lost without trace except in the
  loss event.

For example, a record of 44 words followed by one idle word and the first 4
words of the next record loses its last 5 words. Its 39 received words give 19
DWs with status 2, and the next record is lost. A record that keeps fewer DWs
than its header is a runt for the decoder.

The count of 10 holds when the first bit of every word is sampled on a rising
edge of the forwarded clock, as with both taps of the testbenches. When words
begin on a falling edge, the count is 9 at word offset 3 and 10 at word
offset 1 (status bits 5:4 of the receiver).

Stamp
-----

``time_base`` is a 48-bit counter in ``core_clk`` that counts 10 ns ticks. A
Gray-coded copy is synchronized into each ``sclk`` domain, where the receiver
samples it at the START word of every record and subtracts the forwarding
delay. The stamp is therefore the time at which the TLP ended on the wire, in
the common time base of both directions, independent of the tap's queue and of
the FIFO latency behind the receiver.

The host can preload the time base. The Gray copy counts a free-running tick
that a preload never changes, so exactly one of its bits changes per tick, and
each receiver adds the difference between the time base and that tick in
``core_clk``. Every stamp is therefore exact in the time base before or after
a preload. The records that a receiver converts before the new difference
reaches it, about three cycles after the preload, keep the old time base.

The stamp error is 2 ticks plus the tap's own uncertainty of the forwarding
delay (1 tick for a tap that counts in 10 ns units), 3 ticks in all. Two stamps
of different directions that are no more than 3 ticks apart give no order.
Stamps are compared modulo 2^48, so ``a`` is later than ``b`` when
``(a - b) mod 2^48`` is between 1 and 2^47 - 1.

Decoder and capture filter
--------------------------

The decoder takes the receiver's beats one a cycle, checks sequence numbers,
pads truncated records, applies the capture filter and passes records to the
compressor through a record FIFO.

Sequence numbers
~~~~~~~~~~~~~~~~

The decoder keeps the sequence number it expects next. Every record, good or
not, advances it by one, because a record with a CRC error still used up a
number on the link even when its own copy of the number is corrupt. Only a
good record's own number is compared. When a good record's number differs from
the expected one, the decoder sets the expected number to the record's number
plus 1 and sends a sequence-gap event right after the record, with the number
of TLPs lost, ``(seq - expected) mod 4096``, and the record's stamp. The gap
event follows the record rather than preceding it, because the record's status
is known only at its end and holding the record back would stall the records
behind it. After a link-up event, an overflow and a reset, the expected number
is unknown, and the first good record sets it without a check.

As an example, after good record 4, records 5 and 6 with CRC errors and good
record 7 give no gap event. After good record 4 and good record 9, record 9 is
followed by a gap event with argument 4.

Declared length
~~~~~~~~~~~~~~~

The declared length of a TLP is its header DWs (3, or 4 when Fmt bit 0 is set),
plus Length DWs (1024 for Length 0) when Fmt bit 1 is set, plus one ECRC DW
when TD is set. A record end that comes before the declared length is reached
makes the decoder pad the record with zero DWs to its declared length. DWs
beyond the declared length are dropped. In both cases a good status becomes
status 1, and a truncated record stays truncated. A record that ends before its
header is complete cannot be coded, so it is discarded and counted as a runt.

Capture filter
~~~~~~~~~~~~~~

The filter has ``FILTER_TERMS`` terms, 16 in the image. A term compares the
first four header DWs ``H[127:0]`` (DW0 in bits 127:96, and DW3 taken as zero
for a 3 DW header) with a value under a mask, and matches when
``((H ^ value) & mask) == 0``. The lowest-numbered enabled term that matches
decides the action, and the default action covers a record that no term
matches.

======  =============  ===========================================
Action  Name           Effect
======  =============  ===========================================
0       record         the whole record goes to the ring
1       header only    the payload and ECRC are left out
2       drop           nothing goes to the ring, the drop counter counts
3       (reserved)     treated as record
======  =============  ===========================================

The terms and the default action are written into shadow registers. A write
to the commit register sets a commit request. The decoder copies every shadow
register into the active set in one cycle at the next record boundary (before
the header beat of the next record is filtered, or at once while no record is
in progress), clears the request and sends a filter-change event with the
8-bit generation number, which counts commits.

Overflow
~~~~~~~~

The decoder decides at a record's header whether the record fits in its record
FIFO and drops the whole record when it does not. The exact admission rule and
the FIFO sizes are given in the decoder chapter. A receiver event, a filter
event or the gap event of a record that the filter drops is lost in the same
way when it finds no room.

Lost items are counted from the first loss after the last stored item, and
the count, saturated at 65,535, goes out as one overflow event with the stamp
of the last item lost. The event is placed after every item that the decoder
stored before the first of these losses and before every item stored after
the last one. It therefore goes out just before the next item that the
decoder stores (a record, a receiver event, a filter event or the gap event
of a record that the filter drops), or just before the ring's end event when
capture stops first. A loss that directly follows another loss joins its
count, and a loss after a stored item starts a new one, so the overflow
events of a ring depend only on which items were lost and never on when the
FIFO found room again. A loss reaches the ring also when no record follows it
before capture stops, or when the filter drops every record after it.

As an example, records 10 to 14 are dropped for lack of room, the filter
then drops records 15 to 30 without a sequence gap, and capture stops. The
ring holds record 9, an overflow event with argument 5 and the stamp of
record 14, and the end event. Had record 31 been stored, the overflow event
would have come just before it, with the same argument and stamp.

Record stream
~~~~~~~~~~~~~

The decoder feeds the compressor, and the decompressor later reproduces, the
same stream of beats, with valid and ready.

===================  =====  ========================================================
Signal               Width  Meaning
===================  =====  ========================================================
``rec_valid``        1
``rec_ready``        1      from the consumer
``rec_beat``         2      0 header, 1 payload DW, 2 record end, 3 event
``rec_header``       128    header beat: DW0 in ``[127:96]``, DW3 zero for a 3 DW header
``rec_stamp``        48     header and event beats
``rec_seq``          12     header beat
``rec_header_only``  1      header beat: payload and ECRC left out
``rec_data``         32     payload beat
``rec_status``       2      record end: 0 good, 1 CRC or framing error, 2 truncated
``rec_event``        3      event beat: event code (table below)
``rec_event_arg``    16     event beat: argument
===================  =====  ========================================================

A TLP record is a header beat, exactly its payload DWs (none when
``rec_header_only`` is set, else the declared length less the header), and a
record end.

=====  ============  ================================  ==========================
Code   Event         Argument                          Source
=====  ============  ================================  ==========================
0      loss          ``[1:0]`` link-down reason        receiver link down
1      relock        none                              receiver link up
2      sequence gap  TLPs lost, 12 bits                decoder
3      filter        generation, 8 bits                decoder commit
4      overflow      records dropped, 16 bits          decoder
5      end           none                              capture stopped
6      ring error    none                              decompressor only
7      (reserved)
=====  ============  ================================  ==========================

Ring format
-----------

Blocks
~~~~~~

A ring is a whole number of 8 KB blocks (1,024 words of 64 bits). The first
two words of every block are its header. Records are written as one byte
stream that runs from byte 16 of a block to byte 8191 and goes on at byte 16
of the next block in ring order, so a record can span a block boundary. Byte
``k`` of a block is bits ``[8(k mod 8)+7 : 8(k mod 8)]`` of word ``k div 8``.

==========  ========  ==============================================================
Word        Bits      Field
==========  ========  ==============================================================
0           63:32     sync pattern ``54524345``
0           31:0      block number, counted from the start of the capture
1           47:0      reference stamp
1           60:48     byte offset of the first record that starts in the block, 0 for none
1           61        direction, 0 for link A, 1 for link B
1           62        void: the block's records are not valid, decoding resumes at the next block
1           63        0
==========  ========  ==============================================================

A block is void when writes to it were lost in a reset of the SRAM domain. The
ring writer then rewrites the first burst of the block it is writing with the
void bit set and goes on at the next block with a loss event (reason 3) as its
first record. Bursts that the ring manager had taken but not yet written can
lie in the block before, so the ring manager also sets the void bit in word 1
of every block that holds such a burst, leaving the other fields of the word
as they were. Every block with a lost burst is therefore void. A
decoder that meets a void block, or a sync pattern or block number that is not
the expected one, abandons the record in progress, sends a ring error event
and resumes at the first record of the next good block.

The reference stamp is the stamp of the last record that started before the
block, or the capture's start time for its first block. A record starts in a
block when its first byte lies in it, including the case where the previous
record ends exactly at the end of the block before. Because every record's
length is known once its header is coded, the first-record offset is known
when the block is started, and the header is written first.

Header history
~~~~~~~~~~~~~~

Each direction keeps a history of 1,024 entries. An entry holds a valid bit, a
key of 18 bits and the last header of that key (4 DWs, DW3 zero for a 3 DW
header). The key is the TLP class and the source ID, which is DW1 bits 31:16 in
both requests (requester ID) and completions (completer ID).

=====  ==========  =======================================================================
Class  Name        Rule on DW0 (Fmt in bits 31:29, Type in bits 28:24)
=====  ==========  =======================================================================
2      completion  Type bits 4:1 are ``0101``
0      posted      Type bits 4:3 are ``10`` (messages), or Type is ``00000`` with Fmt bit 1 (memory write)
1      non-posted  any other TLP
=====  ==========  =======================================================================

The entry index is ``(src[9:0] ^ (src[15:10] << 4) ^ (class << 4)) & 0x3FF``.
The history is direct mapped. Every TLP record writes its key and header into
its entry and sets the valid bit, whatever its status, its filter action or the
coding chosen. The valid bits are cleared together when a capture starts, when
a record starts in a new block (before that record is coded), and after a loss
event. Both the compressor and the decompressor apply exactly these rules, so
their histories never diverge.

Before a header is coded against its entry, the entry is turned into a
prediction. When the entry holds a memory request (Fmt bit 2 clear and Type
``00000`` or ``00001``), the prediction advances the entry's address by the
entry's Length in DWs (1024 for Length 0), modulo the address width: DW2 bits
31:2 for a 3 DW header, and ``{DW2, DW3[31:2]}`` for a 4 DW header. Every other
field of the prediction equals the entry. A stream of sequential DMA writes or
reads therefore predicts its own next address.

Record coding
~~~~~~~~~~~~~

A record is a bit string. A field of ``w`` bits with value ``v`` adds ``v[0]``
first and ``v[w-1]`` last. Bit ``i`` of the stream from the record's first byte
is bit ``i mod 8`` of byte ``i div 8``. Every record ends with zero bits up to
the next byte boundary, so the next record starts on a byte.

A TLP record has these fields, in order:

==============  ============  ==========================================================
Field           Bits          Content
==============  ============  ==========================================================
kind            1             0
stamp select    2             0, 1, 2, 3 for a delta of 8, 16, 24 or 48 bits
stamp delta     8 to 48       ``(stamp - previous stamp) mod 2^48``
sequence        1 or 13       0 when the sequence is the previous one plus 1, else 1 and the 12-bit number
header only     1             the filter action was header only
mode            1             0 literal header, 1 header coded against the history
header          see below
payload         32 each       the payload and ECRC DWs as received, unless header only
status          2             0 good, 1 CRC or framing error, 2 truncated
padding         0 to 7        zeros
==============  ============  ==========================================================

The stamp delta is signed for the 8, 16 and 24-bit selects, so a select of 0
covers deltas from -128 to 127. The encoder uses the smallest select that holds
the delta, and the 48-bit select holds any delta. The previous stamp is that of
the last TLP or event record, or the block's reference stamp for the first
record that starts in a block. The sequence field compares with the last TLP
record. It is the 13-bit form for the first TLP record that starts in a block,
after a loss, relock or overflow event, and for any sequence that is not the
previous one plus 1.

A literal header is DW0 to DW2, and DW3 when Fmt bit 0 is set, 32 bits each. A
coded header starts with the entry it was coded against, because the decoder
cannot know the key before it has decoded the header. It is a single 0 bit when
the entry is the one that the previous TLP record used (since the last clear of
the history), and otherwise a 1 bit and the 10-bit entry index. Then comes a
4-bit DW mask, bit ``j`` set when DW ``j`` differs from the
prediction, then for each set bit in ascending order a 4-bit byte mask, bit
``b`` set when byte ``b`` (bits ``8b+7:8b``) of that DW differs, then the new
values of the differing bytes of that DW in ascending order, 8 bits each. The
encoder codes the header when the entry is valid, its key equals the record's
key, and the coded form, entry field included, is shorter than the literal
one. Otherwise the header is literal. The previous entry used is forgotten
whenever the history is cleared, so the first coded header after a clear always
carries its index. Every TLP record, literal or coded, makes its own entry the
previous entry used.

An event record has these fields:

==============  ============  ==========================================================
Field           Bits          Content
==============  ============  ==========================================================
kind            1             1
event           3             event code from the record stream table
stamp select    2             as for a TLP record
stamp delta     8 to 48       as for a TLP record
argument        0 to 16       loss 2, sequence gap 12, filter 8, overflow 16, others 0
padding         0 to 7        zeros
==============  ============  ==========================================================

As an example, a 3 DW memory write of 16 bytes that follows a write of the
same length by the same requester to the preceding 16 bytes, 127 ns later,
codes as 1 + 2 + 8 + 1 + 1 + 1 + 1 + 4 bits of header, 128 bits of payload
and 2 bits of status, 149 bits in 19 bytes, against 36 bytes and an idle word
on the tap link.

A TLP record in the ring is never longer than its record on the tap link
together with the idle word that must follow it. The worst case is a 4 DW
literal header with a 48-bit stamp delta and a 13-bit sequence field, 196 bits
or 25 bytes before payload, against 26 bytes of prefix, header, CRC and idle
word on the link. A ring therefore never takes more than its link's rate.

Capture start and stop
~~~~~~~~~~~~~~~~~~~~~~

A capture starts at the first block of its ring region with block number 0,
the reference stamp equal to the time base at start, and an empty history.

When capture is stopped, the compressor keeps taking the decoder's record
stream until, since the last record or event it took, it has seen 16 cycles
at a record boundary in which it could have taken one and nothing was
offered, or until it has taken 64 records and events since the stop,
whichever comes first. It then
finishes the record in progress, writes an end event record stamped with
``time_now``, pads the last word with zero bytes and the last burst with zero
words. Items that the decoder offers after the end event are discarded and
counted. Every item that the decoder holds when capture stops, and an
overflow count that waits in it, therefore reaches the ring ahead of the end
event. The 16 cycles are more than the few cycles that the decoder needs to
store an overflow event on its own once the items ahead of it have left. The
64 items are more than the 48 that its record FIFO can hold (16 entries, each
with an overflow event ahead and a gap event behind). Records that the link
delivers while the compressor drains go into the ring as well, so a stop
under traffic can keep a few records that ended on the wire after it.

A decoder stops at an end event. A decoder that is given no block limit
stops after one pass over its region, the number of blocks in the region
counted from its start block, if it has found no end event by then, and
sends one ring error event. A ring that has lost its end event is therefore
read once and reported, never circled. A decoder that reaches its block limit
before an end event ends the record in progress as truncated and sends one ring
error event, as at the end of a pass. The ring holds blocks ``n mod size``
of its region. In stop mode capture stops when the next block would
overwrite block 0 of the capture, and in overwrite mode it goes on.

The default regions are the lower and upper 8 MB of the SRAM pair, 1,024
blocks each. At the worst-case capture rate of 2.2 Gb/s a direction (275 MB/s
of ring bytes, since a ring record is never longer than its link record), an
8 MB ring holds 30.5 ms. When capture and replay share the SRAM, each of the
four regions is at most 4 MB, and a capture ring then holds about 15 ms.

Regions are set in whole blocks, so every region is block-aligned. A capture
or check start is refused, and its region-refused bit set, when the region has
no blocks, runs past the last block of the SRAM pair (block 2047) or overlaps
an active region. A ring is active from its start until its writer has
stopped, which is after the drain, the record in flight and the end event once
the run bit is cleared, and a check is active while it is busy. Starts in one register
write are taken in the order capture A, capture B, check A, check B, so of two
overlapping regions the first is admitted and the other refused. The region
registers of an active ring or check ignore writes, so a start is always
compared with the regions in use.

Internal ring interfaces
------------------------

Ring writes
~~~~~~~~~~~

Each compressor writes its ring through a write client of the ring manager in
``core_clk``. The ring manager groups words into bursts of 8. The client always
writes whole bursts in address order, each starting at an address that is a
multiple of 8.

==================  =====  ============================================
Signal              Width  Meaning
==================  =====  ============================================
``wr_valid``        1
``wr_ready``        1      from the ring manager
``wr_addr``         21     word address in the SRAM pair
``wr_data``         64     the word
==================  =====  ============================================

Ring reads
~~~~~~~~~~

Each decompressor reads through a read client in ``core_clk``. A request names
one burst. The ring manager issues a burst only while the client's return FIFO
has room for it, and read data returns in request order.

========================  =====  ============================================
Signal                    Width  Meaning
========================  =====  ============================================
``rd_req_valid``          1
``rd_req_ready``          1      from the ring manager
``rd_req_addr``           18     burst address, word address bits 20:3
``rd_valid``              1      a word returns
``rd_data``               64     corrected data
``rd_error``              1      the word had an uncorrectable error
``rd_corrected``          1      the word had a corrected error
``rd_ecc_report``         1      from the decompressor: a word that the decode used had an error
``rd_ecc_uncorrectable``  1      with ``rd_ecc_report``: 1 uncorrectable, 0 corrected
``rd_ecc_address``        21     with ``rd_ecc_report``: the word's address
========================  =====  ============================================

A decompressor keeps up to three bursts in flight and fetches past the end
of a ring, where the SRAM can hold anything, for example its power-up
contents. The ring manager therefore counts a reader's ECC errors only from
``rd_ecc_report``, which the decompressor sends once the decode has used the
word, in the order in which it took the words and at most one a cycle. A word
taken while the decode looks for a block header or for the first record of a
block is used at once. The words of a broken block that it skips after the
break are never used, because the rest of a void block is never written.
A record word and the header words of the block that the records run into
are used when the parser takes a bit of that word or of a later one, or runs
out of bits because the feeder stopped at that word. A word behind the end
event is therefore never counted. An uncorrectable record word breaks the
stream when the feeder takes it, and it is counted once the parser runs out
of bits in front of it. A bad word behind the end event changes neither the
stream nor the counters.

Decompressor output and the fork
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each decompressor sends its record stream to its ring checker and, while
replay runs, also to the replay engine. The top level forks the stream with
one flag per consumer, which is set when that consumer takes the beat. A beat
leaves the decompressor once both consumers have it, and each consumer sees
every beat exactly once and in order. When replay is not running, the checker
alone takes every beat. A decode that stops or is reset withdraws its beat,
the flags clear with the valid, and the first beat of the next decode reaches
both consumers.

The fork decides from flip-flops only, because the engine sits 40 to 50
columns from the decompressors:

===================  ===============================================================
Signal at the fork   Source
===================  ===============================================================
checker ready        flip-flop in ``stream_check``, set from its next DW count
engine ready         flip-flop in the engine's skid buffer, set from its next state and
                     the run bit, gated only by the core reset
replay bit           registered at each fork, in the same cycle as the engine's own copy
decompressor valid   valid flip-flop of the head slot, masked by the clear and run registers
===================  ===============================================================

Both readies keep their cycle-exact meaning. The checker is ready when at most
one DW waits in its serializer, and the engine when its spare entry is empty
and its run bit is set. The consumers' ready only moves the decompressor's
slot flags and head pointer. The decompressor has two output slots that take
beats in turn, and each slot loads from the parser whenever it is empty, so no
ready reaches the slots' 244 data enables. The record fields leave through a
multiplexer on the head. A beat leaves every cycle when both consumers are
ready, so the engine can still take one beat a cycle.

The run bit passes a register at the decompressor's port. A decode starts one
cycle later than it would from the bit itself. After the bit falls, a beat can
still be taken in that cycle and in no later one, because the output valid is
masked with the registered bit.

Register bus
~~~~~~~~~~~~

The SPI slave drives one register bus in ``core_clk``. The bus is divided into
blocks of 1,024 registers, selected by ``reg_addr[13:10]``. Each capture
decoder decodes its own block, because it holds the filter's shadow registers.
``register_file`` decodes every other block and drives the other units'
settings as plain signals. A decoder returns read data on the cycle after its
``reg_read`` and the register file four cycles after it, and a read never
waits on another clock domain. The top level registers the bus once on its way
to each of the three places that decode it (the register file and the two
decoders), because one copy across the die did not fit the clock. The
register file picks each word next to the unit that holds it and merges the
groups in a later cycle, and it brings the decoders' and replay's read data to
the same latency, so the SPI slave samples read data five cycles after it
raises ``reg_read`` (``spec_spi.rst``).

=====  ===========================================================
Block  Content
=====  ===========================================================
0      identification, global control and status, time base, test resets, interrupt
1, 2   link A and B receivers: delays, status, counters, eye scan
3, 4   capture decoders A and B: filter terms, default action, commit, counters
5, 6   ring writers A and B: region, mode, start and stop, pointers
7      ring manager: ECC counters, host SRAM access
8, 9   decompressors A and B: region, start, record and CRC check
10     replay (reserved)
11     emulator link (reserved)
12     mismatch log (reserved)
=====  ===========================================================

==================  =====  ============================================
Signal              Width  Meaning
==================  =====  ============================================
``reg_write``       1      write strobe, one cycle
``reg_read``        1      read strobe, one cycle
``reg_addr``        14     register address (32-bit registers)
``reg_wdata``       32
``reg_rdata``       32     from the selected unit (latency above)
==================  =====  ============================================

Chapters
--------

=========================  ==============================================================
File                       Content
=========================  ==============================================================
``spec_receiver.rst``      receiver: lock sequencer, alignment, delay loading, eye scan, CDC of records and stamps
``spec_decoder.rst``       decoder and filter: pipeline, header budget, admission rule, register block 3 and 4
``spec_compressor.rst``    compressor and packer: pipeline, history access, block crossing, ring modes
``spec_ring.rst``          ring manager: SRAM interface, arbitration, ECC code, host access, SRAM reset
``spec_spi.rst``           SPI frames and timing
``spec_crossings.rst``     every clock crossing with its bound, and the reset of each domain alone
``spec_model.rst``         the bit-exact model, its interpretations of this document and the ratios
``spec_replay.rst``        replay rules, the emulator link protocol, the mismatch log and the Murphi models
=========================  ==============================================================
