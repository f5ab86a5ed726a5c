source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SETUP ON THE NEW ROUTES
# The stagger, the hold cells and their legalisation come after the routed
# setup repair and reroute the nets that they touch. On a trial layout this
# cost a lane's multiplier path 0.3 ns, so the routes are extracted again
# here, in the flow's own constraints, and what misses
# SECOND_SETUP_ECO_MARGIN is repaired once more. The link outputs keep their
# stagger.
source $::env(FLOW_SOURCE)/corner_parasitics.tcl
read_corner_parasitics 5_5_rerouted

# A cell's master counts too, since a swapped cell's pins stand elsewhere.
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

set before [net_pins $block]

# STAGGER ON THE ROUTED WIRES
# The stagger was measured before its cells were legalised and routed, so
# an output whose chain the legaliser spread ends up later at the slow
# corner than its estimate (up to 0.17 ns on a trial layout). Each link
# output whose setup slack on the extracted wires is below its link's
# OUTPUT_SETUP_FLOOR has cells of its chain swapped for shorter ones: the
# smallest change that makes up the difference, else the largest, one a
# round. The savings are the stagger cells' fast-corner delays times
# STAGGER_SLOW_RATIO.
proc stagger_chain { block port } {
  set iterm [[$block findInst [string map {[ _ ] {}} "u_pad_$port"]] findITerm c2p]
  set chain {}
  for { set depth 0 } { $depth < 24 } { incr depth } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [string match output_stagger* $name] } {
      lappend chain $inst
    } elseif { ![string match output_drive* $name] } {
      break
    }
    set iterm [$inst findITerm A]
    if { $iterm eq "NULL" } {
      break
    }
  }
  return $chain
}

proc output_setup { port } {
  set paths [find_timing_paths -path_delay max -to [get_ports $port] -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 975 "No setup path to $port."
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set stagger_delay [dict create]
foreach entry $::env(STAGGER_CELLS) {
  lassign [split $entry :] cell delay
  dict set stagger_delay $cell [expr { $delay * $::env(STAGGER_SLOW_RATIO) }]
}
set swapped 0
foreach link {RING SYM} {
  set floor $::env(${link}_OUTPUT_SETUP_FLOOR)
  foreach port [lmap port [get_ports [lrange $::env(${link}_STAGGER_PORTS) 1 end]] { get_full_name $port }] {
    for { set round 1 } { $round <= 4 } { incr round } {
      set slack [output_setup $port]
      set missing [expr { $floor - $slack }]
      if { $missing <= 0 } {
        break
      }
      set best {}
      set largest {}
      foreach inst [stagger_chain $block $port] {
        set master [[$inst getMaster] getName]
        if { ![dict exists $stagger_delay $master] } {
          continue
        }
        dict for {cell delay} $stagger_delay {
          set saving [expr { [dict get $stagger_delay $master] - $delay }]
          if { $saving <= 0 } {
            continue
          }
          if { $saving >= $missing && ($best eq "" || $saving < [lindex $best 2]) } {
            set best [list $inst $cell $saving]
          }
          if { $largest eq "" || $saving > [lindex $largest 2] } {
            set largest [list $inst $cell $saving]
          }
        }
      }
      set change [expr { $best ne "" ? $best : $largest }]
      if { $change eq "" } {
        utl::warn FLW 976 [format "%s: %.3f ns of setup slack, and no stagger cell left to shorten." $port $slack]
        break
      }
      lassign $change inst cell saving
      set old [[$inst getMaster] getName]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster $cell]
      $inst setDoNotTouch 1
      incr swapped
      utl::info FLW 977 [format "%s: %.3f ns of setup slack, %s from %s to %s (about %.2f ns at the slow corner)." \
        $port $slack [$inst getName] $old $cell $saving]
    }
  }
}
utl::info FLW 974 "$swapped stagger cells shortened on the routed wires."
remove_fillers
global_route -start_incremental
set held_outputs [get_ports {ring_out_data[*] ring_out_frame sym_out_data[*] sym_out_frame scan_out[*]}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_false_path -setup -to $held_outputs
# The ring inputs' setup and hold were balanced by the hold repair, which
# this repair must not undo.
set_false_path -setup -from [get_ports {ring_in_data[*] ring_in_frame}]
repair_timing -setup -setup_margin $::env(SECOND_SETUP_ECO_MARGIN) -repair_tns 100 -skip_pin_swap -verbose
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
