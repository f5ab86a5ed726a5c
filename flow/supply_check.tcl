source $::env(FLOW_SOURCE)/checks.tcl
check_macros pdn
check_supplies pdn -floorplanning
