set clk_period 11.428
set test_clocking 0
source [file join [file dirname [info script]] clocks_and_ports.sdc]

# TEST CLOCKING
# test_mode and scan_en stay free, so that synthesis and layout time the scan
# paths at the functional period as well. clk then also reaches the link and
# SPI registers through the clock muxes.

# test_mode changes only between modes, with the clocks stopped.
set_false_path -from [get_ports test_mode]

# The SPI pins are timed to spi_sclk. Registers that clk reaches through the
# test mux see them only in scan, when the tester drives them against clk.
set_false_path -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_ports spi_miso]

# FORWARDED CLOCKS BEFORE THE TREE
# With ideal clocks a forwarded clock would lose the 4 ns or so of the output
# pad that its data also passes. Until the tree is built, an output pad's rise
# into the board load at the slow corner stands in for it.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 4.5 [get_clocks {ring_out_clk sym_out_clk}]
}
