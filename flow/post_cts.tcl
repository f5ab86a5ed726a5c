# TIMING BEHIND THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that the tree stands.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# The placement's constraints still hold the stand-in latency of the
# forwarded clocks, which reading them again does not take away.
unset_clock_latency -source [get_clocks {ring_out_clk sym_out_clk}]

# SCAN ENABLE
# The flow leaves scan_en free so that shift paths get hold repair. Its setup
# into the falling-edge flops at the functional period belongs to no mode
# (shift runs at 40 ns) and no layout meets it, so only hold is repaired.
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
set ::clock_stage tree
source $::env(FLOW_SOURCE)/clock_report.tcl

# PORT REGISTERS OF THE LINK CLOCKS
# The input pad rises in about 0.13 ns and falls in about 1.15 ns at the slow
# corner, so the falling-edge half of each receiver is clocked about 1.1 ns
# after its rising half. Sign-off holds the port registers, all on the rising
# edge, within 0.5 ns of the mean over both halves: leaves that carry port
# registers too far ahead of it get one buffer more, until they are within
# PORT_REGISTER_SPREAD at each corner. The ring's slow falling edge puts
# its falling half about 1.7 ns after its rising half at the slow corner,
# so the ring's port registers need several rounds.
# The mean is sign-off's: each register's active edge midway between early
# and late, one corner at a time, lockup latches counted, memories left out.
# A pin's latest rise over both corners counts the store's B_CLK, clocked
# inverted, 5.7 ns early and takes the mean 0.07 ns down.
set_case_analysis 0 [get_ports test_mode]
set captured [dict create]
foreach register [get_fanout -from [all_inputs] -flat -endpoints_only -only_cells] {
  dict set captured [get_full_name $register] 1
}

proc port_register_latencies { clock } {
  set name [get_name $clock]
  set half [expr { [get_property $clock period] / 2 }]
  set latency [dict create]
  foreach {edge mark offset} [list rise {\^} 0 fall v $half] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { 1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }] } {
        continue
      }
      foreach scene [sta::scenes] {
        with_output_to_variable text [list report_arrival -scene [$scene name] -digits 6 $pin]
        set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $name $mark]
        if { ![regexp $pattern $text -> rise_early rise_late fall_early fall_late] } {
          continue
        }
        set side [expr { [string is double -strict $rise_early] ? "rise" : "fall" }]
        set early [set ${side}_early]
        set late [set ${side}_late]
        if { [string is double -strict $early] } {
          dict set latency [$scene name] $pin [expr { ($early + $late) / 2 - $offset }]
        }
      }
    }
  }
  return $latency
}

set added 0
foreach clock [get_clocks {ring_in_clk sym_in_clk}] {
  for { set round 1 } { $round <= $::env(PORT_REGISTER_ROUNDS) } { incr round } {
    set leaves [dict create]
    set means {}
    dict for {scene latency} [port_register_latencies $clock] {
      set mean [expr { [tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency] }]
      lappend means [format %.3f $mean]
      dict for {pin time} $latency {
        set register [get_full_name [get_cells -of_objects $pin]]
        if { [dict exists $captured $register] && $mean - $time > $::env(PORT_REGISTER_SPREAD) } {
          dict set leaves [get_full_name [get_nets -of_objects $pin]] $pin 1
        }
      }
    }
    if { [dict size $leaves] == 0 } {
      break
    }
    dict for {net pins} $leaves {
      set buffer [insert_buffer -buffer_cell $::env(PORT_REGISTER_BUFFER) -load_pins [dict keys $pins] \
        -buffer_name clock_port -net_name clock_port]
      set_dont_touch $buffer
      incr added
    }
    estimate_parasitics -placement
    utl::info FLW 990 "[get_name $clock] round $round: means [join $means {, }] ns,\
 [dict size $leaves] leaves of port registers delayed."
  }
}
unset_case_analysis [get_ports test_mode]
utl::info FLW 991 "$added buffers added before port registers."

# RECEIVE CLOCK BRANCH
# With PORT_REGISTER_BRANCH at 1 the port registers of each link leave the
# tree for buffers of their own, at most eight registers each, driven from
# the clock mux's output. Their clock then arrives earlier than the tree's,
# which asks for fewer hold cells on the inputs at the fast corner
# (specification, Capture clock and port registers).
if { $::env(PORT_REGISTER_BRANCH) } {
  set block [ord::get_db_block]
  set branch_master [[ord::get_db] findMaster $::env(PORT_REGISTER_BUFFER_BRANCH)]
  set branches 0
  foreach {clock mux} {ring_in_clk u_core.u_ring_clock_mux.u_cell sym_in_clk u_core.u_sym_clock_mux.u_cell} {
    set root [[[$block findInst $mux] findITerm X] getNet]
    set registers {}
    # A port register's D pin has a path from a data or frame pin of its link.
    set link_ports [get_ports [expr { $clock eq "ring_in_clk" ? {ring_in_data[*] ring_in_frame} : {sym_in_data[*] sym_in_frame} }]]
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      if { [llength $data] != 1 } {
        continue
      }
      set starts [lmap start [get_fanin -to $data -startpoints_only -flat] { get_full_name $start }]
      if { [llength [lmap port $link_ports { expr { [get_full_name $port] in $starts ? 1 : [continue] } }]] } {
        set inst [$block findInst [get_full_name $cell]]
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        lappend registers [list $inst $x $y]
      }
    }
    if { [llength $registers] == 0 } {
      utl::error FLW 992 "No port registers of $clock."
    }
    set order [lsort -integer -index 2 [lsort -integer -index 1 $registers]]
    set groups [expr { ([llength $order] + 7) / 8 }]
    set size [expr { ([llength $order] + $groups - 1) / $groups }]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $order [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
      set x [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] }]
      set y [expr { [tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members] }]
      set name "port_branch_${clock}_$group"
      set buffer [odb::dbInst_create $block $branch_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
      foreach member $members {
        set clock_pin [[lindex $member 0] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
      }
      set_dont_touch [get_cells $name]
      incr branches
    }
  }
  estimate_parasitics -placement
  utl::info FLW 993 "$branches branch buffers clock the link port registers from their clock muxes."
}

# FORWARDED RING CLOCK
# The shaper behind the ring's forwarded-clock gate delays the clock's
# rising edge, and the stagger would put as much delay, at the slow corner
# more, on every ring output. The gate therefore takes clk from
# RING_FORWARD_LEVELS tree buffers higher up, so that the edge leaves the
# gate about that much earlier (specification, Clock's low half).
if { $::env(RING_FORWARD_LEVELS) > 0 } {
  set block [ord::get_db_block]
  set gate_clock [[$block findInst u_core.u_ring_tx.u_clock_gate.u_cell] findITerm CLK]
  set net [$gate_clock getNet]
  for { set level 0 } { $level < $::env(RING_FORWARD_LEVELS) } { incr level } {
    set driver [[$net getFirstOutput] getInst]
    if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      utl::error FLW 997 "[$driver getName] above the ring clock gate is no tree buffer."
    }
    set net [[$driver findITerm A] getNet]
  }
  $gate_clock disconnect
  $gate_clock connect $net
  estimate_parasitics -placement
  utl::info FLW 998 "The ring clock gate takes clk from [$net getName], $::env(RING_FORWARD_LEVELS) tree buffers up."
}

# RING RECEIVERS' CAPTURE CLOCK
# The ring inputs arrive with the slow falling edges of the upstream chip's
# output stage, and the input pad's fall delay grows with the edge, so the
# whole ring_in_clk domain is clocked RING_CAPTURE_DELAY later at the slow
# corner, to the nearest cell (specification, Receivers). The delay cells
# stand between the pad's tree and the clock mux's functional input, so
# shift mode, where clk comes through the mux's other input, keeps its
# hold at the ring inputs.
proc clock_mux_input { block pad } {
  set net [[[$block findInst $pad] findITerm p2c] getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set next {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst findITerm A0] ne "NULL" && [$inst findITerm S] ne "NULL" } {
        return "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      set output [$inst findITerm X]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL" } {
        set next [$output getNet]
      }
    }
    if { $next eq "" } {
      break
    }
    set net $next
  }
  utl::error FLW 988 "No clock mux behind $pad."
}

proc clock_arrival { clock pin scene } {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if { ![regexp [format {\(%s \^\) r \S+:(\S+)} $clock] $text -> late] || ![string is double -strict $late] } {
    utl::error FLW 987 "No $clock arrival at $pin in scene $scene: $text"
  }
  return $late
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# A clock shaper may stand between the pad and the mux: the walk runs only for a capture delay.
if { $::env(RING_CAPTURE_DELAY) > 0 } {
  set mux_input [clock_mux_input $block u_pad_ring_in_clk]
  set slow_scene [lsearch -inline -glob [lmap scene [sta::scenes] { $scene name }] *slow*]
  set start [clock_arrival ring_in_clk [get_pins $mux_input] $slow_scene]
  set capture_cells 0
  set smallest [tcl::mathfunc::min {*}[lmap entry $::env(RING_CAPTURE_CELLS) { lindex [split $entry :] 1 }]]
  while { 1 } {
    set missing [expr { $::env(RING_CAPTURE_DELAY) - ([clock_arrival ring_in_clk [get_pins $mux_input] $slow_scene] - $start) }]
    if { $missing < $smallest / 2 } {
      break
    }
    if { $capture_cells >= 3 } {
      utl::error FLW 986 "Three cells did not delay ring_in_clk by $::env(RING_CAPTURE_DELAY) ns."
    }

    # The cell nearest to what is missing
    set best {}
    foreach entry $::env(RING_CAPTURE_CELLS) {
      lassign [split $entry :] cell delay
      if { $best eq "" || abs($missing - $delay) < abs($missing - [lindex $best 1]) } {
        set best [list $cell $delay]
      }
    }
    lassign [[sta::sta_to_db_pin [get_pins $mux_input]] getAvgXY] found x y
    set inst [insert_buffer -buffer_cell [lindex $best 0] -load_pins [get_pins $mux_input] \
      -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
      -buffer_name ring_capture -net_name ring_capture]
    set_dont_touch $inst
    incr capture_cells
    estimate_parasitics -placement
  }
  utl::info FLW 989 [format "ring_in_clk delayed %.3f ns at %s by %d cells before %s." \
    [expr { [clock_arrival ring_in_clk [get_pins $mux_input] $slow_scene] - $start }] $slow_scene $capture_cells $mux_input]
}

# REPAIR AT BOTH CORNERS
# With both corners in one session the forwarded clocks' latency mixes them,
# so the repair would delay the link outputs to twice the hold they need:
# it leaves them to the routed repair's stagger, and sign-off times them one
# corner at a time.
set_false_path -hold -to [get_ports {ring_out_data[*] ring_out_frame sym_out_data[*] sym_out_frame}]
repair_timing_helper
detailed_placement
estimate_parasitics -placement

set ::clock_stage repaired
source $::env(FLOW_SOURCE)/timing_report.tcl
