Replay
------

Replay plays the host. It issues the captured downstream requests to the
emulated endpoint over the emulator link, answers the endpoint's DMA reads
from the captured host completions, and matches everything the endpoint sends
against the captured upstream TLPs. Every deviation goes into the mismatch log.
The replay engine runs in ``core_clk`` and takes two record streams, one from
each decompressor. The emulator link moves TLPs between ``core_clk`` and
``emu_clk``.

The rules below were checked with two Murphi models, ``murphi/replay_messages.m``
(messages between trace, engine and endpoint) and
``murphi/scoreboard_pipeline.m`` (the table pipeline, cycle by cycle). What
they cover and leave out is listed at the end of this chapter, and
``tests/cases/replay/`` holds a directed scenario for each case they found.

Loading
~~~~~~~

Two loaders read the record streams in captured order. The downstream loader
puts host requests into the issue queue (64 entries) and captured host
completions into the completion store. The upstream loader puts every
upstream TLP into the scoreboard, and endpoint reads also into the read list.
A loader stops while its target is full.

The scoreboard window holds 128 entries, and their payloads share the compare
buffer of 7,168 DWs. The window is full when either runs out, so it holds 128
entries of up to 224 bytes on average, or 56 entries at the 512-byte maximum
payload.

Every endpoint read takes the read list slot of its own scoreboard entry, with
its header only, so a read never waits for the data of other reads to load.
Its data goes into the completion store as its captured completions load
(Read list and completion store). The upstream loader therefore waits only for
scoreboard or compare buffer room, and the downstream loader only for issue
queue room or for a store block. For example, nine 4 KB endpoint reads and two
of 1 KB that the host answers first, in interleaved 64-byte completions, all
load at once, and each completion is stored as it comes.

While the upstream loader waits for room, the downstream loader goes on with
captured completions whose endpoint read is in the read list and still open,
that is, not yet answered to its byte count. Scoreboard room is freed when the
entries at its tail retire, and a read retires only once its data has been
built. The downstream loader still never passes a host request, so rule 2
sees every upstream entry that a request waits for (trace 10, plant 14).

The host may answer the reads in any order, so while the upstream loader
waits for scoreboard or compare buffer room, or a read waits for its read
list entry (Timeouts), the completion that comes next can belong to a read
that is not in the read list yet. Such a completion is set aside, and the
downstream loader goes on. While a read only loads, which takes a few cycles,
such a completion waits for it. A set-aside completion keeps its header, stamp, sequence number, record
status and posted count, and is paired once its read has been loaded into the
read list. A requester uses a tag again only once its earlier read has
completed or timed out, so when a read loads, the set-aside completions of its
tag up to the first one that closes it (Completions are paired below) are
taken for its own. Those after it wait for the next read with that tag. A
set-aside completion is also paired once the upstream loader has passed its
stamp, because every read captured before it is then loaded, and the pairing
rule finds its read as for any completion. An endpoint read waits to be loaded
while a set-aside completion of its tag stamped before it is still waiting,
because that completion belongs to an earlier read. Completions of one read
are paired in captured order. One that finds no read (its read lies before the
span start or in a gap, or the filter dropped it) is retired and counted in
``UNPAIRED``, as at any pairing. Until a set-aside completion is paired, its
stamp holds back the rule 7 timers of the upstream entries captured after it.

For example, the window holds 127 upstream TLPs, the oldest a 4 KB read R1,
and the next upstream TLP is a read R2 that waits for room. The host answers
R2 first. Its completion is set aside, R1's completions load past it and
retire R1, R2 loads into the freed entry, and its completion is paired
(``review_scoreboard_room``). Without the set-aside buffer the downstream loader
would stop at R2's completion, and R1 would never retire.

The set-aside buffer has 16 slots of 512 bytes. A completion joins the slot of
the completion set aside just before it when it continues that one's read at
the next byte, with the same posted count, both successful, and the slot has
room. A read answered in small completions, at the 64-byte read completion
boundary for example, therefore takes one slot per 512 bytes. A joined
completion keeps its own header, length and split point, and the slot's
completions go back one by one in captured order. When the buffer is full, the
downstream loader waits as well, and the wait ends only through the rule 7
timers of the entries in the window (Stalls). A faithful endpoint meets the
buffer only with a full window, which needs 127 upstream TLPs captured since
the oldest entry that has not retired, for example a read that the host
answers late behind many endpoint writes.

Completions are paired with their requests while loading. The downstream
loader holds a captured completion until the upstream loader has passed the
completion's stamp. It then pairs the completion with the read list entry that
has the same requester ID and tag and was captured before it. The upstream
loader does the same for an endpoint completion, which it pairs with the last
host request captured before it with the same requester ID and tag, in the
issue queue or already issued. A requester reuses a tag only once its earlier
request has completed or timed out, so a captured host request closes every
earlier open request with its requester ID and tag. A request also closes with
its last captured completion (the one that reaches its byte count). A
completion with no partner is retired without a log entry and counted in
``UNPAIRED``. Its request lies before the span start or in a gap, or the
filter dropped it. Neither loader
can wait on the other for long, because each waits only for a stamp that the
other is already past or will reach without help.

Replayed span
~~~~~~~~~~~~~

Replay covers the stamps that both rings hold: from the later of the two first
stamps to the earlier of the two last stamps. A transaction that straddles the
span start has one half outside. Its request was never replayed, so the
pairing rule retires the other half. For example, take a host completion C at
T+100 ns for an endpoint read captured before T, and an endpoint completion E
at T+300 ns for a host read captured before T. Both are retired at load time.
E blocks no host request under rule 2, and C does not stop the timer of any
later upstream TLP.

A gap in either ring (loss, relock, sequence gap, overflow or ring error
event) ends a segment. Replay then does the following:

1. It stops issue at the first downstream TLP stamped after the gap start.
2. It waits until every scoreboard entry before the gap start is matched or
   retired.
3. It logs one ``GAP`` entry.
4. It restarts both loaders at the first record after the gap end.
5. It pairs completions again as at the span start.

From the ``GAP`` entry until the first match after the gap, endpoint TLPs that
match nothing are counted in ``GAP_DISCARDS`` and not logged. A posted
arrival that waits when the drain of a gap begins is judged once the drain
opens the window, against the entries before the gap, so one that belonged
after the gap is logged as ``POSTED_UNEXPECTED``. One that arrives during the
drain is discarded without a count. In both cases its reloaded entry is
logged as ``POSTED_TIMEOUT``.

No captured completion after a gap is paired with a read before it, and the
gap flush clears the read list, the store blocks and the emulated read table.
For example, take nine 4 KB endpoint reads and a gap on ring A that swallows
every completion. All nine reads load, the endpoint's reads of them are
accepted, and the ``GAP`` entry explains the reads that are never answered. A
read whose completions the gap swallowed after some of them were built keeps
its place in the list of captured completions, which holds back the rule 7
timers of the entries after it, so an endpoint write dropped before the gap
never times out and the drain does not end (design review G4 and H8). When
a read waits for its read list entry as a gap comes (Timeouts), every read in
the read list counts as having all its completions loaded, so that its
pieces can be freed.

A record whose
status is not good is logged once as ``RECORD_BAD``. Such a downstream record
is not issued. Such an upstream record is kept as an entry that matches the
next arrival of its class without a compare.

Issue
~~~~~

A host request is issued when it enters the emulator link queue of its class.
Host requests are taken in captured order. Rule 2 decides eligibility, and a
downstream request R is eligible when every upstream entry stamped more than
the stamp error (3 ticks) before R is matched or retired.

* A non-posted request is issued once it is eligible, every earlier request is
  issued, the non-posted queue has room and a host tag is usable.
* A posted request is issued once it is eligible, every earlier posted request
  is issued, and the posted queue has room. It may pass earlier non-posted
  requests that wait only for queue room or a tag. It never passes one that
  waits for rule 2. Because eligibility is monotonic in captured order, every
  earlier request is then eligible too.

Without the passing rule the model deadlocks. With one non-posted credit, the
endpoint holds that credit until its DMA read completes. The next host read
waits for the credit, and a third fills the queue. The posted write behind
them never issues, and the completion of the DMA read waits for that write
(trace 1, plant 2).

Every issued TLP carries a 16-bit posted count, the number of host posted
requests captured before it. Completions carry the same count. The
``emu_clk`` arbiter sends a non-posted request or a completion only once the
posted counter of the link (posted TLPs sent) has reached its count, compared
modulo 2^16. Posted TLPs go in order whenever there is posted credit. A read
or completion therefore never overtakes a posted write on the link, although
their queues are separate. Posted writes still pass a non-posted request that
waits for credit (trace 0, plant 1).

Host tags
~~~~~~~~~

Replay gives each host non-posted request its own tag from a pool of
``REPLAY_TAGS`` tags (1 to 256, tags 0 to ``REPLAY_TAGS`` - 1) and never reuses the captured tag. The tag
table records each tag's owner and its state.

==========  ==========================================================
State       Meaning
==========  ==========================================================
free        usable
busy        a request is outstanding
quarantine  its completion timed out, and the tag is in the quarantine FIFO
released    the tag is in the FIFO, and no completion is expected on it
==========  ==========================================================

A request takes the lowest free tag. When no tag is free, it takes the tag at
the head of the quarantine FIFO, which is the one that timed out longest ago.
A released tag is taken silently. A tag still in quarantine is taken and
logged as ``TAG_REUSE`` with the old owner's sequence number and stamp, so replay always
goes on. After a reuse, a late completion of the old owner is matched against
the new request and logged as ``CPL_MISMATCH``. The ``TAG_REUSE`` entry
explains it. A completion with a quarantined tag is logged as ``CPL_LATE`` and
releases the tag (trace 6, plant 7). A tag is also released when its request
turns out to have no captured completion (Matching below), and at a gap.

Read list and completion store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read list has one entry for each scoreboard entry, and an endpoint read
loads into the entry of its own scoreboard entry. A memory read never crosses
a 4 KB boundary, so an entry keeps the read's page, its first and last DW in
the page, the captured tag and requester ID, and a served bit for each DW of
the page. The completion store holds 128 blocks of 128 DWs (16,384 DWs), and
each block belongs to one 512-byte aligned piece of one entry while it is in
use. A piece takes a block when the first captured completion that stores
data in it loads, so a read that is never answered takes no store room.

An emulated read is matched byte by byte. For each DW it takes the oldest
loaded entry that covers the DW and has not served it. The read is accepted
only when every DW is found, and its DWs are then marked served. When some DW
is not found, the read is held in the non-posted receive queue, with its
credit withheld. Each time the loader adds a read list entry, the read is
tried again. Once the hold has lasted ``REPLAY_TIMEOUT`` cycles with no entry
loaded, the read gets an Unsupported Request completion and is logged as
``READ_UNSUPPORTED``. A read that the emulated endpoint sends early therefore
waits for its captured read to load. There is no separate look-ahead pass over
the ring. DWs that a timeout retired unrequested can still be claimed by a
late read, which is logged as ``READ_LATE``. A read of DWs that were already
served is held like any other read that finds no entry.

The two-read case shows why the order matters. Two captured reads of the same
descriptor return different data, because the host rewrote it in between.
The emulated endpoint's first read must get the first captured data. Taking
the newest entry instead gives it the second (trace 3, plant 9).

A piece can take no more data once a later completion of its read has stored
past it, because the completions of one request come in address order, or once
its read has all its completions loaded or has retired. Its block is freed
when, in addition, every DW of the read in the piece has been requested or
retired, and every claimed DW has been built into a queued completion.
Refilling the store as soon as the bytes are claimed hands a waiting completion
the next read's data (pipeline plant 3). A piece of a retired read keeps its
block, and so its DWs stay claimable by a late read, until the store needs the
block for new data. The piece is then marked lost, and a late read of its DWs
is held like any read that finds no entry. A read list entry is loaded with a
new read only once no claim of its last read waits to be built.

Why 128 blocks: the completions of one read come in address order, so a read
has at most one piece that has data and can still take more. Every other
block in use holds a piece that can take no more data, and its DWs leave once
they are claimed and their rule 3 gate opens. The scoreboard takes at most 127
entries, so at least one block always holds such a piece. With 120 blocks,
121 claimed reads of 512 bytes answered round-robin in 64-byte completions
would fill the store with pieces that only later completions can finish
(``review_header_partial_pieces``).

Accepted reads go into the emulated read table, indexed by the endpoint's
8-bit tag, so the table holds as many reads as the endpoint can have
outstanding. The non-posted credit returns as soon as a read is accepted. A
smaller table would let one read's completion, waiting for a posted write,
hold the credit that the endpoint needs for the read that produces the write.
The emulated endpoint must use one requester ID (function 0). Phantom functions
and 10-bit tags are not supported.

Completion building
~~~~~~~~~~~~~~~~~~~

The builder serves one emulated read at a time in address order, and picks the
oldest read whose next completion may leave. A completion covers the DWs from
the read's next DW up to the first of these boundaries:

* the end of the emulated read,
* the end of the captured completion that holds the bytes (captured split
  point),
* the end of a read list entry,
* a 64-byte address boundary (the read completion boundary) before the
  maximum payload size of the link would be exceeded.

Each completion carries the emulated read's tag and requester ID and the
captured completer ID and status. Its byte count is the bytes remaining in the
emulated read from this completion on. Its lower address is bits 6:0 of the
address of its first byte. A completion may enter the completion queue only
once every host posted request captured before its captured completion has
been issued (rule 3). The link arbiter then holds it until those requests have
been sent. The gate at issue matters, because the completion queue is a FIFO.
Without the gate, a completion that waits for a posted write can block the
completion that the write depends on (trace 7, plant 10). A captured
completion with a status other than Successful answers the rest of its read,
from its own first byte, with that status and no data.

The gate belongs to each captured completion, also where two of them share a
64-byte part. A completer that splits only at its read completion boundary
never does that, but a capture can. Take a read R of one part, captured as C1
with its first 20 bytes and C2 with the other 44, and between them the
endpoint's write U and then a host doorbell W. An endpoint that acts on data
as it arrives sends U once it holds C1's bytes, and W waits for U under rule
2. If C1 were gated on C2's posted count, it would wait for W, so C1, U and W
would wait for each other. No timer breaks the loop, because U's rule 7 timer
waits for C1 to be built. This is trace 8 of the message model, and plant 11
(every completion of a read gated on the count of its last) deadlocks on it.

Matching
~~~~~~~~

An endpoint read counts as matched, for rule 2, at the first request that
claims any of its bytes. It retires when all its bytes have been built or
retired. When it counted as matched only once fully requested, an endpoint
that reads 256 bytes at a time with one read outstanding deadlocked against a
doorbell captured between the read and its completion (trace 2, plant 3).

Endpoint posted TLPs are matched in order against the oldest unmatched posted
entry (the head), with one held arrival:

1. An arrival equal to the head in every compared field matches it.
2. An arrival that matches no head but equals a later posted entry P within
   the next 16 posted entries is held. Nothing is skipped yet.
3. An arrival that differs from the head only in compared fields other than
   type, requester ID, address and length is logged as ``POSTED_MISMATCH`` and
   retires the head.
4. Any other arrival is logged as ``POSTED_UNEXPECTED``.

An arrival is judged only once the loader has loaded the head and the 16
posted entries after it, has reached the end of the upstream stream or drains
a gap. While a loader waits for room in a full structure (scoreboard, compare
buffer, issue queue, completion store or captured completion port), an arrival is
also judged once the head is loaded. Until then the arrival waits in the
posted receive queue with its credit withheld, so an endpoint write that comes
before its entry is loaded is not logged. Before the end of the upstream
stream, an arrival that comes while no posted entry is pending always waits
(trace 10, plant 13).

An endpoint that behaves as the capture did sends its posted TLPs in captured
order, so whenever the head is loaded its arrival equals the head and matches
it in step 1, and no look-ahead is needed. An extra TLP that comes while the
window is full is judged against the loaded entries and logged as
``POSTED_UNEXPECTED``. Other deviations in that state are judged against the
loaded entries only, so a dropped or reordered TLP can cost one more entry or
name a neighbouring TLP, but never gives fewer entries than deviations.

The wait adds no deadlock. Everything the loaders wait for is freed by TLPs
captured before the waiting arrival: host requests leave under rules 1 and 2,
which look only at upstream entries captured before them, loaded upstream
entries are matched by TLPs that the endpoint sent ahead of the waiting one,
and store blocks are freed by building data that was stored before the
waiting record, whose reads the endpoint sent ahead of it. A captured
completion does not wait for the upstream loader, because a completion of a
read that is not in the list is set aside (Loading above). Host posted requests to the endpoint
never wait for the endpoint's own posted TLPs, and endpoint completions and
reads use queues of their own. When the endpoint deviates, the timers keep
running while a loader waits for room (Timeouts below), so an entry that
holds the room times out and frees it.

While an arrival is held, the next arrival decides:

* If it equals the posted entry after P (the continuation), every entry from
  the head up to P is logged once as ``POSTED_MISSING``. The held arrival
  matches P and the new one matches the entry after P.
* Otherwise, if it equals the head, the held arrival is logged as
  ``POSTED_UNEXPECTED`` and the new one matches the head.
* Otherwise the new arrival is logged as ``POSTED_UNEXPECTED`` and the hold
  stays.

When the head times out, the held arrival is handled again from step 1.
Host requests after a held arrival stay blocked, because the entries it
might skip are not matched. In the case D1 M D2 M with one extra M after the
first, the extra M is held, D2 matches the head, and the extra M alone is
logged (trace 4, plant 5).

When the continuation equals the head, the tie goes to the continuation,
because a lost TLP is likelier than an early duplicate. A single hold
resolves one deviation within the look-ahead. Two deviations close together in
a repeating pattern (two dropped writes between interrupts) can log extra
entries, but never fewer entries than deviations, and replay goes on (two-fault
run).

An endpoint completion is matched through its tag to the replay request that
owns it. The compare runs by byte offset within the request, so the endpoint
may split its completion differently from the capture.

An endpoint completion whose request has no captured completion to compare
with is logged as ``CPL_UNEXPECTED`` with the host tag as argument, and it
leaves the completion port. This happens when the captured request timed out
on the silicon, when its captured completion was dropped by the filter, and
when a later captured request with the same requester ID and tag closed it.
The arrival is judged at once when its request is closed. Otherwise it waits
in the completion staging buffer for its captured completion to load, and it
is judged once it has waited ``REPLAY_TIMEOUT`` cycles, counted like a rule 7
timer. While it waits, the rule 7 timers freeze, so the completions queued
behind it cannot time out. When the upstream stream has ended, the capture
holds nothing more for it. It is then taken for the late half of a
transaction that straddles the span end, retired without an entry and counted
in ``GAP_DISCARDS``. A
waiting arrival that the flush at a gap finds is counted in ``GAP_DISCARDS``
too, because the ``GAP`` entry explains it.

If the arrival completes its request (its byte count covers its payload), the
host tag goes free. Otherwise the tag is released, so the rest of that
request's completions are logged as ``CPL_UNEXPECTED`` without a wait. A
request that is closed without a captured completion releases its tag as soon
as it is both closed and issued, so an endpoint that never answers it does not
hold the tag either.

For example, host reads H1 and H2 both carry captured tag 5 from the same
requester, and the completion of H1 was lost on the silicon. H2 closes H1 when
it loads, the captured completion with tag 5 pairs with H2, and the endpoint's
answer to H1 is logged as ``CPL_UNEXPECTED`` at once and does not take H2's
data. Without the closing rule H1 would take that completion, and the answer
to H2 would wait for good.

Timeouts
~~~~~~~~

Rule 7 starts the timer of an upstream entry E once every downstream TLP
stamped earlier than E's stamp plus the stamp error has been issued or
retired, or is eligible and waits only for a tag or queue room. The captured
completions of a retired read count as retired from the moment the read
retires, whether or not they are loaded yet. The timer of an endpoint
completion also waits for its own request to be issued. A request held back
for want of a tag has to count as started. Otherwise the timeout that would
free its tag never starts (trace 6, plant 8).

The engine learns what a record is only by loading it, so a timer can start no
earlier than the loading of E and of every downstream record stamped before
E's stamp plus the stamp error. An endpoint read counts as loaded once it is
in the read list, because the emulated endpoint cannot claim it before. A read
that waits for its read list entry, while a late claim of the entry's last
read waits to be built, starts its timer only once the loader has stood still
for 32 cycles with the read still waiting. A timer therefore starts late by the time
the loader still needs for those records once the condition above holds. A
captured completion loads one payload DW a core cycle, and the read side then
marks its stored DWs, four cycles for each 64 bytes, before the next one
starts. A 512-byte completion takes about 250 core cycles, so the 4 KB of
captured completions of a read that timed out delay the next timer by about
2,000 core cycles, which is 20 us or 1,000 ``emu_clk`` cycles at 100 MHz and
50 MHz. The delay is zero when the loader is ahead of the timers. While a
loader waits for room it is not bounded, because the records behind the wait
are not loaded until room is given back.

Timers count ``emu_clk`` cycles up to ``REPLAY_TIMEOUT``, and they freeze
while the emulator clock is stopped, while the mismatch log is full, while
an endpoint completion waits for its captured completion, and while a
posted arrival waits for its look-ahead window, a posted entry is pending
and the loaders are still loading (Matching above). The freeze keeps the head
from timing out while its own arrival waits. With no posted entry pending,
the arrival is no loaded entry's match, so the timers run on. Once a loader
waits for room, the timers run on as well, because only a timeout can free
room that a deviation holds (trace 10 with a dropped read, plant 15). Entries whose
timers start in the same cycle expire oldest first. An expired entry is logged
(``POSTED_TIMEOUT``, ``CPL_TIMEOUT`` or ``READ_TIMEOUT``) and retired. A
retired read retires its remaining bytes, and its captured completions count
as issued. A completion whose request times out puts the request's tag into
quarantine.

Every read that was matched but still has unrequested bytes has a second
timer of its own. It starts once the read is matched and the condition above
holds, and restarts with every completion built from the read. When it
expires, the unrequested bytes are logged once as ``READ_PARTIAL`` and
retired, so later timers can start (trace 2 with a partial reader, plant 4).
One timer shared by the matched reads would not give the same log. For
example, with reads A and B both partly requested and both timers started in
the same cycle, an endpoint that asks for the rest of B one and a half
timeouts later must get ``READ_PARTIAL`` and ``READ_LATE`` for B. A timer
that started on B only after A expired would serve that request in time and
log nothing for B.

Compared fields
~~~~~~~~~~~~~~~

=====================  ====================================================  ===========================================
TLP from the endpoint  Compared                                              Not compared
=====================  ====================================================  ===========================================
Memory write, MSI      Fmt, Type, TC, Attr, TH, EP, Length, requester ID,    Tag, TD and ECRC
                       byte enables, address, payload
Message                Fmt, Type, TC, Attr, requester ID, message code,      Tag, TD and ECRC
                       DW2 and DW3, payload
Memory read            used to match: address range and byte enables.        Tag, Length (splits may differ),
                       Then compared: Fmt, Type, TC, Attr, requester ID      TD and ECRC
Completion             status, completer ID, requester ID, TC, Attr, EP,     Tag, byte count, lower address,
                       payload by byte offset within the request              BCM, split points, TD and ECRC
=====================  ====================================================  ===========================================

``REPLAY_COMPARE`` bit 0 leaves the requester ID out of every row of the
table, a read's included, and bit 1 leaves out the completer ID. The first
differing DW is logged, with DW 0 to 3 for the header and 4 onward for the
payload. A difference in a read's compared fields after it has been matched
is logged as ``READ_MISMATCH``. The read is still served.

Deviation classes
~~~~~~~~~~~~~~~~~

=====  =====================  ==========================================================================
Code   Class                  Logged when
=====  =====================  ==========================================================================
0x01   ``POSTED_MISMATCH``    a posted arrival differs from the head in compared fields
0x02   ``POSTED_UNEXPECTED``  a posted arrival matches no entry (argument: 0)
0x03   ``POSTED_MISSING``     look-ahead skipped the entry
0x04   ``POSTED_TIMEOUT``     an expected posted TLP timed out
0x05   ``CPL_MISMATCH``       a completion differs in compared fields
0x06   ``CPL_UNEXPECTED``     a completion's tag has no request, or its request no captured completion (argument: tag)
0x07   ``CPL_TIMEOUT``        an expected completion timed out (argument: tag)
0x08   ``CPL_LATE``           a completion arrived for a quarantined tag (argument: tag)
0x09   ``READ_MISMATCH``      a matched read differs in compared fields
0x0A   ``READ_UNSUPPORTED``   a held read timed out and got Unsupported Request (argument: endpoint tag)
0x0B   ``READ_TIMEOUT``       a captured read was never requested
0x0C   ``READ_PARTIAL``       bytes of a matched read were never requested (argument: DWs, saturated)
0x0D   ``READ_LATE``          a read claimed bytes of a retired captured read
0x0E   ``TAG_REUSE``          a quarantined tag was recycled (argument: tag)
0x10   ``GAP``                matching suspended over a gap (argument: event code, bit 7 ring B)
0x11   ``RECORD_BAD``         a captured record is not good (argument: status)
0x12   ``LINK_RESET``         a link reset during replay, logged once, replay stops
0x13   ``LINK_FRAMING``       a TLP on the link ended early or late and was dropped
0x14   ``LINK_CREDIT``        one entry for each credit pulse beyond the emulator's initial credits and the TLPs that the image has sent
=====  =====================  ==========================================================================

Mismatch log entry
~~~~~~~~~~~~~~~~~~

An entry has 206 bits, read out over SPI as seven 32-bit words in order.
Reading word 6 removes the entry. Reserved bits read as zero.

====  =======  ===========================================================
Word  Bits     Field
====  =======  ===========================================================
0     31:26    deviation class code
0     25       direction of the TLP named, 0 downstream, 1 upstream
0     24:23    record status of the captured TLP (0 good, 1 CRC, 2 truncated)
0     22       more than one DW differs
0     21:14    Fmt and Type of the captured TLP, or of the arrival when there is none
0     13:6     argument (class table)
0     5:0      reserved
1     31:24    first differing DW index, 255 for none
1     23:12    captured data link sequence number
1     11:0     reserved
2     31:0     captured stamp bits 47:16
3     31:16    captured stamp bits 15:0
3     15:0     replay time bits 47:32
4     31:0     replay time bits 31:0
5     31:0     expected DW
6     31:0     actual DW
====  =======  ===========================================================

The replay time is the time base at logging. An entry that names no captured
TLP takes the sequence number and stamp of the scoreboard head, the oldest
pending upstream entry. These are an arrival that matches no entry
(``POSTED_UNEXPECTED``, ``CPL_UNEXPECTED``), ``READ_UNSUPPORTED`` and the link
entries (``LINK_RESET``, ``LINK_FRAMING`` and ``LINK_CREDIT``). When no upstream
entry is pending, both are zero. The log
RAM holds 512 entries (six block RAMs side by side, 216 bits wide). While it
is full, replay stalls: issue, credit return and timers freeze until the host
reads an entry.

Registers
~~~~~~~~~

Block 10 of the register map needs these settings. The index assignment
belongs to the interface document.

====================  ========================================================
Setting               Content
====================  ========================================================
``REPLAY_TIMEOUT``    rule 7 and hold timeout, ``emu_clk`` cycles, 32 bits
``REPLAY_TAGS``       usable host tags, 1 to 256
``REPLAY_MPS``        maximum payload on the link: 128, 256 or 512 bytes
``REPLAY_COMPARE``    mask bits to leave out the requester and completer ID compare
``UNPAIRED``          completions retired at pairing (read only)
``GAP_DISCARDS``      arrivals discarded after a gap entry (read only)
====================  ========================================================

Table pipeline
~~~~~~~~~~~~~~

Every operation on the replay tables passes one three-stage pipeline in
``core_clk``, one operation per cycle.

* S1 forms addresses from the operation, the flops and the LUT RAMs, and
  reads the block RAMs.
* S2 gets the RAM data, reads the flops and decides.
* S3 writes RAMs, LUT RAMs and flops.

There is no bypass. An operation stays in S1 while an operation in S2 or S3
holds one of its keys, and it reads again every cycle it waits. A block RAM
read in the cycle of a write to the same address returns the old data, which
the interlock makes harmless.

==================  ====================================  ==================================
Table               Storage                               Written by
==================  ====================================  ==================================
scoreboard entries  block RAM (header, payload pointer)   loader
entry state         flops, 2 bits an entry                arrivals, timeouts
posted head         flops                                 posted arrival, posted timeout
host tag state      flops; owner in LUT RAM               allocation, completion, timeout
quarantine FIFO     flops                                 timeout, allocation
read list served    block RAM                             emulated read, loader
completion store    block RAM                             loader
emulated reads      LUT RAM, indexed by endpoint tag      emulated read, builder
==================  ====================================  ==================================

=====================  ===============================================================
Operation              Keys held from S1 to S3
=====================  ===============================================================
posted arrival         posted head, entry at the head
posted timeout         posted head, its entry
completion arrival     its tag, tag pool
completion timeout     its entry, its tag, tag pool
tag allocation         its entry, the tag it would take, tag pool
emulated read          read list, its emulated read table entry
build                  completion store, its emulated read table entry
store refill           read list, completion store, every emulated read table entry
=====================  ===============================================================

The model gave two results. Allocation must hold the tag pool, because it
chooses among all tags from the flops. A completion freeing another tag in the
same cycles would otherwise make it choose differently from a one-at-a-time
order (pipeline plant 2). A completion arrival needs no key on its owner entry,
because every other operation on an owned entry already holds the owner's tag
key. The completion store is refilled only when no emulated read still points
into it (pipeline plant 3).

Emulator link
-------------

The link runs on ``emu_clk`` (50 MHz, from the emulator) and carries TLPs 16
bits at a time in each direction, with a credit return path for each
direction. All link pins are on the top side at 3.3 V (LVCMOS33), placed by
the pin plan.

==============================  ===  =====  ==============================================
Pin                             Dir  Width  Meaning
==============================  ===  =====  ==============================================
``emu_clk_i``                   in   1      link clock, may stop at any time
``emu_rst_n_i``                 in   1      emulator's link reset, active low
``emu_link_rst_n_o``            out  1      image's link reset, active low
``emu_tx_data_o``               out  16     TLP beat to the emulator
``emu_tx_valid_o``              out  1      a beat is present
``emu_tx_last_o``               out  1      last beat of a TLP
``emu_tx_credit_i``             in   1      the emulator returns one credit
``emu_tx_credit_class_i``       in   2      class of the returned credit
``emu_rx_data_i``               in   16     TLP beat from the emulator
``emu_rx_valid_i``              in   1
``emu_rx_last_i``               in   1
``emu_rx_credit_o``             out  1      the image returns one credit
``emu_rx_credit_class_o``       out  2
==============================  ===  =====  ==============================================

Below, ``emu_clk`` and ``emu_rst_n`` name the clock domain and its reset, and
``valid``, ``last``, ``credit`` and ``credit_class`` name the pins of either
direction.

Framing
~~~~~~~

A TLP is sent as two beats per DW, from header DW0 to the last payload DW and
the ECRC DW when TD is set. Each DW goes upper half first (bits 31:16, then
15:0), so the first beat of a TLP holds Fmt, Type and TC. ``valid`` may drop
between beats of one TLP, and ``last`` marks the final beat. The receiver
checks the beat count against the header. A TLP that ends early or late is
dropped, its credit is returned, and replay logs ``LINK_FRAMING``.

Credits
~~~~~~~

A credit pulse is one cycle with ``credit`` high, and ``credit_class`` gives
the class (0 posted, 1 non-posted, 2 completion, 3 reserved and ignored). A
credit is one TLP of the class's largest size. A sender sends a TLP only while
it holds a credit of its class. Each class has its own queue, so a posted TLP
or a completion never waits behind a non-posted request that has no credit.
The posted count (Issue above) keeps PCIe order between the queues.

The maximum payload is 512 bytes. A posted or completion buffer slot is 136
DWs (4 header DWs, 128 payload DWs, ECRC and padding), and a non-posted slot
is 8 DWs. Each direction has two block RAMs (1,024 DWs):

==========  ========  ===========================  =====================
Class       Credits   Receive buffer of the image  Minimum at the emulator
==========  ========  ===========================  =====================
posted      3         408 DWs                      1 slot of 136 DWs
non-posted  8         64 DWs                       1 slot of 8 DWs
completion  3         408 DWs                      1 slot of 136 DWs
==========  ========  ===========================  =====================

Rate
~~~~

Each direction carries 16 bits per ``emu_clk`` cycle, which is 800 Mb/s at
50 MHz. The 1.6 Gb/s cap of the requirements is the two directions together.
Because ``valid`` and ``last`` have pins of their own and the framing needs
no idle beat between TLPs, every beat is TLP data, and TLPs sent back to back
use the full 800 Mb/s. A TLP of H header DWs and P payload DWs takes 2(H + P)
cycles, so its payload rate is 800 Mb/s x P / (H + P). Host requests leave
without ECRC, so no digest DW is counted.

For back-to-back host posted writes this gives:

=======  ======  ===============  ============
Payload  Header  Cycles per TLP   Payload Mb/s
=======  ======  ===============  ============
64 B     3 DW    38               673.7
64 B     4 DW    40               640.0
256 B    3 DW    134              764.2
256 B    4 DW    136              752.9
512 B    3 DW    262              781.7
512 B    4 DW    264              775.8
=======  ======  ===============  ============

A replay of host writes uses only the direction from the image to the
emulator, because posted writes get no completion and credits return on pins
of their own. The figure to meet is therefore 800 Mb/s of TLP data in that
direction, that is, the payload rates of the table, and not 1.6 Gb/s. Reads
and completions would load the other direction as well, again at most
800 Mb/s.

The table holds only while the image always has a posted credit. A credit
comes back a few cycles after the last beat of its TLP (the pin registers on
both sides and the emulator's response), so with one posted credit the link
would idle for that time after every TLP. Two credits keep it busy at every
size above, and the endpoint model grants three. Replay then reads ring A at
about the link rate plus the compressed headers, under 1 Gb/s, which fits in
the 3.7 Gb/s of SRAM bandwidth that capture at tap bursts leaves.

The rate is measured at the pins in ``emu_clk`` cycles, from the last beat
of one TLP to the last beat of a later one, so an offset of the emulator
clock does not change it. The transmitter chooses the next TLP in the cycle
of the last beat of the one before, so no idle cycle falls between them.

Reset
~~~~~

Both ends restart framing and credits together. The image asserts
``emu_link_rst_n_o`` for every reset it starts of ``core_clk`` or of
``emu_clk`` (board reset, system PLL lock loss, ``TEST_RESET`` bit 0 for core
or bit 4 for the emulator link), when the run bit of an admitted replay is
cleared (a link reset of 16 ``core_clk`` cycles), and also while its
``emu_clk`` domain is held in reset by ``emu_rst_n_i``. That domain leaves reset a few cycles after
the pin rises, and credits that the emulator returned in those cycles would be
lost. The image asserts ``emu_link_rst_n_o`` at once from the reset controller and
releases it only after the ``emu_clk`` domain has seen it for 16 ``emu_clk``
cycles and the link FIFOs' reset handshake has finished. While either
``emu_rst_n_i`` or ``emu_link_rst_n_o`` is low, both ends drop the TLP in flight
and every credit they hold. When both are high, each end returns its initial
credits, one pulse a cycle. The image returns its credits only once its
receive FIFOs accept data. A reset of the ``core_clk`` domain alone therefore
can neither strand the emulator without credits (the flushed TLPs never
return theirs) nor hand it credits twice. A link reset during replay is logged
once as ``LINK_RESET``, and replay stops. A stopped ``emu_clk`` freezes the
link and the replay timers, and nothing is lost.

Arithmetic
~~~~~~~~~~

The block RAM budgets are 16 for the scoreboard, 36 for tag remap, completion
store and compare, and 4 for the link. A DP16KD is used as 512 x 36, with 32
data bits, so it holds 2 KB of payload.

=========================================  =====  ==============================================
Item                                       RAMs   Content
=========================================  =====  ==============================================
scoreboard headers, 128 x 7 words          2      header, stamp, sequence, class, payload pointer
compare buffer                             14     7,168 DWs (28 KB), 56 entries of 512 bytes
completion store                           32     16,384 DWs (64 KB)
read list, 128 entries                     10     page, DW range, IDs, stamp, served map, piece words
host tag owners and emulated read table    2      256 entries each
compare staging                            1      expected payload DWs of the TLP being compared
set-aside buffer                           5      2,048 DWs and their completion lengths, 16 slots of 512 bytes
list of captured completions               2      128 places: stamp, entry and parity of a read's first completion
link, each direction                       2      1,024 DWs: three class buffers (table above)
=========================================  =====  ==============================================

At 512-byte payloads, the 128 entries of the architecture would need 64 KB of
compare buffer against the 28 KB that 14 RAMs hold. The window is therefore
limited by bytes as well as entries. 4 KB payloads cannot be supported within
4 link RAMs (one 4 KB TLP per class would take six), so the supported maximum
is 512 bytes. A record with a longer payload stops replay with
``RECORD_BAD`` (status 3).

Model results and limits
~~~~~~~~~~~~~~~~~~~~~~~~

The message model plays fifteen small captured traces, each with a faithful
endpoint and with an endpoint that may drop, delay past every timeout,
duplicate, reorder, corrupt, retag, split or abandon a read, or read an
address that was never read, once a run. It checks four things. Every
completion reaches the read it belongs to, with the captured data for each
byte. No read or completion passes a posted write on the link. A faithful
endpoint gives no log entry. Every injected deviation gives an entry that
names it, and replay always finishes. Trace 9 is a capture that lacks the
completion of a host read whose captured tag the next read reuses. There an
endpoint that answers both is faithful, and the answer that the capture lacks
must give exactly one ``CPL_UNEXPECTED``, while the other answer pairs with
its own captured completion. Plant 12 pairs by the oldest open request and is
caught. Timeouts fire only when nothing else can move, which stands for a
timeout far longer than the endpoint's response time. One loader takes the
records in captured order into a scoreboard of two or three upstream entries,
with the pass of captured completions and the set-aside buffer (Loading), and
the posted window of Matching. The model keeps two read list rules, chosen by
``READ_LIST``. The rule as built (1, ``replay_messages_header_list``) loads
every read with its scoreboard entry and gives a read a store block when its
first captured data loads, until every unit of it is built or retired. It
runs all fifteen traces with a store of one block, or two for traces 3, 12 and
13. The earlier read list of one or two slots (0, ``replay_messages`` and the
two-fault run) runs traces 0 to 12, and planted faults 1 to 17 were written
against it. Traces 13 and 14 fail under it and pass as built: in trace 13 two
reads are answered in interleaved completions ahead of the one that frees the
room, and in trace 14 a doorbell lies between a read that waits for room and
its completions. Plant 18 takes a read's block when the read loads, and fails
on trace 14 as the earlier rule does. With one block, a faithful endpoint
whose two tags wait for R0 and R1 cannot read R2, whose data came first and
holds the block, so R2 gets a false ``READ_TIMEOUT`` (traces 12 and 13). With
one block and an endpoint that delays R0's read in trace 3, the late read's
first completion waits for the block held by its own later unit, and replay
stops without a log entry, which is the store wait of Stalls. Trace 10
fills both, so the endpoint's status write arrives before its entry can load.
In trace 11 the one slot is taken by a read whose completion the host sends
after those of the waiting read and of a read from before the span start.
Plant 16 sets nothing aside, and there the waiting read's emulated read gets a
false Unsupported Request. Trace 12 has the same slot and waiting read, with
two reads behind them on one captured tag. The host answers the first, the
second then reuses the tag and is answered, and both completions are set aside
ahead of the one that frees the room. Plant 17 lets a loading read take every
set-aside completion of its tag. The first read then gets the second one's
data, or the second read never gets its bytes and replay stalls. When a
deviating endpoint's arrival is judged against part of the posted entries,
later entries may name neighbouring TLPs, and the model then checks only that
every deviation is logged. The pipeline
model runs up to six operations on two posted entries, three host reads, two
tags, one read list entry of two DWs and two endpoint tags. Each cycle it
compares its decisions with the same operations applied one at a time.

The message model also holds a proposed read list of headers, which the
image does not build (design review, Review of the read list of headers).
With ``READ_LIST`` at 1 (``replay_messages_header_list``) every read loads
with its scoreboard entry and takes a store block only when its first
captured data loads. It passes traces 0 to 14, with a store of one block or
two for traces 3, 12 and 13, and plant 18 (a block taken at load) is caught.
Traces 13 and 14, two reads answered in interleaved completions ahead of the
one that frees the room, and a doorbell between a waiting read and its
completions, fail under the rule as built, so the default variants run
traces 0 to 12.

These had to be decided to write the models, and are stated above: the issue
point of a request, the passing rule, the posted count, the emulated read
table size, when a read list entry and its store bytes are freed, when a
store block is taken and freed, that the upstream loader does not load past a
completion that waits for a block, what starts a set-aside and when
set-aside completions share a slot, when a
set-aside completion is paired and which read takes it, the eligibility
condition of rule 7, the expiry order of timers, the tie in posted
look-ahead, and that the endpoint's requester ID is single.

The models leave out:

* the stamp error (every stamp is ordered),
* the compare buffer, issue queue and set-aside buffer capacities (the
  scoreboard holds two or three entries, the earlier read list one or two
  slots, and the store of the rule as built one or two blocks),
* blocks per piece, because a model read is one 512-byte piece, and a late
  read that finds the block of its data taken again (the lost mark),
* gaps after the span start, bad records and the link reset,
* the full log stall,
* byte enables, lower address, byte count and the read completion boundary
  (bytes are modeled as two DW units),
* the look-ahead limit of 16,
* real time (timers fire at quiescence), so the wait of a completion for its
  captured completion is not modeled, and an arrival is judged with the whole
  capture loaded,
* requester IDs, and an endpoint that never answers a request that the
  capture lacks the completion of (the tag release at a close),
* tag pairing of a captured completion that loads in turn, which the model
  gives its own read (only set-aside completions are paired by tag),
* a set-aside read answered in more than one completion, because every
  set-aside completion in trace 12 closes its read,
* the timeout of a read that waits for room while the loader stands still,
  because without the set-aside capacity and with no host request between
  a waiting read and the completions that free its room no trace needs it,
* the loader and timer scan inside the pipeline model.

Directed scenarios in ``tests/cases/replay/`` cover the case of each item that
matters.

Internal interfaces
-------------------

Replay is split into four modules in ``rtl/replay/``. ``replay_engine``
holds the loaders, the scoreboard, issue, host tags, posted and completion
matching and the timers, and contains ``replay_reads``, which holds the read
list, the completion store, the emulated read table and the completion
builder. ``emu_link`` holds the class queues, the credits, the framing and the
link reset, and ``replay_log`` the mismatch log with register block 10. Every
port below is in ``core_clk`` unless it is a pin or named as ``emu_clk``.

Emulator link, core side
~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ===  ============================================================
Port                                        Dir  Meaning
==========================================  ===  ============================================================
``txp_*``, ``txn_*``, ``txc_*``             in   one write port per class (posted, non-posted, completion):
                                                 ``valid``, ``data`` (one DW), ``last``, and for non-posted and
                                                 completion ``posted_count``, taken with the first DW
``txp_room``, ``txn_room``, ``txc_room``    out  the queue can take one more TLP of its class's largest size
``rxp_*``, ``rxn_*``, ``rxc_*``             out  one read port per class, first-word fall-through:
                                                 ``valid``, ``data``, ``last``, and ``ready`` from the engine
``freeze``                                  in   the log is full: credit return to the emulator is held
``link_up``                                 out  both link resets are high and the image's initial credits went out
``link_reset_pulse``                        out  one cycle per link reset of either side
``framing_error_pulse``                     out  a received TLP ended early or late and was dropped
``credit_error_pulse``                      out  the emulator returned a credit above its initial grant
``emu_ticks``                               out  ``emu_clk`` cycles seen since the last ``core_clk`` cycle, 0 to 2
==========================================  ===  ============================================================

A writer starts a TLP only while the class's ``room`` is high, and then every
DW of that TLP is accepted, one a cycle, with ``valid`` free to drop between
DWs. A TLP is written whole before the next one of the same class. The
receive ports hand out TLPs as they arrived, DW by DW, and the credit of a
TLP goes back to the emulator when its last DW is taken. A non-posted request
that the engine holds is therefore left at the head of its queue, and its
credit stays withheld. The initial grant of a class is the number of its
credits in the unbroken run of pulses, one a cycle, with which the emulator
returns its initial credits after a link reset.

``room`` is low for the cycle after a last DW, and whenever ``link_up`` is
low, so no TLP enters a queue that the link reset is about to flush. A TLP
whose queue is flushed while it is written is thrown away up to its last DW.
``link_reset_async`` is the asynchronous OR of every reset of ``core_clk`` or
``emu_clk`` that the image starts, and clearing the replay run bit must reach
it too. ``emu_ticks`` saturates at 3. The receiver drops, as a framing error,
a TLP whose header asks for more than a slot of its class (136 DWs, or 8 for
non-posted) and a TLP that finds its queue full. The second can only happen
when the emulator sends without credit, so its credit is not returned.

Engine and log
~~~~~~~~~~~~~~

A log entry is offered with ``log_valid`` and taken in the cycle that
``log_ready`` is high. ``log_word0`` and ``log_word1`` are words 0 and 1 of the
entry as read out, ``log_stamp`` the captured stamp, and ``log_expected`` and
``log_actual`` words 5 and 6. The log adds the replay time from the time base
in the cycle it takes the entry. ``log_full`` is high while the log holds 512
entries, and replay then freezes as the mismatch log section states.
The log counts its fill level in a register of its own, so ``log_full`` comes
straight from a flip-flop and ``log_ready`` from that flip-flop and the core
reset. The engine can therefore use both in its decisions of the same cycle.

``replay_log`` drives the settings of block 10 as it holds them:
``replay_mps`` is 0, 1 or 2 for 128, 256 or 512 bytes, and
``replay_tags`` is the number of usable host tags. ``REPLAY_TAGS`` and ``REPLAY_MPS``
read back the value in force, so a write of an unsupported value reads back
as 32 or 512. The counters are cleared in the cycle after the write that sets
the run bit. An entry reaches ``LOG_WORD0`` three cycles after ``log_ready``
took it at the earliest. The read of ``LOG_WORD6`` frees its place at once, and
the next entry reaches the head register a cycle later, so it can be read from
the second cycle after that strobe. The SPI slave's reads are always further
apart.

The engine reports each counted event with a one-cycle pulse on
``count_unpaired``, ``count_gap_discard``, ``count_issued`` (a host request
entered a queue) and ``count_built`` (a completion entered the completion
queue). ``count_matched`` is two bits wide and gives the number of upstream
entries matched in the cycle, because a posted or completion match and the
first claim of an endpoint read can come in the same cycle. ``done`` rises
once both record streams have ended and every entry is matched or retired.
``link_reset_stop`` is set when a link reset stopped replay, and ``span_found``
once both streams have given their first record. Each decompressor's ``done``
reaches the engine as ``a_stream_done`` and ``b_stream_done``, for a stream
that ends at its block limit without an end event. A decompressor's ``done``
stays high from the decode of the previous run until it restarts, a few
cycles after the run bit rises, so the engine takes it only once it has been
low in the current run.

Scoreboard and read list
~~~~~~~~~~~~~~~~~~~~~~~~

The upstream loader gives every upstream TLP a scoreboard entry (0 to 127).
An endpoint read is passed to ``replay_reads`` with its entry number on the
``rl_*`` port, one header beat a read, and the downstream loader passes each
captured host completion on the ``lc_*`` port, header and then payload DWs,
once its pairing stamp has been passed, with the posted count of its capture
position. ``replay_reads`` pairs it with its read list entry and pulses
``unpaired`` when there is none. The engine never offers a completion with
the tag of the read that waits on ``rl_*``, because it sets such a completion
aside, and ``replay_reads`` still holds one back until that read is loaded.
``rl_waiting`` is high while the read on ``rl_*`` waits because a late claim
of its entry's last read is still to be built. When the engine expires the
read on ``rl_*``, ``replay_reads`` reports the retirement on
``read_retired_*`` and raises ``rl_ready`` without loading it. ``lc_ready``
stays low on the header beat of a completion while the pool of free blocks
holds fewer than the pieces that it marks and that have no block yet, which
the loader counts as waiting for room.

``replay_reads`` reports a read's first claim with ``read_matched_*`` and its
retirement with ``read_retired_*``, both naming the entry. The engine queues
each kind in a FIFO of 16 entries and applies one report at a time, at best
one every two cycles, when no write of its own sequencer or loader takes the
entry-state port. A busy port could therefore fill a FIFO, so the engine
raises ``report_room`` while both FIFOs have two free places, from a
register. The read side waits for it one state before each step that can
report (MATCH_ENTRY before a first claim, RETIRE_START before a retirement by
expiry or ``READ_PARTIAL``, BUILD_COUNT before a build's retirement). Its
reports come at least six cycles apart, so the flag, a cycle old, can miss at
most the report just written. The replay subsystem testbench counts every
report written into a full FIFO (``report_overflows``, which must stay 0)
and gives the fullest level of each. When the engine's
rule 7 timer expires on a read entry that was never claimed, it logs
``READ_TIMEOUT`` and pulses ``read_expire_*``, and the read's bytes retire.
``head_seq`` and ``head_stamp`` carry the sequence number and stamp of the
scoreboard head, or zero, for the ``READ_UNSUPPORTED`` entry.
``down_done_stamp`` is the stamp below which every downstream TLP has been
issued or retired or is eligible and waits only for a tag or queue room,
which starts the timers of ``replay_reads``. ``posted_issued`` counts the
host posted requests issued, modulo 2^16, and gates the completion queue under
rule 3. ``segment_flush`` retires every entry without a log entry at a gap
restart. ``replay_reads`` serves the non-posted receive port and writes the
completion queue, and its log entries are merged by the engine. It takes a
header DW from the non-posted port at most every other cycle, so its
``rxn_ready`` comes from two flags set in the cycle before and the port's
last bit. That is four DWs in eight cycles, well above the link's rate.

A read loads into the slot of its entry in one operation. It writes the slot
fields and, for each of the eight pieces of the page, a piece word (no block,
the read's DWs in the piece as unrequested, no claimed DWs), and clears the
four served words of each piece that the read covers. ``rl_ready`` rises in
the cycle after the last write. On ``lc_*`` the header beat has ``lc_first``
set and carries ``lc_header``, ``lc_stamp`` and ``lc_posted_count``. Each
payload DW follows as a beat of its own, and ``lc_last`` marks the final beat,
which is the header beat for a completion without data. Beats past the
completion's Length (an ECRC) are taken and dropped.

Free blocks wait in a pool of 16, which a reclaim scan fills. The scan looks
at one block an operation, in ring order, and puts it into the pool when
nothing owns it, when its owner's piece word no longer names it, or when the
owner piece can take no more data, no DW of it is unrequested and no claimed
DW of it is still to be built (for a retired read, only the last). Taking the
block of a piece that still names it writes the piece word as lost. The scan
rests after 128 blocks in a row that it could not take, until a build, a
retirement, a load, a stored completion or a gap close may have freed one. It
takes its turn among the operations only while the pool holds fewer than four
blocks, and otherwise only an idle cycle in which no other operation waits. A
captured completion is paired first and takes its header beat only when the
pool holds a block for each piece that it marks and that has none, so no
operation ever waits for a block inside the sequencer. A successful
completion of at most 128 DWs marks at most two pieces, so it goes on at
once with two blocks in the pool, and any completion with eight. A completion takes the
pool's blocks as its data crosses into each piece, and a failed completion,
which marks the rest of its read without data, takes one for each piece that
it marks.

``replay_reads`` serves its tables from one sequencer that finishes each
operation before it starts the next, so it needs none of the interlocks of
the table pipeline. Every table has one write port. Writes to the block RAMs
are registered and land in the cycle after the state that asks for them.
Writes to the five slot flags (live, retired, completions in, matched, busy)
go one slot a cycle through a second register, which holds the slot decoded,
and land in the second cycle after the state. No operation reads back an
entry in the cycle after it wrote it, or a slot flag that it wrote, and the
next operation starts only on the fourth idle cycle. Then the first waiting
operation in the order captured completion, load, emulated read, build and
reclaim, counted from the one after the last that started, goes next. The
searches over the 128 slots stay in flip-flops. The oldest candidate is found over three register
stages, so a pick is good three cycles after its mask changed. Age order runs
from the slot after the last one loaded, because the engine takes scoreboard
entries in ring order. A captured completion with the requester ID and tag of
the last one paired, whose read that one did not close, goes to the same slot
without the search. No other slot can be older and match, because a slot
stays a candidate until its read closes and only loads add candidates, and
they are younger. A load, an expiry, a ``READ_PARTIAL`` retirement, a read
list close and a flush end this shortcut. The first pass of a match leaves out slots whose every DW has
been requested, so a page that is read again does not walk the slots of its
earlier reads. Every block RAM output passes a register before it reaches
logic. ``txc_room`` is taken through a register, so the sequencer sees
it a cycle late. That is safe because only the read side's own writes lower
it apart from a link reset, and a link reset cuts a TLP in flight at any time
anyway.

Each ``READ_PARTIAL`` timer is kept as the time of its start or last restart,
in a LUT RAM by scoreboard entry, against a time base that counts ``emu_clk``
cycles while the log is not full. A start flag per entry is cleared when the
entry loads. A cursor walks the 128 slots from the oldest, one every three
cycles, and stops at each matched slot with unrequested DWs. If the entry's
timer has not started, the cursor takes the slot's stamp from the slot fields
in an idle cycle of the sequencer and starts the timer once
``down_done_stamp`` has passed it. Otherwise it compares the time since the
start with ``REPLAY_TIMEOUT``, using the time base as it stood when the
cursor last passed the oldest slot. A round takes 384 cycles and about six
more for each candidate, so a timer expires up to one round late, and of the
timers that expire within one round the oldest read goes first. A completion
built from the read restarts its timer in the cycle after BUILD_UPDATE, and a
restart that reaches an expiry before the sequencer takes it cancels the
expiry. The sequencer checks the slot again before it retires it, because
the cursor's flags lag the slot flags by several cycles.

The read side takes 59 DP16KD, because the slot fields are 187 bits wide,
small tables each take a whole block, and the served words are read through
the blocks' own output registers. The tags in claim order, the owner and
completer of a block, the piece words, the part data, the claim runs, the
position of each emulated read and the slot fields other than the page and DW
range are read through the output registers of their blocks too, which stand
in for the fabric register behind each RAM. A DP16KD's clock to output
without its register takes about 4.3 ns of the 7.5 ns that the read side has
out of context, and the RAMs are often placed 50 rows from their readers. The
scoreboard entries and the page and DW range of a slot keep a fabric
register, because several levels of logic read them and the register is
placed beside that logic.

=====================================  ============  ======
Table                                  Words x bits  DP16KD
=====================================  ============  ======
completion store                       16,384 x 32   32
read list slot fields                  128 x 187     6
served DWs                             4,096 x 32    8
piece words                            1,024 x 25    2
claim runs                             2,048 x 18    2
posted counts and failed flag of part  1,024 x 36    2
stored DWs and completion ends         1,024 x 32    2
position of each emulated read         256 x 23      1
emulated read words                    256 x 30      1
tags in claim order, with done bits    1,024 x 9     1
scoreboard entries                     128 x 22      1
owner and completer of a block         128 x 26      1
=====================================  ============  ======

The stored DWs and completion ends keep one bit per DW each, in a word per
64-byte part. Storing a captured completion writes its data first and then
marks its DWs and its last DW, one part at a time, in the same operation. A
build starts only on a stored DW and ends at the first completion end at or
after it, which is the end of the captured completion that holds that DW. A
split inside a part is therefore kept exactly. For example, a read of 0x10 to
0x80 captured as completions of 0x10 to 0x30 and 0x30 to 0x80 is answered in
the same two pieces, and the first may leave before the second is stored. The
word of a part counts only once the part's present bit is set, so loading a
block clears its present bits and writes no RAM word.

The builder keeps the tags of accepted reads in claim order in a ring. A
scan pointer starts at the oldest claim, stays on a read while its
completions can leave, and steps to the next younger claim past a read that
cannot send yet, wrapping at the youngest. An answered read is marked done in
place, and the scan starts again at the oldest claim. The oldest claim steps
over done marks, so a read answered while an older one waits leaves a hole
until the older one is answered. The ring has 1,024 places, and an
emulated read waits in its queue while 1,023 of them are taken. Because at
most 256 reads are live, that takes at least 767 holes behind one waiting
read.

The completion store takes RAMs at four depths (8K x 2, 4K x 4, 2K x 9 and
1K x 18), so its read multiplexer has four inputs. It reads through each
RAM's own output register, four cycles after the address.

The read side's own limits are these:

* An emulated read takes the DWs of each 128-byte part from at most four
  captured reads, and its claim is kept as at most eight runs of store
  blocks. A read beyond either limit is held and gets Unsupported Request at
  the hold timeout.
* A read is matched by DW. Its byte enables set only the byte count and lower
  address of its completions.
* A 64-byte part keeps two posted counts, one for its DWs up to the first
  completion end in the part and one for the DWs after it. A completion built
  from a part takes the second when an end of an earlier completion lies in
  the part below its first DW. Two captured completions that share a part,
  captured in address order as PCIe requires, are gated exactly. Otherwise a
  completion takes the newer count, which never lets it pass a posted
  request but can delay it. With a third completion in a part the middle one
  waits for the count of the last, and an endpoint write between them that
  depends on the middle one's data would hold both, as in the case of
  Completion building. A completer that splits only at its read completion
  boundary puts at most one completion into a part.
* A failed completion marks the rest of its read from its own first DW, and
  the DWs of an earlier completion in its first part keep their data.
* The completer ID is kept per store block, so every completion built from a
  block carries the completer of the last captured completion stored in it.
* A non-posted request other than a memory read gets Unsupported Request at
  once. An emulated read whose tag still has a read in the table waits until
  that read is answered.
* An Unsupported Request carries the completer ID of the last captured
  completion and the posted count ``posted_issued``.

``replay_engine`` loads both rings through one loader that takes the record
with the earlier stamp next, ring A first on equal stamps. Everything captured
before a record is therefore loaded before it, so a completion finds its
request or read already loaded and pairing needs no wait of its own. The
exceptions are the pass and the set-aside buffer of Loading. When the upstream
record in turn waits for room, the loader takes a captured completion from
ring A whose tag names a loaded endpoint read that is still open and is not
the read on ``rl_*``. A completion whose tag is that of a set-aside
completion goes into the set-aside buffer instead, and so does one whose read
is not open or is on ``rl_*`` while the scoreboard or the compare buffer is
full or the read on ``rl_*`` waits for its entry (``rl_waiting``). The read-by-tag table
holds, for each captured tag, the entry of the last endpoint read loaded with
it, an open bit that the read's last captured completion clears (the one that
reaches its byte count, or one without data or with a failed status), and a
bit that says the read has its place in the list of captured completions
below. The lookup of the completion on ring A is made in L_BOUND and counts
from the third cycle in which the record and the table stood still, and only
in a cycle in which they still stand, because a record that arrives in that
cycle would meet the lookup of the one before it.

A counter of the cycles that the read on ``rl_*`` has waited enables the
first set-aside of a completion of that read. While a slot is taken, such
completions are set aside at once. The set-aside buffer has 16 slots, taken in ring order. A slot holds 128 DWs
of payload in a block RAM of 2,048 x 40, each DW with the length of the
completion that it belongs to, and in LUT RAM the header of its first
completion not yet gone back, that completion's sequence number, posted count
and record status, the slot's beat count and the offset of its first beat,
with its stamp and tag beside them. A completion joins the last slot taken
when that slot is still taken and its last completion was good, successful
and did not close its read, and the new completion has the slot's tag,
successful status, lower address bits 1:0 at zero, the byte count that
follows the slot's run (the first byte count less the run's bytes), the
posted count of the slot and room in it. That test is two registers behind
the last slot's fields, and L_AS_TAKE follows at least four quiet cycles in
L_BOUND while a slot is taken, so it has settled (a simulation assertion
checks it). A joined completion writes its DWs after the slot's beats and
the slot's beat count; the slot keeps the stamp, sequence number and posted
count of its first completion, and its closing bit becomes the joined
completion's. L_AS_TAKE, L_AS_BODY, L_AS_LOOK and
L_AS_END store a completion. L_AS_END marks the slot ready when the
read-by-tag table shows its read open and that read is not on ``rl_*``, and
``rl_ready`` marks the slots with the tag of the read that leaves the port,
from the oldest up to the first one whose completion closes its read. Each
slot keeps that closing bit, and L_AS_END leaves a slot unready when an older
slot of its tag closes the read. The search runs over four registers, so the
marks land six cycles after ``rl_ready``. A slot is passed when the next
upstream record lies after its stamp, from a compare per slot over two
registers, between a registered copy of the record's stamp and a copy of the
slot stamps in flip-flops. A slot counts as passed only once it has been
taken for two cycles, so a compare against the stamp that it held before
never reaches its flag. The picked slot's fields are read through two
registers before L_RS_START takes them. A slot is due when it is ready
or passed, and never while a read with its tag waits on ``rl_*``. The first due slot from the oldest goes back through
L_RS_START, L_RS_WAIT and L_RS_BODY, which feed the ``lc_*`` port from the
block RAM one beat ahead, and then L_A_END, which keeps the list of captured
completions and the read-by-tag table as for any completion. One completion
goes back at a time, with the slot's header and the lesser of its length and
the slot's beats. When beats are left, L_A_END writes the slot's fields again
for the next completion: the byte count less the bytes sent, the lower
address after them, the length kept with the next DW, the beats left and the
offset after them, and the slot stays taken. The pick is
four registers behind the slot flags, so L_BOUND takes it only after the
flags and the due slots have stood for eight cycles, of which the last is
seen through the registered compare of the flags. The passed flags are
two registers behind a copy of the upstream record's stamp, so while a slot
is taken L_BOUND also acts only once the upstream record has stood for eight
cycles, one more than the passed flags need to reach ``b_room`` through its
registered tag test. While a slot is due, no
completion of ring A is taken or set aside. While any slot is taken, a
completion of ring A also waits for its read-by-tag lookup, by which time the
tag test has seen a slot written just before. That test takes the slot
flags in the register before its OR, so in the cycle after a slot goes back
L_BOUND does not act, while the test catches up (a simulation assertion
checks the test wherever L_BOUND decides on it). An endpoint read waits while
a slot of its tag is ready or passed, so the read-by-tag table still names
the read of that slot when it goes back. Its tag test is registered, so it
also waits in the cycle after a slot is written, and no endpoint read is
taken in the eight cycles after ``rl_ready``, while the marks are on their
way, if any set-aside slot has been taken since that ``rl_ready``. With
none taken the marks hit nothing, so the next read does not wait for them. A slot's stamp bounds ``down_done_stamp`` in place of the loader's
position in ring A.

``reads_close`` asks ``replay_reads`` to close the reads in the read list at a
gap (Replayed span). The engine raises it in L_BOUND while a read waits on
``rl_*``, the next record of ring A is a gap event or the next record in
stamp order is a gap event of ring B, no set-aside slot is ready, passed or
due, and
``rl_ready`` has not pulsed for 16 cycles, with the ``lc_*`` port empty.
``replay_reads`` then sets the completions-in flag of every live slot in one
operation, which it starts only while ``rl_valid`` is high and ``lc_valid``
low. The slots that the read on the port has already loaded are kept in
``slot_loading`` and are left open, so the read on the port and the set-aside
completions that go back to it are never closed. L_BOUND takes a gap event
only with ``rl_*`` empty, eight cycles after the last ``rl_ready``, and the
set-aside flags and due slots standing for seven cycles with none due.
Until then it waits, and a read that waits on ``rl_*`` meanwhile counts as
waiting for room.

For rule 7 the engine keeps a list of 64 places, in stamp order, that holds
the stamp of the first loaded captured completion of each read whose
completions are not all built. The oldest place whose read has not retired
bounds ``down_done_stamp``, together with the issue frontier and the loader's
position in ring A. A read takes one place however many completions it has,
so the list fills only with 64 reads that have loaded completions, of which
the oldest is still open, and a completion that needs a place then waits.

The engine also serves its tables from one sequencer, one operation at a time.
Every table has one write port, and every lookup that decides anything is
registered first, so an operation waits a cycle or two for each dependent
read. Pairing an endpoint completion takes 8 or 9 cycles, committing a host
read 6 or 7, and a tag allocation 9 before its side-list walk. Each posted
compare and each completion segment takes two cycles more than its words, and
the expiry sweep looks at one entry every four cycles. A first claim or a
retirement reported on ``read_matched_*`` or ``read_retired_*`` changes the
entry state two or more cycles after its pulse, behind any state write of the
sequencer or the loader. Both record streams and the run bit reach the engine through a
register at its boundary. Each stream passes a two-beat skid buffer, so
``a_ready`` and ``b_ready`` come from flip-flops and a record reaches the
loader one cycle later. The entry-state table is written in the cycle after
the decision, and a read of the same entry in that cycle takes the pending
write. The port of captured completions has an output register and a spare
register and counts as free while the spare is empty, so the payload of a
captured completion loads one DW a cycle and no loader decision waits on
``lc_ready``. A completion starts only with both registers empty, because its
header registers are shared by the port.

A few decisions are taken from flags that were registered a cycle before
their use, and each flag equals the test it replaces in every cycle that reads
it. The issue frontier steps on the issued bit and valid flag of its entry and
on two flags that say it stood still for two edges. A free of the scoreboard
tail waits on a registered flag that a read side report is queued. The posted
list walks read their pointer compares registered, because they only act on
pointers that stood for two edges. The quarantine test of a completion
timeout, the verdict of a posted compare, the issuer's backoff test, the
loader's wait of 32 cycles, the pass of a captured completion, the test that
it needs no place in the list and the loader's payload compare are registered
as well. The data registers of the sequencer (first difference, look-ahead
results, log entry and the write data of its tables) and of the loader (word
count, write data and addresses, gap end, record status, allocation and port
data) load on their state alone, without the clear or the gap flush. Every operation and every record writes
them before it reads them, and write data only counts with its enable. The
captured table is read through its block's output register, and T_COMMIT_TEST
registers there for T_COMMIT whether the new request closes an issued one, and
that request's host tag and its allocation count. T_CLOSE then looks the tag
up, registers whether it is still busy with that count and no loaded
completion, and releases it in its fourth cycle if so. T_ALLOC_SET takes its
release test (the captured table no longer names the request, and no
completion of it is loaded) registered, T_PAIR_SET the allocation count test
and T_CPL whether the arrival ends its request. The quarantine FIFO's write
pointer steps a cycle after its write enable, which no allocation can see
that soon.

A completion that has looked at its tag and found no loaded completion sets
``park_waiting``. The wait counter runs from then in ``emu_clk`` ticks and
stops while the log is full, and ``park_over`` is registered from it. Each
scoreboard entry that the loader adds, the end of the upstream stream and
``park_over`` let the completion look at its tag again. A completion that is
logged leaves its staging buffer only once its entry is formed, because the
next arrival overwrites the buffer's header.

Synthesis builds every read port of a LUT RAM table as a full copy of the
table, and each copy also takes the write port's nets, so the engine keeps
few of them. The pointer scans only ask whether an entry is pending, so they
read a table of pending flags, four entries a word, which every state write
updates in place from a read port of its own. The timer scan and the expiry
sweep find the entry kind in spare bits of their block RAMs. The timer's stamp
copy gets it at L_ALLOC, before the entry can read as pending, and the start
times get it when the timer starts. During an expiry ``te`` equals the expiry
pointer, so the expiry takes the pending flag from the sweep's own lookup. The
allocation parities are packed four entries a word too. The loader's entry
is fixed from L_TAKE_B until its allocation fires, so one port at that entry
gives L_ALLOC the old parity through a register and updates the word at the
allocation. One registered lookup of the side list serves both pairing and
tag allocation. The LUT RAM tables with more than one read port are these:

==================  ============  =====  ==================================================
Table               Words x bits  Ports  Read at
==================  ============  =====  ==================================================
entry state         128 x 2       3      free tail, read side report, captured completion head
pending flags       32 x 4        6      state write, pending tail, timer scan, expiry sweep,
                                         posted list head, look-ahead position
allocation parity   32 x 4        2      loader entry, captured completion head
host tag of entry   128 x 13      2      ``te`` (expiry), timer scan (valid bit only)
set-aside stamps    16 x 48       2      oldest slot, picked slot
posted list         128 x 7       2      posted list head, look-ahead position
free tag map        16 x 16       2      tag state write, lowest free word
==================  ============  =====  ==================================================

The departures of the engine from the rules above are
these:

* A gap starts at the stamp of its event and ends at the stamp of the last
  event of the same ring before its next record (the relock after a loss).
  The other ring skips its records before the gap end.
* Host requests leave with TD cleared and without their ECRC. A host write
  captured header only leaves with a zero payload.
* A host request closes every earlier one with the same captured tag,
  whatever its requester ID, so requests of two requesters that share a tag
  at the same time are not told apart, and the earlier one is treated as
  having no captured completion.
* A captured completion that loads after its request's host tag has gone to
  another request is retired as unpaired. The engine tells this from an
  allocation count of 4 bits per tag, so it misses the case after exactly a
  multiple of 16 allocations of that tag.
* The scoreboard takes at most 127 entries, so its tails never meet its head
  when it is full.
* The loader counts as waiting for room (Matching and Timeouts) once it has
  waited 32 cycles on a full scoreboard, compare buffer, issue queue, posted
  payload FIFO, read list entry, completion port (which also waits for store
  blocks) or list of captured completions.
  While it drains a gap the posted window is open as well.
* A captured completion loads past a waiting upstream record only while its
  read is in the read list and open, or goes into the set-aside buffer, as
  Loading allows, and the loader takes no other record out of stamp order.
  Such a completion can lie after the start of a ring B gap that the loader
  has not reached on ring B, and is then paired with its read before the gap
  instead of being skipped.
* Set-aside completions are tied to their reads by the captured tag alone,
  whatever their requester ID. A read that the host never answered, whose
  tag the requester used again after its completion timeout, takes the
  first completion of the later read if that completion is set aside and not
  yet passed when the earlier read loads. In the same way, a completion of
  the later read set aside right behind one of the earlier read joins its
  slot when its byte count happens to continue the earlier run. The slots are taken in ring order, so a slot
  that stays behind a younger one that has gone back can fill the buffer
  with fewer than 16 slots in use. A gap flush drops every set-aside
  completion.
* The rule 7 timer of an entry starts only once the entry and every
  downstream record before its stamp plus the stamp error are loaded
  (Timeouts).
* ``lc_status`` is valid with ``lc_last``. While no downstream TLP is pending,
  ``down_done_stamp`` lies 2^24 ticks after the last upstream stamp.
* A ``REPLAY_TIMEOUT`` of 2^31 cycles or more never expires.
* The tables that keep a valid bit per entry are cleared one entry a cycle,
  for 256 cycles from the start of a clear and after the flush at a gap, and
  the loader and the sequencer wait meanwhile. A clear that lasts
  256 cycles or more (the run bit low while the host sets up) hides this, so a
  run starts without delay, and the first record after a gap is loaded 256
  cycles later.

Stalls
~~~~~~

Most waits of the engine end through the endpoint's own TLPs. The waits
below do not. Each has the outcome given here, and a gap restart ends every
one of them as well. The third, the sixth and the seventh can be unbounded.

==========================  ==================================================  ==============================================
Wait                        Trigger                                             Outcome
==========================  ==================================================  ==============================================
completion staging          an endpoint completion on the host tag of an open   ``CPL_UNEXPECTED`` after ``REPLAY_TIMEOUT``
                            request with no captured completion loaded          cycles, or at once when the request closes
host tag of a closed        an issued request closed by a later captured        tag released at once, no entry of its own
request                     request with its tag, never answered
host tag of an open         an issued request whose captured completion never   none: the tag stays busy until a gap or the
request                     comes, whose captured tag no later request uses,    end of replay
                            never answered
posted arrival              a posted arrival whose look-ahead window is not     judged once the head is loaded while a loader
                            loaded                                              waits for room, or at the end of the upstream
                                                                                stream (Matching)
held read                   an emulated read that no loaded captured read       ``READ_UNSUPPORTED`` after ``REPLAY_TIMEOUT``
                            covers                                              cycles without a load
scoreboard room             the window is full, every entry in it is matched,   none while every entry is matched: replay
                            and the completion that would retire its tail lies  waits without a log entry; otherwise the
                            behind a host request that waits for later          entries' rule 7 timers end it
                            upstream TLPs, or behind 16 full set-aside slots
store block                 a completion needs a block while every block holds  none when the endpoint never asks for the
                            data that an emulated read cannot take before       earlier data (its read waits in the non-posted
                            earlier data behind the waiting completion          queue); otherwise rule 7 and ``READ_PARTIAL``
                                                                                timers free blocks
==========================  ==================================================  ==============================================

The third wait has no bound. Once ``REPLAY_TAGS`` tags are held that way, no
host non-posted request can be issued, and replay waits without a log entry.
It needs as many captured requests without a completion, each on a captured
tag that is never used again, and an endpoint that answers none of them.

The scoreboard wait needs 127 upstream TLPs captured since the oldest entry
that has not retired. For example, a 512-byte read R0 is answered only after
200 endpoint writes and a host doorbell. The window holds R0 and 126 matched
writes, the 127th write waits for room, the doorbell waits for it under rule
2, and R0's completion waits for the doorbell under rule 3
(``review_header_scoreboard_doorbell``). Ending it would need reads to leave
the window at their last claim.

The store wait needs an emulated read that spans captured reads answered in
reverse order, or an endpoint with fewer reads outstanding than the capture,
and more than 64 KB of data ahead of what it waits for. For example, the host
answers the last 3.5 KB of each of 19 pages before the first 512 bytes, and
the endpoint reads each page in one 4 KB read, one at a time
(``review_header_reverse_halves``).

