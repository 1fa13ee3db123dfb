# ECO routing of the changed nets

source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(FLOW_DIR) scripts eco_figures.tcl]
load_design 5_4_eco_repair.odb 5_1_grt.sdc
set block [ord::get_db_block]
set step_start [clock seconds]

set unrouted [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
        dict set unrouted [$net getName] 1
    }
}
puts "eco: [dict size $unrouted] nets to route"

# Route them with the flow's detailed routing settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_command [list detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_5_eco_route_drc.rpt] {*}$route_args]

# A pin next to a new cell can lose its access points while its net keeps its old wire, and the
# router then stops with DRT-1231. Remove the wire of that net and route again, three times at
# most. A pin of a net that was being routed anyway ends the stage.
for {set attempt 1} {1} {incr attempt} {
    puts "eco: detailed route, attempt $attempt"
    if {![catch {tee -variable route_log $route_command} message]} {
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
    if {[dict exists $unrouted [$net getName]]} {
        error "eco: detailed route failed on $pin of [$net getName], a net that was being routed"
    }
    puts "eco: $pin has no access point, routing [$net getName] again"
    odb::dbWire_destroy [$net getWire]
    dict set unrouted [$net getName] 1
}
set violations [drt::detailed_route_num_drvs]
step_done "detailed route done, $violations routing violations left"

# Fill, connect the supplies and write the layout
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
log_cmd check_placement
log_cmd write_db [file join $::env(RESULTS_DIR) 5_5_eco_route.odb]
step_done "fill cells placed and database written"

extract_routed after
step_done "routed layout extracted"
read_flow_constraints
step_done "constraints read"
report_figures after $violations
puts "eco: [dict size $unrouted] nets routed, $violations routing violations left"
step_done "figures after reported"
