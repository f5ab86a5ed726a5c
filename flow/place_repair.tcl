# SETUP REPAIR AT PLACEMENT
# Aimed at the functional mode: held low, scan_en and test_mode keep out the
# scan paths, which the flow's constraints time at the functional period too
# but which only ever run at the scan clock. Detailed placement follows.
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# FANOUT
# Rebuffering can hang nine loads on one net of the scan_en tree, over the
# kit's fanout limit of 8, so the design rules are repaired once more.
repair_design
