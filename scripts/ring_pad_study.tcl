# Study: the link receivers with the input pad's delay as simulated in SPICE
# in place of its Liberty (verification notes, Input pad delay), and with the
# upstream chip's duty cycle. It reports figures and has no verdict.
#
# Each case moves ring_in_clk's edges at the receivers' p2c pins by source
# latency (rising and falling apart), and gives the ring data the same
# rising change back in their input delay, so that only the clock's pad
# moves for them; the data's own pad changes go into their input delay,
# rising and falling apart. It then reports
#   - the worst setup slack from the ring input ports,
#   - the worst setup slack of paths that ring_in_clk's falling edge launches
#     and its next rising edge captures (the receiver's store side),
#   - the worst hold slack from the ring input ports,
#   - for the Liberty and the harshest case, the worst falling-to-rising path
#     and the pulse-width checks.
# The ring inputs' budgets are the constraints' (5.7 ns late, 0 early).
# CORNER is slow or fast; SPEF, DEF and SDC as for load_layout.tcl.
source [file join [file dirname [info script]] load_layout.tcl]
set report [need REPORT]

# CHANGES, ns, from make pad-delay's decks at 0.06 pF (verification notes,
# Input pad delay):
# - ring, slow corner, ring_in_clk rising in 4.57 ns at the pin (measured
#   edge): -0.581 ns in SPICE against 0.174 ns in the Liberty
# - ring, slow corner, data falling in 3.95 ns (measured edge): 3.407 ns
#   against 2.682 ns, of which the ramp of the same 10-90 % time gives
#   2.755 ns
# - symbol link, slow corner, the card's slowest 3.4 ns edge (ramps of 2.4
#   and 3.5 ns, interpolated): rising -0.467 against 0.174 ns, falling
#   2.455 against 2.397 ns
# - fast corner, rising at the fastest 0.6 ns ramp: -0.047 against 0.070 ns;
#   at 2.4 ns, about the slowest edge at the fast corner into 10 pF:
#   -0.606 against 0.070 ns
# The upstream chip's ring_out_clk is high up to 1.40 ns longer than half a
# period at the slow corner (release 1.3 run record, duty cycle); the DSP's
# sym_in_clk duty cycle is not known.
set cases {
    {ring slow liberty        0      0      0      0      0}
    {ring slow clock_rise    -0.755  0      0      0      0}
    {ring slow ramp_fall     -0.755  0.073  0.073  0      0}
    {ring slow measured_fall -0.755  0.725  0.725  0      0}
    {ring slow sender_duty   -0.755  0.725  0.725  0      1.40}
    {ring fast liberty        0      0      0      0      0}
    {ring fast tracking      -0.117  0      0     -0.117  0}
    {ring fast data_slower   -0.117  0      0     -0.676  0}
    {sym  slow liberty        0      0      0      0      0}
    {sym  slow clock_rise    -0.641  0      0      0      0}
    {sym  slow ramp_fall     -0.641  0.058  0.058  0      0}
    {sym  fast liberty        0      0      0      0      0}
    {sym  fast tracking      -0.117  0      0     -0.117  0}
    {sym  fast data_slower   -0.117  0      0     -0.676  0}
}
# Fields: link, corner, name, clock rise change, clock fall change, data fall
# change, data rise change, the clock's falling source latency.

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { return "none" }
    return [format %+.3f [get_property [lindex $paths 0] slack]]
}

set out [open $report w]
puts $out "LAYOUT $layout"
puts $out "CONSTRAINTS $constraints"
puts $out "CORNER $corner"
puts $out "PARASITICS $parasitics"

set links {
    ring {ring_in_clk {ring_in_data[*] ring_in_frame} 24 5.7 0.0}
    sym  {sym_in_clk {sym_in_data[*] sym_in_frame} 0 4.0 0.0}
}
dict for {link fields} $links {
    lassign $fields clock ports count late early
    set inputs [get_ports $ports]
    if {$count && [llength $inputs] != $count + 1} {
        puts "ERROR: [llength $inputs] $link data ports, not [expr {$count + 1}]"
        exit 2
    }
    if {[llength $inputs] == 0} {
        puts "ERROR: no $link data ports"
        exit 2
    }
}

puts $out [format "%-4s %-5s %-14s %7s %7s %7s %7s %7s  %-12s %-12s %-10s" link corner case clk_r clk_f dat_f \
               dat_r duty input_setup fall_to_rise input_hold]
foreach case $cases {
    lassign $case link case_corner name clock_rise clock_fall data_fall data_rise duty
    if {$case_corner ne $corner} { continue }
    lassign [dict get $links $link] clock ports count late early
    set inputs [get_ports $ports]
    # Each case starts from the constraints' own latency and input delays.
    set_clock_latency -source -rise $clock_rise [get_clocks $clock]
    set_clock_latency -source -fall [expr {$clock_fall + $duty}] [get_clocks $clock]
    foreach {edge change} [list rise $data_rise fall $data_fall] {
        set_input_delay -clock $clock -max -$edge [expr {$late - $clock_rise + $change}] $inputs
        set_input_delay -clock $clock -min -$edge [expr {$early - $clock_rise + $change}] $inputs
    }
    sta::worst_slack_cmd max
    set input_setup [worst -from $inputs -path_delay max]
    set fall_to_rise [worst -fall_from [get_clocks $clock] -rise_to [get_clocks $clock] -path_delay max]
    set input_hold [worst -from $inputs -path_delay min]
    puts $out [format "%-4s %-5s %-14s %+7.3f %+7.3f %+7.3f %+7.3f %7.2f  %-12s %-12s %-10s" $link $corner $name \
                   $clock_rise $clock_fall $data_fall $data_rise $duty $input_setup $fall_to_rise $input_hold]
    flush $out
    if {$name eq "sender_duty" || ($link eq "ring" && $name eq "liberty" && $corner eq "slow")} {
        puts $out "CASE $link $name: worst falling-to-rising path"
        close $out
        report_checks -fall_from [get_clocks $clock] -rise_to [get_clocks $clock] -path_delay max -digits 3 >> $report
        report_check_types -min_pulse_width -violators >> $report
        set out [open $report a]
    }
    # Back to the constraints' values for the next case.
    set_clock_latency -source 0 [get_clocks $clock]
    set_input_delay -clock $clock -max $late $inputs
    set_input_delay -clock $clock -min $early $inputs
}
puts $out "DONE"
close $out
