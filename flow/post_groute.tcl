# TIMING ON GLOBAL ROUTES
set ::clock_stage groute
source $::env(FLOW_SOURCE)/timing_report.tcl
