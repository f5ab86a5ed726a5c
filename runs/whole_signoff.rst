Whole sign-off
==============

Run: ``make signoff THREADS=8`` on commit 97e1e29, from synthesis to the
GDS and then ``signoff run signoff/furth.toml`` with every check, and the
project's own checks after it. The layout took about 9 minutes and the
sign-off 57 minutes, most of it the DRC deck on the 2.9 mm die.

Verdict::

    SIGNOFF FAIL furth (not signed off): 26 passed; failed: drc, record;
    open: routing, electrical; not applicable: frozen, rebuilt, levels, faults

Main figures:

=============================  ===========================================
figure                         value
=============================  ===========================================
setup slack, func, slow        +0.220 ns (typical +1.928, fast +2.822)
setup slack, shift, slow       +1.206 ns
hold slack                     +0.011 ns (fast corner; slow +0.246)
clock slew, typical            84.6 ps
clock latency                  2.53 ns at the slow corner
cells                          30,594 synthesized; 37,833 placed
standard-cell area             568,996 um2, 58.6% of the core less macros
wire length                    2.86 m, Metal2 to Metal5, none above
power                          48.5 mW on the workload (pads 31.2 mW)
static drop                    0.20% (2.35 mV)
router violations              0
=============================  ===========================================

Lines from the failing checks::

    FAIL  drc          3 of 7 items passed, 3371 s
      fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
      fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
      fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
      fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler
        coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
    error run: runs/signoff.csv has no row for furth: run once with --record

The density misses come from the fill: the tiles had too little free room
outside the cells for Activ and GatPoly, and Metal2 was filled sparsely.
Commit bb5e3a2 crosses each Activ box with GatPoly in the kit's own fill
pattern and packs Metal2 tighter, which measures 36.0, 15.6 and 35.5%
against 35, 15 and 35%. The back-end deck found only the bond pads'
Pad.fR markers (noted, not counted), and the wells deck 1,032 NW.b1
markers inside the banks, where sign-off keeps a black box's wells
without its taps (noted, not counted); the kit's own well rules pass on
two banks 2 um apart.

Before this run the same checks had failed on ``clocks`` (port skew of
``ring_in_clk`` 0.539 ns against 0.5, fixed in 97e1e29 by balancing
against sign-off's own mean, 0.461 ns after) and on the scan_en tree's
fanout at placement (nine loads, fixed in db05121).

A run of ``signoff run --only drc`` on a GDS with the new fill (the same
scripts on the layout of commit 7043404, 48 minutes) passed::

    PASS  drc          3 of 3 items passed, 2868 s
      note: not counted: 1276 markers inside black boxes, where a bond pad
        meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

Open with reasons in ``signoff/pending``: the top-layer check counts the
ports on their bond pads (tool), and ``spi_miso``'s three-state pad cannot
take 10.25 pF within its tables.

Second whole run
----------------

``make signoff THREADS=8`` on commit 5995ea8 rebuilt only the GDS with
the new fill and ran every check again on the same layout. DRC passed,
density included, and only the four pending rows that no longer matched
anything failed, so they were removed (012c49e)::

    FAIL  drc          3 of 7 items passed, 3940 s
      fail pending/rule/AFil.g: nothing fails under the pending row
        furth:drc:rule/AFil.g: remove the row
    SIGNOFF FAIL furth (not signed off): 26 passed; failed: drc;
      open: routing, electrical; not applicable: frozen, rebuilt, levels,
      faults, record

The run recorded its figures with ``--record``. The project's own checks
after it were stopped once the RTL had changed for the second review
(``runs/second_review.rst``), which also holds the runs that followed.
