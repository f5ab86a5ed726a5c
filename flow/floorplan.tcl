# OPEN ENDPOINTS
source $::env(FLOW_SOURCE)/checks.tcl
check_endpoints floorplan

# CELL AND MACRO AREA
# Flops count at the area of their scan twins, since the swap follows the
# floorplan, and each tie cell once for every pin it holds, since the
# floorplan gives every such pin a tie of its own: the utilization then
# holds for the netlist that is placed.
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scan_twin [string map {: " "} $::env(SCAN_FLOPS)]
set ties [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]

set cell_area 0.0
set macro_area 0.0
set pad_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [$master getWidth] * [$master getHeight] }]
  } elseif { [$master isPad] } {
    incr pad_count
  } elseif { [$master isCore] } {
    set copies 1
    if { [dict exists $scan_twin [$master getName]] } {
      set master [$db findMaster [dict get $scan_twin [$master getName]]]
    } elseif { [$master getName] in $ties } {
      set held [lmap iterm [$inst getITerms] {
        expr { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" ? [$iterm getNet] : [continue] }
      }]
      set copies [expr { max(1, [llength [[lindex $held 0] getITerms]] - 1) }]
    }
    set cell_area [expr { $cell_area + $copies * [$master getWidth] * [$master getHeight] }]
  }
}
set cell_area [expr { $cell_area / $micron / $micron }]
set macro_area [expr { $macro_area / $micron / $micron }]

# CORE
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $micron }]
set row_height [expr { double([$site getHeight]) / $micron }]
set core_width [lindex $::env(CORE_SIZE) 0]
set core_height [lindex $::env(CORE_SIZE) 1]
if { abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
     || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 } {
  utl::error FLW 930 "Core $::env(CORE_SIZE) is not whole sites by whole rows"
}
set utilization [expr { $cell_area / ($core_width * $core_height - $macro_area) }]

# DIE
# The outline is fixed: a netlist change moves the utilization, not the die.
# The pads must still stand apart by at least the narrowest I/O filler, since
# some supply pads of the kit break its rules where they abut another pad.
set ring_depth [expr { $::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH) }]
set pads_per_edge [expr { int(ceil($pad_count / 4.0)) }]
set filler_width [tcl::mathfunc::min {*}[lmap name $::env(IO_FILLER_CELLS) {
  expr { double([[$db findMaster $name] getWidth]) / $micron }
}]]
set ring_side [expr { 2 * $ring_depth + $pads_per_edge * ($::env(IO_WIDTH) + $filler_width)
                      + $filler_width }]
set margin_side [expr { max($core_width, $core_height) + 2 * ($ring_depth + $::env(PAD_TO_CORE)) }]
set die $::env(DIE_SIDE)
if { $ring_side > $die || $margin_side > $die } {
  utl::error FLW 931 [format "Die %d um is smaller than the pad ring (%.0f um) or the core with its margin (%.0f um)" \
    $die $ring_side $margin_side]
}

# The core's corner sits on whole sites and rows counted from the die's
# corner, where the tracks start too.
set core_x [expr { floor(($die - $core_width) / 2.0 / $site_width) * $site_width }]
set core_y [expr { floor(($die - $core_height) / 2.0 / $row_height) * $row_height }]
set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list [format %.3f $core_x] [format %.3f $core_y] \
  [format %.3f [expr { $core_x + $core_width }]] [format %.3f [expr { $core_y + $core_height }]]]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%% (target %.0f%%), die %d um, %d pads" \
  $cell_area $macro_area $core_width $core_height [expr { 100 * $utilization }] \
  [expr { 100 * $::env(CELL_UTILIZATION) }] $die $pad_count]
