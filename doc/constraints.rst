Furth-VP constraints and timing exceptions
==========================================

The chip is timed in two modes. ``constraints/func.sdc`` sets ``clk`` to
11.428 ns with the link and SPI clocks on their own pins, and
``constraints/shift.sdc`` sets ``clk`` to 40 ns with the clock muxes putting
it on every domain. Both set their period and clocking and then source
``constraints/clocks_and_ports.sdc``, which holds the clocks, the port
budgets and the exceptions that both modes share. ``constraints/flow.sdc``
is the layout flow's own and is not a sign-off mode, so it is left out here.

Link outputs
------------

The ring and symbol outputs are timed against their forwarded clocks at
the pins, each a generated clock on its output port, with the output
delays of the interface notes (0 to 6.2 ns on the ring, 0 to 4.0 ns on the
symbol link) into 10 pF. Both modes keep these budgets, and sign-off
checks them at each corner alone.

The layout flow loads both corners in one session, where a generated
clock's latency mixes them: the fast corner's hold check then reads the
forwarded clock with the slow corner's delay and asks for about twice the
delay that the outputs need. Release 1.1's symbol outputs were repaired
that way. So the flow's hold repair, after the tree and again on the
routed layout, leaves every ring and symbol data and frame output out
(``set_false_path -hold`` to those ports, in the flow's session only). Their
hold comes from the stagger's first group, which the routed repair
measures with one corner at a time from the clock arrivals at the pads'
``c2p`` pins (specification, Stagger). Sign-off's func and shift modes
carry no such exception.

The pinout reports each output's window against its forwarded clock at
the link's lightest load (4 pF ring, 2 pF symbol) and at 10 pF, from
sign-off's extracted parasitics with the output loads set to each value
in turn.

Input edges
-----------

Every input is timed with the edges of the interface notes (Pins), rising
and falling apart: the slowest edge as ``set_input_transition -max``,
which the late paths take, and the fastest as ``-min``, which the early
paths take, on data and forwarded clocks alike, with rising and falling
edges alike because the constraints that the timer writes back keep no
separate rise and fall transitions: the slowest falling edge, since the
pad's Liberty gives a rising delay that does not depend on the edge. The
ring's slowest edges, 4.0 ns on data and 4.5 ns on ``ring_in_clk``, lie
beyond the pad's tables, which end at 3.5 ns, and the timer extrapolates
them (specification, Edges at the pins). The timer reads the cells'
Liberty first, which measures edges from 20 to 80%, and scales an edge by
4/3 into the pads' 10 to 90% measure. A measured edge is slower than a
ramp in its tails, so its two readings differ. The slowest edges are given
as three quarters of their 10 to 90% time, so that the pad's tables see
that time itself, and the fastest as their 20 to 80% time, which the pad
sees as a ramp of 4/3 of it, faster than the edge's own 10 to 90% time;
each is the harsher reading for the paths that take it. A required edge is
a ramp, for which both readings agree. In scan shift the tester's edges,
0.3 to 2.0 ns, apply to every input.

A link's data and clock leave one chip through one pad kind, with loads
matched within 1 pF, so their edges track: in each run of the switching
check the ring clock's edge at the pin lies within about 0.5 ns of its
data's. The constraints take the slowest edges for the late paths and the
fastest for the early ones on data and clock alike, and the pad's changes
below follow the same rule.

Link inputs with the pad as simulated
-------------------------------------

The timer works from the input pad's Liberty, whose rising delay is flat
and whose falling delay comes from ramps. In SPICE the pad differs
(specification, Input pad). Release 1.4 moves each link's edges at
``p2c`` by SPICE minus Liberty, from ``make pad-delay``'s ramps at 0.06 pF
(``results.tsv``), at each corner:

- the forwarded clock's rising edge by the change at its slowest edge for
  setup and at its fastest for hold,
- its falling edge by the falling change at the same edges,
- the data's rising and falling edges by their own changes, the slowest
  edges for setup and the fastest for hold,
- on the ring, the falling changes at the slowest edges by 0.652 ns more,
  the measured falling edge's delay over a ramp of the same 10 to 90% time
  (verification notes, Measured edges: 3.407 ns against 2.755 ns at the
  slow corner), taken at every corner because it was measured only there,
- and the clock's falling edge by the sender's duty cycle, the time for
  which its clock is high beyond half a period at the pin, least and most.

The ring's duty cycle is this chip's own forwarded clock at its pin,
timed into 10 pF with sign-off's derates and ``clk`` high for 48 to 52% of
its period (below), at each corner: ``make forward-duty`` measures it on
the layout and holds it to the range in the Makefile (``RING_DUTY_slow``,
``_typ``, ``_fast``), which are the release layout's figures rounded
outwards (release 1.4 run record). The symbol link's is what the interface
notes now require of the DSP, 45 to 55% at the pin, -0.571 to +0.571 ns.
Both chips of a ring link are taken at the same corner: each corner's row
pairs the receiver's pad with that corner's sender, while the card's
edges and the measured falling tail are the slowest ones at every corner.

``clk`` itself gets the card's duty cycle of 48 to 52% as falling-edge
source latency of -0.229 to +0.229 ns in func. It moves the falling edge
of every register and clock gate on ``clk`` and, through the generated
forwarded clocks, their high time at the pins; shift takes the tester's
clock as exact.

The edges are the interface notes' (Pins) in 10 to 90% terms: ring data
0.6 to 3.99 ns, ``ring_in_clk`` 0.6 to 4.49 ns (3.37 ns from 20 to 80%,
release 1.3's slowest measured rising edge), symbol link 0.29 to 3.4 ns.
``scripts/link_edges.py`` interpolates the changes between the ramps and
writes ``constraints/link_edges.sdc``, a generated table that
``clocks_and_ports.sdc`` reads; ``make link-edges`` writes it and ``make
link-edges-check``, which ``make signoff`` runs, compares it with a fresh
copy (the bad case, without the measured tail, must differ).

The SDC carries the changes this way:

- The clock's rising change goes into the data's input delays, not into
  the clock's latency: moving the capturing edge earlier is the same as
  moving the data later for every input path, and the locked limits read
  the input delay against the interface's window (at most 0 early, at
  least 5.7 or 4.0 ns late). ``-max`` is the window plus the data's change
  less the clock's, at the slowest edges; ``-min`` is the same at the
  fastest edges.
- Sign-off's reading of the SDC keeps one input delay per port and bound,
  so the later of the rising and falling data edges is timed for ``-max``
  (the falling one) and the earlier for ``-min``, with ``-min`` at most 0.
- The clock's falling edge gets source latency against its rising edge,
  ``-early`` with the shortest high half (least duty, fastest edges) and
  ``-late`` with the longest (most duty, slowest edges), so the rising
  half's paths to the falling edge see the shortest high half in setup and
  the pulse-width checks see the shortest low half.
- The pinout takes each link's pad part of the late delay (the table's
  ``max`` less the interface's window, ``ring_pad_margin`` and
  ``sym_pad_margin`` in the SDC) off again, so its requirement at the pin
  is the board's and the pad's, not the window's.
- Sign-off names its corner in ``SIGNOFF_ROLE``, and the table has a row
  for each of its three. The own scripts set ``LINK_CORNER``. The layout
  flow and the hand-off views, which have no single corner, take the slow
  corner's values.

=======  ====  =======  ========  ================  ===============
corner   link  max      min       fall early        fall late
=======  ====  =======  ========  ================  ===============
slow     ring  7.341    0.000     -1.870            2.216
typical  ring  7.551    0.000     -1.341            2.301
fast     ring  7.763    0.000     -0.982            2.558
slow     sym   4.703    0.000     -0.527            1.274
typical  sym   4.866    0.000     -0.525            1.437
fast     sym   5.032    0.000     -0.526            1.603
=======  ====  =======  ========  ================  ===============

``make pad-delay`` stays as it was and stays a listed miss, since it holds
the pad to its Liberty, which the timer still reads. ``make
ring-pad-study`` now starts from these constraints and adds only what they
do not carry (release 1.4 run record).

The port budgets of the locked limits stay as they were: ring 5.7 ns,
symbol link 4.0 ns, SPI 40% of the ``spi_sclk`` period.

Timing exceptions
-----------------

Every set_max_delay below also carries ``-ignore_clock_latency``, and a bare
name after ``-from`` or ``-to`` is a clock. The two asynchronous inputs are
``rst_n`` and ``symbol_start``. In shift there are no link or SPI clocks, so
the crossing exceptions do not exist there. Counts are endpoints, setup and
hold apart, as defined in the next section.

=========================================================  ======================  ======  ====================================  ===========  ===========
exception                                                  clocks and interface    modes   reason                                func         shift
=========================================================  ======================  ======  ====================================  ===========  ===========
``set_max_delay 11.428 -from {rst_n symbol_start}``        asynchronous inputs     both    They have no clock and enter through  9 setup      510 setup
                                                           into their                      two-stage synchronizers, so only
                                                           synchronizers                   their delay is bounded, ``-to`` the
                                                                                           registers.
``set_false_path -hold -from {rst_n symbol_start}``        as above                both    The hold side of the same bound.      none         none
``set_max_delay 11.428 -from ring_in_clk -to clk``         ring receiver to ring   func    Only the Gray slot count and the      22 setup     n/a
                                                           store                           mark toggle with its held count and
                                                                                           place cross, each held word under
                                                                                           one clk period.
``set_max_delay 11.428 -from clk -to ring_in_clk``         RESET bit to the ring   func    The domain reset into its             3 setup      n/a
                                                           receiver                        synchronizer.
``set_false_path -hold -from ring_in_clk -to clk``         as the bound            func    The hold side of the crossing bound.  22 hold      n/a
``set_false_path -hold -from clk -to ring_in_clk``         as the bound            func    The hold side of the crossing bound.  3 hold       n/a
``set_max_delay 11.428 -from sym_in_clk -to clk``          symbol receiver to      func    Only the Gray tone count and the      19 setup     n/a
                                                           symbol store                    mark toggle with its held count
                                                                                           cross.
``set_max_delay 11.428 -from clk -to sym_in_clk``          RESET bit to the        func    The domain reset into its             3 setup      n/a
                                                           symbol receiver                 synchronizer.
``set_false_path -hold -from sym_in_clk -to clk``          as the bound            func    The hold side of the crossing bound.  19 hold      n/a
``set_false_path -hold -from clk -to sym_in_clk``          as the bound            func    The hold side of the crossing bound.  3 hold       n/a
``set_max_delay 11.428 -from spi_sclk -to clk``            SPI shift logic to the  func    The request toggle with its held      115 setup    n/a
                                                           register file                   address, data and write bit.
``set_max_delay 11.428 -from clk -to spi_sclk``            register file to the    func    The done toggle with its held read    65 setup     n/a
                                                           SPI shift logic                 word.
``set_false_path -hold -from spi_sclk -to clk``            as the bound            func    The hold side of the crossing bound.  115 hold     n/a
``set_false_path -hold -from clk -to spi_sclk``            as the bound            func    The hold side of the crossing bound.  65 hold      n/a
``set_false_path -setup -to scan_out[*]``                  clk to the scan         func    In func the pins show a register      4 setup      n/a
                                                           outputs                         that nothing outside reads, and the
                                                                                           40% budget is out of the pads'
                                                                                           reach; hold stays timed.
``set_false_path -from`` the link and SPI                  functional inputs to    shift   With ``scan_en`` high every flop      n/a          see below
inputs                                                     the scan flops' ``D``           loads its scan input, so these pins
                                                           pins                            carry no data (below).
``set_case_analysis 0 test_mode``                          clock muxes, reset      func    Functional clocking.                  see below    n/a
                                                           bypass, gate enables
``set_case_analysis 0 scan_en``                            scan enables            func    Functional clocking.                  see below    n/a
``set_case_analysis 1 test_mode``                          clock muxes, reset      shift   Scan shift clocking.                  n/a          see below
                                                           bypass, gate enables
``set_case_analysis 1 scan_en``                            scan enables            shift   Scan shift clocking.                  n/a          see below
=========================================================  ======================  ======  ====================================  ===========  ===========

Together the exceptions cover 236 endpoints in func (236 setup, 227 hold) of
the 9,048 that are timed there, and 510 in shift (all setup) of 9,048.

The figures come from ``make exceptions exceptions-bad``, which ``make
signoff`` runs, in the clean run of the release on commit 6475e8b
(``runs/closure.rst``). The run loads the slow corner's Liberty for cells,
pads and memories, without parasitics, which decide no count. Before the
narrowing below (layout and constraints of c622896) the exceptions covered
243 endpoints in func and 513 in shift.

Functional inputs in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift, ``test_mode`` and ``scan_en`` are high and every flop of the
chip is a scan flop that loads its scan input, so the link data and frame
pins and the SPI inputs reach only ``D`` pins that the flops ignore. The
kit's scan flop keeps its ``D`` checks, so without an exception shift mode
timed these pins against ``clk`` and sized the hold cells on the ring
inputs (release 1.3: -1.074 ns of hold at a ring port register in
8e11ca9's run, and 2.72 ns of cells on the worst ring input path at the
slow corner). ``shift.sdc`` therefore sets a false path from them, and the
routed repair's shift pass, which reads ``shift.sdc``, sees no path from a
functional input. ``make scan-shift`` supports it: the simulation toggles
every functional input at random on every shift cycle and finds each
chain's contents unchanged, and ``make scan-shift-inputs-bad`` must fail on
a copy of the netlist in which one ring port register's scan enable is
tied low, so that it takes its pin in shift. The clock inputs of the links
and SPI and ``symbol_start`` are toggled as well; ``rst_n`` is held high,
since it clears the registers in shift by design. Sign-off with a copy of
this exception on release 1.3's layout passed its sdc, constrained and
exceptions checks; with no input delay on these pins instead, its
constrained check failed.

Narrowed
~~~~~~~~

- The bound on the asynchronous inputs had no ``-to``, so it also ended at
  pins that carry no check: in func the two bond pads, an antenna diode
  and the unused input of each of the four reset bypass muxes, in shift
  three such pins. It now ends at registers (16 to 9 endpoints in func,
  513 to 510 in shift), and no endpoint became unconstrained.
- The false path to ``scan_out`` in func cut hold as well as setup. It now
  cuts setup only, and the four hold checks came back (they pass).
- The crossing bounds stay between whole clocks, since the flow's own
  constraints, with ``test_mode`` free, need them so, and their comment now
  names what else they cover (see Open).

Counting
~~~~~~~~

``scripts/exceptions.tcl`` sources one mode's SDC and records every
exception with its file and line. False paths, multicycle paths and clock
groups are held back while the SDC is read, and delay limits are applied at
once, because they alone give the asynchronous inputs a path. We then say
that an exception covers an endpoint when at least one path that ends there
matches the exception's ``-from``, ``-through`` and ``-to`` on the side
that the exception changes:

- setup paths for set_max_delay and for ``-setup``,
- hold paths for set_min_delay and for ``-hold``,
- both for a plain false path, a multicycle path (its hold check moves
  with the setup edge) and clock groups.

The held-back exceptions are searched before any of them is applied, so
that no false path hides another's paths. Delay limits are searched after
them, because a false path wins over a delay limit on the same path.
Endpoints are register data, enable and reset pins, memory pins and output
ports, and for a set_max_delay without ``-to`` also any pin where the path
stops. The script fails when an exception cannot be read or applied, when
one of its ``-from``, ``-through`` or ``-to`` lists is empty, or when no
path on either side matches it. ``make exceptions-bad`` adds a false path to
a register pin that the netlist does not have, and the script must fail on
it. A pattern that matches only part of its names is left to sign-off's
sdc check.

For case analysis the script counts the endpoints that have no timed path
with the constant in place and do have one without it:

=================================  =====  =======================================
constant                           mode   endpoints that lose every path
=================================  =====  =======================================
``test_mode`` at 0                 func   none, since the muxes only change which
                                          clock reaches the link and SPI registers
``scan_en`` at 0                   func   3,992, the scan enable pin of every
                                          flop and clock gate
``test_mode`` at 1                 shift  none
``scan_en`` at 1                   shift  3,992, the same pins
=================================  =====  =======================================

Sign-off's count
~~~~~~~~~~~~~~~~

The whole sign-off of the same run passed its exceptions and constrained
checks and recorded 11 exceptions, 1,496 excepted endpoints and 18,092
timed endpoints (``runs/signoff.csv``), the script's 9,048 in each mode.
Before the narrowing its figures were 1,516 and 18,102. The counts of
exceptions and excepted endpoints differ in three ways (figures of
c622896, where we compared them call by call):

- Sign-off counts an exception once for each SDC line, so each line of the
  loop over the three link and SPI clocks counts once. The script lists
  every call, 17 in func and 4 in shift.
- Sign-off counts, for each call, the endpoints that any matching path
  reaches on either side, and adds them up over both modes. The script
  gives that figure as "matched by call": 490 in func and 1,026 in shift,
  1,516 in all and equal to sign-off's call by call.
- The hold false path from the asynchronous inputs matches the 16 and 513
  endpoints of their bound but changes none of them. These inputs have no
  input delay, so no hold or removal check starts at them. Sign-off counts
  the 529 endpoints, and the script does not.

Summed call by call, the script's covered endpoints came to 474 in func and
513 in shift. In the release run the script matched 476 in func and 1,020
in shift by call, 1,496 in all, sign-off's figure.

Open
~~~~

- The crossing bounds also take in the scan chain's hops between clocks in
  func, where ``scan_en`` is low but the flops keep their SCD checks. From
  ``scan_in`` to the first flop of a chain in ``ring_in_clk``,
  ``sym_in_clk`` and ``spi_sclk``, and from each lockup latch to the next
  flop in ``clk``, there are 6 endpoints, setup and hold. The bound from
  ``clk`` to ``spi_sclk`` also covers 47 reset pins of the SPI shift logic,
  which the synchronized ``clk`` reset clears. Bounds from the launching
  registers alone would leave these out, but the scan hops depend on where
  stitching puts the chains' heads and latches, and sign-off's count of
  exceptions would rise from 11 to 15. The comment over the crossings names
  both.
- The setup false path to ``scan_out`` lies inside ``clk``. Its reason is the
  interface notes' timing of these pins in shift only; no testbench
  assertion covers it.
