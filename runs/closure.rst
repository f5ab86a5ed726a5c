Closure of the east edge
========================

These runs took the east edge's simultaneous switching from a listed miss
to a pass, and brought the rest of the chip to one clean run. The layout
of c622896 (the same as that of 100b3ca) is the "before" in every table.

Switching model
---------------

The check's rails had been resistive, and a study with 0.5 nH/mm had shown
that rail inductance decides the result. We estimated the rails' partial
self and mutual inductance from their geometry (0.79 nH for a straight
millimetre, 0.52 nH of mutual to the other rail) and put it into the
model, and the check now reads the pads from the layout and starts each
output at its own fast-corner arrival. On the layout of c622896, fast
corner, falling data:

=======================================  ===========================  ========
model                                    quiet line at the receiver   verdict
=======================================  ===========================  ========
resistive rails, all edges together      0.530 to 0.538 V             fail
rail inductance, all edges together      0.689 to 0.711 V             fail
rail inductance, the layout's arrivals   0.614 to 0.647 V             fail
=======================================  ===========================  ========

The criterion is 0.453 V (the receiver's lowest VIL less 0.1 V). The
layout's arrivals put the data 0.90 to 1.43 ns after the clock at the pads'
inputs, and that spread alone took off about 0.07 V.

Where the output window went
----------------------------

At the slow corner ``ring_out_data[18]`` had 0.36 ns of setup slack. Its
path (sign-off's parasitics, c622896)::

      2.758  data_q[18]/CLK
      3.151  data_q[18]/Q
      3.399  after two hold buffers
      7.010  after six delay cells (hold10478 to hold10483)
      7.032  u_pad_ring_out_data_18/c2p
     11.819  ring_out_data[18]   data arrival
     12.179  data required (clock at its pin 18.558, less 0.350 and 6.200)

The six delay cells took 3.6 ns of the 5.2 ns window. They came from the
tree stage's hold repair, which ran with both corners in one session and
read the forwarded clock's latency from the wrong corner: at the fast
corner sign-off gave these outputs 0.35 to 0.85 ns of hold slack where
0.1 ns would do. That is the margin the stagger below uses.

Studies of the supply pads
--------------------------

Pinout tables of c622896 with the supply pads moved (``--pinout``), the
layout's arrivals, fast corner, offsets -1, 0 and +1 ns:

=========================================================  ===============  ========
arrangement                                                quiet line (V)   verdict
=========================================================  ===============  ========
as built                                                   0.614 to 0.647   fail
A: I/O pads at the east corners, 4 north core pads to I/O  0.535 to 0.559   fail
B: A, 2 south core pads to I/O, east IOVDD to IOVSS        0.395 to 0.421   pass
B, east IOVSS at slots 9 and 18 (adopted)                  0.381 to 0.406   pass
B, all edges together                                      0.458 to 0.476   fail
B, bonds 6.5 nH                                            0.457 to 0.487   fail
B, 5 pF loads                                              0.456 to 0.498   fail
B, four groups 0.233 ns apart (``--stagger 4:0.233``)      0.366 to 0.383   pass
=========================================================  ===============  ========

B passed only with the layout's chance spread, so a review asked for the
spread to be designed. Both changes were reviewed before they were built
(design review, Reviews of the east-edge changes).

Trial layouts
-------------

Three layouts of the working tree, each from synthesis with
``make gds THREADS=8``, then ``signoff run --only
parasitics,slack,clocks,electrical,grid,power,ir``:

=====  =============================================  ==================================================
trial  change                                         result
=====  =============================================  ==================================================
1      new pad ring; stagger placed before the tree   output hold -0.425 ns (fast), 5 outputs: the
       stage's repair                                 repair rebuffered the wires after the stagger;
                                                      shift input hold -0.124 ns (slow,
                                                      ``store_word[5]``, its delay cell refused for
                                                      setup); a repair buffer at 321 fF of 300
2      stagger after the repair, first group 0.8 ns;  output hold -0.198 ns: offsets read on
       ``CAP_MARGIN`` 15                              estimated wires were 0.34 ns too high after
                                                      routing, and the first group's offset took no
                                                      derate (as the review's S1 said); setup
                                                      -1.015 ns on one lane path after a different
                                                      placement; 311 fF of 300
3      stagger in the routed repair on extracted      slack passes (setup +0.088 ns, hold +0.092 ns),
       wires, early data against the late clock;      clocks, grid, power and IR pass, electrical
       ``CAP_MARGIN`` back out; ``repair_design``     only spi_miso; switching check passes
       there with a 10% load margin; a buffer where   (quiet line 0.398 to 0.435 V at the fast corner,
       a hold delay cell costs too much setup         with the symbol outputs switching)
=====  =============================================  ==================================================

Trial 3's ring outputs at the slow corner have 0.087 to 1.847 ns of setup
slack and at the fast corner 0.144 to 0.854 ns of hold slack
(``make pinout`` on its layout). The latest groups leave little setup
slack on the outputs whose registers are farthest from their pads
(``ring_out_data[10]`` +0.087 ns), so the step between groups cannot grow
without moving those registers.

Clean run of the release
------------------------

Run: ``git clone`` of commit 6475e8b, ``build`` an empty link to a cache
folder, ``make signoff THREADS=8``; then ``make picture-final``, ``make
handoff THREADS=8`` and, after f1b0390 changed only the switching check's
bad input, ``make ssn-bad`` on the same build. The layout's final DEF is
byte for byte that of trial 3. The run took about 100 minutes, and
sign-off's DRC deck 3,823 s of it.

Verdict::

    SIGNOFF OPEN furth (not signed off): 27 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Lines of the open checks::

    OPEN  routing      5 of 6 items passed, 1060 s
      fail top_layer: 91 nets above Metal5: clk on TopMetal2 at 1009.000
        2805.000 um, ring_in_clk on TopMetal2 at 105.000 1577.000 um, ...
    OPEN  electrical   13 of 19 items passed, 248 s
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
      (the same pin at the other corners and in shift)

The project's own checks (``build/signoff/summary.txt``)::

    pass  signoff        pass  grid-current   pass  lanes6
    pass  scan-shift     pass  port-clocks    pass  ring
    pass  scan-resets    pass  pinout         pass  exceptions
    pass  reset-x        pass  gatesim        pass  ssn
    pass  signal-layers

Figures before (whole sign-off of 100b3ca) and after:

=============================  =====================  =====================
figure                         100b3ca                6475e8b (release)
=============================  =====================  =====================
verdict                        FAIL (drc), 26 passed  OPEN, 27 passed
setup slack, func, slow        +0.304 ns              +0.088 ns
setup slack, shift, slow       +1.199 ns              +0.297 ns
hold slack                     +0.081 ns              +0.092 ns
clock slew, typical            75 ps                  58 ps
core                           2,053.92 x 2,056.32    2,053.44 x 2,056.32
standard-cell area             569,987 um2            575,020 um2
power on the workload          50.0 mW                48.57 mW
static drop                    0.21%                  0.25%
timed / excepted endpoints     18,102 / 1,516         18,092 / 1,496
switching check, quiet line    0.538 V (resistive     0.435 V (rail
                               rails), fail           inductance), pass
DRC                            1 marker (M2Fil.a2)    none
=============================  =====================  =====================

The setup slack fell because the latest group of ring outputs now spends
what the hold repair used to spend on the other outputs (``ring_out_data[10]``
is the worst path); the shift slack fell on the path from ``spi_cs_n`` to ``spi_miso``, whose
pads moved with the north edge's new slots. ``runs/signoff.csv`` was renewed by the run
(``--record``), and the pinout and the picture come from it.

Not run
-------

- The stagger was not tried with more groups or a wider step, for the
  setup slack above.
- The trials ran no DRC, LVS, bench, gate-level simulation or equivalence;
  the clean run above did.
- The stricter antenna deck and the kit's extra DRC rules did not run on
  the release's GDS.
