Header compressor and bit packer
================================

``header_compressor`` takes one direction's record stream from the capture
decoder, codes every record into the ring format of the specification
(section Ring format) and writes the ring through the ring manager's write
client. It runs in ``core_clk``. The parameter ``DIRECTION`` (0 for link A,
1 for link B) goes into bit 61 of every block header.

The unit has three parts. The coder is an eight-stage pipeline that codes one
header at a time against the header history. The bit packer appends the
coded fields and the raw payload to the ring byte stream and cuts it into
64-bit words. The ring writer puts the words into 8 KB blocks, adds the two
header words of each block and writes whole 8-word bursts.

===========================  ==========================================================
File                         Content
===========================  ==========================================================
``rtl/header_compressor.v``  capture control, input, coder pipeline, record queue, emitter
``rtl/header_history.v``     history entries (block RAM) and valid bits
``rtl/bit_packer.v``         chunk to word packing
``rtl/ring_writer.v``        blocks, block headers, bursts, void blocks, ring pointer
===========================  ==========================================================

Ports
-----

=======================  =====  ====  ===========================================================
Port                     Width  Dir   Meaning
=======================  =====  ====  ===========================================================
``core_clk``             1      in
``core_rst``             1      in    synchronous, active high; ``rec_ready`` is low while it is asserted
``rec_*``                -      in    record stream of the specification, ``rec_ready`` out
``run``                  1      in    level: a rising edge starts a capture, a falling edge stops it
``overwrite``            1      in    0 stop mode, 1 overwrite mode, sampled at start
``region_base``          11     in    first block of the ring in the SRAM pair, sampled at start
``region_blocks``        12     in    ring size in blocks, 1 to 2048, sampled at start
``time_now``             48     in    time base, reference stamp of block 0 and stamp of injected events
``sram_gap``             1      in    one-cycle pulse: the SRAM domain was reset alone, with ``wr_ready`` low
``running``              1      out   a capture is active or still draining
``ring_full``            1      out   stop mode reached the end of the region, cleared at start
``blocks_written``       32     out   blocks started in this capture, void blocks included
``write_pointer``        21     out   word address of the next word the writer places
``records_written``      32     out   TLP and event records coded in this capture, injected ones included
``bytes_written``        32     out   ring bytes of those records (block headers and final padding excluded)
``records_discarded``    32     out   record and event beats dropped because no capture could take them
``wr_valid``             1      out   ring write client, whole bursts of 8 words at aligned addresses
``wr_ready``             1      in
``wr_addr``              21     out
``wr_data``              64     out
=======================  =====  ====  ===========================================================

``rec_ready`` comes from a one-entry skid buffer at the input, so the decoder
never sees a ready that depends on the compressor's own state in the same
cycle. The ready has a flip-flop of its own, an inverted copy of the skid
buffer's valid flag, so the placer can put it by the decoder's reader. The
compressor still takes one header every five cycles, but the spacing of headers
at the port can vary from two to six cycles while the skid buffer fills and
drains.

Coder pipeline
--------------

A header or event beat is accepted into stage 1 at most once every 5 cycles,
and only while fewer than three records wait between the input and the
emitter. Payload and record-end beats go straight into a 32-entry payload
FIFO and are taken at one a cycle, so the header path does not hold up the
payload.

=====  ==================================================================================
Stage  Work
=====  ==================================================================================
1      class, key and entry index, history read address, stamp delta, sequence compare
2      stamp select and first chunk, history entry arrives, valid word read
3      block start, history clear, history write-back, hit, entry field, address sums
4      prediction of DW2 and DW3, byte mask of the header against the prediction
5      coded length, byte compaction per DW
6      mode, record length in bytes, piece pairs
7      ring position, block descriptor, stop-mode end of ring, counters
8      coded header assembly, push into the 4-entry record queue
=====  ==================================================================================

The history is read in stage 1 and written back in stage 3. Because the next
header enters stage 1 at least 5 cycles later, its read always sees the
write, so the history needs no bypass. Three further dependencies run from
one record to the next, and each closes within the 5 cycles:

* the stamp delta and the sequence compare use the previous record's stamp
  and sequence, which stage 1 updates;
* whether a record is the first one to start in its block follows from the
  previous record's ring position, which stage 7 updates, and the next record
  looks at it in its stage 3 (7 + 1 = 3 + 5);
* the stop-mode end of ring, also set in stage 7, kills a record that was
  accepted behind the last one that fits.

The history clear at a block start happens in the record's own stage 3, in
the same cycle as its write-back. The valid bit that the record read one
cycle earlier is masked with the block-start flag, and the write-back wins
over the clear.

The 62-bit address of a 4 DW prediction is added in two halves. Stage 3 adds
the Length to the low 31 bits and increments the upper 31 bits, and stage 4
selects the upper half by the carry before comparing. The 30-bit 3 DW address
is added in one piece.

Valid bits
~~~~~~~~~~

The entries (18-bit key and 128-bit header) sit in 9 DP16KD blocks of
1,024 x 18. The 1,024 valid bits are kept as 32 words of 32 bits in
distributed RAM, each word behind a stale flop. A clear sets all 32 stale
flops in one cycle, a stale word reads as zero, and the write-back of a
record rewrites its whole valid word from the value read two cycles before,
which clears the flop. This behaves exactly like 1,024 valid flops cleared in
one cycle and saves about 1,900 LUTs of select and set logic (3,971 LUT4
against 6,383 for the flop version of the same design).

Record queue and emitter
~~~~~~~~~~~~~~~~~~~~~~~~

The record queue holds the coded parts of up to four records. The emitter
sends them to the packer as chunks of at most 64 bits, one chunk a cycle.

===========  =======================================================  ============
Chunk        Content                                                  Bits
===========  =======================================================  ============
first        kind, stamp select, stamp delta (events: kind, code,     11 to 54
             select, delta)
second       sequence, header only, mode (events: argument)           0 to 16
header 1     header field bits 63:0                                   up to 64
header 2     header field bits 127:64, when the field is longer       up to 64
payload      one payload or ECRC DW                                   32
status       record status, then padding to the next byte             2
===========  =======================================================  ============

A record without payload takes 4 or 5 chunks, so back-to-back minimum
records leave at one every 5 cycles, and a record with ``n`` payload DWs takes
at most ``5 + n`` cycles. On the tap link the same record takes
``(11 + 2n) / 1.5`` core cycles, so the compressor is faster than its link
for every record length.

Bit packer
----------

The packer keeps a 6-bit fill count and a 64-bit accumulator. A chunk is
shifted left by the fill count and merged, and a word leaves whenever the
fill passes 64. The only loop is the 7-bit sum of fill, chunk length and
alignment padding. The shift itself is split into a byte shift and a bit shift
in two pipeline stages, so the 128-bit barrel shifter is never on a single
cycle's path. A chunk can ask for byte alignment (end of a record) or word
alignment (end of a capture). The packer cannot stall. The emitter sends a
chunk only while the writer's word FIFO has 6 free places, which covers the
chunk register, the three packer stages and one cycle of flag delay.

Blocks and the ring pointer
---------------------------

The writer places data words at words 2 to 1023 of each block. Stage 7 of the
coder knows every record's length, so it computes the block header of the
next block whenever a record reaches the end of a block: the reference stamp
is that record's stamp, and the first-record offset is where the next record
will start, or 0 when the record is the end event. These descriptors wait in
a 4-entry FIFO. When the first data word of a new block arrives, the writer
takes the next descriptor and stages header words 0 and 1 ahead of it. A
record that ends exactly at byte 8191 therefore starts no block. The next
block starts with the next record, at offset 16.

Four burst slots of 8 words (distributed RAM) decouple the packer from
``wr_ready``. A burst is written only once it is complete, and its 8 words go
out on consecutive accepted cycles at increasing addresses. A slot is freed
when its last word has been accepted. Block ``n`` of the capture is written
at block ``region_base + (n mod region_blocks)``.

``write_pointer`` is the address of the next word in ring order. After a
capture has stopped it is the word after the padded last burst, so a host
that reads up to the pointer gets every burst whole. When that burst ends a
block, the pointer is word 0 of the next block, which is ``region_base`` at
the end of the region. After a void block's first burst has been rewritten,
it is word 0 of the block after the void one.

In stop mode the capture ends when the next block would be block 0 of the
capture again. The record that crosses the end of the last block is written
up to the block end, its remainder and every later record are dropped, no
end event is written, and ``ring_full`` is set. In overwrite mode the block
numbers keep counting and the writer wraps to ``region_base``.

Capture start and stop
----------------------

A rising edge of ``run`` starts a capture once the previous one has drained:
``region_*`` and ``overwrite`` are sampled, the history is cleared, block 0 gets
the reference stamp ``time_now``, and the first record starts at offset 16.
Beats that arrive before the capture has started, or after it stopped, are
consumed and counted in ``records_discarded``.

When ``run`` falls, the compressor drains the decoder before it ends the
ring. It keeps taking records and events until 16 quiet cycles have passed
since the last one it took, or until it has taken 64 since the stop. A quiet
cycle is one at a record boundary in which the compressor could take a record
and none is offered. Cycles in which the write port or the pipeline holds the
compressor up are not quiet, so a stop that comes while the ring is held
waits for the decoder's queue. The compressor then injects an end event
stamped with ``time_now``, pads the last word with zero bytes and the last
burst with zero words, and ``running`` falls when the last burst has been
accepted.

SRAM domain reset
-----------------

An ``sram_gap`` pulse is held until the next record boundary of the input.
The compressor then injects a gap mark, followed 5 cycles later by a loss
event (reason 3) stamped with ``time_now``. At the gap mark the packer drops
its partial word and the writer drops its unfinished burst, then writes the
first burst of the current block again: header word 0, header word 1 with
the void bit set, and six zero words. The current block is the block of the
next byte, which may be a block with nothing written yet when the previous
record ended exactly at its start. The void header's first-record offset is 0
when no record started in the block. The loss event then starts the next
block at offset 16, with the last record's stamp as reference stamp. A pulse
that arrives while an earlier one is still waiting is merged with it. An SRAM
domain reset lasts 16 cycles, so two resets are never merged.

The writer also acts on the pulse itself, in the cycle it arrives. The ring
manager has flushed every word it took since its last burst that reached the
SRAM, and its staging buffer counts words from the first one after the flush
to find burst boundaries and burst addresses. The writer therefore drops the
word on its port and offers the burst in flight again from word 0, followed
by the bursts behind it. A burst continued from its middle would shift every
later burst of that ring by the words lost, so each one would go to an
address taken from the wrong words (in the top-level case ``r6_sram_reset``,
ring A's later bursts all landed on word 0 of the SRAM, over the start of
block 0). Sending a burst twice is harmless, because it writes the same
words to the same addresses.

Only the burst in flight is offered again. A burst that the ring manager
took in full but had not yet issued to the SRAM is lost. Counting the FIFO
crossing, the staging buffer, one waiting burst and the reset's own delay to
the pulse, that can be a burst completed up to about 25 ``core_clk`` cycles
before the pulse (our estimate, not measured). When such a
burst belongs to an earlier block than the one the gap voids, that block
keeps a hole that no void bit marks. This happens only when a record
crosses into a new block between the reset and the next record boundary, or
the packer has already moved on to a new block, and it is not handled.

Decisions on the specification
------------------------------

The following points are not fixed by the specification. The bit-exact model
makes the same choices where it covers the case.

* The block that a gap voids, the zero data words of its rewritten first
  burst, its offset of 0 when no record started in it, and the reference
  stamp of the block after it follow the model's ring writer. Words behind
  the first burst of a void block are not defined.
* The loss event of a gap and the end event carry ``time_now`` at the moment
  they are injected.
* The stop-mode end of ring is not modeled. The testbench takes the model's
  unbounded ring and cuts it at the end of the region, which is what the RTL
  does.
* End, ring error and reserved events in the input stream are dropped and
  counted as discarded, because the decoder never sends them and the model
  refuses to code them.
* The compressor trusts the stream's payload count, that is the header's
  declared length, to place block boundaries. A stream that breaks this rule
  puts wrong first-record offsets into the block headers.

Verification
------------

``tb/unit/compressor/run_compressor_tests.py`` builds each case as a record
stream with testbench directives (region, time, run, gap), runs it through
``tb_header_compressor`` under Icarus, and compares the region image word for
word with the model's image. Where one capture with at most one gap is
involved, the expected image is the output of
``python3 -m tracemodel ring-encode``, and the script checks that it equals
the image from the model's ``RingWriter``. For stop mode with a full ring and
for several gaps it uses ``RingWriter`` directly. Words that the model leaves
out must stay unwritten, except behind the first burst of a void block. The
testbench also checks that every burst is 8 consecutive words at an aligned
address inside the region, and that ``write_pointer`` at the end is the next
word address in ring order. A gap directive behaves like the ring manager on
an SRAM reset: ``wr_ready`` drops a cycle before the ``sram_gap`` pulse and
stays low for 16 cycles after it, and the burst count starts again at the
pulse, so the next word accepted must start an aligned burst.

=====================  ===========================================================
Case                   Covers
=====================  ===========================================================
``mixed``              random mix, literal and coded headers, all events, ECRC, status
``carry``              4 DW addresses carrying into DW2, 62-bit and 32-bit wraps, Length 0
``stamps``             every stamp select, negative deltas, 48-bit wrap
``sequence``           sequence wrap, jumps, sequence after every event kind
``*_opens_block``      writes of 56 to 71 DWs, every second one followed by a sequence gap
                       (or filter) event, so that blocks open with the event and the TLP
                       record behind it must take the 13-bit sequence form
``header_only``        header-only records with and without ECRC
``boundary_*``         a record ending exactly at a block end, a 4 KB record across a
                       boundary, an end event across a boundary, a gap at a boundary
``start_stop``         records before, between and after captures, an empty capture
``stop_drain_*``       30 items, one an overflow event, sent right after ``run`` falls all reach
                       the ring; of 100 the first 64 do and the rest are discarded
``full*``              stop mode reaching the end of a 2-block region, also exactly
``overwrite``          overwrite mode wrapping a 3-block region four times
``gaps*``              gaps mid-block, in a first burst, after a crossing, twice in a
                       row, at an exact block end, in stop and overwrite mode
``gap_full``           a gap in the last block of a stop-mode region
``gaps_in_burst``      eight gaps, each timed while a burst is half taken (50 % stalls),
                       at least six of them must find one
``back_to_back*``      400 minimum records (3 DW coded, 4 DW literal), spacing 5 checked
``*_stalled``          50 % and 70 % ``wr_ready`` stalls and random input gaps
``min_b2b_1_a`` etc.   record streams made by the model's ``gen``, ``tap`` and ``expect``
                       for the mixes min_b2b, dma, mixed (filling a stop-mode ring),
                       config and max_payload
=====================  ===========================================================

Run ``python3 tb/unit/compressor/run_compressor_tests.py`` from the
repository root. With ``--corrupt image`` one bit of every expected image is
flipped, and with ``--corrupt stream`` bit 0 of the stamp of the first and the
last header that the RTL sees in its last capture. Every case must then fail.
``tb/unit/compressor/ooc_timing.sh`` repeats the timing runs below.

Timing and size
---------------

The unit is timed out of context at 133 MHz, a third above ``core_clk``, with
``tb/unit/compressor/ooc_timing.sh`` (``yosys`` ``synth_ecp5 -nowidelut``, then
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 133``
on seeds 1, 2 and 3). The first version had the six-stage pipeline, the
coded-length sum and the position update in one stage each, and 1,024 valid
flops. It reached 65.5 MHz with the mode decision and the record length on
one path. Splitting those into stages 4 to 7, moving the valid bits into
distributed RAM, loading the stage 1 registers without an enable, holding
the writer's FIFO head in registers, and registering the discard count and
the block descriptor gave the figures below.

==============================  ===========  =======================
Figure                          First run    Final
==============================  ===========  =======================
Fmax post-route, seed 1         65.5 MHz     147.8 MHz
Fmax post-route, seeds 2 and 3               142.0 MHz, 145.9 MHz
LUT4                            6,383        3,975
CCU2C                           279          279
Distributed RAM (DPR16X4)       144          160
Logic cells (nextpnr)                        5,639
Flip-flops                      4,280        4,351
DP16KD                          9            9
==============================  ===========  =======================

The writer's resend of its burst in flight on ``sram_gap`` (section SRAM
domain reset) came later. The commands of ``ooc_timing.sh`` on that RTL gave
142.3, 153.1 and 144.2 MHz on seeds 1, 2 and 3, with 3,973 LUT4 and 4,354
flip-flops, and the worst path of seed 1 was still the packer's fill loop.

The worst remaining paths (0.5 to 0.8 ns of slack) are spread over the
record queue count, the writer state into the burst RAM, and the packer's fill
loop, with about three quarters of each path in routing. The owner's estimate
for one direction is 5,500 LUTs and 12 block RAMs. The unit uses 9 block RAMs
and, counting each CCU2C as two LUTs and each DPR16X4 as two, about 4,850 LUT
equivalents (5,639 logic cells as nextpnr counts them).
