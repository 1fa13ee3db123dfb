# Netlist, parasitics and constraints in OpenSTA

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# Read the cells of the corner and the netlist
set libraries [read [open $::env(VIEWS_LIBS)]]
foreach library $libraries {
  read_liberty $library
}
puts "views-load: [llength $libraries] cell libraries of the $corner corner"
read_verilog $views/alderney_ave.v
link_design alderney_ave
puts "views-load: netlist alderney_ave, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# Read the wires and the mode
read_spef $views/alderney_ave_$corner.spef
report_parasitic_annotation
read_sdc $views/alderney_ave_$mode.sdc
puts "views-load: $mode constraints, [llength [all_clocks]] clocks"

# Report worst setup and hold
puts "views-load: setup ($corner, $mode)"
report_checks -path_delay max -format end -group_path_count 5
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "views-load: hold ($corner, $mode)"
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -min -digits 1
report_tns -min -digits 1
