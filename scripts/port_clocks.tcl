source [file join [file dirname [info script]] load_layout.tcl]
set report [need REPORT]
set paths [expr {[info exists ::env(PORT_PATHS)] ? $::env(PORT_PATHS) : 2000}]

# Without a built tree every clock pin would read zero insertion.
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
puts $out "PATHS $paths"
close $out

# PORTS
set names {}
foreach object [get_ports *] { lappend names [get_full_name $object] }
foreach port [lsort $names] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set side -from
        set each 1
    } else {
        set side -to
        set each $paths
    }
    foreach delay {max min} count [list $paths 1] ends [list $each 1] {
        set out [open $report a]
        puts $out "PORT $port $direction $delay"
        close $out
        report_checks $side $object -path_delay $delay -group_path_count $count \
            -endpoint_path_count $ends -unique_paths_to_endpoint -digits 4 >> $report
        set out [open $report a]
        puts $out "END PORT"
        close $out
    }
}

# A generated clock has its period only once timing is updated.
set out [open $report a]
foreach clock [all_clocks] {
    puts $out "CLOCK [get_name $clock] [get_property $clock period]"
}
puts $out "DONE"
close $out
