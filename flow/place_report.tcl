source $::env(FLOW_SOURCE)/checks.tcl

# LEGALITY
check_macros detail_place
global_connect
check_supplies detail_place

# UTILIZATION
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / $micron / $micron }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / $micron / $micron }]
puts [format "Placement: cells %.0f um2, %.1f%% of the core less macros" $cell_area \
  [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]]
