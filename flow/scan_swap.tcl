source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_4_floorplan_pdn.odb 2_1_floorplan.sdc

# SCAN ENABLE
# The enable is the core-side net of the scan_en pad.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  set pad [$iterm getInst]
  if { [[$pad getMaster] isPad] } {
    set scan_enable [[$pad findITerm p2c] getNet]
  }
}
if { $scan_enable == {} || $scan_enable == "NULL" } {
  utl::error FLW 930 "No core-side net on the scan_en pad"
}

# SWAP
# The scan twin has two pins more, so each flop is made anew under its own
# name and takes over the old one's nets.
set scan_twin [string map {: " "} $::env(SCAN_FLOPS)]
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [dict exists $scan_twin $name] } {
    set instance [$inst getName]
    set nets [lmap iterm [$inst getITerms] { list [[$iterm getMTerm] getName] [$iterm getNet] }]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $instance]
    foreach pin_net $nets {
      lassign $pin_net pin net
      if { $net != "NULL" } {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
  } elseif { [$master findMTerm CLK] != "NULL" && [$master findMTerm Q] != "NULL"
             && [$master findMTerm SCD] == "NULL" } {
    lappend plain "[$inst getName] ($name)"
  }
}
if { $plain != {} } {
  utl::error FLW 931 "Flops without a scan twin:\n[join [lrange $plain 0 20] \n]"
}
utl::info FLW 932 "$swapped flops swapped to scan flops."

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(DEF_FILE)
