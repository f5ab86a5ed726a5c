Release 1.4: link receivers with the pad as simulated
=====================================================

Release 1.3's pad study found sign-off's measure too kind at the link
inputs: the input pad's rising delay in SPICE lies far below its flat
Liberty for slow edges, and the ring receiver's store side lost the
clock's low half to the pad and the sender's duty cycle. Release 1.4
redesigns both receivers (port registers with nothing in front, no
falling-to-rising paths), times the functional inputs as carrying no data
in shift, puts the pad's SPICE-minus-Liberty delays and each sender's duty
cycle into the constraints at each corner, and builds the chip again in the
same outline. The plan was written first and reviewed (design review,
I22-1 to I22-5 and R22-1 to R22-8).

Trial layouts
-------------

Each trial is ``make final THREADS=4`` in a copy of the working tree with
a build folder of its own, judged by ``signoff run signoff/furth.toml
--only slack`` (with ``clocks`` and ``electrical``, and ``sdc``,
``constrained`` and ``exceptions`` on u1 to u3) on sign-off's parasitics.
Figures are sign-off's worst item of each group in ns: link inputs' setup
at the slow corner and hold at the fast one, the ring outputs' setup at
the slow corner, the ring store's port A setup from the rising half (store
side) and the worst pulse width, both at the slow corner. Each trial was
judged with the constraints of its own tree, whose pad and duty table
grew with the trials (below).

======  ==============================================  ========  ========  ========  ========  ========
trial   change                                          ring in   ring in   ring out  store     pulse
                                                        setup     hold      setup     side      width
======  ==============================================  ========  ========  ========  ========  ========
u1      new receivers, the table, no capture delay      +0.267    -0.459    n/a       n/a       -0.665
        (balancing on); func setup -0.771 on a scan
        hop from ``mark_place`` to ``pin_data``
u2      no balancing buffers, symbol port registers     +0.214    +0.044    +0.557    +1.109    -0.621
        listed; scan hop -1.291
u3      chains ordered so that no hop runs from a       +0.230    +0.032    +0.500    +1.003    -0.690
        receiver's falling half to its rising half
u4      u3 and the port registers placed behind their   +0.071    +0.054    +0.534    n/a       -0.665
        pads (attempt on the ring inputs)
u5      u4 and a sender shaper, two pairs, the ring's   +0.059    +0.080    +0.114    +0.001    +0.280
        duty measured on u5
u6      u4 and a receiver shaper, two pairs, ahead of   +0.113    -0.175    +0.570    +0.791    +0.052
        the ring clock mux
u7      sender shaper, the store address summed a       +0.138    +0.026    +0.203    +1.575    +0.156
        pulse ahead, no placement by hand; ``clk`` at
        48 to 52%
u8      u7 and a clock branch of their own for the      -0.109    +0.123    +0.075    n/a       +0.415
        port registers (attempt on the ring inputs);
        shift port skew 1.864 over 1.2
u9      u7, the ring store's clock from a NAND4, the    +0.258    +0.006    +0.218    +2.186    +0.020
        ring's duty measured on u7 with ``clk``'s
u10     u9, forwarded-clock gate three tree buffers up  +0.267    +0.014    +0.378    +2.235    +0.020
u11     three shaper pairs, gate four buffers up        +0.119    +0.004    +0.354    +2.651    +0.013
======  ==============================================  ========  ========  ========  ========  ========

What the trials show:

- The port registers with nothing in front and functional hold alone
  leave the ring inputs at +0.12 to +0.27 ns of setup at the slow corner,
  with the pad as simulated, against the +0.3 ns target. The worst path
  (u10, ``ring_in_data[16]``) runs 7.341 ns of input delay, 2.89 ns of pad
  at its slowest falling edge and about 1.6 ns of hold cells against a
  clock of 1.3 ns from pad to register. The cells are set by hold at the
  fast corner and cost the slow corner about 2.7 times their fast delay,
  against the clock branch's 2.3, so bringing the clock earlier helps only
  by the difference, and the figure moves by about 0.1 ns between layouts.
- Placing the port registers behind their pads (u4) put the west banks
  between them and the pads, 130 to 870 um away, and lengthened their
  clock: +0.071 ns. A branch of their own from the clock mux (u8) made
  the clock longer still at the slow corner: -0.109 ns, and it broke
  sign-off's port skew in shift. Both were dropped. These, with u2 and u3,
  are the three attempts on the ring inputs' setup target.
- The clock's low half (design review, R22-1) is short by 0.69 ns at the
  slow corner without a fix (u3). A shaper at the receiver (u6) restores
  it but delays the capturing edge, and the hold cells that follow cost
  the ring inputs their hold (-0.175 ns) against their setup. A shaper at
  the sender (u5) restores it too, and costs the ring outputs' setup
  instead (+0.114 ns), which the forwarded-clock gate taken higher up the
  tree gives back (u10: +0.378 ns). The ring store's own clock from a NAND4
  adds about 0.2 ns to its high time.
- Two pairs left 0.02 ns of pulse width, three pairs 0.30 ns once the
  table takes the sender's own duty (u11's measure below).
- Summing the store address a pulse ahead (u7) lifted the store side from
  +0.001 ns (u5) to +1.6 ns.

The ring's duty cycle at its pin on u11 (``scripts/forward_duty.tcl``,
sign-off's parasitics, ``clk`` at 48 to 52%), high time beyond half a
period in ns: slow -1.882 to +0.510, typical -1.389 to +0.398, fast -1.034
to +0.445. Release 1.3's forwarded clock (u3, ``clk`` at 50%): slow -0.444
to +1.426, typical -0.384 to +0.906, fast -0.334 to +0.676. The release's
table takes u11's figures rounded outwards by about 0.05 ns
(``RING_DUTY_slow`` -1.95:0.56, ``_typ`` -1.45:0.45, ``_fast`` -1.10:0.50).

Constraints before the release
------------------------------

Two versions of the shift exception ran on release 1.3's layout with
``--only sdc,constrained,exceptions,slack``: a false path from the
functional inputs passed sdc (25 of 25), constrained (19 of 19) and
exceptions (3 of 3); taking their input delays away in shift instead
failed constrained (18 of 19). A single input delay for both data edges
and falling-edge source latency with ``-early`` and ``-late`` passed sdc,
and sign-off's constraints as read (``effective.sdc``) keep both
latencies. The first table put comments inside the Tcl dictionary, which
the timer read as keys; the flow stopped in its floorplan (u2's first
start), and the comments now stand above the table.

First release runs and the stagger
----------------------------------

The first whole runs of the release candidate, each on a clean clone
(``make signoff THREADS=8``, ``build/`` an empty link beside the locked
limits), were stopped by hand once a fault was known, and each fault was
fixed before the next:

- 79d39cf: ``crossings`` failed: the scan chains now end on rising-edge
  flops of the ring, symbol and SPI domains (design review, the shift
  order of trial u3), so in func ``scan_out[0..2]`` show registers of
  other clocks. The pins carry no data in func; sign-off's crossing list
  names the three flops (scheme other), and ``signoff run --only
  crossings`` on the same build passed 12 of 12 (ff01fa3). Stopped in
  sign-off.
- ff01fa3: ``make output-paths`` stopped at the ring forwarded clock's
  first NOR4 (``OUTPUT-PATHS FAIL``, seen by running the own checks on
  the stopped build); the count now walks through the shaper (f8b738c).
  Stopped during sign-off.
- f8b738c: sign-off ended SIGNOFF OPEN (28 checks passed, routing on its
  listed row), and the own checks passed up to ``output-paths`` when it
  was stopped. The same layout (its ``final.def`` equals 79d39cf's) failed
  the switching check in a subset of ``make ssn`` run by hand: fast
  corner, 6.5 nH, 10 pF and lightest loads, rising clocks, 20 decks
  (``scripts/ssn.py --corners fast --bonds 6.5 --loads 10pF,lightest
  --clock-edges rise``). The south quiet line reached 0.499 to 0.526 V at
  the lightest load against 0.453 V; the east edge kept 0.447 V at worst.

The arrivals show why: since the shaper, ``ring_out_clk`` reaches its pad's
``c2p`` 0.370 ns after ``sym_out_clk`` at the fast corner, and the stagger
counts each link from its own clock, so the ring's first group (0.63 to
0.69 ns after ``ring_out_clk``) fell on the symbol link's first (0.64 to
0.69 ns). No trial had run the switching check. That layout's ring
outputs also kept only +0.254 ns of setup (``ring_out_data[1]``, slow
corner), under the +0.3 ns target: its seven delay cells were spread by
the placer over up to 60 um (``DPL-9537``), which slows each by 0.03 to
0.06 ns against ``ring_out_data[18]``'s.

======  ==============================================  ========  ========  ========  ==========  ==========
trial   change (from f8b738c's layout)                  ring out  ring out  ring in   quiet       quiet
                                                        setup     hold      setup     line east   line south
======  ==============================================  ========  ========  ========  ==========  ==========
(c)     f8b738c: ring 0.62 and 1.36 ns, symbol 0.99,    +0.254    +0.116    +0.062    0.447       0.526 FAIL
        1.485 and 1.98 ns, ring ceiling 2.9 ns
u12     ring ceiling 2.8 ns                             +0.429    +0.114    +0.061    0.460 FAIL  0.530 FAIL
u13     ring 0.87 and 1.27 ns, ceiling 2.8 ns           +0.267    +0.372    +0.061    0.471 FAIL  0.451
======  ==============================================  ========  ========  ========  ==========  ==========

Trials u12 and u13 are whole layouts (``make final THREADS=4``) judged by
``signoff run --only slack,clocks,electrical`` and the same 20-deck subset
of the switching check. Lowering the ring's ceiling gave its outputs
setup on u12, but its groups stood closer and the symbol link still
coincided; u13's ring groups, 0.40 ns apart, left the south edge
passing and pushed the east edge over. The ring's two groups need about
0.7 ns between them for the east edge, and the symbol link's groups must
fall between them and after them.

``scripts/ssn_plan.py`` then ran the subset on f8b738c's arrivals with the
groups moved to planned times, without a new layout:

==================================================  =========  ==========
plan (ring; symbol), ns after each link's clock     quiet      quiet
                                                    line east  line south
==================================================  =========  ==========
ring 0.62, 1.36; symbol 0.80, 1.36, 2.00            0.397      0.441
ring 0.70, 1.36; symbol 0.80, 1.40, 2.00            0.402      0.382
==================================================  =========  ==========

The second plan, in common time symbol 0.43, ring 0.70, symbol 1.03, ring
1.36, symbol 1.63 ns after ``ring_out_clk``, is the release's (38975d9):
the ring's groups 0.66 ns apart, each group at least 0.27 ns from the
other link's. It keeps the ring's ceiling at 2.9 ns, the value that the
study's arrivals had, so the ring outputs' setup stays where the placer
leaves ``ring_out_data[1]``.

The release run
---------------

One whole run on a clean clone of commit 38975d9, beside the locked
limits (``make signoff THREADS=8``, ``build/`` an empty link to a new
folder under ``/var/cache``), from 14:29 to 15:56 UTC on 15 cores.

Verdict: ``SIGNOFF OPEN furth (not signed off): 28 passed; open: routing;
not applicable: frozen, rebuilt, levels, faults, record``. Routing is open
on its listed ``tool:`` row alone (the 91 ports on their bond pads, as in
every release). DRC with the kit's extra rules took 2,558 s and passed,
LVS passed. The own checks (``build/signoff/summary.txt``):

::

    pass  signoff
    pass  scan-shift
    pass  receivers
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

``make pad-delay`` fails as it must (a listed miss: it holds the pad to
its Liberty, which the timer still reads, and the constraints now carry
the difference). Its bad case was rejected as required.

Input timing
~~~~~~~~~~~~

Sign-off's slack (``build/signoff/furth/timing``, worst path of each
group) and ``make ring-pad-study`` on the same layout and parasitics, in
ns. Sign-off times the constraints' edges, the pad as simulated and the
senders' duty cycles; the study adds what the constraints do not carry.

==========================================  ============  ============  ============  ============
case                                        ring setup    ring hold     symbol setup  symbol hold
==========================================  ============  ============  ============  ============
sign-off, slow corner                       +0.060        +0.073        +1.699        +0.758
sign-off, typical corner                    +0.336        +0.020        +2.561        +0.442
sign-off, fast corner                       +0.485        +0.015        +3.008        +0.316
study, slow, as constrained                 +0.060        +0.073        +1.699        +0.758
study, slow, measured clock edge            +0.220        +0.073        n/a           n/a
study, slow, data edge 0.5 ns slower        +0.060        -0.010        +1.699        +0.675
study, slow, data edge far slower           +0.060        -0.282        n/a           n/a
study, fast, as constrained                 +0.485        +0.015        +3.008        +0.316
study, fast, data edge 0.5 ns slower        +0.485        -0.130        +3.008        +0.171
study, fast, data edge far slower           +0.485        -0.544        +3.008        -0.243
release 1.3, sign-off (Liberty pad)         +0.708        +0.155        +1.513        +0.250
release 1.3, its pad study, slow            -0.047 to     n/a           n/a           n/a
                                            -0.772
==========================================  ============  ============  ============  ============

The worst ring path is ``ring_in_data[14]`` for setup and
``ring_in_data[4]`` for hold, both to their port registers. The study's
"0.5 ns slower" case is within what the card allows (data and clock loads
matched within 1 pF, edges within about 0.5 ns of each other in the
switching check's runs) and misses hold on the ring by 0.130 ns at the
fast corner and 0.010 ns at the slow one: a case the constraints do not
carry, listed. "Far slower" (a 2.4 ns data edge against a 0.6 ns clock)
lies outside the card's rules. The requirement at the pins (pinout, Input
requirements, the constraints' edges): ring 5.668 ns setup and -0.015 ns
hold, symbol link 5.729 and -0.316 ns.

Store side
~~~~~~~~~~

The store's port A on the falling edge from the rising-edge registers, in
the clock's high half as the duty cycle leaves it, sign-off's slack in ns:

========================================  ========  =========  ========
path                                      slow      typical    fast
========================================  ========  =========  ========
ring: ``beat_count[3]`` to ``A_ADDR[2]``  +1.449    +2.902     +3.776
ring, hold: ``pin_data[22]`` to           +0.239    +0.377     +0.351
``A_DIN[22]``
symbol: worst setup to port A             +3.556    +4.133     +4.428
symbol, hold                              +1.770    +1.865     +1.893
pulse width, worst                        +0.306    +0.462     +0.421
========================================  ========  =========  ========

The worst pulse width is the ring store's ``A_CLK`` at the slow and typical
corners and a ring receiver register's clock at the fast one. In release
1.3 the pad study found the ring store side short by 0.54 to 1.27 ns with
a 50% clock and by 2.67 ns with the upstream chip's duty cycle; no path
now runs from a falling-edge register to a rising-edge one in either link
domain (the study's ``fall_to_rise`` column is empty at both corners).

The ring's duty cycle at its pin (``make forward-duty``), high time beyond
half a period: slow -1.876 to +0.549 ns, typical -1.385 to +0.429, fast
-1.040 to +0.461, each within the constraints' table.

Outputs and switching
~~~~~~~~~~~~~~~~~~~~~

====================================  =============  =============  =============
figure                                release 1.4    release 1.3    target
====================================  =============  =============  =============
ring outputs, setup, slow             +0.250         +0.565         +0.3: MISSED
ring outputs, hold, fast              +0.203         +0.108         0 or more
symbol outputs, setup, slow           +0.655         +0.632         +0.3
symbol outputs, hold, fast            +0.335         +0.516         0 or more
switching, fast and typical, quiet    0.415 east,    0.402 east,    0.453 V at
lines (V)                             0.377 south    0.398 south    most
switching, slow corner, both clock    +0.326         +0.322         pass
edges, least margin (V)
====================================  =============  =============  =============

The ring outputs' worst setup is ``ring_out_data[1]``, whose seven delay
cells the placer spread (above); ``ring_out_data[18]``, in the same group
with the same cells, is the next. The pinout's windows at 10 pF: ring
+0.203 to +4.978 ns after ``ring_out_clk``, symbol link +0.335 to +6.773
ns after ``sym_out_clk``.

In the run itself ``make ssn`` passed every judgement of its 120 decks
(fast and typical corners, three loads, 5 and 6.5 nH), ``make ssn-slow``
its 24 decks of a whole period with both clock edges, and ``make ssn-bad``
(every IOVSS pad off the east edge) failed on its criteria as required.
The plan's study ran only the 10 pF and lightest loads (0.402 V east at
worst); the layout built to the plan gives 0.403 and 0.386 V there, and
0.415 V at 5 pF, a load the study did not run.

Cells and power
~~~~~~~~~~~~~~~

====================================  =============  =============
figure                                release 1.4    release 1.3
====================================  =============  =============
cells after synthesis (logic)         30,760         30,667
                                      (28,628)       (28,634)
cells placed                          37,845         37,910
cell area                             569,809 um2    569,825 um2
final utilization (core less          58.7%          58.7%
macros)
cells on the link output paths        212 delay,     176 delay,
                                      74 buffers,    75 buffers
                                      6 shaper
power on the workload                 50.51 mW       50.32 mW
output pads                           33.11 mW       32.67 mW
static drop                           0.26%          0.25%
grid current, of the limit            0.139          0.202
====================================  =============  =============

Not analysed: the power's small rise (the pads' share grew 0.44 mW with
the new stagger and the shaped clock).
