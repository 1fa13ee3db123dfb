# Routing settings

# Route signals on M2 to M7 and clocks on M4 to M7; the technology has no M8 or M9
# (layer adjustments in the generated fastroute.tcl).

# Repair antennas after global routing (up to five rounds); detailed routing's settings are
# in drt.mk
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Route once, without the repair loop of the global router. In run 15 its repair on global-route
# parasitics took 48 minutes, and the incremental reroute after it had not ended after 90 more on
# this congested design, so that stage was stopped. Setup and hold after routing are therefore
# what the repair after the tree leaves, until an ECO on the routed design repairs them.
export SKIP_INCREMENTAL_REPAIR = 1

# Repair slew and capacitance before routing, in the first session after the scan reorder
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_grt.tcl

# Detailed routing has a stage key of its own (flow.mk), so its settings live apart
include $(FLOW_DIR)/stages/drt.mk
