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

The release run
---------------

Not yet run at this commit: the section is written from the release run's
reports when it has finished.
