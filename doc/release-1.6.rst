Furth-VP release 1.6
====================

Release 1.6 mends one fault of release 1.5's RTL, the tone-0 mark of a
symbol that could not take it, and brings the pad study's ring hold case
back within the figure that release 1.4 listed. It signs the chip off again
on a new implementation in the same outline. The release is commit
45c1019.

What changed
------------

- RTL: a symbol that cannot take its tone-0 mark now uses it up. Since
  release 1.5 the mark record ran on the chip reset alone and only a
  symbol that took a mark, or a receiver reset, cleared it. A strobe while
  RESET.core held the core started no symbol, so its mark stayed unused
  and every later symbol took the previous symbol's mark; after a DSP
  restart that symbol read its tones from the wrong places with no flag.
  The same held for a symbol that RESET.core ended, or that a symbol
  receiver reset made lose its base, before its mark arrived. The strobe's
  synchronizer now runs on the chip reset too, and ``sym_store`` drops the
  mark of such a symbol: the one unused at its strobe or end, and every
  mark that arrives in the 8,192 cycles after its strobe (specification,
  Symbol link and store, Resets). The ring store drops every unused mark
  at each strobe that starts a symbol and its marks come after their
  strobe, so it needed no change.
- Layout: the stagger of the link outputs is checked on the routed wires,
  where a stagger cell is swapped for a shorter one if an output keeps
  less than its floor (ring 0.26 ns, symbol 0.3 ns in the flow's reading).
  The symbol link's inputs get a hold margin of their own, 0.3 ns, in the
  ECO's hold repair (layout notes, Routed repair and Second setup repair).
- Crossing list: the scan chains end on other flops, which the list names,
  ahead of the qualified SPI entry that would otherwise take
  ``request_data[15]`` to ``scan_out[1]``.
- Tests: three fault cases (a strobe while RESET.core holds the core, a
  symbol that RESET.core ends before its lagging mark, a symbol that a
  receiver reset makes lose it), each failing on release 1.5's RTL (``make
  sim-faults-release-1.5``), and ``make sim-faults-mutant-101`` for
  sign-off's new surviving control mutant. After the release commit,
  ``make sim-faults`` also passes ``SIM_SEED`` to the bench as its
  ``+seed`` (default 1, the bench's own).
- Documents: the integration notes no longer ask for a symbol receiver
  reset after a held strobe.

Sign-off verdict
----------------

One whole run on a clean clone of commit 45c1019 (``make signoff
THREADS=8``, ``build/`` an empty link, beside the locked limits), 03:11
to 03:57 UTC: SIGNOFF OPEN, not signed off. 28 checks passed, among them
DRC with the kit's extra rules, LVS, crossings, electrical, clocks, sdc,
constrained, exceptions, size and timing in func and shift at three
corners (setup +0.239 ns, hold +0.056 ns), and routing is open on its
listed row (the check counts the 91 ports on their bond pads as signal
nets above Metal5), tried again with the same result. The run's own
checks all passed, the fault bench and the switching check among them,
except ``make pad-delay``, a listed miss. Its final.def is the same file
as that of the last trial layout on the working tree (sha256
70353b17...). ``runs/release_1_6.rst`` is the run record.

Targets of the release
----------------------

Figures are sign-off's and the run's own checks on 45c1019's layout.

=====================================  ==================================  ==========================
target                                 release 1.6 (45c1019)               release 1.5 (4f4af07)
=====================================  ==================================  ==========================
the fault of release 1.5 (fault        3 of 3 cases pass; all 3 fail on    (faults of 1.4: 4 of 4)
bench)                                 1.5
pad study, ring hold with a data       -0.089 ns (fast): listed, within    -0.138 ns: listed
edge 0.5 ns slower (at least -0.130)   release 1.4's -0.130
pad study, ring hold with the slowest  -0.503 ns (fast), within release    -0.552 ns
data edge (at least -0.544)            1.4's -0.544
pad study, symbol link, 0.5 ns slower  +0.171 ns (fast)                    +0.131 ns
ring inputs, setup, slow, slowest      +0.239 ns: MISSED                   +0.112 ns: MISSED
edges (target +0.3)
ring inputs, hold, fastest edges       +0.056 ns (fast), +0.126 (slow)     +0.007 ns, +0.057
symbol inputs, setup / hold            +2.073 / +0.316 ns                  +1.902 / +0.276 ns
link outputs, setup, slow (target      +0.300 ns (ring, met); +0.880 ns    +0.255 ns: MISSED; +0.699
+0.3)                                  (symbol)
link outputs, hold, fast               +0.197 ns (ring)                    +0.219 / +0.323 ns
pulse widths at the shortened half     +0.294 ns (ring store, slow)        +0.307 ns
switching, fast and typical            pass; quiet lines 0.409 V east,     0.394 V, 0.367 V
                                       0.379 V south (limit 0.453 V)
cells on the link output paths         213 delay cells, 82 buffers, 6      202, 81, 6
                                       shaper gates
setup / hold, func and shift, three    +0.239 / +0.056 ns                  +0.112 / +0.007 ns
corners
power on the workload                  48.92 mW (pads 31.41 mW)            49.60 mW (32.38 mW)
cells                                  28,647 logic (30,793 with buffers   28,648 (30,803)
                                       and ties), 37,287 placed, 563,153
                                       um2
scan chains                            4 of 989 flops                      4 of 985
DRC and LVS                            clean, extra rules too              clean, extra rules too
=====================================  ==================================  ==========================

Open
----

The README (Open) lists what stays open. The ring inputs' setup target of
release 1.4 stays missed (+0.239 ns against +0.3 ns), and the pad study's
ring hold case stays below zero (-0.089 ns), both listed. New: sign-off's
surviving control mutant 101, which ``make sim-faults-mutant-101`` kills.
