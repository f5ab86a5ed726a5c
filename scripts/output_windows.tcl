source [file join [file dirname [info script]] load_layout.tcl]
set report [need REPORT]
set ring_load [need RING_LOAD]
set sym_load [need SYM_LOAD]
set delay [dict get {slow max fast min} $corner]

# BOARD LOAD
# Each link's data, frame and forwarded clock see the same load here, in place of the constraints' own.
set_load $ring_load [get_ports {ring_out_data[*] ring_out_frame ring_out_clk}]
set_load $sym_load [get_ports {sym_out_data[*] sym_out_frame sym_out_clk}]

set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "clkbuf_*" [$inst getName]]} { incr buffers }
}

# REPORT
set out [open $report w]
puts $out "LAYOUT $layout"
puts $out "CONSTRAINTS $constraints"
puts $out "CORNER $corner"
puts $out "PARASITICS $parasitics"
puts $out "TREE_BUFFERS $buffers"
puts $out "DELAY $delay"
puts $out "LOAD ring_out_clk $ring_load"
puts $out "LOAD sym_out_clk $sym_load"
close $out

# LINK OUTPUTS
# The clock path is expanded so that the forwarded clock's c2p arrival shows
# beside the data's, which is where the layout set the ring's groups.
set names {}
foreach object [get_ports {ring_out_data[*] ring_out_frame sym_out_data[*] sym_out_frame}] {
    lappend names [get_full_name $object]
}
foreach port [lsort $names] {
    set out [open $report a]
    puts $out "PORT $port"
    close $out
    report_checks -to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pins capacitance} -digits 4 >> $report
    set out [open $report a]
    puts $out "END PORT"
    close $out
}

set out [open $report a]
foreach clock [all_clocks] {
    puts $out "CLOCK [get_name $clock] [get_property $clock period]"
}
puts $out "DONE"
close $out
