# View session setup

source $::env(SCRIPTS_DIR)/load.tcl

# Read the libraries of the corners in CORNERS
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

log_cmd read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the wires before the constraints, which place port delays at the mean clock arrival
if {$::env(VIEWS_ROUTED)} {
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(VIEWS_DIR)/alderney_ave_$corner.spef
  }
} else {
  log_cmd estimate_parasitics -placement
}

# Let the constraints propagate the clocks once the tree is built
if {$::env(VIEWS_TREE)} {
  set ::clock_tree_built 1
}
log_cmd read_sdc $::env(VIEWS_SDC)
