# Timing model of one corner

if {[llength $::env(CORNERS)] != 1} {
  error "views: write a timing model with exactly one corner loaded, not $::env(CORNERS)"
}
source [file join [file dirname [file normalize [info script]]] load.tcl]

# Keep source latency out of the model, as the ORFS abstract step does
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
log_cmd write_timing_model -library_name alderney_ave_$corner -cell_name alderney_ave \
  $::env(VIEWS_DIR)/alderney_ave_$corner.lib
