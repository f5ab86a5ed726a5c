Design review
=============

The plan was reviewed against the customer's requirements before any
design work, by reviewers who had only the requirements and the plan. They
worked concrete cases through it and reported the faults below, each with
its failing case. The plan was corrected for every one of them and no
requirement was eased. The last column names the test or run that covers
the fault; the state of each is in the README's status table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - The ring FIFO drifted across symbols: all ``1536+3D`` slots were
       sent, only ``1536+2D`` consumed, so at D = 6 six stale slots were
       left at each strobe and the store overflowed within seven symbols.
     - serious
     - Send ring slots 0 to ``1535+2D`` only, mark ring slot 0, consume
       none before slot D (specification, Ring slots).
     - Bench run ``workload`` (three consecutive symbols, bit-exact);
       ring-of-four runs with the ring stores asserted empty at each
       strobe.
   * - 2
     - The last beat before a pause was stranded: with one forwarded edge
       a beat and capture on the following edge, the last beat of a
       symbol waited 3,227 cycles for the next symbol.
     - serious
     - The forwarded clock's edge follows each launch by one period, and
       the receiver writes the store and steps its count within that
       beat's own pulse (specification, Symbol link and store,
       Transmitters).
     - Bench run ``holds`` (a hold after each of the 12 beat positions
       and at symbol end, every symbol finished before the next strobe).
   * - 3
     - Reset release spent the first edges of the gated forwarded clocks
       and of ``spi_sclk``, so slot 0 was lost and the first SPI command
       decoded two bits off.
     - serious
     - Three preamble pulses with frame low before slot 0; receivers
       take beats only from a frame; slot-0 and tone-0 marks checked at
       each symbol; ``spi_cs_n`` high holds the SPI shift logic in reset.
     - Bench run ``resets`` (each domain's reset alone in mid-traffic and
       a transfer in the first cycle after it ends).
   * - 4
     - Six or seven lanes with a fixed west and east split needed 16
       cycles a slot, so a symbol took 24,864 cycles.
     - serious
     - Column and broadcast-half select on lanes 0 to 3 for LANES below
       8, with the lane table in the specification (Lanes and phases).
     - Workload with LANES = 6 (``make sim-lanes6``).
   * - 5
     - D was bounded wrongly: with no back-pressure a stalled chip's
       ring store must hold about 4D slots, so D = 11 or more overwrote
       unread slots, and D below 3 stalled every slot.
     - serious
     - D from 3 to 10, refused outside that range at the register
       (interface, CONFIG).
     - Bench runs ``delay3``, ``delay10`` and ``spi`` (refused writes);
       ring-of-four runs at D = 3 and D = 10 with a 40-slot stall of one
       chip.
   * - 6
     - The pipeline could not drain: the last slot's results were still
       in the lanes and transmitters when the enable dropped, so tone
       1535 left after the next strobe.
     - serious
     - Drain with the enable high and the SRAM reads off until the last
       output has left; outputs only for slots ``3D`` to ``1535+3D``.
     - Bench figure ``symbol_cycles`` and the bench's check that every
       tone of a symbol leaves before the next strobe.
   * - 7
     - A DSP pause overflowed the other chips' symbol stores: at D = 6 a
       pause of about 114 tones overwrote tones still needed by stages 2
       to 4.
     - serious
     - The specification states the longest tolerated pause for each D;
       both receivers' stores have sticky overflow flags readable over
       SPI.
     - Bench run ``overflow`` (a pause beyond the limit sets the flag)
       and the ring-of-four stall runs (a pause within it stays
       bit-exact).
   * - 8
     - The die was too small for the pad ring: with the pad row 140 um
       inside the die edge, a 2,600 um die held 24 pads an edge and an
       opening smaller than the core.
     - serious
     - Die about 2,880 um for a 2,140 um core, 28 pads an edge
       (specification, Sizes).
     - Floorplan stage's pad report and the CI floorplan check of pad
       sides.
   * - 9
     - All logic in the spine ran it at 74 to 79%, since the column
       channels could take little more than the read registers.
     - serious
     - Banks stacked so that the free area is one piece (south band,
       spine, one channel a column), with link logic in the band and read
       registers and hold buffers in the channels.
     - Density map at global placement (spine at 70% or less) and no
       global-route overflow at the channel mouths.
   * - 10
     - The board's 10 pF is above the output pads' Liberty limit of
       2.1 pF.
     - minor
     - Output pad pins listed under the sign-off's macro-pin cases, held
       to the pad's tables (up to 15 pF).
     - Sign-off electrical check.
   * - 11
     - SRAM input hold is 1.0 to 1.1 ns at the slow corner with a real
       clock slew, on about 580 address, control and write-data inputs.
     - minor
     - Hold repair with delay cells in the channels and a hold margin.
     - Hold slack at both corners after the clock tree.
   * - 12
     - An in-order prefetch read tone ``s``'s words before the check that
       tone ``s`` had arrived.
     - minor
     - Reads of a tone start only after its arrival check (specification,
       Symbol link and store).
     - Bench run ``late`` (the DSP delivers each tone in the last possible
       cycle).

Second review
-------------

A second reading of the plan against the requirements found three more
cases. Each was then tried on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 13
     - The plan crosses only the Gray counts from the symbol receiver to
       ``clk``, so the tone-0 mark never reaches the reader. After a
       receiver reset or lost beats the reader would run out of step by
       the lost tones, unflagged, in every later symbol. The design already
       crossed the mark as a toggle with its tone count and realigned at
       each strobe, but the new tests found two related faults. A symbol
       whose own mark was lost took the next symbol's mark, which the DSP
       sends ahead of the strobe, and so did every later symbol. At D = 3
       the symbol after it realigned the ring to the slot-0 mark that the
       lost symbol had left unused.
     - serious
     - A symbol waits 8,192 cycles at most for its tone-0 mark, then sets
       STATUS.sym_mark and leaves later marks to the next symbol, and a
       slot-0 mark still unused at the strobe is dropped (specification,
       Symbol link and store, Ring link and store).
     - Bench run ``resets`` (five tones lost, a receiver reset over five
       tones, one beat lost and the mark lost, each followed by compared
       symbols) and ``delay3`` (lost marks with the DSP early, late and
       twice in a row, and a late upstream slot 0); the model's mark test.
   * - 14
     - In shift mode a pattern passing through a RESET bit, a reset
       synchronizer's last stage or ``spi_cs_n`` high would clear flops
       and destroy the chains.
     - serious
     - Already in the design: the synchronizers pass ``rst_n`` through in
       test mode, the RESET bits are masked and ``spi_cs_n`` no longer
       resets the SPI shift logic (specification, Test).
     - ``make check-scan-resets`` (every clear and preset equals
       ``rst_n`` in shift, in three values) and the scan shift of mixed
       patterns; both fail with one bypass tied off.
   * - 15
     - All 25 ring data and frame outputs can switch at one ``clk`` edge
       on an edge with one I/O supply pad of each kind. Ground bounce can
       lift ``ring_out_clk`` while its gate holds it low, and the
       neighbour counts every edge as a beat. The plan named the risk but
       had no check and no countermeasure.
     - serious
     - Fixed by two plan changes, each reviewed below: the I/O supply
       pads gather next to the east corners, and the ring outputs leave in
       four groups 0.2 ns apart (specification, Supply pads and
       Transmitters; east-edge switching notes).
     - ``make ssn`` and ``make ssn-bad`` (every IOVSS pad off the east
       edge removed, which must fail), on each layout with its own
       arrivals; sign-off's output hold and setup.

Reviews of the east-edge changes
--------------------------------

The fix of case 15 changed the pad ring and the ring outputs' timing. Each
change was reviewed before it was built, by a reviewer who had only the
requirements, the changed specification and a note of what changed and why
(with the study figures). Both reviews ended "accept with conditions". The
tables give each finding as the reviewer put it, shortened, and what we did.
"Listed" means that the finding stays open in the README and in the
east-edge switching notes (Assumptions and limits).

Supply pads
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 52

   * - No.
     - Finding
     - Severity
     - Response
   * - R1
     - The pass rests on 5 nH bonds without mutual inductance and without
       a package; bonds of one net side by side couple.
     - blocking
     - Listed. The 5 nH bond and the 0.1 V margin are assumptions of the
       specification (east-edge switching notes, Package and board, and
       Cases and criteria), for chip integration to confirm.
       With bonds 30% longer the check fails on the release layout (quiet
       line up to 0.522 V against 0.453 V).
   * - R2
     - The symbol outputs switch on the same edges and share the south-east
       supply pads; they are left out.
     - blocking
     - Done. The check now switches the 12 symbol outputs too, at their own
       arrivals, on the south rails.
   * - R3
     - The victim that matters is ``ring_out_clk`` held low by its gate.
     - major
     - Already so: the quiet line stands beside the clock as the clock is
       while its gate holds, and the check also judges the clock's rising
       edge. The worst bounce along the edge is printed beside it.
   * - R4
     - The neighbour's own ground bounce and this chip's own quiet inputs
       (``scan_en``, ``test_mode``, the link clocks) are not checked.
     - major
     - Listed.
   * - R5
     - The pass depends on one layout's spread of data edges.
     - major
     - Done. The spread is now designed (four groups, see below) and the
       check reads each layout's own arrivals; it runs in make signoff.
   * - R6
     - The board trace is lumped and only 10 pF was run.
     - major
     - With 5 pF loads the check fails on the release layout (up to
       0.482 V): listed. The lossless line stalls ngspice (notes); a
       longer trace is listed too.
   * - R7
     - The output cell is not named and a weaker drive was not tried.
     - major
     - The plan names ``sg13g2_IOPadOut16mA`` (Sizes). The kit's 4 mA
       pad takes 8.6 ns and a 14.2 ns transition into 10 pF at the slow
       corner (its Liberty), longer than the 11.428 ns period, so 16 mA is
       the weakest that serves.
   * - R8
     - Core supply noise with 2 + 2 core bonds is not estimated.
     - major
     - Listed; no dynamic drop analysis was run.
   * - R9
     - The core pads should stand as adjacent VDD and VSS pairs, one pair
       nearer the middle of an edge; kit rules on clamp distance.
     - major
     - Done for the pairs: west slots 7 and 8, north slots 12 and 13. The
       kit's I/O documents were not searched for clamp distance rules:
       listed.
   * - R10
     - ESD and latch-up spacing of I/O supply pads, with none on the west.
     - major
     - Listed (as R9). The west edge had no I/O supply pad before either.
   * - R11
     - The model's internals and sources are not written down.
     - minor
     - Done in the east-edge switching notes (Model).
   * - R12
     - The thresholds have no source.
     - minor
     - The notes derive VIL and VIH from a DC sweep of the kit's input pad
       netlist in each corner (Receiver thresholds).
   * - R13
     - Static drop and current limits are claimed, not shown; the clear
       command draws more than the workload.
     - minor
     - The drop and the current check ran on the new layout (run record);
       the clear command's current was not run: listed.
   * - R14
     - Plan text: citations, estimates marked as such.
     - minor
     - Done.
   * - R15
     - The north signal pads move; the outputs' timing must be rerun.
     - minor
     - Done: sign-off timed the new layout, and the pinout is regenerated
       from it.
   * - R16
     - Push-out of the edges under simultaneous switching.
     - minor
     - Listed; the check prints the clock's crossing times but does not
       compare them with a quiet run.
   * - R17
     - Board designers' view: two 1.2 V pins, decoupling at the corner
       groups.
     - note
     - Done in the integration notes.
   * - R18
     - The east IOVSS pads at slots 9 and 18 instead of 7 and 21.
     - note
     - Done after a study (quiet line 0.381 to 0.406 V against 0.395 to
       0.421 V).

Ring output stagger
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 52

   * - No.
     - Finding
     - Severity
     - Response
   * - S1
     - With derates the first group's 0.72 ns fails hold at the pins.
     - blocking
     - Confirmed on the first trial layout (output hold -0.198 ns at the
       fast corner). The groups are now measured as early data against
       the late clock, on extracted wires, the first at 0.8 ns.
   * - S2
     - The evidence does not cover lighter loads or longer bonds.
     - blocking
     - Run on the release layout: both fail (0.482 and 0.522 V against
       0.453 V), since the latest group leaves too little setup slack for a
       wider spread. Listed (east-edge switching notes, Results).
   * - S3
     - The study's spacing and membership differ from the rule.
     - major
     - The check runs on the layout that the rule gives, with its own
       arrivals.
   * - S4
     - Victims: ``ring_out_clk`` held low after a gap, and
       ``sym_out_clk`` held low.
     - major
     - ``ring_out_clk``: as R3. ``sym_out_clk`` as a victim is listed.
   * - S5
     - IOVDD droop with all data rising.
     - major
     - Already in the check: all data rise with the quiet line held high.
   * - S6
     - Assumptions: corner, limit, ranges, package, rail inductance.
     - major
     - Stated in the notes; package and rail inductance stay
       assumptions (R1).
   * - S7
     - The root cause (hold repair with both corners) is worked around; the
       symbol outputs have the same structure.
     - major
     - The ring outputs leave the flow's hold repair; the symbol outputs
       keep its delays (listed) and now switch in the check (R2).
   * - S8
     - The groups must survive later steps and be checked on the routed
       database.
     - major
     - Done: the stagger is placed in the routed repair on extracted
       wires, its cells are don't-touch, and the check reads the routed
       layout's arrivals. A separate group-tolerance check was not
       written: listed.
   * - S9
     - Hold at the pins assumes equal loads on data and clock.
     - major
     - Stated in the integration notes.
   * - S10
     - Hold at the slow corner and measured group figures.
     - minor
     - Sign-off times hold at every corner; figures in the run record.
   * - S11
     - Shift mode.
     - minor
     - Sign-off times the ring outputs in shift against ``ring_out_clk``
       as in func (same output delays).
   * - S12
     - Test coverage of the delay cells.
     - minor
     - Listed; they are observed only at the ring pins.
   * - S13
     - Text inconsistencies.
     - minor
     - Done.
   * - S14
     - ``ring_out_clk``'s duty cycle at the pins.
     - note
     - Listed in the integration notes.
   * - S15
     - The two changes depend on each other.
     - note
     - The notes cross-reference them; the check reruns on every layout.

Review of the point-to-point spi_miso
-------------------------------------

Release 1.1 changes ``spi_miso`` from a shared three-state pad to a
point-to-point output, by a functional ECO on release 1.0's routed layout
(specification, Resets). Before it was built, the change was reviewed by a
reviewer who had only the requirements and the changed plan (the
specification, the interface notes and the integration notes, with the
change against release 1.0). The table gives each finding, shortened, and
what we did.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 52

   * - No.
     - Finding
     - Severity
     - Response
   * - T1
     - The new pad's wide ``c2p`` pin covers the place of the old
       ``c2p_en``, so any wire left of the enable would join ``c2p``. The
       pads' pin sets differ, so a pin-matched swap is not possible.
     - must fix
     - Done. The ECO makes the pad again under its own name, place and
       orientation, deletes the enable net with its wires and vias, and
       removes the cells that drove only that net, found by query (the
       inverter and one buffer). Sign-off's LVS, routing and antenna
       checks run on the result.
   * - T2
     - The pin's reset was described in two ways, and the states of the
       table overlapped with no priority.
     - must fix
     - Done. The specification gives one reset of the SPI shift logic in
       each mode, the interface notes give the states in priority order,
       and a reset that ends while ``spi_cs_n`` is low is stated (the
       master raises ``spi_cs_n`` before using SPI again).
   * - T3
     - "Low in the command and in writes" conflicts with a register that
       shifts ``spi_mosi``.
     - must fix
     - Done. The pin is driven by the transmit register, which loads read
       words and shifts zeros; the receive register is a separate one.
       Both documents now name it.
   * - T4
     - Test mode was stated loosely, and the pin's timing in shift was not
       given.
     - should fix
     - Done. The low level is stated for functional mode only, and the pin
       table gives the output delay against ``clk`` in shift, which
       sign-off already times.
   * - T5
     - "Firmware is unchanged" holds for one board option only, and a
       4-to-1 multiplexer needs an encoded select.
     - should fix
     - Done. The integration notes offer an OR gate of the four lines
       (firmware unchanged) or four master inputs (firmware or logic
       changes), and give the board's share of the budget.
   * - T6
     - Contention and power-up cases of an always-driven line.
     - should fix
     - Done in the integration notes: master inputs from reset,
       ``spi_cs_n`` pull-ups, both supplies up before SPI, no hot-plug.
       No supply sequence of the pads themselves was simulated.
   * - T7
     - Fast edges into light loads on a short line.
     - should fix
     - Done in the integration notes, with the kit's edge rates and a
       series resistor recommended. Not simulated.
   * - T8
     - A deselected ``spi_miso`` is now a quiet low output that ground
       bounce can disturb.
     - should fix
     - ``spi_miso`` is in north slot 5, far from the north-east I/O supply
       group (slots 19 to 27) and the east edge. It was not added to the
       switching check as a victim: listed.
   * - T9
     - The electrical pass rests on the pad pin's table range and on a
       Liberty without the pad's own capacitance.
     - should fix
     - Done. The integration notes keep the 0.25 pF and the 15 pF table
       range, and the sign-off configuration lists the pad pins with that
       reason.
   * - T10
     - Timing at the pin is not published.
     - note
     - The pinout gives ``spi_miso``'s slack from the release 1.1 run, and
       the ECO's timing report gives the ``spi_cs_n`` to ``spi_miso``
       delay.
   * - T11
     - The ECO's patch, script, sign-off configuration and equivalence,
       and the README, pinout and hand-off figures, were not in the plan.
     - should fix
     - They are in the repository (eco/, the ECO stage in flow/, the
       sign-off configuration of release 1.1), and the README, pinout,
       integration figures and hand-off views come from release 1.1's run.
   * - T12
     - The bench must cover the pin in every state and must not join the
       four chips' pins.
     - must fix
     - The ring bench already gives each chip its own MISO line and
       master. A four-state test of the pin was added (verification
       notes). A RESET bit written during a read cannot be tested, since
       a transaction is either a read or a write.

Review of the output stage of release 1.2
-----------------------------------------

Release 1.2 builds the chip again from RTL in release 1.1's outline with
an output stage designed for margin (specification, Output stage,
Stagger, Budgets; integration notes, Board loads, Switching noise and
package; floorplan notes, Output stage; constraints notes, Link outputs).
Before the layout was built, the plan was reviewed by a reviewer who had
only the requirements, the changed plan and the kit's Liberty. The
reviewer rejected the first plan. The table gives each finding, shortened,
and what we did; the trial layouts and studies named are in
``runs/release_1_2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 52

   * - No.
     - Finding
     - Severity
     - Response
   * - R15-1
     - The stagger's setup budget scaled the wrong quantity by too small a
       ratio and left out on-chip variation: the ring's last group at
       1.7 ns would miss setup by about 0.4 ns, and the symbol link's
       claim of 1.4 ns to spare was wrong.
     - serious
     - Agreed. The bounds now come from sign-off's timing of trial
       layouts: a ring output at 1.4 ns kept +0.28 ns, a symbol output at
       2.09 ns +0.18 ns, a first group at 0.59 to 0.62 ns +0.10 ns of
       hold, with a slow-to-fast ratio of 2.34. The groups moved to 0.62
       and 1.36 ns (ring) and 0.99 to 1.98 ns (symbol link). Every stagger
       cell is kept from later repair. Run: sign-off's timing in the
       release run.
   * - R15-2
     - Passing the switching check at every load by the stagger rests on
       no run, and release 1.1's studies point the other way.
     - serious
     - Agreed. With the board load as trace plus pin, release 1.1's
       layout failed at every load at the fast corner (0.482 to 0.644 V),
       and the first trial of this release too (0.476 to 0.663 V). Studies
       on the trial layout found three causes and fixes: ring groups
       closer than the pad's edge add up (two groups at the window's ends
       instead of four), symbol groups at the ring's times add up at the
       south-east corner's supply pads (symbol groups between the ring's),
       and at 6.5 nH no stagger that setup allows is enough without a
       33 ohm series resistor at each output pin, which the card must now
       fit. Run: ``make ssn`` over the whole case matrix on the release
       build passed, 0.388 V (east) and 0.399 V (south) at worst, both at
       6.5 nH (``runs/release_1_2.rst``).
   * - R15-3
     - The load range has no rule between a link's data and clock loads,
       so hold and setup fail inside it (clock at 10 pF, data at 4 pF:
       -0.18 ns of hold).
     - serious
     - Agreed. The interface and integration notes now require each data
       and frame line to carry its forwarded clock's load to within
       1 pF, as a matched group, and state the lightest loads. Sign-off
       keeps every output at 10 pF; the pinout gives the windows at the
       lightest load and at 10 pF with equal loads. The customer has not
       confirmed the lower bounds: listed for chip integration.
   * - R15-4
     - The link inputs are timed with 1.0 ns edges. A 16 mA pad into 10 pF
       gives about 3.5 ns at the slow corner, which delays the input pad's
       falling output by about 1.2 ns more.
     - serious
     - Confirmed by a timing run on the second trial layout with the link
       inputs' transition set to 1.0, 2.0 and 3.5 ns: the ring inputs'
       setup slack at the slow corner falls from +1.376 to +0.641 and
       -0.435 ns, hold is unchanged, and the symbol inputs keep +1.157 ns.
       Not fixed in this release, which changes no input; listed open.
       The fix would time the inputs with the sender's edges and delay
       the ring receivers' clock by about 0.5 ns, which their +0.47 ns of
       hold at the fast corner allows. Release 1.3 does so and closes it
       (Review of the input edges of release 1.3).
   * - R15-5
     - The forwarded clock is driven by its clock gate over 350 um, so
       its pad sees a slower input than the data's.
     - minor
     - Done. The forwarded clocks get the same pad buffer as the data.
   * - R15-6
     - The pad's ``max_capacitance`` lies below the loads.
     - minor
     - As before, the output pad pins are listed for sign-off's electrical
       check with the reason (10 pF inside the delay tables). The release
       run's electrical check passed, 19 of 19 items, at 10 pF against the
       tables' 15 pF.
   * - R15-7
     - "Slot ``k`` in group ``k mod 4``" contradicts the group sizes if
       ``k`` counts pad slots.
     - minor
     - Done. ``k`` counts the link's data and frame outputs along the edge,
       as the repair does.
   * - R15-8
     - The floorplan's pad-ring table disagrees with the supply pads.
     - note
     - Done. The table now follows the specification's supply pads.

Review of the input edges of release 1.3
----------------------------------------

Release 1.3 times every input with the edges that can reach its pin and
makes the ring receivers meet them (specification, Receivers, Budgets;
interface notes, Pins; integration notes, Board loads; constraints notes,
Input edges). The plan was reviewed before the release layout was built,
by a reviewer who had only the requirements and the changed plan. Its
first version held the ring's board load to 7 pF. The reviewer accepted
it with conditions; the table gives each finding, shortened, and what we
did. Trials and studies are in the release 1.3 run record.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 52

   * - No.
     - Finding
     - Severity
     - Response
   * - R18-1
     - Holding the ring's load to 7 pF lowers the customer's "board loads
       up to 10 pF".
     - serious
     - Agreed, withdrawn. The ring keeps 4 to 10 pF, and its inputs are
       timed with the edges into 10 pF, up to 4.6 ns. The pad's tables end
       at 3.5 ns (a trial's electrical check failed the ring pads at
       4.573 ns, t6): ``make pad-delay`` simulates the pad beyond them,
       and the ring pads' outside pins are listed for the electrical
       check with that reason (specification, Edges at the pins).
   * - R18-2
     - The 7 pF rule used 1 pF/cm of trace, and no card placement meeting
       it was shown.
     - serious
     - Withdrawn with R18-1; the card has no ring length rule.
   * - R18-3
     - The ring inputs' hold cells exceed what shift mode needs, and the
       capture delay could bring functional hold repair back on a new
       layout, costing more setup than it gains.
     - serious
     - The surplus is the routed repair's 0.35 ns margin on shift-mode
       hold at these inputs (layout notes, Routed repair), kept in this
       release. The delay is sized from the trials: one 0.6 ns cell, with
       the port registers' balancing, left +0.467 ns of setup at the slow
       corner and +0.238 ns of functional and +0.327 ns of shift hold at
       the fast corner on trial t11, above the flow's 0.1 ns hold margin,
       so no hold repair came back. Setup and hold in both modes and at
       every corner are in the release record. The release (293c9da)
       takes 0.9 ns, an ``sd3`` and an ``sd2``, after 0.6 ns left
       +0.099 ns on 2ba4236's layout: +0.708 ns of setup, +0.155 ns of
       functional and +0.283 ns of shift hold.
   * - R18-4
     - The receiving chip's own ground bounce on slow incoming edges, with
       no hysteresis, is not checked: a second crossing or a push-out.
     - serious
     - Run (``scripts/ssn_receivers.py`` on release 1.2's layout, fast and
       slow corners, both data polarities, lightest and 10 pF, 6.5 nH,
       eight phases from -2 to +6 ns): ``ring_in_clk``, ``ring_in_frame``
       and two data pins, driven with the slowest edges, switch once at
       ``p2c`` in all 512 runs, with at most 7.3 ps of push-out, though
       the west rails bounce by up to 0.51 V; the pad's inverters run from
       the core supply. A bad case that ties the receivers' ground to the
       I/O rail and removes the east IOVSS pads fails, as it must.
   * - R18-5
     - The pad's Liberty may not fit its trip point; ramps against
       measured edges; the fastest edges took the longer reading.
     - minor
     - ``make pad-delay`` compares the kit's pad in SPICE with its
       Liberty, rising and falling, 0.12 to 5 ns, at every corner. The
       fastest edges now take the 20 to 80% reading (constraints notes,
       Input edges). The finding holds: the falling delay fits, but the
       rising delay falls far below the flat Liberty as the edge slows
       (0.94 ns at 4.6 ns, slow corner), with a deck free of the antenna
       diodes' stored charge too. ``make ring-pad-study`` times the
       receivers with it (specification, Receivers); the constraints do
       not carry it, and it is open.
   * - R18-6
     - Duty cycle and the receivers' falling-edge half are not modelled.
     - minor
     - Run on trial t8: the upstream chip's forwarded clock is high for
       0.5 ns longer than half a period at the slow corner (1.4 ns with
       sign-off's derates, 0.4 ns shorter at worst), because its ``clk``
       pad falls more slowly than it rises. With that spread on
       ``ring_in_clk``'s falling edge, the path from ``slot_place`` on the
       falling edge to ``store_addr`` on the next rising one, which keeps
       +0.37 ns with a 50% clock, misses by up to 1.03 ns. The constraints
       keep a 50% clock, as in every release before; this is listed open.
       On the release's layout with the pad's rising delay as simulated
       the same path misses by 0.54 ns with a 50% clock and 2.67 ns with
       the duty cycle (``make ring-pad-study``); its fix is a change of
       the receiver.
   * - R18-7
     - The edges were measured on release 1.2's layout; bonds and pattern
       not stated.
     - minor
     - The release run's switching check measures the edges at the pins
       again on this release's layout (6.5 nH, every output switching)
       and the record compares them with the constraints' values. In
       293c9da's run the fastest ring edges were 0.450 ns on data and
       0.498 ns on the clock (20 to 80%, against 0.45 ns), and the slowest
       2.933 ns on data (against 2.99 ns) and 3.364 ns on the clock's
       rising edge, 0.014 ns over the constraints' 3.35 ns; the pad's
       rising delay does not depend on the edge in its Liberty, so
       sign-off's timing does not move with it.
   * - R18-8
     - The capture delay's rule had no tolerance or limit, and the table
       left out derates.
     - minor
     - The script adds the cell nearest to what is missing, at most three,
       reading ``ring_in_clk``'s own arrival, which the tree session's two
       corners do not mix. The table carries the derated figures.
   * - R18-9
     - The stagger's new steps are unexplained.
     - minor
     - The rule is in the specification (Stagger). Trial t10 confirmed the
       concern: the delay cells grow more to the slow corner than the
       buffers did, and the ring's last group kept +0.110 ns of setup. The
       stagger now stops at a slow-corner ceiling (t11: +0.539 ns). The
       release record gives the cells and both margins before and after.
   * - R18-10
     - Inconsistencies in the text.
     - minor
     - Fixed with the 10 pF revision: the load sentence, the slopes, the
       pad's range, the wire figure, the tester's ``clk`` edge, citations by
       title, and R15-4, which this release closes.
   * - R18-11
     - Show that the electrical check fails an edge over 3.5 ns, that the
       clock ports' edges reach the pads, and that reconvergence credit
       does not hide the rise and fall spread.
     - note
     - The first two were seen on trial t6 (4.573 ns at
       ``u_pad_ring_in_clk/pad``, failed). The third was not checked.
   * - R18-12
     - The card lacks the symbol outputs' edges at the DSP, the ``clk``
       distribution and the input levels.
     - note
     - Added to the interface notes (Pins) and integration notes (Board
       loads).

Review of the receivers of release 1.4
--------------------------------------

Release 1.4 redesigns both link receivers and carries the input pad as
simulated and the senders' duty cycles in the constraints (specification,
Receivers; constraints notes, Link inputs with the pad as simulated,
Functional inputs in shift; interface notes, Pins). Five findings came
from reading release 1.3 (I22-1 to I22-5). The plan was then reviewed by
a reviewer who had only the requirements and the changed plan, and who
rejected it (R22-1 to R22-8). The table gives each finding, shortened,
and what we did; the runs are in the release 1.4 run record.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 52

   * - No.
     - Finding
     - Severity
     - Response
   * - I22-1
     - The link inputs' hold cells are sized by shift mode, where these
       paths carry no data (-1.074 ns at a ring port register in 8e11ca9's
       run, 2.72 ns of cells on the worst ring input path).
     - serious
     - Done. ``shift.sdc`` sets a false path from the link and SPI data
       inputs; ``make scan-shift`` toggles every functional input at random
       on every shift cycle and must find the chains unchanged, and ``make
       scan-shift-inputs-bad`` fails on a netlist whose ring port register
       takes its pin in shift. The routed repair's shift pass sees no path
       from a functional input, and functional hold at the fast corner
       alone sizes the cells.
   * - I22-2
     - Logic sits in front of the ring's port registers (0.72 ns at the
       slow corner).
     - serious
     - Done. ``pin_frame`` and ``pin_data`` take every pin with nothing in
       front, in both receivers; the framing works on them in the high
       half. The locked testbench passes unchanged and ``make sim-rx``
       covers the stops.
   * - I22-3
     - Both receivers have paths from falling-edge registers to rising-edge
       ones, and the DSP's duty cycle is not stated.
     - serious
     - Done. The count and place step on the rising edge; only the Gray
       count and the mark, which the core's synchronizers read, are
       falling-edge registers, fed in the high half. A scan hop from a
       receiver's falling half into its rising half (trial u2, -1.29 ns in
       func) was removed by ordering the chains. The interface notes
       require 45 to 55% of the DSP and the constraints carry it.
   * - I22-4
     - ``ring_out_clk``'s slowest measured rising edge (3.364 ns) is over
       the constraints' 3.35 ns.
     - minor
     - Done. The constraints take 3.37 ns.
   * - I22-5
     - The ring's capture delay may no longer pay its way.
     - minor
     - Derived again (specification, Capture clock and port registers):
       with functional hold alone sizing the cells, a delay costs setup in
       the ratio of the cells' slow to fast delay against the clock
       branch's, so ``RING_CAPTURE_DELAY`` is 0 and the port registers get
       no balancing buffers.
   * - R22-1
     - The ring clock has no low half at the slow corner into 10 pF; the
       store's port A and the registers lose their pulse width.
     - serious
     - Agreed: trial u3 missed the store's pulse width by 0.69 ns. Fixed at
       both ends of the link: the sender cuts the forwarded clock's high
       time with three NAND4/NOR4 pairs, and the ring store's clock comes
       from a NAND4 that lengthens its high time (specification, Clock's
       low half). The pulse widths pass at every corner in sign-off's
       slack check: +0.306 ns at worst, the ring store's clock at the slow
       corner, in the release run of 38975d9. Not simulated in SPICE at the
       pin, where the pin's low level with the stretched high half was not
       checked.
   * - R22-2
     - The symbol inputs' hold assumes that the DSP's edges track
       (-0.97 ns at the fast corner with a 3.4 ns data edge against a
       0.3 ns clock).
     - serious
     - The interface notes now require the DSP's data, frame and clock
       loads matched within 1 pF, as on the ring, and the pad study times
       a data edge 0.5 ns slower than its clock; the symbol inputs keep
       their hold there: +0.171 ns at the fast corner and +0.675 ns at the
       slow one in the release run of 38975d9. A data edge far slower than
       its clock (2.4 ns against 0.6 ns) leaves -0.243 ns, outside the
       interface, and is listed. On the ring the 0.5 ns case leaves
       -0.130 ns at the fast corner, listed as a case the constraints do
       not carry.
   * - R22-3
     - The ring's duty cycle has no bound: ``clk``'s own duty cycle
       passes into it, and the figure came from release 1.3's layout.
     - serious
     - Done. The interface notes require ``clk`` at 48 to 52% and the
       constraints carry it as falling-edge latency; ``make forward-duty``
       measures the ring's duty on the release layout at each corner and
       holds it to the range the constraints carry. The clock pad's own
       SPICE asymmetry at the sender (its 1.0 ns edge) is not carried.
   * - R22-4
     - The ring's +0.3 ns setup target is out of reach as planned.
     - serious
     - Confirmed. Three attempts are recorded (no capture delay and no
       balancing, port registers behind their pads, a clock branch of
       their own from the mux); the best trial kept +0.267 ns and the
       release run of 38975d9 +0.060 ns. Listed as a missed
       target with what limits it: the slow falling pad and the hold
       cells' slow-to-fast ratio.
   * - R22-5
     - The representation passes the locked port budgets whatever the
       window, and hand-off figures from it would overstate the windows;
       the falling-edge latency might be dropped when the timer writes
       the constraints back.
     - minor
     - The pinout takes each link's pad part of the late delay off again
       (``ring_pad_margin``, ``sym_pad_margin``). Sign-off's constraints
       as read (``effective.sdc``) keep the ``-fall -early`` and ``-late``
       latencies, and sign-off's pulse-width items moved with them on
       every trial. A mutated table was not run through sign-off.
   * - R22-6
     - The corners are mixed: the slowest edges and the measured tail at
       every corner with each corner's own duty, and the typical duty as
       a mean.
     - minor
     - The typical corner's duty is now timed (``make forward-duty``). Both
       chips of a ring link are taken at the same corner, and the card's
       edges are the slowest at every corner; stated in the constraints
       notes.
   * - R22-7
     - Capture mode (``scan_en`` low with ``test_mode`` high) times no
       functional input.
     - minor
     - Agreed and listed for chip integration: the tester must hold the
       link and SPI inputs steady, or the patterns mask the port
       registers, in capture. No capture mode is timed.
   * - R22-8
     - The text contradicts itself on when the ring place steps and on
       the cost of a capture delay.
     - minor
     - Fixed in the specification (Ring link and store, Budgets).
