# Constraints of one mode

source [file join [file dirname [file normalize [info script]]] load.tcl]
log_cmd write_sdc -no_timestamp $::env(VIEWS_DIR)/alderney_ave_$::env(VIEWS_MODE).sdc
