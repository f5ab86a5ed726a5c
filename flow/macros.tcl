source $::env(FLOW_SOURCE)/checks.tcl

# CORE GRID
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / $micron }]
set core_right [expr { [$core xMax] / $micron }]
set core_bottom [expr { [$core yMin] / $micron }]
set core_top [expr { [$core yMax] / $micron }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / $micron }]
set row_height [expr { [$site getHeight] / $micron }]
lassign $::env(MACRO_HALO) halo_x halo_y

proc snap { value origin step direction } {
  set steps [expr { ($value - $origin) / $step }]
  set steps [expr { $direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9) }]
  return [format %.3f [expr { $origin + $steps * $step }]]
}

# MEMORIES BY NAME
set banks [dict create]
set stores [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match RM_IHPSG13_1P_2048x64* $master]
       && [regexp {u_coef_([we])([0-2])} [$inst getName] -> column bank] } {
    dict set banks $column$bank $inst
  } elseif { [string match RM_IHPSG13_2P_512x32* $master]
             && [regexp {(sym|ring)_store} [$inst getName] -> store] } {
    dict set stores $store $inst
  }
}
if { [dict size $banks] != 6 || [dict size $stores] != 2 } {
  utl::error FLW 910 "Expected six banks u_coef_w0..e2 and two stores, found\
    [dict keys $banks] and [dict keys $stores]"
}

# COLUMNS
# From the south each column holds the band, bank 0 facing down into it,
# bank 1 back to back with bank 0 facing up, the channel, and bank 2 facing
# down into the channel with its top at the core's north edge. Banks 0 and 1
# stand BANK_GAP apart: the banks draw metal and wells up to their edges.
set bank_master [[dict get $banks w0] getMaster]
set bank_width [expr { [$bank_master getWidth] / $micron }]
set bank_height [expr { [$bank_master getHeight] / $micron }]
set free_height [expr { $core_top - $core_bottom - 3 * $bank_height - $::env(BANK_GAP) }]
set bank0_y [snap [expr { $core_bottom + $free_height * $::env(BAND_SHARE) }] \
  $core_bottom $row_height up]
set bank1_y [format %.3f [expr { $bank0_y + $bank_height + $::env(BANK_GAP) }]]
set bank2_y [snap [expr { $core_top - $bank_height }] $core_bottom $row_height down]
set band [expr { $bank0_y - $core_bottom }]
set channel [expr { $bank2_y - $bank1_y - $bank_height }]
if { $band < 40 || $channel < 60 } {
  utl::error FLW 911 [format "Core too low for the columns: band %.1f um, channel %.1f um" \
    $band $channel]
}

set west_x [format %.3f $core_left]
set east_x [snap [expr { $core_right - $bank_width }] $core_left $site_width down]
foreach {column x} [list w $west_x e $east_x] {
  foreach {bank y orient} [list 0 $bank0_y R0 1 $bank1_y MX 2 $bank2_y R0] {
    place_macro -macro_name [[dict get $banks $column$bank] getName] \
      -location [list $x $y] -orientation $orient -exact
  }
}

# STORES
# Both stores stand upright with their pins facing east into the spine. The
# symbol store stands against the west column at the band's top. The ring
# store reaches down past the top of the channels, so it stands at the north
# edge in the middle of the spine, leaving both channel mouths open.
set store_master [[dict get $stores sym] getMaster]
set store_width [expr { [$store_master getHeight] / $micron }]
set store_height [expr { [$store_master getWidth] / $micron }]
set symbol_x [snap [expr { $west_x + $bank_width + $halo_x }] $core_left $site_width up]
place_macro -macro_name [[dict get $stores sym] getName] \
  -location [list $symbol_x $bank0_y] -orientation R90 -exact
set ring_x [snap [expr { ($west_x + $bank_width + $east_x - $store_width) / 2 }] \
  $core_left $site_width down]
set ring_y [snap [expr { $core_top - $store_height }] $core_bottom $row_height down]
place_macro -macro_name [[dict get $stores ring] getName] \
  -location [list $ring_x $ring_y] -orientation R90 -exact

puts [format "Columns: band %.2f um, channel %.2f um, spine %.2f um" $band $channel \
  [expr { $east_x - $west_x - $bank_width }]]
check_macros macro_place
