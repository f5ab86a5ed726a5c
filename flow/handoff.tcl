# VIEWS OF ONE CORNER
# Only one corner may be loaded: with several, the fast view would take the
# slow clock-to-output and hide hold misses.
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }

# LAYOUT AND CONSTRAINTS
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# Read after the constraints, or their output loads are timed wrongly.
read_spef $::env(SPEF_FILE)

# TIMING SUMMARY
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING VIEW
write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIB_VIEW)
