# TIMING SUMMARY
# Worst slacks, every endpoint of each group, and the clock arrivals, into
# files named by ::clock_stage.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
  -digits 3 > $::env(REPORTS_DIR)/${::clock_stage}_setup_ends.txt
report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 -format end \
  -digits 3 > $::env(REPORTS_DIR)/${::clock_stage}_hold_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/${::clock_stage}_setup_paths.txt
source $::env(FLOW_SOURCE)/clock_report.tcl
