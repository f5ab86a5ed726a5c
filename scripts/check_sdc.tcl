set netlist $::env(NETLIST)
set mode $::env(MODE)

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# DESIGN
read_verilog $netlist
link_design furth_chip
read_sdc constraints/$mode.sdc

# CHECKS
# Case analysis and the inferred gating checks take effect with the first timing update.
sta::worst_slack_cmd max

puts "\n== check_setup ($mode, slow corner, ideal clocks)"
check_setup -verbose

# OpenSTA lists a pin that only a set_max_delay times as unconstrained, a
# forwarded clock's port as an output without a delay, and an input that case
# analysis cuts off as one without a delay. Sign-off takes these as timed.
puts "\n== left open"
set open 0
set ends [concat [all_registers -data_pins] [all_registers -async_pins] [all_registers -clock_pins]]
foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} clock {0 0 0 1 0 0 0} endpoint {0 0 0 0 1 0 0} loop {0 0 0 0 0 1 0} generated_clock {0 0 0 0 0 0 1}} {
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            set port [get_ports -quiet $name]
            if {[llength $port] && [sta::is_clock_src [sta::get_port_pin [lindex $port 0]]]} continue
            if {$kind eq "input_delay" && [llength [find_timing_paths -from $port -path_delay max]]} continue
            if {$kind eq "input_delay"} {
                set reached [lmap end [find_timing_paths -from $port -path_delay max -unconstrained -group_path_count 1000] {
                    set pin [$end pin]
                    if {![$pin is_top_level_port] && [lsearch -exact $ends $pin] < 0} continue
                    set pin
                }]
                if {![llength $reached]} {
                    puts "reaches no register or output in this mode: $name"
                    continue
                }
            }
            if {$kind eq "endpoint" && ![llength $port] && [llength [find_timing_paths -to [get_pins $name] -path_delay max]]} continue
            puts "$kind: $name"
            incr open
        }
    }
}
puts "$open left open"

puts "\n== clocks"
report_clock_properties

puts "\n== worst setup paths"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3

puts "\n== worst hold paths"
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3

puts "\n== summary"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Before layout many wide nets, and every output pad into the board load, break a limit.
puts "max slew violations: [sta::max_slew_violation_count]"
puts "max capacitance violations: [sta::max_capacitance_violation_count]"
