kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 11.428

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = ["*"]
load_ff = 10000

[[timing.port]]
name = ["ring_in_data*", "ring_in_frame"]
modes = ["func"]
input_ns = [0.0, 5.7]

[[timing.port]]
name = ["ring_out_data*", "ring_out_frame"]
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["sym_in_data*", "sym_in_frame"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["sym_out_data*", "sym_out_frame"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0, 40]

[[goal]]
figure = "bench_tone_cycles"
max = 12

[[goal]]
figure = "bench_symbol_cycles"
max = 21875

# OUTLINE
# The die of the RTL freeze, 2,910 x 2,910 um.
[[goal]]
figure = "die_area_um2"
max = 8468100
