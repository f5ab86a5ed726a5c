Release 1.7: one tone-0 mark rule for every strobe
===================================================

Release 1.7 mends two inputs in which release 1.6's symbol store still let
a symbol take an earlier symbol's tone-0 mark, and repairs the ring
inputs' hold on the new layout so that no listed figure falls. The release
is commit 0d0eecc.

The faults and their tests
--------------------------

The report gave two inputs, each seen at ``D`` = 3 to 10 with LANES = 8
and 6, in which a mark that arrived for a strobe whose symbol did not take
it stayed in the record. The next symbol took it at slot 0, every later
symbol then took the previous symbol's mark, and after a DSP stop a whole
symbol came out wrong with no flag:

1. A strobe that a coefficient clear holds, and whose held start
   RESET.core then drops. The scheduler still reported the strobe as a
   strobe, so the record did not count it among the strobes that start no
   symbol, and no symbol was running, so nothing was cut.
2. A DSP that sends a symbol again inside the 8,192 cycles after a strobe,
   after the running symbol has its base. Release 1.6 dropped marks in that
   window only for a symbol that could not take one.

The mend (aa8f595) replaces the list of cases with one rule: a mark that
arrives in the 8,192 cycles after a strobe belongs to that strobe's
symbol, a later one to the next strobe's; a symbol takes only a mark of
its own strobe, and each strobe drops what is left unused of the previous
strobe's marks. One register records whether the unused mark belongs to
the last strobe; ``owed_q``, ``unable_q`` and the record's strobe input are
gone. The specification (Symbol link and store, Resets) states the rule
once.

Two cases in the fault bench (``tests/faults``), written from the
specification and the report, not from the RTL, fail on release 1.6's RTL
(``make sim-faults-release-1.6``) and pass on the mended RTL with seeds 1
to 3:

==================  ======================================================================  ==========
case                release 1.6 (45c1019), seed 1                                           0d0eecc
==================  ======================================================================  ==========
dropped_start_mark  BENCH FAIL: symbol 4 is wrong in 6 of 1548 ring slots and 1536 of       BENCH PASS
                    1536 output tones, first at ring slot 914 beat 0 and output tone 0
restart_mark        BENCH FAIL: symbol 5 is wrong in 12 of 1556 ring slots and 1536 of      BENCH PASS
                    1536 output tones, first at ring slot 196 beat 0 and output tone 0
==================  ======================================================================  ==========

Seeds 2 and 3 fail the same way on release 1.6 at output tone 0. With the
final compare taken out, STATUS on release 1.6 is 1000100 after symbol 4
and 1000101 after symbol 5: sym_mark stays clear, as the report says. The
bench now forms the expected beats of the one or two tone pairs that
these cases write, and checks that arithmetic against each case's own
vectors first. On the mended RTL, before any layout: the locked bench's
twelve runs and its marks run passed, the nine fault cases passed,
releases 1.4's, 1.5's and 1.6's cases failed on their RTL, and sign-off's
bench, coverage and mutant checks passed (``signoff run --only
mutants,coverage,bench``), with survivors 22, 100 and 108, each of which
an own target kills or proves invisible (below).

The ring store drops every unused mark at each strobe that starts a
symbol, and its marks come after their strobe, so both inputs leave
nothing there for a later symbol (reasoning; dropped_start_mark and
restart_mark compare the ring outputs of the symbols after the stop too).

Trial layouts
-------------

Each trial (``trial_x1`` to ``trial_x4`` in ``runs.csv``) ran the flow on the working tree (``make gds THREADS=8`` into
``build/``), then ``signoff run signoff/furth.toml --only
crossings,slack,electrical,clocks`` and ``make ring-pad-study`` with its
parasitics, and a timing session of our own for each ring bit's setup
(slow) and hold (fast) on the same parasitics.

1. The mended RTL with release 1.6's flow. Timing, electrical and clocks
   passed, crossings failed on the scan chains' new last flops. The ring
   inputs fell to +0.138 ns of setup (``ring_in_data[15]``) and +0.005 ns
   of hold (``ring_in_data[23]``), and the pad study's ring hold case to
   -0.140 ns (0.5 ns slower) and -0.554 ns (slowest), under the listed
   -0.130 and -0.544 ns. ``ring_in_data[23]`` kept +0.466 ns of setup, and
   the bits' setup and hold summed to 0.27 to 0.50 ns: the hold-poor bits
   had room. The routed repair had refused more cells there (FLW-0983):
   it charged each buffer 0.2 ns of setup, and the bits' setup in its
   one reading before the repair.
2. A floor of 0.25 ns for the ring registers' setup in that repair, with
   its one reading before the repair and its fixed cost: every ring cell
   was refused, hold fell to -0.037 ns (``ring_in_data[23]``) and the slack
   check failed.
3. A ring mode in the repair that reads each register's setup afresh
   before each ``sg13g2_buf_1``. Its first run read the ring registers
   against ``clk`` through the test clock mux, a path of neither mode
   (-0.47 to -0.85 ns), and refused every cell; it was not signed off. In
   the functional mode (``test_mode`` at 0) and with a floor of 0.1 ns,
   the ring inputs came to +0.025 ns of setup (``ring_in_data[2]``) and
   +0.066 ns of hold: the repair's reading stood up to about 0.08 ns above
   sign-off's, and setup fell under its listed +0.060 ns.
4. The same with a floor of 0.25 ns (57204b5): ring inputs +0.148 ns of
   setup (``ring_in_data[15]``, which has no room) and +0.027 ns of hold
   (``ring_in_data[20]``); pad study -0.118 and -0.532 ns, symbol case
   +0.089 ns; ring outputs +0.315 / +0.207 ns. With the crossing list
   naming the new chain ends (d6f4cfa) crossings passed, and ``make ssn``
   passed on this layout. The release run's final.def is the same file.

The release run
---------------

One whole run on a clean clone of commit 0d0eecc, beside the locked
limits (``make signoff THREADS=8``, ``build/`` an empty link to a new
folder under ``/var/cache``), from 05:39 to 06:21 UTC on 15 cores, alone on
the machine. Its final.def is the same file as trial 4's (sha256
fd461f07...).

Verdict: ``SIGNOFF OPEN furth (not signed off): 28 passed; open: routing;
not applicable: frozen, rebuilt, levels, faults, record``. Routing is open
on its listed ``tool:`` row alone (the 91 ports on their bond pads), tried
again with the same result; DRC with the kit's extra rules (1,139 s) and
LVS passed. The own checks (``build/signoff/summary.txt``):

::

    pass  signoff
    pass  scan-shift
    pass  receivers
    pass  faults
    pass  scan-resets
    pass  reset-x
    pass  miso-x
    pass  miter-98
    pass  miter-107
    pass  signal-layers
    pass  grid-current
    pass  port-clocks
    pass  pinout
    pass  output-paths
    pass  gatesim
    pass  lanes6
    pass  ring
    pass  exceptions
    FAIL  pad-delay
    pass  link-edges
    pass  ring-pad-study
    pass  forward-duty
    pass  ssn

``make pad-delay`` fails as it must (a listed miss), its bad case was
rejected as required, and ``make signoff`` therefore ends with exit 2, as
in releases 1.5 and 1.6. Each own check's bad input failed as required.
The faults step ran the nine cases on 0d0eecc, release 1.4's four on
38975d9, release 1.5's three on 4f4af07 and release 1.6's two on 45c1019
(each failing there), and cut_symbol_mark on mutant 101 made from
45c1019's RTL (failing). ``make handoff THREADS=8`` and ``make
picture-final`` ran afterwards on the same build (12 views; their timing
sessions read +0.147 ns of setup at the slow corner and +0.027 ns of hold
at the fast one).

Timing
~~~~~~

Sign-off's slack (``build/signoff/furth/report.json`` and the timing
reports) and ``make ring-pad-study`` on the same layout, in ns:

==========================================  ============  ============  ============  ============
case                                        ring setup    ring hold     symbol setup  symbol hold
==========================================  ============  ============  ============  ============
sign-off, slow corner                       +0.148        +0.156        +1.582        +0.524
sign-off, typical corner                    +0.395        +0.059        n/a           n/a
sign-off, fast corner                       +0.532        +0.027        +2.957        +0.234
study, slow, measured clock edge            +0.308        +0.156        n/a           n/a
study, slow, data edge 0.5 ns slower        +0.148        +0.073        +1.582        +0.441
study, slow, data edge far slower           +0.148        -0.199        n/a           n/a
study, fast, data edge 0.5 ns slower        +0.532        -0.118        +2.957        +0.089
study, fast, data edge far slower           +0.532        -0.532        +2.957        -0.325
release 1.6, sign-off                       +0.239        +0.056        +2.073        +0.316
release 1.6, study, fast, 0.5 ns / far      n/a           -0.089 /      n/a           +0.171 /
                                                          -0.503                      -0.243
==========================================  ============  ============  ============  ============

The worst ring paths are ``ring_in_data[15]`` (setup; +0.148 / +0.136 ns,
a bit with no room) and ``ring_in_data[20]`` (hold; +0.369 / +0.027 ns),
into their port registers. The ring bits' setup and hold now sum to 0.28
to 0.43 ns (0.27 to 0.50 ns on trial 1): the buffers that balance them
cost about 2.7 times as much setup at the slow corner as they give hold at
the fast one. The symbol columns' sign-off rows come from the pad study's
as-constrained cases, which equal sign-off; typical-corner symbol figures
were not read. The symbol inputs' hold at the fast corner fell from
+0.316 to +0.234 ns, although the repair held them to 0.3 ns in its own
reading, which on this layout reads them higher than sign-off; the pad
study's symbol case keeps +0.089 ns.

==========================================  ==========================  ==========================
item                                        release 1.7 (0d0eecc)       release 1.6 (45c1019)
==========================================  ==========================  ==========================
ring store side, slow                       +1.871                      +1.160
symbol store side, slow                     +2.829                      +3.481
minimum pulse width, slow                   +0.322 (ring store A_CLK)   +0.294
ring outputs, setup slow / hold fast        +0.315 / +0.207             +0.300 / +0.197
symbol outputs, setup slow / hold fast      +0.668 / +0.325             +0.880 / +0.313
shift, setup / hold                         +3.073 / +0.075             +3.090 / +0.081
input requirement at the pins, ring         5.580 / -0.027              5.489 / -0.056
input requirement at the pins, symbol       5.846 / -0.234              5.355 / -0.316
ring_out_clk high time, slow                -1.879 to +0.492            -1.884 to +0.509
==========================================  ==========================  ==========================

The store-side figures come from a timing session of our own on the
release layout with sign-off's slow parasitics (``scripts/load_layout.tcl``,
``find_timing_paths`` to the stores' port A pins, func constraints); the
same session on release 1.6's layout gives its +1.160 and +3.481 ns. The
symbol outputs' figures come from the same kind of session at each corner.

Cells, power and switching
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================  ==========================
item                                   release 1.7 (0d0eecc)       release 1.6 (45c1019)
=====================================  ==========================  ==========================
cells after synthesis (logic)          30,833 (28,745)             30,793 (28,647)
registers                              3,955                       3,956
cells placed, area, utilization        37,570, 567,058 um2, 58.4%  37,287, 563,153 um2, 58.0%
cells on the link output paths         208 delay, 72 buffers, 6    213 delay, 82 buffers, 6
                                       shaper gates                shaper gates
signal nets, wire length               38,209, 2.81 m              37,928, 2.79 m
power on the workload (pads)           50.39 mW (32.71)            48.92 mW (31.41)
static drop, grid current              0.25%, 0.149 of the limit   0.24%, 0.213 of the limit
switching, fast and typical (quiet     0.410 V east (fast, 10 pF,  0.409 V east, 0.379 V
lines, limit 0.453 V)                  6.5 nH), 0.412 V south      south
                                       (fast, lightest, 6.5 nH)
switching, slow corner, both edges     24 of 24 decks, +0.326 V    24 of 24, +0.328 V
scan chains                            989, 989, 989, 988 flops    4 of 989 flops
=====================================  ==========================  ==========================

The pads' power rose by 1.30 mW and the clock network's by 0.23 mW; we
did not analyse why. Utilization is the cell area over the core less the
memories.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check passed (96.7% of the full draw, 90% of the
control draw) with three survivors: mutant 22 of the full draw (killed by
``make sim-rx-mutant-22``), control mutant 100 (``u_mark_sync`` inverted in
the ring store, proved invisible by ``make miter-98``) and control mutant
108 (the ring receiver's ``slot_begin`` on every beat written, numbered
109 in release 1.6's draw and 107 in release 1.5's, proved invisible by
``make miter-107``). Release 1.6's control mutant 101 inverted a register
that the new record no longer has. Coverage on the locked bench: lines
100% (763 of 763), branches 99.7% (298 of 299; ``merge.sv`` 191, the
else, uncovered).

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The two new cases run one ``D`` each (6 and 10), LANES = 8, and seeds 1
  to 3; the report saw the inputs at ``D`` = 3 to 10 and LANES = 6 too.
- A DSP that leads its strobe across a held strobe, a receiver reset
  during a preamble, a ring receiver reset, strobes closer than 8,192
  cycles and a mark at the window's edge are not run.
- The ring store was checked for both inputs by reasoning; the cases
  compare its outputs after the stop but drive no fault of its own.
- The ring hold repair's floor stands in the repair's own reading, which
  differed from sign-off's by up to about 0.08 ns on these trials; the
  stagger's floor likewise reads the flow's extraction.
- The weaknesses listed in the README (Open) were found by reasoning or by
  probe runs and were not simulated on the chip.
