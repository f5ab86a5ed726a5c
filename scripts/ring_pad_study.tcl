# Study: the link receivers on the final layout with what the constraints
# carry of the input pad as simulated and the senders' duty cycles
# (constraints notes, Link inputs with the pad as simulated), and with the
# cases that they do not carry. It reports figures and has no verdict.
#
# Each case starts from the constraints' own input delays for this corner
# and adds to the data's late (setup) and early (hold) delay. It reports
#   - the worst setup and hold slack from the link's input ports,
#   - the worst setup slack of paths from the rising to the falling edge
#     (the store side) and from the falling to the rising edge, which the
#     receivers no longer have,
# Pulse widths are left to sign-off's slack check: the timer's own report is
# empty for a clock that an exception starts from, as the link clocks are.
# CORNER is slow or fast; SPEF, DEF and SDC as for load_layout.tcl.
source [file join [file dirname [info script]] load_layout.tcl]
set report [need REPORT]
source [file join [file dirname [info script]] .. constraints link_edges.sdc]

# CASES, ns, from make pad-delay's ramps at 0.06 pF (verification notes,
# Input pad delay):
# - as constrained: sign-off's view.
# - data 0.5 ns slower than its clock: the loads of a link's data and clock
#   match within 1 pF on the card, and in the switching check's runs the
#   ring clock's edge lay within about 0.5 ns of its data's. The data's
#   rising edge at 1.1 ns against the clock's at 0.6 ns moves it earlier by
#   0.145 ns at the fast corner (-0.262 against -0.117 ns) and 0.083 ns at
#   the slow one (-0.131 against -0.048 ns).
# - data rising in 2.4 ns against a 0.6 ns clock: loads far apart, which
#   the card does not allow; -0.606 against -0.047 ns at the fast corner
#   (0.559 ns earlier), -0.229 against 0.126 ns at the slow one (0.355 ns).
# - the ring clock's measured 4.57 ns rising edge in place of the 4.49 ns
#   ramp: -0.755 against -0.915 ns at the slow corner, 0.160 ns less late
#   delay.
set cases {
    {ring slow as_constrained       0      0}
    {ring slow measured_clock_edge -0.160  0}
    {ring slow data_0p5_slower      0     -0.083}
    {ring slow data_far_slower      0     -0.355}
    {ring fast as_constrained       0      0}
    {ring fast data_0p5_slower      0     -0.145}
    {ring fast data_far_slower      0     -0.559}
    {sym  slow as_constrained       0      0}
    {sym  slow data_0p5_slower      0     -0.083}
    {sym  fast as_constrained       0      0}
    {sym  fast data_0p5_slower      0     -0.145}
    {sym  fast data_far_slower      0     -0.559}
}
# Fields: link, corner, name, change of the late input delay, change of the early one.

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

set role [expr {$corner eq "typ" ? "typical" : $corner}]
set links {
    ring {ring_in_clk {ring_in_data[*] ring_in_frame} 25}
    sym  {sym_in_clk {sym_in_data[*] sym_in_frame} 9}
}
dict for {link fields} $links {
    lassign $fields clock ports count
    if {[llength [get_ports $ports]] != $count} {
        puts "ERROR: [llength [get_ports $ports]] $link data ports, not $count"
        exit 2
    }
    if {![dict exists $link_edges $role $link max]} {
        puts "ERROR: link_edges.sdc has no $role $link row"
        exit 2
    }
}

puts $out [format "%-4s %-5s %-20s %7s %7s  %-12s %-12s %-12s %-12s" link corner case late early \
               input_setup input_hold rise_to_fall fall_to_rise]
foreach case $cases {
    lassign $case link case_corner name late_change early_change
    if {$case_corner ne $corner} { continue }
    lassign [dict get $links $link] clock ports count
    set inputs [get_ports $ports]
    set late [expr {[dict get $link_edges $role $link max] + $late_change}]
    set early [expr {[dict get $link_edges $role $link min] + $early_change}]
    set_input_delay -clock $clock -max $late $inputs
    set_input_delay -clock $clock -min $early $inputs
    sta::worst_slack_cmd max
    set input_setup [worst -from $inputs -path_delay max]
    set input_hold [worst -from $inputs -path_delay min]
    set rise_to_fall [worst -rise_from [get_clocks $clock] -fall_to [get_clocks $clock] -path_delay max]
    set fall_to_rise [worst -fall_from [get_clocks $clock] -rise_to [get_clocks $clock] -path_delay max]
    puts $out [format "%-4s %-5s %-20s %7.3f %7.3f  %-12s %-12s %-12s %-12s" $link $corner $name \
                   $late $early $input_setup $input_hold $rise_to_fall $fall_to_rise]
    flush $out
}
puts $out "DONE"
close $out
