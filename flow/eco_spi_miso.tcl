source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set changes [open $::env(ECO_CHANGES) w]
puts $changes "change\tobject\tcell\treason"

proc output_iterms { inst } {
  lmap iterm [$inst getITerms] {
    expr { [$iterm isOutputSignal] ? $iterm : [continue] }
  }
}

proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set wired [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    dict set wired [$net getName] 1
  }
}
global_route -start_incremental

# PAD OF THE PORT
# The pad is the instance on the port's net that has a core-side data pin.
set port_net [[$block findBTerm $::env(ECO_PORT)] getNet]
set pads [lmap iterm [$port_net getITerms] {
  expr { [[[$iterm getInst] getMaster] findMTerm c2p] ne "NULL" ? [$iterm getInst] : [continue] }
}]
if { [llength $pads] != 1 } {
  utl::error FLW 1101 "Port $::env(ECO_PORT) has [llength $pads] pads with a c2p pin."
}
set pad [lindex $pads 0]
set pad_name [$pad getName]
set old_master [$pad getMaster]
set new_master [[ord::get_db] findMaster $::env(ECO_PAD_CELL)]
if { $new_master eq "NULL" } {
  utl::error FLW 1102 "No cell $::env(ECO_PAD_CELL) in the libraries."
}
if { [$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight] } {
  utl::error FLW 1103 "[$old_master getName] and [$new_master getName] differ in size."
}

# PAD SWAP
# The two pads have different pin sets, so the instance is made again under
# its own name, in its own place, with each kept pin on its old net.
set origin [$pad getOrigin]
set orient [$pad getOrient]
set status [$pad getPlacementStatus]
set nets [dict create]
set special {}
foreach iterm [$pad getITerms] {
  if { [$iterm getNet] ne "NULL" } {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  if { [$iterm isSpecial] } {
    lappend special [[$iterm getMTerm] getName]
  }
}
odb::dbInst_destroy $pad
set pad [odb::dbInst_create $block $new_master $pad_name]
$pad setOrient $orient
$pad setOrigin {*}$origin
$pad setPlacementStatus $status
set dropped {}
dict for {pin net} $nets {
  set iterm [$pad findITerm $pin]
  if { $iterm eq "NULL" } {
    lappend dropped $net
    continue
  }
  $iterm connect $net
  if { $pin in $special } {
    $iterm setSpecial
  }
}
foreach iterm [$pad getITerms] {
  if { [$iterm getNet] eq "NULL" } {
    utl::error FLW 1104 "$pad_name/[[$iterm getMTerm] getName] has no net after the swap."
  }
}
if { [llength $dropped] != 1 || [[lindex $dropped 0] isSpecial] } {
  utl::error FLW 1105 "The swap left [llength $dropped] nets off the pad, where the enable alone was expected."
}
puts $changes "swapped\t$pad_name\t[$old_master getName] to [$new_master getName]\tpoint-to-point output, no enable"

# ENABLE AND ITS DEAD CONE
# A net with no load loses its drivers, and their inputs are looked at in
# turn, so buffers that served only the enable go too. Nets that lose a
# load keep their place but are routed again.
set queue $dropped
set touched {}
set removed 0
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [has_loads $net] } {
    lappend touched $net
    continue
  }
  set drivers [lmap iterm [$net getITerms] {
    expr { [$iterm isOutputSignal] ? [$iterm getInst] : [continue] }
  }]
  foreach inst $drivers {
    set master [$inst getMaster]
    if { [$master isSequential] || [$inst isDoNotTouch] } {
      utl::error FLW 1106 "The dead cone reaches [$inst getName] ([$master getName]), which the ECO must keep."
    }
    foreach iterm [output_iterms $inst] {
      if { [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [has_loads [$iterm getNet]] } {
        utl::error FLW 1107 "[$inst getName] drives a second, loaded net."
      }
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if { $input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial] } {
        lappend queue $input
      }
    }
    puts $changes "removed\t[$inst getName]\t[$master getName]\tdrove only the enable of $pad_name"
    odb::dbInst_destroy $inst
    incr removed
  }
  puts $changes "removed net\t[$net getName]\t-\tno load after the swap"
  odb::dbNet_destroy $net
}
utl::info FLW 1108 "$removed cells removed with the enable of $pad_name."

# WIRES OF THE TOUCHED NETS
set touched [lsort -unique $touched]
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changes "rerouted\t[$net getName]\t-\tlost a load"
}

# FILL AND SUPPLIES
# New fill takes only the sites that the removed cells left.
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts $changes "filled\t[expr { [llength [$block getInsts]] - $before }] cells\t-\tsites of the removed cells"
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      utl::error FLW 1109 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
    }
  }
}
check_placement

# ROUTING
global_route -end_incremental
foreach net [$block getNets] {
  if { [dict exists $wired [$net getName]] && [$net getWire] eq "NULL" && [lsearch -exact $touched $net] < 0 } {
    puts $changes "rerouted\t[$net getName]\t-\ta pin changed, taken off by the global router"
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
close $changes

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_stage eco
source $::env(FLOW_SOURCE)/timing_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/eco_limits.txt

# The transmit register clears without a clock when spi_cs_n rises, so the
# pin's fall follows spi_cs_n through the register's reset. Timing through
# reset pins is off everywhere else.
set sta_preset_clear_arcs_enabled 1
report_checks -from [get_ports spi_cs_n] -to [get_ports $::env(ECO_PORT)] -unconstrained \
  -path_delay min_max -format full -digits 3 > $::env(REPORTS_DIR)/eco_select_to_miso.txt
set sta_preset_clear_arcs_enabled 0
report_design_area

# FINAL LAYOUT
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_def $::env(DEF_FILE)
