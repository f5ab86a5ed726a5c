# FIRST GLOBAL PLACEMENT
# With every port fixed on its pad the flow skips this step, but the scan
# stitch orders the chains by the places it gives.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
