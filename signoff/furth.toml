include = "signoff/furth.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/furth_chip.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORTS OUTSIDE THE LOCKED MODES
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["ring_in_data*", "ring_in_frame", "sym_in_data*", "sym_in_frame", "spi_cs_n", "spi_mosi"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = ["ring_out_data*", "ring_out_frame"]
modes = ["shift"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["sym_out_data*", "sym_out_frame"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# BOARD LOAD ON THE OUTPUT PADS
[[timing.macro_pin]]
name = ["u_pad_ring_out_*/pad", "u_pad_sym_out_*/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the board's 10 pF lies above the output pad's Liberty limit of 2.1 pF but inside its delay tables, which reach 15 pF"

[[timing.macro_pin]]
name = ["u_pad_ring_in_*/pad"]
reason = "the upstream chip's output stage into the board's 10 pF gives edges of up to 4.5 ns at the slow corner, above the input pad's 3.5 ns tables; make pad-delay simulates the pad to 5 ns, where its falling delay stays within 0.1 ns of the timer's extrapolation"

# LINK RECEIVERS' PORT REGISTERS
[[timing.offset]]
name = ["u_core.u_ring_rx.pin_frame*", "u_core.u_ring_rx.pin_data*", "u_core.u_sym_rx.pin_frame*", "u_core.u_sym_rx.pin_data*"]
reason = "each link clock's falling edge reaches its receiver late, through the input pad's slow falling delay and the sender's duty cycle that the constraints carry, which lifts the domain's mean arrival above its rising-edge port registers; these get no balancing buffers, so that their clock stays early against their data, are timed against the pins and are held within 0.5 ns of their own mean by make port-clocks"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"


# DECKS
[decks]
extra_rules = true

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain or edge to the next"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["symbol_start"]
reason = "the board's symbol strobe, asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_rx.slot_count_gray", "u_core.u_sym_rx.tone_count_gray"]
reason = "Gray counts of half ring slots and half tones (begun and finished), one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_rx.mark_toggle", "u_core.u_sym_rx.mark_toggle"]
reason = "toggles that announce a slot-0 or tone-0 mark, at most one a symbol"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.u_shift.request_toggle", "u_core.u_spi.u_registers.request_done"]
reason = "the SPI request and done toggles of the handshake between spi_sclk and clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_spi.u_registers.reset_ring", "u_core.u_spi.u_registers.reset_sym"]
reason = "the chip reset, and the register bits that hold one receiver in reset, each through the receiving domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_ring_rx.pin_data[22]", "u_core.u_spi.u_shift.bit_count[1]", "u_core.u_sym_rx.tone_marked"]
to = ["scan_out"]
reason = "the last flop of scan chains 0, 1 and 2 drives its scan_out pin with nothing between; in func the pin shows that functional register, which only the tester reads, and only in shift (the functional constraints' setup false path to scan_out), so nothing samples it across the clocks"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_sym_rx.mark_count", "u_core.u_ring_rx.mark_count", "u_core.u_ring_rx.mark_place"]
reason = "the place of the last mark, stable for a symbol around its toggle and read only after the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_shift.request_addr", "u_core.u_spi.u_shift.request_data", "u_core.u_spi.u_shift.request_write"]
reason = "an SPI request held from its toggle until the done toggle returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_registers.read_data"]
reason = "a register value held in clk from the done toggle on, loaded into the shift register only after that toggle is synchronized"

[[crossing]]
scheme = "other"
from = ["u_core.u_reset_sync.stage2_q"]
reason = "the synchronized clk reset also clears the SPI request toggle and its synchronizer; it changes only while rst_n moves, with spi_cs_n high and no spi_sclk edges"

# PAD RING
# The layout checks load the kit's core cells only, so the platform's views
# add the pads and bond pads of the ring.
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
