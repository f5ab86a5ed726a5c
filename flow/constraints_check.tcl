source $::env(FLOW_SOURCE)/checks.tcl
check_constraints_match $::env(RESULTS_DIR)/1_2_yosys.sdc
