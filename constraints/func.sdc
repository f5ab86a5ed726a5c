set clk_period 11.428
set test_clocking 0
source [file join [file dirname [info script]] clocks_and_ports.sdc]

# MODE
# Functional clocking: the clock muxes pass the link and SPI clocks, the reset
# synchronizers work, and the clock gates' test enable is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SCAN PORTS IN FUNCTION
# With scan_en low, scan_out shows the last flop of each chain, a functional
# register that nothing outside reads; only shift mode uses these pins. Their
# pads take 4.8 ns into the board's 10 pF, so a 40% budget at 87.5 MHz is out
# of reach and meaningless there. Hold stays timed.
set_false_path -setup -to [get_ports {scan_out[*]}]
