Clock crossings and domain resets
=================================

Five clocks carry logic: ``rxa_sclk`` and ``rxb_sclk`` (150 MHz, one per trace
link), ``core_clk`` (100 MHz), ``sram_clk`` (150 MHz) and ``emu_clk`` (50 MHz).
Every pair of them is asynchronous. The edge clocks clock only the IDDRX2F
cells of their link, and ``sram_fwd_clk`` clocks only the two ODDRX1F cells with
constant inputs, so neither carries a crossing. Every signal that leaves one
domain for another passes one of the synchronizers below. This chapter lists
each crossing with the timing it relies on and the routed-delay limit that
follows.
We found the crossings by reading every ``always`` block of the RTL and
following each signal it reads back to the clock that drives it.

Synchronizers
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - Operation
     - Routed-delay limit
   * - ``async_fifo``
     - Dual-clock FIFO (``rtl/cdc/async_fifo.v``). Each side passes its Gray
       pointer to the other through two flops. A reset of either side starts a
       handshake (``flush_request``, ``flush_acknowledge``,
       ``read_wants_flush``, two flops each) that freezes both ports, clears the
       read pointer and then the write pointer, and releases the ports only when
       both sides are out of reset (design review R15).
     - A pointer changes one bit per source cycle, so the routed delay of every
       pointer bit must stay below the shorter of the two clock periods. The
       flush clears several pointer bits at once, but only while the reader is
       frozen, and ``flush_request`` falls one write cycle after the clear, so
       the same limit covers it. The handshake bits are single bits.
   * - ``sync_bit``
     - Two flops on a level (``rtl/cdc/sync_bit.v``).
     - The routed delay only adds latency. We allow one destination period, so
       that every latency stated in the specification holds to within a cycle.
   * - ``pulse_sync``
     - Toggle per source pulse, two flops and an edge detector in the
       destination (``rtl/cdc/pulse_sync.v``). The toggle is never reset.
       Pulses must be three destination cycles apart.
     - One destination period, as for ``sync_bit``.
   * - toggle-qualified bus
     - A multi-bit register that changes only in the cycle in which its toggle
       changes, and then holds until the other side has answered. The
       destination samples it at least two of its own cycles after the toggle
       has reached the first flop of its synchronizer.
     - Every bit of the bus must arrive within two destination periods (13.3 ns
       into a 150 MHz domain, 20 ns into ``core_clk``), measured from the
       launch edge, which is safe whatever the delay of the toggle.
   * - Gray-coded counter
     - ``time_gray`` of ``time_base``, two flops in each ``sclk`` domain. One bit
       changes per ``core_clk`` cycle (10 ns), and it is sampled at 150 MHz.
     - Below the shorter period, 6.67 ns, so a sample is the old or the new
       value and never more than one ``sclk`` cycle old.
   * - reset synchronizer
     - ``reset_sync``: asynchronous assertion, release after three edges of the
       destination clock.
     - None for correctness. We allow one destination period.
   * - ``async_packet_fifo``
     - ``async_fifo`` with a commit on the write side
       (``rtl/cdc/async_packet_fifo.v``). The pointer passed to the reader
       follows the committed write pointer one step a write cycle, so an
       aborted packet is never seen. Flush handshake as in ``async_fifo``.
     - As for ``async_fifo``.
   * - ``gray_count_sync``
     - Event counter in Gray code, two flops in the destination and a
       conversion back to binary there (``rtl/cdc/gray_count_sync.v``).
       Neither side is reset. The destination takes the difference from its
       own copy, so steps may come in every source cycle.
     - Below the shorter period, so a sample is the old or the new count.

Crossing table
--------------

The table covers both links. Instance paths are given for link A
(``link_a``), and link B (``link_b``, ``rxb_sclk``) has the same crossings
under its own instance. The IDs are the first field of the rows of
``flow/crossings.tsv``, where each crossing has one row per clock pair and link.

.. list-table::
   :header-rows: 1
   :widths: 5 12 22 14 20 19 8

   * - ID
     - Clocks
     - Signals
     - Synchronizer
     - Instance
     - Bound relied on
     - Limit (ns)
   * - C1, C2
     - ``rxa_sclk`` to ``core_clk`` and back
     - record entries (51 bits), ``write_gray``, ``read_gray`` (10 bits each),
       flush handshake
     - ``async_fifo`` 512 x 51
     - ``link_a.datapath.record_fifo``
     - Gray pointers, one bit per cycle
     - 6.67
   * - C3
     - ``core_clk`` to ``rxa_sclk``
     - ``time_gray[47:0]``
     - Gray-coded counter, two flops
     - ``time_counter`` to ``link_a.datapath.time_gray_meta``
     - one bit per ``core_clk`` cycle, sampled at 150 MHz
     - 6.67
   * - C4
     - ``core_clk`` to ``rxa_sclk``
     - ``sclk_hold`` (the ``sclk`` reset), ``capture_enable``
     - ``sync_bit``
     - ``link_a.datapath.sclk_hold_meta``, ``enable_sync``
     - reset applied within 2 ``sclk`` cycles of the clock's return
     - 6.67
   * - C5
     - ``rxa_sclk`` to ``core_clk``
     - heartbeat (bit 2 of a free-running counter), ``aligned``, ``lost``
     - ``sync_bit``
     - ``link_a.datapath.heartbeat_sync``, ``aligned_sync``, ``lost_sync``
     - heartbeat toggles every 26.7 ns, monitor timeout 64 cycles
     - 10
   * - C6
     - ``rxa_sclk`` to ``core_clk``
     - word offset (2 bits)
     - two flops on a static bus
     - ``link_a.datapath.offset_meta``
     - changes only at lock, status register only
     - 10
   * - C7
     - ``core_clk`` to ``rxa_sclk``
     - measure start
     - ``pulse_sync``
     - ``link_a.datapath.measure_start_sync``
     - one pulse per scan step, at least 16 ``core_clk`` cycles apart
     - 6.67
   * - C8
     - ``rxa_sclk`` to ``core_clk``
     - measure done
     - ``pulse_sync``
     - ``link_a.datapath.measure_done_sync``
     - one pulse per 256-word measurement
     - 10
   * - C9
     - ``rxa_sclk`` to ``core_clk``
     - ``measure_fail[4:0]``
     - toggle-qualified bus (C8)
     - ``link_a.datapath.scan`` to ``link_a.datapath.seq.scan_map``
     - held from the done pulse until the next start, read three ``core_clk``
       cycles after the toggle arrives
     - 20
   * - C10
     - ``core_clk`` to DELAYF (timed against ``rxa_sclk``)
     - ``delay_loadn``, ``delay_move[4:0]``
     - asynchronous inputs of the delay lines
     - ``link_a.datapath.seq`` to ``link_a.phy.pair[*].delay``
     - each level held 10 ns, LOADN released one cycle before the first MOVE
     - 10
   * - C11
     - ``core_clk`` to ECLKSYNCB, CLKDIVF and IDDRX2F
     - ``eclk_stop``, ``clkdiv_reset``
     - asynchronous inputs of the clock primitives, STOP resynchronized inside
       ECLKSYNCB
     - ``link_a.datapath.seq`` to ``link_a.phy``
     - each step held 4 ``core_clk`` cycles, RST changes only while the edge
       clock is stopped
     - 40
   * - C12
     - ``emu_clk`` to ``core_clk``
     - ``snapshot_toggle``
     - ``sync_bit``
     - ``emulator_link.toggle_sync``
     - one change per 256 ``emu_clk`` cycles
     - 10
   * - C13
     - ``emu_clk`` to ``core_clk``
     - ``snapshot[127:0]`` (link check counts)
     - toggle-qualified bus (C12)
     - ``emulator_link.snapshot`` to ``emulator_link.link_check``
     - held for 256 ``emu_clk`` cycles (5.12 us), read two ``core_clk`` cycles
       after the toggle arrives
     - 20
   * - C14
     - ``core_clk`` and pins to ``emu_clk``
     - ``test_reset[4]``, ``board_rst_n_i``, ``emu_rst_n_i``
     - reset synchronizer
     - ``emu_reset_sync``
     - asserted at once, released on ``emu_clk``
     - 20
   * - C15
     - ``core_clk`` and pins to the emulator
     - ``core_rst``, ``test_reset[4]``, ``board_rst_n_i`` and the replay
       stop timer into ``emu_link_rst_n_o``
     - none inside the image, the emulator takes it as an asynchronous reset
     - ``trace_top``
     - a level held for at least three ``core_clk`` cycles
     - 20
   * - C16
     - ``core_clk`` to ``sram_clk`` and back
     - writer words A and B (72 bits), pointers, flush handshake
     - ``async_fifo`` 512 x 72
     - ``rings.write_a_fifo``, ``rings.write_b_fifo``
     - Gray pointers, one bit per cycle
     - 6.67
   * - C17
     - ``core_clk`` to ``sram_clk`` and back
     - read requests A and B (18 bits), pointers, flush handshake
     - ``async_fifo`` 16 x 18
     - ``rings.request_a_fifo``, ``rings.request_b_fifo``
     - Gray pointers. A word in distributed RAM is written two ``sram_clk``
       cycles before it is read.
     - 6.67, memory 13.3
   * - C18
     - ``sram_clk`` to ``core_clk`` and back
     - read returns A and B (64 data bits and both ECC flags), pointers, flush handshake
     - ``async_fifo`` 512 x 66
     - ``rings.return_a_fifo``, ``rings.return_b_fifo``
     - Gray pointers, one bit per cycle
     - 6.67
   * - C19
     - ``core_clk`` to ``sram_clk``
     - ``host_toggle``, ``host_op_write_core``, ``host_op_addr_core``,
       ``host_op_data_core`` (86 bits)
     - ``sync_bit`` and toggle-qualified bus
     - ``rings.host_toggle_sync``, ``rings.host_op_*``
     - bus held until the answer, read two ``sram_clk`` cycles after the toggle
       arrives
     - 6.67, bus 13.3
   * - C20
     - ``sram_clk`` to ``core_clk``
     - ``host_ack``, ``host_response_data``, ``host_response_error`` (67 bits)
     - ``sync_bit`` and toggle-qualified bus
     - ``rings.host_ack_sync``, ``rings.host_rdata``
     - bus held until the next request, read two cycles after the toggle
       arrives
     - 10, bus 20
   * - C21
     - ``sram_clk`` to ``core_clk``
     - ``status_toggle``, ``status_snapshot[84:0]`` (ECC counts, last address)
     - ``sync_bit`` and toggle-qualified bus
     - ``rings.status_toggle_sync``, ``rings.host_corrected``, ``rings.host_uncorrectable``, ``rings.ecc_last_error_addr``
     - bus held until ``status_taken`` comes back
     - 10, bus 20
   * - C22
     - ``core_clk`` to ``sram_clk``
     - ``status_taken``
     - ``sync_bit``
     - ``rings.status_taken_sync``
     - single bit
     - 6.67
   * - C23
     - ``sram_clk`` to ``core_clk``
     - ``sram_down``
     - ``sync_bit``
     - ``rings.sram_down_sync``
     - single bit, held at least 20 ``sram_clk`` cycles
     - 10
   * - C24
     - ``core_clk`` to ``sram_clk``
     - ``core_hold``, echo of ``sram_down``
     - ``sync_bit``, twice
     - ``rings.core_hold_sync``, ``rings.down_echo_sync``
     - single bits
     - 6.67
   * - C25
     - ``core_clk`` to ``sram_clk``
     - ``test_reset[1]``
     - reset synchronizer
     - ``clocks.sram_reset_sync``
     - held 16 ``core_clk`` cycles
     - 6.67
   * - C26
     - pins and PLL to ``core_clk``, ``sram_clk``
     - ``board_rst_n_i``, PLL LOCK
     - reset synchronizer
     - ``clocks.core_reset_sync``, ``clocks.sram_reset_sync``
     - asserted at once, released on the own clock
     - 10, 6.67
   * - C27
     - pins to ``core_clk``
     - ``spi_sck_i``, ``spi_cs_n_i``, ``spi_mosi_i``
     - ``sync_bit``
     - ``spi.sclk_synchronizer``, ``select_synchronizer``,
       ``mosi_synchronizer``
     - MOSI taken 20 ns before it may change (SPI budget), so SCK and MOSI
       may differ by at most 10 ns
     - 10
   * - C28
     - ``core_clk`` to pins
     - ``spi_miso_o``, ``irq_n_o``
     - none, interface outputs
     - ``spi``, ``registers``
     - MISO pad delay 7 ns in the SPI budget, interrupt a level
     - 7, 20
   * - C29
     - PLL to ``core_clk``
     - ``pll_locked``
     - ``sync_bit``
     - ``pll_locked_sync`` to ``registers`` (register 0x003, bit 0)
     - a level
     - 10
   * - C30
     - emulator pins to ``emu_clk``
     - ``emu_rx_*``, ``emu_tx_credit*``
     - interface inputs, DELAYG and input registers
     - ``emulator_link.input_pin[*]``
     - the emulator link budget (10 ns of setup margin at the pins)
     - 11.5
   * - C31
     - ``core_clk`` to ``emu_clk`` and back
     - transmit queue words (33 bits), ``write_gray``, ``read_gray``, flush
       handshake
     - ``async_fifo`` 512 x 33 (posted, completion), 32 x 33 in LUT RAM
       (non-posted)
     - ``emulator_link.datapath.transmit.*_queue.fifo``
     - Gray pointers, one bit per cycle. A non-posted word in LUT RAM is
       written two ``emu_clk`` cycles before it is read.
     - 10, memory 20
   * - C32
     - ``emu_clk`` to ``core_clk`` and back
     - receive queue words (33 bits), published ``write_gray``, ``read_gray``,
       flush handshake
     - ``async_packet_fifo`` 512 x 33 (posted, completion), 64 x 33 in LUT RAM
       (non-posted)
     - ``emulator_link.datapath.receive.*_fifo``
     - the published pointer steps one bit per ``emu_clk`` cycle. A
       non-posted word is written two ``core_clk`` cycles before it is read.
     - 10, memory 10
   * - C33
     - ``core_clk`` to ``emu_clk``
     - TLPs taken by the core per class (4 bits each), for credit return
     - Gray-coded counter (``gray_count_sync``)
     - ``emulator_link.datapath.receive.taken_sync[*]``
     - one step per TLP, at least three ``core_clk`` cycles apart, at most 8
       steps outstanding
     - 10
   * - C34
     - ``core_clk`` to ``emu_clk``
     - ``queues_open`` (transmit FIFOs out of their flush), ``freeze_held``
     - ``sync_bit``
     - ``emulator_link.datapath.tx_open_sync``, ``receive.freeze_sync``
     - levels. The link reset waits 16 ``emu_clk`` cycles before it reads
       ``queues_open``.
     - 20
   * - C35
     - ``emu_clk`` to ``core_clk``
     - ``emu_rst``, ``hold`` (link reset held), ``credits_out``
     - ``sync_bit``, one each
     - ``emulator_link.datapath.emu_reset_state_sync``, ``hold_sync``,
       ``credits_out_sync``
     - levels. ``emu_rst`` and ``hold`` assert without a clock.
     - 10
   * - C36
     - ``emu_clk`` to ``core_clk``
     - ``emu_clk`` cycle count, framing and credit error counts (4, 3 and 3
       bits)
     - Gray-coded counter (``gray_count_sync``)
     - ``emulator_link.datapath.tick_sync``, ``receive.framing_error_sync``,
       ``transmit.credit_error_sync``
     - one step per ``emu_clk`` cycle, sampled at 100 MHz
     - 10
   * - C37
     - ``core_clk`` to ``emu_clk``
     - ``core_rst`` and the replay stop timer in ``link_reset_async``
       (``test_reset[4]`` and the board reset as in C14)
     - reset synchronizer
     - ``emulator_link.datapath.link_reset_sync``
     - asserted at once, released on ``emu_clk``
     - 20
   * - C38
     - ``emu_clk`` to the emulator
     - ``hold``, ``link_reset_seen`` and ``emu_rst`` into ``emu_link_rst_n_o``
     - none inside the image, the emulator takes it as an asynchronous reset
     - ``emulator_link.datapath``
     - held at least 16 ``emu_clk`` cycles
     - 20
   * - C39
     - ``emu_clk`` to pins
     - ``emu_tx_*``, ``emu_rx_credit*``
     - interface outputs, output registers
     - ``emulator_link.output_pin[*]``
     - the emulator link budget (6.5 ns clock pin to output pin)
     - 6.5
   * - C42
     - ``sram_clk`` to ``core_clk``
     - ``written_a``, ``written_b`` (bursts written, 7 bits each)
     - bus qualified by ``sram_down`` (C23)
     - ``rings.written_a``, ``rings.written_b`` to ``written_held_*``,
       ``accepted_*`` and ``lost``
     - the counts last change before the edge on which ``sram_down`` rises,
       because ``sram_rst`` lasts at least three ``sram_clk`` cycles, and hold
       while the SRAM side is down. They are read at the gap, three
       ``core_clk`` cycles after ``sram_down`` reaches its synchronizer
     - 20
   * - C43
     - ``core_clk`` to ``sram_clk``
     - ``void_valid[3:0]``, ``void_block_0`` to ``void_block_3`` (11 bits
       each)
     - bus qualified by the echo of ``sram_down`` (C24)
     - ``rings.void_*`` to ``rings.void_jobs`` and ``rings.host_op_addr``
     - launched on the edge that raises the echo and held until the next
       gap. The void engine reads them in the cycle after ``sram_down`` falls,
       at least three ``sram_clk`` cycles after the echo arrives. A core reset
       clears ``void_valid`` at any time, but it also takes the SRAM side
       down, which drops the jobs
     - 13.3
   * - C44
     - ``rxa_sclk`` to ``core_clk``
     - ``overrun`` (an entry met a full record FIFO)
     - ``sync_bit``
     - ``link_a.datapath.overrun_sync``
     - a level that holds until the next lock resets the ``sclk`` domain,
       kept as a sticky status bit in ``core_clk``
     - 10

C29 has no row of its own in ``flow/crossings.tsv``, because its path starts
at the same PLL cell as C26 and nextpnr gives no way to tell them apart. C30
and the outputs in C28 are interface paths, which the interface budgets cover.
nextpnr reports them among the cross-domain paths, so they have rows too, with
the figure of the budget that they would otherwise eat into.

Faults and findings
-------------------

These come from reading the RTL. None of them was reproduced in simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 65 30

   * - ID
     - Finding
     - Fix proposed
   * - F4
     - The ``sclk`` domain of each receiver is reset through a ``sync_bit``
       from the lock sequencer, so its reset is synchronous in both directions
       and needs the link clock. The architecture asks for asynchronous
       assertion in every domain. While the clock is stopped nothing depends on
       the stale state, because the record FIFO stays frozen until its
       handshake has run, and the reset takes effect three cycles after the
       clock returns.
     - state the exception in the clock and reset plan

Reset of one domain alone
-------------------------

The resets of the domains and their sources are in the clock and reset plan.
What follows is what a reset of one domain alone does to the rest of the image,
as the RTL stands. In every case a dual-clock FIFO is flushed on both sides by
its handshake, and neither of its ports moves a word until both sides are out
of reset and the handshake has ended.

Receiver (``rxa_sclk`` or ``rxb_sclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``sclk`` domain of a link is reset by its own sequencer whenever the link
goes down (clock loss, invalid frame codes, CRC errors), on a relock request, on
the receiver test reset (``test_reset[2]`` for link A, ``test_reset[3]`` for
link B) and on a core reset. The sequencer holds ``sclk_hold`` from
``WAIT_CLOCK`` until ``ALIGN``.

* Capture: the core side ends an open record as truncated, sends a link-down
  event (reason 3 for a test reset or relock), and drops what it reads until the
  link is up again. The decoder turns the event into a loss record. After
  relock a relock record follows, and the first good record sets the expected
  sequence number without a check.
* Rings: only the loss and relock records are added. The other link keeps
  recording.
* Ring checkers, registers, the SRAM and emulator domains: not affected. The
  receiver's counters are in ``core_clk`` and keep counting.
* Ports: the framing logic writes no entry while its domain is in reset
  (``active`` is low), and the core side reads none until the flush has ended.

Core (``core_clk``)
~~~~~~~~~~~~~~~~~~~

The core domain is reset alone by its test reset (``test_reset[0]``). The
core reset clears that register bit, so the reset is short, and the clock and
reset plan gives its length (Resets).

* Capture: everything in ``core_clk`` restarts. The time base returns to zero.
  Both lock sequencers restart without a link-down event and reset their
  ``sclk`` domains, so both links relock. Capture stops, because the run bits
  are cleared with the rest of the register file.
* Rings: the write pointers and block numbers are in the core domain and are
  lost. ``ring_manager`` holds the SRAM side down until it has seen it down, so
  every ring FIFO is flushed and a host access in flight fails. No
  ``sram_gap`` is raised. The ring contents stay in the SRAM, and a capture is
  started again only by the host.
* Ring checkers: reset, with their counters.
* Registers: every setting returns to its reset value. SPI frames are ignored
  while the reset is asserted, and a frame that is already running when it ends
  is ignored up to the next CS.
* Other domains: both ``sclk`` domains and the SRAM side are reset as above.
  In ``emu_clk`` the core reset asserts the link reset (C37) but not
  ``emu_rst``, as the reset table of the clock and reset plan gives. The
  queues, framing and credits of ``emulator_link`` are reset, and
  ``emu_link_rst_n_o`` is low until the link reset has been released for 16
  ``emu_clk`` cycles and the link FIFOs have flushed, so both ends start again
  from their initial credits. The link check and the pin registers are not
  reset. The link check copy in ``core_clk`` is cleared and refilled at the
  next snapshot, within 256 ``emu_clk`` cycles.
* Ports: the core ports of ``ring_manager`` take nothing until the SRAM side is
  back, which took 18 ``core_clk`` cycles after ``core_rst`` fell in the ring
  unit testbench.

SRAM (``sram_clk``)
~~~~~~~~~~~~~~~~~~~

The SRAM domain is reset alone by its test reset (``test_reset[1]``, 16
``core_clk`` cycles). Loss of PLL lock resets it together with the core domain.
The ring chapter gives the sequence in detail.

* Capture: ``sram_gap`` pulses once in ``core_clk``. Both compressors write a
  gap, void the current block and resume at the next block, so the reset counts
  as a gap in both directions (design review R6). Words that were in the
  writer FIFOs are lost with the void block.
* Rings: the arbiter stops at once, the words already issued finish, and the
  rest of a burst in progress is not written. The ECC counters and their copies
  in ``core_clk`` return to zero.
* Ring checkers: a running decode stops on ``sram_gap`` with the aborted bit
  set, forgets its outstanding words and must be started again.
* Registers: ``sram_domain_in_reset`` reads 1 while the SRAM side is down. A
  host SRAM access in flight, or one posted meanwhile, ends at once as failed
  (``host_error`` bit 2), so a register read never waits for the SRAM side
  (design review R18).
* Other domains: the core side is not reset. The receivers and the emulator link
  do not notice.
* Ports: ``wr_ready``, ``rd_req_ready`` and ``rd_valid`` of the ring manager are
  low from the cycle in which the SRAM side is seen down until its FIFOs have
  flushed. The host port takes a request in that time but fails it without an
  SRAM access. At the SRAM pins nothing is issued. CE and WE go high as soon as
  the reset asserts, through the preset of their I/O registers
  (``sram_rst[1]``).

Emulator link (``emu_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``emu_clk`` is reset by ``emu_rst_n_i`` from the emulator and by the
emulator-link test reset (``test_reset[4]``).

* Capture, rings, ring checkers: not affected.
* Registers: the link check counts return to zero. The snapshot toggle is reset
  with them, which can give one toggle edge in ``core_clk``, but the snapshot is
  cleared in the same cycle, so the copy in ``core_clk`` becomes zero and is
  consistent.
* Other domains: the reset asserts ``emu_link_rst_n_o``, a reset through
  ``emu_rst_n_i`` as well, and the pin stays low until the domain has been out
  of reset for 16 ``emu_clk`` cycles and the link FIFOs have flushed. The
  emulator's initial credits therefore arrive only once the domain can take
  them.
* Ports: the input registers of the link are cleared asynchronously and held
  clear, so no beat or credit pulse is taken, and the output registers drive
  zero. A reset during replay is logged once as ``LINK_RESET`` and replay
  stops (top-level cases ``replay_reset_emu`` and ``replay_reset_emu_rst_n``).

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The first cycle of a domain after a reset is the cycle that ends with the
first clock edge at which its reset is low. A transfer lands in it when its
pins change after the last edge in reset and are sampled on that first edge.
For a port behind a dual-clock FIFO, the first cycle is the first one in which
the port is ready after the flush handshake, and a client that holds its valid
through the reset transfers in it.

=============  =====================================  ==========================================================
Domain         Transfer in the first cycle            Outcome
=============  =====================================  ==========================================================
core           an SPI frame whose chip select falls   The frame is carried out exactly. The slave sees chip
               in it                                  select through two flops, so a frame whose chip select
                                                      falls in the last cycle in reset is carried out too, and
                                                      one that fell earlier is ignored up to the next chip
                                                      select.
SRAM           a capture writer's burst held at the   The ring manager takes it in the first cycle its write
               ring manager's write port              port is ready, and the ring matches the traffic outside
                                                      the loss that the reset itself causes.
receiver       a START word at the aligner            The record is not captured, because the link is not yet
                                                      aligned. The aligner locks on the frame codes of the
                                                      records that follow without waiting for a record
                                                      boundary, and the ring shows the loss and relock events.
emulator link  a credit pulse and a beat at the pins  Both are taken by the input registers and counted by the
                                                      link check. The queues, framing and credits behind them
                                                      stay in reset for at least 16 more cycles, with
                                                      ``emu_link_rst_n_o`` low, so the beat enters no queue
                                                      and gives no framing error, and the credit pulse adds
                                                      no credit. When the link leaves reset, the image
                                                      returns its initial credits, and the emulator's initial
                                                      credits count from the first cycle in which
                                                      ``emu_rst_n_i`` and ``emu_link_rst_n_o`` are both high.
                                                      A credit pulse in that cycle is taken.
=============  =====================================  ==========================================================

Routed-delay check
------------------

``flow/check_crossings.py`` bounds every crossing of a routed image by its
own routed delay. ``flow/pnr.sh`` has nextpnr write the routed netlist
(``--write routed.json``) and, through the post-route script
``flow/routed_delays.py``, the routed delay of every net arc from its driver
to each sink port (``delays.json``)::

    python3 flow/check_crossings.py build/pnr/seed2/routed.json \
        build/pnr/seed2/delays.json

The crossings are found in the netlist and not in nextpnr's timing report,
which names only the worst path of each pair of clocks and gives one launch
clock per net. From every data, enable and reset input of every flip-flop,
block RAM, LUT RAM write port, I/O register and output pin we walk back
through combinational cells to the registers and pins that launch it. A LUT
RAM counts as a register of its write clock for the data it holds and as
logic for its read address, so a FIFO's memory read in the other domain is a
crossing too. Each launching register on another clock than the endpoint's
(``<async>`` for a pin) gives one crossing, and it must match a row of
``flow/crossings.tsv``: the pair of clocks as nextpnr names them (for example
``posedge $glbnet$core_clk``) and a regular expression that is searched in the
launching cell's name and the names of the nets it drives.

The figure of a crossing is the longest path from a launching register of
its clock to the endpoint. It adds the routed delay of every net arc on the
way to cell delays from the Trellis timing database of speed grade 8
(``ECP5/timing/speed_8/cells.json``, found like the pin database). Each cell
counts with the largest arc of its configured type and mode into the output
that the path leaves by, so the figure is a bound on these two sources and
not an estimate.

=====================================  ==========================================================
Cell on the path                       Database figure taken
=====================================  ==========================================================
flip-flop that launches                ``SLOGICB`` clock to Q (0.395 ns)
LUT, carry or LUT RAM read address     largest data arc of ``SLOGICB``, ``SCCU2C`` or
                                       ``SDPRAME`` into the output used (0.180 ns into F of a
                                       LUT, 0.306 into OFX, 0.500 through a carry)
LUT RAM that launches its contents     ``SDPRAME`` WCK to F (0.717 ns)
block RAM that launches                clock to DO of its ``REGMODE`` pair (4.263 ns without
                                       the output register)
I/O register that launches             ``IOLOGIC`` mode of the port (OREG 1.018, TSREG 0.763,
                                       ODDRX1F 0.743 ns)
pin that launches                      ``PIO`` PAD to PADDI of its I/O standard (LVCMOS33
                                       0.970, LVCMOS25 0.876, LVDS 0.437 ns)
register at the endpoint               largest setup of its mode for the port (0.287 ns on
                                       LSR, 0 on M and DI of a slice, 0.317 at an IREG)
output pin at the endpoint             ``PIO`` PADDO or PADDT to PAD (LVCMOS33 2.542,
                                       LVCMOS25 1.940 ns at most)
=====================================  ==========================================================

The database has no entry for DCCA, EHXPLLL, ECLKSYNCB and CLKDIVF. They
count as no delay, as nextpnr counts them, and every row whose worst path
passes one says so in the check's output (``no database arc: DCCA``). That
covers C14-emu-test-reset, C15 and C37 through the core reset's DCCA,
C26-pll-lock from the PLL's lock output, and C11 at the stop and reset inputs
of the edge clock primitives. Those rows are bounded only as far as the routed arcs
and the other cells go. The clock network is not in any figure either,
because nextpnr's routed arcs count global nets as no delay.

The check fails on a crossing that matches no row, on a row that no crossing
matches, on a limit exceeded, and when a file is missing or unrouted, lacks
the routed arc of a net on a path, holds a cell without its mode parameters,
or meets a cell type or mode that the database lacks. A missing database
fails it too.

A DCCA is walked through as a buffer, so the core reset, which leaves its
synchronizer through a DCCA onto a primary clock net, is launched by
``core_clk`` and its loads in other domains and at pins fall under C15 and
C37. Its loads in ``core_clk`` are not crossings. The fabric copy of the SRAM
reset takes a DCCA too and is launched by ``sram_clk`` in the same way. nextpnr times them through
the DCCA as ``core_clk`` paths, and it counts the global network as no delay,
as it does the clock network that clocks those loads.

The netlist walk found crossings that the reading of the RTL had left out of
the table, and each now has its row. The gearing reset lands on the
ECLKSYNCB stop input, clocked by the link clock pin, and on the CLKDIVF reset,
clocked by the edge clock, as well as on sclk (rows C11). The PLL lock reaches
the core and SRAM reset synchronizers from the oscillator's clock (C26). The
capture enable crosses into each sclk domain as ``seq.link_up`` (C4). Every
interface pin meets its I/O register (C40 and C41). Since these rows count
the pad buffers, the C41 limits are the SRAM interface budget's own FPGA
figures: 1.3 ns from pad to input register (tIN and setup at their
largest) and 3.2 ns from output register to pad (tOUT at its largest). That
the registers sit in the I/O cells of their pins is shown by
``flow/check_io.py`` (see the interface budgets). yosys merges the most
significant bit of a Gray pointer with the same bit of the binary pointer, so
a pointer row also matches
``write_binary`` and ``read_binary``, and it merges the SRAM-down echo with the
register file's status flop (C24).

``tests/cases/crossings/`` holds a routed two-clock design (``two_clocks.v``),
a reset synchronizer on a DCCA with loads in both domains and at a pin
(``global_reset/global_reset.v``), both routed by ``make_fixture.sh``, whose
outputs are committed, a table for each and the unit test
(``python3 -m unittest discover -s tests/cases/crossings``). It shows the
check failing on a table with a row removed (also when that row is not the
worst crossing of its pair, and for a LUT RAM read), on a limit made too
tight, on a stale row, on an unrouted netlist, on missing arcs, on a
netlist without mode parameters, on a missing database or one without the
slice entry, and on a malformed table line. It also pins two database
figures, the LUT RAM's write clock to output and the pad buffers of pins. On
the DCCA design it shows the reset's crossings into the other domain and to
the pin launched by the synchronizer's flip-flop on its clock, each failing
without its row, and no crossing for the loads on the synchronizer's own
clock.
