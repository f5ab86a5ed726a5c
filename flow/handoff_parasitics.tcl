# LAYOUT
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# PARASITICS
# The rules are nominal only. Sign-off scales their capacitance for max and
# min RC, and so does this corner's factor; resistance stays nominal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor 1.0 -cc_factor $::env(CAP_SCALE) -gndc_factor $::env(CAP_SCALE)
write_spef $::env(SPEF_FILE)
