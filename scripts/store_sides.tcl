# The write side of the two skew buffers: the worst setup and hold slack into
# port A of the ring store and the symbol store, in the functional
# constraints, which carry each link's pad and duty cycle for this corner.
# Each side must keep LEAST ns (setup) and 0 ns (hold). CORNER, SPEF, DEF and
# SDC as for load_layout.tcl.
source [file join [file dirname [info script]] load_layout.tcl]
set report [need REPORT]
set least [need LEAST]

set stores {
    ring u_core.u_ring_store.u_store.u_macro
    sym  u_core.u_sym_store.u_store.u_macro
}

# PATHS INTO PORT A
proc worst {pins delay} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
}

set out [open $report w]
puts $out "LAYOUT $layout"
puts $out "CONSTRAINTS $constraints"
puts $out "CORNER $corner"
puts $out "PARASITICS $parasitics"
puts $out [format "%-5s %-6s %9s  %s" store check slack path]
set verdict PASS
set summary {}
dict for {store inst} $stores {
    set pins [get_pins -quiet [lmap name {A_ADDR[*] A_DIN[*] A_MEN A_WEN A_REN A_BM[*]} { string cat $inst/$name }]]
    if {[llength $pins] < 40} {
        puts "STORE-SIDES ERROR: $inst has [llength $pins] port A pins"
        exit 2
    }
    foreach {check delay limit} [list setup max $least hold min 0.0] {
        set found [worst $pins $delay]
        if {$found eq ""} {
            puts "STORE-SIDES ERROR: no $check path into port A of $inst"
            exit 2
        }
        lassign $found slack from to
        if {![string is double -strict $slack]} {
            puts "STORE-SIDES ERROR: $check slack of $inst is '$slack'"
            exit 2
        }
        puts $out [format "%-5s %-6s %+9.3f  %s to %s" $store $check $slack $from $to]
        lappend summary [format "%s %s %+.3f" $store $check $slack]
        if {$slack < $limit} {
            set verdict FAIL
        }
    }
}
puts $out "DONE"
close $out
puts [format "STORE-SIDES %s %s: %s ns (setup at least %+.3f, hold at least 0)" $verdict $corner [join $summary ", "] $least]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
