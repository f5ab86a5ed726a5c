# OUTPUT STAGE
# Each output of the two links leaves from a register in the free rows
# nearest its pad, and a strong buffer beside the register drives the wire to
# the pad's c2p pin. The forwarded clocks' gates stand in front of their pads
# in the same way, each with its own buffer. The cells stay where they are
# put; the routed repair later adds the stagger cells between register and
# buffer.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The cell behind a pad: back through buffers, inverters and the forwarded
# clock's shaper to a flop or a clock gate.
proc stage_cell { iterm } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(buf|inv|nand4|nor4)_} $master] } {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# FREE SITES
# Every cell already fixed (the read registers) blocks its sites.
set taken [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] && [$inst isFixed] } {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc is_free { taken y x_min x_max } {
  if { ![dict exists $taken $y] } {
    return 1
  }
  foreach span [dict get $taken $y] {
    if { $x_min < [lindex $span 1] && $x_max > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# Nearest free place for WIDTH in any row, counted from the pad's pin.
proc nearest_place { block taken target width site_width } {
  lassign $target target_x target_y
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] - [$box xMin] < $width } {
      continue
    }
    set y [$box yMin]
    set origin [$box xMin]
    set first [expr { $origin + (($target_x - $width / 2 - $origin) / $site_width) * $site_width }]
    set first [expr { min(max($first, $origin), [$box xMax] - $width) }]
    set dy [expr { abs($target_y - ($y + [$box yMax]) / 2) }]
    for { set step 0 } { $step < 200 } { incr step } {
      set found {}
      foreach x [list [expr { $first + $step * $site_width }] [expr { $first - $step * $site_width }]] {
        if { $x >= $origin && $x + $width <= [$box xMax] && [is_free $taken $y $x [expr { $x + $width }]] } {
          set found $x
          break
        }
      }
      if { $found ne "" } {
        break
      }
    }
    if { $found eq "" } {
      continue
    }
    set distance [expr { abs($target_x - ($found + $width / 2)) + $dy }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $row $found]
    }
  }
  return $best
}

proc place_cell { block inst row x } {
  upvar taken taken
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr { $x + [[$inst getMaster] getWidth] }]]
}

# REGISTERS, BUFFERS AND GATES
set registers 0
set buffers 0
set gates 0
set port_names {}
foreach bterm [$block getBTerms] {
  foreach pattern $::env(OUTPUT_STAGE_PORTS) {
    if { [string match $pattern [$bterm getName]] } {
      lappend port_names [$bterm getName]
      break
    }
  }
}
foreach port_name [lsort -dictionary $port_names] {
  set pad [$block findInst "u_pad_[string map {[ _ ] {}} $port_name]"]
  if { $pad eq "NULL" } {
    utl::error FLW 960 "No pad for output $port_name."
  }
  set c2p [$pad findITerm c2p]
  set target [pin_centre $c2p]
  set cell [stage_cell $c2p]
  if { $cell eq "NULL" } {
    utl::error FLW 961 "No register or clock gate behind $port_name."
  }
  set is_gate [string match sg13g2_*lgcp* [[$cell getMaster] getName]]

  lassign [nearest_place $block $taken $target [[$cell getMaster] getWidth] $site_width] distance row x
  if { $distance eq "" } {
    utl::error FLW 962 "No free row for the cell behind $port_name."
  }
  place_cell $block $cell $row $x
  if { $is_gate } {
    incr gates
  } else {
    incr registers
  }

  # The buffer takes the wire to the pad, for data and forwarded clock alike,
  # so that both pads see the same input slew; nothing may replace it.
  set buffer [insert_buffer -buffer_cell $::env(OUTPUT_DRIVE_CELL) -load_pins [get_pins [$pad getName]/c2p] \
    -buffer_name output_drive -net_name output_drive]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lassign [nearest_place $block $taken $target [[$buffer_inst getMaster] getWidth] $site_width] distance row x
  place_cell $block $buffer_inst $row $x
  set_dont_touch $buffer
  incr buffers
  utl::info FLW 964 [format "%s: %s %s, buffer %.1f um from its pad pin" $port_name \
    [expr { $is_gate ? "gate" : "register" }] [$cell getName] [expr { $distance / double($micron) }]]
}
utl::info FLW 965 "$registers output registers, $gates clock gates and $buffers pad buffers placed in front of their pads."
