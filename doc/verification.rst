Verification
============

The function is verified at four levels: the reference model's own checks
(``model/test_model.py``), the top-level testbench on RTL and netlists
(``tb/README.rst`` lists its runs and what they leave out), the ring of four
chips on RTL, and the project's own structural simulations below. The
sign-off command runs the bench, coverage, mutants and the gate-level runs
itself. One control mutant survives the bench because no pin can show it;
``make miter-98`` proves that with a formal miter of the ring store, and
``make miter-98-visible`` shows the miter failing on a mutant that a pin
can see (``tb/README.rst``, Surviving mutants). Both run in ``make ci`` and
``make signoff``. Since release 1.4 a second mutant survives the locked
bench, an inverted input of the ring store's clock cell; the clock-stop
test kills it (``make sim-rx-mutant-22``, in ``make ci``).

Scan shift and reset
--------------------

Scan shift
~~~~~~~~~~

``make scan-shift`` writes a gate-level netlist from the placed DEF
(``CHECKS_DEF``, ``build/flow/6_place.def`` by default, with the chain list
``scan_chains.tsv`` beside it) and checks the four chains twice:

- A trace walks each chain in the netlist from its ``scan_in`` pad through
  buffers, inverter pairs and lockup latches to its ``scan_out`` pad and
  compares the flops and latches, in order, with the chain list.
- The simulator shifts the netlist with the kit's cell, pad and SRAM models
  and no timing: ``test_mode`` and ``scan_en`` high, ``rst_n`` high, ``clk``
  at 40 ns, ``scan_in`` driven 4 ns after the rising edge and ``scan_out``
  strobed 1 ns before the next. All four chains take a pattern of the longest
  length plus 64 bits: 64 bits of a walking one, 64 of a walking zero and
  random bits after them. The flops start unknown, so each ``scan_out`` must
  stay X until exactly the chain's length in cycles and then give the whole
  pattern back, bit for bit.

A chain's length comes from the chain list. It is the number of flops,
less one where the chain starts with falling-edge flops: those take their
first bit half a cycle after it is driven. Lockup latches add no cycle.

Functional inputs in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.4 the simulation also drives every functional input to a
new random value 4 ns after each rising edge of ``clk``, with ``scan_in``:
``ring_in_clk``, ``ring_in_frame``, ``ring_in_data``, ``sym_in_clk``,
``sym_in_frame``, ``sym_in_data``, ``spi_sclk``, ``spi_cs_n``,
``spi_mosi`` and ``symbol_start``, 40 bits, from a seed of their own.
``rst_n``, ``test_mode`` and ``scan_en`` stay high. The bit-by-bit compare
of each chain's output is then the assertion behind shift mode's false
path from the functional inputs (constraints notes, Functional inputs in
shift), and a failure names the toggling inputs. The bench also fails if
any input bit never changed. On release 1.3's routed netlist it passed in
8.1 s of simulation, 2,035 shift cycles, each input bit changing at least
987 times.

``make scan-shift-inputs-bad`` finds the scan flop that a ring input pad
reaches through buffers alone (``tests/scan/take_input.py``, by tracing,
not by name), ties its scan enable low in a copy of the netlist, so that
in shift it takes its pin, and must end in ``SCAN FAIL``. The script stops
unless exactly that pin and one tie cell changed. On release 1.3's netlist
it took ``store_word[24]`` and failed with 503 of 1,049 bits wrong, as
required. That damage also breaks the chain, so the run with the inputs
held would fail too; a copy in which the flop's scan input is XORed with
the ``ring_in_frame`` pad net instead passed the old bench (0 bits wrong)
and failed the new one (523 bits wrong), by hand and not in make.

The chains of release 1.4's layout (``build/flow/scan_chains.tsv`` and
``make scan-shift`` on the routed DEF of commit ff01fa3, whose layout the
release build repeats):

=====  =====  ==================  ==============  ===========
chain  flops  falling-edge flops  lockup latches  shift cycles
=====  =====  ==================  ==============  ===========
0      984    0                   1               984
1      984    19                  1               983
2      984    17                  1               983
3      983    0                   0               983
=====  =====  ==================  ==============  ===========

``make scan-shift-broken`` runs both checks on a copy of the netlist in which
flop 500 of chain 1 takes its scan input from flop 498, so chain 1 is one
flop short. Both must fail: the trace finds two scan loads on one net, and
chain 1 in the shift gives its first bit one cycle early and 454 wrong bits.

Resets in shift
~~~~~~~~~~~~~~~

The reset synchronizers, the RESET control bits and the SPI shift logic
are all on the chains, so in test mode every asynchronous clear and preset
must follow the ``rst_n`` pad alone. ``make check-scan-resets`` proves this
on the same netlist with ``scripts/check_scan_resets.py``. The script takes
the cell functions and the clear and preset pins from the kit's Liberty
files (standard cells, pads and the two SRAMs) and evaluates the cone of
every such pin in three values. ``test_mode`` and ``scan_en`` are 1, and
every other input pad and every flop, latch, clock gate and SRAM output is
X. Because X stands for either value, the result holds for any state of
the chains and any level on ``spi_cs_n`` and the other pads. With ``rst_n``
at 0 every pin must be active, and with ``rst_n`` at 1 every pin must be
inactive. A pin that stays inactive with every pad at X is counted as tied
off. These are the flops without a functional reset and the three lockup
latches, all held by tie cells. An unknown cell, a cell without a usable
function in a reset cone, an undriven net or a loop in a cone, and a pin
left at X all fail the check.

``make check-scan-resets-bad`` and ``make scan-shift-resets-broken`` use a
copy of the netlist in which the select of
``u_core.u_datapath_reset_sync.u_bypass`` is tied low, so the
synchronizer's second stage drives the datapath resets in shift again. The
static check and the shift must both fail there. The chain trace still
passes on this copy, since the chains themselves are intact.

We ran the checks on the placed netlist (``6_place.def``, e6693e34380d...)
and on the routed one (``final.def``, dee4384fdd8a...). Both have 3,989
sequential cells: 3,924 flops, 3 lockup latches, 54 clock gates and 8
SRAMs. Of their 3,927 reset pins, 495 follow ``rst_n`` and 3,432 are tied
off.

=====================  ========  ======  ========================================  ======
run                    netlist   result  figures                                   time
=====================  ========  ======  ========================================  ======
static check           placed    pass    3,927 pins, none failing                  2.7 s
static check           routed    pass    3,927 pins, none failing                  4.3 s
static check, bypass   placed    fail    254 pins X, all from                      2.7 s
                                         ``u_datapath_reset_sync.stage2_q``
static check, bypass   routed    fail    the same 254 pins                         3.3 s
shift                  placed    pass    4 chains, 1,045 bits each                 5.4 s
shift                  routed    pass    4 chains, 1,045 bits each                 4.8 s
shift, bypass          placed    fail    every chain: first bit at cycle 131       2.5 s
                                         (325 on chain 3), 502 to 545 bits wrong
shift, bypass          routed    fail    the same                                  2.6 s
=====================  ========  ======  ========================================  ======

The times are wall times on the shared machine, and the simulator ran on
4 threads. We also tried a copy by hand in which the gate that masks
``spi_cs_n`` in test mode takes ``spi_cs_n`` on both inputs. The static
check failed with 44 pins X from the ``spi_cs_n`` pad, and chain 2 gave 523
wrong bits in the shift.

Reset
~~~~~

``make reset-x`` simulates ``furth_chip`` from the RTL in four states, with
the kit's models for the SRAMs, pads and the instantiated cells. ``rst_n`` is
low from the start for 20 ``clk`` cycles, with ``clk``, ``ring_in_clk``,
``sym_in_clk`` and ``spi_sclk`` running at unrelated phases and every other
input at its idle value (``spi_cs_n`` high, ``test_mode`` and ``scan_en``
low). From the release on, every change of ``ring_out_clk``,
``ring_out_frame``, ``ring_out_data``, ``sym_out_clk``, ``sym_out_frame`` and
``sym_out_data`` must be 0 or 1, and ``spi_miso`` must be 0 while
``spi_cs_n`` is high. After 400 cycles the bench reads the ID register over
SPI. ``spi_miso`` must be 0 or 1 at each bit while ``spi_cs_n`` is low, and
the read must return the chip ID, which shows the read reached the register
file. The pin must be 0 again 1 ns after ``spi_cs_n`` rises, and the run
ends 50 cycles later.

``make reset-x-broken`` runs the same bench on a copy of the RTL in
``build/checks`` whose ``ring_tx`` leaves ``frame_q`` out of its reset, and
must fail on ``ring_out_frame``. ``make reset-x-netlist`` runs the bench on the
placed netlist.

SPI data out
~~~~~~~~~~~~

``make miso-x`` holds ``spi_miso`` to its table in the interface notes (SPI),
on the RTL in four states with the same models as the reset run
(``tests/spi/miso_x_tb.sv``). ``rst_n`` is low from time 0, so no state of
the run leaves the pin undefined. ``clk`` runs throughout, the link clocks
stay low, and the bench drives ``spi_sclk`` as a mode 0 master at 50 ns.
``spi_mosi`` changes after each falling edge and ``spi_miso`` is taken 1 ns
before each rising edge.

Where the table gives low, the pin must be 0, and elsewhere 0 or 1. This is
checked at every edge of ``clk`` and at every change of the pin, and each
read bit is compared with the expected word. After a change of
``spi_cs_n``, ``rst_n`` or ``test_mode`` the pin gets 2 ns to follow. The
RTL has no delays, so it follows in the same time step, and the bound stays
far inside the 20 ns output window. ``spi_sclk`` stays low over that time,
so only ``spi_cs_n``, ``rst_n`` or ``test_mode`` can clear the pin.

=============================  ==============================================
step                           ``spi_miso`` must be
=============================  ==============================================
reset from power-up            0, also while ``spi_cs_n`` is low with four
                               ``spi_sclk`` pulses
read of ID and CONFIG          0 before ``spi_cs_n`` falls and in the command
                               and dummy bytes, then 16'h5650 and 16'h0060
write of CONFIG, write of      0 in every bit
COEF_DATA0 and COEF_DATA1
read of CONFIG                 16'h0082, the value written
read of COEF_DATA0             16'h5A3C, then 0 within 2 ns of ``spi_cs_n``
                               rising, although the pin shows bit 15 of
                               COEF_DATA1 (1) at that point
read of ID cut after 17 bits   0 within 2 ns of ``spi_cs_n`` rising, from
                               bit 14 of ID (1)
``rst_n`` while deselected     0, with four ``spi_sclk`` pulses. CONFIG reads
                               16'h0060 four ``clk`` cycles after the release
``rst_n`` in a read            the read of ID cut after 17 bits again, then
                               0 within 2 ns of ``rst_n`` falling and over
                               four pulses with ``spi_cs_n`` still low. ID and
                               CONFIG read back four cycles after the release
``test_mode`` high             0 or 1 while ``clk`` shifts a read of ID in
                               from ``spi_mosi``. The bench leaves test mode
                               at the fourth 1, and the pin must be 0 within
                               2 ns. A reset and a read of ID follow
=============================  ==============================================

``make miso-x-broken`` runs the bench on two copies of the RTL in
``build/checks/miso`` and must fail on both. In the held copy the transmit
register of ``spi_shift`` takes the core reset instead of the transfer
reset, so ``spi_cs_n`` no longer clears it. In the three-state copy
``spi_miso`` is back on ``sg13g2_IOPadTriOut16mA``, enabled while
``spi_cs_n`` is low, as in release 1.0. ``make miso-x CHECKS_MISO_RTL=DIR``
runs the bench on the RTL in another folder, and we ran it once on the RTL
of release 1.0. The table's rows for release 1.1 and the two copies were
run on the patched copy before release 1.1's commit, and ``make signoff``
on commit 159d546 gave the same reports (own check ``miso-x``). The times
are wall times on the shared machine, with the simulator on 4 threads.

================  ======  ======================================================  =====
RTL               result  reports                                                 time
================  ======  ======================================================  =====
release 1.1       pass    8 words read and 4 written, the pin cleared from 1      0.2 s
                          four times, 1 in 4 of 22 ``clk`` cycles in test mode
held copy         fail    100, the first 2 ns after ``spi_cs_n`` rose at the end  0.2 s
                          of the read of COEF_DATA0 (9,712 ns), then up to and
                          into the next read, and after ``test_mode`` fell
three-state copy  fail    512, Z whenever ``spi_cs_n`` is high, from the first    0.2 s
                          ``clk`` edge (5.7 ns) on
release 1.0       fail    512, the same as the three-state copy                   0.4 s
================  ======  ======================================================  =====

Not checked
~~~~~~~~~~~

- The shift runs without timing, so setup and hold in shift, the lockup
  latches' timing and the clock tree are not checked here; that is the
  static timing of the shift mode.
- Capture is not simulated: the functional path into the scan flops with
  ``scan_en`` low, and the clock gates' behaviour in capture.
- Only shift with ``rst_n`` high is simulated. A reset during shift is
  covered by the static reset check alone.
- The reset check covers shift only. Capture (``scan_en`` low in test
  mode) and functional mode are not evaluated.
- The reset check's values are static. Glitches while ``test_mode`` or
  ``rst_n`` change, and recovery and removal in shift, are left to static
  timing.
- The reset check keeps every flop output at X, so a design that relied on
  a flop's state to hold a reset off in shift would fail there even if it
  worked. A tied-off pin is accepted without asking whether its flop should
  have a functional reset.
- ``scan_out`` in functional mode is not checked after reset.
- The reset run has idle inputs only: no symbol, link traffic or
  register write, and each output is checked for being known, not for its
  value (apart from the ID and ``spi_miso``).
- The ``spi_miso`` run has no delays, so the 2 ns bound says nothing of the
  pad's own delay, which is left to static timing. It runs on the RTL only,
  with one ``spi_sclk`` period (50 ns), and in test mode with ``scan_en``
  low only.
- Internal registers are not checked for X; an unreset register that
  reaches an output only after some traffic is not found.
- The reset run on the placed netlist has no deliberately broken variant.

Gate-level simulation
---------------------

The ring of four chips and the workload run of ``furth_tb`` also run on the
gate-level netlist of the layout. ``make gatesim-netlist GATESIM_DEF=...``
copies a placed or routed DEF into ``build/gatesim`` and writes its netlist
with ``tests/scan/write_netlist.tcl`` (bond pads deleted, everything else
kept: scan flops, lockup latches, clock gates, the clock tree, pads, the
eight SRAMs and, after routing, the fill cells). The simulator runs the
netlist from X, four-state, with the kit's cell, pad and SRAM models
(``FUNCTIONAL``) and no timing; ``test_mode``, ``scan_en`` and ``scan_in``
are held at 0.

``make gatesim-ring NETLIST=...`` builds ``ring_tb`` with ``GATE_LEVEL``
defined, all four chips the same netlist. The netlist is flat, so the bench
reaches the SRAM arrays and the ring store by the escaped names that keep
the RTL paths:

- The coefficient banks are preloaded with ``$readmemh`` into
  ``dut.\u_core.u_coef.u_coef_<bank>.u_macro .i_SRAM_1P_behavioral_bm_bist.memory``.
- The ring store's backlog at each strobe is rebuilt from the Q pins of
  the 13 counter flops, ``u_core.u_ring_store.u_count_sync.q[6:0]``
  (Gray code of half slots, decoded as the RTL does) and
  ``u_core.u_ring_store.read_count_q[5:0]``. It must be 0 at every strobe;
  an unknown bit fails as an unknown count.

``GATESIM_RING`` chooses ring6 (default), ring3 or ring10, and
``GATESIM_SYMBOLS=N`` (``+symbols=N``) runs only the first N symbols; by
default every symbol of the case runs. ``make gatesim-workload NETLIST=...``
runs ``furth_tb`` unchanged with ``+test=workload``, since that bench does not
reach into the chip. ``make gatesim-ring-negative NETLIST=...`` runs the
first symbol of ring6 with one output word of chip 2 (tone 699, beat 0)
changed, and must fail on exactly that beat. Logs go to
``build/gatesim/<netlist name>``. The runs use seed 1 and 4 threads.

Netlists
~~~~~~~~

============  ==========================================  =======  ======  ======
netlist       DEF (MD5 of the copy)                       cells    fill    macros
============  ==========================================  =======  ======  ======
placed        ``6_place.def`` (b51908500a20...)           35,357   0       8
routed 00:25  ``final.def`` of 00:25 (f1cfffebc532...)    37,808   81,018  8
routed 00:38  ``final.def`` of 00:38 (3488a1c6b41d...)    37,761   80,778  8
routed 00:41  ``final.def`` of 00:41 (f6aafbbfc85f...)    37,791   80,766  8
============  ==========================================  =======  ======  ======

Cells count the standard cells without fill, antenna and pad-ring cells
(232 of those). The routed DEF was still being reworked while these runs
went; each copy is the one that existed when its runs began, and the one
of 00:41 is the current ``build/flow/final.def``.

Results
~~~~~~~

Wall times on a shared machine, with the layout flow running beside them.

==================  ==============  =======  ==========  ====================================
run                 netlist         result   wall time   notes
==================  ==============  =======  ==========  ====================================
workload            placed          pass     22.8 s      55,737 ring and 55,305 output beats;
                                                         tone_cycles 12, symbol_cycles 19,092
                                                         (as on RTL in the same simulator)
workload            routed 00:25    pass     43.0 s      the same counts and figures
workload            routed 00:38    pass     41.7 s      the same counts and figures
workload            routed 00:41    pass     39.6 s      the same counts and figures
ring6, 3 symbols    placed          pass     442.4 s     all 16 lines, 55,305 beats a chip;
                                                         stores held at most 5, 5, 5, 5 slots
ring6, 3 symbols    routed 00:25    pass     580.8 s     the same
ring6, 3 symbols    routed 00:38    pass     546.4 s     the same
ring6, 3 symbols    routed 00:41    pass     539.1 s     the same
ring3, 2 symbols    placed          pass     301.7 s     stores at most 2, 4, 2, 2 slots
ring10, 2 symbols   placed          pass     319.8 s     stores at most 9, 9, 32, 9 slots
ring6 negative      placed          caught   76.2 s      fails at chip 2, symbol 0, tone 699,
                                                         beat 0: got 029, expected 020
==================  ==============  =======  ==========  ====================================

The largest backlogs seen at gate level equal those of the RTL ring runs,
so the counters rebuilt from the flops follow the RTL ones. The same ring
on RTL takes 41 s (ring6), 27 s (ring3) and 27 s (ring10).

Choice of simulator
~~~~~~~~~~~~~~~~~~~

On the placed netlist the four-state simulator ran the workload in 22.8 s
from start to end. The two-state compiled simulator that the sign-off uses
for the bench, with cell models written from the kit's Liberty by
``read_liberty`` and the clock gate's model from ``tb/kit_cells.sv`` (the
Liberty file has no function for it), needed 250.7 s to build on 4 threads
and 4.1 s to run, and passed with the same figures from a random start of
its registers. Its build time outweighs its speed for single runs, and it
cannot run from X, so the targets use the four-state simulator.
``ring_tb`` does not build in the compiled simulator at all: it rejects the
tasks in the generate blocks that call the sibling instances (``u_dsp``,
``u_sym_rx``, ``u_spi``, ``dut``) and the port connections of pad nets to
elements of the arrays of wires, so the ring was not measured there.

Not checked
~~~~~~~~~~~

- Timing: no SDF and no delays, so setup, hold, clock skew behind the tree
  and the pads' delays are left to static timing. The netlist's zero-delay
  clock tree and clock gates gave no race here, but the runs do not prove
  that none can occur.
- Scan and test mode: ``test_mode``, ``scan_en`` and ``scan_in`` stay 0 and
  ``scan_out`` is not looked at.
- The ring-store assertion has not been seen to fail at gate level; only
  its live values (the largest backlogs) are compared with the RTL runs.
  The negative run covers the output comparison only.
- ring3 and ring10 ran on the placed netlist only, and the negative run and
  the other ``furth_tb`` runs (holds, resets, spi, delays, overflow and the
  others) did not run on any netlist.
- One seed. The SRAMs are the kit's behavioural models; their BIST port is
  held inactive and not exercised.
- A routed DEF written after 00:41 has not been simulated; the runs repeat
  with ``make gatesim-netlist GATESIM_DEF=build/flow/final.def`` and the two
  run targets on its netlist.

Checks beside sign-off
----------------------

Three scripts measure what the sign-off command leaves to the project. Each
reads files that the flow or a sign-off run wrote, fails on any line or
report section it cannot read, and has a target ``-bad`` that runs it on a
spoiled copy and passes only when the script fails there.
``tools/signoff_scripts.mk`` holds the targets; they take the most finished
DEF in ``build/flow`` (``SCRIPTS_DEF``), write under
``build/signoff_scripts`` and run no layout step.

Grid current
~~~~~~~~~~~~

``make grid-current`` reads the currents that sign-off's ir check writes,
``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the run in
``SCRIPTS_SIGNOFF`` (``build/signoff/furth`` by default), with the DEF that
run read (its ``layout/final.def``). Each row is one resistor of the solver,
in amperes. A row within a layer is held to the technology LEF's
``DCCURRENTDENSITY`` in mA per um of the width across the current: the widest
supply shape on that layer (strap, ring, rail, via enclosure, or a supply pin
of a cell, pad, bond pad or SRAM) that holds both ends. The solver splits an
array of cuts into several resistors and puts their nodes on the nearest
nodes of the two layers, so a row between layers belongs to the nearest array
of its cut layer, and stands for an equal share of that array's cuts; it is
held to the limit in mA per cut. The LEF gives one average figure a layer,
for every temperature, and the script refuses any other form.

On the routed layout of 20 December (sign-off's workload, 48 mW at the typical
corner), 516,607 rows of the two nets:

=========  ==========================  =================  ==================
net        worst layer                 share of limit     where (um)
=========  ==========================  =================  ==================
VSS        Metal1, a 0.235 um pin      0.315              (431.0, 1837.3)
VDD        Metal1 rail, 0.44 um        0.144              (425.9, 457.4)
both       any via                     0.014 at most      Via1 to TopVia2
both       TopMetal1, TopMetal2        0.016 at most      core ring, pads
=========  ==========================  =================  ==================

``make grid-current-bad`` sets the first row of a copy of ``VDD.current.csv``
to one ampere and must fail: 2,273 mA per um on a Metal1 rail, against 1.

Port clocks
~~~~~~~~~~~

``make port-clocks`` times the layout in one OpenROAD session for each mode
(``func``, ``shift``) and corner (slow: 1.08 V, 125 C; fast: 1.32 V, -40 C),
with the kit's Liberty, the committed constraints, propagated clocks and the
placement's parasitic estimate, or sign-off's extracted parasitics with
``SCRIPTS_SPEF_DIR`` set to a run's ``parasitics`` folder. For every port it
reports the paths through it (``scripts/port_clocks.tcl``); the registers on
them are the first after an input and the last before an output.
``scripts/port_clocks.py`` groups them by the port's clock and the register's
clock, and holds each register's clock arrival to the mean of its group,
within 3% of the register clock's period or 500 ps, whichever is wider, the
bar sign-off sets for port registers beside macros. It fails on a layout
without a clock tree. ``build/signoff_scripts/port_registers.tsv`` lists
every port register with its arrival and skew.

Routed layout, extracted parasitics, 758 port registers, arrival from the
clock pin in ns:

============  ==========  =====  =====  =====  ===========  ===========
group         mode        regs   slow   fast   worst skew   bar
============  ==========  =====  =====  =====  ===========  ===========
ring inputs   func        41     1.430  0.584  +0.064 slow  0.500
symbol in     func        41     2.727  1.109  -0.168 slow  0.500
SPI inputs    func        46     1.465  0.574  -0.020       1.500
ring outputs  func        25     2.528  1.007  +0.198 slow  0.500
symbol out    func        11     2.474  1.010  +0.053       0.500
scan inputs   shift       96     2.180  0.888  +0.965 slow  1.200
============  ==========  =====  =====  =====  ===========  ===========

The worst in shift is the first flop of chain 0, a falling-edge ring flop
behind the ring clock mux, 0.97 ns after the mean: inside the bar at 40 ns,
beyond the 500 ps that a functional period would allow.

The forwarded clocks leave the pad 7.42 ns (``ring_out_clk``) and 7.27 ns
(``sym_out_clk``) after ``clk`` at the slow corner, 3.00 and 2.97 ns at the
fast. Their data registers sit at 2.40 to 2.73 ns at the slow corner, and the
data changes at the pins 2.05 to 4.73 ns (ring) and 2.46 to 6.26 ns (symbol)
after the forwarded edge of the same ``clk`` edge at the slow corner, 0.59 to
2.05 and 0.78 to 2.62 ns at the fast; the next forwarded edge captures it.

``make port-clocks-bad`` copies the constraints, gives the port register of
``ring_in_data[0]`` a clock latency of 8 ns on its clock pin in the copy of
``func.sdc``, times it at the slow corner and must fail: the register
arrives 6.1 ns after its group's mean.

Pinout
~~~~~~

``make pinout`` writes ``doc/pinout.rst`` and
``build/signoff_scripts/pinout.csv`` from the DEF, the pads' LEF and the
Pins table of the interface notes: every pad with its port or supply net,
direction, edge, cell, centre and bond pad centre on the die, and for each
signal pad its clock, the window the interface notes give at the pin, and
the worst setup and hold slack through it at both corners from the timing
reports above (functional mode; scan pins in shift). Before the clock tree
the slacks read "not timed yet". It fails unless every port of the
interface notes has exactly one pad, of the kind its direction needs, on its
edge, with its pin on that edge and a bond pad on its net beside it, and
every other pad is a supply pad on its net.

On the routed layout all 91 signal pads and 21 supply pads are in place.
With extracted parasitics the worst setup slack at a pad is +0.212 ns
(``ring_out_data[16]``, slow) and the worst hold +0.183 ns (``spi_mosi``,
fast). With the placement estimate instead, all nine symbol link inputs miss
hold at the fast corner, by up to 0.29 ns (``sym_in_data[5]``).

``make pinout-bad`` mirrors the ``ring_in_clk`` pad onto the east edge in a
copy of the DEF and must fail: the pad stands on the east edge, away from its
bond pad.

Not checked
~~~~~~~~~~~

- Current: only the average DC limit on the supply nets that sign-off
  analyses (VDD, VSS): no RMS or peak limit, no signal or clock wire, and not
  IOVDD and IOVSS, which feed no logic. The pads' own current and their inner
  metal are left out, as in sign-off. Currents come from one static workload
  at the typical corner; the LEF's figure holds for every temperature.
- A via row's share of its array assumes the solver splits the cuts evenly.
- Port clocks: the bar is an early warning only; sign-off's clocks check
  judges. The placement estimate puts the symbol link registers' clock about
  0.6 ns later than extraction does, so a run without ``SCRIPTS_SPEF_DIR`` is
  pessimistic on their hold. The
  forwarded clocks are reported, not judged.
- Pinout: the slacks are this script's timing, not sign-off's slack check;
  ``scan_en`` is held constant in both modes and has no slack. The pad ring's
  order along an edge is left to ``make check-floorplan``.

Space beside wide TopMetal2 lines
---------------------------------

Sign-off's DRC does not report the kit's recommended rule TM2.bR: between
TopMetal2 lines, at least one of them wider than 5.0 um, whose parallel run
is more than 50.0 um, the space is 5.0 um at least (not checked inside an
inductor's IND region). ``make check-wide-space`` (``scripts/
check_wide_space.py``, KLayout's Python module) holds ``build/flow/
final.gds`` to it. It reads the three figures from the kit's rule values at
run time and TopMetal2's drawing layer flat, takes the parts of the layer
wider than 5.0 um (sized in by 2.5 um and out again, so a line of exactly
5.0 um is not wide), finds every pair of facing edges closer than 5.0 um
whose projection onto each other is longer than 50.0 um, between shapes and
within one shape, and marks a pair when one of its edges lies on a wide part
over more than 50.0 um. It writes ``build/checks/wide_space.txt``, exits 1
on any marker and stops with an error when the GDS, the top cell, TopMetal2
or a rule value is missing.

Results: on release 1.7's GDS (the layout of commit 401429e, made again on
24 December with the same final.def, sha256 fd461f07...) it gives the four
markers of the customer's run, at the same places: the core ring's two
TopMetal2 sides, 3.00 um apart over 2,082 um, at the south (1454.88, 407.36)
and north (1454.88, 2495.68) edges, and two pad straps 4.95 um apart over
about 110 um at (355.33, 439.51) and (2554.55, 439.51). On release 1.8's
layout it gives none (``runs/release_1_8.rst``).

``make check-wide-space-bad`` draws nine cases on TopMetal2 and fails unless
the check marks exactly the four that break the rule: wide against wide,
wide against narrow, a notch between two wide arms, and a run of 51 um; and
none of a run of 40 um, two 4 um lines, two lines of exactly 5.0 um, two wide
lines exactly 5.0 um apart, and a close pair inside an IND region. It failed,
as it should, on a copy of the check with the run limit doubled (the four
breaking cases unmarked) and on one that does not take IND out (the IND case
marked). It runs in ``make ci``; both targets run in ``make signoff``.

The kit's own deck, run on release 1.7's GDS with its topmetal2 table and
recommended rules, reports no TM2.bR marker there: its check is a
separation between TopMetal2 and its wide parts, which did not report the
pairs between two wide lines. The project does not rely on it.

Not checked
~~~~~~~~~~~

- The other recommended rules of the kit are not held by an own check. A
  probe run of the kit's pad table with its recommended rules, on release
  1.7's GDS and on the trial layout of release 1.8 alike, marked Pad.fR (the
  metal's exit length from a pad, 7 um recommended) at the bond pads: 626
  markers on Metal2, 112 on each of Metal3 to TopMetal1 and 133 on
  TopMetal2. Pads and their bond pads are the kit's cells, placed as in
  release 1.7; nothing was changed for it, and it was not worked further.
- Fill (TopMetal2's datatype 22) is not part of the rule's lines here, as in
  the kit's deck, which reads the drawing layer.

Input pad delay
---------------

The link inputs enter on the kit's ``sg13g2_IOPadIn``, whose Liberty
tables end at an input edge of 3.5 ns (10 to 90%). The ring's slowest
edges reach 4.6 ns at the pin (interface notes, Pins), and the timer
extrapolates the tables linearly beyond their end. ``make pad-delay`` runs
``scripts/pad_delay.py``, which simulates the kit's pad subcircuit in
ngspice and holds its delay from ``pad`` to ``p2c`` to the timer's figure.

Method
~~~~~~

Each corner takes the models, supplies and temperature that its Liberty
file names (slow 1.08 V and 3.0 V at 125 C, typical 1.2 V and 3.3 V at
25 C, fast 1.32 V and 3.6 V at -40 C), and the script stops if the file
says otherwise. An ideal source drives the pad with linear ramps from 0 V
to the I/O supply, rising and falling, with 10 to 90% times of 0.12, 0.6,
1.2, 2.4, 3.5, 4.0, 4.6 and 5.0 ns, and ``p2c`` drives 0.06 or 0.09 pF.
The delay runs from the pad's 50% of the I/O supply to ``p2c``'s 50% of
the core supply, as in the Liberty file. The Liberty delay at the same
edge and load is interpolated bilinearly inside the table and extrapolated
from its last two index points outside it. OpenSTA's ``report_dcalc``
gives the same figures to 0.1 ps from 0.12 to 5.0 ns at all three corners.

A point fails when

- its delay differs from the Liberty delay by more than 0.05 ns or 5% of
  the Liberty delay, whichever is larger, either way: a longer delay makes
  the timer optimistic for late data, a shorter one for a capturing clock
  edge and for early data in hold, or
- ``p2c`` crosses 10, 50 or 90% of the core supply other than exactly
  once, in the direction of the input.

The tolerance comes from the points inside the tables. There the falling
delay lies between 0.003 ns below and 0.060 ns above the Liberty (3.6% at
most), and the rising delay at 0.12 ns within 0.012 ns of it. A missing
file, an unreadable table, a corner that differs from its file, an ngspice
fault or a missing crossing ends in ``PAD-DELAY ERROR`` (exit 2). A deck
whose time step stalls after the edge is run again at gmin 4e-6, then
1e-5. The slow corner's rising ramps up to 4.0 ns need 4e-6, which moves
their delay by about 0.01 ns.

Results
~~~~~~~

``make pad-delay`` (``python3 scripts/pad_delay.py`` with its defaults, on
commit f522383 with this script, ngspice 45 and the kit's 0.3.0 models)
ran 96 decks in 26 s on 4 jobs. It fails: the falling points pass and 40
of the 48 rising points lie below the Liberty by more than the tolerance.
It failed the same way, 40 of 96 points, in the release run of commit
293c9da, and its bad input failed as it must.
SPICE against Liberty delay in ns at 0.06 pF:

=======  ===========  ===========  ===========  ============  ============  ============
edge     slow fall    typ fall     fast fall    slow rise     typ rise      fast rise
=======  ===========  ===========  ===========  ============  ============  ============
0.12     0.750/0.738  0.491/0.488  0.322/0.324  0.158/0.170   0.101/0.110   0.063/0.070
0.6      0.948/0.917  0.721/0.696  0.565/0.564  0.126/0.174   0.027/0.110   -0.047/0.070
1.2      1.263/1.240  1.043/1.031  0.887/0.880  0.027/0.174   -0.110/0.110  -0.221/0.070
2.4      1.911/1.881  1.698/1.670  1.532/1.523  -0.229/0.174  -0.430/0.110  -0.606/0.070
3.5      2.509/2.449  2.299/2.261  2.105/2.087  -0.496/0.174  -0.748/0.110  -0.980/0.070
4.0      2.782/2.707  2.571/2.530  2.359/2.344  -0.624/0.174  -0.897/0.110  -1.154/0.070
4.6      3.109/3.017  2.895/2.852  2.660/2.652  -0.767/0.174  -1.080/0.110  -1.365/0.070
5.0      3.326/3.224  3.108/3.067  2.860/2.857  -0.873/0.174  -1.203/0.110  -1.507/0.070
=======  ===========  ===========  ===========  ============  ============  ============

``p2c`` switches once in every deck. Beyond the tables the falling delay
stays within 0.103 ns of the extrapolation (slow corner, 5.0 ns), of which
0.060 ns is already there at 3.5 ns. At 0.09 pF every delay is 0.014 to
0.041 ns longer, and no difference to the Liberty moves by more than
0.006 ns. The ``p2c`` transition is up to 0.017 ns faster than the Liberty's
and never slower.

The rising tables are flat. Each row repeats the one above plus 1e-6 ns,
from 0.24 ns on at the typical and fast corners and from 0.48 ns on at the
slow corner. In SPICE ``p2c`` rises while the pad is still near 1.1 V
(slow) or 0.95 V (fast), well before the input's 50% point, so the rising
delay shrinks as the edge slows and turns negative. The timer therefore
places every rising edge at ``p2c`` later than it is, by up to 0.94 ns at
the slow corner and 1.44 ns at the fast one for a 4.6 ns edge, and this
includes ``ring_in_clk``'s capturing edge, so sign-off's setup slack on
the ring inputs is optimistic by about that much at the slowest edges
(release 1.3's record, Open). This is the check's failure, listed as a
miss.

Cross-check of the deck
~~~~~~~~~~~~~~~~~~~~~~~

The kit's antenna diodes carry a 700 ns transit time, and with the decks'
gmin of 1 uS a reverse-biased diode then stores about 0.7 pF that the
junction does not have; one of them sits at the input inverter's gate in
the pad's secondary protection (the release 1.3 run record, Receiver-side
switching). To see
whether the rising delay's shortfall comes from that, ``python3
scripts/pad_delay.py --storage-free --gmin 1e-9`` runs the same 96 decks
with copies of the pad whose antenna diodes have no transit time (the
copies of ``scripts/ssn_receivers.py``) and a gmin of 1 nS (on the commit
that added the two options, 26 s on 4 jobs). Every deck converged at 1 nS. The result is the
same: ``PAD-DELAY FAIL``, 40 of 96 points, all rising. At 0.06 pF the
rising delay at the slow corner is 0.158, 0.127, 0.029, -0.226, -0.491,
-0.618, -0.774 and -0.880 ns from 0.12 to 5.0 ns (above: 0.158 to
-0.873 ns), and the falling delay moves 0.01 to 0.05 ns closer to the
Liberty (3.5 ns: 2.460 ns against 2.449 ns; 4.6 ns: 3.057 ns against
3.017 ns). The rising shortfall is therefore the pad model's, not the
deck's.

Measured edges
~~~~~~~~~~~~~~

``--waveform CORNER:FILE`` drives the pad with a measured edge (time in s
and voltage in V, two columns) and runs a ramp of the same 10 to 90% time
beside it. We took two edges at the pin from a switching-check run at the
slow corner into 10 pF with 6.5 nH bonds on release 1.2's layout,
``ring_in_clk`` rising in 4.57 ns and the slowest data line falling in
3.95 ns, and
ran them with ``python3 scripts/pad_delay.py --corners slow --waveform
slow:CLOCK --waveform slow:DATA`` (0.06 pF):

=============  ========  ===========  ============  ===========  =======
edge           10-90%    measured     ramp          Liberty      verdict
=============  ========  ===========  ============  ===========  =======
clock rising   4.57 ns   -0.581 ns    -0.759 ns     0.174 ns     pass
data falling   3.95 ns   3.407 ns     2.755 ns      2.682 ns     FAIL
=============  ========  ===========  ============  ===========  =======

At the slow corner ``p2c`` falls only when the pad is close to ground
(0.12 V on the measured edge), so the slow tail of a real edge below 10%
adds delay that its 10 to 90% time does not show. With the measured
falling edge ``p2c`` falls 0.725 ns later than the timer assumes. These files
were cut from a run outside the build, so ``make pad-delay`` runs the
ramps alone until the switching check writes such files.

Bad input
~~~~~~~~~

``make pad-delay-bad`` compares against the Liberty delays scaled by 0.8
(``--bad``) and must end in ``PAD-DELAY FAIL`` with exit 1 and falling
points over the scaled Liberty, which the real table passes. It does, with
every falling point over it.

Not checked
~~~~~~~~~~~

- The pin's driver, trace and bond wire, and this chip's own supply
  bounce. The ramps come from an ideal source.
- ``p2c``'s load is a lumped capacitor, without the wire's resistance.
- Only the kit's three corners, with no mismatch.
- The two measured edges come from one run on an older layout and are not
  part of ``make pad-delay``.

Link receivers
--------------

``make sim-rx`` runs ``tests/rx/rx_stop_tb.sv`` (tests/rx/README.rst),
which drives ``ring_rx`` and ``sym_rx`` directly and checks every store
write, the Gray counts and the marks against a model of the framing
written from the specification. Its point is the clock stopped right after
a unit's last beat: the beat must be written and counted in its own pulse,
and nothing may change during a 20-period stop. It also stops after other
beats, restarts a unit, drops stray beats, marks the last unit before a
stop and wraps the ring's 42 places and both counts. Since release 1.5 the
counts count half units, and the test checks that a count is odd exactly
while a unit is stored. On the RTL of commit 0d0eecc it passed: 72 ring
slots, 262 tones, 1,674 store writes, 23 stops; release 1.4's receivers
fail it at their first slot. ``make sim-rx-bad`` runs it on a copy of
``ring_rx`` whose slot count steps on the rising edge and must end in
``RX FAIL``; it does, at slot 0 beat 0.

Fault bench
-----------

``make sim-faults`` runs ``tests/faults/faults_tb.sv`` (tests/faults/README.rst),
one chip seen only at its pins and over SPI, on the faults that releases
1.5, 1.6, 1.7 and 1.9 mend. Release 1.5's four: a symbol whose tone-0 mark came
while RESET.core was set, a command read of an east bank in use with LANES
= 6, and the two overflow flags, each with a control inside the store's
reach that must leave STATUS clear and the outputs exact. Release 1.6's
three: a strobe while RESET.core holds the core, a symbol that RESET.core
ends before its lagging tone-0 mark, and a symbol that a symbol receiver
reset makes lose that mark, each followed by a DSP restart whose next
symbol must be exact. Release 1.7's two: a start that a clear held and
RESET.core dropped (dropped_start_mark), and a DSP that sends a symbol
again inside a symbol that has its base (restart_mark), each followed by
a DSP stop whose next symbol must be exact. Release 1.9's one: a DSP
that sends a symbol again so late that the restart's tone-0 mark comes
8,400 to 11,300 cycles after the strobe, whose next symbol must wait for
its own mark and send only exact beats (late_restart_mark). ``make
sim-faults-release-1.4``, ``make sim-faults-release-1.5``, ``make
sim-faults-release-1.6`` and ``make sim-faults-release-1.8`` run each
release's cases on the RTL of the release before the mend (1.4's, 1.5's,
1.6's and 1.8's), taken from git, and pass only when every case fails
there in the bench.
``make sim-faults-mutant-101`` runs cut_symbol_mark on release 1.6's
surviving control mutant 101 (the cut symbol's owed flag inverted in
``sym_store``), made from release 1.6's RTL, where it must fail, and
``make sim-faults-mutant-age`` runs late_restart_mark on release 1.9's
surviving control mutant 107 (bit 6 of the mark age's increment held at
0), made from ``rtl/``, where it must fail. All run in ``make ci`` and
``make signoff``. ``SIM_SEED`` sets the bench's
``+seed``.

Link edges table
----------------

``make link-edges-check`` writes ``constraints/link_edges.sdc`` again from
``make pad-delay``'s ramps into the build and compares it with the
committed file; ``make link-edges-bad`` leaves the measured falling tail
out, which must change the file. ``make forward-duty`` times the forwarded
clocks at their pins on the final layout with sign-off's parasitics at
each corner and fails when the ring clock's high time beyond half a period
leaves the range that the table carries (``FORWARD-DUTY FAIL``);
``make forward-duty-bad`` narrows the slow corner's range by 0.3 ns at
each end and must fail. The figures of the release layout are in its run
record.

Store write sides
-----------------

The receivers write port A of the two skew buffers on their own clocks,
a half period after the launching edge. ``make store-sides`` times the
paths into port A of the ring store and the symbol store on the final
layout with sign-off's parasitics, in the functional constraints with
each link's pad and duty cycle, for setup at the slow corner and hold at
the fast one (each run gives both). It fails when either store's setup or
hold slack is below zero (``STORE-SIDES FAIL``) and when a store has no
such path. ``make store-sides-bad`` asks for 6 ns of setup slack, more than
half a period can leave, and must fail. Both run in ``make signoff``.
