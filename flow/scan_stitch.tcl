source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_1_place_gp_skip_io.odb 2_floorplan.sdc
source $::env(FLOW_SOURCE)/checks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr { double([$block getDbUnitsPerMicron]) }]

# PAD NETS
proc pad_pin { port pin } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  utl::error FLW 940 "Port $port has no pad"
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# A flop's domain is the clock mux, other gate or port at the root of its
# clock net, found through buffers, inverters and clock gates; an odd number
# of inverters on the way makes it a falling-edge flop.
proc clock_source { net } {
  set inverted 0
  while { 1 } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == {} } {
      set bterms [$net getBTerms]
      return [list [expr { $bterms == {} ? [$net getName] : [[lindex $bterms 0] getName] }] $inverted]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pins [lsort [lmap mterm [$master getMTerms] {
      expr { [$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName] }
    }]]
    if { [$master isPad] } {
      return [list [[[[$inst findITerm pad] getNet] getBTerms] getName] $inverted]
    } elseif { $pins == {A X} } {
      set net [[$inst findITerm A] getNet]
    } elseif { $pins == {A Y} } {
      set net [[$inst findITerm A] getNet]
      set inverted [expr { !$inverted }]
    } elseif { "GCLK" in $pins } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
}

# SCAN FLOPS
set flops {}
set sources [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] == "NULL" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![dict exists $sources $clock_net] } {
    dict set sources $clock_net [clock_source $clock_net]
  }
  lassign [dict get $sources $clock_net] root inverted
  set box [$inst getBBox]
  lappend flops [list $inst [expr { ([$box xMin] + [$box xMax]) / 2 / $micron }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 / $micron }] $root $inverted]
}
set domains [lsort -unique [lmap flop $flops { lrange $flop 3 4 }]]
utl::info FLW 941 "[llength $flops] scan flops in [llength $domains] clock domains and edges:\
  [join [lmap domain $domains { join $domain / }] {, }]"

# CHAINS BY LOCATION
# The domain with the most flops spreads over all chains, each taking a strip
# of the die from west to east in the order of its scan pads on the north
# edge. Every other domain goes whole to the chain whose strip lies nearest,
# one domain a chain while chains last, so that a chain crosses only between
# that domain and the main one, whose crossings the constraints bound. In a
# chain falling-edge flops come first, so that none follows a rising-edge
# one: the other domains' before the main domain's, then the main domain's
# rising-edge flops, and the other domains' last. The step from falling to
# rising edge thus lies in the main domain or crosses into it, and no chain
# steps from a link receiver's falling half into its own rising half, which
# in func would be timed in that clock's shortened low half. Each group runs
# down the west half of the strip and up the east half in bands, so the
# chain starts and ends near its pads.
proc serpentine { members middle band } {
  set west [lmap flop $members { expr { [lindex $flop 1] < $middle ? $flop : [continue] } }]
  set east [lmap flop $members { expr { [lindex $flop 1] >= $middle ? $flop : [continue] } }]
  set order {}
  foreach {half top_down} [list $west 1 $east 0] {
    set keyed {}
    foreach flop $half {
      lassign $flop inst x y
      set row [expr { int(floor(($top_down ? -$y : $y) / $band)) }]
      lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc is_first_stage { flop } {
  return [regexp {(^|[./])stage1_q(\[|\$|$)} [[lindex $flop 0] getName]]
}

set chain_count $::env(SCAN_CHAINS)
set roots [dict create]
foreach flop $flops {
  dict lappend roots [lindex $flop 3] $flop
}
set main [lindex [lsort -integer -index 1 -decreasing \
  [lmap {root members} $roots { list $root [llength $members] }]] 0 0]
set by_x [lsort -real -index 1 $flops]
set quota [expr { int(ceil([llength $flops] / double($chain_count))) }]
set centres {}
set chain_members {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend centres [lindex $by_x [expr { int(($chain + 0.5) * [llength $flops] / $chain_count) }] 1]
  lappend chain_members {}
}
set small_roots [lmap {root members} $roots { expr { $root eq $main ? [continue] : [list $root [llength $members]] } }]
foreach entry [lsort -integer -index 1 -decreasing $small_roots] {
  set members [dict get $roots [lindex $entry 0]]
  set centroid [expr { [tcl::mathop::+ {*}[lmap flop $members { lindex $flop 1 }]] / [llength $members] }]
  set choices {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set taken [llength [lsort -unique [lmap flop [lindex $chain_members $chain] { lindex $flop 3 }]]]
    lappend choices [list $chain $taken [expr { abs([lindex $centres $chain] - $centroid) }]]
  }
  set chain [lindex [lsort -integer -index 1 [lsort -real -index 2 $choices]] 0 0]
  lset chain_members $chain [concat [lindex $chain_members $chain] $members]
}
set main_flops [lsort -real -index 1 [dict get $roots $main]]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set take [expr { $chain == $chain_count - 1 ? [llength $main_flops]
                   : max(0, $quota - [llength [lindex $chain_members $chain]]) }]
  lset chain_members $chain [concat [lindex $chain_members $chain] [lrange $main_flops 0 [expr { $take - 1 }]]]
  set main_flops [lrange $main_flops $take end]
}

set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chain_members $chain]
  set xs [lmap flop $members { lindex $flop 1 }]
  set ys [lmap flop $members { lindex $flop 2 }]
  set middle [lindex [lsort -real $xs] [expr { [llength $xs] / 2 }]]
  set area [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                   * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set band [expr { max(10.0, sqrt(3.0 * $area / max(1, [llength $members]))) }]

  set domains [lsort -unique [lmap flop $members { lrange $flop 3 4 }]]
  set keyed [lmap domain $domains { list [expr { 1 - [lindex $domain 1] }] \
    [expr { ([lindex $domain 0] eq $main) == [lindex $domain 1] }] $domain }]
  set groups {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set domain [lindex $entry 2]
    set group [lmap flop $members { expr { [lrange $flop 3 4] == $domain ? $flop : [continue] } }]
    lappend groups [serpentine $group $middle $band]
  }

  # The chain must not end on a synchronizer's first stage: the last group
  # that has another flop goes last, with that flop at its end.
  for { set index [expr { [llength $groups] - 1 }] } { $index >= 0 } { incr index -1 } {
    set group [lindex $groups $index]
    set others [lsearch -all [lmap flop $group { is_first_stage $flop }] 0]
    if { $others != {} && [lindex $group 0 4] == [lindex $groups end 0 4] } {
      set keep [lindex $group [lindex $others end]]
      set group [concat [lreplace $group [lindex $others end] [lindex $others end]] [list $keep]]
      set groups [concat [lreplace $groups $index $index] [list $group]]
      break
    }
  }
  if { [is_first_stage [lindex $groups end end]] } {
    utl::error FLW 942 "Chain $chain can only end on a synchronizer's first stage"
  }
  lappend chains [concat {*}$groups]
}

# STITCH
# A lockup latch, open while the launching flop's clock is low, joins two
# domains of the same edge. From falling-edge to rising-edge flops half a
# period already lies between launch and capture, so no latch is needed.
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set tie_master [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIEHI_CELL_AND_PORT) 1]
set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "chain\tposition\tkind\tinstance\tclock\tedge"
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set data [net_of [pad_pin scan_in\[$chain\] p2c] scan_in_$chain]
  set previous {}
  set position 0
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y root inverted
    if { $previous != {} && [lindex $previous 4] == $inverted && [lindex $previous 3] != $root } {
      set source [lindex $previous 0]
      set name scan_lockup_${chain}_$position
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master scan_tie_${chain}_$position]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      [$tie findITerm $tie_port] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      set data [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $data
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$source getOrigin]
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
      }
      puts $report "$chain\t$position\tlockup\t$name\t[lindex $previous 3]\t[expr { [lindex $previous 4] ? {fall} : {rise} }]"
      incr lockups
    }
    [$inst findITerm SCD] connect $data
    set data [net_of [$inst findITerm Q] scan_${chain}_${position}_q]
    puts $report "$chain\t$position\tflop\t[string map {\\ {}} [$inst getName]]\t$root\t[expr { $inverted ? {fall} : {rise} }]"
    set previous $flop
    incr position
  }

  # The scan output pad leaves its tie cell for the chain's last flop.
  set output [pad_pin scan_out\[$chain\] c2p]
  set tied [$output getNet]
  $output disconnect
  $output connect $data
  if { $tied != "NULL" && [llength [$tied getITerms]] == 1 } {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbNet_destroy $tied
    odb::dbInst_destroy $tie
  }
  utl::info FLW 943 "Chain $chain: $position flops from scan_in\[$chain\] to scan_out\[$chain\]."
}
close $report
utl::info FLW 944 "$lockups lockup latches."

# SCAN ENABLE TREE
# Loads are split across their longer spread into full clusters of at most
# SCAN_ENABLE_FANOUT; each cluster gets a buffer at its centre, and the
# buffers are clustered again up to the pad.
proc clusters { sinks fanout } {
  set count [expr { int(ceil([llength $sinks] / double($fanout))) }]
  if { $count == 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr { round([llength $sorted] * ($count / 2) / double($count)) }]
  return [concat [clusters [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
            [clusters [lrange $sorted $half end] $fanout]]
}

set enable_pad [pad_pin scan_en p2c]
set enable [$enable_pad getNet]
set sinks {}
foreach iterm [$enable getITerms] {
  if { $iterm == $enable_pad } {
    continue
  }
  set box [[$iterm getInst] getBBox]
  lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set level 0
set buffers 0
while { [llength $sinks] > $::env(SCAN_ENABLE_FANOUT) } {
  set drivers {}
  foreach cluster [clusters $sinks $::env(SCAN_ENABLE_FANOUT)] {
    set name scan_en_${level}_[llength $drivers]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buf]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    set x [expr { round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / [llength $cluster]) }]
    set y [expr { round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / [llength $cluster]) }]
    foreach sink $cluster {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  foreach driver $drivers {
    [lindex $driver 0] connect $enable
  }
  incr buffers [llength $drivers]
  set sinks $drivers
  incr level
}
utl::info FLW 945 "scan_en tree: $buffers buffers on $level levels."

global_connect
check_endpoints stitch
check_supplies stitch -floorplanning

write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
write_def $::env(DEF_FILE)
