# READ REGISTERS
# Each A_DOUT pin of a bank drives one read register, which gets what is left
# of the period after the access: about 1.3 ns at the slow corner. So every
# read register stands in front of its pin in the two rows just past the
# halo, alternating by pin order, and stays there.
set block [ord::get_db_block]
lassign $::env(MACRO_HALO) halo_x halo_y
set micron [$block getDbUnitsPerMicron]
set halo [expr { round($halo_y * $micron) }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set placed 0
foreach bank [$block getInsts] {
  if { ![[$bank getMaster] isBlock] || ![regexp {u_coef_[we][0-2]} [$bank getName]] } {
    continue
  }
  set box [$bank getBBox]
  set facing_up [expr { [$bank getOrient] eq "MX" }]

  # ROWS IN FRONT OF THE PINS
  # The two nearest row heights past the halo, each by its widest piece under
  # the bank.
  set pieces [dict create]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set overlap [expr { min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin]) }]
    if { $overlap <= 0 } {
      continue
    }
    if { $facing_up && [$row_box yMin] >= [$box yMax] + $halo } {
      set distance [expr { [$row_box yMin] - [$box yMax] }]
    } elseif { !$facing_up && [$row_box yMax] <= [$box yMin] - $halo } {
      set distance [expr { [$box yMin] - [$row_box yMax] }]
    } else {
      continue
    }
    if { ![dict exists $pieces $distance] || [lindex [dict get $pieces $distance] 0] < $overlap } {
      dict set pieces $distance [list $overlap $row]
    }
  }
  set front [lmap distance [lrange [lsort -integer [dict keys $pieces]] 0 1] {
    lindex [dict get $pieces $distance] 1
  }]

  # REGISTERS BY PIN
  set registers {}
  foreach iterm [$bank getITerms] {
    if { ![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {
      expr { $load != $iterm && [[$load getMTerm] getName] eq "D" ? [$load getInst] : [continue] }
    }]
    if { [llength $loads] == 1 } {
      set pin [$iterm getBBox]
      lappend registers [list [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [lindex $loads 0]]
    }
  }

  set ends [dict create]
  set index 0
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x register
    set row [lindex $front [expr { $index % 2 }]]
    set origin [[$row getBBox] xMin]
    set width [[$register getMaster] getWidth]
    set x [expr { $origin + (($pin_x - $width / 2 - $origin) / $site_width) * $site_width }]
    set x [expr { min(max($x, $origin), [[$row getBBox] xMax] - $width) }]
    if { [dict exists $ends $row] && $x < [dict get $ends $row] } {
      set x [dict get $ends $row]
    }
    dict set ends $row [expr { $x + $width }]
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    incr placed
    incr index
  }
}
utl::info FLW 950 "$placed read registers placed in front of their bank pins."
