# Floorplan settings

# Core of 4:1 with cells after synthesis and scan plus macros at 48%, from flow/outline.py
export CORE_AREA = 2.16 2.16 594.000 150.120
export DIE_AREA = 0 0 596.160 152.280

# Remove the synthesis buffers instead of repairing timing on wire loads, which took 13 minutes
export REMOVE_ABC_BUFFERS = 1

export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/channels.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Skip the per-stage metric reports: at 160,000 cells the floorplan's report alone ran over 4 minutes.
export SKIP_REPORT_METRICS = 1
