Release 1.8: the core ring clear of the kit's rule TM2.bR
=========================================================

Release 1.8 moves the core ring so that the GDS keeps the kit's rule
TM2.bR, and adds an own check of that rule. The release is commit d3e0912.

The markers and their cause
---------------------------

The customer's run of commit 401429e (release 1.7's layout) found four
markers of ``furth:drc:rule/TM2.bR``: the space beside a TopMetal2 line
wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um at
least. Sign-off's DRC does not report this recommended rule.

Release 1.7's layout was made again from 401429e on 24 December (``make gds
THREADS=8``; final.def sha256 fd461f07..., the release run's file). On it:

- ``make check-wide-space`` (new, e5d7ba8) gave the four markers at the
  customer's places: the core ring's TopMetal2 sides, 3.00 um apart over
  2,082.44 um, at (1454.88, 407.36) and (1454.88, 2495.68); and two straps
  4.95 um apart over 110.66 and 110.90 um at (355.33, 439.51) and (2554.55,
  439.51).
- The kit's deck (its run script with the topmetal2 table, recommended
  rules on, 4 threads, 108 s) reported no marker. A separation check of
  our own between TopMetal2 and its wide parts, written as in the rule,
  found none of the ring pair either; a space check among the wide parts
  found all four.

The straps: every pad joins both ring lines with two TopMetal2 straps,
13.33 um wide, from its two supply pins, 13.33 um apart. At the pads
``ring_in_data[1]`` and ``ring_out_data[1]``, next to the south corners, the
pin of the inner ring's net lay at 415.33 to 428.66 um, over the inner
ring's TopMetal2 side (408.86 to 418.86 um). The grid generator drew that
strap at 423.71 to 437.04 um instead, 4.95 um from the pad's other strap
(441.99 um). No pad next to the north corners has a pin over a ring side.

The mend
--------

``flow/pdn.tcl`` (d3e0912): ``-spacings 5.0`` (3.0 before), the rule's
space and the technology LEF's spacing table for lines wider than 5 um over
50 um; and ``-core_offsets 13.5`` (4.5 before), which puts the inner ring's
TopMetal2 sides at 399.86 to 409.86 um and their mirror at the north edge,
5.47 um below the lowest pin and clear of the highest. Read at the grid
stage (ad hoc, on the DEF's special nets): with the spacing alone the two
strap pairs stayed (4.95 um); with both, no pair of wide lines closer than
5 um over more than 50 um, no TopMetal2 pair under 2 um and no TopMetal1
pair under 1.64 um.

Trial layout
------------

One trial on the working tree (``make gds THREADS=8``, 8 min 49 s from the
floorplan; the netlist of release 1.7, unchanged), then ``signoff run
--only crossings,slack,electrical,clocks`` (3 min 45 s), ``make
ring-pad-study`` and ``make pinout`` on its parasitics:

=====================================  ====================  ====================
figure                                 trial_y1              release 1.7
=====================================  ====================  ====================
sign-off setup / hold, three corners   +0.187 / +0.043 ns    +0.148 / +0.027 ns
ring inputs, setup slow / hold fast    +0.187 / +0.043 ns    +0.148 / +0.027 ns
pad study, ring hold 0.5 ns slower /   -0.102 / -0.516 ns    -0.118 / -0.532 ns
slowest edge, fast
symbol inputs, setup slow / hold fast  +2.095 / +0.213 ns    +1.582 / +0.234 ns
pad study, symbol hold 0.5 ns slower   +0.068 ns             +0.089 ns
make check-wide-space                  0 markers             4 markers
kit deck: topmetal1, topmetal2,        none                  (topmetal2: none)
topvia2 tables, recommended rules
=====================================  ====================  ====================

All four sign-off checks passed. The placement differs from release 1.7's
(the rails and straps reach the new ring, so the placer starts from a
different grid): it is a new implementation of the same netlist.

The same kit run's pad table marked Pad.fR at the bond pads (626 on Metal2,
112 on each of Metal3 to TopMetal1, 133 on TopMetal2), and gave the same
counts on release 1.7's GDS. Not worked (issue 40 asked for TM2.bR alone);
listed in the README.

Whole run
---------

One whole run on a clean clone of d3e0912 beside the locked limits
(``make signoff THREADS=8``, ``build/`` an empty link under /var/cache),
from 14:40 UTC on 24 December (the sign-off command 14:53 to 16:09, the own
checks after it until past 17:00), with a CI run of the same commit beside
it for its first 22 minutes. Its final.def is the trial's file (sha256
597c237b...).

Sign-off: ``SIGNOFF OPEN furth (not signed off): 28 passed; open:
routing``. DRC with the kit's extra rules passed (4,519 s, the longest
check), LVS passed, and routing is open on its listed row alone (the 91
ports on their bond pads; ``make check-signal-layers`` passes with 38,269
nets on Metal1 to Metal5), tried again with the same result. Its figures:
setup +0.187 ns and hold +0.043 ns (func, three corners); shift +2.198 ns
(slow) / +0.090 ns (fast); pulse width +0.293 ns (ring store, slow); 30,833
cells after synthesis, 37,722 placed, 569,370 um2 of cells; 50.43 mW;
static drop 0.20% (VDD) and 0.25% (VSS); mutants 96.7% / 90% with survivors
22, 100 and 108, as in release 1.7; coverage 100% lines, 99.7% branches.

Own checks (``build/signoff/summary.txt``):

- passed: signoff (the sign-off step itself), scan-shift, receivers,
  faults, scan-resets, reset-x, miso-x, miter-98, miter-107, signal-layers,
  wide-space (new), grid-current, port-clocks, pinout, output-paths,
  gatesim, lanes6, ring, exceptions, link-edges, ring-pad-study,
  forward-duty;
- failed: pad-delay, the listed miss (0.941 ns under the Liberty, slow,
  rising, as in release 1.7);
- ssn: the step's first case (``make ssn``, fast and typical corners) was
  stopped part-way by a kill command aimed at another switching run on the
  machine, whose command line it shared, so the summary shows the step as
  FAIL; ssn-slow and ssn-bad ran on. ``make ssn`` was run again on the same
  build while ssn-slow ran; its result and ssn-slow's were not in when
  this record was written, and are not claimed here.

Figures of the own checks: ``make check-wide-space`` no marker (289
TopMetal2 shapes, 286 wide parts) and its bad case passed; grid current
0.158 of the limit; ``make output-paths`` 201 delay cells, 82 buffers and 6
shaper gates; ``make forward-duty`` -1.906 to +0.475 ns (slow) within
-1.95 to +0.56; ``make ring-pad-study`` as in the trial above.
