Furth-VP layout from placement to GDS
=====================================

The stages after placement follow ``doc/floorplan.rst``. Each writes its DEF
to ``build/flow`` and reruns only when its inputs change:

=================  ===========================  ==================================
target             DEF                          scripts
=================  ===========================  ==================================
``cts``            ``7_cts.def``                ``flow/post_cts.tcl``,
                                                ``flow/clock_report.tcl``
``groute``         ``8_groute.def``             ``flow/route.tcl``,
                                                ``flow/post_groute.tcl``
``route``          ``9_route.def``              the flow's detailed route and fill
                                                cells
``eco``            ``10_eco.def``               ``flow/eco.tcl``
``eco-setup``      ``11_eco_setup.def``         ``flow/eco_setup.tcl``
``final``          ``final.def``                ``flow/final.tcl``
``gds``            ``final.gds``                ``flow/finish_gds.py``
=================  ===========================  ==================================

``make picture-final`` draws ``build/route/furth_chip_routed.png`` from
``final.def`` with ``flow/picture_routed.tcl``. Every figure below comes
from the run of the current scripts on the current netlist, unless a row
names an earlier run.

Clock trees
-----------

Four trees, one for each clock port: ``clk`` (3,938 sinks with the banks
and stores), and ``ring_in_clk``, ``sym_in_clk`` and ``spi_sclk``, each of
which reaches its domain through a test clock mux. With ``test_mode`` free
the flow sees ``clk`` through the muxes too, so the tree below each mux is
built once and serves both clocks.

- Leaves drive at most 8 pins (``CTS_CLUSTER_SIZE``), the kit's fanout
  limit, and the tree uses ``sg13g2_buf_2``, ``_4`` and ``_8`` only.
- Skew is bounded at 150 ps (``CTS_MAX_SKEW``); without a bound the tree
  builder spends skew on timing.
- The clock gates (``sg13g2_slgcp_1``) stay as the RTL placed them; their
  branches are balanced against the free ones.
- After the tree the constraints are read again with
  ``::clock_tree_built`` set, the stand-in latency of the forwarded clocks
  is taken off, and setup and hold are repaired at the slow and the fast
  corner (0.05 ns setup and 0.1 ns hold margin, the latter for the banks'
  inputs).
- The flow leaves ``scan_en`` free, so that shift paths get hold repair.
  Its setup into the falling-edge flops at the functional period belongs
  to no mode, and only in the flow's own constraints is it set false.

Banks against their read registers, late arrival at the slow corner on
the flow's extraction of the routed chip (``clocks_final.txt`` in the
flow's reports):

=====  ===========  ===================  ===========
bank   ``A_CLK``    read registers       difference
=====  ===========  ===================  ===========
w0     2.042 ns     2.339 ns             0.297 ns
w1     2.060 ns     2.333 ns             0.273 ns
w2     2.077 ns     2.387 ns             0.310 ns
e0     1.975 ns     2.293 ns             0.318 ns
e1     2.177 ns     2.372 ns             0.195 ns
e2     2.176 ns     2.367 ns             0.191 ns
=====  ===========  ===================  ===========

Every bank is clocked before its read registers, which sit behind the read
clock gate, so the read path gains that difference and the write and
address paths, with about 5 ns to spare, lose it. The tree needed no hand
change for this.

Port registers of the link clocks. The input pads rise in about 0.13 ns and
fall in about 1.15 ns at the slow corner, so the falling-edge half of each
receiver is clocked about 1.1 ns after its rising half. Sign-off holds the
registers on port paths, all on the rising edge, within 0.5 ns of the mean
over both halves; with the tree alone 13 of the 41 port registers of
``ring_in_clk`` stood up to 26 ps too early. After the tree, leaves that
carry port registers more than 0.42 ns ahead of the mean get one
``sg13g2_buf_2`` more, in front of the port registers alone, up to
``PORT_REGISTER_ROUNDS`` rounds (eight since release 1.3; marked
don't-touch). With the ring's slow falling edge the ring's falling half
stands about 1.7 ns after its rising half at the slow corner, and each
round closes only about 0.04 ns of the ring port registers' distance to a
mean that they move themselves; the ring's port registers are therefore
listed for sign-off's clock check (specification, Capture clock). The mean
is taken as sign-off takes it: every register and latch of the clock on
either edge, memories left out, each clock edge midway between early and
late, one corner at a time. An earlier version counted the ring store's
inverted memory clock and took the latest arrival, which put the mean
0.07 ns low, so the balancing stopped at a port skew of 0.539 ns; measured
the right way it adds six buffers on ``ring_in_clk`` and sign-off reads
0.461 ns. A spread of 0.4 on the earlier netlist delayed the ring inputs
so far that their functional setup missed by 0.32 ns.

Ring receivers' capture clock. Release 1.3 clocked the whole
``ring_in_clk`` domain later by delay cells that the tree script put in
front of the ring clock mux's functional input, up to three, nearest to
what was missing of ``RING_CAPTURE_DELAY``. The script still does so, but
release 1.4 sets ``RING_CAPTURE_DELAY`` to 0 (specification, Capture clock
and port registers), so it adds none.

Release 1.4 also sets ``PORT_REGISTER_ROUNDS`` to 0. Both links' port
registers now take their pins with nothing in front, and functional hold
at the fast corner sizes their hold cells; a balancing buffer in front of
them would only ask for more of those cells and cost setup at the slow
corner. With the falling half's late edge in the constraints the domain's
mean moves by more than the balancing could follow anyway (trial u1 of
release 1.4: eight rounds on ``ring_in_clk`` moved the ring port
registers' leaves only as the mean moved with them). The port registers of
both links are therefore listed for sign-off's clock check, and ``make
port-clocks`` holds them within 0.5 ns of their own mean. Two ways to
bring their clock earlier still were tried and dropped (release 1.4 run
record): placing them in the free rows behind their pads, which the west
banks keep 130 to 870 um away, and a branch of their own from the clock
mux (``PORT_REGISTER_BRANCH``, left at 0).

Forwarded ring clock. The ring's forwarded clock passes a shaper behind
its gate (specification, Clock's low half), which delays its rising edge
by about 1.5 ns at the slow corner. After the tree the script reconnects
the gate's clock pin to the net ``RING_FORWARD_LEVELS`` tree buffers above
its leaf, which it finds by walking up from the gate through buffers only,
so that the gate's edge comes about as much earlier. The stagger then
times the ring outputs after the shaped edge as before.

The forwarded clocks leave through their clock gate and pad with the data
registers behind the launch gate of the same branch, so the data trails
the clock at the pins by the launch gate's subtree and the flop's clock to
output. The flow times them with both corners loaded, which mixes the
corners of a generated clock; sign-off judges each corner alone.

Global route
------------

The platform's allowance of 0.3 on every layer left 1,564 tracks over
capacity after placement, almost all within 150 um of the west channel's
mouth (x 1,000 to 1,300 um, y 1,700 to 1,900 um): there the read and write
words of banks w1 and w2 turn east into the spine under the ring store,
and south into the lanes.

Only Metal2 carries cell pins, so the layers above keep back less
(``flow/route.tcl``):

=======  ==========  =================================
layer    allowance   why
=======  ==========  =================================
Metal2   0.30        pin access, as at placement
Metal3   0.15        horizontal words out of the mouth
Metal4   0.05        vertical turns into the lanes
Metal5   0.05        horizontal, crosses the columns
=======  ==========  =================================

========================================  ==============  =====================
run                                       over capacity   outcome
========================================  ==============  =====================
0.3 on every layer                        1,564 tracks    mouth of west channel
Metal3 0.2, Metal4 0.15, Metal5 0.1       159             same place
Metal3 0.15, Metal5 0.05                  87              Metal4 at the mouth
Metal4 0.05 (kept)                        54              all edges have free
                                                          tracks
density cap of 40% over both channels     not routed      placer emptied the
                                                          channels: -17.5 ns
two sites of padding at the mouth         106             spread cells, longer
                                                          wires: dropped
========================================  ==============  =====================

The 54 tracks left (39 in the current run, whose tree carries the port
buffers) are over the adjusted capacity only: every such edge still has
free tracks, and detailed routing ended with no violation in
24 s. Antenna repair after global routing found 4 to 6 nets and mended
them; detailed routing's own check then found none.

Routed repair
-------------

``flow/eco.tcl`` works on the routed database. It extracts the wires with
the platform's rules and hands them to the timer through a SPEF file; the
extraction handed over directly leaves out the coupling capacitance and
read clock latencies of 1.4 ns where sign-off reads 2.4.

The repair first staggers the link outputs (specification, Stagger). For
each link it reads the clock's arrival at every data and frame pad's
``c2p`` pin and at the forwarded clock pad's, early data against the late
clock, with one corner at a time, and puts delay cells in front of the pad
buffer, beside it, until each output stands within 0.03 ns of its group's
time at the fast corner: ``sg13g2_dlygate4sd3_1`` as often as it fits in
what is missing, else the longest of ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_buf_1`` that fits, else a
``sg13g2_buf_1``, and none that would put the output's slow-corner offset
past its link's ceiling (``RING_STAGGER_SLOW_CEILING``, 2.9 ns; 4.6 ns on
the symbol link), taking the cells to grow 2.3 times to the slow corner.
The groups' times (``RING_STAGGER_FIRST`` and ``_STEP``, ``SYM_...``) are
the specification's (Transmitters, Stagger), moved in release 1.4 to
interleave again behind the ring's shaped clock.
Release 1.2 used ``sg13g2_buf_1`` alone below one ``sd3``, up to seven in a
row. The cells are kept from later repair. The hold
repair below leaves these outputs out, because with both corners loaded
it would read the forwarded clocks with the wrong corner's latency.

The rest of the repair is for hold alone: setup met everywhere on the extracted wires
but on the scan outputs, whose functional paths the constraints now set
false, and a setup repair on the repairer's own estimates only made those
worse. Each endpoint under the margin gets
an ``sg13g2_dlygate4sd3_1`` in front of it, placed at its pin, one a round:
first in the flow's constraints (0.1 ns margin), then for paths from the
symbol link's inputs (``SYM_INPUT_HOLD_MARGIN``, 0.3 ns), then in the shift
mode's for paths from inputs. The symbol inputs' margin covers a data edge
0.5 ns slower than its clock, which the card allows and the constraints do
not carry: the input pad then takes about 0.15 ns from their hold at the
fast corner (``make ring-pad-study``), and their setup has nanoseconds to
spare. The ring inputs' setup has a few tenths on some bits and none on
others. Their registers keep ``RING_INPUT_SETUP_FLOOR`` (0.25 ns) of setup
in every mode of the repair, and a ring mode after the flow's raises their
hold towards ``RING_INPUT_HOLD_MARGIN`` (0.2 ns) with ``sg13g2_buf_1``
alone, reading each register's setup afresh before each buffer and
stopping at the floor. That mode reads the functional mode (``test_mode``
at 0): with ``test_mode`` free, ``clk`` also reaches the port registers
through the test clock mux, and the crossing bound from ``ring_in_clk`` to
``clk`` then times the inputs' late delay against ``clk``, a path of
neither mode that reads their setup about 0.8 ns short. In shift the tester drives the link and SPI inputs
against ``clk``, which reaches their registers through the test muxes
about 2.4 ns late; the flow's constraints time these inputs against their
own clocks, so no earlier stage saw them. Their margin is 0.35 ns, because
sign-off's slow corner takes the largest RC of the wires and read those
paths up to 0.3 ns worse than this extraction. The nets whose pins
changed lose their wires and are routed again incrementally; fill cells
come back afterwards.

Second setup repair
~~~~~~~~~~~~~~~~~~~

The stagger, the hold cells and their legalisation come after the routed
setup repair and reroute the nets that they touch. On trial t6 of release
1.3 that cost a lane's multiplier path 0.3 ns, which missed sign-off by
0.044 ns. ``flow/eco_setup.tcl`` therefore loads the repaired layout
afresh in the flow's own constraints, extracts the new routes, repairs
what misses ``SETUP_ECO_MARGIN`` once more with the link and scan outputs
held out, and routes the touched nets again.

Before that repair it checks the stagger on these routed wires. The
stagger's cells were placed beside the pad buffer and measured before the
legaliser spread them and the router joined them, so an output can come
out later at the slow corner than its estimate (0.17 ns on the first trial
layout of release 1.6, ``ring_out_data[1]``). Each link output whose setup
slack reads below its link's floor (``RING_OUTPUT_SETUP_FLOOR``, 0.26 ns;
0.3 ns on the symbol link) has a stagger cell of its chain swapped for a
shorter one: the smallest swap that makes up the difference, taking the
cells' fast delays times 2.3, else the largest, one a round. Swapped cells
count as changed pins, so their nets are routed again with the rest. On
that layout the flow read the two outputs below the floor within 5 ps of
sign-off. It runs in a session of its
own because the routed repair leaves the shift mode's constraints loaded
from its hold repair; a first version inside that session read shift
timing and resized 653 cells (trial t7, stopped).

GDS
---

- The flow streams ``final.def`` with the kit's cells, the SRAMs, pads and
  bond pads (its KLayout merge, run where it lies).
- ``flow/finish_gds.py`` runs the kit's ``sealring.py`` over the whole die
  (2,910 um) and adds its shapes to the top cell.
- The same script fills, in tiles of 300 um, every layer from Activ to
  TopMetal2 on datatype 22, inside the seal ring and outside the pads, bond
  pads and memories. Activ fill is 4.6 x 5.0 um on a 6 um pitch, each box
  crossed by GatPoly fill of 5.0 x 3.6 um (0.2 um past it, GFil.j), as the
  kit's own fill pattern does; both keep 1.1 um off every cell outline and
  every drawn Activ and GatPoly. Metal2 fill is 5 x 2 um on a 5.6 x 2.6 um
  pitch, 0.6 um off its own shapes, and boxes of 2 x 1 um go into the gaps
  left between the routes. The other metals keep 1 um (TopMetal 3 um) off
  their own shapes. Every fill keeps the same distance off the outlines of
  the pads, bond pads and memories. The memories draw nothing
  above Metal4, so Metal5 and TopMetal fill also covers them. Fill is plain
  shapes in the top cell, so the GDS holds the same cells, places, wires
  and vias as the DEF.
- The kit's ``filler.py`` was not used: on a 3 mm die its Activ step takes
  far too long.
- Pins are on the pin datatype 2 already; no copy is needed.

Figures
-------

Sign-off's timing in release 1.2's run (``make signoff`` on commit
2112723, ``runs/release_1_2.rst``), worst slack in ns:

=====  ==========  ========================  ======
mode   corner      setup                     hold
=====  ==========  ========================  ======
func   slow        +0.235 (a lane's product  +0.255
                   register; link outputs
                   +0.415)
func   typical     +2.057                    +0.163
func   fast        +2.929                    +0.090
shift  slow        +2.661                    +0.255
shift  typical     +4.084                    +0.163
shift  fast        +3.900                    +0.090
=====  ==========  ========================  ======

- Clocks: clock-pin slew 78 ps at the typical corner; every port register
  within its bar.
- Electrical: every pin within its limits; the output pads' board load is
  held to their delay tables (sign-off configuration).
- The routed repair's setup repair found nothing to do on this layout
  (``RSZ-0098`` in its log) and added 274 stagger cells and 117 hold
  cells; 957 nets were routed again, with no violation.
- The whole flow from the netlist to ``final.def`` takes about 6 minutes
  on 4 threads, and the GDS with seal ring and fill about 5 more. The same
  scripts give the same DEF run after run: the release run's ``final.def``
  equals the last trial's, byte for byte.
- Cells: 564,351 um2 of standard cells, 58.1% of the core less the
  memories.

Open
----

- Global routing ends 336 tracks over the adjusted capacity on 310 gcell
  edges in release 1.2's layout (245 before release 1.0's last netlist
  change), with no edge short of tracks; detailed routing then ends with
  no violation. The congestion map has not been read again.
- ``spi_miso``'s tri-state pad sees 10.25 pF at its outside pin: the
  board's 10 pF and the pad pin's own 0.25 pF, over the 10 pF that its
  tables reach. The layout adds nothing there; the load or the pad cell
  has to change. Closed in release 1.1 (below).
- Sign-off's routing check finds no router violation, open or short, but
  fails ``top_layer``: the 91 signal ports are pins on the bond pads, on
  TopMetal2, which the pad ring puts there and the limit of Metal5 for
  signals does not allow for.
- Density, measured on ``final.gds`` of the current scripts (the fill
  shares are in ``build/route/gds/density.tsv``):

  =========  =======  ==========  =========================================
  layer      rule     before      now
  =========  =======  ==========  =========================================
  Activ      >= 35%   32.9%       36.0% (fill 7.0% of the die, was 3.9)
  GatPoly    >= 15%   11.8%       15.6% (fill 5.5%, was 1.7)
  Metal2     >= 35%   32.8%       35.5% (fill 9.0%, was 6.1); least
                                  800 um window 25.6% (was 23.5, rule 25)
  Metal5     800 um   16 windows  none; least window 29.3% (rule 25)
             windows  under 25%
  =========  =======  ==========  =========================================

  Activ, GatPoly and Metal2 pass by less than a point: a layout with more
  cells and less free room round the core can drop under again.
- ``NW.b1``: the 1,032 markers of the earlier run lie inside banks 0 and 1,
  between the banks' own NWell stripes (1.66 um apart over the array), not
  in the gap. Sign-off keeps a black box's wells where another outline
  comes within 3 um, without the taps that tie them, so each stripe
  counts as a net of its own; it does not count these markers. The kit's
  deck on two banks of the kit's GDS, back to back 2 um apart as here, finds
  no ``NW.b1``: the gap is over the rule's 1.8 um. A gap of 3 um would keep
  the markers out of the report as well.
- ``Pad.fR`` markers of the bond pads against their I/O cells are noted by
  sign-off and not counted.
- LVS ran in every release run since; the stricter antenna deck of the
  sign-off notes ran by hand on release 1.2's GDS and found no marker.

Release 1.1: the ECO on the routed layout
-----------------------------------------

This section describes commit 159d546, where the ECO's targets and
scripts stay; release 1.2 builds the layout from ``rtl/`` and has no ECO
of this kind.

Release 1.1 leaves release 1.0's layout as it is but for ``spi_miso``'s
pad (specification, Resets). ``make eco-layout`` rebuilds release 1.0's
routed layout from the frozen RTL and scripts, checks that its
``final.def`` has the release run's SHA-256, and runs
``flow/eco_spi_miso.tcl`` on that database:

- It finds the pad as the instance with a ``c2p`` pin on the port's net,
  and makes it again as ``sg13g2_IOPadOut16mA`` (80 x 180 um, as the
  three-state pad) under its own name, origin, orientation and placement
  status, each kept pin on its old net and with its old special flag. The
  two pads have different pin sets, so the instance can't swap its master.
- The net that was on ``c2p_en`` loses its driver, and each driver's input
  net is looked at in turn. A net with no load goes with its wires and
  drivers, so the inverter ``_27719_`` and the buffer ``rebuffer7539``,
  which fed only that inverter, are removed. The script stops if the cone
  reaches a register, a don't-touch cell or a cell with a second loaded
  output.
- ``net7538``, which lost the buffer's input, and ``net8200``, the data
  net of the new pad's wider ``c2p`` pin, are routed again by an
  incremental global route and the detailed router. The router put
  ``net8200`` back on the wires it had. Four fill cells take the sites of
  the removed cells.
- The stage writes the list of changes (``build/eco/flow/changes.tsv``),
  the router's DRC and antenna reports, timing on extracted wires, and
  the delay from ``spi_cs_n`` to ``spi_miso`` through the transmit
  register's reset (3.46 ns at the fast corner, 9.73 ns at the slow one).

Sign-off's frozen check on the result keeps placement, the clock tree,
pins, ports and the outline of release 1.0, with the two removed cells
listed (``signoff/furth_eco.toml``). The run that released 1.1 is in
``runs/release_1_1.rst``.
