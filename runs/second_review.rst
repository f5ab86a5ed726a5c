Second review: lost marks, resets in shift, and the layout after it
===================================================================

The second review of the plan (``doc/design_review.rst``, cases 13 to 15)
asked for a directed test of each case on the design as it stood. Two of
the new bench cases failed on the frozen RTL, so the RTL changed twice
after freeze, and the layout that followed needed one more change to its
routed repair.

Lost tone-0 mark
----------------

The new bench cases lose five tones, give a receiver reset over five
tones, lose one beat, and lose the beat that carries the tone-0 mark,
each followed by compared symbols. The first three passed on the frozen
RTL (c2d0630). The lost mark failed::

    BENCH FAIL lost: watchdog: no end by 3074042 ns in phase 'tone-0 mark lost';
    ring_out at symbol 9 slot 0, sym_out at symbol 9 tone 0

Symbol 8 had no mark, so it waited at slot 0 and took symbol 9's mark,
which the DSP sends two tones ahead of strobe 9. Strobe 9 then ended
symbol 8, and symbol 9 found no unused mark. Every later symbol did the
same. Commit e8484c8 lets a symbol wait 8,192 cycles at most for its
mark, after which it sets STATUS.sym_mark and leaves later marks alone.

The same loss at D = 3 then failed in a new way::

    ring_out: symbol 10 (vector symbol 1) slot 30 beat 8: got 000000, expected 272032

A symbol that never reaches slot ``D`` leaves the upstream's slot-0 mark
unused. At D = 3, with the upstream's slot 0 of the next symbol held back
60 cycles, the next symbol reached slot 3 about 40 cycles after the
strobe, before its own ring mark had come through at about 97 cycles, and
took the stale one. Commit b4c05db drops an unused ring mark at the
strobe, since the upstream sends slot 0 only after the same strobe.

Both cases now stand in the runs ``resets`` and ``delay3``, which the
sign-off runs, so the bench still has twelve runs. On spoiled copies of
the RTL, ``resets`` fails without the wait limit and ``delay3`` fails
without the dropped mark (``tb/README.rst``).

=====================  ================================  ==================
RTL                    lost mark, D = 6                  lost mark, D = 3
=====================  ================================  ==================
c2d0630 (freeze)       fails, no symbol after the loss   not run
e8484c8 (wait limit)   passes                            fails, stale ring
                                                         mark
b4c05db (mark drop)    passes                            passes
=====================  ================================  ==================

Resets in shift
---------------

The design already bypassed the reset synchronizers, masked the RESET
bits and took ``spi_cs_n`` off the SPI shift logic's reset in test mode.
``make check-scan-resets`` now proves in three values that every
asynchronous clear and preset equals ``rst_n`` in shift (3,927 pins, 495
on the reset tree, the rest tied off), and fails with one bypass tied
low, as the scan shift of mixed patterns does (``doc/verification.rst``).

Layout of the changed RTL
-------------------------

A whole sign-off on the layout of commit 012c49e (the RTL of b4c05db)
missed two items, both at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.019848 ns (at least 0), ring_in_frame to
      u_core.u_ring_rx.beat_count[2]$_DFF_PN0_/D; 1 of 8504 endpoints miss
    fail port_skew/func/slow_1p08V_125C/sym_in_clk: 0.50388 ns (at most 0.5),
      u_core.u_sym_rx.tone_end$_DFF_PN0_/CLK at 3.187, mean 3.691

The setup path carried three delay cells that the routed repair had put
in front of the register for the shift mode's input hold margin (0.35
ns, wider than the functional one), about 2 ns in all. The repair looked
at hold alone. It now reads each endpoint's setup slack first and adds no
delay cell that would leave less than the setup margin there (17 cells
refused). The port register had drifted 34 ps against the tree's estimate
during routing, so the port registers are now balanced to 0.42 ns
instead of 0.47 before routing. Sign-off's timing checks alone
(``signoff run --only parasitics,slack,clocks,electrical,corners`` with
``-D build=...``) on the layout of commit 100b3ca:

===============================  ==============  ==============
figure                           012c49e         100b3ca
===============================  ==============  ==============
setup slack, func, slow          -0.020 ns       +0.304 ns
hold slack, fast                 (not read)      +0.081 ns
port skew, sym_in_clk            0.504 ns        within 0.5 ns
===============================  ==============  ==============

The run on 012c49e was stopped in its DRC step once these two misses
were known, so its DRC, LVS and own checks did not finish.

Whole sign-off on 100b3ca
-------------------------

``make signoff THREADS=8`` on commit 100b3ca rebuilt everything from
synthesis. Every check passed but drc, with routing and electrical open
on their pending rows::

    FAIL  drc          3 of 4 items passed, 4097 s
      fail rule/M2Fil.a2: 1 of '5.18. M2Fil.a2 : Max. Metal2:filler width
        is 5.0 um' at (1687.70, 599.50) in furth_chip
    SIGNOFF FAIL furth (not signed off): 26 passed; failed: drc;
      open: routing, electrical

A large Metal2 fill box of one 300 um tile touched a small box of the
tile above at y = 600 um, and the merged shape broke the fill's width
limit. Small boxes now keep 0.6 um clear of their tile's edge (679815c);
the Metal2 fill lost 607 of 91,234 shapes and stays at 8.9% of the die.

Of the project's own checks, port-clocks stopped with an error: the
shift-mode report of ``rst_n`` reached its limit of 500 paths, since the
wait counter's flops brought the reset tree past 500 registers. With a
limit of 2,000 (40e82b8) it passed on the same reports, and its spoiled
input failed as before. Every other own check passed, including the ring
of four routed netlists and the shift-mode reset check.

==============================  ==================
figure                          100b3ca
==============================  ==================
setup slack, func, slow         +0.304 ns
setup slack, shift, slow        +1.199 ns
hold slack, fast                +0.081 ns
clock slew, typical             75 ps
synthesized cells               30,621
standard-cell area              569,987 um2
core                            2,053.92 x 2,056.32 um
power on the workload           50.0 mW
static drop                     0.21% (2.54 mV)
mutants, all and control        100% and 95%
lines and branches covered      100% and 99.6%
==============================  ==================

DRC after the fill fix, and the stricter antenna deck
-----------------------------------------------------

``signoff run signoff/furth.toml --only drc --out build/signoff/drc`` on
the GDS that the scripts of 679815c made from the layout of 100b3ca::

    PASS  drc          3 of 3 items passed, 3314 s
      note: not counted: 1276 markers inside black boxes, where a bond pad
        meets its I/O cell (Pad.fR_M2 ... Pad.fR_TM2)

The stricter copy of the kit's antenna deck that the sign-off notes give
(the diode credit taken out with sed, written to a scratch folder, not
kept in the project) ran by hand in KLayout on the GDS of 100b3ca before
the fill fix, which changes no routed metal. It took 26 minutes and wrote
a report with all 31 rule categories and no marker. It is not part of
``make signoff``, and no spoiled input was tried on it.
