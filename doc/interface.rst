Furth-VP interface
==================

These notes give what is seen at the chip's pins and in its SPI registers,
enough to build a board model or a testbench from. The function behind
them is in the specification (Furth-VP specification, all sections).

Pins
----

All signal pins are on SG13G2 I/O pads: inputs on ``sg13g2_IOPadIn`` and
outputs, ``spi_miso`` among them, on ``sg13g2_IOPadOut16mA``. No pin is
three-state. The board load is up to 10 pF on every output. On the two
links it is at least 4 pF (ring) and 2 pF (symbol link), each link output
drives its trace through a 33 ohm series resistor at the pin, and the load
of each data and frame line must equal its forwarded clock's to within
1 pF. The timing below holds under these conditions, at the pins
(integration notes, Board loads). Input and output delays count from the
rising edge of the clock named.

===================  =====  ====  ==============  ========================================
port                 dir    edge  clock           timing at the pin
===================  =====  ====  ==============  ========================================
ring_in_clk          in     W     (clock)         87.5 MHz, gated by the upstream chip
ring_in_data[23:0]   in     W     ring_in_clk     input delay 0 to 5.7 ns
ring_in_frame        in     W     ring_in_clk     input delay 0 to 5.7 ns
ring_out_clk         out    E     (clock)         clk through a clock gate
ring_out_data[23:0]  out    E     ring_out_clk    output delay 0 to 6.2 ns
ring_out_frame       out    E     ring_out_clk    output delay 0 to 6.2 ns
sym_in_clk           in     S     (clock)         87.5 MHz, gated by the DSP; high for
                                                  45 to 55% of each pulse's period
sym_in_data[7:0]     in     S     sym_in_clk      input delay 0 to 4.0 ns
sym_in_frame         in     S     sym_in_clk      input delay 0 to 4.0 ns
sym_out_clk          out    S     (clock)         clk through a clock gate
sym_out_data[9:0]    out    S     sym_out_clk     output delay 0 to 4.0 ns
sym_out_frame        out    S     sym_out_clk     output delay 0 to 4.0 ns
clk                  in     N     (clock)         87.5 MHz core clock, high for 48 to 52%
                                                  of its period; 25 MHz in scan shift
rst_n                in     N     async           low resets every domain
symbol_start         in     N     async           rising edge starts a symbol; high for two
                                                  clk periods or more
spi_sclk             in     N     (clock)         20 MHz at most, SPI mode 0
spi_cs_n             in     N     spi_sclk        input delay 0 to 40% of the period
spi_mosi             in     N     spi_sclk        input delay 0 to 40% of the period
spi_miso             out    N     spi_sclk        always driven, in func low while spi_cs_n
                                                  is high; output delay 0 to 40% of the
                                                  period (of clk in shift)
test_mode            in     N     static          high selects the scan clocking
scan_en              in     N     clk (shift)     input delay 0 to 40% in shift
scan_in[3:0]         in     N     clk (shift)     input delay 0 to 40% in shift
scan_out[3:0]        out    N     clk (shift)     output delay 0 to 40% in shift
===================  =====  ====  ==============  ========================================

Every input is timed with the fastest and the slowest edge that can
reach its pin, rising and falling, as 10 to 90% times. The ring inputs
come from the upstream chip's output stage. Their edges were measured at
the pin in the switching check's circuit (``sg13g2_IOPadOut16mA``, the
card's 33 ohm resistor, a 50 ohm trace and a 1 pF pin, 6.5 nH bonds, every
output switching) on release 1.2's layout, the fastest at the fast corner
into 4 pF and the slowest at the slow corner into 10 pF (runs, release
1.3, Edges). Every other input's edges are what the card must deliver,
within the input pad's Liberty, which ends at 3.5 ns: at most 3.4 ns.

====================================  ===========  ===========  =================================
pins                                  fastest      slowest      source
                                      rise/fall    rise/fall
====================================  ===========  ===========  =================================
``ring_in_data``, ``ring_in_frame``   0.80/0.67    4.45/4.00    upstream chip, measured
``ring_in_clk``                       0.71/0.67    4.60/4.47    upstream chip, measured
``sym_in_data``, ``sym_in_frame``,    0.30/0.30    3.40/3.40    required of the DSP
``sym_in_clk``
``clk``                               0.30/0.30    1.00/1.00    required of the card's clock
                                                                buffer, point to point
``rst_n``, ``symbol_start``           0.30/0.30    3.40/3.40    required of the card
``spi_sclk``, ``spi_cs_n``,           0.30/0.30    3.40/3.40    required of the SPI master
``spi_mosi``
``test_mode``, ``scan_en``,           0.30/0.30    2.00/2.00    required of the tester, which
``scan_in``                                                     drives every input so in scan
                                                                shift, ``clk`` included
====================================  ===========  ===========  =================================

- The pad switches near 20% of the I/O supply (0.55 to 0.62 V over the
  corners, the switching check's receiver) and has no hysteresis. A
  driver must therefore take its low level below about 0.45 V, and the
  card must keep ``rst_n`` and ``symbol_start`` free of glitches and
  ringing, since a second crossing is a second edge.
- ``clk`` is held to 1.0 ns because its falling edge clocks some
  registers and the pad's falling delay grows with the edge.
- The ring's slowest edges lie beyond the pad's 3.5 ns tables. The pad's
  delay there was simulated (specification, Edges at the pins).
- ``sym_in_clk`` must be high for 45 to 55% of its period at the pin
  (5.14 to 6.29 ns at 87.5 MHz), a pulse that the DSP ends early or late
  included. The receivers take the input pad's delays as simulated and
  each sender's duty cycle into their timing (constraints notes, Link
  inputs with the pad as simulated); the ring's comes from this chip's own
  output stage.
- The DSP's data, frame and clock lines must see loads matched within
  1 pF, as this chip's link outputs do, so that their edges at the pins
  track within about 0.5 ns. The symbol inputs' hold is timed with the
  fastest edges on data and clock alike.
- ``clk`` must be high for 48 to 52% of its period at the pin. Its duty
  cycle passes into the forwarded clocks, and through ``ring_out_clk``
  into the next chip's ring receivers.

Links
-----

Both links carry one beat on each rising edge of the forwarded clock. The
sender launches a beat on a rising edge of its core clock and gives the
forwarded clock a rising edge one period later, so each edge captures the
beat launched a period before it. A sender that holds gives no edge.

========================  ===========================  ===========================
item                      ring link                    symbol link
========================  ===========================  ===========================
beats a unit              12 a ring slot               12 a tone
data pins                 24                           8 in, 10 out
frame high on             beat 0 of every slot, and    beat 0 of every tone, and
                          beat 1 of ring slot 0        beat 1 of tone 0
preamble                  3 beats, frame low, before   3 beats, frame low, before
                          ring slot 0 of each symbol   tone 0 of each symbol
units a symbol            ring slots 0 to 1535+2D      tones 0 to 1535
========================  ===========================  ===========================

The bit order of each beat is in the specification (Number formats, Link
beats). A receiver drops beats until frame is high, which it takes as beat
0. Frame high on beat 1 marks slot 0 or tone 0; frame high on beats 2 to
11 restarts the unit at beat 0.

The DSP may send tone ``t`` as early as it likes within the store's reach:
tone ``t`` may start once slot ``t+3D-128``, the last slot to read tone
``t-128``, has ended. The chip starts slot ``s`` only after the last beat
of tone ``s`` has been captured and synchronized, so a tone whose last
pulse ends in cycle ``E`` starts its slot in cycle ``E+4`` at the
earliest (two synchronizer stages and the arrival register), a stall of
three cycles when it ends in the cycle before its slot would start.

SPI
---

SPI is mode 0 (clock idle low, data sampled on the rising edge), most
significant bit first. Each chip has its own ``spi_cs_n`` and its own MISO
line to the master. The chip launches ``spi_miso`` on the rising edge of
``spi_sclk``, a whole period before the master samples it, and drives it
at all times. It carries the top bit of the SPI transmit register, which
loads a register's value at the start of each read word and shifts zeros
in behind it. The first row that applies gives the pin's value:

==========================================  ===================================
state                                       ``spi_miso``
==========================================  ===================================
``test_mode`` high                          the transmit register's top bit, a
                                            scan flip-flop (0 while ``rst_n``
                                            is low)
``rst_n`` low, and two ``clk`` edges after  low
it rises
``spi_cs_n`` high                           low, from power-up on
``spi_cs_n`` low: command, dummy byte and   low
write words
``spi_cs_n`` low: words of a read           the word, most significant bit
                                            first
``spi_cs_n`` low since power-up with no     0 or 1, without meaning until
reset, or since a reset ended               ``spi_cs_n`` rises
==========================================  ===================================

``spi_cs_n`` rising or ``rst_n`` falling clears the transmit register with
no ``spi_sclk`` edge, so the pin falls 3.5 to 9.7 ns after ``spi_cs_n``
rises (fast and slow corner, the ECO stage's timing report on release
1.1's layout). A reset that ends while
``spi_cs_n`` is low leaves that transaction's bit count wrong, so the
master raises ``spi_cs_n`` before it uses SPI after a reset.

``spi_cs_n`` must stay high for at least half an ``spi_sclk`` period
between transactions. A transaction starts with ``spi_cs_n`` falling and a command byte
``{rw, address[6:0]}``, with ``rw`` = 1 for a read. A write continues
with 16-bit words for ``address``, ``address+1`` and so on. A read
continues with one dummy byte, in which ``spi_miso`` is low, and then the
16-bit words of ``address``, ``address+1`` and so on. Past 0x7F the
address wraps to 0x00. A write takes
effect in ``clk`` within eight ``clk`` cycles of the word's last rising
edge. A read word is sampled from the register in the dummy byte or in
the word before it. Raising ``spi_cs_n`` ends the transaction; a partial
word is dropped.

Registers
---------

All registers are 16 bits. Unused bits read as zero, and writes to them
are ignored. Addresses not listed read as zero and ignore writes.

=======  ==========  ====  ===========================================================
addr     name        type  fields
=======  ==========  ====  ===========================================================
0x00     ID          RO    16'h5650
0x01     CONFIG      RW    [1:0] ring position c (reset 0); [7:4] stage delay D
                           (reset 6)
0x02     RESET       RW    [0] core, [1] ring receiver, [2] symbol receiver (reset 0)
0x03     STATUS      W1C   [0] ring_overflow, [1] sym_overflow, [2] ring_mark,
                           [3] sym_mark, [4] config_refused, [5] coef_refused,
                           [6] overrun; RO: [8] coef_busy, [9] clear_busy,
                           [10] symbol_active
0x04     COEF_ADDR   RW    [13] column (0 west, 1 east), [12:3] tone pair p,
                           [2:1] own line j, [0] block bit (reset 0)
0x05     COEF_DATA0  RW    word bits 15:0 (reset 0)
0x06     COEF_DATA1  RW    word bits 31:16 (reset 0)
0x07     COEF_DATA2  RW    word bits 47:32 (reset 0)
0x08     COEF_DATA3  RW    word bits 63:48 (reset 0)
0x09     COEF_CMD    WO    [0] write, [1] read, [2] clear all; reads as zero
0x0A     SYMBOLS     RO    symbols started since reset, mod 2^16
=======  ==========  ====  ===========================================================

CONFIG
  A write whose D field lies outside 3 to 10 is refused whole: CONFIG keeps
  its value and STATUS.config_refused is set. The scheduler samples CONFIG
  at each symbol start, so a write during a symbol takes effect at the
  next one.

RESET
  Each bit holds its domain in reset while it is 1 (specification, Resets).
  The register file itself is reset only by ``rst_n``.

STATUS
  Bits 0 to 6 are set by hardware and cleared by writing 1. A set and a
  clear in the same cycle leave the bit set.

COEF_CMD
  Exactly one of the bits may be 1 in a write; a write with none or more
  than one bit is ignored. A command is refused, with STATUS.coef_refused
  set, when another command is busy, when the core is in reset, when the
  tone pair is above 767, or (clear only) while a symbol is active. Write
  and read take the word at COEF_ADDR; a read leaves the word in
  COEF_DATA0 to 3, where it can be read once STATUS.coef_busy is low.
  Clear takes 2,048 ``clk`` cycles.

Where requests meet
-------------------

===============================================  ===========================================
requests                                         outcome
===============================================  ===========================================
coefficient write against a read of the same     the write lands in an idle cycle of the
bank                                             bank; reads before it see the old word,
                                                 reads after it the new one
coefficient write or read that finds no idle     the enable drops for one cycle and the
cycle in 12 enabled cycles                       command is carried out then
SPI write of CONFIG during a symbol              takes effect at the next symbol start
SPI write of COEF_DATA or COEF_ADDR while a      the command uses the values at its start;
command is busy                                  the write changes the register only
two hardware sets of one STATUS bit, or a set    the bit is set
and a clear in one cycle
strobe during a symbol (not drained)             the symbol ends, STATUS.overrun is set, a
                                                 new symbol starts
strobe during a clear                            held; the symbol starts when the clear ends
strobe while the core is in reset                ignored
reset of one domain during a transfer            the transfer in that domain is dropped
                                                 (specification, Resets)
ring beat, symbol beat or SPI bit in the first   taken, when it is a frame beat (links) or
cycle after its domain's reset ends              the first bit of a transaction (SPI)
===============================================  ===========================================
