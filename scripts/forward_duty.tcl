# The forwarded clocks' high time at their pins against half a period, from
# this chip's own timing into the board load with the constraints' derates.
# The ring's is the upstream chip's duty cycle that the constraints carry for
# the ring receivers (constraints notes, Link inputs with the pad as
# simulated), so it must lie within RING_DUTY (least:most, ns) at this corner.
# clk is taken at 50% at its pin. CORNER is slow, typ or fast; SPEF, DEF and
# SDC as for load_layout.tcl.
source [file join [file dirname [info script]] load_layout.tcl]
set report [need REPORT]
lassign [split [need RING_DUTY] :] allowed_least allowed_most
set period [get_property [get_clocks clk] period]

set out [open $report w]
puts $out "LAYOUT $layout"
puts $out "CONSTRAINTS $constraints"
puts $out "CORNER $corner"
puts $out "PARASITICS $parasitics"
puts $out [format "%-14s %9s %9s %9s %9s  %9s %9s" clock rise_min rise_max fall_min fall_max least most]
set verdict PASS
foreach clock {ring_out_clk sym_out_clk} {
    with_output_to_variable text [list report_arrival -digits 4 [get_ports $clock]]
    # The rising edge comes from clk's rising edge at 0, the falling one from its falling edge at half a period.
    if {![regexp [format {\(%s \^\) r (\S+):(\S+) f} $clock] $text -> rise_min rise_max]
        || ![regexp [format {\(%s v\) r \S+ f (\S+):(\S+)} $clock] $text -> fall_min fall_max]
        || ![string is double -strict $rise_min] || ![string is double -strict $rise_max]
        || ![string is double -strict $fall_min] || ![string is double -strict $fall_max]} {
        puts "FORWARD-DUTY ERROR: no arrivals of $clock at its pin: $text"
        exit 2
    }
    set least [expr {$fall_min - $rise_max - $period / 2.0}]
    set most [expr {$fall_max - $rise_min - $period / 2.0}]
    puts $out [format "%-14s %9.3f %9.3f %9.3f %9.3f  %+9.3f %+9.3f" $clock $rise_min $rise_max $fall_min $fall_max $least $most]
    if {$clock eq "ring_out_clk"} {
        set ring_least $least
        set ring_most $most
        if {$least < $allowed_least || $most > $allowed_most} {
            set verdict FAIL
        }
    }
}
puts $out "DONE"
close $out
set line [format "FORWARD-DUTY %s %s: ring_out_clk high %+.3f to %+.3f ns beyond half a period, the constraints carry %+.3f to %+.3f ns" \
              $verdict $corner $ring_least $ring_most $allowed_least $allowed_most]
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
