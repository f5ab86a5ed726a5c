source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(FLOW_SOURCE)/corner_parasitics.tcl
read_corner_parasitics 5_4_routed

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

# OUTPUT STAGGER
# The data and frame outputs of a link switch into the board's load at one
# clk edge. Delay cells between each output register and its pad buffer
# spread them over STAGGER_GROUPS groups, STAGGER_STEP apart at the fast
# corner, the first group STAGGER_FIRST after the forwarded clock's edge at
# the pads' c2p pins, early data against the late clock, so that the first
# group still meets hold at the pins. Groups take the pads in turn along the
# edge, so that each group's current spreads over the edge's supply pads.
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

proc pad_of { port } {
  return [string map {[ _ ] {}} "u_pad_$port"]
}

proc output_offsets { clock ports scene } {
  set clock_arrival [clk_arrival [get_pins [pad_of $clock]/c2p] $scene late]
  set offsets [dict create]
  foreach port $ports {
    dict set offsets $port [expr { [clk_arrival [get_pins [pad_of $port]/c2p] $scene early] - $clock_arrival }]
  }
  return $offsets
}

# The buffer that the placement put in front of a pad, perhaps behind
# repair buffers on the wire
proc pad_buffer { block port } {
  set iterm [[$block findInst [pad_of $port]] findITerm c2p]
  for { set depth 0 } { $depth < 6 } { incr depth } {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if { [string match output_drive* [$inst getName]] } {
      return $inst
    }
    set iterm [$inst findITerm A]
    if { $iterm eq "NULL" } {
      break
    }
  }
  utl::error FLW 992 "No pad buffer in front of $port."
}

set scene_names [lmap scene [sta::scenes] { $scene name }]
set fast_scene [lsearch -inline -glob $scene_names *fast*]
set slow_scene [lsearch -inline -glob $scene_names *slow*]
set micron [$block getDbUnitsPerMicron]

remove_fillers
global_route -start_incremental

# SETUP REPAIR ON EXTRACTED WIRES
# With each corner's parasitics scaled as sign-off scales them, the timer
# reads the slow corner as sign-off does, and the repair resizes and
# buffers what misses SETUP_ECO_MARGIN. It aims at the functional mode, as
# the placement's repair does. The link outputs wait for the stagger, and
# the scan outputs' functional paths are false in func.
set held_outputs [get_ports {ring_out_data[*] ring_out_frame sym_out_data[*] sym_out_frame scan_out[*]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -setup -to $held_outputs
repair_timing -setup -setup_margin $::env(SETUP_ECO_MARGIN) -repair_tns 100 -skip_pin_swap -verbose
unset_path_exceptions -setup -to $held_outputs
unset_case_analysis [get_ports {scan_en test_mode}]

set stagger_cells 0
foreach link {RING SYM} {
  set clock [lindex $::env(${link}_STAGGER_PORTS) 0]
  set ports [lmap port [get_ports [lrange $::env(${link}_STAGGER_PORTS) 1 end]] { get_full_name $port }]
  set groups $::env(${link}_STAGGER_GROUPS)

  # Slot order along the edge, from the pads' places
  set places {}
  foreach port $ports {
    set location [[$block findInst [pad_of $port]] getLocation]
    lappend places [list $port [expr { [lindex $location 0] + [lindex $location 1] }]]
  }
  set targets [dict create]
  set slot 0
  foreach entry [lsort -integer -index 1 $places] {
    dict set targets [lindex $entry 0] [expr { $::env(${link}_STAGGER_FIRST) + ($slot % $groups) * $::env(${link}_STAGGER_STEP) }]
    incr slot
  }

  # An output whose slow-corner offset has reached the link's ceiling takes
  # no more cells: the last group's setup at the slow corner depends on
  # the slow offset, and the delay cells grow about 2.3 times from the fast
  # corner to the slow one.
  set ceiling $::env(${link}_STAGGER_SLOW_CEILING)
  for { set round 1 } { $round <= 8 } { incr round } {
    set offsets [output_offsets $clock $ports $fast_scene]
    set slow_offsets [output_offsets $clock $ports $slow_scene]
    set short 0
    foreach port $ports {
      set missing [expr { [dict get $targets $port] - [dict get $offsets $port] }]
      set room [expr { $ceiling - [dict get $slow_offsets $port] }]
      if { $missing <= $::env(STAGGER_TOLERANCE) } {
        continue
      }

      # The longest delay cell as often as it fits, else the longest that fits
      # once, else the shortest, and none that would pass the ceiling
      lassign [split [lindex $::env(STAGGER_CELLS) 0] :] cell delay
      set count [expr { min(int($missing / $delay), int($room / ($delay * $::env(STAGGER_SLOW_RATIO)))) }]
      if { $count <= 0 } {
        set count 0
        foreach entry [lrange $::env(STAGGER_CELLS) 1 end] {
          lassign [split $entry :] cell delay
          if { $delay <= $missing && $delay * $::env(STAGGER_SLOW_RATIO) <= $room } {
            set count 1
            break
          }
        }
        if { $count == 0 && $delay * $::env(STAGGER_SLOW_RATIO) <= $room } {
          set count 1
        }
      }
      if { $count == 0 } {
        utl::info FLW 978 [format "%s held at the slow ceiling: %.3f ns short at the fast corner." $port $missing]
        continue
      }
      incr short

      # Each cell goes in front of the pad buffer, beside the register.
      set drive_inst [pad_buffer $block $port]
      lassign [[$drive_inst findITerm A] getAvgXY] found x y
      set location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
      set drive_cell [get_cells [$drive_inst getName]]
      unset_dont_touch $drive_cell
      for { set k 0 } { $k < $count } { incr k } {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [$drive_inst getName]/A] -location $location \
          -buffer_name output_stagger -net_name output_stagger]
        set_dont_touch $buffer
        incr stagger_cells
      }
      set_dont_touch $drive_cell
    }
    utl::info FLW 994 "[string tolower $link] stagger round $round: $short outputs short of their group."
    if { $short == 0 } {
      break
    }
  }
  set offsets [output_offsets $clock $ports $fast_scene]
  set slow_offsets [output_offsets $clock $ports $slow_scene]
  foreach port $ports {
    utl::info FLW 995 [format "%s: group at %.3f ns, c2p %.3f ns after the clock's at the fast corner, %.3f ns at the slow one" \
      $port [dict get $targets $port] [dict get $offsets $port] [dict get $slow_offsets $port]]
  }
}
utl::info FLW 996 "$stagger_cells delay cells stagger the link outputs."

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

# The ring inputs' port registers keep RING_INPUT_SETUP_FLOOR of setup
# rather than the flow's margin.
set setup_floor [dict create]
foreach path [find_timing_paths -path_delay min -from [get_ports {ring_in_data[*] ring_in_frame}] \
                -group_path_count 1000 -endpoint_path_count 1] {
  dict set setup_floor [get_full_name [$path pin]] $::env(RING_INPUT_SETUP_FLOOR)
}

proc setup_at { pin } {
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# The link outputs have their hold from the stagger's first group. With both
# corners in one session the forwarded clocks' latency mixes them, so the
# repair would read these outputs against the wrong corner.
set_false_path -hold -to [get_ports {ring_out_data[*] ring_out_frame sym_out_data[*] sym_out_frame}]
# The link inputs get wider margins of their own: with a data edge slower
# than its clock, which the card allows and the constraints do not carry,
# the input pad takes about 0.15 ns from their hold at the fast corner (make
# ring-pad-study). The symbol inputs' setup has nanoseconds to spare. The
# ring inputs' setup has a few tenths on some bits and none on others, so
# there the repair adds small buffers alone, reads each register's setup
# afresh before each one, and stops at the floor.
foreach mode {flow ring link shift} {
  set from {}
  set margin $::env(HOLD_SLACK_MARGIN)
  if { $mode eq "ring" } {
    # Functional mode: with test_mode free, clk also reaches the port
    # registers through the test clock mux, and the crossing bound from
    # ring_in_clk to clk then times the inputs' late delay against clk, a
    # path of neither mode that reads their setup about 0.8 ns short.
    set_case_analysis 0 [get_ports test_mode]
    set from [list -from [get_ports {ring_in_data[*] ring_in_frame}]]
    set margin $::env(RING_INPUT_HOLD_MARGIN)
  }
  if { $mode eq "link" } {
    set from [list -from [get_ports {sym_in_data[*] sym_in_frame}]]
    set margin $::env(SYM_INPUT_HOLD_MARGIN)
  }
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
      set floor [expr { [dict exists $setup_floor $name] ? [dict get $setup_floor $name] : $::env(SETUP_SLACK_MARGIN) }]
      if { $mode eq "ring" } {
        set slack [setup_at $pin]
        if { $slack - $::env(RING_HOLD_BUFFER_SETUP) < $floor } {
          utl::info FLW 983 "No delay cell at $name: [format %.3f $slack] ns of setup slack left."
          incr refused
          continue
        }
        set cell $::env(HOLD_BUFFER_CELL)
        dict set setup_left $name [expr { $slack - $::env(RING_HOLD_BUFFER_SETUP) }]
      } elseif { [dict exists $setup_left $name] } {
        # Where a delay cell would cost too much setup, a small buffer may still fit.
        set slack [dict get $setup_left $name]
        if { $slack - $::env(HOLD_DELAY_CELL_SETUP) >= $floor } {
          dict set setup_left $name [expr { $slack - $::env(HOLD_DELAY_CELL_SETUP) }]
        } elseif { $slack - $::env(HOLD_BUFFER_CELL_SETUP) >= $floor } {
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
  if { $mode eq "ring" } {
    unset_case_analysis [get_ports test_mode]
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
