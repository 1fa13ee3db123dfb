# Hold endpoints that hold repair leaves
#
# repair_timing -hold can stop with a few endpoints still short (RSZ-0064). On run 23's tree
# it spent its last 5,000 iterations on u_scatter.valid_sampled, the s_rsp_valid capture
# register, and ended at -76.7 ps there: the port's input buffer also drives a path with
# 28 ps of setup slack, and the resizer did not split that net. Each endpoint still short
# here gets hold cells of its own in front of its data pin, one a round, while its setup
# slack allows. Times are in the constraints' unit (ps).

proc hold_mend {margin setup_reserve {rounds 12}} {
    set cell HB4xp67_ASAP7_75t_L
    if {[get_lib_cells $cell] eq ""} {
        error "hold_mend: no cell $cell"
    }
    set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    unset_dont_use $hold_cells
    set added 0
    set index [llength [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match hold_mend_* [$inst getName]] ? $inst : [continue]}
    }]]
    for {set round 1} {$round <= $rounds} {incr round} {
        # Read every short endpoint first: a netlist edit or a new search frees the paths found
        set short {}
        set seen [dict create]
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 \
                -endpoint_path_count 1 -sort_by_slack] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {![dict exists $seen $name]} {
                dict set seen $name 1
                lappend short [list $name [get_property $path slack]]
            }
        }
        # A setup query searches again, which also frees the paths: ask only now
        set mended 0
        foreach item $short {
            lassign $item name hold
            set setup [get_property [get_pins $name] slack_max]
            if {$setup < $setup_reserve} {
                puts [format "hold_mend: %s at %.1f ps keeps it, setup slack %.1f ps" $name $hold $setup]
                continue
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
                -buffer_name hold_mend_$index -net_name hold_mend_net_$index
            puts [format "hold_mend: round %d, %s at %.1f ps (setup %.1f ps): hold_mend_%d" \
                $round $name $hold $setup $index]
            incr index
            incr mended
        }
        if {!$mended} {
            break
        }
        incr added $mended
    }
    set_dont_use $hold_cells
    puts "hold_mend: $added hold cells added"
    return $added
}
