Release 1.5: mends of marks, reads and overflow flags
=====================================================

Release 1.5 mends four faults of release 1.4's RTL: a symbol lost when
RESET.core was released after the DSP had sent the next symbol's tone 0,
a LANES = 6 or 7 command read of an east bank in use that waited
thousands of cycles, two overflow flags that stayed clear while a unit in
use was overwritten, and a crossing waiver whose reason named RESET. The
constraints, the flow and its settings are release 1.4's, so the new
layout differs only where the netlist does.

Faults and tests
----------------

Each fault got a case in the new fault bench (``tests/faults``, ``make
sim-faults``), written from the specification and the fault reports, not
from the RTL, and each case fails on release 1.4's RTL (``make
sim-faults-release-1.4``, which takes that RTL from git). On the RTL of
4f4af07 (run in ``make ci`` on the main working tree):

=================  ===================================================================  =====================
case               release 1.4 (38975d9)                                                4f4af07
=================  ===================================================================  =====================
core_reset_mark    BENCH FAIL: symbol 2 sent nothing on ring_out in the 200 cycles      BENCH PASS
                   after its strobe
coef_read_lanes6   BENCH FAIL: coefficient read of 2448 in slot 282 (east bank 0,       BENCH PASS
                   read every cycle): coef_busy still high 3077 cycles after the
                   command
sym_overflow       BENCH FAIL: STATUS[6:0] is 0000000, expected 0000010 (after          BENCH PASS
                   symbol 2, each tone t starting in slot t+3D-128)
ring_overflow      BENCH FAIL: STATUS[6:0] is 0000000, expected 0000001 (after          BENCH PASS
                   symbol 2, whose ring slot 732 began before ring slot 690 was read)
=================  ===================================================================  =====================

The overflow cases each run a control first, a sender that starts every
unit just inside the store's reach, which must leave STATUS clear and the
outputs exact; both controls pass on both releases. The receiver test
(``make sim-rx``) checks the new half counts: 72 ring slots, 262 tones,
1,674 store writes and 23 stops on 4f4af07, and release 1.4's receivers
fail it at slot 0 beat 0.

For the coefficient read the mend was also measured on a throw-away bench
of the scheduler and coefficient store (not kept): on release 1.4 reads in
the reported position waited 1,389 to 6,057 cycles at D = 3, 6 and 10 with
LANES = 6 and 7, and on the mended store 17 cycles, with at most 13
enabled cycles and one dropped cycle before the access, over about 3,200 to
4,300 random commands a run (six seeds for each LANES) with no word or
read-data error. A formal equivalence of the coefficient store at LANES =
8 against release 1.4's proved it unchanged, and its LANES = 8 netlist is
the same file.

Trial layout
------------

Before the release run the flow ran once on the working tree with the
mended RTL (``make gds THREADS=8`` into ``build/``, then ``signoff run
signoff/furth.toml --only slack,electrical,crossings,clocks``). Timing,
electrical and clocks passed (setup +0.112 ns, hold +0.007 ns). Crossings
failed on one entry:

::

    FAIL  crossings    10 of 12 items passed, 28 s
            fail unlisted/func: 3 crossings with no [[crossing]] entry:
            u_core.u_ring_rx.count_addr[3] (ring_in_clk) to scan_out[1] (clk),
            u_core.u_spi.u_shift.bit_count[0] (spi_sclk) to scan_out[0] (clk),
            u_core.u_sym_rx.beat_count[3] (sym_in_clk) to scan_out[2] (clk).

The new netlist moves the scan chains' last flops, and the crossing list
names them (release 1.4 run record). With the three new names the check
passed (12 of 12), and that change went into the release commit. The
release run's final.def is the same file as the trial's (sha256
24591eb0...), since both ran at eight threads from the same netlist.

The release run
---------------

One whole run on a clean clone of commit 4f4af07, beside the locked
limits (``make signoff THREADS=8``, ``build/`` an empty link to a new
folder under ``/var/cache``), from 23:11 to 01:45 UTC on 15 cores, with other runs sharing the
machine for its first hour.

Verdict: ``SIGNOFF OPEN furth (not signed off): 28 passed; open: routing;
not applicable: frozen, rebuilt, levels, faults, record``. Routing is open
on its listed ``tool:`` row alone (the 91 ports on their bond pads). DRC
with the kit's extra rules passed (the check ended 4,088 s into the run),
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

``make pad-delay`` fails as it must (a listed miss), and its bad case was
rejected as required. Each own check's bad input failed as required.

Timing
~~~~~~

Sign-off's slack (``build/signoff/furth/timing``, worst path of each
group, and the pinout's per-pad figures from the same parasitics) and
``make ring-pad-study`` on the same layout, in ns:

==========================================  ============  ============  ============  ============
case                                        ring setup    ring hold     symbol setup  symbol hold
==========================================  ============  ============  ============  ============
sign-off, slow corner                       +0.112        +0.057        +1.902        +0.770
sign-off, typical corner                    +0.375        +0.013        +2.710        n/a
sign-off, fast corner                       +0.517        +0.007        +3.137        +0.276
study, slow, measured clock edge            +0.272        +0.057        n/a           n/a
study, slow, data edge 0.5 ns slower        +0.112        -0.026        +1.902        +0.687
study, slow, data edge far slower           +0.112        -0.298        n/a           n/a
study, fast, data edge 0.5 ns slower        +0.517        -0.138        +3.137        +0.131
study, fast, data edge far slower           +0.517        -0.552        +3.137        -0.283
release 1.4, sign-off                       +0.060        +0.015        +1.699        +0.316
==========================================  ============  ============  ============  ============

The worst ring paths are ``ring_in_data[20]`` (setup) and
``ring_in_data[4]`` (hold), both into their port registers. The typical
corner's symbol hold was not among the paths that sign-off's report
lists, so it is not given.

==========================================  ==========================  ==========================
item                                        release 1.5 (4f4af07)       release 1.4 (38975d9)
==========================================  ==========================  ==========================
ring store side (rising to falling), slow   +1.302                      +1.449
symbol store side, slow                     +3.405                      +3.556
minimum pulse width, slow                   +0.307 (ring store A_CLK)   +0.306
ring outputs, setup slow / hold fast        +0.255 / +0.219             +0.250 / +0.203
symbol outputs, setup slow / hold fast      +0.699 / +0.323             +0.655 / +0.335
shift, setup / hold                         +2.361 / +0.090             +2.978 / +0.085
input requirement at the pins, ring         5.616 / -0.007              5.668 / -0.015
input requirement at the pins, symbol       5.526 / -0.276              5.729 / -0.316
ring_out_clk high time, slow                -1.883 to +0.485            -1.876 to +0.549
==========================================  ==========================  ==========================

Cells, power and switching
~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==========================  ==========================
item                                   release 1.5 (4f4af07)       release 1.4 (38975d9)
=====================================  ==========================  ==========================
cells after synthesis (logic)          30,803 (28,648)             30,760 (28,628)
registers                              3,940                       3,935
cells placed, area, utilization        37,536, 567,653 um2, 58.4%  37,845, 569,809 um2, 58.7%
cells on the link output paths         202 delay, 81 buffers, 6    212 delay, 74 buffers, 6
                                       shaper gates                shaper gates
signal nets, wire length               38,174, 2.80 m              38,396, 2.83 m
power on the workload (pads)           49.60 mW (32.38)            50.51 mW (33.11)
static drop, grid current              0.24%, 0.216 of the limit   0.26%, 0.139
switching, fast and typical (quiet      0.394 V east (fast, 10 pF,  0.415 V east, 0.377 V
lines, limit 0.453 V)                  6.5 nH), 0.367 V south      south
                                       (fast, 5 pF, 6.5 nH)
switching, slow corner, both edges     24 of 24 decks, +0.330 V    24 of 24, +0.326 V
=====================================  ==========================  ==========================

Mutants
~~~~~~~

Sign-off's mutant check passed (96.7% of the full draw, 90% of the
control draw) with three survivors: mutant 22 of the full draw (the ring
store's clock cell fed the inverted clock, killed by ``make
sim-rx-mutant-22``), control mutant 100 (release 1.4's 99, ``u_mark_sync``
inverted in the ring store, proved invisible by ``make miter-98``), and a
new control mutant 107, which holds the beat-index test of the ring
receiver's ``slot_begin`` at 1. The last reloads the low bit of the half
count with the value it already holds, and ``make miter-107`` (added after
the release commit) proves that no output of the ring receiver can
differ; its visible variant ends in a counterexample in step 3
(tb/README.rst, Surviving mutants).

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The fault bench runs each case at one ``D`` and one LANES; the LANES =
  6 and 7 coefficient store was not laid out or timed, since the chip is
  built with LANES = 8.
- The weaknesses listed in the README (Open) were found by reasoning or
  by probe runs and were not simulated on the chip.
