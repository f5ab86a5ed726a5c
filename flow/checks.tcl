proc check_constraints_match { sdc } {
  utl::redirectStringBegin
  read_sdc $sdc
  set messages [utl::redirectStringEnd]
  set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
  if { $unmatched != {} } {
    utl::error FLW 901 "Constraints that match nothing in $sdc:\n[join $unmatched \n]"
  }
}

# An endpoint that check_setup lists counts as open unless a path exception
# such as set_max_delay times it, or it is the port that a clock leaves by.
proc check_endpoints { stage } {
  set report $::env(REPORTS_DIR)/unconstrained_$stage.rpt
  file mkdir $::env(REPORTS_DIR)
  check_setup -verbose -unconstrained_endpoints > $report
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set open {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if { ![regexp {^\s+(\S+)$} $line -> endpoint] || $endpoint in $sources } {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $endpoint]
    set pin [get_pins -quiet $pattern]
    if { $pin == {} } {
      set pin [get_ports -quiet $pattern]
    }
    if { $pin == {} || [find_timing_paths -to $pin -path_delay max] == {} } {
      lappend open $endpoint
    }
  }
  close $stream
  if { $open != {} } {
    utl::error FLW 902 "[llength $open] unconstrained endpoints at $stage, see $report:\n[join [lrange $open 0 20] \n]"
  }
}

proc check_macros { stage } {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros [lmap inst [$block getInsts] {
    expr { [[$inst getMaster] isBlock] ? $inst : [continue] }
  }]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      lappend faults "$name is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if { $x % $grid || $y % $grid } {
      lappend faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set master [$inst getMaster]
    if { $orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90] } {
      lappend faults "$name may not turn to $orient"
    }
    foreach other $macros {
      if { $other == $inst || [string compare [$other getName] $name] < 0 } {
        continue
      }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if { $faults != {} } {
    utl::error FLW 903 "Illegal macros at $stage:\n[join $faults \n]"
  }
  utl::info FLW 904 "[llength $macros] macros legal at $stage."
}

proc check_supplies { stage args } {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { $open != {} } {
    utl::error FLW 905 "[llength $open] unconnected supply pins at $stage:\n[join [lrange $open 0 20] \n]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
  utl::info FLW 906 "Supply pins and grid connected at $stage."
}
