# SETTINGS
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR exceptions: $name is not set"
        exit 2
    }
    return $::env($name)
}

set layout [need DEF]
set constraints [need SDC]
set report [need REPORT]
set examples [expr {[info exists ::env(EXAMPLES)] ? $::env(EXAMPLES) : 3}]
set platform [need FLOW_HOME]/platforms/ihp-sg13g2
set kit [need PDK_ROOT]/ihp-sg13g2/libs.ref

# VIEWS
set srams {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
                 $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef] {
    read_lef $lef
}
foreach sram $srams { read_lef $kit/sg13g2_sram/lef/$sram.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram $srams { read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib }

# LAYOUT
read_def $layout

# RECORDING
# Path exceptions are held back while the SDC is read, so that the paths each
# one matches can be found before any of them cuts a path. Delay limits are
# applied at once, because they alone give the asynchronous inputs a path.
set calls {}

proc site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source"} {
            set file [dict get $frame file]
            if {[string first [pwd]/ $file] == 0} { set file [string range $file [string length [pwd]/] end] }
            return [list $file:[dict get $frame line] [dict get $frame cmd]]
        }
    }
    return {? ?}
}

# The real command is called through eval, because the timer reads the
# calling frame's text as a list to find the SDC line.
proc record {command apply real args} {
    lassign [site] place text
    lappend ::calls [list $command $place $text $real $args]
    if {$apply} { eval [linsert $args 0 $real] }
}

foreach {command apply} {set_false_path 0 set_multicycle_path 0 set_clock_groups 0 set_max_delay 1 set_min_delay 1
                         set_case_analysis 1 set_disable_timing 1 set_logic_zero 1 set_logic_one 1 set_logic_dc 1} {
    if {[info commands ::$command] eq ""} continue
    set origin [namespace origin ::$command]
    if {$origin ne "::$command"} { rename ::$command {} }
    rename $origin ${origin}_recorded
    interp alias {} $origin {} record $command $apply ${origin}_recorded
    if {$origin ne "::$command"} { interp alias {} ::$command {} record $command $apply ${origin}_recorded }
}

# CONSTRAINTS
# The SDC is sourced, not read with read_sdc, so that every call keeps its file and line.
set ::clock_tree_built 1
if {[catch { source $constraints } message]} {
    puts "EXCEPTIONS FAIL: $constraints cannot be read: $message"
    exit 1
}
set_propagated_clock [all_clocks]

# PATHS
proc named {word} {
    if {![llength $word]} { return {} }
    set names {}
    foreach object $word {
        if {![regexp {^_[0-9a-f]+_p_} $object]} { return $word }
        lappend names [get_full_name $object]
    }
    set names [lsort -dictionary $names]
    if {[llength $names] > 4} { set names [concat [lrange $names 0 2] "and [expr {[llength $names] - 3}] more"] }
    return [list [string tolower [sta::object_type [lindex $word 0]]] $names]
}

proc ends {side filter} {
    set found {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
        set launch [sta::get_property $end startpoint_clock]
        set capture [$end target_clk]
        set clocks [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_name $launch]}]>[expr {$capture eq "NULL" || $capture eq "" ? "none" : [get_name $capture]}]
        dict set found [get_full_name [$end pin]] $clocks
    }
    return $found
}

set problems {}
set results {}

proc measure {index} {
    lassign [lindex $::calls $index] command place text real arguments
    set filter {}
    set groups {}
    set empty 0
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            set objects [lindex $arguments [incr at]]
            lappend filter $word $objects
        } elseif {$word eq "-group"} {
            set objects [lindex $arguments [incr at]]
            lappend groups $objects
        } elseif {$word in {-name -comment}} {
            incr at
            continue
        } else {
            continue
        }
        if {![llength $objects]} {
            lappend ::problems "$place $command: $word matches nothing"
            set empty 1
        }
    }
    set filters [list $filter]
    if {$command eq "set_clock_groups"} {
        if {[llength $groups] == 1} { lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }] }
        set filters {}
        foreach one $groups { foreach other $groups { if {$one ne $other} { lappend filters [list -from $one -to $other] } } }
    }
    if {$empty} { set filters {} }

    # A multicycle path moves the hold check with the setup edge.
    set setup [expr {"-hold" ni $arguments}]
    set hold [expr {"-setup" ni $arguments || $command eq "set_multicycle_path"}]
    switch $command {
        set_max_delay { set hold 0 }
        set_min_delay { set setup 0 }
    }

    set found {max {} min {}}
    foreach filter $filters {
        foreach side {max min} {
            if {[catch { ends $side $filter } paths]} {
                lappend ::problems "$place $command: cannot be searched: $paths"
                continue
            }
            dict set found $side [dict merge [dict get $found $side] $paths]
        }
    }
    set covered {}
    if {$setup} { set covered [dict merge $covered [dict get $found max]] }
    if {$hold} { set covered [dict merge $covered [dict get $found min]] }
    set matched [dict merge [dict get $found max] [dict get $found min]]
    if {![dict size $matched]} { lappend ::problems "$place $command: matches no path" }
    dict set ::results $index [list [expr {$setup ? [dict get $found max] : {}}] [expr {$hold ? [dict get $found min] : {}}] $covered $matched]
}

proc timed {} {
    return [dict merge [ends max {}] [ends min {}]]
}

# Delay limits are measured with the false paths in place, since a false path wins over them.
set path_commands {set_false_path set_multicycle_path set_clock_groups}
set delay_commands {set_max_delay set_min_delay}
for {set index 0} {$index < [llength $calls]} {incr index} {
    if {[lindex $calls $index 0] in $path_commands} { measure $index }
}
foreach call $calls {
    lassign $call command place text real arguments
    if {$command in $path_commands && [catch { eval [linsert $arguments 0 $real] } message]} {
        lappend problems "$place $command: cannot be applied: $message"
    }
}
for {set index 0} {$index < [llength $calls]} {incr index} {
    if {[lindex $calls $index 0] in $delay_commands} { measure $index }
}

# CASE ANALYSIS AND DISABLED ARCS
set everything [timed]
set constants {}
for {set index 0} {$index < [llength $calls]} {incr index} {
    lassign [lindex $calls $index] command place text real arguments
    if {$command in $path_commands || $command in $delay_commands} continue
    set objects [lindex $arguments end]
    if {![llength $objects]} {
        lappend problems "$place $command: names no pin, port or cell"
        continue
    }
    if {$command ne "set_case_analysis"} continue
    unset_case_analysis $objects
    set freed [timed]
    eval [linsert $arguments 0 $real]
    set lost [lmap pin [dict keys $freed] { if {[dict exists $everything $pin]} continue; set pin }]
    dict set constants $index [lsort -dictionary $lost]
}

# REPORT
set out [open $report w]
puts $out "LAYOUT $layout"
puts $out "CONSTRAINTS $constraints"
puts $out "CORNER slow"
puts $out "TIMED [dict size $everything]"
set totals {setup {} hold {} covered {} matched 0}
for {set index 0} {$index < [llength $calls]} {incr index} {
    lassign [lindex $calls $index] command place text real arguments
    puts $out "CALL $index $place $command"
    puts $out "TEXT [string trim $text]"
    puts $out "ARGS [lmap word $arguments { named $word }]"
    if {[dict exists $results $index]} {
        lassign [dict get $results $index] setup hold covered matched
        set pairs {}
        foreach clocks [dict values $covered] { dict incr pairs $clocks }
        puts $out "CLOCKS [lsort [lmap {clocks count} $pairs { list $clocks $count }]]"
        puts $out "SETUP [dict size $setup]"
        puts $out "HOLD [dict size $hold]"
        puts $out "COVERED [dict size $covered]"
        puts $out "MATCHED [dict size $matched]"
        set names [lsort -dictionary [dict keys $covered]]
        puts $out "EXAMPLES [lrange $names 0 [expr {$examples - 1}]]"
        foreach side {setup hold} {
            foreach pin [lsort -dictionary [dict keys [set $side]]] {
                puts $out "ENDPOINT $index $side $pin [dict get [set $side] $pin]"
                dict set totals $side $pin 1
            }
        }
        dict set totals covered [dict merge [dict get $totals covered] $covered]
        dict incr totals matched [dict size $matched]
        set summary "setup [dict size $setup] hold [dict size $hold] endpoints [dict size $covered]"
        if {![dict size $covered]} { append summary ", none changed of [dict size $matched] matched" }
        if {[llength $names]} { append summary ", such as [join [lrange $names 0 [expr {$examples - 1}]] {, }]" }
    } elseif {[dict exists $constants $index]} {
        set lost [dict get $constants $index]
        puts $out "LOST [llength $lost]"
        puts $out "EXAMPLES [lrange $lost 0 [expr {$examples - 1}]]"
        foreach pin $lost { puts $out "ENDPOINT $index lost $pin" }
        set summary "without it [llength $lost] more endpoints are timed"
        if {[llength $lost]} { append summary ", such as [join [lrange $lost 0 [expr {$examples - 1}]] {, }]" }
    } else {
        set summary "listed only"
    }
    puts "EXCEPTIONS $place $command [lmap word $arguments { named $word }]: $summary"
}
puts $out "TOTAL setup [dict size [dict get $totals setup]] hold [dict size [dict get $totals hold]] endpoints [dict size [dict get $totals covered]] matched [dict get $totals matched]"
puts "EXCEPTIONS total: setup [dict size [dict get $totals setup]] hold [dict size [dict get $totals hold]] endpoints [dict size [dict get $totals covered]] of [dict size $everything] timed; matched by call [dict get $totals matched]"

foreach problem $problems { puts $out "PROBLEM $problem" }
close $out

if {[llength $problems]} {
    foreach problem $problems { puts "EXCEPTIONS FAIL: $problem" }
    exit 1
}
puts "EXCEPTIONS PASS: [llength $calls] exceptions in $constraints, each matches paths"
