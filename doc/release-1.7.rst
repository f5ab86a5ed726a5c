Furth-VP release 1.7
====================

Release 1.7 makes the symbol store's tone-0 mark rule one rule for every
strobe, which mends two inputs in which release 1.6 still let a symbol
take an earlier symbol's mark, and signs the chip off again on a new
implementation in the same outline. The release is commit 0d0eecc.

What changed
------------

- RTL: a mark that arrives in the 8,192 cycles after a strobe belongs to
  that strobe's symbol, and a later one to the next strobe's. A symbol
  takes only a mark of its own strobe, and each strobe drops what is left
  unused of the previous strobe's marks, whatever became of that symbol
  (specification, Symbol link and store, Resets). Release 1.6 dropped
  marks only for a listed set of symbols that could not take one, so a
  start that a clear held and RESET.core then dropped, and a DSP that sent
  a symbol again inside a symbol that already had its base, left a mark
  that the next symbol took; after a DSP stop a whole symbol came out
  wrong with no flag. ``sym_store`` keeps one register that says whether
  the unused mark belongs to the last strobe, in place of its owed,
  unable and strobe-missed logic.
- Layout: the routed repair has a hold mode for the ring inputs, which
  adds small buffers to each bit while its own setup, read afresh in the
  functional mode before each buffer, stays above a floor of 0.25 ns
  (layout notes, Routed repair). Without it the new layout left the pad
  study's ring hold case under its listed figure.
- Crossing list: the scan chains' last flops of the new layout.
- Tests: dropped_start_mark and restart_mark in the fault bench, each
  failing on release 1.6's RTL (``make sim-faults-release-1.6``). ``make
  sim-faults-mutant-101`` now makes release 1.6's mutant from release
  1.6's RTL, since the register it inverts is gone.

Sign-off verdict
----------------

One whole run on a clean clone of commit 0d0eecc (``make signoff
THREADS=8``, ``build/`` an empty link, beside the locked limits), 05:39
to 06:21 UTC: SIGNOFF OPEN, not signed off. 28 checks passed, among them
DRC with the kit's extra rules, LVS, crossings, electrical, clocks, sdc,
constrained, exceptions, size and timing in func and shift at three
corners (setup +0.148 ns, hold +0.027 ns), and routing is open on its
listed row (the check counts the 91 ports on their bond pads as signal
nets above Metal5), tried again with the same result. The run's own
checks all passed, the fault bench and the switching check among them,
except ``make pad-delay``, a listed miss. Its final.def is the same file
as that of the last trial layout on the working tree (sha256
fd461f07...). ``runs/release_1_7.rst`` is the run record.

Targets of the release
----------------------

Figures are sign-off's and the run's own checks on 0d0eecc's layout.

=====================================  ==================================  ==========================
target                                 release 1.7 (0d0eecc)               release 1.6 (45c1019)
=====================================  ==================================  ==========================
the fault of release 1.6 (fault        2 of 2 cases pass; both fail on     (faults of 1.5: 3 of 3)
bench)                                 1.6
pad study, ring hold with a data       -0.118 ns (fast): MISSED, listed;   -0.089 ns: listed
edge 0.5 ns slower (target 0 or        not below the listed -0.130
more)
pad study, ring hold with the slowest  -0.532 ns (fast): not below the     -0.503 ns
data edge                              listed -0.544
pad study, symbol link, 0.5 ns slower  +0.089 ns (fast)                    +0.171 ns
ring inputs, setup, slow, slowest      +0.148 ns: MISSED, listed; not      +0.239 ns: MISSED
edges (target +0.3)                    below the listed +0.060
ring inputs, hold, fastest edges       +0.027 ns (fast), +0.156 (slow)     +0.056 ns, +0.126
symbol inputs, setup / hold            +1.582 / +0.234 ns                  +2.073 / +0.316 ns
link outputs, setup, slow (target      +0.315 ns (ring, met); +0.668 ns    +0.300 ns (met); +0.880
+0.3)                                  (symbol)
link outputs, hold, fast               +0.207 / +0.325 ns                  +0.197 / +0.313 ns
pulse widths at the shortened half     +0.322 ns (ring store, slow)        +0.294 ns
switching, fast and typical            pass; quiet lines 0.410 V east,     0.409 V, 0.379 V
                                       0.412 V south (limit 0.453 V)
cells on the link output paths         208 delay cells, 72 buffers, 6      213, 82, 6
                                       shaper gates
setup / hold, func and shift, three    +0.148 / +0.027 ns                  +0.239 / +0.056 ns
corners
power on the workload                  50.39 mW (pads 32.71 mW)            48.92 mW (31.41 mW)
cells                                  28,745 logic (30,833 with buffers   28,647 (30,793)
                                       and ties), 37,570 placed, 567,058
                                       um2
scan chains                            989, 989, 989 and 988 flops         4 of 989
DRC and LVS                            clean, extra rules too              clean, extra rules too
=====================================  ==================================  ==========================

Open
----

The README (Open) lists what stays open. The ring inputs' setup target of
release 1.4 stays missed (+0.148 ns against +0.3 ns), and the pad study's
ring hold case stays below zero (-0.118 ns), both listed and both within
the figures with which they were listed. The ring inputs' setup, hold and
the pad study's ring case are all lower than in release 1.6: the new
layout's ring bits have less room, and the repair trades their setup for
hold (release 1.7 run record). The entry on a DSP that sends a symbol
again inside a running symbol is closed.
