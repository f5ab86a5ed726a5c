Furth-VP release 1.2
====================

Release 1.2 is commit 2112723. It is release 1.1's function (commit
159d546) built again from RTL in release 1.1's outline, with the output
stage of both links designed for margin in timing and switching noise.
``rtl/``, ``tb/`` and ``tests/`` now hold release 1.1's RTL and tests, the
patches of that release folded in, and every build starts from them.

What changed
------------

- Plan first (specification, Output stage, Stagger, Series resistors,
  Budgets, Supply pads; integration notes, Board loads, Switching noise and
  package; interface notes, Pins; floorplan notes, Output stage;
  constraints notes, Link outputs). A reviewer with only the requirements,
  the changed plan and the kit's Liberty rejected the first stagger; its
  eight findings and our responses are R15-1 to R15-8 in the design
  review.
- Output stage: every link output's register, and each forwarded clock's
  gate, stands in the free rows nearest its pad, with an ``sg13g2_buf_8``
  that drives the wire to the pad. Every output uses
  ``sg13g2_IOPadOut16mA``.
- Stagger: the ring's outputs leave in two groups (0.62 and 1.36 ns after
  ``ring_out_clk`` at the pads' inputs, fast corner) and the symbol link's
  in three between and after them (0.99, 1.485 and 1.98 ns). Hold sets
  the first group and sign-off's setup the last.
- Hold repair of the link outputs: the flow's multi-corner repair leaves
  them alone, and their hold comes from the stagger, measured one corner
  at a time. The symbol outputs carry no hold-repair cells.
- Routed repair: it reads each corner's parasitics scaled as sign-off
  scales them and repairs setup first, which a trial layout needed.
- Board: each link output needs a 33 ohm series resistor at the chip's
  pin, data and clock lines of a link matched within 1 pF, and at least
  4 pF (ring) or 2 pF (symbol link) of load.
- Switching check (``make ssn``): both output edges, a quiet line beside
  each forwarded clock and each clock as a victim, board loads as trace
  plus receiver pin, each link's lightest load, 5 pF and 10 pF, bonds of
  5 and 6.5 nH, fast and typical corners.
- Pinout: each link output's window against its forwarded clock at the
  link's lightest load and at 10 pF. ``make output-paths`` counts the
  cells between each link pad and its register.
- Mutant 98: its miter is kept (``make miter-98``, and ``make
  miter-98-visible`` on a mutant that a pin can see).
- Sign-off's DRC runs the kit's extra rules.
- Releases 1.0 and 1.1 build from their own commits (README).

Sign-off verdict
----------------

One whole run on a clean checkout of commit 2112723 (``make signoff
THREADS=8``, ``build/`` an empty link, beside the locked limits): SIGNOFF
OPEN, not signed off. 28 checks passed, among them DRC with the kit's
extra rules, LVS, electrical and timing in func and shift at three
corners (setup +0.235 ns, hold +0.090 ns). One check is open on a listed
row:

=========================  ================================================
row                        figure and cause
=========================  ================================================
routing: top_layer         tool: the check counts the 91 ports on their
                           bond pads (TopMetal2) as signal nets above
                           Metal5; no routed signal wire is above Metal5
                           (``make check-signal-layers``)
=========================  ================================================

Every own check passed in the same run but the switching check, which
ended in an error: five of its 120 decks stalled in the simulator. With a
fourth solver try added (commit 4f2acb2), ``make ssn ssn-bad`` ran again on
the same build at commit 7856ea2 and passed in 120 of 120 runs, its bad
input failing as it must (``runs/release_1_2.rst``). The hand-off
views (``make handoff``), the pinout and the picture come from the same
build.

Targets of the release
----------------------

=====================================  ==================================  ==========================
target                                 release 1.2                         release 1.1
=====================================  ==================================  ==========================
link outputs' setup, slow, +0.3 ns     +0.415 ns (ring), +0.619 ns         +0.088 ns (ring)
                                       (symbol)
link outputs' hold, every corner       +0.103 ns at worst (ring, fast)     +0.144 ns
switching, both edges, all cases       pass in 120 of 120 runs; worst      east only; fails at 6.5 nH
                                       0.388 V east, 0.399 V south         or 5 pF
                                       against 0.453 V
cells on the link output paths         144 delay, 168 buffers (38 pad      150 delay, 129 buffers and
                                       buffers, 130 fine steps); no hold   inverters, hold repair on
                                       repair                              the symbol outputs
power on the workload                  50.10 mW                            48.57 mW
setup and hold, func and shift, three  +0.235 / +0.090 ns                  +0.088 / +0.092 ns
corners
core and die                           the same outline                    (outline of the freeze)
static drop, grid current              0.26%, 0.229 of the limit           0.25%, 0.132
scan chains                            4, every flop, shift passes         the same
DRC and LVS                            clean, extra rules too              clean, main rules
cells, final utilization               37,396 placed, 564,351 um2, 58.1%   38,179, 575,007 um2, 59.2%
=====================================  ==================================  ==========================

Board rules that come with this release
---------------------------------------

- A 33 ohm series resistor at the chip's pin on every ring and symbol
  output, the forwarded clocks included.
- Each link's data and frame lines matched to their forwarded clock's
  load within 1 pF, and at least 4 pF (ring) or 2 pF (symbol link).
- The customer has not confirmed these; the interface and integration
  notes state them.

Open
----

- Routing, top layer (tool), as above.
- The link inputs' timing holds for edges of 2 ns or faster at the pins;
  with 3.5 ns edges the ring inputs' setup slack was -0.435 ns on a trial
  layout (design review, R15-4).
- The switching results rest on the assumed package, board model and
  margin, and on the board rules above; the slow corner and the clocks'
  falling edges were not run.
- The stagger's fine steps use up to seven ``sg13g2_buf_1`` on one output.
- The older open items stand as the README lists them.

RTL since the freeze
--------------------

The RTL was frozen at commit c2d0630 with the outline of the first full
pass, and the outline is now fixed in the flow's settings (core 2,053.44 x
2,056.32 um, die 2,910 x 2,910 um, ``doc/floorplan.rst``), so a netlist
change moves the utilization and never the outline. The RTL changed three
times after the freeze, each for a failing test or a review, and each ran
the bench, coverage, mutants and equivalence again in the release run:

- e8484c8: a symbol waits 8,192 cycles at most for its tone-0 mark, so
  that a lost mark no longer makes every later symbol take its
  successor's mark (``runs/second_review.rst``).
- b4c05db: a slot-0 ring mark still unused at the strobe is dropped, so
  that the symbol after one that never reached slot ``D`` realigns to its
  own upstream mark.
- b8314d1: the supply pad instances of ``furth_chip`` changed kind and
  place for the east edge's switching (specification, Supply pads); no
  logic changed.

Release 1.1 changed the RTL once more, by a patch applied to a copy of
the project: ``spi_miso``'s enable was removed and the pin put on
``sg13g2_IOPadOut16mA``. Release 1.2 folds that patch and its test patch
into ``rtl/``, ``tb/`` and ``tests/`` (commit 0e177df), whose bench files
equal the locked ones. Release 1.2 changes no RTL beyond that; its output
stage is the layout's. Release 1.3 changes no RTL either. This section
stood in the README until release 1.2.
