# Port timing, flat or from the timing model

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set side $::env(COMPARE_SIDE)
set work $::env(COMPARE_DIR)

# Read the cells of the corner, which also give the driving cells
foreach library [read [open $::env(VIEWS_LIBS)]] {
  read_liberty $library
}

# Read the design, or the model in its wrapper
if {$side eq "flat"} {
  read_verilog $views/alderney_ave.v
  link_design alderney_ave
  read_spef $views/alderney_ave_$corner.spef
  read_sdc $views/alderney_ave_func.sdc
} else {
  read_liberty $views/alderney_ave_$corner.lib
  read_verilog $work/alderney_ave_top.v
  link_design alderney_ave_top
  read_sdc $work/model_func.sdc
}
puts "model-compare: $side, $corner corner, [llength [get_cells *]] instances"

# Interfaces: name, clock, port patterns
set interfaces {
  s_req_ host_clk {s_req_*}
  m_pkt_ core_clk {m_pkt_*}
  s_rsp_ core_clk {s_rsp_*}
  m_res_ core_clk {m_res_*}
  scan_host host_clk {scan_in* scan_out*}
  scan_core core_clk {scan_in* scan_out*}
}

# Time every port from its clock's edge at the clock port
foreach {name clock patterns} $interfaces {
  set ports [get_ports $patterns]

  # Chains 0 to 3 shift on host_clk, the rest on core_clk
  if {$name eq "scan_host"} {
    set ports [lmap port $ports {expr {[regexp {\[[0-3]\]$} [get_name $port]] ? $port : [continue]}}]
  } elseif {$name eq "scan_core"} {
    set ports [lmap port $ports {expr {[regexp {\[[0-3]\]$} [get_name $port]] ? [continue] : $port}}]
  }

  # Replace the budgets with a zero delay from the clock port
  set inputs [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
  set outputs [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
  dict set groups $name [list $clock $inputs $outputs]
  if {[llength $inputs]} {
    unset_input_delay $inputs
    set_input_delay 0 -clock [get_clocks $clock] $inputs
  }
  if {[llength $outputs]} {
    unset_output_delay $outputs
    set_output_delay 0 -clock [get_clocks $clock] $outputs
  }
}

proc worst_path {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  return [lindex $ends 0]
}

proc ui {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# Measure each interface
set csv [open $work/${side}_$corner.csv w]
puts $csv "interface,clock,measure,ps,port"
foreach {name group} $groups {
  lassign $group clock inputs outputs
  set clk [get_clocks $clock]
  set rows {}

  # Inputs: latest arrival that meets setup, earliest that meets hold
  if {[llength $inputs]} {
    set end [worst_path -from $inputs -to $clk -path_delay max]
    if {$end ne ""} {
      lappend rows input_setup [ui [$end slack]] [get_full_name [[[$end path] start_path] pin]]
    }
    set end [worst_path -from $inputs -to $clk -path_delay min]
    if {$end ne ""} {
      lappend rows input_hold [ui [expr {-[$end slack]}]] [get_full_name [[[$end path] start_path] pin]]
    }
  }

  # Outputs: latest and earliest clock to output
  if {[llength $outputs]} {
    set end [worst_path -from $clk -to $outputs -path_delay max]
    if {$end ne ""} {
      lappend rows output_max [ui [$end data_arrival_time]] [get_full_name [$end pin]]
    }
    set end [worst_path -from $clk -to $outputs -path_delay min]
    if {$end ne ""} {
      lappend rows output_min [ui [$end data_arrival_time]] [get_full_name [$end pin]]
    }
  }
  foreach {measure value port} $rows {
    puts $csv "$name,$clock,$measure,$value,$port"
    puts "model-compare: $side $corner $name $measure $value ps ($port)"
  }
}
close $csv
