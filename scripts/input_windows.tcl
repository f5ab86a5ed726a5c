source [file join [file dirname [info script]] load_layout.tcl]
set report [need REPORT]
set setting [need EDGES]
set delay [dict get {slow max fast min} $corner]
set paths [expr {[info exists ::env(PORT_PATHS)] ? $::env(PORT_PATHS) : 1000}]

# LINK INPUTS
set links {
    ring_in_clk {ring_in_data[*] ring_in_frame}
    sym_in_clk {sym_in_data[*] sym_in_frame}
}
set inputs {}
set link_ports {}
dict for {clock data} $links {
    lappend link_ports $clock
    foreach object [get_ports $data] {
        lappend inputs [get_full_name $object]
        lappend link_ports [get_full_name $object]
    }
}

# BOARD EDGES
# Each link port takes its edges from the constraints' board_edges list, the
# last entry that names it winning as it does there. The slowest and fastest
# settings put one edge on early and late paths alike.
if {![info exists ::board_edges]} {
    puts "ERROR: the constraints set no board_edges"
    exit 2
}
set edges {}
foreach {patterns values} $::board_edges {
    if {[llength $values] != 4} {
        puts "ERROR: board_edges gives {$values} for $patterns"
        exit 2
    }
    foreach object [get_ports $patterns] {
        dict set edges [get_full_name $object] $values
    }
}
foreach port $link_ports {
    if {![dict exists $edges $port]} {
        puts "ERROR: board_edges gives no edge for $port"
        exit 2
    }
    lassign [dict get $edges $port] rise_fastest rise_slowest fall_fastest fall_slowest
    switch $setting {
        constraints {
            set used [list $rise_fastest $rise_slowest $fall_fastest $fall_slowest]
        }
        slowest {
            set used [list $rise_slowest $rise_slowest $fall_slowest $fall_slowest]
        }
        fastest {
            set used [list $rise_fastest $rise_fastest $fall_fastest $fall_fastest]
        }
        default {
            puts "ERROR: unknown edge setting $setting"
            exit 2
        }
    }
    if {$setting ne "constraints"} {
        lassign $used rise_min rise_max fall_min fall_max
        set object [get_ports $port]
        set_input_transition -rise -min $rise_min $object
        set_input_transition -rise -max $rise_max $object
        set_input_transition -fall -min $fall_min $object
        set_input_transition -fall -max $fall_max $object
    }
    dict set edges $port $used
}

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
puts $out "PATHS $paths"
puts $out "EDGES $setting"
# The part of each link's input delay that stands for the pad as simulated
foreach {clock margin} {ring_in_clk ring_pad_margin sym_in_clk sym_pad_margin} {
    if {[info exists ::$margin]} {
        puts $out "PAD_MARGIN $clock [set ::$margin]"
    }
}
foreach port $link_ports {
    puts $out "EDGE $port [dict get $edges $port]"
}
close $out

# Every register behind the pin, once for each data edge. The clock path is
# expanded and the slews shown so that the clock's edge at its pin and the
# edges that the pins were given can be read back.
foreach port [lsort $inputs] {
    foreach edge {rise fall} {
        set out [open $report a]
        puts $out "PORT $port $edge"
        close $out
        report_checks -${edge}_from [get_ports $port] -path_delay $delay -group_path_count $paths \
            -endpoint_path_count 1 -format full_clock_expanded -fields {slew} -digits 4 >> $report
        set out [open $report a]
        puts $out "END PORT"
        close $out
    }
}

set out [open $report a]
foreach clock [all_clocks] {
    puts $out "CLOCK [get_name $clock] [get_property $clock period]"
}
puts $out "DONE"
close $out
