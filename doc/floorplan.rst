Furth-VP floorplan
==================

The floorplan of ``furth_chip`` follows the specification (Sizes,
Floorplan, Power grid, Test). The outline is fixed; the scripts in
``flow/`` derive every other figure below from the netlist and the kit's
views at run time, and ``make place`` writes the layout of each stage to
``build/flow`` as DEF.

Sizes
-----

The outline was fixed at RTL freeze (commit c2d0630) and is now set in
``flow/config.mk`` as ``CORE_SIZE`` and ``DIE_SIDE``, so a netlist change
moves the utilization and never the outline. It was derived once from the
netlist of the freeze. The floorplan step still reads the cell area ``A``
off the netlist before the core exists and reports the utilization. Two
changes that follow at once are counted in: each flop at the area of its
scan twin (``sg13g2_dfrbpq_1`` is 49.0 um2, its twin ``sg13g2_sdfrbpq_1``
63.5 um2), and each tie cell once for every pin it holds, since the
floorplan gives every tied pin a tie cell of its own (one per constant SRAM
pin and per register without a reset, about 5,200 in all, 38,000 um2).

========================  =========================================  ============
quantity                  rule                                       figure
========================  =========================================  ============
cell area A at freeze     netlist, scan twins, one tie per pin       540,366 um2
macro area M              six banks and two stores                   3,251,102 um2
core side                 sqrt(A / 0.56 + M), up to whole rows       2,053 um
core                      2053.44 x 2056.32 um, fixed                4.22 mm2
pad ring side             2 x (70 + 70 + 180) + 28 x 81 + 1          2,909 um
die                       larger of core + 2 x (320 + 40) and the    2,910 um, fixed
                          pad ring, up to 10 um
core corner               centred, on whole sites and rows           (428.16, 423.36)
========================  =========================================  ============

The ring sets the die. Every pad stands at least one micron (the narrowest
I/O filler) from its neighbours, because some of the kit's supply pads
break its rules where they abut another pad; 28 pads of 80 um with such
gaps need 2,909 um. The core keeps the size the utilization asked for at
freeze, so 108 um lie between the pads and the core instead of 40. The
floorplan step stops if the die is smaller than the pad ring or than the
core with its margin, or if the core is not whole sites by whole rows.

Utilization is the cell area over the core less the macros. At freeze it
was 55.6% after the scan swap and 55.2% after placement with repair. The
two later RTL fixes added about 1,200 um2: the layout of 100b3ca, whose
floorplan still sized the core from the cell area, came out one site
(0.48 um) wider. With the fixed outline the netlist of that commit gives
55.7% at the floorplan and 55.4% after placement (``make check-floorplan``
on the placed DEF of c622896, whose core was still one site wider; the
check's outline test failed on it as it should). The release layout
(6475e8b) gives the same figures on the fixed outline, and every item of
the check passes. The netlist is smaller
than the first estimate of 0.74 mm2, so the core is about 85 um narrower
than the specification's 2,140 um.

Columns
-------

The banks are found by master and instance name (``u_coef_w0`` to ``e2``)
and placed from their LEF size; all positions snap to the site grid
(0.48 um) in x and the row grid (3.78 um) in y.

=====  ======  ===========  ===========  ==========  ====================
bank   orient  west x (um)  east x (um)  y (um)      faces
=====  ======  ===========  ===========  ==========  ====================
0      R0      428.16       1696.80      472.50      down into the band
1      MX      428.16       1696.80      1101.20     up into the channel
2      R0      428.16       1696.80      1852.20     down into the channel
=====  ======  ===========  ===========  ==========  ====================

The west banks stand on the core's west edge. The east banks stand within
one site of the east edge (784.48 um is no whole number of sites). Bank 2
ends 0.78 um below the north edge, within one row. The banks draw metal,
wells and diffusion up to their outline, with Metal2 0.025 um from it, so
banks 0 and 1 stand 2 um apart instead of abutting.

The column height left by three banks and that gap is 174 um. The
specification's split, 130 um of band to 120 um of channel, gave 87 and
73 um here, and global routing after placement overflowed by 5,700
tracks, most of them in the channels: a channel carries the pins of two
banks, the band those of one. The band now takes 28% of the height; with
the ring store moved (see Stores) the overflow fell to 1,500 tracks.

==========  ========  ============================================
area        height    holds
==========  ========  ============================================
band        49.1 um   symbol link logic, bank 0 read registers
channel     124.3 um  read and address registers of banks 1 and 2
spine       484.2 um  lanes, merge, scheduler, staging
==========  ========  ============================================

A halo of 10 um around every macro stays free of rows. No other blockage
is set: a density cap of 45% over the channels kept all cells out of them.

Stores
------

Both stores stand upright (R90), so that their pins, on the LEF's bottom
edge, face east into the spine.

=============  =========  ==================  ===================================
store          orient     lower left (um)     place
=============  =========  ==================  ===================================
symbol store   R90        (1223.04, 472.50)   against the west column, band top
ring store     R90        (1344.48, 1791.72)  middle of the spine, north edge
=============  =========  ==================  ===================================

The ring store is 685 um tall and the banks above the channels 627 um, so
at the north edge it reaches down past the top of the channels. Against
the west column it covered half of that channel's mouth; in the middle of
the spine it leaves both mouths open, and the overflow fell from 5,300 to
3,300 tracks. The symbol store stays against the west column: at the south edge,
in the middle of the spine, it split the spine's foot into two strips of
130 um and tripled the overflow.

Read registers
--------------

Each bank's ``A_DOUT`` pin drives one read register, and the read path
keeps about 1.3 ns after the access at the slow corner. Before the first
global placement every read register is put in front of its pin, in the
two rows just past the halo, alternating by pin order, and fixed there.
Left to the placer they stood up to a millimetre away, behind two
capacitance buffers, and missed by 0.6 ns.

Output stage
------------

The outputs of the two links leave from registers in the free rows nearest
their pads (specification, Output stage). Before the first global
placement, after the read registers, ``flow/output_registers.tcl`` takes
every port that matches ``OUTPUT_STAGE_PORTS`` (``ring_out_*`` and
``sym_out_*``), finds its pad as the pad on the port's net and the cell
behind the pad's ``c2p`` pin, back through buffers and inverters, and
places that cell in the nearest free sites of any row, counted from the
``c2p`` pin. For a data or frame output the cell is its register, and a
new ``sg13g2_buf_8`` goes into the nearest free sites after it, between
register and pad. For a forwarded clock the cell is the transmitter's
clock gate. Each is fixed, and the buffer is kept from the repair.

=====================  =========================================  ============================
outputs                rows                                       register to pad pin
=====================  =========================================  ============================
``sym_out_*`` (12)     the band, in front of each pad             about 115 um
``ring_out_*`` south   the band's east end                        up to about 700 um
``ring_out_*`` north   the channel's east end                     up to about 870 um
=====================  =========================================  ============================

The east banks leave no rows in front of the east pads, and moving the
column inwards to make some would take the room from the spine, which is
the crowded part of the core. The ring's registers therefore stand where
the band and the channel meet the east edge, and a strong buffer takes
the long wire instead of the register or a delay cell. In release 1.1 the
registers stood where the placer left them, up to a millimetre from the
pads, and the last delay cell of the stagger drove the wire with a slew
of 0.56 ns, which cost 0.3 ns of pad delay at the slow corner.

The stagger's delay cells are added later, on the routed layout, between
register and buffer at the buffer's place (layout notes, Routed repair).

Pad ring
--------

Each edge has 28 slots of 81.07 um between the corners. The supply pads
take the slots of the specification's table (Supply pads), and the signal
pads fill the rest in the order below (west and east from south to north,
south and north from west to east). Each forwarded or input clock stands
in the middle of its bus.

=====  ==========  ===============================================================
edge   supplies    signal pads in order
=====  ==========  ===============================================================
west   2 core      ring_in_data[0..11], ring_in_frame, ring_in_clk,
                   ring_in_data[12..23]
east   2 IOVSS     ring_out_data[0..11], ring_out_frame, ring_out_clk,
                   ring_out_data[12..23]
south  6 I/O       sym_in_data[0..3], sym_in_clk, sym_in_frame, sym_in_data[4..7],
                   sym_out_data[0..4], sym_out_clk, sym_out_frame, sym_out_data[5..9]
north  2 core,     scan_in[0], scan_out[0], spi_sclk, spi_cs_n, spi_mosi, spi_miso,
       9 I/O       scan_in[1], scan_out[1], clk, rst_n, scan_in[2], scan_out[2],
                   symbol_start, test_mode, scan_en, scan_in[3], scan_out[3]
=====  ==========  ===============================================================

A signal pad is found as the pad on its port's net; the supply pads by
their names, ``u_pad_<edge>_<kind><n>``. The scan pads pair up along the
north edge in the order of the chains' strips, and ``clk`` stands in the
middle of the edge, above the spine. Corners, I/O fillers and bond pads
follow as in the kit's own pad flow.

Power grid
----------

==============  ==========  ===========  ========  ==============================
grid            layer       width (um)   pitch     note
==============  ==========  ===========  ========  ==============================
core ring       TopMetal1,  10           5 apart   13.5 um outside the core,
                TopMetal2                          joined to every pad
straps          TopMetal1   6            75.6      vertical
straps          TopMetal2   6            75.6      horizontal
rails           Metal1      0.44         rows      via stacks to TopMetal1
banks           Metal5      2.5          30        across VSS!, VDD!, VDDARRAY!
stores          TopMetal1   3            20        onto the turned Metal4 pins
==============  ==========  ===========  ========  ==============================

The ring's two lines stand 5 um apart, the kit's least space beside a
TopMetal2 line wider than 5 um over a parallel run of more than 50 um (its
rule TM2.bR; the technology LEF's spacing table gives the same). Its
offset of 13.5 um keeps its TopMetal2 sides 5 um or more from the supply
pins of the pads next to the die's corners, so that each pad's two straps
run straight from their pins to the ring, 13.3 um apart. Where a ring
side overlaps a pin of its own net, the grid generator moves that strap,
and the moved strap can stand closer than 5 um to the pad's other strap.
``make check-wide-space`` holds the GDS to the rule (verification notes,
Space beside wide TopMetal2 lines).

The banks' Metal4 supply pins run upright: ``VSS!`` over the whole height,
``VDD!`` only over the 39 um periphery at the pin edge and ``VDDARRAY!``
above it. The first VDD stripe lies 25 um from the bank's outline at a
30 um pitch, so one always crosses the periphery, at the bottom of an R0
bank and at the top of an MX one. The stores stand turned, their Metal4
pins lie across, and the upright TopMetal1 meets them through the via
stack. Signals route on Metal2 to Metal5 only.

At placement, with a uniform switching activity of 0.25 (123 mW with the
pads), the grid dropped 1.3% on VDD and 1.5% on VSS, against the limit of
3%.

Scan
----

After the grid, every flop is made anew as its scan twin under its own
name, and ``SCE`` joins ``scan_en``. After a first global placement the
chains are stitched by place:

- The domain with the most flops, ``clk``, spreads over the four chains,
  each taking a strip of the die from west to east in the order of the
  scan pads. Each other domain (ring, symbol and SPI receivers, behind
  their clock muxes) goes whole to the chain whose strip lies nearest, one
  a chain. A chain then crosses only between its small domain and ``clk``,
  whose crossings the constraints bound; between two link or SPI domains
  they bound nothing.
- In a chain falling-edge flops come first, so that none follows a
  rising-edge flop, whose value it would copy: the small domain's
  falling-edge flops, then ``clk``'s rising-edge flops, then the small
  domain's rising-edge flops. From falling to rising edge half a period
  lies between launch and capture, and no latch is needed. No chain steps
  from a link receiver's falling-edge flops to its own rising-edge ones,
  which func would time in that clock's shortened low half (release 1.4
  run record, trials u2 and u3).
- Chains 0 to 2 therefore end on a rising-edge flop of their small domain,
  and in func their ``scan_out`` pins show that register across the clocks.
  The pins carry no data in func (the functional constraints' setup false
  path to ``scan_out``), and sign-off's crossing list names the three
  flops with that reason (scheme other, not verified by the check).
- Where a chain passes from one domain to another on the same edge, a
  lockup latch ``sg13g2_dllrq_1`` opens while the launching flop's clock is
  low; its ``RESET_B`` holds a tie cell of its own.
- Each group runs down the west half of its strip and up the east half in
  bands, so that the chain starts and ends near its pads.
- No chain ends on the first stage of a synchronizer (registers
  ``stage1_q`` of ``furth_sync`` and ``furth_reset_sync``).
- ``scan_en`` reaches its loads through a tree of at most eight loads a
  buffer, clustered by place.

In release 1.7 (commit 0d0eecc) the chains are:

======  ======  =========================================  =======
chain   flops   domains, in chain order                    lockups
======  ======  =========================================  =======
0       989     ring falling, clk, ring rising             1
1       989     clk, SPI rising                            1
2       989     symbol falling, clk, symbol rising         1
3       988     clk                                        0
======  ======  =========================================  =======

``build/flow/scan_chains.tsv`` lists every chain in shift order, from
``scan_in`` to ``scan_out``: position, flop or lockup latch, instance,
clock root and edge. A chain's length in shift cycles is its number of
flops.

Placement
---------

Global placement is not timing-driven: that mode first removes every
buffer, the scan enable tree with them. Its target density is 0.66, and it
spreads cells for routing. After the netlist repair a setup repair aims at
the functional mode; detailed placement follows.

Worst setup slack at placement, slow corner, 5% on-chip variation and
0.35 ns of setup uncertainty, from ``build/flow/reports``:

=======  ======================================  =========
mode     constraints                             slack
=======  ======================================  =========
func     flow's, scan_en and test_mode low       +0.715 ns
shift    ``constraints/shift.sdc``, 40 ns        +0.825 ns
flow     flow's, scan_en and test_mode free      -5.760 ns
=======  ======================================  =========

The flow's own constraints leave ``scan_en`` free, and then time it into
the falling-edge flops at half the functional period after an input delay
of 40%: the input pad alone takes 1.4 ns of the 1.1 ns left. In both
sign-off modes ``scan_en`` is constant.

Global routing of the placed design, with a third of each signal layer held
back, overflows by about 1,700 tracks, most of them in the west channel
next to its mouth, where the two banks' read and write words turn into the
spine.

Checks
------

The flow stops on its own faults:

- a constraint that matches nothing, when the netlist is read;
- an unconstrained endpoint at the floorplan and after stitching, unless a
  path exception times it or it is the port a clock leaves by;
- a macro that is not fixed, leaves the core, lies off the manufacturing
  grid, overlaps another or stands in an orientation its LEF forbids,
  after macro placement, after the grid and after placement;
- an unconnected supply pin or a supply net whose shapes fall apart, after
  the grid, after stitching and after placement;
- a pad left off the ring, a flop without a scan twin, and a chain that
  could only end on a synchronizer's first stage.

``make check-flow-bad`` spoils the constraints, the bank gap and the grid
script once each and sees the floorplan stop with the matching fault.

``make check-floorplan`` holds the placed DEF to this plan with
``scripts/check_floorplan.py``: the die and core at the fixed outline,
utilization at the floorplan within two points of 56% and after repair up
to ten above, the banks and stores as in
the tables above, the halos, every pad on the edge the interface notes give
its port, the four chains traced pin by pin through the layout with none
ending on a first stage, the scan enable tree, and the layers. It also
spoils a copy of the DEF, flipping bank ``w1``, moving the
``ring_in_clk`` pad to the east edge and widening the die by 10 um, and
must reject it.

Open
----

- The flow's constraints time ``scan_en`` into the falling-edge flops'
  ``SCE`` at the functional period, which no layout meets (the flow mode's
  -5.8 ns above); the functional and shift modes meet.
- Global routing after placement still overflows by about 1,700 tracks in
  the west channel's mouth and the spine beside the symbol store.
- The one-micron gaps between pads stand on the kit's notes. The 2 um gap
  between banks 0 and 1 is over the kit's 1.8 um of ``NW.b1``; the deck on
  two banks of the kit's GDS placed so finds nothing (``doc/layout.rst``,
  Open).
- The drop of 1.5% comes from a uniform activity, not from the workload.
- The core was sized from the netlist at freeze: with 0.54 mm2 of cells
  against the specification's 0.74, the band is 49 um and the channel
  124 um, not 130 and 120.
