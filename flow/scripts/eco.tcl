# ECO repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_DIR) scripts eco_figures.tcl]
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]
set step_start [clock seconds]

proc routing_violations {} {
    set category [[ord::get_db_block] findMarkerCategory DRC]
    if {$category eq "NULL"} {
        return 0
    }
    return [$category getMarkerCount]
}

# Figures of the layout as routed
extract_routed before
step_done "routed layout extracted"
read_flow_constraints
step_done "constraints read"
report_figures before [routing_violations]
step_done "figures before reported"

# Collect the nets that detailed routing left violations on
set violation_nets [dict create]
if {[routing_violations]} {
    set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
    set stream [open $drc_report]
    foreach line [split [read $stream] "\n"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of $drc_report is not in the design"
            }
            if {![$net isSpecial]} {
                dict set violation_nets $name $net
            }
        }
    }
    close $stream
}
puts "eco: [routing_violations] routing violations on [dict size $violation_nets] nets"

# Record every cell and the pins of every net
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

log_cmd remove_fillers
set cells_before [cell_states]
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
step_done "fill cells removed, [dict size $cells_before] cells and [dict size $pins_before] nets recorded"

# Repair slew, capacitance, setup and hold
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Estimate each net that repair changes from its Steiner tree, and keep the extracted
# parasitics on every other net. With the routed source the resizer reroutes changed nets
# in the incremental global router. On run 18's layout that router, loaded from the guides,
# stopped setup repair on an edge whose usage had gone below zero (GRT-0228, usage 65535)
# after warnings that some nets' guides left their driver pins uncovered (GRT-0304), and once
# repair was done with Steiner estimates, its reroute of the 4,204 changed nets had not ended
# after 20 minutes.
est::set_parasitics_src placement

repair_design_helper
step_done "repair_design done"
repair_timing_helper -setup
step_done "setup repair done"
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
step_done "hold repair done"
report_figures "after repair, changed nets estimated"
step_done "figures after repair reported"

# Sort the cells into added, resized and unchanged
set added {}
set resized {}
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } else {
        lappend unchanged $inst
    }
}
set removed 0
dict for {name state} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, $removed removed"

# Legalize only the added and resized cells
set locked {}
foreach inst $unchanged {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
set touched [dict create]
foreach inst [concat $added $resized] {
    dict set touched [$inst getName] 1
}
set moved 0
foreach inst [concat $unchanged $resized] {
    lassign [dict get $cells_before [$inst getName]] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        dict set touched [$inst getName] 1
        incr moved
    }
}
step_done "detailed placement done, $moved cells moved"

# Remove the wires of every net whose pins changed or moved
set rerouted $violation_nets
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set rerouted $name $net
        continue
    }
    foreach pin $pins {
        if {[dict exists $touched [lindex [split $pin /] 0]]} {
            dict set rerouted $name $net
            break
        }
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
step_done "wires removed from [dict size $rerouted] nets"

# Route the changed nets globally
# With detailed wires in the database the global router routes only the nets without wires,
# and takes the other nets' wires off its capacity. The layer adjustments, which keep room
# for wires not yet drawn, are therefore set to zero. With the global route stage's settings
# on top of the wires, run 18's 4,292 changed nets overflowed, and the router's extra rounds
# took over a minute each.
dict for {name net} $rerouted {
    $net clearGuides
}
source $::env(FASTROUTE_TCL)
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0
}
log_cmd global_route -allow_congestion -verbose
set unguided 0
dict for {name net} $rerouted {
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided} {
    error "eco: global routing left $unguided changed nets without guides"
}
step_done "global route of the changed nets done"

# Keep guides on the changed nets alone
# Detailed routing assigns tracks to every net that has guides, over its wires too. With the
# changed nets' guides alone it assigned 21,000 wires in place of 1.5 million on run 18's
# layout, but in this fresh session it still counted 2.9 million violations at 30% of its
# first round, as it did with every guide left in, so the stage stays off (FLOW_ECO=0).
set unchanged_guides 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted [$net getName]] && [llength [$net getGuides]]} {
        $net clearGuides
        incr unchanged_guides
    }
}
step_done "guides cleared on $unchanged_guides unchanged nets"

# Write the placed layout with the changed nets unrouted
remove_extraction
log_cmd write_db [file join $::env(RESULTS_DIR) 5_4_eco_repair.odb]
puts "eco: [llength $added] cells added, [llength $resized] resized, $moved moved, $removed removed,\
    [dict size $rerouted] nets to route"
step_done "database written"
