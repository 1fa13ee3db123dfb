# Slew and capacitance repair ahead of global routing

# The scan reorder after the tree rewires every chain, and repair_design must run in a session
# of its own after it (cts.mk), so the last slew and capacitance repair comes here.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
log_cmd estimate_parasitics -placement
repair_design_helper

# Hold cells for the endpoints that hold repair after the tree left short
source [file join $::env(FLOW_DIR) scripts hold_mend.tcl]
hold_mend 0 60

# Legalize the new buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
check_placement

# Give the global router more of M4 to M7 than the floorplan's setting. With the grid rebuilt for
# IR drop (a VSS strap on M6 along each core edge, two more M7 straps beside each fed one), run 17
# ended its 30 rounds with 98 overflowing gcells, 81 of them on M4 and M6 at x 400 to 440 um along
# the south edge, where the s_rsp_ bus enters. M2 and M3 keep their margins for pin access.
log_cmd set_global_routing_layer_adjustment M4 0.15
log_cmd set_global_routing_layer_adjustment M5 0.20
log_cmd set_global_routing_layer_adjustment M6 0.15
log_cmd set_global_routing_layer_adjustment M7 0.20
