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

# HOLD REPAIR ON EXTRACTED WIRES
# Each endpoint that misses the hold margin on the extracted wires gets a
# delay cell in front of it, one a round. The flow's constraints leave the
# scan enable free; the shift mode's then add the inputs that the tester
# drives against clk, whose registers see clk through the test clock muxes.
# These get a wider margin: sign-off's slow corner takes the wires' largest
# RC, and the long clock path through the mux then ends up to 0.3 ns later
# than the nominal extraction here reads it.
remove_fillers
global_route -start_incremental
set micron [$block getDbUnitsPerMicron]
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
      if { [dict exists $setup_left $name] } {
        set left [expr { [dict get $setup_left $name] - $::env(HOLD_DELAY_CELL_SETUP) }]
        if { $left < $::env(SETUP_SLACK_MARGIN) } {
          utl::info FLW 983 "No delay cell at $name: [format %.3f [dict get $setup_left $name]] ns of setup slack left."
          incr refused
          continue
        }
        dict set setup_left $name $left
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $::env(HOLD_DELAY_CELL) -load_pins $pin \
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
