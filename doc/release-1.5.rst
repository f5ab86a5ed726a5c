Furth-VP release 1.5
====================

Release 1.5 mends four faults of release 1.4's RTL and signs the chip off
again on a new implementation in the same outline. The release is commit
4f4af07. Nothing else changes: the constraints, the flow and its settings
are release 1.4's.

What changed
------------

- A symbol was lost when RESET.core was released after the DSP had sent
  the next symbol's tone 0: the mark record was reset with the datapath
  and counted that mark as used. The mark toggle's synchronizer and the
  record of unused marks in both stores now take the chip reset alone
  (``core_rst_n``), and only the store's receiver reset, a symbol that
  takes the mark or, on the ring, the strobe clears them (specification,
  Symbol link and store, Ring link and store, Resets).
- With LANES = 6 or 7 a command read of an east bank that the column
  reads in every cycle waited until the group's tones left the bank, up
  to thousands of cycles. The read is now carried out in the dropped
  cycle, with a spare register standing in for the read register's word
  (specification, Writes and reads from SPI). The LANES = 8 netlist of the
  coefficient store is unchanged.
- Both overflow flags compared finished units only, so a tone or ring
  slot that overwrote a unit still in use went unflagged. The receivers'
  Gray counts now count half units (a step at the unit's first word and
  one at its last), and the stores compare begun units with the oldest
  unit still in use, which on the ring includes the slot whose last beats
  are still being read (specification, the two flags' definitions).
- The crossing list's waiver for the ``clk`` reset synchronizer names
  ``rst_n`` alone, and its scan-out entry names the new chains' last
  flops.
- The sign-off limits plan the requirements' 32,000 cells, so the size
  check allows 48,000.
- Tests: the fault bench (``make sim-faults``, tests/faults/README.rst)
  with one case for each fault and controls inside the stores' reach,
  every case failing on release 1.4's RTL (``make
  sim-faults-release-1.4``), and the receiver test brought to the half
  counts.
- Documents: the specification and interface notes close the gaps that a
  reader had to guess (the enable's three cycles at slot ``D``, the
  stores' reach, the synchronizer's three-cycle stall, ``spi_cs_n``'s
  high time, the address wrap, reset values, which mark a symbol takes,
  when the flags are judged after resets, and what RESET.core does to a
  clear or a command).

Sign-off verdict
----------------

One whole run on a clean clone of commit 4f4af07 (``make signoff
THREADS=8``, ``build/`` an empty link, beside the locked limits): SIGNOFF
OPEN, not signed off. 28 checks passed, among them DRC with the kit's
extra rules, LVS, crossings, electrical, clocks, sdc, constrained,
exceptions, size against the new 48,000-cell bound and timing in func and
shift at three corners (setup +0.112 ns, hold +0.007 ns), and routing is
open on its listed row (the check counts the 91 ports on their bond pads
as signal nets above Metal5), tried again with the same result. The run's
own checks all passed, the fault bench and the switching check among
them, except ``make pad-delay``, a listed miss. ``make handoff``, the
picture and the pinout come from the run's build. The layout is the same
file as that of a trial run of the same RTL on the working tree (final.def
sha256 24591eb0...), which had shown the one change that the new layout
needed first: the scan chains end on other flops, which the crossing list
now names.

Targets of the release
----------------------

Figures are sign-off's and the run's own checks on 4f4af07's layout.

=====================================  ==================================  ==========================
target                                 release 1.5 (4f4af07)               release 1.4 (38975d9)
=====================================  ==================================  ==========================
the four faults (fault bench)          4 of 4 cases pass                   4 of 4 fail
size against the locked plan           28,648 logic cells, at most 48,000  28,628, at most 96,000
                                       (32,000 planned)                    (64,000)
ring inputs, setup, slow, slowest      +0.112 ns: MISSED                   +0.060 ns: MISSED
edges (target +0.3)
ring inputs, hold, fastest edges       +0.007 ns (fast), +0.057 (slow)     +0.015 ns, +0.073
symbol inputs, setup / hold            +1.902 / +0.276 ns                  +1.699 / +0.316 ns
store side, with the duty cycle        ring +1.302 ns, symbol +3.405 ns    ring +1.449, symbol +3.556
                                       (slow)
pulse widths at the shortened half     +0.307 ns (ring store, slow)        +0.306 ns
pad study, cases the card allows       ring hold -0.138 ns (fast) with a   -0.130 ns: listed
                                       data edge 0.5 ns slower: listed
input requirements at the pins         ring 5.616 / -0.007 ns, symbol      ring 5.668 / -0.015,
                                       5.526 / -0.276 ns                   symbol 5.729 / -0.316
link outputs, setup, slow (target      +0.255 ns (ring): MISSED; +0.699    +0.250: MISSED; +0.655
+0.3)                                  ns (symbol)
link outputs, hold, fast               +0.219 / +0.323 ns                  +0.203 / +0.335 ns
switching, fast and typical            pass; quiet lines 0.394 V east,     0.415 V, 0.377 V
                                       0.367 V south (limit 0.453 V)
switching, slow corner, both edges     24 of 24 decks, +0.330 V of margin  +0.326 V
cells on the link output paths         202 delay cells, 81 buffers, 6      212, 74, 6
                                       shaper gates
setup / hold, func and shift, three    +0.112 / +0.007 ns                  +0.060 / +0.015 ns
corners
power on the workload                  49.60 mW (pads 32.38 mW)            50.51 mW (33.11 mW)
static drop, grid current              0.24%, 0.216 of the limit           0.26%, 0.139
scan chains                            4 of 985 flops, shift through       984, 984, 984, 983; the
                                       every flop with the functional      same
                                       inputs toggling
cells, final utilization               37,536 placed, 567,653 um2, 58.4%   37,845, 569,809 um2, 58.7%
DRC and LVS                            clean, extra rules too              clean, extra rules too
=====================================  ==================================  ==========================

Open
----

The README (Open) lists what stays open. New in this release: sign-off's
surviving control mutant 107, which ``make miter-107`` proves invisible
(added after the release commit), and the weaknesses found while mending
the faults (a stale tone-0 mark after a strobe that came while the core
was held, a dropped-cycle read that waits for the next enabled cycle, and
the synchronizer's latency at the flags' thresholds). Release 1.4's missed
targets stay missed.
