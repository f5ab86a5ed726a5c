Verification
============

The function is verified at four levels: the reference model's own checks
(``model/test_model.py``), the top-level testbench on RTL and netlists
(``tb/README.rst`` lists its runs and what they leave out), the ring of four
chips on RTL, and the project's own structural simulations below. The
sign-off command runs the bench, coverage, mutants and the gate-level runs
itself.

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

=====  =====  ==================  ==============  ===========
chain  flops  falling-edge flops  lockup latches  shift cycles
=====  =====  ==================  ==============  ===========
0      975    31                  1               974
1      975    25                  1               974
2      975    0                   1               975
3      975    0                   0               975
=====  =====  ==================  ==============  ===========

``make scan-shift-broken`` runs both checks on a copy of the netlist in which
flop 500 of chain 1 takes its scan input from flop 498, so chain 1 is one
flop short. Both must fail: the trace finds two scan loads on one net, and
chain 1 in the shift gives its first bit one cycle early and 454 wrong bits.

Reset
~~~~~

``make reset-x`` simulates ``furth_chip`` from the RTL in four states, with
the kit's models for the SRAMs, pads and the instantiated cells. ``rst_n`` is
low from the start for 20 ``clk`` cycles, with ``clk``, ``ring_in_clk``,
``sym_in_clk`` and ``spi_sclk`` running at unrelated phases and every other
input at its idle value (``spi_cs_n`` high, ``test_mode`` and ``scan_en``
low). From the release on, every change of ``ring_out_clk``,
``ring_out_frame``, ``ring_out_data``, ``sym_out_clk``, ``sym_out_frame`` and
``sym_out_data`` must be 0 or 1. ``spi_miso`` must be Z while ``spi_cs_n`` is
high. After 400 cycles the bench reads the ID register over SPI; ``spi_miso``
must be 0 or 1 at each bit while ``spi_cs_n`` is low, and the read must
return the chip ID, which shows the read reached the register file. The run
ends 50 cycles after ``spi_cs_n`` rises again.

``make reset-x-broken`` runs the same bench on a copy of the RTL in
``build/checks`` whose ``ring_tx`` leaves ``frame_q`` out of its reset, and
must fail on ``ring_out_frame``. ``make reset-x-netlist`` runs the bench on the
placed netlist.

Not checked
~~~~~~~~~~~

- The shift runs without timing, so setup and hold in shift, the lockup
  latches' timing and the clock tree are not checked here; that is the
  static timing of the shift mode.
- Capture is not simulated: the functional path into the scan flops with
  ``scan_en`` low, and the clock gates' behaviour in capture.
- Only shift with ``rst_n`` high; a reset during shift is not tried.
- ``scan_out`` in functional mode is not checked after reset.
- The reset run has idle inputs only: no symbol, link traffic or
  register write, and each output is checked for being known, not for its
  value (apart from the ID).
- Internal registers are not checked for X; an unreset register that
  reaches an output only after some traffic is not found.
- The reset run on the placed netlist has no deliberately broken variant.
