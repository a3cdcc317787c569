Receiver implementation
=======================

Each trace link has one ``link_rx``. Its I/O and clock primitives sit in
``link_rx_phy``, and everything behind the gearing sits in ``link_rx_logic``,
which is also the unit that is timed out of context. The ``sclk`` side turns
the four data pairs and the frame pair into aligned link words, groups them
into records, checks the CRC and samples the time base at every START word.
Records cross into ``core_clk`` through a dual-clock FIFO, where the receiver
computes the stamp, drives the beat stream of the Receiver section and runs
the lock sequencer.

==================  ==========  ===============================================
Module              Clock       Job
==================  ==========  ===============================================
``link_rx_phy``     pins        ``ECLKSYNCB``, ``CLKDIVF``, five ``DELAYF`` and five ``IDDRX2F``
``link_rx_align``   ``sclk``    word alignment from the frame pair, lost flag
``link_rx_frame``   ``sclk``    records, CRC check, START sampling, FIFO entries
``link_rx_crc``     none        CRC-32/BZIP2 update for one 16-bit word
``link_rx_scan``    ``sclk``    idle-word compare for the eye scan
``async_fifo``      both        512 entries of 51 bits, two ``DP16KD``
``link_rx_out``     core        stamp, beats, link events, counters
``link_rx_seq``     core        heartbeat, lock sequence, delay loading, eye scan
==================  ==========  ===============================================

Gearing
-------

The forwarded clock enters ``ECLKSYNCB`` and becomes the 300 MHz edge clock.
``CLKDIVF`` with ``DIV="2.0"`` divides it into the 150 MHz ``sclk``. Every pair
goes through a ``DELAYF`` in ``USER_DEFINED`` mode with ``DEL_VALUE=0`` and
then an ``IDDRX2F``, which delivers four bits per ``sclk`` cycle with ``Q0``
the earliest in time. Pair 0 is the frame pair and pairs 1 to 4 are data pairs
0 to 3, the same order as the delay registers. ``ALIGNWD`` is tied low because
the word boundary is found in the fabric. The ``IDDRX2F`` reset is the
``CLKDIVF`` reset.

Word alignment
--------------

The aligner keeps the last eight bits of every pair. The frame pair gives four
candidate codes, one per bit offset, and a counter per offset counts valid
codes in a row. The first offset to reach 4 is taken, and every pair is then
read at that offset. The offset stays fixed until the ``sclk`` domain is
reset. Once locked, 8 invalid frame codes in a row set the sticky lost flag.
The aligned word is registered before it is decoded, so the word types reach
the framing logic three ``sclk`` cycles after the ``IDDRX2F`` outputs.

Records and CRC
---------------

A START word opens a record and the next IDLE word closes it. Each DW is
forwarded when the first word of the following DW arrives, so the last DW of a
record, the CRC, is held and never forwarded. The CRC register starts at
``FFFFFFFF`` on the START word and runs over every START and BODY word of the
record, CRC included. A good record then leaves the residue ``C704DD7B`` in the
register, so no DW has to be compared. The update is linear, so the data term
of each word is registered one cycle before it meets the register term, and
the residue compare is registered as well. The framing state therefore runs
three cycles behind the CRC.

A record ends with a framing error when it has an odd word count, fewer than 5
DWs, a word with an invalid frame code inside it, or a START before its IDLE.
The START then opens the next record. An invalid word ends the record in its
own cycle, like an IDLE, and the BODY words after it fall outside any record. A record that reaches a 1,032nd DW is
ended with a framing error at that point, and its remaining words are ignored
up to the next START. BODY words outside a record are ignored. Because DWs go
out one DW late, a record cut short has delivered every DW that it started
except the last one. For example, a record cut after 7 words has delivered 3
DWs, all of its whole DWs, and one cut after 8 words has delivered 3 of its 4.

FIFO entries
~~~~~~~~~~~~

At most one entry is written per ``sclk`` cycle. At line rate a minimum record
gives 6 entries in 11 cycles, 82 million entries a second against the 100
million that ``core_clk`` reads, so the FIFO never fills while the core side
reads.

=====  ========  ==============================================================
Tag    Entry     Payload
=====  ========  ==============================================================
0      DW        ``[31:0]`` the DW
1      start     ``[47:0]`` the Gray time at the START word, ``[48]`` the open record ends here with a framing error
2      end       ``[1:0]`` 0 good, 1 CRC error, 2 framing error
3      lost      none, written once after the lost flag
=====  ========  ==============================================================

The tag is in bits 50:49.

The FIFO write side honours ``wr_ready``. If an entry ever finds the FIFO full,
the sclk side drops that entry and every later one, and writes a lost entry as
soon as there is room, so the core side takes the link down with reason 1 and
the ring gets a loss event. The lock sequence then resets the ``sclk`` domain,
which clears the condition. Status bit 7 records the overrun until the next
core reset. By rate this never happens while the core side reads, and the
receiver testbench forces it by holding the core side's read.

Stamp
-----

The ``time_gray`` register of ``time_base`` is synchronized into ``sclk``
with two flops. It counts a free-running tick that a preload of the time base
never touches, so only one bit changes per tick, even at a preload, and every
sample is the old or the new value. The framing logic writes the synchronized
value into the start entry of every record. The core side converts it to
binary in two pipeline stages (XOR windows of 4, then 16, then 48 bits), adds
the offset of ``time_now`` against the free-running tick and subtracts the
forwarding delay of the prefix DW in the third stage, modulo 2^48. Doing the
conversion in ``core_clk`` gives the same stamp as converting in ``sclk`` and
keeps the 48-bit arithmetic off the 150 MHz clock.

The offset comes from ``time_gray`` itself, converted to binary in ``core_clk``
and paired with ``time_now`` of the same tick, three cycles after the tick. A
preload moves the offset in one step, so a record converted before the step
is stamped in the old time base and one converted after it in the new one,
and no stamp mixes the two. A Gray copy of ``time_now`` itself would change
many bits at a preload, and a START sampled while they settle could take a
stamp from neither time base.

The time base is sampled 3 to 5 ticks after the first bit of the START word
reaches the pins (receiver unit testbench), and the top-level smoke run saw
the uncorrected stamp 4 to 5 ticks after the testbench's own wire time. The
receiver therefore takes a constant 4 ticks off every stamp along with the
forwarding delay. The offset and its spread of 2 ticks are the same for both
links, and the spread is the stamp error of the Stamp section.

Output and link events
----------------------

Entries pass a three-stage pipeline in ``core_clk``. While the link is up, a
start entry arms the next DW as ``rx_first`` with its stamp, DWs become kind 0
beats, and end entries become record ends. An end entry for a record that
delivered no DW, such as a one-DW record, produces no beat but still counts as
an error. Four record ends in a row with a CRC or framing error, visible or
not, take the link down with reason 2. A lost entry takes it down with reason
1.

On link down the receiver stops forwarding at once, ends an open record with
status 2 in the next cycle, and sends the link-down event with ``time_now`` in
the cycle after. Entries that arrive while the link is down are read and
dropped. When the sequencer brings the link up, the pipeline holds for one
cycle while the link-up event goes out, and forwarding starts with the next
START, because the ``sclk`` side opens records only once it sees the capture
enable.

================================  ===========================================
Cause                             Link-down reason
================================  ===========================================
heartbeat lost                    0 clock stopped
lost entry                        1 invalid frame codes
4 bad records in a row            2 CRC errors
relock request, eye scan, test    3 reset
================================  ===========================================

Words lost at a clock stop
--------------------------

A word reaches the FIFO only after a fixed number of further edges of the
forwarded clock, one edge per bit. When the clock stops, every word still
short of its edges stays in the pipeline, and the ``sclk`` reset at the next
lock clears it. Counted in bits after the last bit of a word, with the
``IDDRX2F`` model of ``sim/ecp5``, the word passes these stages:

=============================================  ===============================
Stage                                          Bits after the word's last bit
=============================================  ===============================
end of the gearing group that completes it     4 - offset
group on ``Q0`` to ``Q3``                      3 more
``current``                                    4 more
aligned word, word type                        8 more
three CRC alignment stages                     12 more
framing state and entry register               4 more
FIFO write and Gray write pointer              4 more
=============================================  ===============================

At offsets 1 to 3 a word spans two gearing groups and the second completes
it. At offset 0 it fills one group, but the aligner reads it from
``previous`` together with the next group, so the next group completes it.
A word therefore needs 39 - offset more bit edges, and each later word gives
4. The last 10 words are lost at offsets 0 to 2, and the last 9 at offset 3.
``IDDRX2F`` groups begin with a bit taken on a rising edge, so offsets 1 and 3
occur only with a tap whose words begin on a falling edge. Both testbench taps
begin every word on a rising edge, and the specification's count of 10
assumes this. The core side reads everything that the FIFO's write pointer
shows before the heartbeat timeout, so the loss does not depend on
``core_clk``.

The directed testbench ``link_rx_stop_tb.v`` checks this count. It stops the
clock after each of 53 word positions of a window of two idle words, a 12-DW
record, one idle word, a second 12-DW record and two idle words, checks every
beat against the rule of the Clock stop section and relocks after every stop.
``run.sh`` runs it with words beginning on rising edges (13 stops at offset 0
and 40 at offset 2, each losing 10 words) and on falling edges (40 stops at
offset 1 losing 10 words and 13 at offset 3 losing 9). With a count of 11
words in its expectation it fails 19 of the 53 stops. The latency of the
device's own gearing has not been measured, so the count holds for the
simulation models.

Lock sequencer
--------------

``link_rx_seq`` runs in ``core_clk``. The ``sclk`` domain is held in reset in
every state before ``ALIGN``, through a two-flop synchronizer in ``sclk`` and one
more stage, built twice so that the record FIFO's write side has a copy placed
by its own loads. While the link clock is stopped the domain keeps its state,
and the reset takes effect within three cycles of the clock's return.

=====================  ==============================  ============================================
State                  Outputs                         Leaves when
=====================  ==============================  ============================================
``WAIT_CLOCK``         ``sclk`` reset                  4 heartbeat edges seen and no test reset
``STOP_CLOCK``         ``STOP`` high                   4 cycles
``DIVIDER_RESET``      ``STOP``, divider reset         4 cycles
``DIVIDER_RELEASE``    ``STOP`` high                   4 cycles
``START_CLOCK``        all released                    4 cycles
``LOAD_DELAYS``        ``LOADN`` low 3 cycles          4 cycles, the delay registers are latched
``STEP_DELAYS``        ``MOVE`` 10 ns high, 10 ns low  every pair has reached its register value
``ALIGN``              ``sclk`` reset released         aligned after at least 8 cycles (up), or lost or 1,023 cycles (back to ``WAIT_CLOCK``)
``UP``                 link up, capture enable         a link-down cause
=====================  ==============================  ============================================

The heartbeat is bit 2 of a free-running counter in ``sclk``, so it toggles
every 26.7 ns. It is not reset, because it must show a live clock while the
domain is held in reset. The monitor is masked in the four clock states, where
the sequencer stops ``sclk`` itself. Outside them, 64 cycles without an edge
mean the clock has stopped, and the sequencer returns to ``WAIT_CLOCK``. A test
reset or relock request outside ``UP`` also restarts the sequence.

Delay loading
~~~~~~~~~~~~~

``LOADN`` returns every delay line to tap 0. The sequencer then gives a
``MOVE`` pulse every 20 ns with ``DIRECTION`` low to every pair whose count is
still short of its register value, so all five pairs step in parallel and the
load takes 20 ns times the largest register value, at most 2.54 us.

Lock time
~~~~~~~~~

The lock time from the first clock edge adds up from about 140 ns for the
heartbeat, 200 ns for the clock restart and delay reset, 20 ns per tap of the
largest delay register and 110 ns for the alignment. The unit testbench
measured the times below with ``tb/unit/link_rx/run.sh``.

=================================================  =========
Case                                               Lock time
=================================================  =========
delays 24 to 40 taps, clock starts or returns      1.25 us
delays 24 to 40 taps, relock with clock running    1.11 to 1.32 us
every delay at 127 taps, clock returns             2.99 us
=================================================  =========

All cases meet the 10 us budget and the 3 us design target.

Eye scan
--------

A scan start while the link is up takes the link down with reason 3. The
sequencer sets every delay line to tap 0 and, for each tap from 0 to 127, waits
160 ns, has ``link_rx_scan`` compare ``SCAN_WORDS`` words (256 in the image)
with the idle pattern at the word offset of the last lock, and steps all pairs
one tap. A pair passes a tap when none of its bits differs from the pattern
(frame ``0011``, data ``5A5A``) over those words. The pass bits are shifted into
a 128-bit map per pair, so bit ``t`` of a pair's map is tap ``t`` once the scan
is done. The sequencer then runs a normal lock on the register delays, which
sends the link-up event. The unit testbench, with 64 words, measured 85 us for
a scan, and the same arithmetic gives about 250 us for 256 words.

Data pairs toggle on every bit, so a data pair also passes where it samples
two bits late. Its map can show a second window, starting about 3.33 ns of
delay after the first one begins. The frame code has a period of four bits and
shows one window only. The host should place each pair in the middle of the
window that contains the frame pair's best setting.

A scan start while the link is not up is refused, and so is a scan that a
clock loss, test reset or relock request interrupts, or whose measurement
does not return within ``8 x SCAN_WORDS + 256`` cycles. Each sets the scan
aborted status bit.

Resets
------

``core_rst`` resets the core side, including the counters and the FIFO read
side, and restarts the sequencer without a link-down event. ``test_rst`` is
the receiver's own test reset. It takes the link down with reason 3 and holds
the ``sclk`` domain in reset while it is asserted, and the core side keeps
running, so an open record is ended as truncated. Every reset of either FIFO
side flushes the FIFO through its handshake (below), and the core side drops
whatever it reads until the link is up again.

Register file signals
---------------------

All of these are in ``core_clk``.

================  =====  ====  ========================================================
Signal            Width  Dir   Meaning
================  =====  ====  ========================================================
``delays``        35     in    delay taps, pair ``p`` in bits ``7p+6:7p``, latched at every lock
``relock``        1      in    one-cycle request, link down with reason 3 and relock
``scan_start``    1      in    one-cycle request to start an eye scan
``test_rst``      1      in    receiver test reset, level
``status``        8      out   0 link up, 1 aligned, 2 scan busy, 3 scan done, 5:4 word offset, 6 scan aborted, 7 record FIFO overrun
``counters``      224    out   seven 32-bit counters, counter ``n`` in bits ``32n+31:32n``
``scan_map``      640    out   pair ``p`` in bits ``128p+127:128p``, bit ``t`` for tap ``t``
================  =====  ====  ========================================================

=====  ==================  ===================================================
n      Counter             Counts
=====  ==================  ===================================================
0      CRC errors          record ends with a CRC error
1      framing errors      record ends with a framing error, with or without beats
2      relocks             link-up events, the first lock included
3      down, clock         link-down events with reason 0
4      down, frame         link-down events with reason 1
5      down, CRC           link-down events with reason 2
6      records             record end beats, truncated ones included
=====  ==================  ===================================================

Counters wrap and are cleared only by ``core_rst``. Each one counts a cycle
after its beat or event, from a registered flag, so that the counter adders
stay off the link-state logic of the output stage.

Clock crossings
---------------

===============================  ======================  ===============================================
Signal                           Direction               Method
===============================  ======================  ===============================================
record entries                   ``sclk`` to core        ``async_fifo``, Gray pointers
``time_gray``                    core to ``sclk``        two flops, Gray code
capture enable, ``sclk`` reset   core to ``sclk``        ``sync_bit``
heartbeat, aligned, lost         ``sclk`` to core        ``sync_bit``
word offset                      ``sclk`` to core        two flops, static while the link is up, status only
measure start and done           both ways               ``pulse_sync``
measure result, 5 bits           ``sclk`` to core        held from the done pulse to the next start, read after the pulse
``STOP``, divider reset          core to primitives      asynchronous inputs of the clock primitives
``LOADN``, ``MOVE``              core to ``DELAYF``      asynchronous inputs, 10 ns minimum pulse
===============================  ======================  ===============================================

The routed crossings are short: the out-of-context run reports at most 0.97 ns
from ``core_clk`` to ``sclk`` and 1.38 ns from ``sclk`` to ``core_clk``, and
the run on the link A pins 1.68 ns and 1.89 ns.

Clock-crossing primitives
-------------------------

``sync_bit`` is a chain of ``STAGES`` flops with a synchronous reset.
``pulse_sync`` turns each source pulse into a toggle and each toggle edge seen
in the destination into one pulse. Its toggle is never reset, so a reset on
either side cannot make a false pulse, and pulses must be at least three
destination cycles apart.

``async_fifo`` writes a plain memory on ``wr_clk`` and reads it through a
synchronous read and an output register, so its read port is first-word
fall-through. Both ports use valid and ready, and ``wr_free`` gives the free
entries, one cycle late for reads. With the parameter ``COUNT_FREE`` at 0 the
count is not built, and ``wr_free`` reads 1 while at least two more words fit
(the ring manager's writer FIFOs). Depths of 16 map to LUT RAM and depths of
512 to ``DP16KD``.

A reset on either side flushes both sides through a four-phase handshake. The
write side raises a flush request, the read side freezes, clears its pointer
and its output stages and acknowledges, and the write side then clears its
own pointer and drops the request once its reset is over. The read side drops
its acknowledge once the request is gone and its own reset is over. A read
reset first asks the write side to start the handshake. Pointers change only
inside the handshake, the side that is reset freezes first, and neither port
moves data until both sides are out of reset and the handshake has completed.
The other side stops within its synchronizer latency, about one source cycle
and three destination cycles, and a word written in that window is flushed.
The handshake flops take their configuration value of 0 and are never reset,
because a reset of one side must not disturb a handshake in flight.

Verification
------------

``tb/unit/link_rx/run.sh`` runs the Icarus testbenches with the primitive
models of ``sim/ecp5``.

The FIFO testbench runs two unrelated clocks in both orders, at depths 16 and
512, with random traffic and about 400 resets of either side or both. It
covers resets with the FIFO partly full and full, a long read reset, overlapping
resets, a second reset as a handshake ends, and an access in the first cycle
after every reset. It checks that no word written before a reset is read once
the read side has frozen, that the first word read after a flush is the first
word written after it, and that nothing moves while a side is in reset. A
version that does not gate ``rd_valid`` during a flush fails 589 checks, and one
that never clears the read pointer fails. A version that also clears the write
pointer on the write reset passes, because the read side still freezes and
flushes through the handshake. It only opens a window of about one write cycle
in which an empty FIFO could show an old word, and no run hit it.

The receiver testbench drives the pins bit by bit at 600 Mb/s with pair skews
of 0 to 400 ps, a forwarded clock that reaches the gearing 1 ns late and drifts
between -150 and +150 ppm, and the image's ``time_base``, which wraps during
the test. Every bit of ``time_gray`` reaches the receiver with its own delay of
up to 3 ns. It sends about 830 records from 1 to 1,040 DWs and checks every
beat against the sent record. It covers CRC errors one to three in a row, four
in a row taking the link down, each framing error, a single invalid frame code
inside a record, eight of them in a row taking the link down, a clock stop
inside a record, a forced overrun of the record FIFO, 411 preloads of the time
base under traffic, a relock request, a test reset followed by a relock request
in its first cycle, an eye scan checked against the eye computed from the
skews, and a core reset in mid-traffic. Planted faults in the residue, the stamp
subtraction, the truncated status, the DW limit, the count of bad records, the
Gray conversion and the delay stepping each fail the testbench. A lock after 3
valid words instead of 4 passes it, so a directed testbench of ``link_rx_align``
checks the lock and loss thresholds, and fails on that fault and on a loss
after 7 invalid words.

Out-of-context timing of ``link_rx_logic`` (``flow/ooc/link_rx.sh``, seed 1):

==============  ==========  ============
Clock           Target      Achieved
==============  ==========  ============
``sclk``        200 MHz     214.6 MHz
``core_clk``    133.3 MHz   169.2 MHz
==============  ==========  ============

It uses 1,372 ``TRELLIS_COMB`` cells (886 LUT4 and 195 ``CCU2C``), 1,919
flip-flops and 2 ``DP16KD``, above the owner's estimate of 900 LUTs. The seven
32-bit counters alone take 112 ``CCU2C``, the scan map 640 flip-flops, and the
stamp conversion about 150 LUTs. The primitives cannot be placed out of
context, so the same script also places the whole receiver on the link A pins
of the pin plan, where ``sclk`` reaches 202.5 MHz against 200 MHz and
``core_clk`` 162.0 MHz against 133.3 MHz.
