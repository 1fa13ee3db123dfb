# Macro row

source [file join $::env(FLOW_DIR) scripts plan.tcl]

# Place the banks along the data flow
foreach site $macro_sites {
    lassign $site inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    puts "macros: [$inst getName] at $x $y $orient"
}

# Keep a halo clear around every macro, as wide as the rows cut beside it
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
foreach site $macro_sites {
    set inst [lindex $site 0]
    odb::dbBox_create $inst $halo $halo $halo $halo
}
puts "macros: [llength $macro_sites] placed, row from $request_x0 to $row_x1 um"
