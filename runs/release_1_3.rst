Release 1.3: link inputs timed with the card's edges
====================================================

Release 1.2 timed every input with 1.0 ns edges, which its own output
stage cannot deliver into the board's 10 pF at the slow corner (design
review, R15-4). Release 1.3 times every input with the edges that can
reach its pin, clocks the ring receivers later so that they meet them,
builds the stagger's fine steps from the kit's delay cells, and builds the
chip again from ``rtl/`` in release 1.2's outline. The plan was written
and reviewed first (design review, R18-1 to R18-12).

Edges at the pins
-----------------

The ring inputs' edges were measured in the switching check's circuit on
release 1.2's layout (``final.def`` of commit 2112723's release run):

- ``scripts/ssn.py --def FINAL_DEF --arrivals ARRIVALS --corners slow,fast
  --loads lightest,10pF --bonds 5,6.5 --offsets 0 --polarities fall,rise
  --clock-edges rise`` (16 decks, the working copy before commit e00e5d7,
  whose decks at these cases are the same), for the data and the rising
  clocks;
- the same with ``--bonds 6.5 --clock-edges fall`` (8 decks) for the
  falling clocks.

Every output switches in each deck. Figures are the slowest over both
bonds and polarities at the slow corner into 10 pF and the fastest at the
fast corner into the ring's lightest 4 pF, in ns:

==================  ===========  ===========  ===========  ===========
signal, edge        fastest      fastest      slowest      slowest
                    10-90%       20-80%       10-90%       20-80%
==================  ===========  ===========  ===========  ===========
ring data, rise     0.795        0.570        4.431        2.935
ring data, fall     0.673        0.453        3.983        2.561
ring_out_clk, rise  0.921        0.652        4.570        3.162
ring_out_clk, fall  0.761        0.537        4.470        2.946
==================  ===========  ===========  ===========  ===========

A switching run on trial t11's layout with all offsets (fast corner,
lightest and 10 pF, 6.5 nH) gave faster fastest edges than offset 0 alone:
``ring_out_clk`` rising in 0.505 ns (20-80%), the data as above. The
constraints take 0.45 ns (20-80%) as the fastest edge of every ring pin,
rising and falling, and hold the slowest at the pad's 3.5 ns, 2.62 ns in
their measure (constraints notes, Input edges).
A study of the load at the slow corner (6.5 nH, offset 0)
gave ``ring_out_clk`` 3.01, 3.35 and 3.60 ns rising into 6, 7 and 8 pF;
it served the first plan's 7 pF limit, which the review withdrew
(R18-1).

Trial layouts
-------------

Each trial is ``make final THREADS=4`` in a copy of the working tree with
a build folder of its own, judged by ``signoff run signoff/furth.toml
--only slack`` (with ``electrical`` and ``clocks`` where named) and by
``make port-clocks`` on sign-off's parasitics. Setup and hold are
sign-off's worst over both modes and three corners; the link figures are
the worst pin of each group, setup at the slow corner and hold at the fast
one, in ns.

=====  ==========================================  =========  =======  ==================================
trial  change                                      setup      hold     links and other checks
=====  ==========================================  =========  =======  ==================================
t6     first plan: edges up to 2.0 ns (20-80%),    -0.044     +0.084   ring in +0.73/+0.31; with the 10 pF
       capture delay of one ``sd3``, stagger from                      edges the electrical check fails
       the kit's delay cells                                           the ring pads at 4.573 ns
t7     second setup repair inside the routed       stopped    n/a      it read the shift mode's
       repair's session                                                constraints and resized 653 cells
t8     second setup repair as a stage of its own;  +0.063     +0.090   with the 10 pF edges (timing run):
       7 pF plan's edges                                               ring in +0.341/+0.295, shift hold
                                                                       +0.353; duty-cycle study below
t9     capture delay of one ``sd2``, 7 pF plan     n/a        n/a      not judged: the plan moved to 10 pF
t10    10 pF edges, capture delay 0.8 ns           +0.069     +0.093   ring in +0.44/+0.19; ring out
                                                                       setup +0.110; clocks fail the
                                                                       ring's port skew (0.746 ns);
                                                                       electrical fails 15 pins at
                                                                       exactly 3.5 ns
t11    capture 0.6 ns, eight balancing rounds,     +0.161     +0.092   ring in +0.467/+0.238 (shift hold
       stagger ceiling 2.9 ns, required edges                          +0.327); ring out +0.539/+0.130;
       at most 3.4 ns                                                  sym in +1.779/+0.210; sym out
                                                                       +0.757/+0.500; electrical 19/19
t12    2ba4236: edges at the measured slowest,     +0.099     +0.083   ring in +0.099/+0.328; ring out
       shared by rise and fall, no margins                             +0.553/+0.097; electrical, clocks,
                                                                       sdc pass
t13    t12 with a capture delay of 0.9 ns          +0.028     +0.089   ring in +0.708/+0.155; ring out
       (the setting of commit 293c9da)                                 +0.565/+0.108; slack only
=====  ==========================================  =========  =======  ==================================

After the release runs, trial t13 took 2ba4236 with ``RING_CAPTURE_DELAY``
at 0.9 ns (an ``sd3`` and an ``sd2``, 0.892 ns at the slow corner): sign-off's
slack check passed (39 of 39; setup +0.028 ns, hold +0.089 ns), and on its
parasitics the ring inputs kept +0.708 ns of setup at the slow corner and
+0.155 ns of hold at the fast one (shift +0.283 ns), the symbol inputs
+1.513/+0.250 ns, the ring outputs +0.565/+0.108 ns and the symbol outputs
+0.632/+0.516 ns. Commit 293c9da took this setting, and its release run
(below) made the same ``final.def`` as t13's, sha256 5cb3bacb....

The clock check's listing of the ring's port registers was tried on t10's
layout with ``--only clocks``: 16 of 16 items passed. On t11 a switching
run at the fast corner (lightest and 10 pF, 6.5 nH, both polarities, five
offsets; 20 decks) passed with the ring's last group at 1.26 to 1.28 ns:
east 0.381 V at the lightest load and 0.416 V at 10 pF, south 0.400 V,
against 0.453 V (release 1.2's layout: 0.388 and 0.399 V).

Studies on release 1.2's layout
-------------------------------

Timing runs (``scripts/load_layout.tcl`` with sign-off's parasitics of
the release run) of the ring and symbol inputs' worst paths:

==========================================  ===========  ==========  ===========  ==========
edges                                       ring setup   ring hold   sym setup    sym hold
                                            (slow)       (fast)      (slow)       (fast)
==========================================  ===========  ==========  ===========  ==========
1.0 ns (release 1.2's constraints)          +1.363       +0.467      +2.954       +0.228
the 7 pF plan's edges                       +0.489       +0.455      +1.751       +0.212
ring into 10 pF, symbol link 3.5 ns         -0.098       +0.451      +1.751       +0.212
==========================================  ===========  ==========  ===========  ==========

Duty cycle (trial t8, its sign-off parasitics). At its pin the upstream
chip's ``ring_out_clk`` is high for 0.38 ns less to 1.40 ns more than half
a period at the slow corner, and 0.30 ns less to 0.67 ns more at the fast
one (its own timing into 10 pF, derated; nominally 0.52 and 0.19 ns more),
because its ``clk`` pad falls more slowly than it rises. With
``set_clock_latency -source -fall`` of -0.4 and +1.4 ns on ``ring_in_clk``
the path from ``u_core.u_ring_rx.slot_place`` (falling edge) to
``store_addr`` (next rising edge) falls from +0.366 to -1.034 ns at the slow
corner. The constraints keep a 50% clock; this is open.

Constraints that sign-off could not read
----------------------------------------

The first release run (commit 39e834a) was stopped in its sign-off step,
and nothing of it is used here. CI on the same commit had failed sign-off's
early sdc check: ``driver/func: ring_in_clk, ring_in_data[0], ... no
set_driving_cell for both edges, min and max``. The ring's edges then had
different rising and falling values, and the constraints that the timer
writes back (``effective.sdc`` in sign-off's timing folder) held no
``set_input_transition`` for those ports at all, while every port with
equal rising and falling values kept its own. Holding the ring's edges at
3.5 ns alone did not help (t11, ``--only sdc``, failed again); with rising
and falling sharing their values the same run passed sdc (25 of 25),
electrical (19 of 19), slack (39 of 39) and clocks (16 of 16) on t11's
layout. The hand-off SDC views, written the same way, would have lost the
ring's edges as well.

Since the pad's tables end at 3.5 ns, the ring's edges are now held there,
and the pad's longer delay for the measured edges, from ``make
pad-delay`` at the slow corner, is carried as 0.27 ns more maximum input
delay (data falling in 4.0 ns instead of 3.5 ns: 2.782 against 2.509 ns)
and 0.53 ns of late source latency on ``ring_in_clk``'s falling edge (4.47
ns: 3.04 against 2.51 ns).

Receiver-side switching
-----------------------

For the review's R18-4, ``scripts/ssn_receivers.py`` (commit 15984bf) adds
the ring input pads at their west slots to the switching check's deck of
the chip's own outputs, on the same rail model, and drives four of them
(``ring_in_clk``, ``ring_in_frame``, ``ring_in_data[12]`` and
``ring_in_data[0]``) through 6.5 nH bonds with the slowest incoming edges
(clock 4.6/4.5 ns, data 4.45/4.0 ns) at eight phases from -2 to +6 ns
after ``ring_out_clk``'s ``c2p`` edge. It ran on release 1.2's layout
(``--jobs 3``, 16 decks, 33 minutes): ``RECEIVERS PASS``. Every receiver
switched once at ``p2c`` in all 512 runs; the push-out against the same
receiver in a quiet deck was at most 7.3 ps, while the west rails bounced
by up to 0.51 V (fast corner, falling data). The ``--bad`` case, with the
receivers' core ground on the I/O rail and the east IOVSS pads removed,
failed as it must (52 of 64 receivers crossing three or five times).

The script's receivers use copies of the kit's pad subcircuits whose
``dantenna`` diodes have no transit time: at the check's gmin of 1 uS the
kit's 700 ns stores about 0.7 pF in each junction. The same effect makes
the switching check's own slow edges about 0.4 ns slower than without it
(single pad, slow corner, 10 pF: 4.55 against 4.12 ns rising), so the
ring's measured slowest edges are, if anything, too slow. That was not
run through the switching check itself.

The receivers with the pad as simulated
---------------------------------------

``make pad-delay`` finds the input pad's rising delay far below its flat
Liberty for slow edges, and a cross-check with antenna diodes free of
transit time and a gmin of 1 nS gave the same delays (verification notes,
Input pad delay), so the shortfall is the pad model's. ``make
ring-pad-study`` (``scripts/ring_pad_study.tcl``) times both links'
receivers on the final layout with sign-off's parasitics after moving the
forwarded clock's edges at ``p2c`` by the pad's simulated delay (source
latency, rising and falling apart, with the data's input delay given the
clock's rising change back, so that only the clock's pad moves for them)
and the data's edges by their own (input delay, rising and falling apart).
The changes are SPICE minus Liberty at 0.06 pF from ``make pad-delay``'s
decks; the upstream chip's duty cycle is the t8 figure above. The study
reports figures and has no verdict. On 293c9da's layout (the same
``final.def`` as trial t13's) with sign-off's parasitics of its release
run (``make ring-pad-study`` with ``SCRIPTS_DEF`` and ``SCRIPTS_SPEF_DIR``
set to them, the script of commit 00b5fa8), in ns:

====  ======  ===============================  ======  ======  ======  ======  =====  =======  =========  ======
link  corner  case                             clock   clock   data    data    duty   input    falling    input
                                               rise    fall    fall    rise           setup    to rising  hold
====  ======  ===============================  ======  ======  ======  ======  =====  =======  =========  ======
ring  slow    the Liberty, as sign-off         0       0       0       0       0      +0.708   +0.214     n/a
ring  slow    the clock's rising delay at its  -0.755  0       0       0       0      -0.047   -0.541     n/a
              measured 4.57 ns edge
ring  slow    and the falling delay at a       -0.755  +0.073  +0.073  0       0      -0.120   -0.614     n/a
              3.95 ns ramp
ring  slow    and at the measured 3.95 ns      -0.755  +0.725  +0.725  0       0      -0.772   -1.266     n/a
              falling edge
ring  slow    and the upstream chip's duty     -0.755  +0.725  +0.725  0       +1.40  -0.772   -2.666     n/a
              cycle
sym   slow    the Liberty, as sign-off         0       0       0       0       0      +1.513   +1.759     n/a
sym   slow    the rising delay at 3.4 ns       -0.641  0       0       0       0      +0.872   +1.118     n/a
sym   slow    and the falling delay at 3.4 ns  -0.641  +0.058  +0.058  0       0      +0.814   +1.060     n/a
ring  fast    the Liberty, as sign-off         0       0       0       0       0      n/a      n/a        +0.155
ring  fast    edges that track, 0.6 ns         -0.117  0       0       -0.117  0      n/a      n/a        +0.155
ring  fast    data rising in 2.4 ns, the       -0.117  0       0       -0.676  0      n/a      n/a        -0.404
              clock in 0.6 ns
sym   fast    the Liberty, as sign-off         0       0       0       0       0      n/a      n/a        +0.250
sym   fast    edges that track, 0.6 ns         -0.117  0       0       -0.117  0      n/a      n/a        +0.250
sym   fast    data rising in 2.4 ns, the       -0.117  0       0       -0.676  0      n/a      n/a        -0.309
              clock in 0.6 ns
====  ======  ===============================  ======  ======  ======  ======  =====  =======  =========  ======

What it shows:

- With the pad as simulated the ring inputs miss setup against the
  interface's 5.7 ns window at the slow corner with the slowest edges:
  -0.047 to -0.120 ns with ramps and -0.772 ns with the measured falling
  edge's slow tail, against sign-off's +0.708 ns. The setup and hold
  window that the receiver needs at the pin is about 0.8 to 1.5 ns wider
  than sign-off's, and at the fast corner hold has only +0.155 ns to give,
  so no capture delay brings both back over their targets within the
  5.7 ns window. Between two Furth-VP chips the sender's own
  window is narrower than the interface's (Input timing below), and the
  ring keeps +0.28 to +0.93 ns of setup at the pins.
- The ring receiver's store side (``slot_place``, on the falling edge, to
  ``store_addr``, on the next rising one) misses by 0.54 to 1.27 ns with
  the pad as simulated and 50% at the pin, and by 2.67 ns with the upstream
  chip's duty cycle as well: at the slow corner into 10 pF the clock's low
  half at the receiver's registers is too short for that path. This
  needs a change of the receiver (its slot count and place on the rising
  edge), which the release does not make.
- The symbol link keeps +0.814 ns of setup and +1.060 ns on its store side
  at the card's slowest 3.4 ns edges, with a 50% clock from the DSP.
- Hold at the fast corner holds where the data and clock edges track, as
  on a card whose link loads match within 1 pF; a data edge much slower
  than its clock's would miss by up to 0.404 ns (ring).

Release runs
------------

Each run is ``make signoff THREADS=8`` on a clean clone of the commit
named, with ``build/`` an empty link, beside the locked limits.

- 39e834a: stopped in its sign-off step when CI on the same commit failed
  sign-off's early sdc check (above).
- 4d77eff: its sign-off step ended at once in ``SIGNOFF ERROR: ... holds
  files that signoff did not write``: processes of the stopped run had
  written into the new build folder of the same path. Stopped; the next
  runs took build folders of their own.
- 8e11ca9: the whole run, 3 hours. ``final.def`` sha256 e926967c...,
  the same as the stopped run of 4d77eff. Verdict ``SIGNOFF FAIL``:
  27 checks passed, routing open on its listed row, and slack failed on
  hold at 14 endpoints of the ring receiver in both modes at every corner::

      FAIL  slack        33 of 39 items passed, 299 s
              fail hold/shift/slow_1p08V_125C: -1.074 ns (at least 0), ring_in_frame to
              u_core.u_ring_rx.beat_count[2]$_DFF_PN0_/D; 14 of 8495 endpoints miss
      OPEN  routing      5 of 6 items passed, 1020 s
      PASS  drc          3 of 3 items passed, 4910 s
      PASS  lvs          21 of 21 items passed, 3210 s

  The routed repair had refused hold cells at these port registers
  (``No delay cell at u_core.u_ring_rx.beat_count[2]$_DFF_PN0_/D: 0.214 ns
  of setup slack left``), because the 0.27 ns of pad margin in the ring's
  input delay had taken their setup below what a delay cell costs. With
  the ring's edges at their measured slowest and no margins (commit
  2ba4236), trial t12 kept every such cell but one and passed sign-off's
  slack (39 of 39; setup +0.099, hold +0.083 ns), electrical (19 of 19),
  clocks (16 of 16) and sdc (25 of 25) checks.
- 2ba4236: ``final.def`` sha256 ce98d284..., the same as trial t12's.
  Verdict ``SIGNOFF OPEN``: 28 checks passed, routing open on its listed
  row::

      PASS  slack        39 of 39 items passed, 384 s
      PASS  electrical   19 of 19 items passed, 382 s
      PASS  clocks       16 of 16 items passed, 497 s
      PASS  sdc          25 of 25 items passed, 503 s
      PASS  lvs          21 of 21 items passed, 3859 s
      PASS  drc          3 of 3 items passed, 5903 s
      SIGNOFF OPEN furth (not signed off): 28 passed; open: routing

  Setup +0.099 ns (a ring input, func, slow corner), hold +0.083 ns, power
  50.31 mW, 37,866 cells placed. The session ended during the run's own
  checks, after scan shift, the shift-mode resets, four-state reset and
  ``spi_miso``, the mutant 98 miter, the signal layers, the grid current
  (0.202 of its limit), the port registers' clocks, the pinout and the
  output paths had passed, with the same figures as on trial t12's
  identical layout; the switching check ran on t12 instead: ``make ssn`` SSN PASS (120 of 120 runs, 0.402 V east and
  0.400 V south at worst against 0.453 V), ``make ssn-slow`` SSN PASS (24
  of 24, +0.322 V of margin at worst), ``make ssn-bad`` failing as it
  must.

- 293c9da: 2ba4236 with a capture delay of 0.9 ns (trial t13's setting).
  ``final.def`` sha256 5cb3bacb..., the same as trial t13's. Verdict
  ``SIGNOFF OPEN``: 28 checks passed, routing open on its listed row,
  tried again with the same result::

      PASS  slack        39 of 39 items passed, 262 s
      PASS  electrical   19 of 19 items passed, 261 s
      PASS  clocks       16 of 16 items passed, 337 s
      PASS  sdc          25 of 25 items passed, 340 s
      OPEN  routing      5 of 6 items passed, 1774 s
              fail top_layer: 91 nets above Metal5: clk on TopMetal2 at 1009.000 2805.000 um, ...
      PASS  lvs          21 of 21 items passed, 2920 s
      PASS  drc          3 of 3 items passed, 4369 s
      SIGNOFF OPEN furth (not signed off): 28 passed; open: routing

  Setup +0.028 ns (a lane's multiplier, func, slow corner; shift
  +1.364 ns), hold +0.089 ns (fast corner, func and shift), power
  50.32 mW (pads 32.67 mW), 37,910 cells placed, 569,825 um2 of cells,
  58.7% of the core less macros (971,428 um2), static drop 0.25%
  (3.02 mV), clock slew 128 ps at the typical corner.
  The run's own checks followed, 2 hours 38 minutes after the start in
  all: scan shift, the shift-mode resets, four-state reset and
  ``spi_miso``, the mutant 98 miter, the signal layers, the grid current
  (0.202 of its limit), the port registers' clocks, the pinout, the output
  paths, the routed netlist's simulation, the six-lane workload, the ring
  of four chips, the exceptions and the switching check passed, each bad
  input failing as it must; ``make pad-delay`` failed, the listed miss
  (40 of 96 points, all rising, under the Liberty). The switching check:
  ``make ssn`` SSN PASS (120 of 120 runs in 1,981 s on 14 jobs; 0.402 V
  east and 0.398 V south at worst against 0.453 V, fast corner, 6.5 nH),
  ``make ssn-slow`` SSN PASS (24 of 24 in 783 s, +0.322 V of margin at
  worst), ``make ssn-bad`` SSN FAIL as it must (24 of 120 judgements).

  The switching check measured the ring's edges at the receivers' pins
  again (R18-7). The fastest, fast corner into the lightest load, are
  0.450 ns on data (falling) and 0.498 ns on ``ring_out_clk`` (rising),
  20 to 80%, against the constraints' 0.45 ns. The slowest, slow corner
  into 10 pF, are 2.933 ns on data (rising) against the constraints'
  2.99 ns, and 3.364 ns on ``ring_out_clk`` rising and 2.952 ns falling
  against 3.35 ns: the clock's rising edge is 0.014 ns slower than the
  constraints take. The pad's Liberty gives the rising delay no
  dependence on the edge, so sign-off's timing does not move with it; the
  electrical check lists these pads and does not judge their slew.

After the run, the design's whole period (``scripts/ssn.py --clock-edges
period``) ran on the same ``final.def`` with the new ``--settle 4``, which
lets each run go on with the clocks held low until slow falling edges end,
judgements unchanged (switching notes, Whole clock period): the slow
corner SSN PASS (12 of 12, +0.322 V at worst, falling clocks 3.43 to
3.70 ns into 10 pF) and the typical corner SSN PASS (20 of 20, +0.213 V at
worst), the script of commit 66e1f08.

Input timing
------------

Worst pin of each group, with the constraints' edges, on the layout of
293c9da's release run (the same ``final.def`` as trial t13's), from ``make
port-clocks`` and ``make pinout`` in that run, on sign-off's parasitics,
in ns. The requirements at the pins are the pinout's (Input requirements):
the time the data must be stable before the forwarded clock's edge
(setup) and after it (hold; negative means before it). 2ba4236 and
release 1.2 in brackets.

===============================  ============  ===========  ===========  ==========
inputs                           setup slow    hold fast    setup        hold
                                 (slack)       (slack)      requirement  requirement
===============================  ============  ===========  ===========  ==========
``ring_in_data``, ``_frame``     +0.708        +0.155       5.020        -0.155
(2ba4236)                        (+0.099)      (+0.328)     (5.629)      (-0.328)
(release 1.2: 1.0 ns edges)      (+1.363)      (+0.467)
``sym_in_data``, ``_frame``      +1.513        +0.250       5.915        -0.250
(2ba4236)                        (+1.766)      (+0.246)     (5.662)      (-0.246)
(release 1.2)                    (+2.954)      (+0.228)
===============================  ============  ===========  ===========  ==========

At the slowest edges on every pin the ring's setup requirement is
5.001 ns and its hold requirement -0.168 ns; at the fastest, 3.148 and
-0.172 ns (symbol link: 5.885 and -0.263 ns, 4.225 and -0.271 ns). Shift
mode keeps +0.283 ns (ring) and +0.328 ns (symbol link) of hold at these
pins at the fast corner.

Between two Furth-VP chips the ring's data are valid at the pins from
4.663 ns after ``ring_out_clk``'s edge to 0.108 ns after the next one at
10 pF (Output timing), so the receiver's requirements at the slowest
edges leave 11.428 - 4.663 - 5.001 = +1.764 ns of setup and 0.108 + 0.168
= +0.276 ns of hold, against the interface's 5.7 ns window. The study of
the pad as simulated (below) takes 0.83 to 1.48 ns of that setup.

Output timing
-------------

The same layout and source, in ns; the windows at the pins are the
pinout's (Output windows).

===============================  ============  ===========  ==========================
outputs                          setup slow    hold fast    2ba4236; release 1.2
===============================  ============  ===========  ==========================
``ring_out_data``, ``_frame``    +0.565        +0.108       +0.553 / +0.097;
                                                            +0.415 / +0.103
``sym_out_data``, ``_frame``     +0.632        +0.516       +0.801 / +0.483;
                                                            +0.619 / +0.507
===============================  ============  ===========  ==========================

Each link's data change within these windows after its forwarded clock's
edge at the pins, earliest at the fast corner and latest at the slow one:

============  =====  ===============  =============
clock         load   earliest change  latest change
============  =====  ===============  =============
ring_out_clk  4 pF   +0.195           +4.576
ring_out_clk  10 pF  +0.108           +4.663
sym_out_clk   2 pF   +0.652           +6.787
sym_out_clk   10 pF  +0.516           +6.796
============  =====  ===============  =============

Cells on the link output paths (``make output-paths``): release 1.2 had 144
delay cells and 168 buffers, 130 of them ``sg13g2_buf_1`` fine steps and
38 pad buffers (312 cells). On 293c9da's layout there are 176 delay cells
(143 ``sd3``, 30 ``sd2``, 3 ``sd1``) and 75 buffers (37 ``sg13g2_buf_1``, 38
pad buffers), 251 cells; at most two ``sg13g2_buf_1`` stand on one output
(2ba4236: 176 delay cells and 65 buffers, 241 cells). Power on the
workload is 50.32 mW against release 1.2's 50.10 mW, of which the pads
take 32.67 mW in both.
