# CORE CLOCK
# The mode file sets clk_period and test_clocking before it sources this one.
create_clock -name clk -period $clk_period [get_ports clk]

# The card's clock is high for 48 to 52% of its period at the pin (interface
# notes, Pins). Its falling edge moves by that much against the rising one,
# in the core and in the forwarded clocks, whose high time the ring
# receivers of the next chip see; the tester's clock in shift is taken exact.
if {!$test_clocking} {
    set clk_duty_spread [expr {0.02 * $clk_period}]
    set_clock_latency -source -fall -early [expr {-$clk_duty_spread}] [get_clocks clk]
    set_clock_latency -source -fall -late $clk_duty_spread [get_clocks clk]
}

# FORWARDED CLOCKS
# Each leaves through a clock gate and an output pad. -combinational keeps the
# register behind the gate's enable out of the clock's latency.
create_generated_clock -name ring_out_clk -source [get_ports clk] -divide_by 1 -combinational [get_ports ring_out_clk]
create_generated_clock -name sym_out_clk -source [get_ports clk] -divide_by 1 -combinational [get_ports sym_out_clk]

# LINK AND SPI CLOCKS
# In test clocking the clock muxes put clk on these domains, and the pins carry no clock.
if {!$test_clocking} {
    create_clock -name ring_in_clk -period 11.428 [get_ports ring_in_clk]
    create_clock -name sym_in_clk -period 11.428 [get_ports sym_in_clk]
    create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
}

# MARGINS
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOARD
set_load 10.0 [all_outputs]

# BOARD EDGES
# Each input's fastest and slowest edge at its pin, from the interface
# notes (Pins). The timer reads the cells' Liberty first, which measures
# edges from 20 to 80%, and scales a value by 4/3 into the pads' 10 to 90%.
# The slowest edges are given as three quarters of their 10 to 90% time and
# the fastest as their 20 to 80% time, the harsher reading of a measured
# edge for the late and the early paths. Rising and falling take the same
# values, because the written constraints keep no separate rise and fall
# transitions: the slowest falling edge, since the input pad's rising delay
# does not depend on the edge in its Liberty. The ring's slowest edges,
# 4.0 and 4.5 ns, lie beyond the pad's tables, which end at 3.5 ns; the
# timer extrapolates them, and make pad-delay holds the pad to that.
# -max times the late paths and -min the early ones, on data and clocks
# alike, so a link's data and clock edges are not taken to track.
set board_edges {
    {ring_in_data[*] ring_in_frame}              {0.45 2.99 0.45 2.99}
    {ring_in_clk}                                {0.45 3.37 0.45 3.37}
    {sym_in_data[*] sym_in_frame sym_in_clk}     {0.22 2.55 0.22 2.55}
    {clk}                                        {0.22 0.75 0.22 0.75}
    {symbol_start rst_n}                         {0.22 2.55 0.22 2.55}
    {spi_sclk spi_cs_n spi_mosi}                 {0.22 2.55 0.22 2.55}
    {test_mode scan_en scan_in[*]}               {0.22 1.50 0.22 1.50}
}

# In scan shift the tester drives every input with its own edges.
set tester_edges {0.22 1.50 0.22 1.50}
foreach {ports edges} $board_edges {
    if {$test_clocking} {
        set edges $tester_edges
    }
    lassign $edges rise_fastest rise_slowest fall_fastest fall_slowest
    set_input_transition -rise -min $rise_fastest [get_ports $ports]
    set_input_transition -rise -max $rise_slowest [get_ports $ports]
    set_input_transition -fall -min $fall_fastest [get_ports $ports]
    set_input_transition -fall -max $fall_slowest [get_ports $ports]
}

# Scan shift: the tester drives and strobes each pin against clk.
set tester_delay [expr {0.4 * $clk_period}]

# LINK INPUTS WITH THE PAD AS SIMULATED
# The input pad's rising delay in SPICE falls far below its flat Liberty as
# the edge slows, a measured falling edge's tail adds to the falling one, and
# each sender's clock is high for longer or shorter than half a period. The
# generated table gives, for each corner, the data's input delays against the
# forwarded clock's rising edge and that clock's falling-edge source latency
# (constraints notes, Link inputs with the pad as simulated). The clock's own
# rising change is carried in the data's delays, so its rising edge keeps no
# latency. The timer reads one value for both data edges: the later for
# -max and the earlier for -min. Sign-off names its corner in SIGNOFF_ROLE
# and the own scripts in LINK_CORNER; a session with several corners, as in
# the flow, takes the slow corner's values.
source [file join [file dirname [info script]] link_edges.sdc]
set link_role slow
foreach variable {SIGNOFF_ROLE LINK_CORNER} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set link_role [expr {$::env($variable) eq "typ" ? "typical" : $::env($variable)}]
    }
}
if {![dict exists $link_edges $link_role]} {
    error "link_edges.sdc has no corner $link_role"
}

# RING LINK
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
if {$test_clocking} {
    set_input_delay -clock clk -min 0.0 $ring_inputs
    set_input_delay -clock clk -max $tester_delay $ring_inputs
} else {
    set ring_edges [dict get $link_edges $link_role ring]
    set_input_delay -clock ring_in_clk -min [dict get $ring_edges min] $ring_inputs
    set_input_delay -clock ring_in_clk -max [dict get $ring_edges max] $ring_inputs
    # The pinout takes this part of the late delay off to give the requirement at the pin.
    set ring_pad_margin [expr {[dict get $ring_edges max] - 5.7}]
    set_clock_latency -source -fall -early [dict get $ring_edges fall_early] [get_clocks ring_in_clk]
    set_clock_latency -source -fall -late [dict get $ring_edges fall_late] [get_clocks ring_in_clk]
}

# Data counts from the forwarded clock at its pin, which rises one period after the launch.
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay -clock ring_out_clk -min 0.0 $ring_outputs
set_output_delay -clock ring_out_clk -max 6.2 $ring_outputs

# SYMBOL LINK
set sym_inputs [get_ports {sym_in_data[*] sym_in_frame}]
if {$test_clocking} {
    set_input_delay -clock clk -min 0.0 $sym_inputs
    set_input_delay -clock clk -max $tester_delay $sym_inputs
} else {
    set sym_edges [dict get $link_edges $link_role sym]
    set_input_delay -clock sym_in_clk -min [dict get $sym_edges min] $sym_inputs
    set_input_delay -clock sym_in_clk -max [dict get $sym_edges max] $sym_inputs
    set sym_pad_margin [expr {[dict get $sym_edges max] - 4.0}]
    set_clock_latency -source -fall -early [dict get $sym_edges fall_early] [get_clocks sym_in_clk]
    set_clock_latency -source -fall -late [dict get $sym_edges fall_late] [get_clocks sym_in_clk]
}

set sym_outputs [get_ports {sym_out_data[*] sym_out_frame}]
set_output_delay -clock sym_out_clk -min 0.0 $sym_outputs
set_output_delay -clock sym_out_clk -max 4.0 $sym_outputs

# SPI
# spi_miso launches on a rising edge and is sampled on the next one.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set spi_outputs [get_ports spi_miso]
if {$test_clocking} {
    set_input_delay -clock clk -min 0.0 $spi_inputs
    set_input_delay -clock clk -max $tester_delay $spi_inputs
    set_output_delay -clock clk -min 0.0 $spi_outputs
    set_output_delay -clock clk -max $tester_delay $spi_outputs
} else {
    set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
    set_input_delay -clock spi_sclk -max 20.0 $spi_inputs
    set_output_delay -clock spi_sclk -min 0.0 $spi_outputs
    set_output_delay -clock spi_sclk -max 20.0 $spi_outputs
}

# TEST PORTS
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock clk -min 0.0 $scan_inputs
set_input_delay -clock clk -max $tester_delay $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 $scan_outputs
set_output_delay -clock clk -max $tester_delay $scan_outputs

# ASYNCHRONOUS INPUTS
# rst_n and symbol_start have no clock. Each enters through two-stage
# synchronizers (rst_n also clears registers at once), so only its delay is bounded.
set asynchronous_inputs [get_ports {rst_n symbol_start}]
set_max_delay -ignore_clock_latency 11.428 -from $asynchronous_inputs -to [all_registers]
set_false_path -hold -from $asynchronous_inputs

# CROSSINGS
# Between clk and each link or SPI clock only synchronized signals cross: the
# Gray counts, the mark toggles with their held counts and places, the SPI
# request and done toggles with their held words, the domain resets into
# their synchronizers and clk's synchronized reset into the SPI shift logic.
# The bound keeps each held word's delay under one clk period, well inside the
# two synchronizer stages of its toggle. In func it also covers the scan hops
# between the domains (scan_in to a chain's first flop, a lockup latch to the
# next flop's scan input), which carry data only in shift.
if {!$test_clocking} {
    foreach other {ring_in_clk sym_in_clk spi_sclk} {
        set_max_delay -ignore_clock_latency 11.428 -from [get_clocks $other] -to [get_clocks clk]
        set_max_delay -ignore_clock_latency 11.428 -from [get_clocks clk] -to [get_clocks $other]
        set_false_path -hold -from [get_clocks $other] -to [get_clocks clk]
        set_false_path -hold -from [get_clocks clk] -to [get_clocks $other]
    }
}
