East edge simultaneous switching
================================

The east edge carries the ring link: ``ring_out_data[23:0]``,
``ring_out_frame`` and ``ring_out_clk``, 26 ``sg13g2_IOPadOut16mA`` pads that
each drive 10 pF on the board. The edge has one IOVDD pad
(``u_pad_east_iovdd0``) and one IOVSS pad (``u_pad_east_iovss0``) of its own.
All 25 data and frame outputs can switch at the clk edge at which
``ring_out_clk`` rises. The neighbour counts every edge of ``ring_out_clk`` as
a beat, so a clock edge that crosses the receiver's threshold twice loses the
slot alignment, and a quiet data line that bounces across the threshold
corrupts a beat. Sign-off does not cover this case. ``scripts/ssn_east.py``
simulates the edge with the kit's transistor-level pads and judges the
waveforms at the receiver.

Model
-----

Pads
~~~~

Every east output is the kit's ``sg13g2_IOPadOut16mA`` subcircuit, with the
kit's MOS, diode and resistor models of the corner. The 26 pads sit at the
slots of the pinout (Furth-VP pinout, Signal pads and Supply pads), which the
script reads at run time. The quiet line is a 27th ``sg13g2_IOPadOut16mA`` on
the rails at the slot of ``ring_out_data[12]``, next to the clock, with its
own board net. It is an extra pad, so all 25 data and frame outputs still
switch. The pads' core supply pins (``vdd``, ``vss``) are ideal. Each
``c2p`` input ramps linearly over 0.2 ns, as from a core buffer.

Ring rails
~~~~~~~~~~

The I/O supply rails run round the ring through the pad cells, fillers and
corners. We derive their resistance from the kit's I/O cell LEF (the strips
of the ``iovdd`` and ``iovss`` pins that cross the whole cell, identical in
``sg13g2_IOPadOut16mA`` and ``sg13g2_Filler200``) and the sheet resistance in
the platform's technology LEF. All five layers are taken as strapped in
parallel.

=========  ==============  =================  =================
layer      sheet (ohm/sq)  IOVSS width (um)   IOVDD width (um)
=========  ==============  =================  =================
Metal3     0.103           59                 51
Metal4     0.103           59                 51
Metal5     0.103           59                 51
TopMetal1  0.021           59                 51
TopMetal2  0.0145          50                 45
=========  ==============  =================  =================

This gives 10.16 mohm of IOVSS rail and 11.54 mohm of IOVDD rail per 81 um
pad pitch. The check builds one resistor ladder for each rail along the
rectangle through the pad centres (9,800 um round). Its nodes are the 28 east
slots and the nine other I/O supply pads of the ring, four on the south edge
and five on the north, and the ladder closes through the west edge. Each
supply pad is the kit's ``sg13g2_IOPadIOVdd`` or ``sg13g2_IOPadIOVss`` cell
with its bond. From the clock's
slot there are 71 mohm of IOVSS rail to the east IOVSS pad and 159 mohm to
the south-east corner.

This stands in for the rest of the ring in a simple way: the other edges' pads
carry no current of their own and add no capacitance, the rail has no
inductance, and IOVSS has no path to core VSS through the substrate or the
core supply pads' diodes.

Package and board
~~~~~~~~~~~~~~~~~

- Every bond (bond wire and package lead), supply or signal, is 5 nH and
  0.15 ohm in series. The project defines no package yet, and 5 nH is taken
  as a conservative figure for a wire bond and a package lead. There is no
  mutual inductance between bonds.
- Supply bonds end on an ideal board supply: 3.6 V in the fast corner and
  3.3 V in the typical one, and board ground.
- A signal's board net is its bond, a 50 ohm trace of 0.2 ns lumped in four
  sections of 2.5 nH and 1 pF, and 10 pF to board ground at the receiver.

Receiver thresholds
~~~~~~~~~~~~~~~~~~~

The neighbour receives on ``sg13g2_IOPadIn``. Its input stage runs from the
core supply, so it switches near 0.6 V and not at half the I/O supply. The
kit's I/O notes (SimInputPerformance) give waveforms but no VIL or VIH. In
their SLOW_ROOM plot (10 MHz, 20 ns ramps) ``p2c`` rises with the pad at
about 0.85 V and falls with it at about 0.25 V, which is a trip point near
0.55 V and about 2 ns of delay. The check therefore takes VIL and VIH as the
points of unity gain in a DC sweep of the kit's ``sg13g2_IOPadIn``, in each
corner, and uses the lowest VIL and the highest VIH.

======  ====================  ========  ========
corner  core, I/O, temp       VIL (V)   VIH (V)
======  ====================  ========  ========
fast    1.32 V, 3.6 V, -40 C  0.604     0.616
typ     1.2 V, 3.3 V, 25 C    0.581     0.590
slow    1.08 V, 3.0 V, 125 C  0.553     0.561
used                          0.553     0.616
======  ====================  ========  ========

Cases
~~~~~

Each run is one corner, one polarity and one offset of the data edges against
the clock edge (data ``c2p`` minus clock ``c2p``).

- Corners: fast (``mos_ff``, ``dio_ff``, ``res_bcs``, 1.32 V core, 3.6 V
  I/O, -40 C), where di/dt is highest, and typical.
- Polarities: all 25 data and frame outputs fall while the clock rises, with
  the quiet line held low, and all 25 rise while the clock rises, with the
  quiet line held high.
- Offsets: -1, -0.5, 0, +0.5 and +1 ns. The pinout's fast-corner hold slacks
  (0.35 to 0.85 ns) put the real data edges after the clock edge, so the
  negative offsets are beyond the timed window and are kept as margin.

The clock's ``c2p`` rises at 2 ns and the window ends half a period later, at
7.714 ns, where the clock would fall.

Criteria
--------

- The clock at its 10 pF load crosses VIL and VIH exactly once each, rising,
  and crosses neither again in the window.
- The quiet line at its load stays below VIL - 0.1 V when held low and above
  VIH + 0.1 V when held high. The 0.1 V margin is an allowance for what the
  model leaves out: coupling between bonds, the receiver's own ground noise
  and a real board's reflections.

The script prints for every run the IOVSS bounce and the IOVDD droop at the
clock's slot against the board supply, the worst of each along the edge, the
clock's crossing times, the clock's highest bump before its edge, the lowest
point after its first peak, and the quiet line's peak. A run that cannot
complete (ngspice missing, a model that does not load, a measurement
missing, a time-out) ends the check with ``SSN ERROR`` and exit code 2. A run
whose time step stalls is repeated once at a larger ``gmin`` and marked
``r``.

Running the check
-----------------

.. code-block:: sh

   python3 scripts/ssn_east.py --out build/ssn/design

``make ssn`` runs this into ``build/ssn/design``, and ``make ssn-bad`` the
bad input below, which must end in ``SSN FAIL``; ``make signoff`` runs both.
The last line is ``SSN PASS`` (exit 0), ``SSN FAIL`` with the failing
judgements (exit 1) or ``SSN ERROR`` (exit 2). Decks, logs and waveforms stay
in the ``--out`` folder. The defaults are the model above, and four decks run
at a time.

==============================  ==============================================
option                          effect
==============================  ==============================================
``--bad``                       removes the east IOVDD and IOVSS pads
``--supplies-beside-clock``     study: east IOVSS and IOVDD either side of the
                                clock
``--stagger 3:0.3``             study: data and frame in three groups, 0.3 ns
                                apart, the most setup slack latest
``--rail-nh-per-mm 0.5``        study: rail inductance in series with the
                                ladder
``--package-nh``                bond inductance, 5 nH by default
``--corners``, ``--offsets``    subsets of the cases
==============================  ==============================================

Results
-------

We ran the check on 2026-12-20 at commits 5d8160b and 84bdc92, which have
the same pinout. The chip as it stands, the bad input and the studies without
groups ran at 84bdc92. A run of 20 decks took 4 to 6.5 minutes with four
decks at a time, depending on the machine's load, and a fast-corner study of
10 decks 3 to 6 minutes.

The chip as it stands
~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/ssn_east.py --out build/ssn/design`` fails. In
the fast corner with falling data, the quiet line reaches 0.530 to 0.538 V at
the receiver at every offset. That is 15 mV under the slow receiver's VIL and
does not meet the 0.1 V margin. The clock crosses each threshold once in all
20 runs, but with the data 1 ns ahead it first bumps to 0.538 V, 15 mV under
VIL, before its own edge. The typical corner and the rising data pass.

======  ====  =========  =========  =========  =========  ========  =======
corner  data  IOVSS      IOVDD      clock      clock      quiet     verdict
              bounce     droop      crosses    bump (V)   peak (V)
              (V)        (V)        VIL (ns)
======  ====  =========  =========  =========  =========  ========  =======
fast    fall  1.06-1.09  0.41-0.44  3.07-3.42  0.54       0.538     fail
fast    rise  0.18-0.20  0.78-0.83  3.40-3.60  0.02       3.138     pass
typ     fall  0.66-0.68  0.26-0.28  3.64-4.00  0.27       0.268     pass
typ     rise  0.10       0.47-0.49  3.97-4.15  none       3.058     pass
======  ====  =========  =========  =========  =========  ========  =======

Ranges cover the five offsets. The quiet peak is the worst over them: the
highest for a line held low, the lowest for one held high.

For comparison, the review's 0.4 A in 1 ns through the six IOVSS bonds of
the ring in parallel (about 0.8 nH) would give about 0.35 V of bounce. The
simulated bounce at the clock's slot is three times that. The rail's few tens
of mohm make the edge nearly one node, and the worst bounce along the edge is
within 2 mV of the one at the clock.

Bad input
~~~~~~~~~

``python3 scripts/ssn_east.py --out build/ssn/bad --bad`` removes
the east edge's IOVDD and IOVSS pads and fails on its criteria. In the fast
corner with falling data 1 ns ahead, the clock crosses VIL three times
(rising at 2.363 ns, falling at 2.611 ns, rising at 3.160 ns), which is a
double edge at the receiver, and the quiet line reaches 0.611 V, above VIL.
The bounce at the clock's slot is 1.15 to 1.18 V.

Studies
~~~~~~~

The ring is unchanged by these runs. Each row is the worst of the fast corner
with falling data over the five offsets, which is the case that fails. The
typical corner and rising data pass in every study run with both corners.

======================================  =========  ========  ========  =======
arrangement                             IOVSS      clock     quiet     verdict
                                        bounce     bump (V)  peak (V)
                                        (V)
======================================  =========  ========  ========  =======
as it stands                            1.09       0.54      0.538     fail
supplies beside the clock               1.09       0.54      0.536     fail
data in three groups, 0.3 ns apart      0.56       none      0.447     pass
both                                    0.56       none      0.445     pass
as it stands, rail 0.5 nH/mm            1.09       double    0.624     fail
supplies beside the clock, 0.5 nH/mm    1.07       double    0.608     fail
three groups, rail 0.5 nH/mm            0.60       none      0.534     fail
both, rail 0.5 nH/mm                    0.58       none      0.517     fail
======================================  =========  ========  ========  =======

- Supplies beside the clock: ``u_pad_east_iovss0`` and ``u_pad_east_iovdd0``
  move to the slots at 1414 and 1577 um, either side of ``ring_out_clk``,
  and ``ring_out_data[7]`` to ``[11]``, ``ring_out_frame`` and
  ``ring_out_data[12]`` to ``[17]`` shift by one slot. With a resistive rail
  this changes almost nothing, because every IOVSS bond of the ring shares
  the current alike wherever it sits.
- Data in groups: the nine outputs with the most slow-corner setup slack are
  delayed 0.6 ns (``ring_out_data[1]``, ``[3]``, ``[4]``, ``[5]``, ``[7]``,
  ``[8]``, ``[14]``, ``[15]``, ``[17]``), the next nine 0.3 ns
  (``ring_out_data[2]``, ``[6]``, ``[10]``, ``[11]``, ``[12]``, ``[19]``,
  ``[20]``, ``[22]``, ``ring_out_frame``), and seven are not delayed. With
  the pinout's slacks this leaves at least 0.379 ns of slow-corner setup
  slack on a delayed output (``ring_out_frame``), and the least on the edge
  stays that of ``ring_out_data[18]`` (0.360 ns). The delays are nominal,
  and a delay cell is slower in the slow corner, so the slacks must be
  checked again with the real cells. The groups halve the bounce, and the
  quiet line passes with 6 mV to spare.
- Rail inductance: the check's ladder is resistive. A rail strip 50 to 60 um
  wide has a partial inductance of roughly 0.5 to 1 nH/mm, which we did not
  extract. With 0.5 nH/mm the chip as it stands gives a double clock edge at
  -1 ns (VIL crossed at 2.344, 2.624 and 3.152 ns), and the groups no longer
  meet the margin (0.534 V) though the clock edge stays single.

Assumptions and limits
----------------------

- The 5 nH and 0.15 ohm of each bond are assumed, not taken from a package
  drawing. The verdict rests on them and on the 0.1 V margin.
- The rail is resistive in the check. The study above shows that rail
  inductance makes the result worse, and the rail was not extracted.
- The rest of the ring is quiet and bare. The south and north outputs do not
  switch, and the other pads' wells and junctions give no decoupling. The
  kit's guard rings are empty subcircuits, so the pad cells' own IOVDD to
  IOVSS capacitance is missing too. Both omissions make the bounce larger.
- IOVSS and core VSS are not joined through the substrate or the core supply
  pads. That path would take part of the bounce current.
- The receiver's thresholds are the worst over its corners, whatever the
  driver's corner. A fast driver and a slow receiver on two chips is possible.
- The slow corner of the driver, the clock's falling edge and the neighbour's
  own supply noise were not run.
- ``gmin`` is 1e-6 S, and 4e-6 S on a repeated run, because the kit's
  antenna and pad diodes stall ngspice's time step below that. Against
  1e-7 S it lowers the fast-corner bounce from 1.069 to 1.063 V and the
  quiet peak from 0.532 to 0.530 V. The lossless line of ngspice stalled in
  the same way, so the trace is lumped.
- The quiet line is a pad added beside the clock. With a resistive rail the
  bounce differs by a few mV along the edge, so its slot matters little. The
  clock's own bump before its edge is the hazard nearest the criteria.
