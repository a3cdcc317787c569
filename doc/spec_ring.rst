SRAM ring manager
=================

``ring_manager`` shares the SRAM pair between five clients in ``core_clk``: the
two capture writers, the two replay readers (the decompressors) and the host
access port of the register file. Writers, read requests and read returns
cross into ``sram_clk`` through dual-clock FIFOs, while the host port and the
status cross through toggle handshakes. In ``sram_clk`` an arbiter issues
bursts of 8 words, write words are encoded on the way out and read words are
corrected on the way in. ``sram_phy`` holds the I/O registers of every SRAM pin
and forwards the two SRAM clocks.

======================  ===========================================================
Module                  Content
======================  ===========================================================
``ring_manager``        clock crossings, reset link, host and status handshakes, datapath
``ring_arbiter``        choice of the next burst and its word sequence
``ring_stage``          16-word staging buffer of one writer
``ecc_secded``          (72,64) encoder and three-stage decoder
``sram_phy``            I/O registers, data pin buffers, ODDRX1F clock forwarding
======================  ===========================================================

The top level instantiates ``ring_manager`` and ``sram_phy`` side by side and
connects the ``phy_*`` ports of one to the ports of the same name without the
prefix on the other.

Ports
-----

The writer and reader ports are the ring write and ring read interfaces of the
specification (section Internal ring interfaces), once per client, with the
prefixes ``wra_``, ``wrb_``, ``rda_`` and ``rdb_`` in place of ``wr_`` and
``rd_``. ``rd_valid`` has no ready, so a reader takes every word in the cycle it
is offered. All other core-side ports are listed here.

``wr_ready`` comes straight from a flip-flop, because the writers are placed
far from their FIFOs. It is high when, in the cycle before, the FIFO had room
for two words and the synchronizer of the SRAM side's state did not show it
down. A word offered while it is high therefore always fits, and the FIFO
gives up one of its 512 places for this.

=============================  =====  ===  ================================================
Port                           Width  Dir  Meaning
=============================  =====  ===  ================================================
``core_clk``, ``core_rst``     1      in   core clock, synchronous active-high reset
``sram_clk``, ``sram_rst``     1      in   SRAM clock, synchronous active-high reset
``host_req_valid``             1      in   host request
``host_req_ready``             1      out  request taken when both are high
``host_write``                 1      in   1 write, 0 read
``host_addr``                  21     in   word address
``host_wdata``                 64     in   write data
``host_done``                  1      out  one-cycle pulse when the request has ended
``host_rdata``                 64     out  read data, corrected, held until the next ``host_done``
``host_error``                 3      out  with ``host_done``: bit 0 corrected, bit 1 uncorrectable, bit 2 failed
``ecc_corrected_count``        32     out  words with a corrected error read by the host or used by a reader, saturating
``ecc_uncorrectable_count``    32     out  words with an uncorrectable error read by the host or used by a reader, saturating
``ecc_last_error_addr``        21     out  word address of the last of those words
``sram_domain_in_reset``       1      out  the SRAM side is in reset
``sram_gap``                   1      out  one-cycle pulse for each reset of the SRAM side
=============================  =====  ===  ================================================

The ``phy_*`` ports run in ``sram_clk``. Every output comes from the transport
stage near the pins.

=================  =====  ===  ================================================
Port               Width  Dir  Meaning
=================  =====  ===  ================================================
``phy_addr``       21     out  word address
``phy_ce_n``       1      out  chip enable, low for a read or write cycle
``phy_we_n``       1      out  write enable, low for a write cycle
``phy_adv``        1      out  ADV/LD, always low (every cycle loads its address)
``phy_dq_out``     72     out  write word, data in bits 63:0, check bits in 71:64
``phy_dq_oe``      72     out  drive enable, one per data pin
``phy_dq_in``      72     in   read word from the input registers of ``sram_phy``
=================  =====  ===  ================================================

``sram_phy`` has the same ports without the prefix, ``sram_fwd_clk`` and the
SRAM pins of ``trace_top``. SRAM 0 holds bits 35:0 of every word and SRAM 1
bits 71:36.

SRAM interface and pipeline
---------------------------

Every SRAM cycle loads its own address (ADV/LD low), so a burst of 8 is eight
consecutive load cycles and the SRAM burst counter is not used. An idle cycle
deselects both SRAMs (CE high). The SRAMs are of the no-bus-latency type: the
SRAM takes write data at its second clock after the address and drives read
data after its second clock after the address.

The table follows one word from the cycle in which the arbiter's take
registers hold it (cycle 0). The arbiter made the choice in the cycle before,
as section Arbitration describes. *T* is the cycle in which the address leaves
its I/O register.

=====  ==============================  ==========================================
Cycle  Address and control             Data
=====  ==============================  ==========================================
0      take registers
1      command register                write word read from the staging buffer
2      transport stage near the logic  write data register, ECC encoder
3      transport stage near the pins   encoded word register
4 (T)  I/O register, at the pins       transport stage near the logic
5      SRAM takes the address          transport stage near the pins
6                                      write data in its I/O register, driven
7                                      SRAM takes write data, or drives read data
8                                      read word in the input registers (T + 4)
9                                      transport stage near the pins
10                                     transport stage near the logic
11                                     syndrome register (decoder stage 1)
12                                     corrected word, 16 partial flags (stage 2)
13                                     corrected word and flags (stage 3)
14                                     word in the return FIFO, or in the host response
=====  ==============================  ==========================================

The SRAM pins span the left, bottom and right sides of the die, up to about
8 ns of routing apart, so every path between the logic and an I/O register
passes two transport stages, one meant to sit near the pin and one near the
logic, so that the placer can split the crossing between them. Address, control, write
data and the drive enables all have the same depth, so write data still
reaches its I/O register two cycles after its address. The enables have one
flop per pin in both stages. The stage near the pins on the read side drives
nothing but its partner near the logic, because a single stage was pulled
toward its many loads in the decoder. With one stage, the full place and
route of the image (``flow/pnr_seeds.sh``) failed or nearly failed
``sram_clk`` on exactly these paths:

======  ===========  ===============================================================
Seed    Fmax (MHz)   Worst path
======  ===========  ===============================================================
2       150.8        syndrome register to ``decode_uncorrectable``, 7 LUTs, 6.6 ns
3       151.4        input register of data pin 66 (bank 8) to the transport stage, 6.1 ns of routing
4       132.2        transport stage to the syndrome logic, 5.5 ns of routing, 7.6 ns in all
======  ===========  ===============================================================

The transport stages carry the ``keep`` attribute on their ``always`` blocks.
Yosys would otherwise merge equal flops, such as the enables of all 72 pins or
the address stages and the first read tags, which register the same bits.

The read latency from the address I/O register to the input registers is 4
``sram_clk`` cycles (parameter ``READ_LATENCY``), as the SRAM interface budget
derives it. The transport stages and the decoder lie outside this count. It
assumes that the forwarded clock runs about in phase with ``sram_clk``, so that
the SRAM takes the address one cycle after it left the FPGA and its read data
arrives within the following cycle. If the budget moves the capture by a
cycle, ``READ_LATENCY`` follows it and everything behind the input registers
moves with it. From the take registers to the corrected word the latency
is ``READ_LATENCY + 9`` cycles, 13 at the default, and the read tags are
``READ_LATENCY + 8`` stages deep.

Read data is captured on ``sram_clk``. Both SRAM clocks come from
``sram_fwd_clk`` through ODDRX1F with D0 = 1 and D1 = 0, so each pin carries a
copy of ``sram_fwd_clk`` delayed only by the output cell.

Every SRAM pin has its own register with ``syn_useioff``, so that nextpnr
places it in the pin's IOLOGIC: 21 address, 2 control, and 72 each of write
data, tristate control and read data. ``ADV/LD`` is constant, so synthesis
folds its register into a constant output. The tristate register holds the
inverted enable and drives the T input of an instantiated BB buffer, because
nextpnr packs a tristate register only when it drives T directly. A build of
``sram_phy`` behind a register wrapper, with the SRAM pins of
``constraints/trace_top.lpf``, placed the registers of all 95 registered pins
and both ODDRX1F in IOLOGIC (97 cells) and passed ``ecppack``.

Arbitration
-----------

The arbiter looks for the next client whenever no burst is in progress. The
order is fixed:

1. a capture writer with a whole burst of 8 words in its staging buffer,
2. a replay reader with a request waiting and room for 8 more words in its return FIFO,
3. the host port, for a single word.

When both writers, or both readers, are ready they alternate. A burst is 8
cycles, a host access one. A change from writing to reading costs one idle
cycle and a change from reading to writing two, taken by issuing nothing and
choosing again. The second idle cycle is there because under the SRAM
interface budget the SRAM may still drive the data pins for up to 0.26 ns
after the FPGA starts driving the first write word, and the board must not
depend on that overlap. A writer that becomes ready during the idle cycles
still goes first, so capture writes always win over reads. The host port only uses cycles
in which neither writer nor reader is ready, and a replay reader only cycles
that no writer claims. Under a sustained load above the SRAM's rate the lower
clients wait without limit. That cannot happen to capture, whose worst case is
4.8 Gb/s, and a host access waits only while the readers keep the SRAM busy
(1,349 ``core_clk`` cycles in the unit testbench, right after both readers had
queued 32 bursts each).

As an example, with writer A ready, reader B ready and the SRAM writing, the
arbiter issues 8 words of writer A, one idle cycle, 8 words of reader B. If
writer B becomes ready during reader B's burst, the next cycles are two idle
cycles and 8 words of writer B.

The arbiter chooses one cycle ahead. In each cycle it works out from the
registered readiness which client the next cycle may start and registers the
takes, and the command registers are loaded from the registered takes in the
cycle after. We did this because the choice and the address multiplexer in
one cycle made a chain of seven LUTs in the full image, its longest
``sram_clk`` path (6.93 ns on seed 4). Now no path through the arbiter has
more than four LUT levels out of context and three in the whole image. The
rules above are unchanged, but they act on readiness one cycle older. For
the cycle after a burst the choice is made while the command register holds
the burst's seventh word, so a writer that becomes ready a cycle later can
find a read burst already chosen, and waits for it. A host take is masked in
the cycle after it, because ``host_ready`` falls only then.

A writer's words pass from its FIFO into a staging buffer of 16 words, which
takes words while it holds fewer than 14, enough for a whole burst and most of
the next. The arbiter only starts a writer whose burst is complete there,
because the SRAM cannot wait for a word in the middle of a burst. The burst
address rides in the 8 spare bits of the 72-bit FIFO words, 6 bits in each of
the first three words of a burst. Readiness and room are registered, and the
consequences of a take reach the FIFOs and counters a cycle later. Both are
safe because a client is looked at again only after the 8 cycles of its burst,
by which time its readiness shows the take. A client's burst address holds
from the cycle in which it is seen ready until after its take.

Read room is counted in bursts. A reader is ready while ``floor(free / 8)`` of
its return FIFO exceeds the bursts issued and not yet retired. A burst retires
four cycles after its last word has entered the FIFO, when the FIFO's free count
certainly shows it, so the room is never overstated. With 512 entries a reader
can have up to 64 bursts in flight.

ECC code
--------

Words are protected by a (72,64) Hsiao SECDED code. Data bit *i* has an 8-bit
column *h(i)* in the parity-check matrix:

* bits 0 to 55 take the 56 bytes of weight 3 in ascending order (07, 0B, 0D, 0E, 13, ..., D0, E0),
* bits 56 to 63 take 1F rotated left by *i* - 56 (1F, 3E, 7C, F8, F1, E3, C7, 8F),
* check bit *j* has the column 1 << *j*.

Check bit *j* is the XOR of the data bits whose column has bit *j* set, 26 of
them for every check bit:

=====  ======================================================================
Check  Data bits
=====  ======================================================================
c0     0, 1, 2, 4, 5, 7, 10, 11, 13, 16, 20, 21, 23, 26, 30, 35, 36, 38, 41, 45, 50, 56, 60, 61, 62, 63
c1     0, 1, 3, 4, 6, 8, 10, 12, 14, 17, 20, 22, 24, 27, 31, 35, 37, 39, 42, 46, 51, 56, 57, 61, 62, 63
c2     0, 2, 3, 5, 6, 9, 11, 12, 15, 18, 21, 22, 25, 28, 32, 36, 37, 40, 43, 47, 52, 56, 57, 58, 62, 63
c3     1, 2, 3, 7, 8, 9, 13, 14, 15, 19, 23, 24, 25, 29, 33, 38, 39, 40, 44, 48, 53, 56, 57, 58, 59, 63
c4     4, 5, 6, 7, 8, 9, 16, 17, 18, 19, 26, 27, 28, 29, 34, 41, 42, 43, 44, 49, 54, 56, 57, 58, 59, 60
c5     10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 30, 31, 32, 33, 34, 45, 46, 47, 48, 49, 55, 57, 58, 59, 60, 61
c6     20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 50, 51, 52, 53, 54, 55, 58, 59, 60, 61, 62
c7     35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55, 59, 60, 61, 62, 63
=====  ======================================================================

The table is printed by ``tb/unit/ring/hsiao_columns.py --rst`` from the rule,
and the same script gives the testbench its reference columns. The stored word
is the data in bits 63:0 and check bit *j* in bit 64 + *j*, with check bits 0
and 1 inverted. A stored word is therefore the XOR of the columns of its set
data bits with 03 in bits 71:64, so the all-zero data word is stored as
03 in its check bits.

The decoder recomputes the check bits from the 64 data bits it reads, XORs
them with the 8 it reads and with 03, which gives the syndrome *s*.

=========================================  =================================================
Syndrome                                   Result
=========================================  =================================================
0                                          no error
*h(i)* for a data bit *i*                  data bit *i* is flipped, corrected
one bit set                                a check bit is wrong, data unchanged, corrected
anything else                              uncorrectable, data passed on unchanged
=========================================  =================================================

Every single error is corrected and every double error gives an even, nonzero
syndrome, which no column has. Triple errors are either flagged or, when their
syndrome equals a column, miscorrected, as in any SECDED code. The inverted
check bits keep a dead bus from reading as good data. The data pins have
pull-downs, so a bus that nothing drives reads as zero on all 72 pins, which
gives the syndrome 03. All ones on all 72 pins gives FC. Both are even, so both
words are flagged as uncorrectable.

The decoder has three stages. The first registers the syndrome. The second
flips the data bit whose column matches it, and for each value of the high
nibble of the syndrome registers a partial flag, the high nibble's match
ANDed with a 16-entry table of the low nibble. The third ORs the 16 partial
flags into the corrected flag, and a nonzero syndrome without it is
uncorrectable. In the out-of-context netlist no path from the syndrome
register to another register has more than four LUT levels. Decoded as one
table of 256 syndromes in a single stage, the flags took a chain of seven
LUTs in the full image.

Error counters
~~~~~~~~~~~~~~

A word with a corrected or uncorrectable error increments the matching
32-bit counter, which saturates at FFFFFFFF, and records its word address as
the last error address. For the host port (and the void read-modify-write)
that happens for every word it reads. The counters of the host port live in
``sram_clk``, and a handshake loop copies them and their last address into
``core_clk`` about every 10 ``sram_clk`` cycles, so a register read never
waits on the SRAM side.

A reader sees the uncorrectable case as ``rd_error`` with the uncorrected
data, and the corrected case as ``rd_corrected``. Both flags travel with the
word through its return FIFO. The decompressor reads ahead of its decode, also
past the end of a ring, so its words are counted in ``core_clk`` from its
``rd_ecc_report`` pulses when the decode uses them (specification, section
Ring reads). The registers are the saturating sums of the host and reader
counts. The last error address is that of the newest report or of the
newest host error that a copy brings. When both readers report in one cycle,
reader B's address is kept. All counts are cleared by a reset of either side.

Host access
-----------

The register file posts one access at a time and polls for its end, so a
register read never waits for the SRAM. The request registers stay in
``core_clk`` and a toggle tells the SRAM side that a new request is there. The
SRAM side takes a copy, issues the word when the arbiter has an idle slot, and
answers with the corrected data and its flags in registers of its own and a
second toggle. ``host_done`` pulses when that toggle arrives in ``core_clk``.
On an idle SRAM a read takes 13 to 14 ``core_clk`` cycles from the cycle it is
taken to ``host_done``.

A request that the port takes while the SRAM side is in reset ends in the next
cycle with ``host_error`` bit 2 (failed) and no SRAM access. A request in
flight when the SRAM side goes down ends in the same way, and its write may or
may not have reached the SRAM. The toggles and the request and response
registers are never reset, so neither side's reset can start an access that
the host did not post.

Resets
------

``sram_rst`` and ``core_rst`` arrive already synchronized to their clocks. A
small reset link keeps the two sides in step:

* The SRAM side goes down on ``sram_rst``, or while the core side holds it down
  after ``core_rst``.
* It comes up only after both have been released, at least 23 cycles have
  passed (``READ_LATENCY + 19``, enough for every issued word to leave the
  pipeline and retire) and the core side has seen it down and registered its
  void decision, three ``core_clk`` cycles later. Every reset of the SRAM side is
  therefore seen in ``core_clk``, however short.
* ``sram_domain_in_reset`` is the SRAM side's state as seen in ``core_clk``.

A reset of the SRAM domain alone goes as follows, with the figures of the unit
testbench:

1. The arbiter stops issuing at once. ``sram_phy`` deselects the SRAMs at
   once, so commands still in the transport stages are dropped. Words whose
   command has left the pins finish their data phase, because the data path
   has no reset, so the SRAM never stores a write without its data. The rest
   of any burst in progress is lost.
2. Three or four ``core_clk`` cycles later ``sram_domain_in_reset`` rises, and
   from that cycle no core port takes or gives a word: ``wr_ready``,
   ``rd_req_ready`` and ``rd_valid`` are low. ``sram_gap`` pulses once, one
   cycle later. The core side acts on its synchronizer's output a cycle late,
   so that ``wr_ready`` can fall in the first cycle from a register. A writer
   FIFO can begin its flush a cycle before that, when the SRAM side's own
   flush request arrives first. A word taken in that cycle is dropped, and it
   belongs to the words lost in any case (below).
3. Every dual-clock FIFO is flushed on both sides through its reset handshake.
   The staging buffers, the read room counts and the ECC counters are cleared.
4. A host request in flight, or one posted now, ends as failed.
5. After ``sram_rst`` is released and the SRAM side is back,
   ``sram_domain_in_reset`` falls. The host port takes a request in that very
   cycle, the FIFO ports as soon as their flush handshake has ended.

The clients must act on ``sram_gap``. A writer has lost every word that it
handed over since its last burst that reached the SRAM, up to the 512 words of
its FIFO and 16 of its staging buffer, and it must start again at a burst
boundary. The ring manager marks the blocks of those words itself, as section
Lost bursts describes. The staging buffer finds burst boundaries and burst addresses only
by counting words from the first one after the flush, so a writer that went on
in the middle of a burst would shift every later burst of its ring, and each
would be written at an address made of the wrong words. The ring writer
therefore offers its burst in flight again from word 0 and then voids the
block, as the specification describes in section Ring format. A reader receives no word of a request made
before ``sram_gap`` and must request again. Two resets close together can merge
into one ``sram_gap``.

A reset of the core domain alone takes the SRAM side down with it, because
the staging buffers and read room counts belong to the core side's clients.
It raises no ``sram_gap`` and voids nothing. The ports take requests again
once the SRAM side is back, 22 or 23 ``core_clk`` cycles after ``core_rst`` fell
in the unit testbench, depending on the phase between the clocks. A reset of
both (PLL lock loss) behaves as power-up.

Lost bursts
~~~~~~~~~~~

A burst that the ring manager has taken whole from a writer but not yet
issued to the SRAM is lost in a reset of the SRAM side. The ring writer voids
only the block it is writing, so a lost burst in an earlier block would leave
a hole behind a good header. The ring manager therefore sets the void bit
(bit 62 of word 1) of every block that holds a lost burst.

Each whole burst that a writer hands over gets a 7-bit number, counted in
``core_clk`` and carried in the spare FIFO bits of its words 3 and 4, and the
core side keeps the block of each number in a table of 128 entries. The SRAM
side keeps the count of the bursts written. ``sram_phy`` presets CE and WE as
soon as ``sram_rst`` rises, which drops every command still on its way to the
pins, so a burst counts as written only when ``sram_rst`` stayed low in the cycle
in which its last word left the command register and in the three cycles after,
by which time its CE is out of the I/O register. The count moves five cycles
after that last word, because the counters work from their own registered copy
of ``sram_rst`` to stay clear of the synchronizer's placement. Only a core reset
clears the counts. At ``sram_gap`` the core
side takes that count, and the bursts numbered from it up to the last one
taken are lost. They are at most 66 (the FIFO and the staging buffer), so they
lie in at most two blocks, the block of the first and that of the last. Both
are voided, once if they are the same. The numbering then goes on from the
count of bursts written.

The decision is registered two cycles after ``sram_gap``, and the SRAM side
comes up only after it has seen that edge, so the decision has settled when it
is read. When the SRAM side is back, a small engine reads word 1 of each
block to void, sets bit 62 and writes the word back, through the host port's
registers and its slot in the arbiter. A host request waits while it runs.
In the unit testbench, a reset with both writer FIFOs full lost 65 bursts of
each writer, over two blocks each, and all four blocks were voided within a few
microseconds.

As an example, writer A has its FIFO full and is at word 200 of block 19 when
the SRAM side is reset. The bursts lost start at about word 700 of block 18.
The ring manager sets the void bit of blocks 18 and 19, and the ring writer
rewrites the first burst of block 19 as void and goes on at block 20.

A block whose first burst was lost holds an old header, and the engine sets the
void bit in it too. The read-modify-write and the ring writer's own rewrite of
the same block can pass each other, but both set the void bit, so the result is
void either way. A second reset of the SRAM side before the engine has finished
drops the blocks that it had not yet written, and they keep their holes.

Bandwidth
---------

The budget is counted in ring bytes, as the architecture's SRAM budget asks.

==========================================================  ==============
Item                                                        Figure
==========================================================  ==============
SRAM peak, 64 bits at 150 MHz                               9.6 Gb/s
Usable if every burst paid two idle cycles                  8/10 of peak, 7.68 Gb/s
Capture, both directions at wire rate (owner's figure)      4.4 Gb/s
Replay at the emulator link cap (owner's figure)            1.6 Gb/s
Margin on the owner's figures                               1.68 Gb/s
Capture, both directions at tap burst rate                  2 x 2.4 = 4.8 Gb/s
Replay at the emulator link cap, in ring bytes              up to 2.7 Gb/s
Margin on ring bytes                                        0.18 Gb/s
==========================================================  ==============

The usable figure is a floor. Two idle cycles follow only a read that a write
follows, and a write that a read follows costs one, so alternating bursts give
16 words in 19 cycles (8.08 Gb/s), and bursts of one direction follow each other
without a gap. Capture takes 63 % of the floor at tap burst rate. A capture
burst waits at most for one idle cycle, one read burst, two idle cycles and
the cycle in which the arbiter chooses ahead, 12 cycles or 80 ns, during which
a writer at 2.4 Gb/s gains 3 words against its 512-word FIFO.

The unit testbench measured the rates at the pins (``sh tb/unit/ring/run.sh
sim``, windows of 80 us and 30 us):

==============================================  =======  =======  ===========  ==========
Load                                            Writes   Reads    Idle cycles  Before
==============================================  =======  =======  ===========  ==========
writers at 2 x 2.4 Gb/s, readers unthrottled    4.81     3.81     10.2 %       4.82, 4.08
writers at 2 x 2.4 Gb/s, readers at 2.7, host   4.79     2.85     20.4 %       4.79, 2.80
writers unthrottled, readers unthrottled        9.60     0.00     0 %          9.60, 0.00
==============================================  =======  =======  ===========  ==========

Rates are in Gb/s, and the last column gives writes and reads with one idle
cycle at every turnaround. In the first row the SRAM carried 8.62 Gb/s, above
the floor of 7.68 Gb/s, because the readers often follow each other without a
turnaround. The testbench fails if the pins carry less than 7.68 Gb/s there,
or capture writes less than 4.75 Gb/s. Over a whole run it counted 1,415
changes from reading to writing after two idle cycles, 39 after three and none
after fewer. The read
rates depend by a few hundredths on how the writers' bursts happen to fall
against the reads. Writers never waited for ``wr_ready`` at the tap burst rate.
With both writers offering more than the SRAM can take, the writes fill every
cycle and the readers get nothing, as the priority intends.

Clock crossings
---------------

===========================  ===============  ============================================  ============================================
Crossing                     Direction        Mechanism                                     Bound
===========================  ===============  ============================================  ============================================
writer A and B words         core to SRAM     ``async_fifo`` 512 x 72                       Gray pointers, two flops
read requests A and B        core to SRAM     ``async_fifo`` 16 x 18                        Gray pointers, two flops
read returns A and B         SRAM to core     ``async_fifo`` 512 x 66                       Gray pointers, two flops
host request                 core to SRAM     toggle through ``sync_bit``, 86 held bits     held bits settle within 2 ``sram_clk`` periods
host response                SRAM to core     toggle through ``sync_bit``, 67 held bits     held bits settle within 2 ``core_clk`` periods
status copy                  SRAM to core     toggle through ``sync_bit``, 85 held bits     held bits settle within 2 ``core_clk`` periods
status copy taken            core to SRAM     ``sync_bit``                                  single bit
SRAM side down               SRAM to core     ``sync_bit``                                  single bit
core hold, echo              core to SRAM     ``sync_bit``, twice                           single bits
bursts written A and B       SRAM to core     14 held bits, read at ``sram_gap``            stop a ``sram_clk`` cycle after the SRAM side goes down
void decision                core to SRAM     48 held bits, read as the SRAM side comes up  settle within 2 ``sram_clk`` periods of the echo
===========================  ===============  ============================================  ============================================

The held bits of a toggle handshake change only when the toggle itself changes
and then stay put until the other side has answered, so their routed delay
must stay below the two synchronizer periods (13.3 ns into ``sram_clk``, 20 ns
into ``core_clk``). nextpnr cannot constrain these paths, so the full place and
route must report them.

Timing and resources
--------------------

Out of context (``python3 flow/ooc.py ring_manager``, yosys ``synth_ecp5
-nowidelut``, nextpnr-ecp5 ``--85k --package CABGA381 --speed 8
--out-of-context``) against 200 MHz for ``sram_clk`` and 133 MHz for
``core_clk``. Seed 1 is the run of ``flow/ooc.py``, and seeds 2 and 3 are
nextpnr-ecp5 with the same options, ``--seed`` 2 or 3, on the netlist it wrote.
The first three columns give ``sram_clk`` for the design with one transport
stage and a two-stage decoder, for two stages with a three-stage decoder and
an arbiter that chose in the same cycle, and for the arbiter choosing a cycle
ahead with the 512-word FIFOs on PDPW16KD (commit ``ab6cadf``). Figures are in
MHz.

=======  ============  ============  ========  ====================
Seed     One stage     Same cycle    ab6cadf   ``core_clk``, ab6cadf
=======  ============  ============  ========  ====================
1        206.0         209.2         220.4     209.7
2        200.4         218.5         203.9     206.0
3        186.9 (miss)  212.2         203.5     214.0
=======  ============  ============  ========  ====================

With one stage, the syndrome register to the flags was the worst ``sram_clk``
path on seeds 1 and 2. With the arbiter choosing in the same cycle, the worst
paths were control paths of the arbiter and the host response (tag to
``host_response_data``, staging readiness and ``cmd_valid`` to the enable of
``cmd_addr``), 4.6 to 4.8 ns with 3.4 to 3.6 ns of routing. Now the arbiter
is not among them. The worst paths run from the read tags to the host
response and to the space flag of a return FIFO, 4.5 to 4.9 ns with 3.1 to
3.8 ns of routing. Seeds 4 and 5 gave 222.2 and 213.7 MHz, against 201.5 and
215.3 MHz with the arbiter choosing in the same cycle. An out-of-context run
has no pins, so it cannot show the crossings that the transport stages are
for. Only the full place and route times those.

Since the 512-word FIFOs went back to inferred block RAM with an output
register in the fabric, ``sram_clk`` misses 200 MHz out of context. The worst
path runs from a DP16KD read port to that register, 4.26 ns of clock to output
and 1.3 to 1.9 ns of routing, and no logic. The second idle cycle, the void
engine and the burst tables do not lie on it.

=======  ======================  ======================
Seed     Before the void engine  Now
=======  ======================  ======================
1        180.6, 181.0            182.8, 180.5
2        180.7, 174.5            166.1, 166.7
3        167.9, 182.2            166.6, 166.7
=======  ======================  ======================

Each cell gives ``sram_clk`` and then ``core_clk`` in MHz, before and after
the changes for the second idle cycle, the inverted check bits, the void of
lost bursts and the two-step Gray conversion in the FIFOs. On ``core_clk`` the first version of the void decision, which read
the burst table and compared in the cycle of the gap, reached 119.7 MHz, so the
decision now takes three registered steps.

=========================  =========  ==================
Resource                   Used       Owner's estimate
=========================  =========  ==================
LUT4                       2,587      3,000
flip-flops                 3,059
LUT RAM write cells        102
DP16KD                     8          8
=========================  =========  ==================

The burst tables (two of 128 entries of 11 bits in LUT RAM), the void engine
and the two-step Gray conversion of the FIFOs added 673 LUT4, 48 LUT RAM write
cells and 261 flip-flops to the 1,914 LUT4, 54 write cells and 2,798
flip-flops of the design before.

The second transport stage, the third decoder stage and the longer read tags
added 419 flip-flops and 30 LUT4 to the 2,100 and 1,876 of the design before.
Choosing a cycle ahead added 9 flip-flops and no LUT4.

The 8 DP16KD are the two writer FIFOs (512 x 72) and the two return FIFOs
(512 x 66), two each. The staging buffers and request FIFOs are LUT RAM.

``sram_phy`` is not timed out of context, because nextpnr places
``syn_useioff`` registers only next to constrained pins and an out-of-context
run has none. It has no logic between its registers and the pads, and its
paths belong to the SRAM interface budget and the full place and route. In the
wrapper build above, one input register on bank 8 took 5.0 ns of routing to
its register in the fabric.

Verification
------------

``tb/unit/ring/run.sh`` lints both modules with Verilator and runs two
testbenches in Icarus. The first drives ``ecc_secded`` alone. It compares the
encoder with the reference columns on 258 data words, then decodes the all-zero
and the all-one word, and on four data words every single error on the 72 bits
and every one of the 2,556 double errors, 10,518 words in all, checking the
data, the corrected flag and the uncorrectable flag each on its own. It takes
under a second.

The second is the unit testbench of the ring manager with two ``sram_zbt``
models behind assumed board delays (4.0 ns out, 1.0 ns in). It checks every
word that a reader or the host reads against its own record of the writes,
compares the SRAM contents with its own encoder, checks one idle cycle from a
write to a read, two from a read to a write and bursts of exactly 8 at the
pins, counts bus contention and writes without data in the SRAM models, and
flags any unknown control output after the first reset. A run takes about 3.5
minutes. Its readers report the ECC result of every word they take, as a
decompressor does for the words it uses, except in one pass over the error
words in which reader A sends no reports and the counters must not move. It
covers the fill at full rate, a single error on every one of the
72 bits and double errors on 144 pairs, each read by the host with both flags
checked, an all-zero and an all-one word, the counters and the last address, a
host write and read, the loads in the bandwidth table with the rate floor, an
SRAM reset of 30 cycles with a host read in flight when it comes, one posted
during it and one in the first cycle after it, a one-cycle SRAM reset while the
last word of a read burst is at the pins, a core reset with a host read in its
first cycle, an SRAM reset with both writer FIFOs full, a check that every
client moves data within 2,000 cycles after each reset, and a final read back
of everything written. After each SRAM reset it finds the whole bursts that
were taken and never written and requires the void bit in exactly the blocks
that hold one (133 bursts and 8 blocks in a run).

Planted in a copy of the RTL, each of these faults made it fail: no idle cycle
before a write, another column rule, a read tag one stage short, a drain time
of one cycle, no ``sram_gap`` pulse, and a wrong error code in the SRAM side's
answer to a request cut off by a reset, and the count of every word returned
to a reader in ``sram_clk``. The partial flag of high nibble F
(data bits 59 and 60) dropped from the flags, a fault that the testbench used
to miss, now fails both testbenches. The design before the second idle cycle,
the inverted check bits and the void engine fails the ring manager testbench
on each of the three.

The board delays, the forwarded clock phase and the SRAM timing of the
model are assumptions, and the real figures belong to the SRAM interface budget.
