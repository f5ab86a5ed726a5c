First synthesis
===============

Run: ``make synth`` and ``make synth-units LANES=8`` and ``LANES=6`` on
commit 41003c2, slow corner, ``constraints/flow.sdc``.

The flat netlist has 30,724 cells (28,617 logic cells, the rest buffers,
tie cells, pads and SRAMs) and 3,922 registers, every one under its RTL
name. By unit, without buffers and tie cells:

=================  ==========  ==========
unit               LANES = 8   LANES = 6
=================  ==========  ==========
mac_lane (all)     18,606      14,369
merge              4,157       3,850
coef_store         2,127       2,142
sym_store          967         1,003
spi_port           865         877
ring_store         631         619
scheduler          372         384
ring_tx            287         290
sym_rx             240         239
ring_rx            204         205
sym_tx             144         137
furth_core glue    35          41
total              28,635      24,156
=================  ==========  ==========

LANES = 8 lies nearest the planned 32,000 cells and is kept. The standard
cell area before scan, repair and the clock tree is 0.43 mm2, well below
the 0.74 mm2 that the plan assumed after repair, so the core comes out
smaller than the plan's 2,140 um (see the first placement).

Timing with ideal clocks (``make sdc-check``):

=====  ==========  =========
mode   setup (ns)  hold (ns)
=====  ==========  =========
func   -0.131      -0.589
shift  +1.461      -0.589
=====  ==========  =========

The func miss is ``ring_out_data``: with ideal clocks the forwarded clock
does not yet carry its output pad's 4.6 ns, which a built tree adds. The
worst core path has 1.43 ns to spare (SRAM output to the read register),
and synthesis's own layout estimate puts the lane's exponent shift and
accumulate at +0.07 ns. The hold miss is the coefficient write data into
the SRAM, left to hold repair after the clock tree.
