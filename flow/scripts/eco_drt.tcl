# ECO round inside the detailed routing session
#
# Sourced as POST_DETAIL_ROUTE_TCL once detailed routing has converged (FLOW_ECO=1). The
# routed layout is extracted, slew, capacitance, setup and hold are repaired against the
# flow constraints, the new and resized cells are legalized with every other cell held, the
# wires of each net whose pins changed or moved are removed, the incremental global router
# routes those nets, and detailed routing runs again in this session, over
# what the global router gives it; in a session of its own, on run 18's layout, it counted
# 2.9 million violations in its first round (runs/run20_hold.rst). On a small test design
# the second call routed every net again and converged as fast as the first.
#
# The flow erases the other stages' variables before detailed routing, so the margins and
# padding that repair reads are kept by the make rule (KEEP_VARS).

source [file join $::env(FLOW_DIR) scripts eco_figures.tcl]
if {![info exists ::all_args]} {
    error "eco: the detailed routing arguments (all_args of the flow's detail_route.tcl) are not set"
}
set block [ord::get_db_block]
set ::step_start [clock seconds]

proc eco_cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Keep the layout as first routed, to compare with
log_cmd write_db [file join $::env(RESULTS_DIR) 5_2_route_before_eco.odb]
step_done "layout before the ECO written"

# Figures of the layout as routed
extract_routed before
step_done "routed layout extracted"
read_flow_constraints
report_figures before [drt::detailed_route_num_drvs]
step_done "figures before reported"

set cells_before [eco_cell_states]
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [eco_net_pins $net]
    }
}
step_done "[dict size $cells_before] cells and [dict size $pins_before] nets recorded"

# Repair. Each net that repair changes is estimated from its Steiner tree; every other net
# keeps its extracted parasitics. With the routed source the resizer would reroute each
# changed net in the incremental global router, which stopped on run 18's layout with
# GRT-0228 (runs/run17_release.rst).
# The global router takes its routes from the guides, so that it can route the changed nets
# again at the end. Without it, guides written afresh for the changed nets left pins of
# unchanged nets uncovered on a small test design, and detailed routing stopped with
# "pin not visited".
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental
step_done "global routes loaded from the guides"

# Repair with margins for what the second route changes
# Run 25's round repaired to the flow's margins (setup 0, hold 5 ps) with the changed nets
# estimated; after the second route, sign-off read -9.8 ps of setup at SS and -3.8 ps of hold
# at FF, about 10 ps lost from each target.
set ::env(SETUP_SLACK_MARGIN) 12
set ::env(HOLD_SLACK_MARGIN) 10

# Keep every buffer in setup repair
# The detailed router keeps its pin access data after the first route and updates it for the
# cells that repair adds. After a buffer had been removed, that update read freed objects and
# the session ended with signal 11 (run 26, 53 cells removed; the same on a small test design
# with 5 buffers removed and hold cells added, and no stop without the removal).
set ::env(SKIP_BUFFER_REMOVAL) 1

set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
est::set_parasitics_src placement
repair_design_helper
step_done "repair_design done"
repair_timing_helper -setup
step_done "setup repair done"
# The scan_in port buffers are marked don't-touch at the stitch, and hold repair on a scan_in
# port then stops with RSZ-3009 (insert_buffer finds no load that it may drive): run 25's tree
# stage lost its hold repair so. Repair may buffer those ports here, since only a removed port
# buffer would matter to sign-off and hold repair adds buffers. A stop of hold repair is logged,
# and the hold cells below mend what it left.
set eco_port_buffers 0
foreach inst [$block getInsts] {
    if {[string match scan_in_buffer_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr eco_port_buffers
    }
}
puts "eco: don't-touch cleared on $eco_port_buffers scan_in port buffers"
set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
if {[catch {repair_timing_helper -hold} message]} {
    puts "eco: hold repair stopped: $message"
}
set_dont_use $hold_cells
source [file join $::env(FLOW_DIR) scripts hold_mend.tcl]
hold_mend 0 60
step_done "hold repair done"
report_figures "after repair, changed nets estimated"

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

# Legalize the added and resized cells alone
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
set rerouted [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set pins [eco_net_pins $net]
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

# Guides for the changed nets
log_cmd global_route -end_incremental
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

# Detailed routing again, in this session. A pin next to a new cell can lose its access
# points while its net keeps its old wire, and the router then stops with DRT-1231: remove
# that net's wire and route again, three times at most.
for {set attempt 1} {1} {incr attempt} {
    puts "eco: detailed route, attempt $attempt"
    set route_log ""
    if {![catch {tee -variable route_log [list detailed_route {*}$::all_args]} message]} {
        break
    }
    if {![regexp {Pin (\S+) does not have access point} $route_log match pin] || $attempt > 3} {
        error "eco: detailed route failed: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: detailed route failed on $pin, which is not an instance pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco: $pin has no access point, routing [$net getName] again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set violations [drt::detailed_route_num_drvs]
step_done "detailed route after the ECO done, $violations routing violations"

extract_routed after
step_done "routed layout extracted"
report_figures after $violations
puts "eco: [llength $added] cells added, [llength $resized] resized, $moved moved, $removed removed,\
    [dict size $rerouted] nets routed again, $violations routing violations left"
step_done "figures after reported"
