Furth-VP release 1.1
====================

Release 1.1 is commit 159d546. It is release 1.0 (commit 7714779) with one
pin changed: ``spi_miso`` is a point-to-point output on
``sg13g2_IOPadOut16mA``, driven at all times, and the card gives each chip
its own MISO line. Everything else on the die is release 1.0's routed
layout, unchanged.

What changed
------------

- Specification, interface and integration notes: each chip drives its own
  MISO line; the pin's value in every state, in priority order (interface
  notes, SPI); what the card and a master built for the shared line of
  release 1.0 must change (integration notes, Board loads). The reason is
  sign-off's electrical report on release 1.0, where the three-state pad
  saw 10.25 pF and the kit characterizes no enable-capable pad beyond
  10 pF. The change was reviewed before it was built
  (``doc/design_review.rst``, T1 to T12).
- RTL: the enable and its port are removed, and the pad is
  ``sg13g2_IOPadOut16mA``. The frozen RTL of release 1.0 stays in
  ``rtl/``; the change is ``eco/spi_miso_rtl.patch``, which make applies
  to a copy of the project (``build/eco/src``).
- Bench: a four-state test of the pin across reset, around transactions
  and in test mode (``make miso-x``, with two broken copies that must
  fail), and a deselect check in every run of the bench
  (``eco/spi_miso_tests.patch``; verification notes, SPI data out).
  Coverage, mutants and the gate-level bench ran again.
- Layout: a functional ECO on release 1.0's routed database
  (``flow/eco_spi_miso.tcl``). It makes the pad again as
  ``sg13g2_IOPadOut16mA`` in its own place, removes the enable net, the
  inverter that drove it and a buffer that fed only the inverter, routes
  the touched nets incrementally, fills the two cells' sites, and the GDS
  is streamed, sealed and filled as before. Nothing else moved.

``make signoff`` rebuilds release 1.0's layout from the frozen files,
checks its final DEF against release 1.0's, runs the ECO, and signs off
release 1.1 with ``signoff/furth_eco.toml``, whose ``[frozen]`` table keeps
placement, the clock tree, pins, ports and the outline. The full flow from
RTL (``make place``, ``make ci``) still builds release 1.0's design, for
the next full implementation, which would take the patches into ``rtl/``
and ``tb/``.

Sign-off verdict
----------------

One whole run on a clean checkout of commit 159d546 (``make signoff
THREADS=8``, ``build/`` an empty link): SIGNOFF OPEN, not signed off. 29
checks passed, among them electrical (no longer open), frozen, timing in
func and shift at three corners (setup +0.088 ns, hold +0.092 ns), DRC and
LVS. The count includes the lock check, which applies only where the
locked limits stand beside the checkout (28 on a bare checkout). One check
is open on a listed row:

=========================  ================================================
row                        figure and cause
=========================  ================================================
routing: top_layer         tool: the check counts the 91 ports on their
                           bond pads (TopMetal2) as signal nets above
                           Metal5; no routed signal wire is above Metal5
                           (``make check-signal-layers``). Tried again in
                           this run, with the same result.
=========================  ================================================

The frozen check's figures: 0 cells added, 2 removed, 1 resized (the pad),
0 moved, 3 nets rerouted, each within the ECO's own targets. Every own
check passed in the same run. The figures before and after are in
``runs/release_1_1.rst``, and ``runs/signoff.csv`` holds this run's.

Delivered
---------

- ``make handoff`` writes release 1.1's views from the ECO's layout (GDS,
  abstract LEF, Liberty and SPEF for three corners, netlists, SDC for func
  and shift). They were made on the run's build at the same commit.
- ``doc/pinout.rst`` is generated from the same run, with ``spi_miso`` on
  ``sg13g2_IOPadOut16mA``.

Open and not run
----------------

- The routing tool row above.
- The switching check's margin and the other open items of release 1.0
  stand as they were (README, Open); the ECO changed nothing on the east
  edge.
- From the review of this change: ``spi_miso`` as a victim or aggressor in
  the switching check, the pad's edges into light loads and the supply
  sequence were not simulated (T6 to T8).
- The kit's extra DRC rules and the stricter antenna deck did not run on
  this GDS.

Release 1.0's note (``doc/release-1.0.rst``) stands for that release.
