Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. Each row below is a fault that was shown
with a failing case, restated in this project's terms, with its fix and the
test or run that covers it. A second set of cases found later by reading the
plan is in the second table. "Open" means that the covering test or run does
not exist yet or has not passed, and the README lists it as a known issue.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 16-byte doorbell ends on the wire 96 ns after a 256-byte write but
       waits 913 ns behind it in the tap, while the DMA read it triggers is
       stamped at 596 ns on the idle upstream link. Replay would then hold the
       doorbell for its own effect.
     - serious
     - Each record carries its forwarding delay, and the stamp is arrival time
       minus that delay. Stamps within the stamp error (3 ticks) give no order.
     - top-level case ``r1_doorbells``
   * - R2
     - A clock stop at word 1,000 of a 4 KB write leaves its header and 2 KB
       in the ring, and the decoder would take later records as payload.
     - serious
     - The record in flight is padded to its declared length and marked
       truncated, then a loss event follows, and a relock event once the link
       is back.
     - top-level case ``r2_clockstop``; receiver unit test (clock stop inside a record); model tests of cut records
   * - R3
     - One bit error in a 256-byte completion leaves the link up, but the
       history was already updated, so dropping the record desynchronizes the
       decoder and keeping it replays a corrupt TLP.
     - serious
     - Every record carries a status (good, CRC error, truncated). Both sides
       update the history for every record, and replay suspends matching over
       a record that is not good.
     - top-level case ``r3_crc``; decoder unit test (1 to 4 CRC errors); model tests
   * - R4
     - A tap reset with its clock running sends idle, so no link-down
       condition fires and about 62 TLPs a direction vanish in 5 us.
     - serious
     - Records carry the sequence number, and a jump gives a sequence-gap
       event with the count lost. Frame codes exclude 0000 and 1111, and the
       tap stops its clock in reset.
     - top-level case ``r4_tapreset``; decoder unit test (sequence gap)
   * - R5
     - A PLL on the emulator clock loses lock when the emulator pauses, zeroes
       the image's credits while ``emu_rst_n`` stays high, and core-clock
       timers time out every expected TLP.
     - serious
     - No PLL on ``emu_clk``, the domain is reset only by ``emu_rst_n`` (and
       resets the image starts, signalled on ``emu_link_rst_n_o``), initial
       credits return only once the receive FIFO accepts, and replay timers
       count ``emu_clk`` cycles.
     - top-level cases ``replay_r5_emu_clock_stop`` (passes), ``replay_reset_core`` and ``replay_reset_emu`` (core or ``emu_clk`` domain reset in mid-replay, a credit in the first ``emu_clk`` cycle after the link reset and a second run, both pass), ``replay_reset_emu_rst_n`` (passes since the image holds ``emu_link_rst_n_o`` low while its ``emu_clk`` domain is in reset, which the emulator's first credits had missed) and ``replay_case5_link_reset`` (passes since commit ``1f7a285``: the core reset clears the run bit as the crossings chapter states, the host ends the run when ``REPLAY_CONTROL`` reads 0, and the case checks one link reset pulse, the TLP cut off on the link and the credit grants on both sides of the reset); in the replay subsystem testbench ``r5_emu_clock_stop.txt`` and ``case5_link_reset.txt`` pass; emulator link unit test (link reset from each side, credits after reset, emu_clk stopped); top-level cases ``emu_reset`` and ``first_cycle_emu``
   * - R6
     - PLL lock loss or a lone SRAM reset flushed the packer FIFOs mid-record
       and could return the ring pointers to the base, overwriting a
       stop-mode capture.
     - serious
     - Lock loss resets core and SRAM together, ring pointers and block
       numbers live in ``core_clk``, and an SRAM reset alone voids the block
       in progress and resumes capture at the next block with a loss event.
     - top-level cases ``r6_sram_reset`` and ``r6_pll_loss``; ring manager unit test (SRAM reset alone); compressor unit test (void block)
   * - R7
     - With strict in-order pairing, one dropped write among 64 gives 55 false
       mismatches.
     - serious
     - Posted look-ahead: skipped entries are logged once as missing, and an
       arrival that matches nothing is logged as unexpected without using up an
       entry.
     - ``replay_messages`` trace 4; top-level cases ``replay_case4_extra_msi`` (passes) and ``replay_case4_dropped_msi_tie`` (fails, open: the log is right, but the ordering checker's time anchor places the ``POSTED_MISSING`` retirement at the host read that follows it and reports a false rule 2 failure); both scenarios pass in the replay subsystem testbench (``tb/unit/replay``, commit ``0e8377e``)
   * - R8
     - Dropped DMA reads time out, but their captured completions never leave
       the store and block every later timer, so replay stops silently after
       about 18 dropped 4 KB reads.
     - serious
     - A read retired by timeout or Unsupported Request retires its
       completions, which count as issued. A late read can still claim them and
       is logged as late.
     - ``replay_messages`` traces 2, 3 and 6; top-level case ``replay_case3_partial_read`` passes; top-level case ``replay_r8_dropped_reads`` fails as the scenario does in the replay subsystem testbench on ``75ab651`` (open: the late read gets Unsupported Request instead of ``READ_LATE``, and the write behind it is now matched; the scenario expects the late read's captured read to time out before the read arrives, which the 20 chained timeouts of rule 7 never allow, README known issue 5); top-level case ``replay_r8_late_read_after_timeout`` passes; top-level cases ``replay_r8_dropped_reads_chained`` and ``replay_r8_dropped_reads_chained_long_timeout`` pass, as their scenarios do in the replay subsystem testbench with and without ``--stall-hold`` (the late read sent at least 2.9 times as late as its captured read times out behind the 20 chained timeouts, logged as ``READ_LATE``, and the write after it logged as timed out and then as unexpected)
   * - R9
     - A 512-byte captured read answered by four completions against an
       emulated endpoint that sends two 256-byte reads fails an exact match.
     - serious
     - The completion store is looked up by byte range, and completions are
       built for the emulated read with its own tag and split.
     - ``replay_messages`` traces 2 and 3; top-level cases ``replay_case3_split_read_doorbell``, ``replay_r9_reverse_split`` and ``replay_reread_ownership`` pass; the scenarios also pass in the replay subsystem testbench (``tb/unit/replay``, commit ``0e8377e``); the seven ``takes_*`` scenarios (two to five captured reads in one 128-byte part of an emulated read) pass there and as top-level cases; ``split_below_rcb`` (a captured split between read completion boundaries) and the eleven ``split_*`` scenarios (captured splits inside 64-byte parts) pass there and as top-level cases since ``268716c`` (P6); ``split_mps_cut`` failed on the order of completions for different reads until the claim ring kept claim order (P7)
   * - R10
     - Tag 5 captured and tag 9 emulated make DW1 differ on every DMA read.
     - serious
     - Compared fields are listed per TLP type, without remapped read tags or
       the undefined tag of posted requests.
     - compared-field table of the replay chapter; top-level case ``replay_r10_retagged_reads`` passes, as the scenario does in the replay subsystem testbench (``tb/unit/replay``, commit ``0e8377e``)
   * - R11
     - After 300 captured writes, a descriptor read sent after write 100 is
       not yet in the 128-entry window and would get Unsupported Request.
     - serious
     - Captured reads load into a read list ahead of the window. A read with no
       loaded match is held, with its non-posted credit withheld, until the
       list passes its address or it times out.
     - ``replay_messages`` traces 0 and 3; top-level cases ``replay_r11_read_early``, ``replay_capture`` and ``replay_reread_ownership`` pass, and ``r11_read_early.txt`` passes in the replay subsystem testbench (``tb/unit/replay``, commit ``0e8377e``). The read list is loaded by the scoreboard's own pass, not ahead of it, and an early read is held until the loader reaches it; the replay chapter states this departure
   * - R19
     - With one queue to the emulator, a host read waiting for non-posted
       credit blocks the completion that the endpoint's own DMA read needs,
       while the endpoint holds its only non-posted credit.
     - serious
     - One queue per credit class, so posted TLPs and completions pass a
       waiting non-posted request.
     - ``replay_messages`` traces 1 and 7; top-level cases ``replay_posted_passes_blocked_read``, ``replay_completion_gate`` and ``replay_capture`` pass, and both scenarios pass in the replay subsystem testbench (``tb/unit/replay``, commit ``0e8377e``); emulator link unit test (posted and completion pass a blocked non-posted request)
   * - R20
     - Corrupting every 64-byte completion of a few 4 KB reads makes more than
       the 537 entries that 6 block RAMs hold, faster than SPI drains them.
     - serious
     - Replay stalls with issue, credits and timers frozen while the log is
       full.
     - top-level case ``replay_r20_log_full`` passes (600 entries read out over SPI through the 512-entry log); scenario ``r20_log_full.txt`` passes in the replay subsystem testbench (``tb/unit/replay``, commit ``0e8377e``); mismatch log unit test (512 entries, full, readout)
   * - R21
     - From bank 8 to bank 2 is about 8 ns of routing, and an input register,
       that route and three levels of syndrome logic need about 6.7 ns against
       6.67 ns.
     - serious
     - A transport register stage on each side of the ECC logic, equal depths
       for address, control and write data, and a stated floorplan.
     - full place and route: the SRAM I/O registers are in IOLOGIC and the transport stages are timed in the run records of ``runs/``
   * - R12
     - Stamp, offset, block number and sync need 71 to 79 bits, more than one
       word.
     - minor
     - A two-word block header.
     - compressor unit test against the model; top-level case ``r12_blocks``
   * - R13
     - A history indexed by source ID and class needs 196,608 entries.
     - minor
     - A direct-mapped table of 1,024 entries with the full key as tag and
       valid bits in flops, mirrored in the model.
     - compressor unit test against the model (history index, tag and clear); model tests
   * - R14
     - Tap bursts after a 4 KB TLP reach 2.4 Gb/s a direction, and replay of
       minimum TLPs reads up to 2.7 Gb/s of ring bytes, which the TLP-byte
       budget missed.
     - minor
     - The budget is in ring bytes, capture always wins, and replay takes the
       rest of about 8.5 Gb/s usable with 8-word bursts.
     - ring manager unit test: writes at 4.8 Gb/s with readers active, the recomputed budget in the ring manager chapter
   * - R15
     - A Gray-pointer FIFO whose pointer is cleared by its own domain's reset
       before the handshake lets the other side read stale words.
     - minor
     - Pointers clear only through the reset handshake, the side going down
       freezes its pointer first, and neither port accepts until both sides are
       out of reset.
     - FIFO unit tests (one-sided resets with the FIFO partly full, in the receiver's unit runs); top-level case ``r15_rx_reset``
   * - R16
     - Rings of unequal span, or with a gap, flood replay with timeouts.
     - minor
     - Replay covers only the stamp span both rings hold and suspends
       matching over gaps.
     - top-level cases ``replay_case2_span_start`` (both rings wrapped), ``replay_images`` and ``replay_images_span`` (a gap), all from the model's ring images, pass; both scenarios pass in the replay subsystem testbench (``tb/unit/replay``, commit ``0e8377e``)
   * - R17
     - Filter terms changed under traffic take effect half-written.
     - minor
     - Shadow registers committed at a record boundary, with a filter event.
     - decoder unit test (terms rewritten under back-to-back traffic); top-level case ``r17_filter``
   * - R18
     - Overlapping or unaligned regions were not checked, SPI reads could wait
       on a stopped domain, and the 48-bit stamp wraps.
     - minor
     - Regions are checked at start, register reads never wait on another
       domain, and stamps compare modulo 2^48.
     - top-level cases ``r18_time_wrap``, ``sram_host_reset`` and ``region_admission``
   * - R22
     - In SPI mode 0 about 40 ns lie between the last address bit and the
       first data bit, while a host SRAM read takes 80 to 110 ns.
     - minor
     - Host SRAM reads are posted and polled, and a read frame has a
       turnaround byte.
     - SPI unit test (turnaround byte per read word); MISO margin in the interface budgets
   * - R23
     - 16 block RAMs of compare buffer hold 128 entries only at 256-byte
       payloads, and 4 block RAMs of emulator link buffer cannot hold one 4 KB
       TLP per class.
     - minor
     - The specification states the supported payload size, the window is
       limited by entries or bytes, and each credit class buffers one
       maximum-size TLP.
     - the replay chapter states the 512-byte payload limit and the buffer arithmetic; the emulator link's class buffers hold one 512-byte TLP each (emulator link unit test); at the top level ``replay_case5_link_reset`` sends three 512-byte writes around a core reset without a credit or framing error and passes (R5), and ``replay_r8_dropped_reads`` (512-byte completions) fails as under R8
   * - R24
     - 127 delay steps at 20 ns each take 2.5 us a pair, 12.7 us if the five
       pairs of a link step one after another.
     - minor
     - All pairs step in parallel.
     - receiver unit test ``link_rx_lock127``: every delay at 127 steps, lock in 2.99 us
   * - R25
     - With four regions, each capture ring is at most 4 MB, about 15 ms at
       the worst-case rate.
     - minor
     - None needed. The specification states the figure.
     - the figure is in the specification, section Capture start and stop

Second review
-------------

These cases were found later by reading the plan and the requirements. All of
them concern replay and the emulator link. Each rule is in the replay chapter
of the specification and each case is a directed scenario in
``tests/cases/replay/``, run against the replay modules by the replay
subsystem testbench (``tb/unit/replay``) with the outcome given below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A host write waits for posted credit while the read after it goes out
       on the non-posted queue and returns the old value, a false mismatch.
       Separate queues alone let reads and completions pass posted writes.
     - serious
     - Each queued non-posted request and completion carries the count of
       posted TLPs queued before it, and the ``emu_clk`` arbiter holds it until
       that many have been sent.
     - ``replay_messages`` trace 0, planted fault 1;
       ``case1_posted_before_read.txt``, passes; top-level case ``replay_capture``, passes
   * - S2
     - A ring that wrapped starts its span after an endpoint read whose
       completion lies inside the span, and after a host read whose endpoint
       completion is expected there. Replay never issues the host read, so the
       completion never arrives and blocks every later host request.
     - serious
     - At load and after each gap, every completion is paired with its
       request, and one whose request is not replayed is retired without an
       entry and counted.
     - ``replay_messages`` trace 5, planted fault 6;
       ``case2_span_start.txt``, ``case2_gap.txt``, both pass; top-level cases
       ``replay_case2_span_start``, ``replay_images`` and
       ``replay_images_span``, all pass
   * - S3
     - A 512-byte captured read with a doorbell between it and its
       completion, against an endpoint that reads 256 bytes at a time with one
       read outstanding, deadlocks if the read counts as matched only when
       fully requested, and hangs if its unrequested half never times out.
     - serious
     - A read counts as matched at its first request. Its unrequested bytes
       have a timer restarted by each completion built from it and are logged
       once as partial on expiry.
     - ``replay_messages`` trace 2, planted faults 3 and 4;
       ``case3_split_read_doorbell.txt``, ``case3_partial_read.txt``, both pass;
       top-level cases ``replay_case3_split_read_doorbell`` and
       ``replay_case3_partial_read``, both pass
   * - S4
     - Identical MSI writes between data writes: one extra MSI makes the
       look-ahead skip a data write, release a status read early and log two
       false entries per interrupt afterwards.
     - serious
     - A mismatched arrival is held. The next arrival skips ahead only if it
       continues the look-ahead match, a tie going to the continuation.
     - ``replay_messages`` trace 4, planted fault 5;
       ``case4_extra_msi.txt``, ``case4_dropped_msi_tie.txt``, both pass;
       top-level cases ``replay_case4_extra_msi`` and
       ``replay_case4_dropped_msi_tie`` both pass on ``75ab651``
   * - S5
     - A core reset flushes TLPs whose credits never return, and a reset of
       the emulator link domain by the image returns initial credits on top
       of those the emulator still holds. The emulator sees neither reset.
     - serious
     - ``emu_link_rst_n_o`` (a top-side pin in the frozen plan) is asserted
       for every core or ``emu_clk`` reset that the image starts, so both ends
       restart framing and credits together.
     - pin and its drive in the top level; credit restart in the emulator link unit test, passes; ``case5_link_reset.txt`` passes in the replay subsystem testbench; top-level cases ``replay_reset_core``, ``replay_reset_emu``, ``replay_reset_emu_rst_n`` and ``replay_case5_link_reset`` pass (R5)
   * - S6
     - A status register polled 300 times that the endpoint never answers
       uses up all 256 host tags, after which replay stops without a log entry.
     - serious
     - When no tag is usable, the one that timed out longest ago is recycled
       and the reuse is logged. Timers also run for requests that wait only
       for a tag.
     - ``replay_messages`` trace 6, planted faults 7 and 8;
       ``case6_tag_recycle.txt`` and ``timer_waits_for_tag.txt`` pass, and
       top-level cases ``replay_case6_tag_recycle`` and
       ``replay_timer_waits_for_tag`` pass on ``75ab651``

Faults in the built image
-------------------------

These faults were found later by reading the built image or its place and
route runs. Each fix comes with a test that fails on the image before the
fix, and a fault without a fix says why.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - An SRAM reset with both writer FIFOs full loses about 66 bursts that
       the ring manager had taken but not written. When the writer is at word
       200 of block 19, they start in block 18, which keeps a good header over
       a hole, and the decoder reads stale words there as records.
     - serious
     - Whole bursts are numbered on their way into the ring manager. After
       the reset it works out the bursts taken and never written and sets the
       void bit of their blocks by a read-modify-write of word 1.
     - ring manager unit test (SRAM reset with full FIFOs, void bit required
       in exactly the blocks with a lost burst, 133 bursts and 8 blocks)
   * - B2
     - Nothing drives the data pins and their pull-downs read all zeros. The
       all-zero word is a valid code word, so every read returns good zero
       data and no error is counted.
     - serious
     - Check bits 0 and 1 are stored inverted, so the all-zero word gives
       syndrome 03 and the all-one word FC, both uncorrectable.
     - ECC unit test (all-zero and all-one words); ring manager unit test;
       top-level case ``sram_dead``
   * - B3
     - Under the SRAM interface budget the SRAM still drives the data pins
       for up to 0.26 ns after the FPGA starts the first write word that
       follows a read with one idle cycle.
     - serious
     - Two idle cycles at every change from reading to writing, which leaves
       a gap of 6.41 ns and a floor of 7.68 Gb/s usable.
     - ring manager unit test (idle cycles at every turnaround, rate floor)
   * - B4
     - A ring check with a block limit of 0 on a ring whose end event is lost
       decodes the region again and again, logging ring errors until the host
       stops it.
     - serious
     - With no block limit a decode stops after one pass over its region and
       sends one ring error event.
     - decompressor unit test ``no_end_one_pass``; top-level case
       ``sram_dead``
   * - C1
     - A record whose thirteenth word carries frame code ``0000``: the
       bit-exact model ends it there with its first 5 DWs, while the receiver
       skipped the word and went on to the IDLE, so the words after it were
       assembled into DWs half a DW out of step. The ring then differs from
       the model.
     - serious
     - The invalid word ends the record at once with a framing error in the
       receiver too, and the words after it are ignored up to the next START.
       Eight invalid words in a row now give a record with status 1 and then
       the link-down event, as the model has it.
     - receiver unit test (one invalid word, eight in a row); model test of
       the rule; top-level case ``invalid_code``
   * - C2
     - Five records dropped for lack of room, then capture stops, or every
       later record is dropped by the filter. The overflow count waited for
       the next admitted record, so the ring shows no loss and only the
       counter register has it.
     - serious
     - The count goes out as an event of its own as soon as the record FIFO
       has room, and at the latest ahead of the next item stored, so it never
       waits for a record.
     - decoder unit test (count with no record behind it, count followed by
       records that the filter drops); model tests
   * - C5
     - Records and an overflow count still queued in the decoder when capture
       stops. The compressor wrote its end event at once and the decoder's
       queue was discarded with the overflow count in it, and the model and
       the RTL stamped an overflow event differently.
     - serious
     - The overflow event carries the stamp of the last item lost and goes
       just before the next stored item or the end event, in the model and
       the RTL. After a stop the compressor takes the decoder's stream until
       16 idle boundary cycles or 64 items have passed.
     - decoder unit test (count pending at stop, filter dropping every later
       record, two losses in a row), stalled cross-check against the model,
       compressor unit cases ``stop_drain_30`` and ``stop_drain_100``,
       top-level case ``overflow_stop``
   * - C3
     - The host preloads the time base under traffic. The Gray copy jumps in
       many bits at once, and with 3 ns of spread between its bits, 2 of about
       400 records stamped across 411 preloads got a stamp in neither time base.
     - serious
     - The Gray copy counts a free-running tick that a preload never changes,
       and each receiver adds the offset of the time base in ``core_clk``.
     - receiver unit test (411 preloads of ``time_base`` with per-bit delays
       on ``time_gray``); time base unit test (one bit per tick across a load)
   * - C4
     - The core side of a receiver stops reading its record FIFO. The sclk
       side ignored ``wr_ready``, so entries were dropped without a trace and
       the ring showed records that just stopped.
     - serious
     - An entry that finds the FIFO full stops the writes, a lost entry
       follows once there is room, and the link goes down with reason 1, so
       the ring gets a loss event. Status bit 7 records the overrun.
     - receiver unit test (forced overrun)
   * - T1
     - The four-state run of the image: ``sram_ce_n_o`` is unknown from
       21 us after reset, no record reaches a ring and the capture stop is
       never acknowledged. The flush handshake of every dual-clock FIFO was
       computed in ``always @(*)`` blocks whose inputs all keep their initial
       values after power-up, so a four-state simulator never evaluated them,
       and the first clock edge loaded X into the handshake for good. Behind
       that, each receiver's ``sclk`` domain ran with an unknown reset until
       ``core_clk`` started.
     - serious
     - The handshake's next state is assigned continuously, which is the
       same logic (proved equal by yosys ``equiv_induct`` at depths 16 and
       512). The ``sclk`` reset starts asserted from configuration.
     - top-level case ``xcheck`` under Icarus; FIFO power-up unit test
       (``tb/unit/cdc``, Icarus with SystemVerilog semantics)
   * - T2
     - Ring A runs on blocks 0 to 1023. The host rewrites ring A's region to
       block 1024 and starts ring B on blocks 0 to 1023, or starts A and B on
       overlapping regions in one write, or starts a check on ring A's region
       while A still writes its last record after its run bit was cleared.
       Each start was admitted, and two units then wrote or read one region.
     - serious
     - A region stays active until its unit has stopped, the region registers
       of an active ring or check ignore writes, and starts in one write are
       taken in the order capture A, capture B, check A, check B.
     - top-level case ``region_admission``
   * - P1
     - Replay of a scenario in which entries are matched and freed while no
       posted TLP arrives. The head of the posted list moved only at the next
       posted arrival, so a slot at the head named an entry that had been
       freed and loaded again as a later TLP, and the engine judged the next
       arrival against it: the generated case of seed 3 logged 70
       ``POSTED_MISSING`` against 37.
     - serious
     - The head steps over entries that are no longer pending in every cycle.
     - replay subsystem testbench, generated cases of seeds 1, 2 and 3
   * - P2
     - An emulated read requested only in part while DMA goes on. The one
       ``READ_PARTIAL`` timer restarted on every completion built from any
       read, so the partly read buffer held its slot, the scoreboard filled,
       and posted arrivals were judged against a loader that could not load
       their entries.
     - serious
     - The timer restarts only on completions built from the read it times.
     - replay subsystem testbench, generated case of seed 1
   * - P3
     - The emulator pulses ``emu_rst_n`` and returns its initial credits as
       soon as it releases it. ``emu_link_rst_n_o`` was already high, and the
       image's ``emu_clk`` domain left reset three edges later, so credits 1,
       8 and 3 were counted as 0, 7 and 2.
     - serious
     - ``emu_link_rst_n_o`` is held low while the ``emu_clk`` domain is in
       reset and for 16 cycles and the FIFO flush after it.
     - top-level case ``replay_reset_emu_rst_n``; emulator link unit test
   * - P4
     - Back-to-back host writes replayed at the link's rate. The transmitter
       chose the next TLP only after its sending flag had dropped, so each TLP
       took one ``emu_clk`` cycle more than its beats, 0.4 to 2.6 % below the
       link's rate.
     - minor
     - The next TLP is chosen in the cycle of the last beat.
     - top-level case ``replay_rate``
   * - P5
     - ``REPLAY_TAGS`` written with 2: the register took 32 or 256 only, so a
       case with two host tags could not be set up, and a ``TAG_REUSE`` entry
       carried the stamp of the new request with the old owner's sequence
       number.
     - minor
     - Any count from 1 to 256 is taken, the free-tag search is masked to
       it, and the tag owner table keeps the owner's stamp.
     - mismatch log unit test; scenarios ``timer_waits_for_tag`` and
       ``pipeline_back_to_back`` in the replay subsystem testbench
   * - P6
     - A captured read of 0x10 to 0x80 answered in completions of 0x10 to
       0x30 and 0x30 to 0x80, a split between two read completion
       boundaries. A part's present bit was set by its first stored DW and its
       split bit named only the part, so the endpoint got 0x10 to 0x40 with 16
       bytes that were not stored yet, the first 16 bytes of the second
       completion were never sent, and nothing was logged.
     - serious
     - Each stored completion marks its DWs and its last DW, one bit a DW,
       and a build starts on a stored DW and ends at the first completion end
       at or after it.
     - scenario ``split_below_rcb`` in the replay subsystem testbench and
       top-level case ``replay_split_below_rcb`` (both fail before
       ``268716c``); the eleven ``split_*`` scenarios, each seen failing on
       the read side before ``268716c``
   * - P7
     - The endpoint sends reads R1, R2 and R3 before their captured reads are
       loaded, with a maximum payload of 128 bytes. R1 waits for its data
       and is moved behind R2, R2 behind R1, and R3 is claimed behind them, so
       R3 is answered before R2 although R2's data is stored first.
     - minor
     - The claim ring stays in claim order. A scan pointer starts at the
       oldest claim after every answered read and steps past reads that
       cannot send yet, and answered reads are marked done in place.
     - scenario ``split_mps_cut`` in the replay subsystem testbench and
       top-level case ``replay_split_mps_cut`` (both fail on ``f95e646``)
   * - P8
     - The host posts a few hundred 512-byte writes that the slow endpoint
       takes late, and the endpoint sends a status write that the capture
       shows after the burst. The loader waits 32 cycles on the full issue
       queue, the posted window opens, and the faithful write is logged as
       ``POSTED_UNEXPECTED`` and later ``POSTED_TIMEOUT``. Nine outstanding
       4 KB endpoint reads fill the read list, the first eight reads'
       captured completions lie behind the ninth, and replay logs
       ``READ_UNSUPPORTED`` and hangs.
     - serious
     - The window opens at a waiting loader only once the head is loaded,
       captured completions of loaded open reads load past a waiting upstream
       record, and the timers run on while a loader waits for room
       (``576b024``, message model trace 10, plants 13 to 15).
     - scenarios ``window_full_queue``, ``window_full_extra``,
       ``window_full_scoreboard``, ``window_full_buffer`` and
       ``window_full_read_list`` pass in the replay subsystem testbench and
       at the top level on ``75ab651`` (all fail on ``4155422``);
       ``window_full_long`` at the top level (run record of the release
       checks)
   * - P9
     - The host read H1 got no completion on the silicon and H2 reuses its
       captured tag. The endpoint's answer to H1 waits in the staging buffer
       and stalls the completion port for good, or pairs with H2's captured
       completion.
     - serious
     - A later captured request with the same tag closes the earlier one, and
       an answer without a captured completion is logged as
       ``CPL_UNEXPECTED`` at once when its request is closed or after
       ``REPLAY_TIMEOUT`` (``a4fc095``, trace 9, plant 12).
     - ``cpl_no_capture_timeout``, ``cpl_tag_reuse_after_loss`` and
       ``cpl_unknown_tag`` pass in both testbenches on ``75ab651``;
       ``cpl_no_capture_gap`` fails (open: the chapter counts an answer that
       the gap flush finds in ``GAP_DISCARDS``, and the scenario expects
       ``CPL_UNEXPECTED``)
   * - P10
     - Stalls that only a gap restart clears.
     - serious
     - Listed with their outcomes in the chapter's Stalls table. A host tag
       whose request has no captured completion, no later request on its
       captured tag and no answer stays busy, and ``REPLAY_TAGS`` of them stop
       issue without an entry.
     - open: ``review_unanswered_read_tag`` fails on ``75ab651``
   * - P11
     - The read side's reports reach the engine through two 16-entry FIFOs
       with no backpressure.
     - minor
     - The read side waits for ``report_room`` before each step that can
       report (``9bd6dc3``).
     - ``report_overflows`` in the replay subsystem testbench, 0 in every
       scenario, seen to fire on a planted FIFO of two entries without
       backpressure
   * - P12
     - A read of one 64-byte part is captured as C1 of 20 bytes and C2 of 44,
       with the endpoint's write U and a host doorbell W between them. C1 is
       gated on C2's posted count, so it waits for W, W waits for U under rule
       2 and U waits for C1.
     - serious
     - Each captured completion keeps its own posted count, two per part, and
       a failed completion answers from its own first byte (``9bd6dc3``,
       trace 8, plant 11). A part with three or more captured completions
       still gates the middle ones on the last.
     - ``gate_two_completions_deadlock``, ``review_part_gate_first_completion``
       and ``review_part_abort_after_data`` pass on ``75ab651``
   * - P13
     - Rule 7 timers start only once the loader has loaded a retired read's
       captured completions, so the chained timeouts of ``r8_dropped_reads``
       come 1,342 to 1,551 cycles apart at a timeout of 500.
     - minor
     - A retired read's captured completions count as issued once passed, and
       their payload loads one DW a cycle (``576b024``). The chapter's
       Timeouts section gives the remaining lag.
     - ``r8_dropped_reads``: 1,018 to 1,252 cycles apart, still fails (open:
       its captured read times out only after the 20 dropped reads, at least
       10,500 cycles, and RL arrives at 5,000)
   * - P14
     - ``REPLAY_COMPARE`` does not apply to ``READ_MISMATCH``, and one
       ``READ_PARTIAL`` timer serves only the oldest matched read.
     - minor
     - Both fixed in the read side (``9bd6dc3``).
     - ``read_mismatch_compare_mask``, ``read_mismatch_requester`` and
       ``read_partial_two_readers`` pass on ``75ab651``
   * - P15
     - ``LINK_FRAMING``, ``LINK_CREDIT`` and ``READ_UNSUPPORTED`` entries
       carry a zero stamp and sequence number.
     - minor
     - They carry those of the scoreboard head (``a4fc095``).
     - ``link_entry_stamps`` passes on ``75ab651``
   * - P16
     - Mixed traffic (DMA reads of 64 bytes to 4 KB in 64- and 128-byte
       completions, DMA writes, MSIs, doorbells and polls) replays at 293 and
       315 Mb/s of TLP data against 800, paced by the single loader.
     - serious
     - Open. The chapter's keyed pipeline and two loaders are not built.
     - top-level case ``replay_mixed_rate`` (run record of the release
       checks)
   * - P17
     - The generated case stops at its own link reset, so 27 host requests
       are never issued and the ordering checker skips its completeness
       checks.
     - minor
     - ``replay_capture_random1`` captures the traffic through both taps,
       without the link reset, and replays it from the rings.
     - ``replay_capture_random1`` passes on ``4155422`` (run record
       ``runs/2026-12-23-mixed-rate-and-capture-replay.md``)
   * - W1
     - The whole image with replay on seeds 2, 1, 3 and 4. A placement needs
       600,000 to 700,000 units of half-perimeter wire, and router2 uses 79 to
       81 % of the device's span-2 wires and stops improving at 26,000 to
       47,000 overused wires, so no seed routes. The replay engine's 84 block
       RAMs span two of the four block RAM rows, and the decoders' 16,384
       term-set flip-flops are spread over most of the die.
     - serious
     - Fixed. The filter's term sets are compiled into LUT RAM with
       the shadow set in block RAM (review below), which takes the image from
       59,909 to 43,195 flip-flops and its placement from 705,000 to 464,000
       units of wire, and router2 then comes down to 157 to 1,311 overused
       wires. After the paths of that placement were cut, seed 3 of
       ``477085e`` routes, but core_clk reaches only 71.3 MHz because the
       router detours around the replay engine's region, where every seed
       runs short of wire. The engine's replicated LUT RAM read ports were
       then cut (606 to 538 LUT RAM cells out of context), and the paths that
       failed on each routed seed were cut at their cause. One or two seeds
       of four then routed, seed 4 of ``ac27c20`` at 99.0 MHz with every
       other clock met, but the committed seed 2 never finished. router2
       scales congestion cost by criticality, so with core_clk failing its
       detours fed on themselves. router1 routes every seed, and with the
       receiver framer's decisions and the SRAM reset synchronizer fixed,
       seeds 2 and 4 of ``8c69050`` meet every clock, hold and the crossing
       check.
     - ``runs/2026-12-22-pnr-path-registers-four-seeds.md``,
       ``runs/2026-12-22-pnr-compiled-filter-four-seeds.md``,
       ``runs/2026-12-22-pnr-first-route-four-seeds.md``,
       ``runs/2026-12-22-engine-read-ports.md``,
       ``runs/2026-12-22-pnr-reset-copies-four-seeds.md``,
       ``runs/2026-12-23-pnr-read-ports-four-seeds.md`` and
       ``runs/2026-12-23-pnr-compare-stage-four-seeds.md``,
       ``runs/2026-12-23-pnr-router1-four-seeds.md`` and
       ``runs/2026-12-23-pnr-sign-off-four-seeds.md``

   * - P18
     - Link A sends 260 writes, every second one a sequence number ahead, so
       gap events open several blocks. The first TLP record behind such an
       event (or behind a filter event that opens a block) takes the 1-bit
       sequence form, and a checker that starts at that block decodes wrong
       sequence numbers with ``RING_ERRORS`` 0.
     - serious
     - An event that is the first record of its block sets the compressor's
       ``seq_force``, as the model does (``e68a915``).
     - ``seq_form_after_event`` and ``seq_form_after_filter_event``, and the
       compressor cases ``gap_opens_block`` and ``filter_opens_block``; they
       fail on ``eb1e569``
   * - P19
     - A run after a stop takes the last decode's done flags for its own for
       a few cycles, so an endpoint write sent before the run bit is judged
       against an empty window (``POSTED_UNEXPECTED`` with sequence 0, then
       ``POSTED_TIMEOUT`` for its own entry).
     - serious
     - A decompressor's done counts only once it has been low since the
       clear (``128cba9``).
     - ``replay_restart_posted_before_run`` fails on ``eb1e569``
   * - P20
     - The receivers' delay registers reset to 0, so every pair locks at tap
       0 against the trace-link budget's 11.
     - serious
     - They reset to 11 (``e68a915``).
     - ``delay_reset_taps`` and the register file unit test fail on
       ``eb1e569``
   * - P21
     - A posted or completion match and a read's first claim in one cycle
       add one to ``MATCHED`` (155 of 156 on a faithful session).
     - minor
     - ``count_matched`` is a 2-bit count (``128cba9``).
     - ``matched_same_cycle`` and the mismatch log unit test fail on
       ``eb1e569``; every scenario and top-level replay run that ends done
       now checks ``MATCHED``
   * - P22
     - A ring check over unwritten SRAM reads up to three bursts past the end
       event, and their ECC results count (``ECC_UNCORRECTABLE`` 17,
       ``IRQ_STATUS`` bit 3), which the bring-up chapter reads as a dead bus.
     - serious
     - A decompressor reports a word's ECC result only once its decode uses
       the word, and the ring manager counts reader reports in ``core_clk``
       (``e68a915``).
     - ``ecc_past_ring_end``, ``replay_capture_sram_fill`` and the
       decompressor cases ``ecc_beyond_end``, ``ecc_end_at_block_end`` and
       ``ecc_inside_ring`` fail on ``eb1e569``
   * - P23
     - A capture started again on a ring that filled in stop mode goes to
       its drain in its first cycle, because the full flag of the last
       capture is cleared only by the start pulse a cycle later. The ring
       writer has been started, nothing is written, every record is
       discarded and the stop never completes.
     - serious
     - The full flag clears as the capture state leaves idle.
     - ``restart_after_full_stop`` and ``restart_after_full_idle`` fail on
       ``e708912``
   * - P24
     - A ring check over void blocks counts the ECC results of the words
       behind each void block's first burst, which the ring writer never
       wrote (``ECC_UNCORRECTABLE`` 2,157 and ``IRQ_STATUS`` bit 3 after
       three SRAM domain resets).
     - serious
     - The words of a broken block that the decode skips after the break
       report no ECC result.
     - ``ecc_void_blocks`` fails on ``e708912``
   * - P25
     - A read answered first in 32 completions of 64 bytes, ahead of those
       that free read list room, fills the 16 set-aside slots with 2 KB of
       data, so the waiting read times out and three reads get
       ``READ_UNSUPPORTED``.
     - serious
     - A completion that continues the read of the slot set aside just
       before it, with the same posted count, joins that slot. Its
       completions go back one by one with their own headers, so the
       captured split points stay.
     - ``read_rcb_out_of_order`` and ``replay_read_rcb_out_of_order`` fail
       on ``e708912``

Review of the compiled filter
-----------------------------

The compiled term sets of the capture filter change the architecture's filter
(shadow registers committed at a record boundary), so the plan in the
decoder chapter was reviewed in the same way before its tests were final.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A commit request arrives while a record of 548 payload DWs is in
       progress and commits at its end. A second commit write follows 565
       cycles after the first, the soonest SPI can deliver it, with no term
       write between them. Because every commit restarted the copy, the second
       commit waited 289 cycles and 53 back-to-back records were filtered by
       the old set, and a read of the generation register over SPI showed it.
     - medium
     - The copy restarts only after a value or mask write and after reset.
       A commit swaps the banks, and waits for the copy, only when a value or
       mask was written since the last swap. Any other commit takes the
       enables, actions and default action at once.
     - decoder unit testbench, tests of a second commit after a long record
       and of control writes alone, and a check that no LUT RAM bit changes
       across commits without a value write (each seen to fail on a copy of
       the filter with the old rule)
   * - F2
     - The shadow set has one write and two read ports (register reads and
       the copy), so it maps to two block RAMs, and the decoder has six
       DP16KD, not five.
     - low
     - Stated in the decoder chapter and its size table.
     - ``flow/ooc.py capture_decoder``
   * - F3
     - The first LUT RAM write of a copy started in the commit cycle comes at
       the end of the eleventh cycle after it, not the tenth.
     - low
     - Corrected in the decoder chapter. The old bank's last lookup is in the
       cycle after the commit cycle, so the margin holds.
     - decoder unit testbench, bank check three cycles after every commit
   * - F4
     - With 20 terms the copy takes 360 cycles, longer than the 320 cycles of
       one burst word over SPI, and the testbench hard-coded 16 terms.
     - low
     - The chapter gives the copy as 18 x ``FILTER_TERMS`` cycles and bases
       the argument on the frame spacing (560 cycles) and the address order,
       and the testbench derives its constants from ``FILTER_TERMS``.
     - decoder unit testbench, also run with 20 terms in ``run.sh``

Review of the replay rule changes
---------------------------------

The rules of the posted window, the loader, completion pairing and staging,
the part gate and the ``READ_PARTIAL`` timers changed the replay chapter, so
the changed rules were reviewed in the same way, against the requirements and
the chapter only. Each failing case became a ``review_*`` scenario of the
replay subsystem testbench, and the last column gives its outcome on
``75ab651``. Rows marked open are listed in the README's known issues.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Endpoint read R0 lies before the span start and R1 to R9 (4 KB each)
       follow. R1 to R8 fill the read list and R9 waits for room. The next
       captured completion is R0's, whose read is not loaded, so it cannot
       pass, and R1's completions behind it never load. R9 gets a false
       ``READ_UNSUPPORTED`` and replay hangs.
     - serious
     - Fixed. While a read waits for read list room, a completion whose read
       is not in the list is set aside, with its header, in a buffer of 16
       completions, and it is paired once its read has loaded or the
       upstream loader has passed its stamp. R0's completions are retired as
       unpaired and R1's load past them (message model trace 11, plant 16).
       A read that waits for room while the loader stands still times out
       and leaves unloaded, so a full buffer ends in ``READ_TIMEOUT`` and
       ``READ_UNSUPPORTED`` entries and not in a stall.
     - ``review_loader_read_room`` passes with the set-aside buffer, with and
       without stalls on the record streams (fails on ``75ab651``)
   * - V2
     - Endpoint read R1 (tag 5) never got its completion on the silicon, and
       the endpoint retried as R2 (tag 5) with completion C2. While the
       loader waits for room before R2, C2 loads past it and pairs with R1.
     - serious
     - Open. A loaded read should close earlier open reads with its ID and
       tag, and a completion pass the waiting record only within the
       completion timeout of its read.
     - ``review_read_retry_same_tag`` fails
   * - V3
     - A host request closes the earlier one on its tag when it loads, before
       the earlier one's captured completion, behind 127 posted entries, has
       loaded.
     - serious
     - None needed in this engine: its one loader takes the host request only
       after every upstream record stamped before it.
     - ``review_tag_reuse_behind_writes`` passes
   * - V4
     - A closed and issued request's host tag is released, and the next
       request takes it while the endpoint still owes an answer on it. That
       answer is compared with the new request's captured completion.
     - serious
     - Open. The tag should wait in a timed state, and taking it should log
       ``TAG_REUSE``.
     - ``review_tag_owed_answer`` fails
   * - V5
     - The staging wait freezes the rule 7 timers and holds the completion
       port. A dropped completion C_a behind a full scoreboard gives three
       entries where one is due, and a faithful endpoint that answers C_x
       before C_a gets ``CPL_TIMEOUT`` and ``CPL_LATE``.
     - serious
     - Open. A staged completion should be held aside, with the timers
       running.
     - ``review_staged_completion_drop`` and ``review_staged_completion_swap``
       fail (the first passed before ``a4fc095``)
   * - V6
     - The silicon never answered host read H. The emulated endpoint does,
       after the upstream ring has ended, and the answer is only counted in
       ``GAP_DISCARDS``.
     - serious
     - Open. After the end of the ring only answers within the host's
       completion timeout of the span end should be discarded.
     - ``review_answer_not_captured`` fails
   * - V7
     - The filter dropped the captured completion of host read H, and the
       faithful answer would be logged as ``CPL_UNEXPECTED``.
     - serious
     - None needed: the answer is counted in ``GAP_DISCARDS``, not logged.
     - ``review_filtered_completion`` passes
   * - V8
     - While the loader waits for read list room only posted entry P0 is
       loaded. The endpoint drops P0 and sends P1, which is judged at once
       and logged, and P0 and P1 are later logged missing: three entries for
       one drop.
     - serious
     - Open. While a loader waits for room only step 1 should be taken.
     - ``review_posted_judged_early`` fails
   * - V9
     - The read side's limits kept one posted count, one failed status and
       one ``READ_PARTIAL`` timer per part or read list, against the changed
       rules.
     - serious
     - Fixed in ``9bd6dc3`` (P12, P14).
     - ``review_part_gate_first_completion`` and
       ``review_part_abort_after_data`` pass; the timers are checked by
       ``read_partial_two_readers``
   * - V10
     - With ``REPLAY_TAGS`` at 1, one host read that the silicon never
       answered, on a captured tag never used again, holds the only tag, and
       dependent entries time out falsely.
     - serious
     - Open (P10).
     - ``review_unanswered_read_tag`` fails
   * - V11
     - An endpoint read of an address never read in the capture is held,
       and every captured read that loads restarts its count, so it never
       gets its Unsupported Request while reads keep loading.
     - serious
     - Open. The hold should restart only on a load that covers one of its
       DWs.
     - ``review_held_read_restart`` fails
   * - V12
     - The timer lag was given at 133.3 MHz, and the Stalls section said every
       wait has a bound while listing one without.
     - minor
     - Corrected in the chapter.
     - not testable

Review of the set-aside rule
----------------------------

The set-aside buffer of the Loading section changes the loader, so its rule
was reviewed against the requirements and the chapter before it was built.
Each case became a ``review_set_aside_*``, ``review_room_*``,
``review_store_*`` or ``review_scoreboard_*`` scenario with a faithful
endpoint, and the last column gives its outcome on the current RTL. All ten
failed before the set-aside buffer except L4 and the span-start case of L1.
Rows L1, L5 and L7 were closed by the read list of headers (next section).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - More than 16 completions of reads that are not in the read list come
       ahead of those that free the room, for example a 2 KB read answered
       first in 64-byte completions, or twelve 4 KB reads answered in
       interleaved rounds. The waiting read then times out, and its
       emulated read and the ones behind it get false entries.
     - serious
     - Fixed by the read list of headers. Every read loads into the entry
       of its scoreboard index, so no read waits for room that completions
       free, and a completion is set aside only while the scoreboard or the
       compare buffer is full or a read waits for its entry.
     - ``review_set_aside_full_split``, ``review_set_aside_interleaved``,
       ``review_set_aside_span_start`` and ``interleaved_small_reads_first``
       pass, and so do the top-level cases
       ``replay_review_set_aside_interleaved`` and
       ``replay_interleaved_small_reads_first``
   * - L2
     - A set-aside completion pairs with a read captured after it, because
       its read came before the span start or its tag is used again while it
       waits.
     - serious
     - The oldest set-aside completion pairs only once the upstream loader
       has passed its stamp. A loading read takes the set-aside completions
       of its tag only up to the first one that closes it.
     - ``review_set_aside_orphan_tag`` and ``review_set_aside_tag_reuse``
       pass
   * - L3
     - A later completion of a read loads directly while an earlier one of
       the same read is still set aside, closes the read, and the earlier
       one is retired as unpaired.
     - serious
     - Completions of one read leave in captured order.
     - ``review_set_aside_overtake`` passes
   * - L4
     - A host request lies between the waiting read and the completions that
       free its room, and the loader never passes a host request.
     - serious
     - The waiting read's timer runs once the loader has stood still.
     - ``review_room_host_request`` passes
   * - L5
     - Sixteen 4 KB reads and a host doorbell before the first completion.
       The ninth read waits for read list room with the tenth to sixteenth
       behind it, so the doorbell, which lies after them in stamp order, is
       not loaded, and the completions that would free the room wait behind
       it on ring A. Rule 2 keeps the doorbell behind all sixteen reads, and
       rule 3 keeps their completions behind the doorbell, so the 60 KB
       store could not hold the data of fifteen reads either.
     - serious
     - Fixed by the read list of headers. All sixteen reads load and are
       matched before any completion, so the doorbell is issued, and store
       blocks are taken as the completions load and freed as their data is
       built.
     - ``review_store_doorbell_deadlock`` and the top-level case
       ``replay_review_store_doorbell_deadlock`` pass
   * - L6
     - A gap on ring A lies between the waiting read and the completions
       that free its room, so the gap is never seen and the drain waits for
       the read.
     - serious
     - A gap event that comes next closes the reads in the read list, so
       their slots free once fully requested, and the loader takes the
       gap event only once no read waits for room and no set-aside
       completion is due.
     - ``review_room_gap`` passes
   * - L7
     - The 128th outstanding upstream TLP waits for scoreboard room while a
       completion of its read holds ring A.
     - serious
     - Fixed by the read list of headers. While the upstream record waits
       for scoreboard or compare buffer room, a completion whose read is not
       open or is still on the ``rl_*`` port is set aside, whatever the
       record that waits.
     - ``review_scoreboard_room`` passes
   * - L8
     - The buffer's block RAMs were not counted, and its capacity counts
       completions, so 64-byte completions use an eighth of it.
     - minor
     - The block RAM table counts its DP16KD. Completions that continue one
       read share a slot (P25), so the capacity is 8 KB for a read answered
       in any split.
     - not testable

Review of the tag marks and the gap close
-----------------------------------------

The marks that pair a set-aside completion with a loading read (L2) and the
close of the read list at a gap (L6) were reviewed against the requirements
and the chapter before they were built. G8 and G9 were faults of the first
text. The rest are the cases below, of which G2 to G7 hold with the rules as
built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A completion of a tag whose read lies before the span start is set
       aside, and a later read of the tag takes it at its load. Or a read
       that the host never answered loads while the completion of the next
       read with its tag, after the requester's completion timeout, is set
       aside, and takes it.
     - serious
     - A read now waits while a set-aside completion of its tag stamped
       before it waits, and a completion also goes back once the upstream
       loader has passed its stamp, so the orphan case is exact. The
       unanswered read is open (chapter departures).
     - ``review_set_aside_orphan_tag`` passes; ``review_gap_unanswered_tag``
       fails
   * - G2
     - A host request lies on ring A between the waiting read and the gap
       event, so the gap is not next and no close comes. The waiting read and
       the one behind it time out.
     - serious
     - Fixed by the read list of headers, under which no read waits for
       read list room.
     - ``review_gap_host_request`` passes
   * - G3
     - Sixteen 4 KB reads whose completions a gap swallows. The close frees
       the slots of the first eight, but their claimed blocks stay in use
       until the gap flush, so the sixteenth read waits for block 0 and times
       out.
     - serious
     - Fixed by the read list of headers. All sixteen reads load, and a
       piece takes a block only when data loads into it. The gap flush
       clears the blocks and the emulated read table.
     - ``review_gap_claimed_blocks`` passes
   * - G4
     - A read whose first completion loaded before a gap and whose rest the
       gap swallowed never retires, so its place in the list of captured
       completions holds ``down_done_stamp``. An endpoint posted write before
       the gap that the endpoint drops then never times out, and the drain
       never ends.
     - serious
     - Open. Counting the unstored DWs of the reads in the list as retired at
       a gap event would end the wait.
     - ``review_gap_partial_timer`` stalls
   * - G5
     - While a read waits, a completion of a read after a ring B gap is set
       aside, and the gap flush drops it although its read loads after the
       gap.
     - serious
     - Open. The flush should keep the set-aside completions stamped after
       the gap end.
     - ``review_gap_ring_b_after`` passes but does not reach the case
   * - G6
     - An endpoint that reads a captured read in pieces with one outstanding
       cannot ask for the rest once the gap has lost the data, so
       ``READ_PARTIAL`` and ``READ_TIMEOUT`` entries come beside the
       ``GAP`` entry.
     - minor
     - Open. Such timeouts could count in ``GAP_DISCARDS``.
     - ``loading_gap_partial_reader`` passes with the entries that the
       chapter gives
   * - G7
     - An emulated read of a captured read without a captured completion is
       never answered, and a later read with the same endpoint tag waits at
       the head of the non-posted queue.
     - serious
     - Open. The read could close when the next read with its tag loads.
     - ``review_gap_tag_no_completion`` fails (the endpoint model does not
       reuse its tags, so it shows the read list slot that the read keeps)
   * - G8
     - The close could set the completions-in flag of pieces that the read on
       the port has already loaded.
     - serious
     - The read side keeps those slots in ``slot_loading`` and leaves them
       open.
     - ``review_room_gap`` passes
   * - G9
     - The close could run while a passed completion still waits on
       ``lc_*``, and its read would lose it.
     - serious
     - The engine raises ``reads_close`` only with the port empty, and the
       read side starts the close only with ``lc_valid`` low.
     - not testable in the scenarios
   * - G10
     - While a read waits for room, ring A completions stamped after the
       start of a ring B gap that lies further on ring B load past the
       waiting read or are set aside, and are paired with reads before the
       gap, where stamp order would skip them as records inside the gap.
     - minor
     - Open only while the upstream loader waits for scoreboard or compare
       buffer room, because under the read list of headers no read waits
       for read list room. No scenario reaches that case.
     - ``loading_gap_ring_b`` passes

Review of the read list of headers
----------------------------------

The set-aside buffer left rows L1, L5 and L7 open, and a capture that
answers two small reads first in interleaved 64-byte completions still got
false entries (``interleaved_small_reads_first``). A buffer of any fixed size
has an answer order that overflows it, so a change of the read list itself
was reviewed twice against the requirements and the chapter before any RTL
was written, and it is the read list of the image.

In this rule every endpoint read gets a read list entry at its
scoreboard index, with its header and one served bit per DW, so loading a
read never waits for read list room. An emulated read claims DWs whether or
not their data has loaded, and the claim is kept as runs of entry and DW
range. A 512-byte piece of a read takes a store block only when the first
captured completion with data in it loads, and gives the block back once no
more data can come into the piece and every stored DW has been built or
retired. The store grows to 128 blocks. The completions of one read come in
address order, so each of the 127 entries has at most one partly filled
piece, and one block is always left for a filled one. The set-aside buffer
stays only for waits on scoreboard and compare buffer room.

H1 to H10 were found in the first version, which released a block only once
all of its read's completions had loaded. The second version took their
fixes, and K1 to K7 were found in it. The scenarios in the last column were
written for the rows and run on the RTL of ``984e208``, whose read list had
64 slots. On the read list of headers (``e9e1d5c``), H1, H2, H4 to H7, K2 and
K6 pass, and H3, H8, K1, K3, K4 and K5 stay open. K3 passed on ``984e208``,
whose slots were not tied to scoreboard indices.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Sixteen 4 KB reads, all claimed, answered round-robin in 64-byte
       completions. The eighth piece of R1 to R8 takes the last blocks, and
       no read has all its completions loaded until rounds that come after
       the wait, so no block is released and replay hangs with an empty log.
     - serious
     - A piece's block is released once the piece is filled (every DW of
       the read in it stored, or a later completion of the read starts past
       it) and every stored DW is built or retired.
     - ``review_header_round_robin`` stalls
   * - H2
     - 121 claimed reads of 512 bytes answered round-robin in 64-byte
       completions take all 120 blocks with partly filled pieces, and only a
       later completion could fill one.
     - serious
     - 128 blocks, so 127 partly filled pieces leave one block.
     - ``review_header_partial_pieces`` stalls
   * - H3
     - The window is released at its tail. R1 (4 KB) is answered late,
       after 126 reads that are each answered at once, then R128 and a host
       doorbell H before R1's completion C1. R128 waits for scoreboard room,
       C1 waits behind H under rule 3, and H waits for R128 under rule 2.
     - serious
     - Open. This is the scoreboard window, which the change leaves as it
       is (see K5).
     - ``review_header_scoreboard_tail`` stalls
   * - H4
     - An emulated read spans two captured reads of one page, and the host
       answers the second of every pair first. On 18 pages the second
       reads' data takes every block, while each emulated read must first
       send a DW of the first read, which lies behind the wait.
     - serious
     - A completion that has waited ``REPLAY_TIMEOUT`` for a block ends the
       oldest emulated read that holds stored DWs but waits for an
       unstored one ahead of them (K6 narrows this).
     - ``review_header_reverse_halves`` stalls
   * - H5
     - A failed completion carries no data, so it never takes a block, and
       the DWs that it answers are never stored or built.
     - serious
     - The entry keeps the first DW that a failed completion answers, with
       its status, completer and posted count, and the builder answers from
       it without a block.
     - ``review_header_abort_after_data`` and ``review_header_unsupported_only`` pass
   * - H6
     - A late claim does not hold the block of a retired read, so the next
       completion can take and overwrite it before the late read is built.
       A read can also retire before its completions load.
     - serious
     - A late claim counts in its blocks like any claim, and completions of
       a retired read are still stored.
     - ``review_header_late_claim`` fails: ``READ_UNSUPPORTED`` in place of ``READ_LATE``
   * - H7
     - An entry index is reused while the old read's block is still named
       by its piece map, so the new read stores into a block that another
       piece then takes.
     - serious
     - The piece map of an entry is cleared when a read loads into it, and
       taking a block clears its old owner's map entry only if that still
       names the block.
     - ``review_header_entry_reuse`` passes
   * - H8
     - A gap swallows the rest of a claimed read, whose DWs then never
       retire, so its place in the list of captured completions holds back
       the rule 7 timers and a dropped endpoint write never times out. This
       is row G4.
     - serious
     - At a gap, every claimed DW without stored data retires, and the rest
       of its emulated read is answered with Unsupported Request and counted
       in ``GAP_DISCARDS``.
     - ``review_header_gap_unstored`` stalls
   * - H9
     - The wait for a block was not a wait for room, so a posted arrival
       could freeze the timers that would free blocks.
     - minor
     - The wait for a block counts as waiting for room.
     - not testable on the current RTL
   * - H10
     - The block RAM count left out the emulated read words and a third
       block of claim runs.
     - minor
     - Recounted, see K7.
     - not testable
   * - K1
     - R1 retires by timeout with its data stored in a retained block, which
       the next completion takes. A late read of R1 is then accepted and
       never answered, and its endpoint tag stops the non-posted queue.
     - serious
     - Taking a retained block whose owner still holds the read marks the
       piece's unserved DWs as lost, so a late read of them is held and
       gets ``READ_UNSUPPORTED``.
     - ``review_header_retained_late_read`` stalls
   * - K2
     - A late claim made before the read's data loads has no block to be
       counted in, so the block that the data then takes is retained with
       no claim and can be taken before the late read is built.
     - serious
     - Claimed DWs not yet built are counted per piece in the entry, and a
       piece with such DWs is never released.
     - ``review_header_late_claim_unloaded`` stalls
   * - K3
     - In a full window an entry index is reused two loads after its read
       retired, while a late claim still names it, so the late read and the
       new read's emulated read share the new read's data.
     - serious
     - An index is not reused while a claim names it, and retired DWs are
       claimable only until the index is reused. Open, because the new read
       then waits for its entry while host writes that wait for it under
       rule 2 keep ring A from the late read's data, and only its timer ends
       the wait.
     - ``review_header_reused_entry_late_read`` passes on ``984e208`` and
       fails on ``e9e1d5c`` with ``READ_TIMEOUT`` and ``READ_UNSUPPORTED``
       for R2
   * - K4
     - A read answered in eight 64-byte completions loses the fourth (a bad
       record or a filter term). The closing completion fills the piece with
       16 DWs unstored, so a faithful read waits forever, or a later read of
       those DWs gets the data of the block's next owner.
     - serious
     - The map entry is cleared at every release and the owner is checked
       on every build and store, and a piece filled with unstored DWs
       answers claims on them with Completer Abort, logged once.
     - ``review_header_hole_faithful_read`` and ``review_header_hole_stale_block`` stall
   * - K5
     - A read R0 answered after 200 endpoint writes and a host doorbell. The
       window holds R0 and 126 matched writes, R0 holds the tail, the 127th
       write cannot load, the doorbell waits for it and R0's completion
       waits for the doorbell. No timer is pending, so replay stops with an
       empty log while one TLP is outstanding on the silicon.
     - serious
     - Open. A read would have to leave the window at its last claim, with
       read list entries that are not tied to scoreboard indices, for
       example a pool sized for the endpoint's outstanding reads.
     - ``review_header_scoreboard_doorbell`` stalls
   * - K6
     - The block wait's timeout can fire before the rule 7 timers of the
       never-requested reads that hold the blocks, because those start late
       behind a host write that waits for a slow endpoint write. A faithful
       split read then gets a false Unsupported Request.
     - serious
     - The block wait counts only while no entry that holds a block has a
       timer running or still to start, in ``emu_clk`` with the rule 7
       freezes, and logs a class of its own.
     - ``review_header_block_wait_fallback`` fails: the spanning read gets another read's bytes
   * - K7
     - The block RAM count does not add up. The header with the failed
       completion fields needs 7 blocks, the read side 58 or 59, and the
       128 places of the list of captured completions were not counted.
     - minor
     - Recount before the RTL is written.
     - not testable
