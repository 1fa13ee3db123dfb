# Scan netlist

source $::env(SCRIPTS_DIR)/load.tcl

# Load Liberty too, since a master without a Liberty cell counts as physical only
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(VIEWS_DB)

log_cmd write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_DIR)/alderney_ave.v
