set clk_period 11.428
set test_clocking 0
source [file join [file dirname [info script]] clocks_and_ports.sdc]

# MODE
# Functional clocking: the clock muxes pass the link and SPI clocks, the reset
# synchronizers work, and the clock gates' test enable is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
