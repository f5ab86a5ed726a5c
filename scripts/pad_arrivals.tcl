source [file join [file dirname [info script]] load_layout.tcl]
set report [need REPORT]

# LINK OUTPUTS
# Each output's earliest path, with the forwarded clock's path expanded, gives
# the data and clock arrivals at the pads' c2p pins for the switching check.
set out [open $report w]
puts $out "LAYOUT $layout"
puts $out "CORNER $corner"
puts $out "PARASITICS $parasitics"
close $out
set names {}
foreach object [get_ports {ring_out_data[*] ring_out_frame sym_out_data[*] sym_out_frame}] {
    lappend names [get_full_name $object]
}
foreach port [lsort $names] {
    foreach edge {rise fall} {
        set out [open $report a]
        puts $out "PORT $port $edge"
        close $out
        report_checks -to [get_ports $port] -${edge}_to [get_ports $port] -path_delay min \
            -format full_clock_expanded -fields {input_pins} -digits 4 >> $report
        set out [open $report a]
        puts $out "END PORT"
        close $out
    }
}
set out [open $report a]
puts $out "DONE"
close $out
