Furth-VP release 1.3
====================

Release 1.3 is release 1.2's function (commit 2112723) built again from
``rtl/`` in release 1.2's outline, with every input timed with the edges
that can reach its pin and the ring receivers clocked later to meet them.
No RTL changed. Its candidate is commit 2ba4236; the whole run of the
commit before it, 8e11ca9, failed hold, and 2ba4236 is that commit with
the ring's input constraints changed back to the setting of its trial.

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
- Ring receivers: the whole ``ring_in_clk`` domain is clocked 0.6 ns later
  at the slow corner by a delay cell that the tree script puts ahead of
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

One whole run on a clean checkout of commit 2ba4236 (``make signoff
THREADS=8``, ``build/`` an empty link, beside the locked limits): SIGNOFF
OPEN, not signed off. 28 checks passed, among them DRC with the kit's extra
rules, LVS, electrical and timing in func and shift at three corners
(setup +0.099 ns, hold +0.083 ns), and routing is open on its listed row
(the check counts the 91 ports on their bond pads as signal nets above
Metal5). The session ended while the run's own checks went on: scan
shift, the shift-mode resets, four-state reset and ``spi_miso`` and the
mutant 98 miter, the signal layers, the grid current, the port registers'
clocks, the pinout and the output paths had passed. The switching check
(``make ssn``, ``ssn-slow``, ``ssn-bad``: pass, pass and failing as it must)
ran on trial t12, whose ``final.def`` is the same file.
``make handoff`` and the picture come from the run's build.

The whole run of 8e11ca9 before it ended SIGNOFF FAIL, hold missing at 14
ring receiver port registers (-1.074 ns); its constraints had carried the
pad's delay beyond its tables as margins (release 1.3 run record).

Targets of the release
----------------------

Figures are sign-off's on 2ba4236's layout, whose ``final.def`` equals
trial t12's, with the port timing and pinout of t12 on sign-off's
parasitics (release 1.3 run record).

=====================================  ==================================  ==========================
target                                 release 1.3 (2ba4236)               release 1.2
=====================================  ==================================  ==========================
ring inputs' setup, slow, slowest      +0.099 ns, missed (target +0.3)     +1.363 ns with 1.0 ns
edges                                                                      edges
ring inputs' hold, fastest edges       +0.328 ns (fast corner)             +0.467 ns
symbol inputs' setup / hold            +1.766 / +0.246 ns                  +2.954 / +0.228 ns
link outputs' setup, slow              +0.553 ns (ring), +0.801 ns         +0.415 ns, +0.619 ns
                                       (symbol)
link outputs' hold, fast               +0.097 ns (ring), +0.483 ns         +0.103 ns, +0.507 ns
switching, release 1.2's cases         120 of 120 pass; 0.402 V east,      0.388 V, 0.399 V
                                       0.400 V south
cells on the link output paths         176 delay cells, 65 buffers         144 delay cells, 168
                                                                           buffers
setup / hold, func and shift, three    +0.099 / +0.083 ns                  +0.235 / +0.090 ns
corners
power on the workload                  50.31 mW (pads 32.67 mW)            50.10 mW (pads 32.67 mW)
static drop                            0.25%                               0.26%
cells, final utilization               37,866 placed, 569,508 um2, 58.6%   37,396, 564,351 um2, 58.1%
DRC and LVS                            clean, extra rules too              clean, extra rules too
=====================================  ==================================  ==========================

Open
----

The README (Open) lists what stays open; the input pad's rising delay in
SPICE, the receivers' duty cycle and the ring inputs' setup target are the
new items of this release.
