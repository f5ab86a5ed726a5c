source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS FROM THE ROUTES
# The timer takes the coupling capacitance only through the SPEF file: the
# extraction handed over directly carries about a tenth of the load.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_routed.spef
read_spef $::env(RESULTS_DIR)/5_4_routed.spef

proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

set ::clock_stage routed
source $::env(FLOW_SOURCE)/timing_report.tcl
set before [net_pins $block]

# RING OUTPUT STAGGER
# The 25 ring data and frame outputs switch into the board's load at one clk
# edge. Delay cells before their pads spread them over RING_STAGGER_GROUPS
# groups, RING_STAGGER_STEP apart at the fast corner, the first group
# RING_STAGGER_FIRST after the forwarded clock's edge at the pads' c2p pins,
# early data against the late clock, so that its falling data still meets
# hold at the pins. The outputs whose data reach their pads earliest at the
# slow corner, which have the most setup slack, take the latest groups.
# Until now the repair has left these outputs alone (see the tree's hook).
proc clk_arrival { pin scene side } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if { ![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late] } {
    utl::error FLW 993 "No clk arrival at [get_full_name $pin] in scene $scene: $text"
  }
  set values [lmap value [list [set rise_$side] [set fall_$side]] {
    expr { [string is double -strict $value] ? $value : [continue] }
  }]
  return [expr { $side eq "early" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values] }]
}

proc ring_offsets { ports scene } {
  set clock [clk_arrival [get_pins u_pad_ring_out_clk/c2p] $scene late]
  set offsets [dict create]
  foreach port $ports {
    set pad [string map {[ _ ] {}} "u_pad_$port"]
    dict set offsets $port [expr { [clk_arrival [get_pins $pad/c2p] $scene early] - $clock }]
  }
  return $offsets
}

set scene_names [lmap scene [sta::scenes] { $scene name }]
set fast_scene [lsearch -inline -glob $scene_names *fast*]
set slow_scene [lsearch -inline -glob $scene_names *slow*]
set ring_ports [lmap port [get_ports {ring_out_data[*] ring_out_frame}] { get_full_name $port }]
set order [lsort -real -decreasing -stride 2 -index 1 [ring_offsets $ring_ports $slow_scene]]
set group_size [expr { int(ceil([llength $ring_ports] / double($::env(RING_STAGGER_GROUPS)))) }]
set targets [dict create]
set rank 0
foreach {port offset} $order {
  dict set targets $port [expr { $::env(RING_STAGGER_FIRST) + ($rank / $group_size) * $::env(RING_STAGGER_STEP) }]
  incr rank
}

remove_fillers
global_route -start_incremental
set micron [$block getDbUnitsPerMicron]
set stagger_cells 0
for { set round 1 } { $round <= 6 } { incr round } {
  set offsets [ring_offsets $ring_ports $fast_scene]
  set short 0
  foreach port $ring_ports {
    set missing [expr { [dict get $targets $port] - [dict get $offsets $port] }]
    if { $missing <= $::env(RING_STAGGER_TOLERANCE) } {
      continue
    }
    incr short
    set pad [string map {[ _ ] {}} "u_pad_$port"]
    set count [expr { int($missing / $::env(RING_STAGGER_CELL_DELAY)) }]
    set cell $::env(RING_STAGGER_CELL)
    if { $count == 0 } {
      set count 1
      set cell $::env(RING_STAGGER_FINE_CELL)
    }

    # Each cell goes beside the net's driver, inside the core, ahead of the pad.
    set driver [[[sta::sta_to_db_pin [get_pins $pad/c2p]] getNet] getFirstOutput]
    lassign [$driver getAvgXY] found x y
    set location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
    for { set k 0 } { $k < $count } { incr k } {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pad/c2p] -location $location \
        -buffer_name ring_stagger -net_name ring_stagger]
      set_dont_touch $buffer
      incr stagger_cells
    }
  }
  utl::info FLW 994 "Ring stagger round $round: $short outputs short of their group."
  if { $short == 0 } {
    break
  }
}
set offsets [ring_offsets $ring_ports $fast_scene]
set slow_offsets [ring_offsets $ring_ports $slow_scene]
foreach port $ring_ports {
  utl::info FLW 995 [format "%s: group at %.3f ns, c2p %.3f ns after the clock's at the fast corner, %.3f ns at the slow one" \
    $port [dict get $targets $port] [dict get $offsets $port] [dict get $slow_offsets $port]]
}
utl::info FLW 996 "$stagger_cells delay cells stagger the ring outputs."

# LOAD LIMITS ON EXTRACTED WIRES
# A repair buffer that drives a long wire can exceed its load limit at
# sign-off, whose slow corner takes the wires' largest RC.
repair_design -cap_margin 10

# HOLD REPAIR ON EXTRACTED WIRES
# Each endpoint that misses the hold margin on the extracted wires gets a
# delay cell in front of it, one a round. The flow's constraints leave the
# scan enable free; the shift mode's then add the inputs that the tester
# drives against clk, whose registers see clk through the test clock muxes.
# These get a wider margin: sign-off's slow corner takes the wires' largest
# RC, and the long clock path through the mux then ends up to 0.3 ns later
# than the nominal extraction here reads it.
set added 0

# A delay cell costs its endpoint setup slack too, and the shift margin can
# stack several on a port register whose functional path is long. Each
# endpoint's setup slack is taken before the repair, and a cell that would
# leave less than the setup margin there is not added.
set setup_left [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 3.0 -group_path_count 100000 -endpoint_path_count 1] {
  dict set setup_left [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
}
set refused 0
foreach mode {flow shift} {
  set from {}
  set margin $::env(HOLD_SLACK_MARGIN)
  if { $mode eq "shift" } {
    # The flow's constraints cut the SPI inputs from clk, which in shift is
    # the clock that the tester drives them against.
    unset_path_exceptions -from [get_ports {spi_cs_n spi_mosi}] -to [get_clocks clk]
    read_sdc [file join [file dirname $::env(CONSTRAINTS_SDC)] shift.sdc]
    set_propagated_clock [all_clocks]
    set from [list -from [all_inputs]]
    set margin $::env(SHIFT_INPUT_HOLD_MARGIN)
  }
  for { set round 1 } { $round <= 4 } { incr round } {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000 \
      -endpoint_path_count 1 {*}$from]
    if { [llength $ends] == 0 } {
      break
    }
    foreach end $ends {
      set pin [$end pin]
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm eq "NULL" } {
        continue
      }
      set name [get_full_name $pin]
      set cell $::env(HOLD_DELAY_CELL)
      if { [dict exists $setup_left $name] } {
        # Where a delay cell would cost too much setup, a small buffer may still fit.
        set slack [dict get $setup_left $name]
        if { $slack - $::env(HOLD_DELAY_CELL_SETUP) >= $::env(SETUP_SLACK_MARGIN) } {
          dict set setup_left $name [expr { $slack - $::env(HOLD_DELAY_CELL_SETUP) }]
        } elseif { $slack - $::env(HOLD_BUFFER_CELL_SETUP) >= $::env(SETUP_SLACK_MARGIN) } {
          set cell $::env(HOLD_BUFFER_CELL)
          dict set setup_left $name [expr { $slack - $::env(HOLD_BUFFER_CELL_SETUP) }]
        } else {
          utl::info FLW 983 "No delay cell at $name: [format %.3f $slack] ns of setup slack left."
          incr refused
          continue
        }
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
        -buffer_name eco_hold -net_name eco_hold
      incr added
    }
    utl::info FLW 981 "Hold in $mode mode, round $round: [llength $ends] endpoints under $margin ns."
  }
}
utl::info FLW 982 "$added delay cells added for hold, $refused refused for setup."
detailed_placement

# NETS TO ROUTE AGAIN
# Each net whose pins changed, moved or are new loses its wires and is routed
# anew; the rest keep theirs.
set touched 0
dict for {name places} [net_pins $block] {
  if { [dict exists $before $name] && [dict get $before $name] eq $places } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 980 "$touched nets changed by the repair are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# ANTENNAS
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(DEF_FILE)
