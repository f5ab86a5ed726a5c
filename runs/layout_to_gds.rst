Layout from placement to GDS
============================

Runs of ``make cts`` to ``make gds`` (tools/route.mk) between commits
8169d73 and faa883e, 4 threads, followed by sign-off's timing and deck
checks on the results. Slow corner, 5% OCV, 0.35 ns setup uncertainty.
"flow" figures use the flow's own constraints (``scan_en`` and
``test_mode`` free); sign-off rows use ``signoff run --only
slack,electrical,clocks`` or ``--only drc,routing``. Runs 1 to 21 used the
netlist of the first RTL, run 22 the netlist after the stores' fresh-mark
change. Area after run 17: 3,818,116 um2 with the memories, 567,000 um2 of
standard cells (58% of the core less the memories; 55% after placement).

What decided the flow:

- The forwarded clocks' stand-in latency of 4.5 ns, needed before the tree,
  stayed in force after the constraints were read again and caused every
  hold miss at the forwarded outputs (run 1). The post-tree step now
  removes it.
- The west channel's mouth overflowed by 1,564 tracks with the stock
  reserve of 0.3 on every layer. Lowering it above Metal2 brought it to
  54 (runs 3 to 7). A density cap over the channels (run 5) and cell
  padding at the mouth (run 8) made things worse and were dropped.
- Setup repair after routing, on the repairer's own wire estimates,
  removed 603 buffers and made the scan outputs 1 ns worse (run 10), so
  the routed ECO repairs hold only. Extraction handed straight to the
  timer left out coupling and read the clock latency as 1.4 ns against
  sign-off's 2.4 (run 11); the ECO now reads a SPEF.
- Port registers of ``ring_in_clk`` sit on both edges, and the input pads
  fall about 1 ns slower than they rise, so the falling-edge registers
  pull the mean. Buffers on the early leaves met the 0.5 ns bar at a
  spread of 0.47 (run 17) but not after the RTL change (run 22, 0.539 ns).

==  =========  ==========================================  ======  =====  ======  =============  ==========  ===================================================
#   stage      change                                      WNS     TNS    hold    overflow       DRC         cause and outcome
==  =========  ==========================================  ======  =====  ======  =============  ==========  ===================================================
1   cts        tree, cluster 8, skew 150 ps, no repair     -1.77   -61.0  -0.73   -              -           stand-in 4.5 ns latency of forwarded clocks still
                                                                                                             held from placement's SDC; hold misses at the
                                                                                                             forwarded outputs were that
2   cts        unset the stand-in latency, repair both     -1.77   -5.6   +0.100  -              -           only scan_out misses: output delay counts from
            corners (setup 0.05, hold 0.1)                                                                   the clock source, tree latency 2.4 ns + 4.8 ns pad
3   groute     platform allowance 0.3 everywhere           -1.42   -5.0   +0.101  1,564 tracks   -           all at the west channel's mouth
4   groute     Metal3 0.2, Metal4 0.15, Metal5 0.1         -1.41   -5.1   +0.102  159            -           same place, smaller
5   place      density cap 40% over both channels          -17.5   -      -       not routed     -           placer emptied the channels, lanes scattered:
                                                           (place)                                           dropped
6   groute     Metal3 0.15, Metal5 0.05                    -1.41   -5.0   +0.101  87             -           Metal4 at the mouth left
7   groute     Metal4 0.05                                 -1.35   -4.8   +0.101  54             -           every edge keeps free tracks: kept
8   groute     two sites of padding at the mouth           -1.41   -5.1   +0.102  106            -           spread cells, longer wires: dropped
9   route      detailed route, fill cells                  -       -      -       54             0           24 s
10  eco        setup and hold repair on extraction         -1.05   -3.9   +0.102  -              0           repairer re-estimated the wires and removed 603
                                                                                                             buffers; scan_out worse: hold only from here on
11  eco        hold by delay cells, direct extraction      -0.006  -      +0.008  -              0           direct extraction left out coupling: clock
                                                                                                             latency 1.4 ns against sign-off's 2.4
12  signoff    run 11 at sign-off                          -1.26   -      -0.65   -              -           func scan_out; shift hold at link inputs
                                                                                                             (21 to 25 ends); ring_in_clk port skew 0.525
13  eco        extraction through SPEF, hold per mode      -1.40   -5.1   +0.101  -              0           shift inputs margin 0.1
14  signoff    run 13                                      -1.26   -      -0.17   -              -           2 ends left: spi_mosi, cut from clk by the flow's
                                                                                                             false path
15  eco        shift margin 0.35, SPI false path undone    -1.40   -5.1   +0.101  -              0           the remaining shift-hold ends fixed in the flow
16  cts        port-register buffers, spread 0.4           -1.42   -6.5   +0.099  36             0           three rounds pushed ring inputs' func setup to
                                                                                                             -0.32: too much delay
17  cts        port-register buffers, spread 0.47          -1.40   -5.1   +0.099  39             0           ring inputs +0.05; scan_out only
18  signoff    run 17 at sign-off                          -1.26   -4.5   +0.085  -              -           slack: func scan_out only (registers +0.278);
                                                                                                             clocks pass; electrical: spi_miso pad 10.25 pF
19  decks      DRC main rules and routing check on run 17  -       -      -       -              4,769 back  router 0, opens 0, shorts 0; top_layer: 91 ports
                                                                                                 0 front     on bond pads (TopMetal2); NW.b1 1,032 at the 2 um
                                                                                                 1,032 wells gap of banks 0/1; Pad.fR 1,288 (not counted);
                                                                                                             fill-to-metal spacing 3,481 at block outlines
20  gds        fill keeps its distance from block outlines  -       -      -       -              -           own check: 0 fill spacings under 0.42 um (3 um
                                                                                                             TopMetal) within 6 um of blocks; deck not rerun
21  gds        Metal5 and TopMetal fill over the memories   -       -      -       -              -           run 19's density: Activ 32.9, GatPoly 11.8, Metal2
                                                                                                             32.8 under their minimum, 16 Metal5 windows under
                                                                                                             25% over the east banks; Metal5 fill 6.8 -> 16.6%
                                                                                                             of the die; deck not rerun
22  all        new netlist (stores' fresh-mark flag) and    +0.102  0      +0.086  245            0           slack passes in every mode and corner; clocks fail
            func constraints with scan_out false, same                                                       again: ring_in_clk port skew 0.539 (12 of 41);
            scripts; sign-off timing                                                                         electrical: spi_miso pad 10.25 pF
==  =========  ==========================================  ======  =====  ======  =============  ==========  ===================================================

Run times (4 threads): clock tree with repair 17 s, global route with
repair 16 s, detailed route 24 s, routed repair with incremental route
about 30 s, final extraction and DEF 10 s, GDS merge 15 s, seal ring and
fill about 5 minutes, sign-off timing 2.5 to 4 minutes.
