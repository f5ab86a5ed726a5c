Release 1.2: output stage for margin
====================================

Release 1.1 kept +0.088 ns of setup on ``ring_out_data[10]`` at the slow
corner, passed the east edge's switching check by 18 mV at 5 nH and 10 pF
and failed it at 6.5 nH or 5 pF, carried delay cells on the symbol outputs
from a hold repair that read the forwarded clock at the wrong corner, and
never checked the south edge. Release 1.2 folds release 1.1's RTL and test
patches into ``rtl/``, ``tb/`` and ``tests/`` and builds the chip again
from RTL in the same outline, with an output stage designed for margin
(specification, Output stage, Stagger, Series resistors). The plan was
reviewed before the layout was built, and the review rejected its first
stagger (design review, R15-1 to R15-8).

Trial layouts
-------------

Each trial is ``make final THREADS=4`` (layout on 4 threads, synthesis on
8) in a copy of the working tree with a build folder of its own, judged by
``signoff run signoff/furth.toml --only slack`` on its ``final.def``. The
whole flow from the netlist to ``final.def`` takes about 6 minutes.

=====  ==============================================  =========  ========  ======================================
trial  change                                          setup      hold      outputs
=====  ==============================================  =========  ========  ======================================
b12    release 1.1's flow on the folded RTL            +0.280     +0.087    as release 1.1
t1     output registers and pad buffers placed by      -0.222     -0.322    first groups at 0.3 ns miss hold by
       query; four groups from 0.3 ns                                       up to 0.30 ns (10 of 41 ports)
t2     first group 0.7 ns, ring groups 0.233 ns        +0.165     +0.073    ring at 1.4 ns: +0.280 setup;
       apart, a pad buffer on each forwarded clock                          symbol at 2.2 ns: +0.165
t4     setup repair on sign-off's scaled parasitics;   +0.178     +0.090    ring 0.43 to 0.51 setup, first group
       ring in two groups 0.62 and 1.36 ns                                  +0.10 hold; symbol at 2.09 ns +0.178
t5     symbol groups 0.99, 1.485, 1.98 ns              +0.235     +0.090    ring and symbol setup +0.415 or more,
                                                                            hold +0.103 or more
=====  ==============================================  =========  ========  ======================================

Setup and hold are sign-off's worst over func and shift at the three
corners, in ns. t3 was stopped when the stagger changed. b12 and t1 ran
while the plan was being written, before its commit (3bb4ac6), and t2 to
t5 while the review's findings were being answered: they are the studies
behind the revised plan (eed1fc2), which the release run then built.

t1's setup miss was not an output: ``u_core.g_lane[7].u_lane.product_re_q[19]``
missed by 0.222 ns at sign-off's slow corner, where the flow's own
timing read +0.313 ns. The new fixed cells moved the placement, and the
flow's extraction reads the slow corner with nominal capacitance where
sign-off scales it by 1.12. The routed repair now extracts once, writes a
copy of the parasitics for each corner scaled as sign-off scales them,
reads each copy for its corner, and repairs setup to a 0.1 ns margin
before the stagger (layout notes, Routed repair). t4 and t5 then met
setup everywhere, the lanes included.

t1 also showed that the plan's hold floor was right and its first group
wrong: at 0.3 ns the ring frame missed hold by 0.30 ns at the fast corner.
t2 measured the window's two ends that the revised plan uses: hold +0.21 ns
at 0.7 ns, setup +0.28 ns at 1.4 ns on the ring.

Switching studies
-----------------

All at the fast corner with falling data, the worst case, on release
1.1's or a trial's layout, quiet line's peak against 0.453 V.

With the switching check of release 1.1 (board load lumped at the end of
a 0.2 ns trace), on release 1.1's layout with the data edges set by hand
(a study copy of the check), 3 pF and 6.5 nH, offsets -1, 0 and +1 ns:

============================================  ================
ring groups                                   quiet line (V)
============================================  ================
all at 0.4 ns                                 0.645 (offset 0)
four, 0.33 ns apart from 0.3 ns               0.413 to 0.441
five, 0.25 ns apart from 0.3 ns               0.418 to 0.449
four, 0.233 ns apart from 0.7 ns (to 1.4)     0.494 to 0.533
the same, east IOVSS pads beside the clock    0.482 to 0.519
three, 0.35 ns apart from 0.7 ns              0.479 to 0.518
two, at 0.7 and 1.4 ns                        0.417 to 0.439
============================================  ================

Moving the east edge's two IOVSS pads next to ``ring_out_clk`` gained
12 mV and was dropped. Two groups at the ends of the window did better
than more groups inside it, because each group's current pulse then ends
before the next begins.

With the reworked check (load as trace plus a 1 pF pin, both edges),
offset 0, peaks of the east and south quiet lines:

==================================  =============  =============  =============
layout and card                     lightest       5 pF           10 pF
                                    5 / 6.5 nH     5 / 6.5 nH     5 / 6.5 nH
==================================  =============  =============  =============
release 1.1, east                   0.488 / 0.633  0.482 / 0.566  0.537 / 0.644
release 1.1, south                  0.441 / 0.543  0.505 / 0.594  0.520 / 0.645
t4, east                            0.476 / 0.535  0.482 / 0.541  0.488 / 0.549
t4, south                           0.563 / 0.663  0.481 / 0.545  0.486 / 0.552
t4, 22 ohm series, east             0.381 / 0.434  0.386 / 0.439  0.390 / 0.445
t4, 22 ohm series, south            0.463 / 0.550  0.391 / 0.448  0.395 / 0.453
t4, 33 ohm series, east             0.346 / 0.395  0.350 / 0.400  0.354 / 0.406
t4, 33 ohm series, south            0.424 / 0.506  0.357 / 0.410  0.360 / 0.414
==================================  =============  =============  =============

The trace model is harsher than release 1.1's: a driver pushes into 50
ohm for the trace's whole round trip, and at 10 pF that is 0.9 ns. No
stagger that setup allows passed it. The card's series resistor halves
the pad's current edge, and 33 ohm passed every case but the south edge's
lightest load at 6.5 nH, where t4's symbol groups switched with the
ring's. With the symbol groups moved between and after the ring's (study
copy of the check, t4's layout, 33 ohm, lightest load, 6.5 nH), the south
quiet line fell to:

===============================  ============  =============
symbol groups (ns)               south (V)     east (V)
===============================  ============  =============
0.62, 1.36, 2.10 (as built, t4)  0.506         0.395
0.62, 1.0, 1.36, 1.73            0.474         0.385
0.99, 1.73                       0.380         0.349
0.99, 1.49, 1.98                 0.379         0.349
0.99, 1.49, 1.98, no resistor    0.492         0.473
===============================  ============  =============

Without the resistor the last row still fails at 6.5 nH on both edges at
every load (0.444 to 0.521 V), so the resistor stays.

Attempts at the switching target
--------------------------------

1. Stagger within the timing window (four ring groups, release 1.1's
   board model): passes at 10 pF and fails at 3 pF and 6.5 nH.
2. East IOVSS pads beside the clock: 12 mV gained, not enough.
3. Two ring groups at the window's ends, symbol groups between the ring's,
   and the card's 33 ohm series resistor: built (t5).

Sign-off
--------

``make signoff THREADS=8`` on a clean clone of commit 2112723, with
``build/`` an empty link, beside the locked limits. Its ``final.def``
has the same SHA-256 as t5's (``c1c21c44...8985b5c``), so the layout of
t5 is the release's. Sign-off's lines::

    PASS  slack        39 of 39 items passed, 265 s
    PASS  electrical   19 of 19 items passed, 261 s
    OPEN  routing      5 of 6 items passed, 1039 s
          fail top_layer: 91 nets above Metal5: clk on TopMetal2 at 1009.000 2805.000 um, ...
    PASS  lvs          21 of 21 items passed, 2957 s
    PASS  drc          3 of 3 items passed, 4756 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN furth (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's extra rules this time (``[decks] extra_rules = true``)
and found no marker; its 1,207 markers where a bond pad meets its I/O cell
(``Pad.fR``) lie inside the kit's black boxes and are not counted, as
before. The same deck had passed on release 1.1's GDS too, in a run of
its own (75 minutes).

Before and after
----------------

======================================  =====================  =====================
figure                                  1.1 (159d546)          1.2 (2112723)
======================================  =====================  =====================
verdict                                 OPEN, 29 passed        OPEN, 28 passed
open checks                             routing (tool)         routing (tool)
setup slack, func, slow                 +0.088 ns              +0.235 ns
setup slack, shift, slow                +4.322 ns              +2.661 ns
hold slack, fast                        +0.092 ns              +0.090 ns
ring outputs, setup slow / hold fast    +0.088 / +0.144 ns     +0.415 / +0.103 ns
symbol outputs, setup slow / hold fast  +1.207 / +0.461 ns     +0.619 / +0.507 ns
cells on the link output paths          150 delay, 129         144 delay, 168
                                        buffers                buffers
clock slew, typical                     58 ps                  78 ps
standard-cell area                      575,007 um2            564,351 um2
final utilization                       59.2%                  58.1%
placed cells                            38,179                 37,396
wire length                             2,919,147 um           2,865,507 um
power on the workload                   48.57 mW               50.10 mW
of it, output pads                      30.95 mW               32.67 mW
static drop                             0.25%                  0.26%
grid current, worst                     0.132 of the limit     0.229 of the limit
DRC                                     main rules             main and extra rules
LVS                                     clean                  clean
======================================  =====================  =====================

Release 1.1's 29 passes counted the frozen check of its ECO, which
release 1.2 has no use for. The cells on the output paths were counted by
``make output-paths`` on each release's ``final.def``: release 1.1 had 97
delay cells and 89 buffers and inverters on the ring paths and 53 and 40
on the symbol paths, release 1.2 86 and 114 on the ring paths (26 of them
the pad buffers, 88 the ``sg13g2_buf_1`` fine steps of the stagger) and 58
and 54 on the symbol paths (12 pad buffers, 42 fine steps). No hold-repair
cell stands on an output path now; the symbol outputs' cells are the
stagger's, whose groups start at 0.99 ns for the switching noise rather
than at the hold floor. The shift mode's worst setup slack fell from
+4.322 to +2.661 ns, still far from zero, with the new placement; the
grid's worst current rose from 0.132 to 0.229 of its limit, on Metal1 at
the core's south-west corner.

Own checks
----------

The own checks ran in the same run (``build/signoff/summary.txt``), each
with its bad input failing as it must::

    pass  signoff        pass  signal-layers  pass  gatesim
    pass  scan-shift     pass  grid-current   pass  lanes6
    pass  scan-resets    pass  port-clocks    pass  ring
    pass  reset-x        pass  pinout         pass  exceptions
    pass  miso-x         pass  output-paths   FAIL  ssn
    pass  miter-98

Figures of note:

- ``scan-shift``: ``SCAN PASS 4 chains, 1049 bits each``; ``scan-resets``:
  3,941 reset pins follow ``rst_n`` in shift.
- ``miter-98``: proved in 2 s; the visible mutant fails in step 5.
- ``grid-current``: 0.229 of the limit at worst; ``port-clocks``: 750 port
  registers within their bars.
- ``pinout``: the output windows of the Output windows table; at 10 pF the
  ring's data change +0.103 to +4.813 ns after ``ring_out_clk``, the
  symbol link's +0.507 to +6.809 ns after ``sym_out_clk``.
- ``gatesim``: the ring of four routed netlists, bit-exact over 3 symbols
  (641 s), and the workload on the routed netlist.

``ssn`` ended in ``SSN ERROR 5 of 120 runs``: five decks
(``fast_fall_lightest_65nH_m100``, ``fast_fall_5pF_5nH_m100``,
``typ_fall_5pF_5nH_p100``, ``typ_fall_10pF_5nH_p100`` and one more)
stalled in ngspice's time step three times, at the node of an east IOVSS
pad, with the series resistors in the board nets. Its bad input failed on
its criteria as it must. By hand the first of them completed with a
looser absolute current and voltage tolerance (``abstol`` 1e-10,
``vntol`` 1e-4), so the check got that as a fourth try (4f2acb2), and
``make ssn ssn-bad`` ran again on the same build (``build/`` of the
release run) at commit 7856ea2:

The quiet lines' worst peak over the five offsets, in V, for a line held
low with falling data (criterion 0.453 V at most) and held high with
rising data (criterion 0.716 V at least):

======  ======  ====  ======================  ======================  ======================
edge    corner  data  lightest, 5 / 6.5 nH    5 pF, 5 / 6.5 nH        10 pF, 5 / 6.5 nH
======  ======  ====  ======================  ======================  ======================
east    fast    fall  0.334 / 0.380           0.330 / 0.375           0.327 / 0.388
east    fast    rise  3.085 / 2.999           3.101 / 3.030           3.066 / 2.983
east    typ     fall  0.185 / 0.216           0.200 / 0.237           0.203 / 0.245
east    typ     rise  3.003 / 2.947           3.018 / 2.972           2.987 / 2.934
south   fast    fall  0.322 / 0.399           0.314 / 0.374           0.322 / 0.394
south   fast    rise  3.080 / 2.965           3.186 / 3.106           3.115 / 3.023
south   typ     fall  0.192 / 0.235           0.200 / 0.244           0.196 / 0.242
south   typ     rise  3.013 / 2.938           3.038 / 2.989           3.022 / 2.966
======  ======  ====  ======================  ======================  ======================

The worst margins are 65 mV on the east edge (fast corner, 10 pF, 6.5 nH)
and 54 mV on the south edge (fast corner, lightest load, 6.5 nH). Both
clocks crossed each threshold once, rising, in all 120 runs. Five runs
needed the fourth solver try (``rrr``). ``SSN PASS``; the bad input again
failed on its criteria.

The whole ``make signoff`` took 2 hours 40 minutes on 15 cores, with CI
beside it for the first 13 minutes; the kit's extra DRC rules alone took
79 minutes. ``make handoff`` then wrote the 12 views from the same build.

Not run
-------

- The switching check's slow corner and the clocks' falling edges.
- The link inputs with the sender's edges (design review, R15-4), beyond
  the timing probe in the review table.
- ``spi_miso`` as a victim or aggressor in the switching check (review
  findings T7 and T8 of release 1.1).

