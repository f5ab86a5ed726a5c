Integration notes
=================

Furth-VP is a whole die with its own pad ring, so integration means the
line card: four chips in a ring, four DSPs, one board clock, one symbol
strobe and an SPI master. These notes cover what the card and its firmware
must do. Pins, registers and link formats are in the interface notes
(Furth-VP interface, all sections).

Card
----

- The four chips take positions 0 to 3 round the ring. Each chip's
  ``ring_out_*`` pins drive the next chip's ``ring_in_*`` pins, and chip 3
  drives chip 0. The link budgets assume the neighbour is across the card
  (5.7 ns in, 6.2 ns out); the symbol link assumes the DSP sits beside its
  chip (4.0 ns each way).
- ``clk`` is 87.5 MHz and the same frequency on every chip, but the chips
  need no common phase: each link carries its own forwarded clock.
- ``symbol_start`` reaches all four chips once every 250 us, high for at
  least two ``clk`` periods. The chips synchronize it each on their own.
- Every output, ``spi_miso`` included, is a 16 mA pad
  (``sg13g2_IOPadOut16mA``) timed into 10 pF of board load. No pin is
  three-state.
- The SPI master has one ``spi_cs_n`` for each chip, and each chip's
  ``spi_miso`` drives its own line, point to point, since it is driven at
  all times (low while its ``spi_cs_n`` is high). Board loads has what
  the master and the card need for it.

Supplies and pads
-----------------

The die has 112 pads: 91 signal pads and 21 supply pads (pinout, Supply
pads, with each pad's place). The core takes 1.2 V on two VDD and two VSS
pads, as two adjacent pairs on the west and north edges. The I/O ring
takes 3.3 V on 5 IOVDD and 12 IOVSS pads, most of them next to the two
east corners, where the ring and symbol outputs switch (specification,
Supply pads).

- The die keeps VDD and VSS apart from IOVDD and IOVSS. The card joins
  VSS and IOVSS in its ground plane.
- Decoupling for IOVDD belongs at the two east corner groups (north slots
  19 to 27 and south slots 24 to 27) and at the east edge's two IOVSS pads.
- The core draws about 15 mA on the workload (17.4 mW at 1.2 V), so two
  pairs of 1.2 V pins hold the static drop to 0.26% (3.1 mV, sign-off's ir
  check in release 1.2's run); no dynamic drop analysis was made, and the
  coefficient clear command, which writes six banks a cycle, was not run
  for power.

Power
-----

Sign-off's power check gave 50.39 mW at the typical corner on the
workload in release 1.7's run (``make signoff`` on commit 0d0eecc),
against 48.92 mW in release 1.6's (commit 45c1019), 49.60 mW in release
1.5's (commit 4f4af07), 50.51 mW in release
1.4's (commit 38975d9), 50.10 mW in release
1.2's (commit 2112723) and 48.57 mW in releases 1.0 and 1.1. The
activity is the bench's ``workload`` run, all four clocks at their
functional rates (``clk``, ``ring_in_clk`` and ``sym_in_clk`` at 87.5 MHz,
``spi_sclk`` at 20 MHz), simulated without cell delays, so glitch power is
left out.

=========================  =========  =========  =========  =========  =========  =========
part                       1.1 (mW)   1.2 (mW)   1.4 (mW)   1.5 (mW)   1.6 (mW)   1.7 (mW)
=========================  =========  =========  =========  =========  =========  =========
output pads into 10 pF     30.95      32.67      33.11      32.38      31.41      32.71
SRAMs                      5.09       5.09       5.10       5.10       5.10       5.10
registers                  6.78       6.79       6.77       6.79       6.84       6.81
clock network              3.80       3.37       3.67       3.40       3.37       3.60
logic                      1.96       2.18       1.86       1.92       2.19       2.17
leakage                    0.02       0.02       0.02       0.02       0.02       0.02
total                      48.57      50.10      50.51      49.60      48.92      50.39
=========================  =========  =========  =========  =========  =========  =========

The output pads take 1.72 mW more with the same activity and load. Their
inputs now rise and fall in about 0.1 ns behind the pad buffers, where
release 1.1's weak last cells gave up to 0.56 ns; we did not analyse the
pads' power tables further, nor the logic's and the clock network's
changes, which come with the stagger's cells and the new placement.

Link timing at the pins
-----------------------

Each link carries its own forwarded clock, generated on the output pad
from ``clk`` through a clock gate, so the pin timing is counted from the
forwarded clock's rising edge at its pin (interface notes, Pins). The ring
outputs leave in two groups and the symbol outputs in three after their
clocks (specification, Stagger), so on the card a link's lines change at
different times within the window, never before the clock's edge. The
pinout gives each output's window at the link's lightest load and at
10 pF (pinout, Output windows).

The slacks are sign-off's timing in release 1.7's run (commit 0d0eecc),
worst over each group of pins, against the windows of the interface notes
(pinout, Signal pads, for every pad). Since release 1.4 the link inputs
are timed with the input pad as simulated in SPICE and with each sender's
duty cycle (constraints notes, Link inputs with the pad as simulated):

======================================  ===============  ================  ===============
pins                                    window (ns)      setup, slow (ns)  hold, fast (ns)
======================================  ===============  ================  ===============
``ring_in_data``, ``ring_in_frame``     in, 0 to 5.7     +0.148            +0.027
``ring_out_data``, ``ring_out_frame``   out, 0 to 6.2    +0.315            +0.207
``sym_in_data``, ``sym_in_frame``       in, 0 to 4.0     +1.582            +0.234
``sym_out_data``, ``sym_out_frame``     out, 0 to 4.0    +0.668            +0.325
======================================  ===============  ================  ===============

The ring inputs keep less than release 1.4's +0.3 ns target of setup at
the slow corner (README, Open), and the ring outputs meet it with 15 ps to
spare (+0.315 ns); both have margin at the typical and fast corners. Between two Furth-VP chips the ring's budget is
the sender's window against the receiver's requirement at the pin, which
the pinout gives (Input requirements and Output windows).

- Hold at the pins assumes the same load on every output of a link and on
  its forwarded clock, within 1 pF, on the ring and on the DSP's symbol
  link alike (interface notes, Pins). The input pad's rising delay in
  SPICE is far shorter than its Liberty for slow edges, so a data line
  much more heavily loaded than its clock switches earlier against it: in
  ``make ring-pad-study`` on the release layout, a data edge 0.5 ns slower
  than its clock's leaves the ring inputs -0.118 ns of hold at the fast
  corner, and one as slow as the board allows -0.532 ns. The symbol
  inputs keep +0.089 ns in the first case. Both links' inputs have hold
  margins of their own in the layout (layout notes, Routed repair).
- ``ring_out_clk`` passes three NAND4/NOR4 pairs that cut its high time,
  so that the neighbour's ring store and registers keep their low half
  with the pad's slow rising edge (specification, Receivers, Clock's low
  half). Its high time at the pin lies -1.879 to +0.492 ns from half the
  period at the slow corner (``make forward-duty``), and the receiver is timed with
  the table's -1.95 to +0.56 ns.
- ``clk`` must be high for 48 to 52% of its period at the pin, and
  ``sym_in_clk`` for 45 to 55% (interface notes, Pins); the constraints
  time both.
- Capture mode (``scan_en`` low with ``test_mode`` high) times no
  functional input (design review, R22-7): in capture the tester must hold
  the link and SPI inputs steady, or its patterns must mask the port
  registers. No capture mode is timed.

Board loads
-----------

- Every output is timed into 10 pF, ``spi_miso`` too. The card has four
  MISO lines, one from each chip, each with up to 10 pF of load (trace,
  combiner or master input). The kit's Liberty for
  ``sg13g2_IOPadOut16mA`` gives the pad no capacitance of its own. The
  three-state pad's gives 0.25 pF, and with the same ESD structure the
  pad sees about 10.25 pF at the most, within its tables' 15 pF.
- A master built for the shared MISO line of release 1.0 must change.
  Either it takes four MISO inputs and reads the one of the chip that it
  selects, which changes its firmware or logic, or the card joins the four
  lines in an OR gate, which works because every deselected chip drives
  low, and firmware stays as it was. The gate's delay, the trace and the
  master's setup share the pin's output budget, 40% of the ``spi_sclk``
  period (20 ns at 20 MHz). Into 10 pF the pin keeps +23.165 ns of setup
  slack at the slow corner and +2.024 ns of hold at the fast one, in
  release 1.2's run (pinout).
- The lines can't be wired together, and the master's MISO pins must be
  inputs from its reset on. Each ``spi_cs_n`` needs a pull-up so that a
  master still in reset selects no chip. The pad drives a defined level
  only once VDD and IOVDD are both up, so the card powers the chips
  before it runs SPI. Hot-plug is not supported.
- A short line with one input sees far less than 10 pF, and the pad's
  edges are then fast (about 0.4 to 0.7 ns at 1 to 3 pF at the fast
  corner, by the kit's Liberty, against about 1.7 ns at 10 pF). A series
  resistor at the chip is recommended on such a line. As a single
  asynchronous output, ``spi_miso`` adds little to the switching noise.
- The two links' outputs are specified from the lightest load that the
  card can present up to 10 pF. A load is the trace with the receiver's
  pin at its end, taken as 1 pF for pin, bond wire and package lead.

  ====  ========  ================================================
  link  lightest  reason
  ====  ========  ================================================
  ring  4 pF      The neighbour chip stands across the card. Its
                  trace is at least 3 cm of 50 ohm line, about
                  3 pF on FR-4, plus the neighbour's pin.
  sym   2 pF      The DSP stands alongside the chip. Its trace can
                  be as short as 1 cm, about 1 pF, plus the DSP's
                  pin.
  ====  ========  ================================================

  A lighter load makes the output edges faster, which adds to the
  switching noise, and shortens the data's and the forwarded clock's pad
  delay alike. Sign-off times every output into 10 pF. The switching check
  runs every case at the lightest load, at 5 pF and at 10 pF, and the
  pinout gives each output's window against its forwarded clock at the
  lightest load and at 10 pF. A card whose traces are shorter than the
  table's is outside what was checked.
- The symbol outputs reach the DSP's pins with edges of about 0.4 ns
  (fast corner, 2 pF) to 4.6 ns (slow corner, 10 pF), 10 to 90%, in the
  switching check's circuit on release 1.2's layout (runs, release 1.3,
  Edges); the DSP's inputs must take them. The ring's own edges are the
  ring inputs' (interface notes, Pins).
- ``clk`` must reach each chip point to point from a clock buffer, with
  edges of 0.3 to 1.0 ns at the pin. Inputs switch near 20% of the I/O
  supply, so every driver's low level must stay below about 0.45 V.
- Every ring and symbol output, the two forwarded clocks included, needs a
  33 ohm resistor in series, placed at the chip's pin, into its 50 ohm
  trace. It terminates the trace at its source and halves the pad's
  current edge, which the switching check needs at 6.5 nH bonds
  (specification, Series resistors). The output windows in the pinout
  are at the chip's pins, ahead of the resistor. The resistor adds about
  33 ohm x 1 pF = 0.03 ns at the receiver's pin to data and clock alike.
- A link's data and frame lines must carry the same load as its forwarded
  clock, to within 1 pF, as is usual for a source-synchronous bus: route
  them as a matched group. The windows hold for equal loads. Where the
  clock is heavier than a data line, that line's falling edge gains on
  the clock's rising one, and with the clock at 10 pF and the data at
  4 pF the ring's first group would need about 1.0 ns instead of 0.56 ns
  at the fast corner to meet hold. Each pF of mismatch moves the edge of
  the window by up to about 0.16 ns at the slow corner and 0.08 ns at the
  fast one.

Switching noise and package
---------------------------

The switching check assumes what the project cannot know (switching
notes, Package and board): every bond (wire and package lead) 5 nH and
0.15 ohm with no coupling between bonds, every board net the card's 33 ohm
series resistor and a 50 ohm trace lumped in sections with 1 pF at its
end, and a 0.1 V margin below the
receiver's input threshold for what the model leaves out. Release 1.2 is
checked with bonds of 5 nH and again of 6.5 nH, so a package whose bonds
and leads are up to 30% longer than assumed is covered. Chip integration
must confirm the package and card against these figures, or run the check
with theirs (``--bonds``, ``--ring-lightest-pf``, ``--sym-lightest-pf``).

- The east edge carries 26 outputs (the ring's 24 data, frame and clock)
  and two IOVSS pads, the south edge 12 outputs among the symbol inputs
  and six supply pads. Both are checked with a quiet line beside their
  forwarded clock and with the forwarded clock itself as a victim.
- The stagger sends each link's data in groups 0.74 ns apart at the fast
  corner, two on the ring and three on the symbol link. The receivers
  must therefore take
  each line at its own time within the window, which the interface's
  input window already asks of them.
- The release's results, with each case's peak and margin, are in the
  switching notes and the release notes.

Bring-up
--------

Each chip is brought up the same way, over SPI:

1. Hold ``rst_n`` low for at least three ``clk`` cycles with ``clk``
   running, then release it. Every domain leaves reset through its own
   synchronizer two edges of its clock later; the first SPI transaction
   may start once ``clk`` has run two more cycles. ``spi_cs_n`` high holds
   the SPI shift logic in reset, so no transaction needs a dummy bit.
2. Read ID (0x5650).
3. Write COEF_CMD with the clear bit and wait until STATUS.clear_busy is
   low (2,048 ``clk`` cycles). Coefficient SRAMs power up with arbitrary
   contents.
4. Write CONFIG with the ring position and the stage delay D (6 unless
   the card's ring delay asks for more; 3 to 10 are accepted).
5. Write the coefficients, one word a COEF_ADDR and COEF_DATA0 to 3
   followed by COEF_CMD write.
6. Start the DSPs and the strobe. The first symbol after reset is used to
   find the tone-0 and slot-0 marks and produces no flag.

After a RESET bit is cleared, the core's domain starts the next symbol at
the next strobe and realigns at its own marks, whether the DSP sends its
tone 0 before or after the strobe (specification, Symbol link and store);
a receiver's domain restarts at the first frame after two pulses of its
link clock. While the core bit is set, coefficient commands are refused
(STATUS.coef_refused).

Coefficient updates in operation follow the rule in the specification
(Coefficient store, Writes and reads from SPI): a tone pair's words are
written after its last use in one symbol and before its first use in the
next.

Monitoring
----------

STATUS keeps sticky flags for overflow of either store, a slot-0 or
tone-0 mark that moved, a symbol cut short by the next strobe, and refused
writes. SYMBOLS counts symbol starts. A chip whose link partner was reset
flags a mark mismatch once and realigns by itself at the next symbol.

Test
----

``test_mode`` high puts ``clk`` on every clock domain and passes ``rst_n``
straight to every register; the clock gates' test enables follow
``scan_en``. The tester:

- holds ``test_mode`` high for the whole test, and ``rst_n`` high except
  to reset the chip on purpose, since in test mode ``rst_n`` clears every
  register at once;
- runs ``clk`` at 25 MHz at most (40 ns, the shift mode's constraints);
- drives ``scan_in[3:0]``, ``scan_en``, ``spi_cs_n``, ``spi_mosi`` and the
  link data inputs within 40% of the period after ``clk`` rises, and
  strobes ``scan_out[3:0]`` and the outputs 40% of the period after it;
- shifts with ``scan_en`` high and captures with one or more cycles of it
  low;
- may drive the link and SPI inputs as it likes while it shifts: since
  release 1.4 the shift mode does not time them, and the scan shift
  simulation toggles them at random on every shift cycle with the chains'
  contents unchanged (verification notes, Functional inputs in shift);
  in capture the note under Link timing at the pins applies.

The four chains of release 1.7 hold 989, 989, 989 and 988 flops (3,955 in all), with a
lockup latch in each of chains 0 to 2 where the clock domain changes; the order is ``build/flow/scan_chains.tsv`` of the release run.
Chains 0 and 2 start with falling-edge flops and take one shift cycle
fewer than their flops (verification notes, Scan shift). The longest,
989 cycles, takes 39.6 us to fill at 25 MHz. Chains 0 to 2 end on a
register of the ring receiver, the SPI and the symbol receiver, so in func
their ``scan_out`` pins change with those clocks; they carry no data there.

``spi_miso`` is a primary output in test mode too. It shows the SPI
transmit register's top bit, at position 930 of chain 1 in release 1.7's
chain list (position 0 is next to ``scan_in[1]``, and the chain ends at
988 on a bit of the SPI bit counter), so in shift it gives the bit that
``scan_out[1]`` gives 58 shift cycles later. It is strobed like
``scan_out`` (interface notes, Pins).

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/handoff/``. The set of release 1.7 was made by ``make handoff
THREADS=8`` on the build of the clean ``make signoff`` run, at the same
commit (0d0eecc), without rebuilding any stage: 12 views, whose
constraints carry the card's edges, the input pad as simulated and the
senders' duty cycles at the slow corner's values (the ring's input
delays of 0 to 7.341 ns and ``ring_in_clk``'s falling-edge source latency
of -1.870 to +2.216 ns among them; constraints notes, Link inputs with the
pad as simulated). Their timing sessions read +0.147 ns of setup at the
slow corner and +0.027 ns of hold at the fast one. The set of release 1.6
came the same way from 45c1019's run, that of 1.5 from 4f4af07's, that of
1.4 from 38975d9's, that of
1.3 from 293c9da's, that of
1.2 from 2112723's, and the
sets of releases 1.0 and 1.1 from ``make handoff`` at their own commits.

===================================  ==========================================
file                                 content
===================================  ==========================================
``furth_chip.gds``                   the final GDS, with seal ring and fill, as
                                     ``make gds`` leaves it
``furth_chip.lef``                   abstract: die outline, the 95 bond pads
                                     on TopMetal2 as pins, every metal layer
                                     blocked over the core
``furth_chip_CORNER.lib``            timing view of the functional mode, one
                                     for each sign-off corner
``furth_chip_CORNER.spef``           extracted parasitics, one for each corner
``furth_chip.v``                     netlist without supply pins, fill, pad
                                     fillers, corners and bond pads
``furth_chip_power.v``               netlist with supply pins and every cell
``furth_chip.sdc``                   the functional constraints
                                     (``constraints/func.sdc``) as one file,
                                     clocks propagated
``furth_chip_shift.sdc``             the scan shift constraints
                                     (``constraints/shift.sdc``) as one file
``doc/pinout.rst`` (committed)       every pad with its place, cell, window
                                     and slacks, from the same run
===================================  ==========================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.
Nothing built is committed: the views are made by make from the committed
files.

- Each view is made from one copy of ``build/flow/final.def``; the
  target stops if ``final.gds`` is older than it.
- Parasitics come from OpenROAD's extraction with the platform's IHP rules,
  as sign-off extracts them. The rules are nominal, so capacitance is
  scaled by 1.12 at the slow corner (max RC) and 0.88 at the fast one
  (min RC), as sign-off does; resistance stays nominal. The 91 signal nets
  between pads and bond pads have no wire and no parasitics.
- Each timing view is written in a session with only its corner loaded:
  with several corners loaded, the fast view takes the slow
  clock-to-output and hides hold misses. The constraints name no driving
  cell, which every arc of a view would otherwise count. The views were
  not read back against sign-off's slacks for this release.
- The timing views leave out exceptions with ``-to`` or ``-through``, so
  they are tighter than the SDC where those apply: the scan outputs' setup
  in the functional mode, the asynchronous inputs' bound to the registers,
  and the crossings to and from the link and SPI clocks. Scan shift has no
  timing view of its own; ``furth_chip_shift.sdc`` holds it.
- ``make handoff`` fails when a step fails, and checks every view for
  content: the GDSII header, the macro in the LEF, the module in both
  netlists, ``clk`` at 11.428 ns in the functional SDC and at 40 ns in the
  shift one and no driving cell, nets of ``furth_chip`` in each SPEF, and
  the cell at its corner's temperature in each Liberty file.
