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

The worst func path, from ``build/flow/reports/place_setup_func.rpt``
(first lines; the six inverters are placement's rebuffering toward the
north pad)::

    Startpoint: u_core.g_lane[0].u_lane.high_im_q[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[3] (output port clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: slow
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                       0.000    0.000    0.000   clock clk (rise edge)
                                0.000    0.000   clock network delay (ideal)
                       0.000    0.000    0.000 ^ u_core.g_lane[0].u_lane.high_im_q[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2    0.014    0.115    0.348    0.348 ^ u_core.g_lane[0].u_lane.high_im_q[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    0.046    0.085    0.106    0.454 v rebuffer9116/Y (sg13g2_inv_4)
         1    0.072    0.074    0.091    0.544 ^ rebuffer9117/Y (sg13g2_inv_8)
         1    0.072    0.065    0.105    0.649 v rebuffer9118/Y (sg13g2_inv_8)
         1    0.071    0.073    0.107    0.756 ^ rebuffer9119/Y (sg13g2_inv_8)
         1    0.060    0.058    0.100    0.856 v rebuffer9120/Y (sg13g2_inv_8)
         1    0.182    0.111    0.120    0.975 ^ rebuffer9121/Y (sg13g2_inv_8)
         2   10.000    3.749    4.816    5.792 ^ u_pad_scan_out_3/pad (sg13g2_IOPadOut16mA)
                       2.812    0.000    5.792 ^ scan_out[3] (out)
                                         5.792   data arrival time
                       0.000   11.428   11.428   clock clk (rise edge)
                                0.000   11.428   clock network delay (ideal)
                               -0.350   11.078   clock uncertainty
                                0.000   11.078   clock reconvergence pessimism
                               -4.571    6.507   output external delay
                                         6.507   data required time
    ---------------------------------------------------------------------------------
                                         6.507   data required time
                                        -5.792   data arrival time
    ---------------------------------------------------------------------------------
                                         0.715   slack (MET)

In shift the worst path is ``rst_n`` through the reset synchronizer's
test bypass and a 27-buffer slew tree to the ring transmitter's reset
pins, 10.23 ns against the 11.428 ns bound on asynchronous inputs.

Still open after this run: global routing overflows by about 1,700 tracks,
mostly at the west channel's mouth and beside the symbol store.
