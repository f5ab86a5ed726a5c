Release 1.6: marks that no symbol takes, and the pad study's ring hold
======================================================================

Release 1.6 mends a fault of release 1.5's RTL, the tone-0 mark of a
symbol that could not take it, which a later symbol then took, and brings
the pad study's ring hold case with tracking edges back within release
1.4's listed figures (-0.130 ns with a data edge 0.5 ns slower, -0.544 ns
with the slowest). The release is commit 45c1019.

The fault and its tests
-----------------------

The report: RESET.core held across strobe 2 while the DSP sends each
tone 0 after its strobe; after a DSP restart in symbol 4, symbol 5 had
1,548 of its about 3,090 output units wrong with STATUS 0x0044. Since
release 1.5 the mark record ran on the chip reset alone and only a symbol
that took a mark, or a receiver reset, cleared it, so the mark of the
strobe that started nothing stayed unused and each later symbol took the
previous symbol's mark. Reasoning over the same record gave two more
inputs of the same cause: a symbol that RESET.core ends before its
lagging mark arrives, and a symbol during which a symbol receiver reset
began before it had its base, whose receiver then records the mark. The
mend (a98024a) has the record watch the strobe's synchronizer, now on the
chip reset, and drop the mark of a symbol that cannot take it: the one
unused at its strobe or end, and every mark in the 8,192 cycles after its
strobe. The ring store drops unused marks at each strobe that starts a
symbol and its marks follow their strobe, so it needed no change.

Three cases in the fault bench (``tests/faults``), written from the
specification and the report, not from the RTL, each fail on release
1.5's RTL (``make sim-faults-release-1.5``) and pass on 45c1019:

==================  ======================================================================  ==========
case                release 1.5 (4f4af07)                                                   45c1019
==================  ======================================================================  ==========
held_strobe_mark    BENCH FAIL: symbol 5 is wrong in 38 of 1548 ring slots and 1476 of      BENCH PASS
                    1536 output tones, first at ring slot 80 beat 0 and output tone 60
cut_symbol_mark     BENCH FAIL: symbol 4 is wrong in 38 of 1548 ring slots and 1496 of      BENCH PASS
                    1536 output tones, first at ring slot 80 beat 0 and output tone 40
lost_symbol_mark    the same line as cut_symbol_mark                                        BENCH PASS
==================  ======================================================================  ==========

held_strobe_mark passes on release 1.4's RTL, as the report said, and so
does cut_symbol_mark; lost_symbol_mark fails there too. The locked bench,
the receiver test, the LANES = 6 and ring runs passed on the mended RTL
before the layout started.

Two drafts of the mend came first. The first dropped a mark that
arrived while a symbol lost to a receiver reset still waited, on the
symbol's own wait count; it failed the locked bench's resets run (symbol
4 never started), because a receiver reset late in a symbol clears its
base, the wait count, which had stopped at the take, runs on from there,
and the next symbol's leading mark was dropped. The window now always
counts from the strobe. The second draft let a symbol that cannot take
its mark use up only the first mark in its window. One trial layout ran
with it, and sign-off's mutant check on it left a survivor in that
first-mark bookkeeping (control mutant 108), which made us look at the
rule again: dropping every mark in the window is simpler to state, and
also drops the mark of a DSP that restarts inside the window, which a
later symbol would otherwise take. The release has that rule; the
draft's layout was not used for any figure.

Trial layouts
-------------

Each trial ran the flow on the working tree (``make gds THREADS=8`` into
``build/``), then ``signoff run signoff/furth.toml --only
slack,electrical,crossings,clocks`` and ``make ring-pad-study`` with its
parasitics.

1. The mended RTL with release 1.5's flow. Timing, electrical and clocks
   passed; the chip's setup rose to +0.170 ns and its hold to +0.056 ns.
   The ring inputs kept +0.239 ns of setup and +0.056 ns of hold, and the
   pad study gave -0.089 ns (0.5 ns slower) and -0.503 ns (slowest) at the
   ring inputs, inside release 1.4's figures with no change. Two other
   figures fell: the ring outputs' setup to +0.170 ns (``ring_out_data[1]``,
   below release 1.5's listed +0.255 ns), and the symbol inputs' hold to
   +0.125 ns, so the pad study's symbol case with a data edge 0.5 ns
   slower went to -0.020 ns (+0.131 ns in release 1.5). Crossings failed
   on the scan chains' new last flops.

   The ring output's path showed the cause: the ECO had measured the
   stagger of ``ring_out_data[1]`` and ``[14]`` at 2.852 and 2.855 ns (slow,
   early data against the late clock), but at sign-off their pads' ``c2p``
   arrivals lay 0.172 ns apart, from the wires and loads of the stagger
   chain after legalisation and routing, which the ECO does not see. At
   the start of the second setup repair, on the extracted routes, the flow
   read ``ring_out_data[1]`` at +0.167 ns and ``[9]`` at +0.214 ns, against
   sign-off's +0.170 and +0.215 ns.

2. The fix (0247eca): the second setup repair reads every link output's
   setup on the routed wires and swaps stagger cells for shorter ones
   below a floor (ring 0.26 ns), and the ECO's hold repair holds the
   symbol inputs to 0.3 ns. The first run of it stopped with ODB-0368 (a
   stagger cell is kept from changes, and the swap must lift that
   first); the second swapped one ``sg13g2_dlygate4sd3_1`` for an
   ``sd2`` in each of ``ring_out_data[1]`` and ``[9]``. Sign-off: ring
   outputs +0.300 ns (``ring_out_data[12]``), ring inputs unchanged, symbol
   inputs +2.073 / +0.316 ns; the pad study's symbol case +0.171 ns. With
   the crossing list naming the new chain ends (489d8e3) crossings
   passed. ``make ssn`` passed (quiet lines 0.409 V east, 0.379 V south)
   and ``make ssn-slow`` passed, as did exceptions, output paths, port
   clocks, scan resets and the forwarded duty cycle on this layout.

The release run
---------------

One whole run on a clean clone of commit 45c1019, beside the locked
limits (``make signoff THREADS=8``, ``build/`` an empty link to a new
folder under ``/var/cache``), from 03:11 to 03:57 UTC on 15 cores, with
the trial's switching check sharing the machine for its first minutes.
Its final.def is the same file as trial 2's (sha256 70353b17...).

Verdict: ``SIGNOFF OPEN furth (not signed off): 28 passed; open: routing;
not applicable: frozen, rebuilt, levels, faults, record``. Routing is open
on its listed ``tool:`` row alone (the 91 ports on their bond pads); DRC
with the kit's extra rules (1,243 s) and LVS passed. The own checks
(``build/signoff/summary.txt``):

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
in release 1.5's run. Each own check's bad input failed as required. The
faults step ran the seven cases on 45c1019, release 1.4's four on
38975d9 and release 1.5's three on 4f4af07 (each failing there) and
cut_symbol_mark on mutant 101 (failing). ``make handoff THREADS=8`` and
``make picture-final`` ran afterwards on the same build (12 views).

Timing
~~~~~~

Sign-off's slack (``build/signoff/furth/report.json`` and the timing
reports) and ``make ring-pad-study`` on the same layout, in ns:

==========================================  ============  ============  ============  ============
case                                        ring setup    ring hold     symbol setup  symbol hold
==========================================  ============  ============  ============  ============
sign-off, slow corner                       +0.239        +0.126        +2.073        +0.664
sign-off, typical corner                    +0.452        +0.073        n/a           n/a
sign-off, fast corner                       +0.562        +0.056        +3.124        +0.316
study, slow, measured clock edge            +0.399        +0.126        n/a           n/a
study, slow, data edge 0.5 ns slower        +0.239        +0.043        +2.073        +0.581
study, slow, data edge far slower           +0.239        -0.229        n/a           n/a
study, fast, data edge 0.5 ns slower        +0.562        -0.089        +3.124        +0.171
study, fast, data edge far slower           +0.562        -0.503        +3.124        -0.243
release 1.5, sign-off                       +0.112        +0.007        +1.902        +0.276
release 1.5, study, fast, 0.5 ns / far      n/a           -0.138 /      n/a           +0.131 /
                                                          -0.552                      -0.283
==========================================  ============  ============  ============  ============

The worst ring paths are ``ring_in_data[21]`` (setup) and
``ring_in_data[3]`` (hold), into their port registers. The symbol
columns' sign-off rows come from the pad study's as-constrained cases,
which equal sign-off; typical-corner symbol figures were not read.

==========================================  ==========================  ==========================
item                                        release 1.6 (45c1019)       release 1.5 (4f4af07)
==========================================  ==========================  ==========================
ring store side, slow                       +1.160                      +1.302
symbol store side, slow                     +3.481                      +3.405
minimum pulse width, slow                   +0.294 (ring store A_CLK)   +0.307
ring outputs, setup slow / hold fast        +0.300 / +0.197             +0.255 / +0.219
symbol outputs, setup slow / hold fast      +0.880 / +0.313             +0.699 / +0.323
shift, setup / hold                         +3.090 / +0.081             +2.361 / +0.090
input requirement at the pins, ring         5.489 / -0.056              5.616 / -0.007
input requirement at the pins, symbol       5.355 / -0.316              5.526 / -0.276
ring_out_clk high time, slow                -1.884 to +0.509            -1.883 to +0.485
==========================================  ==========================  ==========================

The store-side figures of release 1.6 come from a timing session of our
own on the release layout with sign-off's slow parasitics
(``scripts/load_layout.tcl``, ``find_timing_paths`` to the stores' port A
pins, func constraints); release 1.5's record does not say how its
figures were read, so the two rows may not compare exactly.

Cells, power and switching
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================  ==========================
item                                   release 1.6 (45c1019)       release 1.5 (4f4af07)
=====================================  ==========================  ==========================
cells after synthesis (logic)          30,793 (28,647)             30,803 (28,648)
registers                              3,956                       3,940
cells placed, area, utilization        37,287, 563,153 um2, 58.0%  37,536, 567,653 um2, 58.4%
cells on the link output paths         213 delay, 82 buffers, 6    202 delay, 81 buffers, 6
                                       shaper gates                shaper gates
signal nets, wire length               37,928, 2.79 m              38,174, 2.80 m
power on the workload (pads)           48.92 mW (31.41)            49.60 mW (32.38)
static drop, grid current              0.24%, 0.213 of the limit   0.24%, 0.216 of the limit
switching, fast and typical (quiet     0.409 V east (fast, 5 pF,   0.394 V east, 0.367 V
lines, limit 0.453 V)                  6.5 nH), 0.379 V south      south
                                       (fast, 10 pF, 6.5 nH)
switching, slow corner, both edges     24 of 24 decks, +0.328 V    24 of 24, +0.330 V
scan chains                            4 of 989 flops              4 of 985
=====================================  ==========================  ==========================

Mutants
~~~~~~~

Sign-off's mutant check passed (96.7% of the full draw, 85% of the
control draw) with four survivors: mutant 22 of the full draw (killed by
``make sim-rx-mutant-22``), control mutant 100 (``u_mark_sync`` inverted in
the ring store, proved invisible by ``make miter-98``), control mutant 109
(the ring receiver's ``slot_begin`` on every beat written, numbered 107 in
release 1.5's draw, proved invisible by ``make miter-107``), and the new
control mutant 101, ``!base_ok_q`` inverted in ``sym_store``'s owed flag, so
that a symbol cut by RESET.core before its base is not seen as cut:
cut_symbol_mark fails on it (``make sim-faults-mutant-101``). The locked
bench leaves two lines of the new record uncovered (``sym_store.sv`` 161
and 162, the cut), which only the fault bench reaches.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The fault cases run one ``D`` (6), one LANES (8), one DSP lag (20
  tones) and one set of reset times each; a DSP that leads its strobe
  across a held strobe, a receiver reset during the preamble or tone 0,
  a ring receiver reset and the 8,192-cycle edge of the window are not
  run.
- The ring store was checked for the cause by reasoning over its RTL and
  the specification; no case drives its form of the fault.
- The stagger's floor reads the flow's own extraction; on this layout it
  matched sign-off within 5 ps, which is not a rule.
- The ring outputs meet +0.3 ns with 0.05 ps to spare; their hold fell
  from +0.219 to +0.197 ns.
- The weaknesses listed in the README (Open) were found by reasoning or by
  probe runs and were not simulated on the chip.
