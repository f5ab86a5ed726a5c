source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb $::env(MODE_SDC)

# TIMING AT PLACEMENT
# The slow corner with 5% on-chip variation and 0.35 ns of setup uncertainty,
# as the constraints give them, held here whatever they say. MODES pairs each
# mode with the level at which scan_en and test_mode are held, or - for free.
set_timing_derate -late 1.05
set_timing_derate -early 0.95
set_clock_uncertainty -setup 0.35 [all_clocks]
estimate_parasitics -placement
file mkdir $::env(PLACE_REPORTS)
set test_ports [get_ports {scan_en test_mode}]
set summary [open $::env(PLACE_REPORTS)/place_slack.tsv a]

foreach {mode level} $::env(MODES) {
  if { $level != "-" } {
    set_case_analysis $level $test_ports
  }
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $::env(PLACE_REPORTS)/place_setup_$mode.rpt
  report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -format end > $::env(PLACE_REPORTS)/place_endpoints_$mode.rpt
  set slack [format %.3f [sta::worst_slack -max]]
  utl::info FLW 960 "Worst setup slack at placement, $mode mode: $slack ns"
  puts $summary "$mode\t$slack"
}
close $summary
