Release 1.9: a late restart's tone-0 mark
=========================================

Release 1.9 mends the symbol store's mark record, so that a symbol never
takes a tone-0 mark that the DSP sent long before its strobe, and lays the
chip out again for it. The release is commit d063136.

The fault and its cause
-----------------------

A DSP that stopped in symbol 2 and at once sent a whole symbol again, so
late that the restart's tone-0 mark came more than 8,192 cycles after
strobe 2, left a mark that the record kept for the next strobe's symbol.
The mark was 10,500 cycles or more old at strobe 3, where the DSP cannot
lead by more than 128 tones (1,536 cycles). Symbol 3 took it at slot 0,
with the DSP about 1,000 tones past that tone 0, and sent a whole symbol
of wrong outputs. STATUS stayed clear when the restart began at a multiple
of 256 tones, since the 8-bit sym_mark compare and the overflow count's
wrap at 256 hide such a move.

The new fault case ``late_restart_mark`` (97835c7, run on release 1.8's
RTL by ``make sim-faults-release-1.8``) fails there at seeds 1 to 3:

::

    BENCH FAIL late_restart_mark: symbol 3 is wrong in 10 of 1556 ring slots
    and 1536 of 1536 output tones, first at ring slot 356 beat 0 and output
    tone 0 beat 0 at 1246548.123 ns

The mend
--------

``rtl/sym_store.sv`` (2e5aba8): the record counts the cycles since the
last mark arrived, in 11 bits that stop at 1,600, and each strobe drops an
unused mark that does not belong to its own symbol once it is that old.
The DSP's lead is 1,536 cycles at most, and the rest covers the mark's
and the strobe's synchronizers. A mark of the running strobe's 8,192
cycles is dropped at the next strobe as before. A longer window (20,000
cycles) would have mended the input too, but it takes away the mark that
the DSP sends ahead of an early strobe (one that ends a symbol with
overrun), so that symbol would be lost. The specification states the rule
once (Symbol link and store).

On 2e5aba8 ``late_restart_mark`` passes at seeds 1 to 3, all ten fault
cases pass, and so do the 12 runs of ``make sim-bench`` and ``make
sim-marks``. Every earlier fault case still fails on the RTL of the
release before its mend, with the lines of the fault bench's table.

The ring store drops every unused slot-0 mark at its synchronized strobe
(``ring_store.sv``, read, not simulated), so a ring mark that arrived
before a strobe is never taken by a later symbol. A ring mark still in
flight across a strobe is not covered: it would need the upstream to send
slot 0 of a symbol within the link's latency (about 20 cycles) before the
next strobe, a symbol held back by almost a whole period. No case runs it
(README, Open).

Trial layouts
-------------

Three trials on the working tree (``make gds THREADS=8``, from synthesis
or from the stage that changed), each judged with ``signoff run --only
crossings,slack,electrical,clocks``:

- trial_z1, the mended RTL with release 1.8's flow: 30,855 cells in the
  synthesis log's count (sign-off counts 30,826), 3,966 registers, 11 more
  for the mark's age. Crossings failed
  on the new scan chain ends (``u_ring_rx.pin_data[22]``,
  ``u_spi.u_shift.bit_count[1]``, ``u_sym_rx.tone_marked``), which 230e261
  lists. Slack failed on one path, -0.003 ns at the slow corner:

  ::

      fail setup/func/slow_1p08V_125C: -0.00257 ns (at least 0),
      u_core.g_lane[5].u_lane.mantissa_im_q[0]$_DFF_P_/Q to
      u_core.g_lane[5].u_lane.product_re_q[15]$_DFF_P_/D

  Its last cell, an xnor2_1, drives 146 fF with a 1.86 ns edge. The flow's
  final report read the same path at +0.113 ns, so the second routed setup
  repair (0.1 ns) left it. A timing session of our own with one corner
  loaded, the flow's own extraction scaled by 1.12 and either the flow's
  or the functional constraints read -0.003 ns too, so the difference lies
  in the flow's two-corner session, not in the extraction.
- trial_z2 raised SETUP_ECO_MARGIN to 0.25 ns. The first routed repair,
  which also uses it, then traded the ring inputs' setup for 291 buffers
  (pin_data[22] at +0.101 ns in its reading), and the second found nothing
  to do. Not judged by sign-off; the change went back.
- trial_z3 (24cf57c): SETUP_ECO_MARGIN back at 0.1 ns, and the second
  repair alone at SECOND_SETUP_ECO_MARGIN = 0.25 ns with the ring inputs
  false for it, since the hold repair balances their setup and hold. It
  sized up five cells of the lane path (+0.113 to +0.274 ns in its
  reading) and rerouted 14 nets. All four checks passed: setup +0.016 ns
  (the lane path; its last stage is unchanged, so sign-off gained only
  0.019 ns), hold +0.061 ns.

trial_z3, ``make ring-pad-study``, ``make pinout`` and ``make store-sides``
on its parasitics, against release 1.8's run:

=====================================  ====================  ====================
figure                                 trial_z3              release 1.8
=====================================  ====================  ====================
sign-off setup / hold, three corners   +0.016 / +0.061 ns    +0.187 / +0.043 ns
ring inputs, setup slow / hold fast    +0.155 / +0.061 ns    +0.187 / +0.043 ns
pad study, ring hold 0.5 ns slower /   -0.084 / -0.498 ns    -0.102 / -0.516 ns
slowest edge, fast
symbol inputs, setup slow / hold fast  +2.323 / +0.364 ns    +2.095 / +0.213 ns
pad study, symbol hold 0.5 ns slower   +0.219 ns             +0.068 ns
ring / symbol outputs, setup slow      +0.331 / +0.738 ns    +0.341 / +0.659 ns
store sides, setup slow, ring /        +1.173 / +2.688 ns    +2.250 / +2.988 ns
symbol (make store-sides)
=====================================  ====================  ====================

Release 1.8's store-side figures come from ``make store-sides`` run on that
release's build and parasitics after its run. The ring store's side fell by
1.08 ns. Its worst path now runs from ``u_ring_rx.beat_count[1]`` to the
store's address pin ``A_ADDR[6]``, half a period with the upstream's duty
cycle, and keeps +1.173 ns.


Whole run
---------

One whole run on a clean clone of d063136 beside the locked limits
(``make signoff THREADS=8``, ``build/`` an empty link under /var/cache),
from 19:18 UTC on 24 December, with a CI run of the same commit beside it
for its first 25 minutes. Its final.def is trial_z3's file (sha256
0f484db9...).

Sign-off: ``SIGNOFF OPEN furth (not signed off): 28 passed; open:
routing``. DRC with the kit's extra rules passed (4,606 s, the longest
check), LVS passed, and routing is open on its listed row alone (the 91
ports on their bond pads; ``make check-signal-layers`` passes with 38,857
nets on Metal1 to Metal5), tried again with the same result. Its figures:
setup +0.016 ns (the lane path of trial_z1) and hold +0.061 ns
(``ring_in_data[23]``, fast), func at three corners; shift +2.515 ns
(slow) / +0.092 ns (fast); pulse width +0.372 ns (ring store, slow);
30,826 cells after synthesis (28,792 logic, 3,966 registers), 38,307
placed, 574,181 um2 of cells; 48.61 mW; static drop 0.25% (3.02 mV);
coverage 100% lines, 99.7% branches.

Mutants 96.7% of the full draw and 85% of the control draw (90% in
release 1.8), with four survivors:

::

    survivor 22 (all): rtl/furth_store_clock.sv:7: u_core.u_ring_rx.u_reset_sync.clk
      inverted at pin A of u_core.u_ring_rx.u_store_clock.u_cell
    survivor 100 (control): rtl/furth_sync.sv:13: u_core.u_ring_store.u_mark_sync.q inverted
    survivor 107 (control): rtl/sym_store.sv:142: bit 6 of 'age_q + 11'd1' stuck at 0
    survivor 109 (control): rtl/ring_rx.sv:73: 'beat_index == 4'd0' stuck at 1

22, 100 and 109 are release 1.8's 22, 100 and 108, which ``make
sim-rx-mutant-22``, ``make miter-98`` and ``make miter-107`` cover. 107 is
new: with bit 6 of the age's increment at 0 the age never reaches 1,600,
so the mend is off, and the locked bench sends no mark that late. ``make
sim-faults-mutant-age`` (41bd106, after this run) makes that mutant from
``rtl/`` and passes only if late_restart_mark fails on it; on d063136's
RTL the case failed with release 1.8's line. It runs in ``make ci`` and
``make signoff`` from 30ec770, and was not part of this run.

Own checks (``build/signoff/summary.txt``):

- passed: signoff (the sign-off step itself), scan-shift, receivers,
  faults (with sim-faults-release-1.8), scan-resets, reset-x, miso-x,
  miter-98, miter-107, signal-layers, wide-space, grid-current,
  port-clocks, pinout, output-paths, gatesim, lanes6, ring, exceptions,
  link-edges, ring-pad-study, forward-duty, store-sides (new) and ssn (``make ssn``, ``make ssn-slow`` and ``make
  ssn-bad``);
- failed: pad-delay, the listed miss (0.941 ns under the Liberty at the
  slow corner, rising, 4.6 ns ramp, as in release 1.8; the check reads the
  kit's pad alone).

Figures of the own checks: ``make check-wide-space`` no marker and its
bad case passed; grid current 0.136 of the limit; ``make output-paths``
227 delay cells, 76 buffers and 6 shaper gates; ``make forward-duty``
-1.920 to +0.531 ns (slow) within -1.95 to +0.56; ``make pinout`` ring
outputs +0.331 ns and symbol outputs +0.738 ns of setup at the slow
corner, +0.201 and +0.297 ns of hold at the fast one, input requirements
5.573 / -0.061 ns (ring) and 5.105 / -0.364 ns (symbol); ``make
ring-pad-study`` and ``make store-sides`` as trial_z3 above.

Switching: ``make ssn`` ran 120 decks at the fast and typical corners in
1,815 s on 14 jobs, every judgement passed, and the quiet lines peaked at
0.402 V east and 0.372 V south (both fast, 10 pF, 6.5 nH) against 0.453 V,
the least margin +0.052 V. ``make ssn-slow`` ran 24 decks in 682 s, all
32 judgements passed with a least margin of +0.329 V, and ``make ssn-bad``
failed as it must. The run ended at 22:16 UTC: the own checks took 89
minutes after the sign-off command, 48 of them the switching step.


Before and after
----------------

=====================================  ==========================  ==========================
item                                   release 1.9 (d063136)       release 1.8 (d3e0912)
=====================================  ==========================  ==========================
cells after synthesis (logic)          30,826 (28,792)             30,833 (28,745)
registers                              3,966                       3,955
cells placed, area, utilization        38,307, 574,181 um2, 59.1%  37,722, 569,370 um2, 58.6%
setup / hold, func, three corners      +0.016 / +0.061 ns          +0.187 / +0.043 ns
shift, setup slow / hold fast          +2.515 / +0.092 ns          +2.198 / +0.090 ns
pulse width, slow                      +0.372 ns (ring store)      +0.293 ns (ring store)
signal nets, wire length               38,857, 2.86 m              38,269, 2.83 m
power on the workload                  48.61 mW                    50.43 mW
static drop, grid current              0.25%, 0.136 of the limit   0.25%, 0.158 of the limit
cells on the link output paths         227 delay, 76 buffers, 6    201 delay, 82 buffers, 6
                                       shaper gates                shaper gates
ring_out_clk high time, slow           -1.920 to +0.531 ns         -1.906 to +0.475 ns
switching, quiet lines, fast and       0.402 V east, 0.372 V       release 1.7's layout: 0.410
typical                                south                       V east, 0.412 V south
switching, slow corner                 24 of 24 decks, +0.329 V    1.7's: 24 of 24, +0.326 V
=====================================  ==========================  ==========================

Not checked
-----------

- The fault case runs at one ``D`` (10) and LANES = 8 with seeds 1 to 3,
  the restart always at the start of a tone and the DSP never ahead of its
  strobe. A late mark close to 1,600 cycles before the next strobe, the
  limit's edge, is not run.
- The ring store's form of the fault was checked by reading only (above).
- The cause of the 0.1 to 0.25 ns between the flow's two-corner reading of
  the lane path and sign-off's was not found; the second repair's margin
  covers what was seen on this layout.
- ``make sim-faults-mutant-age`` was run after the release run, on the
  release's RTL, and is not in its summary.
