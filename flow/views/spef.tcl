# Extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(VIEWS_DB)

# Extract once for every corner, since the ASAP7 rules hold a single process corner
log_cmd define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)

# Stop on a missing file, since write_spef only warns when nothing was extracted
foreach corner $::env(VIEWS_CORNERS) {
  set spef $::env(VIEWS_DIR)/alderney_ave_$corner.spef
  file delete $spef
  log_cmd write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "views: no parasitics written to $spef; is the database routed?"
  }
}
