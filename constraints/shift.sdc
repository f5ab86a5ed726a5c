set clk_period 40.0
set test_clocking 1
source [file join [file dirname [info script]] clocks_and_ports.sdc]

# MODE
# Scan shift: clk reaches every register through the clock muxes, rst_n passes
# the reset synchronizers, and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# FUNCTIONAL INPUTS
# With scan_en high every flop loads its scan input, so these pins reach only
# D inputs that the scan flops ignore, and carry no data. make scan-shift
# toggles them at random on every shift cycle and finds the chains unchanged.
set_false_path -from [get_ports {ring_in_data[*] ring_in_frame sym_in_data[*] sym_in_frame spi_cs_n spi_mosi}]
