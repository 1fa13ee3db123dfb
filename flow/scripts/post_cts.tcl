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

# Join each SRAM clock pin to the nearest register leaf of its own clock. Hung one level
# higher, as planned, the SRAMs were clocked up to 350 ps before the registers that take
# their data, since the tree's registers spread over 360 ps (run 5).
set branches [dict create]
foreach entry $::alderney_macro_clocks {
    lassign $entry inst root
    if {![dict exists $branches $root]} {
        dict set branches $root [leaf_nets $root]
        puts "post_cts: [llength [dict get $branches $root]] leaf nets under [$root getName]"
    }
    lassign [instance_center $inst] x y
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
    }
    [$inst findITerm clk] connect $best
    puts "post_cts: [$inst getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# Read the constraints again with propagated clocks, so that port budgets follow the tree
set ::clock_tree_built 1
source $::env(ALDERNEY_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Visit each scan chain's flops leaf by leaf, latest clock first. repair_design must not follow
# it in this session: after the reorder had removed buffers by odb, it crashed in run 11
# (signal 11 in RepairDesign::repairDriver).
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
    if {[catch {repair_timing_helper -hold -max_buffer_percent 15} message]} {
        puts "post_cts: hold repair stopped at its bound: $message"
    }
    detailed_placement
    check_placement -verbose
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
