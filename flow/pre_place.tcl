# CELLS PLACED BY HAND
source $::env(FLOW_SOURCE)/read_registers.tcl
source $::env(FLOW_SOURCE)/output_registers.tcl
