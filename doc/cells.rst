Cell counts
===========

First synthesis, LANES = 8 and 6
--------------------------------

Both runs are ``make synth-units`` at the slow corner against
``constraints/flow.sdc``, with the hierarchy kept so that each cell
belongs to one unit. Cells are standard cells without buffers and tie
cells; area is their Liberty area in um2. Pads and SRAMs are counted
apart. A unit's figure holds everything below it, wrappers and
synchronizers included; "places" is the number of instances.

===============  ======  ======  =========  ======  ======  =========
unit             LANES = 8                  LANES = 6
---------------  -------------------------  -------------------------
\                places  cells   area       places  cells   area
===============  ======  ======  =========  ======  ======  =========
sym_rx           1       240     5,089      1       239     5,093
sym_store        1       967     26,400     1       1,003   26,760
coef_store       1       2,127   44,109     1       2,142   44,316
mac_lane         8       18,606  229,078    6       14,369  175,601
ring_rx          1       204     4,871      1       205     4,871
ring_store       1       631     19,406     1       619     19,337
merge            1       4,157   69,998     1       3,850   63,831
ring_tx          1       287     4,018      1       290     4,000
sym_tx           1       144     1,865      1       137     1,873
scheduler        1       372     6,462      1       384     6,587
spi_port         1       865     15,904     1       877     15,961
furth_core glue  1       35      512        1       41      563
total                    28,635  427,712            24,156  368,790
===============  ======  ======  =========  ======  ======  =========

"furth_core glue" is the three clock muxes, the two reset synchronizers
and the gates that ``furth_core`` holds itself.

Beside these cells the LANES = 8 run has 2,303 buffers and tie cells, six
RM_IHPSG13_1P_2048x64_c2_bm_bist, two RM_IHPSG13_2P_512x32_c2_bm_bist and
112 pads (48 inputs, 42 outputs, one three-state output, 21 supply; release
1.1 has 43 outputs and no three-state pad). The
flat netlist that the flow takes (``make synth``, LANES = 8) has 30,724
cells: 28,617 logic cells, 1,987 buffers and tie cells, and the 120 pads
and SRAMs. Its 3,922 registers are all kept under their RTL names.

A lane takes about 2,330 cells at LANES = 8 and 2,390 at LANES = 6, so
LANES = 7 would come to about 26,500.

LANES choice
------------

LANES = 8, whose 28,635 cells lie nearest the planned 32,000; LANES = 6
gives 24,156. The standard-cell area before scan, repair and the clock
tree is 0.43 mm2 at LANES = 8.
