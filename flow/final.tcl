source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_setup.odb 5_route.sdc
set_propagated_clock [all_clocks]
global_connect

# TIMING ON EXTRACTED WIRES
source $::env(FLOW_SOURCE)/corner_parasitics.tcl
read_corner_parasitics 6_final
set ::clock_stage final
source $::env(FLOW_SOURCE)/timing_report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/final_limits.txt
report_design_area

# FINAL LAYOUT
# Routing obstructions stay out of the DEF, which the GDS is streamed from.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_def $::env(DEF_FILE)
