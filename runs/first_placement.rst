First placement
===============

Run: ``make place`` on commit 4e834b1 (the netlist of the first
synthesis), 4 threads, about a minute from floorplan to placement.

The core came out at 2053.44 x 2056.32 um from the cell area of 540,366
um2 (scan twins and tie cells counted) at 56%, in a die of 2,910 um that
the pad ring sets (28 pads an edge with 1 um fillers between them).
Utilization is 55.6% after the scan swap and 55.2% after placement and
repair. The band is 49 um and the channels 124 um, since the smaller
netlist leaves only 173 um of height beside the three banks.

Two changes during the run decided the floorplan:

- The read registers, left to the placer, sat up to a millimetre from
  their bank's ``A_DOUT`` pins and missed by 0.6 ns. They are now fixed in
  the two rows in front of the pins.
- The ring store against the west column blocked half the west channel's
  mouth. Centred at the north end of the spine it cut the global-route
  overflow from 5,300 to 3,300 tracks, and later settings to about 1,700.

Timing at the slow corner with 5% OCV and 0.35 ns uncertainty, ideal
clocks:

=====  =============  ==================================================
mode   worst setup    worst path
=====  =============  ==================================================
func   +0.715 ns      lane register to ``scan_out[3]`` (40% budget)
shift  +0.825 ns      40 ns clock
=====  =============  ==================================================

The target of the trial netlist (no worse than -0.57 ns) is met. The flow's
own SDC, which leaves ``scan_en`` free, reads -5.76 ns into the
falling-edge flops; sign-off's modes hold ``scan_en`` constant, so repair
aims at func.

Still open after this run: global routing overflows by about 1,700 tracks,
mostly at the west channel's mouth and beside the symbol store.
