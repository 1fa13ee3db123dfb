# Abstract LEF

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(VIEWS_DB)
log_cmd write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/alderney_ave.lef
