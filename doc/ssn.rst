Simultaneous switching of the link outputs
==========================================

The east edge carries the ring link: ``ring_out_data[23:0]``,
``ring_out_frame`` and ``ring_out_clk``, 26 ``sg13g2_IOPadOut16mA`` pads.
The south edge carries the symbol link's outputs, ``sym_out_data[9:0]``,
``sym_out_frame`` and ``sym_out_clk``, 12 more of the same pads beside the
symbol inputs and supply pads. All 25 ring data and frame outputs can
switch at the clk edge at which ``ring_out_clk`` rises, and so can the 11
symbol data and frame outputs. The neighbour counts every edge of a link
clock as a beat, so a clock edge that crosses the receiver's threshold
twice loses the slot alignment, and a quiet line that bounces across the
threshold corrupts a beat. Sign-off does not cover this case.
``scripts/ssn.py`` simulates both edges in one deck with the kit's
transistor-level pads and judges the waveforms at the receivers.

Release 1.0 gathered the I/O supply pads next to the east corners, with
two IOVSS pads on the east edge itself (design review, Reviews of the
east-edge changes). Release 1.2 adds the output stage, the stagger of both
links and the card's series resistors (specification, Transmitters), and
this check's board model, both edges and its case matrix (design review,
Review of the output stage of release 1.2).

Model
-----

Pads and layout
~~~~~~~~~~~~~~~

The check reads the pads from the layout (``--def``): every signal pad on
its port's net, and every supply pad by its cell. Each east output and
each symbol output is the kit's ``sg13g2_IOPadOut16mA`` subcircuit with the
kit's MOS, diode and resistor models of the corner, on the I/O rails at its
slot. The pads' core supply pins (``vdd``, ``vss``) are ideal. Each ``c2p``
input ramps linearly over 0.2 ns, as from a core buffer.

Each edge has a quiet line, one more ``sg13g2_IOPadOut16mA`` on the rails
at a slot next to the link clock, with a board net of its own:

- East: the slot of ``ring_out_data[12]``, next to ``ring_out_clk``.
- South: the symbol output slot nearest to ``sym_out_clk`` in the layout.
  In release 1.1's layout this is ``sym_out_frame``'s, 81 um away, and the
  other neighbour is an IOVSS pad.

A quiet line stands for its link clock while the gate holds it low, and
for any data line that keeps its level.

Edge times
~~~~~~~~~~

Each output's ``c2p`` edge comes at its own arrival at the fast corner,
counted from ``ring_out_clk``'s arrival at its pad's ``c2p``. The arrivals
come from ``scripts/pad_arrivals.tcl``: the earliest path to each ring and
symbol output in func mode, with the forwarded clock's path expanded, on
the layout with sign-off's extracted fast-corner parasitics. ``sym_out_clk`` comes
at its own arrival on the same count. The cases then move all ring and
symbol data edges together by an offset against the clocks.

The typical and slow corners take the same fast-corner arrivals. At the
slow corner the groups really lie further apart, so the fast arrivals
bunch the edges more, which is the harsher case.

Ring rails
~~~~~~~~~~

The I/O supply rails run round the ring through the pad cells, fillers and
corners. Their resistance comes from the kit's I/O cell LEF (the strips of
the ``iovdd`` and ``iovss`` pins that cross the whole cell, the same in
``sg13g2_IOPadOut16mA`` and ``sg13g2_Filler200``) and the sheet resistance
in the platform's technology LEF, with all five layers in parallel: 10.16
mohm of IOVSS rail and 11.54 mohm of IOVDD rail per 81 um pad pitch.

Their inductance is our estimate from the same geometry. Each rail is one
bar: the band of its full-width strips (IOVSS from 7 to 60 um from the
pad's outer edge, IOVDD from 66 to 119 um, each 53 um wide) through the
height of the five layers (11.28 um, from the technology LEF). The ladder
has a node at every east slot, at every other I/O supply pad and at the
four corners, so that each segment lies on one edge, and a node for each
symbol output. Every segment of both rails gets its partial self
inductance and its partial mutual inductance with every other parallel
segment, from the formula for parallel filaments, with the bar's
geometric mean distance (0.2235 times width plus height) for a segment
and the segments of its own rail on the same edge, and the distance
between the bands' centres otherwise. Crossing segments do not couple. A
straight millimetre of rail then has 0.79 nH, with 0.52 nH of mutual
inductance to the other rail beside it; 81 um have 0.026 nH.

This leaves out the thin third IOVSS strip (126 to 134 um) from the
inductance, the other edges' pads' own current and capacitance, and any
path from IOVSS to core VSS through the substrate or the core supply
pads.

Package and board
~~~~~~~~~~~~~~~~~

These are assumptions, for chip integration to confirm (integration notes):

- Every bond (bond wire and package lead), supply or signal, is 5 nH and
  0.15 ohm in series, and every case runs again with 6.5 nH (30% more).
  The project defines no package, and 5 nH is taken as a conservative
  figure for a wire bond and a package lead. There is no mutual inductance
  between bonds.
- Supply bonds end on an ideal board supply (3.6 V in the fast corner,
  3.3 V in the typical and 3.0 V in the slow one) and board ground.
- A board load of L pF on a link is a trace and the receiver's pin. The pin
  is 1 pF at the far end, and the rest, L - 1 pF, is a 50 ohm trace with a
  delay of 50 ohm times (L - 1 pF). The trace is lumped in LC sections of
  0.05 ns at most, one at least. The bond and then the card's 33 ohm
  series resistor (specification, Series resistors) are in series before
  the trace, on every link output and quiet line (``--series-ohms``; 0
  gives the card without them, as a study).
- The criterion's 0.1 V margin stands for what the model leaves out:
  coupling between bonds, the receiver's own ground noise and a real
  board's reflections.

Each case applies one load to each link in the same deck, and a quiet
line takes its link's load. The lightest case is the lightest load on
each link's board.

=========  ============  =============  ======================================
load case  ring outputs  symbol         trace of each
                         outputs
=========  ============  =============  ======================================
lightest   4 pF          2 pF           ring 0.15 ns in 3 sections, symbol
                                        0.05 ns in 1
5pF        5 pF          5 pF           0.2 ns in 4 sections
10pF       10 pF         10 pF          0.45 ns in 9 sections
=========  ============  =============  ======================================

Every section is 2.5 nH and 1 pF.

Receiver thresholds
~~~~~~~~~~~~~~~~~~~

The neighbour receives on ``sg13g2_IOPadIn``. Its input stage runs from the
core supply, so it switches near 0.6 V and not at half the I/O supply. The
kit's I/O notes (SimInputPerformance) give waveforms but no VIL or VIH. In
their SLOW_ROOM plot (10 MHz, 20 ns ramps) ``p2c`` rises with the pad at
about 0.85 V and falls with it at about 0.25 V, which is a trip point near
0.55 V and about 2 ns of delay. The check therefore takes VIL and VIH as the
points of unity gain in a DC sweep of the kit's ``sg13g2_IOPadIn``, in each
corner, and uses the lowest VIL and the highest VIH.

======  ====================  ========  ========
corner  core, I/O, temp       VIL (V)   VIH (V)
======  ====================  ========  ========
fast    1.32 V, 3.6 V, -40 C  0.604     0.616
typ     1.2 V, 3.3 V, 25 C    0.581     0.590
slow    1.08 V, 3.0 V, 125 C  0.553     0.561
used                          0.553     0.616
======  ====================  ========  ========

Cases and criteria
~~~~~~~~~~~~~~~~~~

Each run is one deck with both edges: one corner, one polarity, one clock
edge, one load case, one bond inductance and one offset of the data edges
against the clock edges.

- Corners: fast (``mos_ff``, ``dio_ff``, ``res_bcs``, 1.32 V core, 3.6 V
  I/O, -40 C), where di/dt is highest, typical, and slow (``mos_ss``,
  ``dio_ss``, ``res_wcs``, 1.08 V core, 3.0 V I/O, 125 C), where the
  edges are slowest.
- Polarities: all ring and symbol data outputs fall, with the quiet line
  held low, or all rise, with the quiet line held high.
- Clock edges: both link clocks start low and rise at their edge, or start
  high and fall at it. The data switch at the same offsets in both. In the
  design the data switch after the rising edge and the clock falls half a
  period later, so the falling case is harsher than the chip. The case of
  the design, a whole clock period, is run on its own (below).
- Offsets: -1, -0.5, 0, +0.5 and +1 ns added to every data edge.
- Loads: lightest, 5pF and 10pF (above).
- Bonds: 5 nH and 6.5 nH.

Together these make 360 decks. ``make ssn`` runs release 1.2's 120 of
them (fast and typical corners, rising clocks), and two more targets run
the new cases (below). ``ring_out_clk``'s ``c2p`` moves at 2 ns. At the
fast and typical corners a deck runs, and is judged, to half a period
later (7.714 ns), as in release 1.2. At the slow corner it runs a whole
period, to 13.428 ns, because the pads there take 2.6 ns (1 pF) to 4.1 ns
(9 pF) from ``c2p`` to pad (the kit's slow Liberty), and most data edges
would reach the receivers after half a period. Each edge has two victims,
judged at their loads:

- The link clock (``ring_out_clk``, ``sym_out_clk``) must cross VIL and
  VIH exactly once each, in the direction of its edge, and neither again
  in the window.
- The quiet line must stay below VIL - 0.1 V held low and above VIH + 0.1
  V held high.

The script prints a line for every run and edge: the IOVSS bounce and the
IOVDD droop at the clock's slot against the board supply, the worst of each
along the edge, the clock's crossing times, the clock's bump and after
margins, and the quiet line's peak. A rising clock's bump is its highest
point before its edge, where it then falls back by 20 mV, and its after
margin is the lowest point after its first peak. A falling clock is the
mirror image: its lowest dip before the edge and its highest point after
its first trough. Both are in volts at the load.

A summary table follows, with one row for each edge, victim, corner,
polarity, clock edge, load case and bond, taken over the five offsets:

- Quiet line: the worst peak (the highest held low, the lowest held high)
  and its margin to the criterion, criterion minus peak held low and peak
  minus criterion held high. A negative margin fails.
- Clock: whether every run crossed cleanly, the worst bump before the
  edge and the worst point after it (the highest and the lowest for a
  rising clock, the reverse for a falling one).

The same table goes to ``summary.tsv`` in the output folder. A run that
cannot complete (ngspice missing, a model that does not load, a
measurement missing, a time-out at every setting below) ends the check
with ``SSN ERROR`` and exit code 2. A run whose time step stalls, or
crawls into the time-out of 900 s, is repeated at a larger ``gmin``
(marked ``r``), once more at the first ``gmin`` with tighter tolerances
(``rr``), and a last time with a looser absolute current and voltage
tolerance (``rrr``: ``abstol`` 1e-10 A, ``vntol`` 0.1 mV), which five
decks of the release run needed once the card's series resistors were in
the board nets. Every node has 1 nA a volt to ground (``rshunt``),
without which the coupled rail inductors stalled the time step at some
corner nodes.

Whole clock period
~~~~~~~~~~~~~~~~~~

In the chip the data switch after the forwarded clock's rising edge (0.65
to 2.12 ns after it at the fast corner in release 1.3's layout), and the
clock falls half a period (5.714 ns) after it rises. ``--clock-edges
period`` runs this sequence. Both clocks start low and rise at their edge
as in the rising case (``sym_out_clk`` at its own arrival), and each falls
5.714 ns after its own rise. The data switch once, at the offsets of the
rising case. Every corner runs to a whole period (13.428 ns), and the
quiet lines, bounce and droop are judged over all of it.

Each clock must cross VIL and VIH exactly twice, rising and then falling.
The falling crossings must come no earlier than 1 ns before the clock's
falling ``c2p`` edge, and the rising ones before that point. The bump and the
after margin of the rising edge are taken as for a rising clock, on the
first half of the period, which ends at the falling ``c2p`` edge. On the
second half the rebound is the clock's highest point after its first
falling VIL crossing that stands 20 mV or more above the lowest point
before it. The runs table and the summary add a rebound column for these
runs, and the falling clock edges go into the edges table as kind clock,
direction fall.

We ran the case on release 1.3's layout, with its fast-corner arrivals
from ``scripts/pad_arrivals.tcl`` on sign-off's extracted parasitics, and
``scripts/ssn.py`` of commit b25b0ba. Every run below
has ``--clock-edges period``, and ``--def`` and ``--arrivals`` are left out:

=====  ================================================  =====  ==============
run    options                                           decks  last line
=====  ================================================  =====  ==============
fast   ``--corners fast --loads lightest,10pF``             20  ``SSN PASS``
       ``--bonds 6.5``
slow   ``--corners slow --loads lightest,10pF``             12  ``SSN ERROR``
       ``--bonds 6.5 --offsets -1,0,1``
bad    ``--bad --corners fast --polarities fall``            2  ``SSN FAIL``
       ``--loads 10pF,lightest --bonds 5 --offsets 0``
=====  ================================================  =====  ==============

Both clocks cross each threshold exactly twice in all 32 decks of the
first two runs. Over both polarities and the offsets, at the clocks' loads:

======  ========  ==============  ============  ========  ===========
corner  load      falling VIL     high at VIL   bump (V)  rebound (V)
                  crossing (ns)   (ns)
======  ========  ==============  ============  ========  ===========
fast    lightest  8.85 to 9.21    5.72 to 6.08  0.373     0.055
fast    10pF      10.09 to 10.21  6.60 to 6.76  0.361     0.345
slow    lightest  10.70 to 11.37  6.26 to 6.80  0.002     none
slow    10pF      12.71 to 13.03  7.73 to 7.98  0.002     none
======  ========  ==============  ============  ========  ===========

The worst rebound, 0.345 V (``ring_out_clk``, data rising at +0.5 ns),
stays 208 mV below VIL. The bumps of up to 0.373 V come before the rising
edge, from data falling at -1 ns, as in the rising case. Because VIL lies
near the bottom of the swing, the clock at the receiver stays high longer
than half a period, by up to 2.3 ns at the slow corner with 10 pF. The
quiet lines pass, with 37 mV of margin on the east edge (fast, 10 pF,
falling data) and 53 mV on the south edge (fast, lightest load). Their
peaks come while the data switch, and a quiet line held low stays below
0.15 V after the falling clock edge. At the slow corner every margin is
325 mV or more.

The slow run ends in ``SSN ERROR`` although every judgement passes. With
10 pF the falling clock edges are still at 0.30 to 0.38 V when the run
ends, and 11 of the 12 have not reached 10 % of the I/O supply (0.3 V).
They are left out as unfinished, so the edges table has no falling
``sym_out_clk`` edge there. The run ends where the next rising ``c2p``
edge starts, so these edges do not finish within the chip's period. The
bad input fails on its quiet lines (0.89 to 1.19 V against 0.453 V), and
its clocks pass. No deck made the clock's own criterion fail. A deck took
175 to 507 s at the fast corner and 199 to 570 s at the slow one, six at
a time on a shared machine.

To finish the slow corner, ``--settle 4`` lets each whole-period run go on
4 ns after the period's end with both clocks held low, where only the
edges are measured; the judgements still end at the period's end, as
before. We ran the slow case again with it on release 1.3's final layout
(``final.def`` of commit 293c9da's release run, the same file as trial
t13's), with its fast-corner arrivals on sign-off's parasitics and
``scripts/ssn.py`` of the commit that added the option: ``--corners slow
--loads lightest,10pF --bonds 6.5 --offsets=-1,0,1 --clock-edges period
--settle 4``, 12 decks in 1,197 s on 4 jobs. It ends in ``SSN PASS``. Every
clock crosses each threshold exactly twice, the quiet lines keep +0.322 V
of margin at worst (south, lightest load, falling data) and every edge
ends inside its run: the falling clocks take 3.43 to 3.70 ns (10 to 90%)
into 10 pF and 1.69 to 1.76 ns into the lightest load (ring; the symbol
clock 3.42 to 3.70 and 1.11 to 1.17 ns). Where the next rising ``c2p`` edge
would start, the falling clocks stand at 0.25 to 0.36 V into 10 pF, below
10% of the I/O supply in some runs and above it in others, and at 0.02 to
0.04 V into the lightest load; 0.25 V lies 0.30 V below VIL.

The typical corner of the whole period, not run before, ran the same way
on the same layout (``--corners typ --loads lightest,10pF --bonds 6.5
--clock-edges period --settle 4``, the five offsets, 20 decks in 1,188 s
on 4 jobs): ``SSN PASS``. Every clock crosses each threshold exactly
twice; the quiet lines keep +0.213 V of margin at worst (east, 10 pF,
falling data), and the highest rebound after a falling clock edge is
0.036 V. The falling clocks take 2.09 to 2.29 ns (10 to 90%) into 10 pF, and 1.04
to 1.14 ns (ring) and 0.69 to 0.79 ns (symbol link) into the lightest
load, and stand at 0.04 V or less at the period's end.

Edges at the receivers
~~~~~~~~~~~~~~~~~~~~~~

Every deck also writes the load node of each switching output (ring and
symbol data, both frames and both clocks, not the quiet lines), and the
script measures each edge there between 10 and 90 % and between 20 and
80 % of the corner's I/O supply. The end of an edge is the first crossing
of its end level after the output's ``c2p`` moves, and its start is the
last crossing of the start level before that. A bounce that crosses the
start level and returns before the edge is skipped and counted, and
ringing after the end level does not count. Crossings are interpolated
linearly between the simulator's time points, which are at most 20 ps
apart in these decks.

An edge that is still moving when its run ends is listed as unfinished
and left out of the figures. This happens at the fast and typical corners
with heavy loads and late offsets, because their runs end at 7.714 ns.
A row of the table without any finished edge is an error.

The edges table has one row for each corner, load case, link, kind (data
or clock) and direction, taken over the other cases of the run:

- the runs and edges in the row, and the unfinished edges left out,
- the slowest and the fastest edge, both 10 to 90 % and 20 to 80 %, each
  with the signal and run that made it,
- the widest time step that brackets a crossing used,
- the count of skipped bounces.

The same table goes to ``edges.tsv``. It is meant for the board edges of
the link inputs in the interface notes (Pins), which the constraints take
as 20 to 80 % times. The figures hold for this board model, with its
lumped lossless trace and bare 1 pF pin.

Running the check
-----------------

``make ssn`` writes the arrivals (``ring_out_arrivals_fast.txt`` beside the
port timing reports) and runs release 1.2's cases on
``build/flow/final.def`` into ``build/ssn/design``, with the summary in
``build/ssn/design/summary.tsv`` and the edges in ``edges.tsv`` beside it.
The other targets write to folders of their own:

==================  ==================================================  =====
target              cases                                               decks
==================  ==================================================  =====
``ssn``             fast and typical corners, rising clocks               120
``ssn-fall``        fast corner, falling clocks                            60
``ssn-slow``        slow corner, both clock edges, lightest and 10pF       24
                    loads, 6.5 nH, offsets -1, 0 and +1 ns
``ssn-bad``         ``--bad`` (every IOVSS pad off the east edge           20
                    removed), fast corner, rising clocks, 10pF and
                    lightest loads, 5 nH; must end in ``SSN FAIL``
==================  ==================================================  =====

The decks run in parallel, ``SSN_JOBS`` at a time (14 by default), each on
one core. make signoff runs all four with sign-off's parasitics. The last
line is ``SSN PASS`` (exit 0), ``SSN FAIL`` with the failing judgements
(exit 1) or ``SSN ERROR`` (exit 2).

The subset options let a study run part of the matrix, for example one
load case at one bond and corner:
``python3 scripts/ssn.py --def DEF --arrivals ARRIVALS --out DIR
--corners fast --loads lightest --bonds 6.5 --jobs 6``.

====================================  ==============================================
option                                effect
====================================  ==============================================
``--def``, ``--arrivals``             the layout and its arrivals
``--jobs``                            decks run at a time
``--corners``                         corners (``fast,typ,slow``)
``--polarities``                      polarities of the data (``fall,rise``)
``--clock-edges``                     edges of the link clocks (``rise,fall``);
                                      ``period`` for a whole period
``--offsets``                         offsets in ns (``-1,-0.5,0,0.5,1``)
``--loads``                           load cases (``lightest,5pF,10pF``); a study
                                      can give any load, such as ``7pF``
``--ring-lightest-pf``                the lightest case's ring load (4 pF)
``--sym-lightest-pf``                 the lightest case's symbol load (2 pF)
``--bonds``                           bond inductances, one case each (5 and 6.5 nH)
``--series-ohms``                     the card's series resistor (33 ohm); 0 for
                                      a study without it
``--bad``                             removes every IOVSS pad off the east edge
``--pinout``                          study: the pads of a pinout table instead
``--stagger 4:0.233``                 study: ring data in groups, the most setup
                                      slack latest, on top of the arrivals
``--rail resistive``                  study: rails without inductance
``--settle 4``                        whole period only: each run goes on 4 ns
                                      after the period's end with the clocks held
                                      low, so that slow falling edges end inside
                                      it; judgements still end at the period's end
====================================  ==============================================

Results
-------

Release 1.2
~~~~~~~~~~~

``make ssn ssn-bad`` on the build of release 1.2's clean run (``make
signoff`` on commit 2112723, whose own ``ssn`` step stalled in five decks
and ended in an error), at commit 7856ea2 with the fourth solver try,
with sign-off's parasitics and the layout's arrivals: ``SSN PASS``. The
ring data reach their pads 0.63 to 0.67 ns and 1.38 to 1.46 ns after
``ring_out_clk``'s edge at the fast corner, and the symbol data 1.00 to
1.08, 1.54 to 1.61 and 2.07 to 2.16 ns after ``sym_out_clk``'s. The
quiet lines' worst peak over the five offsets, in V, held low with
falling data (criterion 0.453 V at most) and held high with rising data
(0.716 V at least):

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
clocks cross each threshold once, rising, in all 120 runs. The bad input
fails on its criteria. The studies that chose the groups and the series
resistor are in ``runs/release_1_2.rst``.

Slow corner, falling clocks and edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the new cases on release 1.2's layout and arrivals, the inputs of
the release run above, with ``scripts/ssn.py`` of e00e5d7 or the working
copy just before it (``--def`` and ``--arrivals`` left out below):

===========  ================================================  =====  ===============
run          options                                           decks  last line
===========  ================================================  =====  ===============
edges        ``--corners slow,fast --loads lightest,10pF``        16  ``SSN PASS``
             ``--offsets 0 --clock-edges rise``
falling      ``--corners fast,slow --clock-edges fall``          120  ``SSN ERROR``
slow rising  ``--corners slow --clock-edges rise``                60  ``SSN PASS``
===========  ================================================  =====  ===============

In the first two runs the fast decks ran on to 13.428 ns and were judged
to 7.714 ns. The judged part is the same as in a deck that stops there
(the eight measurements of the deck with falling data, 10 pF, 5 nH and
offset 0 equal those of the release run), and every fast edge finished.

The falling clocks fail at the fast corner with 10 pF loads, in 5 of the
20 decks: data falling with 5 nH bonds at offsets 0 and +1 ns and with
6.5 nH at +0.5 and +1 ns, and data rising with 6.5 nH at -0.5 ns. With
5 nH, falling data and +1 ns, ``ring_out_clk`` at its load falls to
0.40 V at 4.57 ns, the ring data falling after it lift it back to 0.64 V
at 4.79 ns, and it falls again, so it crosses VIL and VIH three times.
The case is harsher than the chip, where the data do not switch at the
falling edge, but ``make ssn-fall`` runs exactly these decks and fails on
this layout. The other 55 fast decks pass.

At the slow corner every clock crosses cleanly, falling and rising. One
deck of the falling run (data rising, 10 pF, 6.5 nH, +0.5 ns) crawled at
7.07 ns until the 900 s time-out at the first ``gmin`` and ended that run
in an error. Run again alone (the falling run's options with
``--corners slow --polarities rise --loads 10pF --bonds 6.5 --offsets
0.5``) by the script that moves on after a time-out, it passed at the
second ``gmin`` (``r``).

The quiet lines pass in every run. Their worst margins over the offsets
are all held low, with falling data:

===================  =========================  =========================
runs                 east                       south
===================  =========================  =========================
fast, falling clock  62 mV (10 pF, 6.5 nH)      31 mV (lightest, 6.5 nH)
slow, falling clock  329 mV (5 pF, 6.5 nH)      321 mV (lightest, 6.5 nH)
slow, rising clock   333 mV (5 pF, 6.5 nH)      324 mV (lightest, 6.5 nH)
===================  =========================  =========================

The fastest and slowest 20 to 80 % edges at the receivers over the three
runs, in ns (each run's ``edges.tsv`` names the signal and run of every
figure):

======  ========  =======  =======  =======  =======
corner  load      data              clocks
                  fastest  slowest  fastest  slowest
======  ========  =======  =======  =======  =======
fast    lightest  0.271    0.739    0.355    0.869
fast    5pF       0.498    0.997    0.612    0.864
fast    10pF      0.997    1.835    1.032    1.994
slow    lightest  0.649    1.421    0.739    1.539
slow    5pF       1.287    1.704    1.369    1.873
slow    10pF      2.485    2.951    2.521    3.310
======  ========  =======  =======  =======  =======

The fast 5 pF figures come from the falling run alone, which has no
rising clocks. The slowest edges are rising ones with all data rising,
except there. The fastest, 0.271 ns, is a falling ``sym_out_frame`` into
the lightest load (2 pF). The longest 10 to 90 % edge is 4.806 ns
(``ring_out_clk`` rising, slow corner, 10 pF, 5 nH, +1 ns). No time step
that brackets a crossing was wider than 20 ps, and no bounce was skipped.

A deck took 139 to 632 s at the fast corner and 130 to 924 s at the slow
one, with eight or ten at a time on a shared machine, apart from the deck
that timed out. Nearly half the decks repeated their solve (``r`` or
``rr``), and three in four of the slow corner's decks with rising data.
The falling run took 66 minutes and the slow rising run 42. The bad
input with both clock edges (``--bad --corners fast --loads
10pF,lightest --bonds 5 --clock-edges rise,fall``, 40 decks) ends in
``SSN FAIL``, exit code 1.

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

The results below come from releases 1.0 and 1.1 with the old board
model (east edge only, 5 nH bonds, a 0.2 ns trace and 10 pF at the
receiver), run by ``scripts/ssn_east.py``.

Before the change
^^^^^^^^^^^^^^^^^

On the layout of c622896 (pad ring and output timing as before), with
this model and that layout's arrivals, the check fails at the fast corner
with falling data: the quiet line reaches 0.614 to 0.647 V against 0.453 V.
The studies that chose the supply pads and the groups are in
``runs/closure.rst``; the main ones, on pinout tables of c622896 with the
supply pads moved, fast corner, falling data, offsets -1, 0 and +1 ns:

======================================================  ===============  ========
arrangement                                             quiet line (V)   verdict
======================================================  ===============  ========
as built                                                0.614 to 0.647   fail
I/O pads next to the east corners, east edge two        0.381 to 0.406   pass
IOVSS at slots 9 and 18 (built)
as above, all edges together                            0.458 to 0.476   fail
as above, four groups 0.233 ns apart (study)            0.366 to 0.383   pass
======================================================  ===============  ========

The chip
^^^^^^^^

``make ssn`` in the clean run of the release (``make signoff`` on commit
6475e8b, ``runs/closure.rst``) passed, with the ring and symbol outputs at
the layout's arrivals: at the fast corner the ring data reach their pads
0.74 to 1.39 ns after ``ring_out_clk``'s edge in four groups, and the
symbol data 0.97 to 1.42 ns after it.

======  ====  =========  =========  ==========  ========  =======
corner  data  IOVSS      IOVDD      clock       quiet     verdict
              bounce     droop      crosses     peak (V)
              (V)        (V)        VIL (ns)
======  ====  =========  =========  ==========  ========  =======
fast    fall  0.43-0.46  0.20-0.26  3.39-3.42   0.435     pass
fast    rise  0.04-0.05  0.68-0.73  3.41-3.61   2.992     pass
typ     fall  0.29-0.30  0.12-0.16  3.91-4.00   0.217     pass
typ     rise  0.01-0.03  0.47-0.50  3.97-4.19   2.956     pass
======  ====  =========  =========  ==========  ========  =======

Ranges cover the five offsets; the quiet peak is the worst over them, the
highest for a line held low and the lowest for one held high. The clock
crosses each threshold once in every run and shows no bump above 0.1 V
before its edge. The quiet line held low stays 18 to 55 mV under the
criterion of 0.453 V (0.398 V at -1 ns, 0.435 V at +1 ns), and the bounce
at the clock's slot fell from 1.16 to 1.19 V before the change to 0.43 to
0.46 V.

The bad input (``make ssn-bad``: every IOVSS pad off the east edge
removed, IOVDD kept), run on the same build at f1b0390, fails on its
criteria in all ten runs with falling data: the quiet line reaches 1.004
to 1.064 V at the fast corner and 0.609 to 0.632 V at the typical one,
above VIL itself.

Studies on the same layout (its DEF is byte for byte that of the third
trial in ``runs/closure.rst``), fast corner, offsets -1, 0 and +1 ns:

==========================  ================  ========
study                       quiet line (V)    verdict
==========================  ================  ========
as built                    0.398 to 0.435    pass
bonds 6.5 nH (+30%)         0.473 to 0.522    fail
5 pF loads                  0.428 to 0.482    fail
==========================  ================  ========

The margin at the assumed package is small. With longer bonds or lighter
loads the quiet line crosses the criterion, though not VIL itself (0.553
V). A wider spread of the groups would help, but the latest group already
leaves ``ring_out_data[10]`` with 0.088 ns of setup slack at the slow
corner, because its register stands far from its pad and its last delay
cell drives the long wire; a strong buffer at the end of each chain and
rows for the output registers in front of their pads would win that back.

Assumptions and limits
----------------------

- The 5 nH and 0.15 ohm of each bond are assumed, not taken from a package
  drawing, and bonds do not couple. The verdict rests on them and on the
  0.1 V margin, which is why 6.5 nH is a case of its own.
- The trace is lossless and lumped, with no stub, via or connector, and the
  receiver's pin is a bare 1 pF without its own package inductance or
  clamp diodes.
- The rails' inductance is our estimate from their geometry, not an
  extraction.
- The rest of the ring is bare: the other edges' pads carry no current of
  their own and add no capacitance, and the kit's guard rings are empty
  subcircuits, so the pad cells' own IOVDD to IOVSS capacitance is missing
  too. Both omissions make the bounce larger. IOVSS and core VSS are not
  joined through the substrate or the core supply pads.
- The receiver's thresholds are the worst over its corners, whatever the
  driver's corner. The neighbour's own supply noise and this chip's own
  quiet inputs were not run.
- Every corner takes the fast corner's arrivals, and the falling clock
  meets the data at the offsets of the rising one. Both are harsher than
  the chip, and neither gives the slow corner's own timing.
- The edges at the receivers depend on the trace and pin model above, and
  a crossing is interpolated between time points at most 20 ps apart.
- ``gmin`` is 1e-6 S (4e-6 S on a repeated run), because the kit's antenna
  and pad diodes stall ngspice's time step below that, and every node has
  1 nA a volt to ground. The lossless line of ngspice stalled in the same
  way, so the trace is lumped.
- Each quiet line is a pad added beside its clock, on the rail node of the
  neighbouring slot, so it shares that pad's rail current. The worst bounce
  along each edge is printed beside it.
