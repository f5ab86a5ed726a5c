Furth-VP release 1.3
====================

Release 1.3 is release 1.2's function (commit 2112723) built again from
``rtl/`` in release 1.2's outline, with every input timed with the edges
that can reach its pin and the ring receivers clocked later to meet them.
No RTL changed. The release is commit 293c9da. Before it, the whole run
of 8e11ca9 failed hold, and that of 2ba4236 passed timing but left the
ring inputs +0.099 ns of setup, short of the +0.3 ns target; 293c9da is
2ba4236 with the ring receivers' capture delay raised from 0.6 to 0.9 ns.

What changed
------------

- Plan first (specification, Receivers, Budgets; interface notes, Pins;
  integration notes, Board loads; constraints notes, Input edges). A
  reviewer with only the requirements and the changed plan accepted it
  with conditions. Its first version held the ring's board load to 7 pF,
  which lowered the customer's 10 pF and was withdrawn (design review,
  R18-1 to R18-12).
- Edges: the ring inputs' edges at the pin were measured in the switching
  check's circuit on release 1.2's layout, 0.45 ns (20 to 80%, fast
  corner, 4 pF) to 4.0 ns on data and 4.5 ns on the clock, falling (10 to
  90%, slow corner, 10 pF). The symbol link, SPI, strobe and reset must
  get 0.3 to 3.4 ns from the card, ``clk`` 0.3 to 1.0 ns and the tester's
  pins 0.3 to 2.0 ns. The constraints take the slowest edge for the late
  paths and the fastest for the early ones, data and clocks alike.
- Ring receivers: the whole ``ring_in_clk`` domain is clocked 0.9 ns later
  at the slow corner by two delay cells that the tree script puts ahead of
  the ring clock mux's functional input, so scan shift does not see it.
  The port registers' balancing runs up to eight rounds, and the ring's
  port registers are listed for sign-off's clock check, since the slow
  falling edge lifts the domain's mean.
- Ring input pads: their edges beyond 3.5 ns lie outside the pad's
  Liberty. ``make pad-delay`` simulates the pad to 5 ns, and the pads'
  outside pins are listed for the electrical check.
- Stagger: fine steps from the kit's delay cells instead of chains of
  ``sg13g2_buf_1``, and a slow-corner ceiling on each link's last group.
  A second setup repair on the rerouted wires runs as a flow stage of its
  own.
- Switching check: the slow corner over a whole period, each output's
  edge at its receiver, the forwarded clocks' falling edges (``ssn-fall``
  with the data at the falling edge, and the design's whole period), and
  a receiver-side study of this chip's own input pads.
- Pinout: each link input's setup and hold requirement at the pin, at the
  slowest, the fastest and the constraints' edges.

Sign-off verdict
----------------

One whole run on a clean checkout of commit 293c9da (``make signoff
THREADS=8``, ``build/`` an empty link, beside the locked limits): SIGNOFF
OPEN, not signed off. 28 checks passed, among them DRC with the kit's extra
rules, LVS, electrical, clocks, sdc and timing in func and shift at three
corners (setup +0.028 ns, hold +0.089 ns), and routing is open on its
listed row (the check counts the 91 ports on their bond pads as signal
nets above Metal5), tried again with the same result. The run's own checks
all passed, the switching check among them, except ``make pad-delay``, a
listed miss.
``make handoff``, the picture and the pinout come from the run's build.

The whole run of 8e11ca9 ended SIGNOFF FAIL, hold missing at 14 ring
receiver port registers (-1.074 ns); its constraints had carried the pad's
delay beyond its tables as margins. The whole run of 2ba4236 ended SIGNOFF
OPEN like 293c9da's, with the ring inputs at +0.099 ns of setup (release
1.3 run record).

Targets of the release
----------------------

Figures are sign-off's and the run's own checks on 293c9da's layout, whose
``final.def`` equals trial t13's (release 1.3 run record).

=====================================  ==================================  ==========================
target                                 release 1.3 (293c9da)               release 1.2
=====================================  ==================================  ==========================
ring inputs' setup, slow, slowest      +0.708 ns (target +0.3)             +1.363 ns with 1.0 ns
edges                                                                      edges
ring inputs' hold, fastest edges       +0.155 ns (fast corner)             +0.467 ns
symbol inputs' setup / hold            +1.513 / +0.250 ns                  +2.954 / +0.228 ns
input requirements at the pins         ring 5.020 / -0.155 ns, symbol      (none)
                                       5.915 / -0.250 ns, with the
                                       constraints' edges; slowest and
                                       fastest in the pinout
link outputs' setup, slow              +0.565 ns (ring), +0.632 ns         +0.415 ns, +0.619 ns
                                       (symbol)
link outputs' hold, fast               +0.108 ns (ring), +0.516 ns         +0.103 ns, +0.507 ns
                                       (symbol)
switching, release 1.2's cases         120 of 120 pass; 0.402 V east,      0.388 V, 0.399 V
                                       0.398 V south (limit 0.453 V)
switching, slow corner, both clock     24 of 24 pass; +0.322 V of margin   not run
edges
switching, the design's whole period   pass: slow and typical here, fast   not run
                                       on 8e11ca9's layout
cells on the link output paths         176 delay cells, 75 buffers (251)   144 delay cells, 168
                                                                           buffers (312)
setup / hold, func and shift, three    +0.028 / +0.089 ns                  +0.235 / +0.090 ns
corners
power on the workload                  50.32 mW (pads 32.67 mW)            50.10 mW (pads 32.67 mW)
static drop, grid current              0.25%, 0.202 of the limit           0.26%, 0.229
scan chains                            shift through every flop            the same
cells, final utilization               37,910 placed, 569,825 um2, 58.7%   37,396, 564,351 um2, 58.1%
DRC and LVS                            clean, extra rules too              clean, extra rules too
=====================================  ==================================  ==========================

Open
----

The README (Open) lists what stays open. New in this release and the most
serious: the input pad's rising delay in SPICE lies far below its Liberty
for slow edges. With it the ring inputs miss setup against the interface's
5.7 ns window (-0.047 to -0.772 ns) though two Furth-VP chips keep +0.28
to +0.93 ns between them, and the ring receiver's store side misses its
half cycle at the slow corner into 10 pF, by up to 2.67 ns with the
upstream chip's duty cycle (specification, Receivers). That needs a change
of the receiver in a later release.
