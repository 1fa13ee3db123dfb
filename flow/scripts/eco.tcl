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

# repair_timing switches to the routed parasitics source by itself on a routed layout, but
# repair_design does not, so it is set here. A net that changes is then estimated from its
# global route, and every other net keeps its extracted parasitics.
est::set_parasitics_src detailed_routing

# The resizer builds its buffer trees from the global routes, which a routed database holds only
# as guides. Load them first: without them repair_design stopped on the first net it buffered
# (RSZ-0074, found route to 1 pins, expected 2).
if {![grt::have_routes]} {
    error "eco: the routed database holds no global route guides"
}
log_cmd global_route -start_incremental

repair_design_helper
step_done "repair_design done"
repair_timing_helper -setup
step_done "setup repair done"
repair_timing_helper -hold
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

# Allow overflow in the global route of the changed nets. The usage of every other net is taken
# from its guides, which cover more than its route, so the router reported congestion
# (GRT-0116) on a layout whose global route had none. The overflow is printed, and detailed
# routing is the judge.
log_cmd global_route -end_incremental -allow_congestion -verbose
step_done "global route of the changed nets done"

# Write the placed layout with the changed nets unrouted
remove_extraction
log_cmd write_db [file join $::env(RESULTS_DIR) 5_4_eco_repair.odb]
puts "eco: [llength $added] cells added, [llength $resized] resized, $moved moved, $removed removed,\
    [dict size $rerouted] nets to route"
step_done "database written"
