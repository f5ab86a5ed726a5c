Furth-VP release 1.8
====================

Release 1.8 moves the core ring so that the GDS keeps the kit's rule
TM2.bR, which sign-off's DRC does not report, and adds an own check of that
rule. The RTL, the constraints and the tests of the design are release 1.7's. The release
is commit d3e0912.

What changed
------------

- Power grid (``flow/pdn.tcl``): the core ring's two lines stand 5 um
  apart (3 um before) and 13.5 um outside the core (4.5 um before). The
  customer's run of commit 401429e found four markers of the kit's rule
  TM2.bR, ``furth:drc:rule/TM2.bR``: the ring's two TopMetal2 sides, 3 um
  apart over 2,082 um at the south and north edges, and at the pads
  ``ring_in_data[1]`` and ``ring_out_data[1]`` the strap of the inner
  ring's net, which the grid generator had moved off the ring side that its
  pin overlapped, 4.95 um from the pad's other strap over about 110 um. The
  ring now keeps the rule's 5 um, and its offset keeps its TopMetal2 sides
  5 um or more from the corner pads' supply pins, so every pad's straps run
  straight from their pins (floorplan notes, Power grid).
- Check: ``make check-wide-space`` holds the GDS to TM2.bR, and ``make
  check-wide-space-bad`` runs it on nine drawn cases (verification notes,
  Space beside wide TopMetal2 lines). The kit's own deck, with its
  recommended rules, reports none of the four markers on release 1.7's GDS.
- The ring moved outside the core only, but the longer rails and straps
  gave the placer a different start: the layout is a new implementation of
  the same netlist in the same outline.

Sign-off verdict
----------------

One whole run on a clean clone of commit d3e0912 (``make signoff
THREADS=8``, ``build/`` an empty link, beside the locked limits), 14:40 UTC (the
sign-off command 14:53 to 16:09): SIGNOFF OPEN, not signed off. 28 checks passed, among them DRC
with the kit's extra rules, LVS, crossings, electrical, clocks, sdc,
constrained, exceptions, size and timing in func and shift at three
corners (setup +0.187 ns, hold +0.043 ns), and routing is open on its
listed row (the check counts the 91 ports on their bond pads as signal
nets above Metal5), tried again with the same result. The run's own checks passed except ``make pad-delay``,
a listed miss, and the switching check, whose first case was stopped
part-way (run record); its new run had not finished when this was written.
Its final.def is the same file as that of the trial layout on the
working tree (sha256 597c237b...). ``runs/release_1_8.rst`` is the run
record.

Targets of the release
----------------------

Figures are sign-off's and the run's own checks on d3e0912's layout.

=====================================  ==================================  ==========================
target                                 release 1.8 (d3e0912)               release 1.7 (0d0eecc)
=====================================  ==================================  ==========================
TopMetal2 beside wide lines (TM2.bR,   no marker                           4 markers (customer's run
make check-wide-space)                                                     and make check-wide-space)
pad study, ring hold with a data       -0.102 ns (fast): MISSED, listed;   -0.118 ns: listed
edge 0.5 ns slower (target 0 or        not below the listed -0.130
more)
pad study, ring hold with the slowest  -0.516 ns (fast): not below the     -0.532 ns
data edge                              listed -0.544
pad study, symbol link, 0.5 ns slower  +0.068 ns (fast)                    +0.089 ns
ring inputs, setup, slow, slowest      +0.187 ns: MISSED, listed; not      +0.148 ns: MISSED
edges (target +0.3)                    below the listed +0.060
ring inputs, hold, fastest edges       +0.043 ns (fast), +0.165 (slow)     +0.027 ns, +0.156
symbol inputs, setup / hold            +2.095 / +0.213 ns                  +1.582 / +0.234 ns
link outputs, setup, slow (target      +0.341 ns (ring, met); +0.659 ns    +0.315 ns (met); +0.668
+0.3), make pinout                     (symbol)
link outputs, hold, fast, make pinout  +0.179 / +0.313 ns                  +0.206 / +0.325 ns
pulse widths at the shortened half     +0.293 ns (ring store, slow)        +0.322 ns
switching, fast and typical            not in yet (run record)             0.410 V, 0.412 V
cells on the link output paths         201 delay cells, 82 buffers, 6      208, 72, 6
                                       shaper gates
setup / hold, func and shift, three    +0.187 / +0.043 ns                  +0.148 / +0.027 ns
corners
cells placed, cell area                37,722, 569,370 um2                 37,570, 567,058 um2
power, static drop, grid current       50.43 mW, 0.25%, 0.158              50.39 mW, 0.25%, 0.149
=====================================  ==================================  ==========================

What is open
------------

- Ring inputs' setup against +0.3 ns and the pad study's ring hold case
  with tracking edges, both listed; routing's tool row; ``make
  pad-delay``. Older items as the README lists them.
- The kit's other recommended rules are not held by an own check; a probe
  of its pad table marks Pad.fR (metal exit length from a pad) at the bond
  pads, on release 1.7's layout and this one alike (verification notes).
