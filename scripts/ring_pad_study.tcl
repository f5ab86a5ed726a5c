# Study: the ring receivers with the input pad's delay as simulated in SPICE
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
# Input pad delay, Measured edges):
# - slow corner, ring_in_clk rising in 4.57 ns at the pin (measured edge):
#   -0.581 ns in SPICE against 0.174 ns in the Liberty
# - slow corner, data falling in 3.95 ns (measured edge): 3.407 ns against
#   2.682 ns, of which the ramp of the same 10-90 % time gives 2.755 ns
# - fast corner, rising at the fastest 0.6 ns ramp: -0.047 against 0.070 ns;
#   at 2.4 ns, about the slowest edge at the fast corner into 10 pF:
#   -0.606 against 0.070 ns
# The upstream chip's ring_out_clk is high up to 1.40 ns longer than half a
# period at the slow corner (release 1.3 run record, duty cycle).
set cases {
    {slow liberty        0      0      0      0      0}
    {slow clock_rise    -0.755  0      0      0      0}
    {slow ramp_fall     -0.755  0.073  0.073  0      0}
    {slow measured_fall -0.755  0.725  0.725  0      0}
    {slow sender_duty   -0.755  0.725  0.725  0      1.40}
    {fast liberty        0      0      0      0      0}
    {fast tracking      -0.117  0      0     -0.117  0}
    {fast data_slower   -0.117  0      0     -0.676  0}
}
# Fields: corner, name, clock rise change, clock fall change, data fall
# change, data rise change, ring_in_clk falling source latency.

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

set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
if {[llength $ring_inputs] != 25} {
    puts "ERROR: [llength $ring_inputs] ring data ports, not 25"
    exit 2
}
set late 5.7
set early 0.0

puts $out [format "%-5s %-14s %7s %7s %7s %7s %7s  %-12s %-12s %-10s" corner case clk_r clk_f dat_f dat_r \
               duty input_setup fall_to_rise input_hold]
foreach case $cases {
    lassign $case case_corner name clock_rise clock_fall data_fall data_rise duty
    if {$case_corner ne $corner} { continue }
    set_clock_latency -source -rise $clock_rise [get_clocks ring_in_clk]
    set_clock_latency -source -fall [expr {$clock_fall + $duty}] [get_clocks ring_in_clk]
    foreach {edge change} [list rise $data_rise fall $data_fall] {
        set_input_delay -clock ring_in_clk -max -$edge [expr {$late - $clock_rise + $change}] $ring_inputs
        set_input_delay -clock ring_in_clk -min -$edge [expr {$early - $clock_rise + $change}] $ring_inputs
    }
    sta::worst_slack_cmd max
    set input_setup [worst -from $ring_inputs -path_delay max]
    set fall_to_rise [worst -fall_from [get_clocks ring_in_clk] -rise_to [get_clocks ring_in_clk] -path_delay max]
    set input_hold [worst -from $ring_inputs -path_delay min]
    puts $out [format "%-5s %-14s %+7.3f %+7.3f %+7.3f %+7.3f %7.2f  %-12s %-12s %-10s" $corner $name $clock_rise \
                   $clock_fall $data_fall $data_rise $duty $input_setup $fall_to_rise $input_hold]
    flush $out
    if {$name eq "sender_duty" || $name eq "liberty"} {
        puts $out "CASE $name: worst falling-to-rising path"
        close $out
        report_checks -fall_from [get_clocks ring_in_clk] -rise_to [get_clocks ring_in_clk] -path_delay max \
            -digits 3 >> $report
        report_check_types -min_pulse_width -violators >> $report
        set out [open $report a]
    }
}
puts $out "DONE"
close $out
