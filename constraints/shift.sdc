set clk_period 40.0
set test_clocking 1
source [file join [file dirname [info script]] clocks_and_ports.sdc]

# MODE
# Scan shift: clk reaches every register through the clock muxes, rst_n passes
# the reset synchronizers, and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
