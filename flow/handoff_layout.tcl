# VIEWS
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }

# LAYOUT AND CONSTRAINTS
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(LEF_VIEW)

# NETLISTS
# Fill, pad fillers, corners and bond pads hold no logic.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER PAD_SPACER COVER COVER_BUMP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST)

# CONSTRAINTS
write_sdc -digits 4 $::env(SDC_VIEW)
