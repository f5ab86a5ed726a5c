# CLOCK ARRIVALS
# Late arrivals at the slow corner, from the source edge that each pin
# answers, one line a group: registers by clock and edge, the banks' and
# stores' clock pins against their read registers, the registers on port
# paths against their clock's mean, and the forwarded clocks against their
# data, all in functional clocking. ::clock_stage names the file.
set_case_analysis 0 [get_ports test_mode]
set report [open $::env(REPORTS_DIR)/clocks_$::clock_stage.txt w]

proc arrival_spread { pins offset } {
  set values {}
  foreach pin [concat {*}$pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      lappend values [expr { $arrival - $offset }]
    }
  }
  if { [llength $values] == 0 } {
    return [list 0 0 0 0]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [expr { $sum / [llength $values] }] [lindex $values end]]
}

proc arrival_line { channel label spread } {
  lassign $spread count low mean high
  puts $channel [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f" $label $count $low $mean $high [expr { $high - $low }]]
}

puts $report [format "%-44s %6s %8s %8s %8s %8s" group pins min mean max spread]

# REGISTERS BY CLOCK
set clock_means [dict create]
set clock_offsets [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {edge offset} [list rise 0 fall [expr { [get_property $clock period] / 2 }]] {
    set pins [all_registers -${edge}_clock $clock -clock_pins -edge_triggered]
    if { [llength $pins] == 0 } {
      continue
    }
    dict set clock_offsets $name,$edge $offset
    set spread [arrival_spread $pins $offset]
    dict set clock_means $name,$edge [lindex $spread 2]
    arrival_line $report "registers $name $edge" $spread
  }
}

# MEMORIES AND READ REGISTERS
foreach macro [get_cells -hierarchical -filter "is_memory==1 || ref_name=~RM_IHPSG13*"] {
  set name [get_full_name $macro]
  set short [lindex [split $name .] end-1]
  foreach clock_pin [get_pins -of_objects $macro -filter "is_clock==1 || name=~*_CLK"] {
    if { [string match *BIST* [get_name $clock_pin]] } {
      continue
    }
    arrival_line $report "$short [get_property $clock_pin name]" [arrival_spread $clock_pin 0]
  }
  set read_clocks {}
  foreach output [get_pins -of_objects $macro -filter "direction==output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set register [get_cells -of_objects $load]
      lappend read_clocks {*}[get_pins -of_objects $register -filter "is_clock==1"]
    }
  }
  if { [llength $read_clocks] > 0 } {
    arrival_line $report "$short read registers" [arrival_spread $read_clocks 0]
  }
}

# REGISTERS ON PORT PATHS
set launch [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]
set capture [get_fanout -from [all_inputs] -flat -endpoints_only -only_cells]
foreach {label cells} [list outputs $launch inputs $capture] {
  set on_path [dict create]
  foreach cell $cells {
    dict set on_path [get_full_name $cell] 1
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      if { ![dict exists $clock_means $name,$edge] } {
        continue
      }
      set pins [all_registers -${edge}_clock $clock -clock_pins -edge_triggered]
      set pins [lmap pin $pins { expr { [dict exists $on_path [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue] } }]
      if { [llength $pins] == 0 } {
        continue
      }
      lassign [arrival_spread $pins [dict get $clock_offsets $name,$edge]] count low mean high
      set mean_all [dict get $clock_means $name,$edge]
      puts $report [format "%-44s %6d %8.3f %8.3f %8.3f   from the clock's mean %+.3f %+.3f" \
        "$label $name $edge" $count $low $mean $high [expr { $low - $mean_all }] [expr { $high - $mean_all }]]
    }
  }
}

# FORWARDED CLOCKS
foreach {clock_port data_pattern} {ring_out_clk ring_out_* sym_out_clk sym_out_*} {
  set data [lmap port [get_ports $data_pattern] { expr { [get_name $port] eq $clock_port ? [continue] : $port } }]
  arrival_line $report "port $clock_port" [arrival_spread [get_ports $clock_port] 0]
  arrival_line $report "ports $data_pattern data" [arrival_spread $data 0]
}
close $report
unset_case_analysis [get_ports test_mode]
