lassign $argv rtl_dir out_dir lanes threads view
set_thread_count $threads

# LIBRARIES
# Macros come last, since the first library sets the units.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wires come from the library's wire load model,
# which more than doubles the estimate.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# CELLS
# Pads would otherwise serve as buffers. Clock gates, latches and scan flops
# come only from the RTL or from layout, and delay cells only from hold repair.
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Keep every register of the RTL under its name and polarity, so that the
# equivalence check and sign-off's RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
if {$view eq "units"} {
    set_keep_hierarchy -all
}
read_rtl -top furth_chip -parameter LANES=$lanes [lsort [glob $rtl_dir/*.sv]]
link_design

# Kit cells that the RTL places stay as placed, an always-open clock gate too.
set placed [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad* || ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_* || ref_name =~ sg13g2_inv_* || ref_name =~ sg13g2_nand4_* || ref_name =~ sg13g2_nor4_*}]
set_dont_touch $placed

read_sdc constraints/flow.sdc

# BUILD
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# NETLIST
if {$view eq "flat"} {
    write_netlist -flat $out_dir/furth_chip.v
} else {
    write_netlist $out_dir/furth_chip.v
}
