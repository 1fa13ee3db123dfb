# Slew and capacitance repair ahead of global routing

# The scan reorder after the tree rewires every chain, and repair_design must run in a session
# of its own after it (cts.mk), so the last slew and capacitance repair comes here.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
log_cmd estimate_parasitics -placement
repair_design_helper

# Legalize the new buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
check_placement
