# ECO figures

proc step_done {message} {
    set now [clock seconds]
    puts [format "eco: %s (%d s)" $message [expr {$now - $::step_start}]]
    set ::step_start $now
}

# Extract the routed layout and load the parasitics at every corner
# Extract in a session of its own, on a copy of the layout. In this session extract_parasitics
# rewrites the wires of every net (odb::orderWires) and drops the router's patch shapes, so V1
# lost its M2 end-cap over the whole die: run 25's ECO round left 42,502 V1.M2.EN.2 markers at
# sign-off, and a small test design showed the same from the extraction alone.
proc extract_routed {name} {
    set odb [file join $::env(OBJECTS_DIR) eco_$name.odb]
    set spef [file join $::env(OBJECTS_DIR) eco_$name.spef]
    set script [file join $::env(OBJECTS_DIR) eco_$name.tcl]
    log_cmd write_db $odb
    set channel [open $script w]
    puts $channel [list read_db $odb]
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $channel [list write_spef $spef]
    close $channel
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
        >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        log_cmd read_spef -corner $corner $spef
    }
    file delete $odb $spef $script
}

# Read the constraints with propagated clocks and the scan hops
proc read_flow_constraints {} {
    set ::clock_tree_built 1
    uplevel #0 {source $::env(ALDERNEY_SDC)}
    uplevel #0 {source [file join $::env(FLOW_DIR) scripts scan_paths.tcl]}
}

proc report_figures {when {routing_violations ""}} {
    foreach corner [sta::scenes] {
        set scene [sta::find_scene $corner]
        set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
        puts [format "eco: %s: %s setup %.1f ps (TNS %.2f ns), hold %.1f ps" $when $corner $setup $tns $hold]
    }
    puts [format "eco: %s: %d slew and %d capacitance violations" $when \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    if {$routing_violations ne ""} {
        puts "eco: $when: $routing_violations routing violations"
    }
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3
    report_check_types -max_slew -max_capacitance
}
