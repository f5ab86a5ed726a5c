Release 1.1: spi_miso by functional ECO
=======================================

Release 1.0's sign-off left one design miss: ``spi_miso``'s three-state pad
saw 10.25 pF where the kit characterizes every enable-capable pad to
10 pF (electrical, capacitance). Release 1.1 makes the pin a point-to-point
output on ``sg13g2_IOPadOut16mA`` (specification, Resets; interface notes,
SPI) and makes the change as a functional ECO on release 1.0's routed
layout. The change was reviewed before it was built
(``doc/design_review.rst``, T1 to T12).

Start
-----

``make final`` rebuilds release 1.0's routed layout from the frozen RTL and
scripts, and ``make eco-start`` checks its ``final.def`` against the SHA-256
of the release run's (``make signoff`` on a clean checkout of 6475e8b):
``f21477f5...9305a``. The same DEF came out three times: from this
checkout's files, from the files of commit 7714779 (``git archive``, built
in a folder of its own) and in the run below. Synthesis is pinned to 8
threads and the layout to 4, as in the release run.

The ECO
-------

``flow/eco_spi_miso.tcl`` made these changes, listed by the stage in
``build/eco/flow/changes.tsv``:

=============  ==================  ========================================
change         object              reason
=============  ==================  ========================================
made again     ``u_pad_spi_miso``  ``sg13g2_IOPadTriOut16mA`` to
                                   ``sg13g2_IOPadOut16mA``, same place and
                                   orientation
removed        ``_27719_``         ``sg13g2_inv_1``, drove only the enable
removed        ``rebuffer7539``    ``sg13g2_buf_1``, fed only that inverter
removed        ``_01186_``,        the enable net and the buffer's output,
               ``net7539``         with their wires
routed again   ``net7538``         lost the buffer's input
routed again   ``net8200``         the new pad's ``c2p`` pin is wider; the
                                   router put the net back on its wires
filled         4 fill cells        the removed cells' sites
=============  ==================  ========================================

The router reported no violation after the detailed route and no antenna
violation. The first try gave the new pad's ``pad`` pin no special flag,
so the DEF wrote ``spi_miso`` once more under NETS; the stage now keeps
each pin's flag, and the DEFs of start and ECO then differ only in the
pad, the two cells, the two removed nets, ``net7538``, the four fill cells
and the order of ``spi_miso``'s special net.

Sign-off
--------

``make signoff THREADS=8`` on a clean clone of commit 159d546, with
``build/`` an empty link, beside the locked limits. It rebuilt release
1.0's layout, ran the ECO, its GDS and the synthesis of release 1.1's RTL,
and then the whole sign-off (``signoff/furth_eco.toml``) and the own
checks::

    PASS  frozen       6 of 6 items passed, 389 s
    PASS  electrical   19 of 19 items passed, 222 s
          note: 43 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    OPEN  routing      5 of 6 items passed, 1920 s
          fail top_layer: 91 nets above Metal5: clk on TopMetal2 at 1009.000 2805.000 um, ...
    PASS  lvs          21 of 21 items passed, 2940 s
    PASS  drc          3 of 3 items passed, 3812 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN furth (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The frozen check kept placement, the clock tree, pins, ports and the
outline, with the two removed cells listed. Its figures, which the ECO's
targets bound:

=================  =====  ===============
figure             value  target
=================  =====  ===============
cells_added        0      0 at most
cells_removed      2      2 at most
cells_resized      1      1 at most (the pad)
cells_moved        0      0 at most
nets_rerouted      3      3 at most
=================  =====  ===============

Three nets count as rerouted where the stage routed two again. The DEFs
differ in ``net7538`` and in the special net ``spi_miso``, whose pad pin
now belongs to the new instance, so we take that as the third; the check
does not name them.

``equiv`` proved the patched netlist against the synthesis of release
1.1's RTL (30,667 cells, against 30,621 for release 1.0's), and ``rtl``
compared it with that RTL (272 of 14,207 points on random cycles, as for
release 1.0).

Before and after
----------------

======================================  =====================  =====================
figure                                  1.0 (6475e8b)          1.1 (159d546)
======================================  =====================  =====================
verdict                                 OPEN, 27 passed        OPEN, 29 passed
open checks                             routing (tool),        routing (tool)
                                        electrical
setup slack, func, slow                 +0.088 ns              +0.088 ns
setup slack, shift, slow                +0.297 ns              +4.322 ns
hold slack                              +0.092 ns              +0.092 ns
``spi_miso``, worst pin load            10.25 pF (over 10)     10 pF (15 in tables)
clock slew, typical                     58 ps                  58 ps
standard-cell area                      575,020 um2            575,007 um2
wire length                             2,919,730 um           2,919,147 um
power on the workload                   48.57 mW               48.57 mW
static drop                             0.25%                  0.25%
timed / excepted endpoints              18,092 / 1,496         18,092 / 1,496
DRC, LVS                                none, clean            none, clean
======================================  =====================  =====================

The two extra passes are the new ``frozen`` check and ``electrical``. In
release 1.0 the worst shift path ran from ``spi_cs_n`` through the
enable's inverter to the three-state pad's enable. With the enable gone
the worst shift path at the slow corner runs from ``scan_in[0]`` into
chain 0 (+4.322 ns), and over the three corners the worst is +3.915 ns at
the fast one.
``runs/signoff.csv`` was renewed by the run (``--record``).

Own checks
----------

Every own check passed in the same run (``build/signoff/summary.txt``),
each with its bad input failing as it must::

    pass  signoff        pass  signal-layers  pass  lanes6
    pass  eco-start      pass  grid-current   pass  ring
    pass  scan-shift     pass  port-clocks    pass  exceptions
    pass  scan-resets    pass  pinout         pass  ssn
    pass  reset-x        pass  gatesim
    pass  miso-x

Figures of note:

- ``eco-start``: the start's final DEF equals release 1.0's, and a copy
  with one name changed fails.
- ``miso-x``: ``MISO PASS 8 words read and 4 written, pin high and cleared
  4 times, high at 4 of 22 clk edges in test mode``; the held copy fails
  with 100 wrong values and the three-state copy with 512.
- ``gatesim``: the ring of four routed netlists, bit-exact over 3 symbols
  (643 s), and the workload on the routed netlist.
- ``ssn``: the quiet line reaches 0.396 to 0.435 V at the fast corner
  against 0.453 V, as on release 1.0's layout; the bad input fails.
- ``grid-current``: 0.132 of the limit at worst; ``port-clocks``: 750
  port registers within their bars.

The whole ``make signoff`` took about 110 minutes on 15 cores, with CI
running beside it for the first 20.

Not run
-------

- The kit's extra DRC rules and the stricter antenna deck, as for release
  1.0.
- ``spi_miso`` as a victim or aggressor in the switching check, and the
  pad's edges into light loads (review findings T7 and T8).
- The pad's supply sequencing; the ECO's layout was not simulated at
  transistor level.
