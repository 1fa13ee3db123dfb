# After the clock tree

set block [ord::get_db_block]

proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk the tree from a root net and collect its leaf nets, the nets that clock registers
proc tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } elseif {[string match SDF* [[$inst getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The net one tree level above, or NULL at the top of the tree
proc parent_net {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![tree_buffer $driver] || [string match clock_trunk_* [$driver getName]]} {
        return NULL
    }
    return [[$driver findITerm A] getNet]
}

# Report the spread of clock arrivals at the registers, gated and not, and at the SRAMs
proc report_arrivals {label pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    if {!$count} {
        puts "post_cts: $label: no clock pins"
        return
    }
    set low [lindex $arrivals [expr {$count / 100}]]
    set high [lindex $arrivals [expr {$count - 1 - $count / 100}]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts [format "post_cts: %s: %d clock pins, arrival %.1f to %.1f ps, 1%% to 99%% %.1f to %.1f ps, mean %.1f ps" \
        $label $count [lindex $arrivals 0] [lindex $arrivals end] $low $high $mean]
    return $mean
}

proc report_clock_arrivals {when} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
            set clocks [get_property $pin clocks]
            set clock [expr {[llength $clocks] ? [get_property [lindex $clocks 0] name] : "none"}]
            set driver [net_driver [[$inst findITerm CLK] getNet]]
            set kind [expr {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]] ? "gated" : "ungated"}]
            dict lappend groups "$clock $kind registers" $pin
        } elseif {[string match fakeram* $master]} {
            dict lappend groups "SRAMs" [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
        }
    }
    puts "post_cts: clock arrivals $when"
    set means [dict create]
    foreach label [lsort [dict keys $groups]] {
        set mean [report_arrivals $label [dict get $groups $label]]
        if {$mean ne ""} {
            dict set means $label $mean
        }
    }
    return $means
}

# Read the constraints with propagated clocks and report the tree as built
set ::clock_tree_built 1
source $::env(ALDERNEY_SDC)
source [file join $::env(FLOW_DIR) scripts scan_paths.tcl]
estimate_parasitics -placement
set means [report_clock_arrivals "as the tree builder left them"]

# Delay the register tree until the ungated registers meet the gated ones. The builder balances
# the gates' tree against the register tree with its own estimate of a gate's delay, which left
# the gated registers about 25 ps late in run 15. A buffer ahead of the register tree's top
# buffer adds about 20 ps.
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach clock {core_clk host_clk} {
    set gated "$clock gated registers"
    set ungated "$clock ungated registers"
    if {![dict exists $means $gated] || ![dict exists $means $ungated]} {
        continue
    }
    set lag [expr {[dict get $means $gated] - [dict get $means $ungated]}]
    set count [expr {int(round($lag / 20.0))}]
    set top NULL
    foreach inst [$block getInsts] {
        if {[string match "clkbuf_regs_*_$clock" [$inst getName]]} {
            set top $inst
        }
    }
    puts [format "post_cts: %s: gated registers %.1f ps after the ungated ones, %d delay buffers" $clock $lag [expr {max($count, 0)}]]
    if {$count < 1 || $top eq "NULL"} {
        continue
    }
    set input [$top findITerm A]
    set driver_net [$input getNet]
    lassign [instance_center $top] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_master "register_tree_delay_${clock}_$stage"]
        set net [odb::dbNet_create $block "register_tree_delay_${clock}_$stage"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set driver_net $net
    }
    $input disconnect
    $input connect $driver_net
}

# Hang sinks that the tree builder left far from their leaf buffer on a nearer leaf
source [file join $::env(FLOW_DIR) scripts leaf_outliers.tcl]

# Clock each SRAM from a buffer of its own at its clock pin, fed one level above the register
# leaf nearest to the pin. The clock pin takes 25 fF: hung on the tree directly, the SRAMs slowed
# the leaves around them (run 13: 210 ps of slew on 218 register clock pins).
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set branches [dict create]
set index 0
foreach entry $::alderney_macro_clocks {
    lassign $entry inst root
    if {![dict exists $branches $root]} {
        dict set branches $root [leaf_nets $root]
        puts "post_cts: [llength [dict get $branches $root]] leaf nets under [$root getName]"
    }
    set clock_pin [$inst findITerm clk]
    set pin_box [$clock_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best NULL
    set best_distance 0
    foreach net [dict get $branches $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [instance_center $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        set best $root
    } else {
        set parent [parent_net $best]
        if {$parent ne "NULL"} {
            set best $parent
        }
    }
    set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "post_cts: [$inst getName] clocked by [$buffer getName] from [$best getName]"
    incr index
}
detailed_placement

# Move the port registers that the tree left far from the mean clock arrival. Sign-off allows
# each register on a port path 5% of the period around the mean of all registers, and the tree
# builder balances only that mean, leaving each port register wherever its leaf falls.
estimate_parasitics -placement
source [file join $::env(FLOW_DIR) scripts port_skew.tcl]

# Read the constraints again with propagated clocks, so that port budgets follow the tree
set ::clock_tree_built 1
source $::env(ALDERNEY_SDC)
source [file join $::env(FLOW_DIR) scripts scan_paths.tcl]
estimate_parasitics -placement
report_clock_skew

report_clock_arrivals "after the gates, SRAMs and port registers are joined"
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Visit each scan chain's flops leaf by leaf, latest clock first. repair_design must not follow
# it in this session: after the reorder had removed buffers by odb, it crashed in run 11
# (signal 11 in RepairDesign::repairDriver). Slew and capacitance are repaired after global
# routing instead, in a session of its own (route.mk).
source [file join $::env(FLOW_DIR) scripts scan_reorder.tcl]
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

# Repair setup, then hold, at both corners. Hold repair is bounded at 15% of the instances
# in buffers: run 7 stalled at -115 ps after 14,736 of them. On reaching the bound the
# resizer stops with RSZ-0060; the buffers it placed stay, the stage goes on, and the log
# says so, so that the remaining misses are measured at sign-off instead of stopping the run.
if {$::env(FLOW_REPAIR)} {
    repair_timing_helper -setup

    # Free the hold buffers (HB1xp67 to HB4xp67) for hold repair alone, since the platform's
    # *xp* pattern bars them. With plain buffers, hold repair on run 20's tree placed 8,878 of
    # them, most on the s_rsp_ paths at the south edge, and global routing then overflowed
    # there on 2,497 gcells.
    set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
    unset_dont_use $hold_cells

    # Clear the scan_in port buffers' don't-touch mark around hold repair
    # Each is its port's only load, and hold repair on a scan_in port stopped with RSZ-3009
    # in run 25 (no load that insert_buffer may drive), 89.8 ps short. Hold repair only adds
    # buffers, so the port buffers stay; the mark is set again for the later repairs.
    set port_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_in_buffer_* [$inst getName]] && [$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend port_buffers $inst
        }
    }
    puts "post_cts: don't-touch cleared on [llength $port_buffers] scan_in port buffers for hold repair"
    if {[catch {repair_timing_helper -hold -max_buffer_percent 15} message]} {
        puts "post_cts: hold repair stopped at its bound: $message"
    }
    foreach inst $port_buffers {
        $inst setDoNotTouch 1
    }
    set_dont_use $hold_cells
    detailed_placement
    check_placement -verbose
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
