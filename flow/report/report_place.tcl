# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Summarize setup at the slow corner and hold at the fast corner
report_worst_slack -max
report_tns
report_worst_slack -min

# Show the worst setup paths by endpoint group
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -corner slow

# Show hold on the macro inputs at the fast corner
set macro_pins {}
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    lappend macro_pins $pin
  }
}
report_checks -path_delay min -to $macro_pins -group_path_count 5 -format end -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
