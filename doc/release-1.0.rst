Furth-VP release 1.0
====================

Release 1.0 is the Furth-VP vectoring precoder as a whole die: IHP SG13G2,
87.5 MHz, six coefficient SRAMs and two skew buffers, 30,621 standard
cells after synthesis, a 2,910 x 2,910 um die with 112 pads and a seal
ring. It is tagged ``1.0`` in the repository.

Delivered
---------

Everything is made by make from the committed files; nothing built is
committed.

- ``make signoff`` rebuilds the chip from RTL to the sealed, filled GDS and
  runs the whole sign-off and every own check. Release 1.0 comes from one
  such run on a clean checkout of commit 6475e8b (``runs/closure.rst``).
- ``make handoff`` writes the views of that layout: GDS, abstract LEF,
  Liberty and SPEF for the slow, typical and fast corners, the netlist with
  and without supplies, and the SDC of the func and shift modes. They were
  made on the run's build at the same commit (integration notes, Hand-off
  views).
- ``doc/pinout.rst`` lists every pad with its place, cell, window and
  slacks, generated in the same run.
- ``doc/integration.rst`` is for chip integration and the board designers:
  supplies, power, link timing at the pins, reset and bring-up, board
  loads, the package figures that the switching check assumes, and test.

Sign-off verdict
----------------

SIGNOFF OPEN, not signed off: 27 checks passed, among them timing in func
and shift at three corners (setup +0.088 ns, hold +0.092 ns), DRC and LVS,
and two are open on listed rows:

=========================  ================================================
row                        figure and cause
=========================  ================================================
routing: top_layer         tool: the check counts the 91 ports on their
                           bond pads (TopMetal2) as signal nets above
                           Metal5; no routed signal wire is above Metal5
                           (``make check-signal-layers``).
electrical: capacitance    ``spi_miso``'s three-state pad sees 10.25 pF;
                           the kit characterizes every enable-capable pad
                           to 10 pF. With 10 pF at the pad the pin keeps
                           +0.342 ns of setup slack in shift and +2.342 ns
                           in func at the slow corner.
=========================  ================================================

Every own check passed in the run: scan shift, shift-mode resets,
four-state reset, signal layers, grid current, port-register clocks,
pinout, the routed netlists' bench, LANES = 6, the ring of four, the
exception listing and the east edge's switching check.

Known limits
------------

- The switching check passes at its assumed 5 nH bonds and 10 pF loads by
  18 mV at worst, and fails with 6.5 nH bonds or 5 pF loads
  (``doc/ssn.rst``). The package and board must be confirmed.
- The worst setup slack, +0.088 ns at the slow corner, is on
  ``ring_out_data[10]``, in the latest group of the ring outputs.
- The open findings of the design reviews are listed in the README (Open)
  and in ``doc/design_review.rst``.

Not run
-------

- The kit's extra DRC rules and the stricter antenna deck on this GDS.
- Dynamic supply noise, the coefficient clear command's power, and the
  switching check's slow corner and falling clock edge.
- The timing views were not read back against sign-off's slacks.
