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
- The outputs are 16 mA pads rated for 10 pF of board load.
- The east edge carries 26 switching outputs with two supply pads beside
  them. Simultaneous switching on that edge is not analysed by the
  project's sign-off, so the card's decoupling there should be generous.

Bring-up
--------

Each chip is brought up the same way, over SPI:

1. Hold ``rst_n`` low for a few ``clk`` cycles with ``clk`` running, then
   release it. Every domain leaves reset through its own synchronizer.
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
straight to every register. With ``scan_en`` high the four scan chains
shift from ``scan_in[3:0]`` to ``scan_out[3:0]`` at up to 25 MHz. The
chain order and lengths come from the layout (``build/flow/scan_chains.tsv``
after ``make place``).

Hand-off views
--------------

``make handoff`` writes the views of the final layout into
``build/handoff/`` (``make -f tools/handoff.mk handoff-views`` does the
same without bringing the layout up to date first). It takes about 40 s
once the GDS is built.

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
===================================  ==========================================

CORNER is ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

- Each view is made from one copy of ``build/flow/final.def``; the target
  stops if ``final.gds`` is older than it.
- Parasitics come from OpenROAD's extraction with the platform's IHP rules,
  as sign-off extracts them. The rules are nominal, so capacitance is
  scaled by 1.12 at the slow corner (max RC) and 0.88 at the fast one
  (min RC), as sign-off does; resistance stays nominal. The 91 signal nets
  between pads and bond pads have no wire and no parasitics.
- Each timing view is written in a session with only its corner loaded:
  with several corners loaded, the fast view takes the slow
  clock-to-output and hides hold misses. The constraints name no driving
  cell, which every arc of a view would otherwise count. Read with the
  netlist and the SPEF, the worst hold slack is that of sign-off at every
  corner (0.284, 0.160 and 0.085 ns on this layout).
- The timing views leave out exceptions with ``-to`` or ``-through``, so
  they are tighter than the SDC where those apply (the scan outputs in the
  functional mode, the crossings to and from the link and SPI clocks).
  Scan shift has no view of its own; ``constraints/shift.sdc`` holds it.
- ``make handoff`` fails when a step fails, and checks every view for
  content: the GDSII header, the macro in the LEF, the module in both
  netlists, ``clk`` and no driving cell in the SDC, nets of ``furth_chip``
  in each SPEF, and the cell at its corner's temperature in each Liberty
  file.
