Bit-exact model
===============

The bit-exact model is a Python package (``model/tracemodel``, Python 3.11,
standard library only) that runs the capture path of one link end to end. It
generates traffic for both directions of a Gen1 x1 link, forwards it through a
tap model as link words, receives and decodes the records, filters and
compresses them into a ring image and decodes the ring back into the record
stream. Every format in it follows the specification bit for bit, so the RTL
units and the testbench are checked against it, and the compression ratios of
the project come from it.

Where the specification leaves a choice open, the model makes one, and the
rules below state each choice. The RTL must make the same choice or the
specification must be changed with the model.

Modules
-------

=============  =================================================================
Module         Content
=============  =================================================================
``crc``        CRC-32/BZIP2, a bitwise reference and a fast path
``tlp``        TLP fields, declared length, class, history key and index, prediction, TLP builders
``stream``     record stream items (TLP records and events) and the record stream file
``coding``     header history, record encoder and decoder
``ring``       ring writer (compressor and packer) and ring reader (decompressor), image files
``filter``     capture filter with shadow and active sets, filter files
``decoder``    capture decoder: sequence check, declared length, runts, filter, overflow
``link``       link words, pair bit streams, lock search, word-level receiver
``tap``        tap model: queue, forwarding delay, prefix, CRC, link words, sent log
``traffic``    traffic files and the seeded traffic generator
``flow``       round trip, expected stream from a sent log, beat compare, ratios
``cli``        the command line
=============  =================================================================

Running the model
-----------------

The unit tests run from the repository root in about 10 s::

    python3 -m unittest discover -s model/tests -t model

The command line runs from the repository root as
``PYTHONPATH=model python3 -m tracemodel COMMAND``.

===================  ============================================================================
Command              Function
===================  ============================================================================
``gen``              ``--mix NAME --seed N --count N --out-a FILE --out-b FILE``, optionally
                     ``--crc-errors RATE --drops RATE`` to set the tap flags
``tap``              ``--traffic FILE --sent FILE [--words FILE]``: the model's tap, writing a
                     sent log and the link words
``ring-encode``      ``--records FILE --direction a|b --start-stamp HEX --out FILE``, with
                     ``--end-stamp HEX`` when the stream has no end event, ``--region-blocks N``
                     for an overwrite ring and ``--void-after N`` to void the block being
                     written after record ``N``
``ring-decode``      ``--ring FILE --direction a|b --out FILE [--start-block N]``, starting at
                     the block with number ``N`` from the capture start, with ``--bad-word HEX``
                     (repeatable) for words read as uncorrectable
``expect``           ``--sent-log FILE [--filter FILE] --out FILE [--end-stamp HEX]``: the
                     record stream that the ring must give for a testbench sent log, with
                     ``--lock-ticks N`` (300) for the relock time, ``--initial-relock`` when
                     the capture runs before the link first comes up,
                     ``--stop-lost-words N`` (10) for the words that a clock stop loses and
                     ``--overflow-tail N`` when the last ``N`` records that reach the record
                     FIFO find it full
``compare-records``  ``A B [--stamp-tolerance N] [--event-stamp-tolerance N]``: exits with 1 and
                     prints the first differing beat, 0 when the files agree
``roundtrip``        ``--mix NAME --seed N --count N``: the full round trip of both directions
``flip-check``       ``--mix NAME --seed N --count N [--direction a|b] [--jobs N]``: flips every
                     bit of the ring image of a round trip once and counts the flips that
                     decode to the same stream (exit 1 if any)
``ratios``           ``[--mixes ...] [--seed N] [--count N] [--out FILE]``: the ratio table
===================  ============================================================================

Every command exits with 2 and a message on a file that it cannot parse.

Traffic mixes
-------------

The generator simulates the wire of each direction at 4 ns a symbol. A TLP of
``n`` bytes takes ``(n + 8) x 4`` ns (STP, sequence number, LCRC and END), a
quarter of the TLPs are followed by an 8-symbol DLLP, and a SKP ordered set of
4 symbols comes every 1,180 to 1,538 symbol times. Transactions follow each
other with the latencies of a host and an endpoint, and every TLP waits for
its wire. The ``--count`` is the number of TLPs over both directions. The
generator keeps the ``count`` TLPs that end first and gives each direction
sequence numbers from a seeded start, so the 4095 to 0 wrap occurs.

===============  ============================================================================
Mix              Traffic
===============  ============================================================================
``min_b2b``      minimum TLPs back to back in both directions at once: 3 DW memory reads,
                 4-byte writes and completions without data, 80 ns each on the wire
``max_payload``  512-byte writes and completions back to back, every 13th TLP 4 KB (Length 0),
                 every 7th with an ECRC
``dma``          two DMA channels (functions 01:00.0 and 01:00.1): doorbell, 32-byte descriptor
                 read, 512-byte data reads completed in 64-byte pieces at the RCB, 256-byte
                 result writes, a status write and an MSI, then the host's status read,
                 acknowledge and next doorbell, which often waits on the wire behind completions
``config``       configuration reads and writes of type 0 and type 1 (the latter answered with
                 Unsupported Request), IO reads and writes, INTx messages, one request at a time
``mixed``        both DMA channels and the configuration traffic, with bursts of the
                 ``min_b2b`` and ``max_payload`` traffic in between
===============  ============================================================================

Round trip
----------

For each direction, the model forwards the traffic through its tap (the queue,
the forwarding delay, the prefix and the CRC, a record at the first word at or
after the TLP's wire end and at least one idle word after the previous
record). It then builds the record stream twice:

* directly from the tap's records, with every stamp equal to the TLP's wire
  end tick, and
* through the link words, the word-level receiver, the capture decoder and
  filter, the ring writer, the ring image and the ring reader.

The round trip passes when both streams of both directions are equal item by
item, which also makes every stamp derived from link time and forwarding delay
equal to its wire end. The unit tests run it for every mix with CRC errors and
tap drops, with a filter that is committed twice under traffic, and at a
second word period. A round trip of 5,000 TLPs with 1 % CRC errors and 1 % tap
drops (``roundtrip --seed 1 --count 5000 --crc-errors 0.01 --drops 0.01``)
takes 1.1 s to 2.8 s per mix, the longest for ``max_payload``.

File formats
------------

All files are plain text, ``#`` starts a comment line and hex numbers have no
``0x``.

The traffic file has one TLP a line, ``T <wire end tick> <seq> <flags> <DW>...``,
with the wire end in 10 ns ticks (decimal), the data link sequence number
(decimal), the flags in hex (bit 0, the tap corrupts the CRC, bit 1, the tap
drops the record) and every DW of the TLP including its ECRC. Lines that start
with ``X`` are testbench directives, and the model skips them.

The record stream file has one beat a line:
``H <stamp:12> <seq:3> <header only> <DW0> <DW1> <DW2> <DW3>``, ``P <DW>``,
``E <status>`` and ``V <event> <argument:4> <stamp:12>``.

The ring image file has one 64-bit word a line, 16 hex digits, from word 0 of
block 0 of the region in block order. A line ``@<address>`` sets the word
address of the next line, which leaves out words that were never written.

The sent log, which ``expect`` reads, has these lines:

======================================================  =====================================================
Line                                                    Meaning
======================================================  =====================================================
``S <link end ps> <stamp:12> <DW>...``                  a record sent whole, prefix to CRC
``K <link end ps> <stamp:12> <words sent> <DW>...``     a record cut after ``words sent`` link words
``C <ps> <tick:12> stop <duration ps>``                 the tap's clock stops
``C <ps> <tick:12> start``                              the tap's clock runs again
``R <ps> <tick:12> reset <duration ps>``, ``resume``    a tap reset with the clock running
``D <wire ps> <stamp:12> <seq:3>``                      a record the tap dropped (flag bit 1)
``L <wire ps> <stamp:12> <seq:3>``                      a record lost in a tap reset
======================================================  =====================================================

A filter file for ``expect`` and ``roundtrip`` writes shadow registers and
commits them. ``F <term> <enable> <action> <value DW0..DW3> <mask DW0..DW3>``
writes a term, ``D <action>`` the default action, and ``C <record> [<stamp:12>]``
commits before the record with that index (counted from 0 over ``S`` and ``K``
lines), with a filter event at the given stamp or at that record's stamp.
Nothing takes effect without a ``C`` line.

Rules the model settles
-----------------------

Receiver
~~~~~~~~

1. The receiver forwards a DW when the first word of the next DW arrives,
   whatever ends the record. With an even word count the last whole DW,
   normally the CRC, is held back, and with an odd count every whole DW goes
   out and the half DW is dropped. A record that forwards no DW reaches the
   decoder not at all, so it is neither a runt nor a sequence number.

   The last 10 words of a run of link words that ends in a stopped clock are
   never received (``STOP_LOST_WORDS``), as the Receiver section of the
   specification says. A record cut in this way ends truncated, and the
   decoder pads it with zero. ``expect`` works out the words sent after each
   record from the sent log, as the time from the start of the record's last
   word to the stop, in word periods, less one. A ``K`` line right before a
   stop has none.
2. An invalid frame code inside a record ends the record with status 1 at
   once. The words up to the next START are ignored.
3. After a link-down, the receiver comes up when its lock sequence has run and
   4 words in a row have carried valid codes, and the relock event carries the
   time of the fourth. It takes records whose START comes after that word. The
   model's lock sequence lasts 450 words (3 us).
4. The loss event carries the time of the link-down: the last word plus the
   heartbeat timeout of 640 ns for a stopped clock, the eighth invalid word for
   frame codes, and the word after the fourth bad record for CRC errors.

Decoder
~~~~~~~

5. A record is good for the sequence check when its status after the
   declared-length rule is 0. A record that is not good, and a runt, only
   advance the expected sequence number by one.
6. After reset the decoder has no expected sequence number, so the first good
   record of a capture is not checked.
7. A runt is discarded before the filter.
8. A record that the filter drops is still checked for its sequence number, so
   a gap is reported in its place. It never reaches the compressor, so it does
   not write the history. The words "whatever its filter action" in the header
   history rules cover the record and header-only actions.
9. Ahead of a record the beats come in this order: filter event, overflow
   event, header. The sequence-gap event comes right after the record's end
   beat. Records lost in a row make one count, which goes out just before the
   next item that the decoder stores (record, receiver event, filter event or
   the gap event of a record that the filter drops), or before the end event
   at a stop. The RTL may store it earlier, on its own, but only once no
   further loss can join it, so the stream is the same.
10. A gap event carries the stamp of the record that shows the gap. An
    overflow event carries the stamp of the last record lost. A
    filter event carries the time of the commit, which the model takes from
    its caller (by default the stamp of the record before which it takes
    effect). The testbench compares these with the stamp tolerance.
11. The model has no record FIFO occupancy. A record overflows only where the
    caller says that the FIFO is full, and a record that the filter drops never
    overflows.
12. The end event belongs to the record stream. The capture decoder sends it at
    capture stop, the compressor codes it and the decompressor sends it as its
    last beat.

Ring
~~~~

13. The ring reader sends a ring error event for every bad block it meets,
    also while it looks for the next good block after an error.
14. The ring error event carries the reader's previous stamp at that moment:
    the stamp of the last record whose stamp field was read, or the reference
    stamp of the block at which reading last started, or 0.
15. A record abandoned at a break in the stream gives its header beat, the
    payload DWs that lie wholly before the break, zero DWs for the rest and a
    record end with status 2, if its header was complete before the break.
    Otherwise it gives nothing.
16. A good block whose first-record offset is 0 is skipped without an event
    while the reader looks for a record start.
17. The reader is given the number of its start block, counted from the
    capture start. It visits the blocks of an image in region order from
    there, each at most once, and wraps from the last block to block 0 only
    when the image holds whole blocks. Words missing from the image count as
    uncorrectable. Running out of blocks before an end event gives one ring
    error event.
18. To void a block, the model's writer rewrites the first burst of the block
    that holds the next byte with the void bit set and its other header fields
    unchanged, and six zero words. The rest of the block is left out of the
    image, and the loss event (reason 3) opens the next block.
19. The tap model corrupts a CRC by inverting bit 16, as the testbench's tap
    does, and rounds the forwarding delay down.

The ring reader checks more than the specification asks of the
decompressor, so that a corrupted image never decodes silently into another
stream. It expects the start block number that it is given, where the image's
decoder takes the number that it finds there, so a wrong number in the first
block is found too.
It also treats a block as bad when its direction bit is wrong, bit 63
is set, its offset is 1 to 15, or its reference stamp or first-record offset
disagrees with the records that reach it, and when a record holds a form that
the encoder never writes: a stamp select that is not the smallest, a sequence
or entry field in the long form where the short one applies, a literal header
where the coded one is shorter or a coded one that is not shorter, a coded
byte equal to its prediction, an empty byte mask, status 3, event code 6 or 7,
or nonzero padding. Zero bytes after the end event up to the end of its burst
are checked too, and a nonzero one adds a ring error event after the end
event. With these checks a single flipped bit anywhere in the written part of
an image without void blocks changes the decoded stream. The unit tests show
this on block header bits and sampled data bits, and ``flip-check --mix mixed
--seed 2 --count 250 --jobs 12`` flipped each of the 167,424 bits of link A
and the 174,592 bits of link B once, with none undetected. The zero words in
the first burst of a void block are not checked.

A ring record is never longer than its record on the tap link with its idle
word, as the specification says. The ring as a whole carries 16 header bytes
in every 8,176, though, so a stream of the worst records can exceed the link's
rate slightly. A 4 KB write with a literal 4 DW header, a 48-bit stamp delta
and a 13-bit sequence field takes 4,121 bytes in the ring and 4,122 bytes with
its idle word on the link, and 4,121 x 8,192 / 8,176 = 4,129 ring bytes count
against it, 0.17 % above the link. The SRAM budget is not affected.

Compression ratios
------------------

The ratios below come from ``PYTHONPATH=model python3 -m tracemodel ratios
--seed 1 --count 20000`` (20,000 TLPs over both directions of each mix). Ring
bytes include block headers and the end padding. Link bytes are the records
on the tap link with one idle word each. The average rate is over the trace,
the peak is the highest ring rate in any 10 us with each record's ring bytes
spread over its wire time, the rate at wire rate assumes the link busy with
the mix without gaps, and the rate at tap bursts assumes the tap sending the
records back to back at 2.4 Gb/s.

===========  ===  =====  ========  ========  ========  ===========  ===========  ===========  ============
Mix          Dir  TLPs   Ring/TLP  Ring/     Worst     Average      Peak 10 us   At wire      At tap
                                   link      record    Gb/s         Gb/s         rate Gb/s    bursts Gb/s
===========  ===  =====  ========  ========  ========  ===========  ===========  ===========  ============
min_b2b      a    9862   0.576     0.328     0.769     0.653        0.710        0.717        0.787
min_b2b      b    10138  0.483     0.269     0.769     0.537        0.582        0.591        0.646
max_payload  a    10023  0.997     0.985     0.999     1.966        2.010        1.975        2.364
max_payload  b    9977   0.993     0.981     0.999     1.959        2.015        1.967        2.355
dma          a    13933  0.930     0.815     0.942     1.113        1.684        1.671        1.955
dma          b    6067   0.947     0.887     0.979     1.043        1.885        1.797        2.129
config       a    9670   0.813     0.462     0.808     0.064        0.103        1.011        1.109
config       b    10330  0.651     0.386     0.808     0.060        0.098        0.840        0.926
mixed        a    11178  0.951     0.856     0.998     1.492        2.007        1.746        2.053
mixed        b    8822   0.955     0.882     0.999     1.584        2.008        1.791        2.116
===========  ===  =====  ========  ========  ========  ===========  ===========  ===========  ============

Both directions together take at most 3.94 Gb/s at wire rate and 4.72 Gb/s at
tap bursts (``max_payload``), against 8.5 Gb/s usable SRAM bandwidth. Headers
compress well (``min_b2b`` needs a third of its link bytes), while payload is
stored raw, so large-payload traffic gains only the prefix, CRC and idle word.

Limits of the model
-------------------

* The model has no cycle timing. Event stamps that depend on cycles (filter
  commit, overflow, relock) are given by the caller or approximated, and are
  compared with a tolerance.
* Stop mode of the ring writer is not modeled, and overwrite mode only in the
  image (``--region-blocks``).
* The receiver works on link words. Pair skew, DDR sampling and the delay lines
  are not modeled. The pair bit streams and the lock search are given for
  tests of the word alignment.
* ``expect`` puts a relock after a CRC link-down at a fixed lock time after
  the fourth bad record, by default 300 ticks. Records that start near that
  time can fall on either side in the RTL.
