# Placement settings

export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Place without the timing- and routability-driven loops to keep CI near 15 minutes: at
# 150,000 cells they made global placement take 28 minutes, against 2.5 without them.
# Timing is repaired after the clock tree instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/soften_channels.tcl
# Stitch scan chains by location and build buffer trees for nets of many loads
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
