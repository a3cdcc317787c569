Capture decoder implementation
==============================

``capture_decoder`` turns the receiver's beats into the record stream of one
link. It takes one beat a cycle without back-pressure and hands records to the
compressor through a record FIFO with valid and ready. ``time_base`` supplies
``time_now`` for the decoder's own events.

Pipeline
--------

A beat passes these stages, one beat a cycle:

===========  =====================================================================
Stage        Work
===========  =====================================================================
input        the ``rx_*`` signals are registered
assembly     the START DW gives sequence number and stamp, the next 3 or 4 DWs the header
header       the complete header, its stamp, sequence number and declared payload are registered
filter 1     the header is registered as the lookup key
filter 2     every 3-bit chunk looks up its term bits in LUT RAM, four chunks of a term are ANDed, enables and actions are sampled
filter 3     one match bit per term
filter 4     the lowest enabled match of each group
filter 5     the action of the lowest matching group, or the default action, is registered
admission    the admission decision and the sequence check are registered
writer       the beat leaves a seven-stage delay line and meets its registered decision
===========  =====================================================================

The action for a header therefore follows the header register by exactly five
cycles, and the delay line is two stages longer than that.

The delay line is what lets the writer see a record's last header DW in the
same cycle as its decision, so payload DWs that follow the header at one a
cycle never wait. The writer admits or drops the record, writes payload DWs
into the payload FIFO and headers and events into the entry FIFO, and writes a
status entry at the record end. The reader pops the entry FIFO, copies the
record's payload DWs from the payload FIFO and pads a short record with zero
DWs on the way out, so the writer never has to insert DWs while new beats
arrive. The reader knows that a record's stored DWs are used up once its
status entry is present and either the record stored none or the next stored
DW carries the first-DW flag of another record.

Header budget
~~~~~~~~~~~~~

A minimum record is five beats (START, three header DWs, end), so a header
every 5 cycles is the most the receiver can ever present, and the link itself
delivers one every 7.3 cycles. Every stage above accepts a beat every cycle,
and the header register has to hold a header for three cycles while the next
one needs at least four beats to assemble (a START right after the last header
DW of the record before), so the decoder sustains a header every 5 cycles with
no stall at all. On the output side the reader needs two beats for a record
without payload (three with a gap or overflow event), so it keeps ahead of that
rate whenever ``rec_ready`` is high at least half the time.

The header, stamp, sequence number and declared length of the record are
copied from the header register when its last header DW is two stages into the
delay line, three cycles after the header register was loaded. When a START
follows the last header DW at once, the next record's header is loaded one
cycle after the copy, before the filter's action for this record comes out,
so the admission stage and the writer use the copy.

Record FIFO
-----------

The specification describes one FIFO of 1,024 beats. A header beat is 189 bits
wide and a payload beat 32 bits, so the FIFO is built from three parts:

=============  ======================  ===============================================
Part           Size                    Content
=============  ======================  ===============================================
payload FIFO   2,049 DWs, block RAM     payload and ECRC DWs with a first-DW flag (2,048 in RAM, one in the read register)
entry FIFO     16 entries, LUT RAM      headers and events, 266 bits each
status FIFO    16 entries, LUT RAM      end status, whether the record stored any DW, and its gap event
=============  ======================  ===============================================

The largest record (4 DW header, 1,024 payload DWs and ECRC) is 1,027 beats,
so a FIFO of 1,024 beats could never admit it under the rule of the
specification. The payload FIFO therefore holds 2,049 DWs (parameter
``PAYLOAD_ADDR_BITS``, 11), which admits the largest record behind a backlog of
up to 1,024 DWs. With ``PAYLOAD_ADDR_BITS`` at 10 it holds 1,025 DWs and admits
the largest record only into an empty FIFO.

Overflow rule
~~~~~~~~~~~~~

The decoder decides at the record's last header DW. A record that the filter
keeps is admitted when all of these hold, and otherwise dropped whole:

* the entry FIFO has at least 3 free entries (one for the record, two kept for
  a receiver event and a filter event),
* the status FIFO has a free entry,
* the payload FIFO has room for the DWs the record will store: its declared
  length less the header, or none for header only.

The decision is registered one cycle before the writer acts on it. The entry
and status levels are sampled in that cycle and the payload free count one
cycle earlier. The two beats ahead of a decision are header DWs of the same
record, which write nothing, so the samples can only understate the room by
what the reader took meanwhile.

The writer's entry write is formed in one LUT from four flip-flops: the
registered admission, a flag for a slot whose event entry must be written
(a receiver event, a filter marker, or the gap event of a record that the
filter drops, decided a cycle ahead), the entry FIFO's full flag and the flush
flag of the overflow entry below. The entry and status levels are thermometer
codes, so every room flag is a flip-flop.

A dropped record adds one to the overflow count (saturating at 65,535) and to
the overflow counter register. A receiver event, filter event or gap event of
a dropped record that finds the entry FIFO full is lost and counted like a
dropped record. The writer keeps the stamp of the last item lost with the
count. The count then leaves the writer in one of two ways, and restarts from
zero:

* in the next entry that the writer stores, whatever it is (an admitted
  record, a receiver event, a filter event, or the gap event of a record that
  the filter drops). The entry carries the count and its stamp, and the reader
  sends them as an overflow event just before the entry.
* as an overflow event entry of its own, once the FIFO has room for any
  record behind it: at most 12 entries used (so 4 free), a free status entry
  and 1,025 free payload DWs, the most that one record stores. The entry is
  written in a writer cycle that writes no other entry, ends no record and is
  neither the decision cycle nor the cycle before it, because the decision's
  room was sampled without this entry. The writer decides it one cycle
  ahead, from the room flags of that cycle, and only when the count was
  already waiting in that cycle and nothing was written in it.

The second way never changes the stream. Between a loss and the next stored
item nothing is written, so the FIFO only drains. Once it has room for any
record, the next record that the filter keeps is admitted and no event can
find the entry FIFO full, so no further loss can come before the next stored
item, and the count is final. For the same reason the room flags, which are
registered and sampled a cycle ahead, can only understate the room while a
count waits. The event therefore lands where the
specification puts it, with the same count and stamp as on the first way.
This is what lets a count reach the ring at a capture stop, or ahead of
records that the filter drops, without waiting for an item that may never
come. Writing it as soon as three entries are free would not do. When a
record of 1,025 DWs and one of 1,024 DWs wait and a third record is dropped,
a short read frees entries but no payload room. A record of 512 DWs that
arrives next is lost too, and the specification then has one event with
count 2 where an early entry would have made two. The unit testbench has this
case, and its model cross-check runs four traffic mixes with long stalls on
``rec_ready``, gives the model the records that the RTL dropped and compares
every overflow event, count and stamp included.

As an example, with ``rec_ready`` held low, 20 records without payload arrive.
The first header moves into the output register, records 2 to 15 fill 14
entries and records 16 to 20 are dropped. Once the consumer has taken two
entries, 12 remain, and the overflow event with count 5 and the stamp of
record 20 is stored behind record 15. It goes out after record 15 whether or
not record 21 ever arrives.

A capture stop does not discard what the decoder holds. The compressor takes
the stream until it stays empty, as the specification's section on capture
start and stop says, so queued records and a waiting overflow count reach
the ring before its end event.

Sequence check
--------------

The decoder keeps the sequence number it expects next. Every record that
reaches the writer moves it on by one, whatever its status, runts included.
A good record is compared with it and then sets it to its own number plus 1.
The comparison is registered in the admission stage and kept with the open
record, and the result is used at the record end, once the status is known.

When a good record's number differs from the expected one, a gap event with
``(seq - expected) mod 4096`` TLPs lost and the record's stamp follows the
record. An admitted record carries the gap in its status entry, and the
reader sends the event right after the record's end beat, with the stamp
still held in ``rec_stamp``. A record dropped by the filter writes the gap
event as an entry of its own at its end. A record dropped for lack of room
sends no gap event.

The expected number is unknown after a reset, after a relock event and after
a record is dropped for lack of room. The first good record after any of
these sets the expected number without a check, whether it is admitted or
dropped by the filter.

For example, after good record 4, records 5 and 6 with CRC errors and good
record 7 give no gap event, because 5 and 6 moved the expected number to 7.
After good record 4 and good record 9, record 9 is followed by a gap event
with argument 4.

Declared length
---------------

The writer counts the payload DWs that arrive after the header. DWs beyond the
declared length are not stored. At the end, a good record whose count differs
from the declared length gets status 1. A START inside a record ends that
record with status 1, and a receiver event inside a record ends it with status
2, in the same cycle. A record that ends before its header is complete is a
runt and leaves no trace but the runt counter.

Capture filter
--------------

The filter has ``FILTER_TERMS`` terms (16, a multiple of four) and a default
action. Each term has a shadow copy written over the register bus and an
active copy that the comparison uses. The lowest enabled term that matches
decides. For example, with term 3 set to header only for memory writes and
term 5 set to drop for memory writes, a memory write is recorded as header
only, and once term 3 is disabled and committed it is dropped.

Compiled term sets
~~~~~~~~~~~~~~~~~~

The shadow values and masks live in block RAM, in two copies, one for the
register reads and one for the background copy below. The active set is not
kept as values and masks. Instead each header DW is padded to 33 bits with a zero and cut into eleven 3-bit chunks,
and for every chunk, group of four terms and chunk value a LUT RAM bit says
whether the term accepts that value (``(value XOR chunk) AND mask`` is zero in
those bits). A header looks up all 44 of its chunks at once, one 16x4 LUT RAM
per chunk and group, addressed by the chunk and a bank bit, and a term matches
when it is enabled and all 44 of its bits are set. For 16 terms that is 176
LUT RAMs in place of the 8,192 flip-flops that a shadow and an active set of
values and masks would take, and four more terms add one group of 44.
``FILTER_TERMS`` must be a multiple of four.

The LUT RAMs hold two banks. The active bank serves the lookups, and the other
one is compiled from the shadow set in the background, in one pass per group
and header DW (``FILTER_TERMS`` passes). A pass reads the value and mask DWs
of the group's four terms from the block RAM in eight cycles, through a
register after the block RAM, and then writes the eight chunk values into the
11 LUT RAMs of that group and DW, through a central and a per-group register,
so it takes 20 cycles and the copy 20 x ``FILTER_TERMS`` (320 for 16 terms).
The copy starts again in the cycle after any value or mask write and after
the last reset cycle, and the compiled set is complete from the cycle
20 x ``FILTER_TERMS`` + 1 after it (the 321st cycle for 16 terms). Enables,
actions and the default action stay in flip-flops, with a shadow and an
active copy each.

Commit
~~~~~~

A write of 1 to bit 0 of the commit register sets the commit request. The
commit takes every shadow register as it stands in the commit cycle, which is
a cycle with the request set, the compiled set ready, and the input stage
showing either an empty cycle outside a record or the START DW of the next
record. The generation number then increments and a filter event with the new
generation follows the previous record in the stream. Its stamp is
``time_now`` when the writer stores it.

The compiled set counts as ready when its copy is complete or when no value
or mask has been written since the last commit that swapped the banks. A
reset selects bank 0 and counts as such a write, so the first commit after it
always swaps. A commit that swaps needs a copy started by a write, and a
commit with no such write keeps the bank and takes only the enables, actions
and default action. A commit therefore waits for
the copy only when it follows a value or mask write (or a reset) by less than
20 x ``FILTER_TERMS`` + 1 cycles. A write frame over SPI at 10 MHz takes at
least 5.6 us (560 cycles) from one write strobe to the next, and a decoder's
commit register lies below its term registers, so it cannot follow a term
write in the same burst. A host therefore never sees this wait, even with 20
terms (401 cycles), and a commit still happens at the first record boundary
after its request reaches the decoder.

The bank bit flips in the cycle after the commit cycle and reaches the
lookups, together with the enables, actions and default action of the commit
cycle, in the second cycle after it. The last header of the record before is
compared by the cycle after the commit cycle, and the next header five cycles
after it at the earliest (three header DWs after the START, the header
register and the key register), so no header is compared against a mix of
the two sets. A value or mask write in the commit cycle or later starts a new
copy into the old bank, and its first LUT RAM write comes at the end of the
eleventh cycle after the commit cycle at the earliest, when no lookup uses
the old bank any more.

A value or mask write in the commit cycle lands in the shadow set only, so it
takes effect at the following commit, which then waits for the copy it
started. A write to the commit register in that cycle leaves a new request, so
a second commit follows at the next record boundary, after the copy when a
value or mask write started one. The
testbench covers both cases with a term write and a commit write timed to the
commit cycle. It checks the filter's decision on every record against its
own model of the terms, and three cycles after every commit it checks the
active bank's LUT RAM bits against the values and masks written on the bus
before the commit cycle.

Register block
--------------

The decoder decodes its own block of the register bus (block 3 for link A,
block 4 for link B), selected by ``reg_select``, with the offset in
``reg_addr[9:0]``. Read data is valid on the cycle after ``reg_read`` and is
zero when the read was not addressed to the block. Offsets not listed read as
zero and ignore writes.

===============  ======  ========================================================
Offset           Access  Content
===============  ======  ========================================================
``0x000``        R       ``[7:0]`` number of terms, ``[8]`` direction
``0x001``        RW      write ``[0]`` = 1 requests a commit; reads ``[0]`` request pending, ``[15:8]`` generation
``0x002``        RW      ``[1:0]`` default action (shadow)
``0x004``        R       records admitted into the FIFO
``0x005``        R       records dropped by the filter
``0x006``        R       runts
``0x007``        R       sequence-gap events
``0x008``        R       records and events dropped for lack of room
``0x009``        R       ``[7:0]`` generation
``0x00A``        R       ``[0]`` commit request pending
``0x00B``        R       ``[11:0]`` payload FIFO level in DWs, ``[20:16]`` entry FIFO level
``0x100 + 16t``  RW      term ``t`` value, header DW0 (DW1 to DW3 at ``+1`` to ``+3``)
``0x104 + 16t``  RW      term ``t`` mask, header DW0 (DW1 to DW3 at ``+5`` to ``+7``)
``0x108 + 16t``  RW      term ``t`` control: ``[0]`` enable, ``[5:4]`` action
===============  ======  ========================================================

Counters are 32 bits, count from reset and wrap. Reads of term registers
return the shadow values. Value and mask registers are not reset, because
they are kept in a block RAM, while enables, actions, the default
action, the commit request and the generation are cleared by ``core_rst``.
After a reset every term is therefore disabled in both sets and every record is
recorded.

Events
------

=================  =====================================================
Event              Stamp
=================  =====================================================
loss, relock       the receiver's ``rx_stamp`` of the event
sequence gap       the stamp of the record it follows
filter             ``time_now`` when the writer stores the event
overflow           the stamp of the last record or event lost
=================  =====================================================

Reset
-----

``core_rst`` empties all three FIFOs, clears the output register and the
writer, and drops the record in progress. No beat is taken and no register
access is served while it is asserted. After it the decoder ignores DWs and
record ends until the next START, and it takes a START, a register write or a
register read in the first cycle after reset.

Timing and size
---------------

The decoder is timed alone with ``sh tb/unit/decoder/ooc_timing.sh
capture_decoder OUT rtl/capture_decoder.v rtl/capture_filter.v
rtl/record_fifo.v`` (``SEED=n`` selects the placer seed) against 133 MHz.

====  ===========  =====  =====  ======
Seed  Fmax (MHz)   LUT4   FF     DP16KD
====  ===========  =====  =====  ======
1     151.9        3,752  3,173  6
2     143.2        3,752  3,173  6
3     147.3        3,752  3,173  6
====  ===========  =====  =====  ======

The LUT4 column counts TRELLIS_COMB cells, which include the decoder's 247
LUT RAMs (176 of them the compiled term sets). ``flow/ooc.py`` gives 148.9 MHz on seed 1.

The writer's entry write is one LUT from flip-flops, where the path from the
delay line through the flush condition and the full flag into the entry level
took four. The filter picks the lowest match within each group before it
picks across the groups.

The overflow stamp in every entry and the room flags for an overflow entry of
its own added 139 LUT4 (24 of them LUT RAM) and 49 flip-flops. Before that
change seed 1 reached 148.7 MHz with 4,905 LUT4 and 10,393 flip-flops. Seeds
2 and 3 were not run on it.

Before the admission stage was added, the path from the filter action through
the room check to the entry write and the level counters limited the decoder
to 114 MHz (seed 1). The level of the status FIFO is now a flag, the payload
FIFO forms both next levels ahead and keeps an empty flag, and the entry
count for the register block is taken from the pointers.

Before the compiled sets, the shadow and active sets took 8,192 flip-flops per
decoder, the header was copied once for each group of four terms so that the
compare could be placed with its terms, and each decoder held 11,529
flip-flops against 4,980 LUT4 (``flow/ooc.py``, seed 1 of ``827b89a``). The
placer spread those flip-flops over most of the die, and in the full image the
two decoders needed 22 to 29 % of the placement's wire. With the compiled sets
they need 9.7 % of it (45,012 of 463,827 units on seed 2 of ``71c06c5``).

Known limitations
-----------------

The decoder takes about 3,750 LUT4 against the owner's estimate of 3,500 per
decoder, and six DP16KD against two.
