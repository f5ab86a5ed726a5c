source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SETUP ON THE NEW ROUTES
# The stagger, the hold cells and their legalisation come after the routed
# setup repair and reroute the nets that they touch. On a trial layout this
# cost a lane's multiplier path 0.3 ns, so the routes are extracted again
# here, in the flow's own constraints, and what misses SETUP_ECO_MARGIN is
# repaired once more. The link outputs keep their stagger.
source $::env(FLOW_SOURCE)/corner_parasitics.tcl
read_corner_parasitics 5_5_rerouted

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

set before [net_pins $block]
remove_fillers
global_route -start_incremental
set held_outputs [get_ports {ring_out_data[*] ring_out_frame sym_out_data[*] sym_out_frame scan_out[*]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -setup -to $held_outputs
repair_timing -setup -setup_margin $::env(SETUP_ECO_MARGIN) -repair_tns 100 -skip_pin_swap -verbose
detailed_placement

# NETS TO ROUTE AGAIN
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
utl::info FLW 979 "$touched nets changed by the second setup repair are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_setup_drc.rpt -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_setup_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_setup_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_5_eco_setup.odb
write_def $::env(DEF_FILE)
