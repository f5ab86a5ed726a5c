# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# VOLTAGE DOMAIN
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring and straps on the two top metals carry the current from the pads;
# Metal1 rails join the straps through via stacks.
# The ring's two lines stand 5 um apart: beside a TopMetal2 line wider than
# 5 um, over a parallel run of more than 50 um, the kit's least space is 5 um
# (its rule TM2.bR and the spacing table of the technology LEF). The offset of
# 13.5 um keeps the ring's TopMetal2 sides 5 um or more from the supply pins
# of the pads next to the die's corners, so that each pad strap runs straight
# from its pin: the grid generator moves a strap that would overlap a ring side
# of its own net, and the moved strap can then stand closer than 5 um to the
# pad's other strap. make check-wide-space holds the GDS to the rule.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 13.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# BANK GRID
# The banks' supply pins run upright on Metal4: VSS! over the full height,
# VDD! only over the 39 um periphery at the pin edge and VDDARRAY! above it.
# A 30 um pitch with the first VDD stripe 25 um up puts a VDD stripe over
# the periphery of a bank in R0 and in MX alike.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist \
  -starts_with POWER -halo 2.0
add_pdn_stripe -grid banks -layer Metal5 -width 2.5 -pitch 30.0 -spacing 12.5 -offset 25.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# STORE GRID
# The stores stand turned, so their Metal4 pins lie across and the upright
# TopMetal1 meets them directly through the via stack.
define_pdn_grid -name stores -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -starts_with POWER -halo 2.0
add_pdn_stripe -grid stores -layer TopMetal1 -width 3.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid stores -layers {Metal4 TopMetal1}
add_pdn_connect -grid stores -layers {TopMetal1 TopMetal2}
