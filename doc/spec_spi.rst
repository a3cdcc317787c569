SPI register access
===================

The host reads and writes the 32-bit registers of the register bus through
``spi_regbus``, an SPI mode 0 slave (clock idle low, data sampled on the
rising edge) for SCLK up to 10 MHz. SCLK, CS and MOSI are sampled in
``core_clk`` through two-flop synchronizers, and the slave acts on each rising
SCLK edge that it detects. It drives the register bus of the specification
directly, so every access is one ``reg_write`` or ``reg_read`` strobe in
``core_clk``.

Frames
------

A frame starts when CS goes low and ends when it goes high. It begins with a
command byte and a 16-bit register address, both most significant bit first.
Address bits 13:0 are the register address of the bus. After that, words
follow at successive addresses for as long as CS stays low.

=======  =======  ==================================================  ==================================
Frame    Command  MOSI after command and address                      MISO
=======  =======  ==================================================  ==================================
write    ``02``   32 data bits per register, MSB first                low
read     ``03``   per register: a turnaround byte, then 32 bits       low, then 32 data bits per register, MSB first
=======  =======  ==================================================  ==================================

The host may send any value on MOSI during the turnaround byte and the read
data. Any other command byte makes the slave ignore the frame until CS goes
high. A write word that CS cuts short is discarded. An address whose bits 15:14
are not zero gives no strobe, and reads as zero.

Every read word has its own turnaround byte, including the words of a burst.
The slave issues ``reg_read`` on the first rising edge of the turnaround byte,
so a register is read only when the host has started to clock out its word,
and never ahead of it. The strobes, address and write data leave the slave
through an output register. The slave registers the register data five
``core_clk`` cycles after ``reg_read`` and loads it into its shift register
one cycle later. Of the five cycles, one is the bus register of the top
level and four are in the register file, which copies the address, decodes
it, picks the word into a register per source unit and merges those in a
last register. A decoder or replay read takes its own cycle and three
registers of the register file on the way back, so every block gives the
same count. The first data bit is needed seven SCLK periods after
``reg_read``, so the turnaround leaves 700 ns at 10 MHz where six cycles are
used. A write is issued on the rising edge of the last bit of its word. A
burst is 40 bits a word for reads and 32 bits for writes, about 250,000 and
312,000 registers a second at 10 MHz.

For example, reading two registers of the link A decoder's counters, at
``0x0C04`` and ``0x0C05``, takes 104 SCLK periods:

========================  ============================================
MOSI                      MISO
========================  ============================================
``03``                    low
``0C 04``                 low
turnaround byte           low
32 bits                   register ``0x0C04``
turnaround byte           low
32 bits                   register ``0x0C05``
========================  ============================================

Timing
------

Both SCLK edges, CS and MOSI reach the logic after two to three ``core_clk``
cycles of synchronizer delay, 20 to 30 ns, and MISO is driven from a flip-flop
that changes on the ``core_clk`` edge after a rising SCLK edge has been
detected. The testbench measures MISO changes 20.3 to 29.9 ns after the rising
SCLK edge, without pad and board delay.

=======================================================  =============
Requirement on the host                                  Figure
=======================================================  =============
SCLK frequency                                           up to 10 MHz
SCLK high time and low time                              30 ns or more
CS low to the first rising SCLK edge                     50 ns or more
last rising SCLK edge to CS high                         50 ns or more
CS high between frames                                   50 ns or more
MOSI stable after a rising SCLK edge                     25 ns or more
=======================================================  =============

The host changes MOSI on the falling edge, which gives 50 ns of setup and hold
at 10 MHz. MISO is sampled by the host on the next rising edge, 100 ns after
the edge that moved it.

============================================================  ==============
MISO budget at 10 MHz                                         Figure
============================================================  ==============
SCLK period                                                   100 ns
synchronizer and output flip-flop, latest                     30 ns
FPGA clock to pad and board trace, assumed                    10 ns
MISO valid before the host's sampling edge                    60 ns
MISO held after the host's sampling edge, at least            20 ns
============================================================  ==============

The 10 ns of output and board delay is an assumed figure, not taken from the
board. Setup margin is the 60 ns less the host's own setup time, and hold
margin is 20 ns plus the minimum output delay less the host's hold time.

Reset
-----

The synchronizers have no reset and follow the pins through a reset of the
core domain. While ``core_rst`` is asserted no strobe is issued. A frame that
is still running when reset ends is ignored until CS goes high, so a frame can
never start in its middle. When CS was high at the end of reset, a frame may
start in the first cycle after it.

Register side effects
---------------------

A register read is issued only for a word that the host has started to clock,
so a read with a side effect (such as taking an entry from a log) is safe in a
burst. A word whose frame is cut short after its turnaround byte has started
has still been read.
