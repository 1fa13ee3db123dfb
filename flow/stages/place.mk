# Placement settings

# Run 12's routed layout (runs/img/final_all.jpg) left the east fifth of the core and the west
# corners empty while its detailed routing left 35,107 violations, densest inside the logic band
# (M2 end-of-line keep-out, M3 corner and metal spacing: pin access between crowded cells).
# A lower target spreads the cells into the free area: 0.62 / 0.52 is about a fifth more area.
export PLACE_DENSITY = 0.52
export SETUP_SLACK_MARGIN = 0

# Hold margin over the 8 ps of uncertainty. A scan hop between two flops of one clock leaf has
# about 10 ps of hold slack at the fast corner (clock to QN 30 ps, SI hold up to 12 ps), so the
# 20 ps of run 13 put a buffer on nearly every hop: 13,983 of its 23,495 hold buffers drove an SI pin.
export HOLD_SLACK_MARGIN = 5

# Repair slew and capacitance with a fifth in hand. Repair before routing reads wires estimated
# from placement; run 23 ended repair_design with no slew miss before global routing and then
# had 483 pins over the 320 ps limit at SS on the routed wires, the worst at 404 ps (26% over),
# among them clock gates' SE pins on leaf nets of the scan_en tree. The margin applies to every
# repair_design of the flow: placement, the tree, ahead of global routing and the ECO round.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Keep a site free beside every cell, so that the router can reach the pins of crowded cells
# (M2 end-of-line keep-out was the largest class of run 13's routing markers)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Timing- and routability-driven global placement. At 150,000 cells they made global
# placement take 28 minutes against 2.5, so a quick placement (FLOW_QUICK_PLACE=1) leaves
# them out; continuous integration uses it.
ifeq ($(FLOW_QUICK_PLACE),1)
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
else
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
endif

export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/soften_channels.tcl
# Stitch scan chains by location and build buffer trees for nets of many loads
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
