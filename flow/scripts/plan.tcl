# Strip floorplan geometry

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Ingress, crossing FIFO, configuration, batch table and sorter sit west of the macro row.
set ingress_width 70.0

# Each pin channel holds the register stages of the macros that face it (about 530 flops and
# up to three hold buffers per macro input, under 300 um2) and carries their 530 signals to
# the logic band on M3, M5 and M7. At 20 um that uses under a fifth of the channel area.
set channel_width 20.0

# Find the macros by master and name
set request_banks {}
set return_banks {}
set element_map {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeram_256x128" && [regexp {u_request_banks\W+g_bank\W+(\d+)\W.*u_macro$} $name -> bank]} {
        dict set request_banks $bank $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_return_banks\W+g_bank\W+(\d+)\W.*u_macro$} $name -> bank]} {
        dict set return_banks $bank $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {u_element_map\W.*u_macro$} $name]} {
        lappend element_map $inst
    }
}
if {[dict size $request_banks] != 8 || [dict size $return_banks] != 8 || [llength $element_map] != 1} {
    error "expected 8 request banks, 1 element map and 8 return banks; found [dict size $request_banks], [llength $element_map] and [dict size $return_banks]"
}
set element_map [lindex $element_map 0]

# Lay out the macro row from west to east
set wide [[$element_map getMaster] getWidth]
set wide_um [expr {$wide / double($dbu)}]
set tall_um [expr {[[$element_map getMaster] getHeight] / double($dbu)}]
set short_um [expr {[[[dict get $return_banks 0] getMaster] getHeight] / double($dbu)}]

# Snap to the site in x and to the M4 pitch in y, so that the macro pins sit on M4 tracks.
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}
set row_top [snap [expr {$core_ury - $tall_um}] 0.048]

# {instance x y orientation}; MY puts the pin edge east, R0 west. Channels are {x0 x1 y0 y1}.
set macro_sites {}
set channels {}
set x [snap [expr {$core_llx + $ingress_width}] 0.054]
set request_x0 $x
for {set pair 0} {$pair < 4} {incr pair} {
    set east_x [snap [expr {$x + $wide_um + $channel_width}] 0.054]
    lappend macro_sites [list [dict get $request_banks [expr {2 * $pair}]] $x $row_top MY]
    lappend macro_sites [list [dict get $request_banks [expr {2 * $pair + 1}]] $east_x $row_top R0]
    lappend channels [list [expr {$x + $wide_um}] $east_x $row_top $core_ury]
    set x [expr {$east_x + $wide_um}]
}
set request_x1 $x

set map_x0 $x
set return_x0 [snap [expr {$x + $wide_um + $channel_width}] 0.054]
lappend macro_sites [list $element_map $x $row_top MY]
lappend channels [list [expr {$x + $wide_um}] $return_x0 $row_top $core_ury]

# Return banks stand in columns of two, bank 2c above bank 2c + 1. The first three columns
# face shared channels (MY, R0, MY); the last column faces east, into the scatter and result
# logic that reads and writes every bank. Facing west, as the mirror of the third, its read
# and write data crossed it on M6 to reach that logic: all 106 global routing overflows of
# run 7 lay over and just east of it.
set stack_top [snap [expr {$core_ury - $short_um}] 0.048]
set stack_bottom [expr {$stack_top - $short_um}]
set x $return_x0
for {set pair 0} {$pair < 2} {incr pair} {
    set east_x [snap [expr {$x + $wide_um + $channel_width}] 0.054]
    set orients [expr {$pair == 0 ? {MY R0} : {MY MY}}]
    foreach side {0 1} column_x [list $x $east_x] orient $orients {
        set column [expr {2 * $pair + $side}]
        lappend macro_sites [list [dict get $return_banks [expr {2 * $column}]] $column_x $stack_top $orient]
        lappend macro_sites [list [dict get $return_banks [expr {2 * $column + 1}]] $column_x $stack_bottom $orient]
    }
    lappend channels [list [expr {$x + $wide_um}] $east_x $stack_bottom $core_ury]
    set x [expr {$east_x + $wide_um}]
    if {$pair == 0} {
        set return_pair_x1 $x
    }
}
# The channel of the last column, on its east side
lappend channels [list $x [expr {$x + $channel_width}] $stack_bottom $core_ury]
set row_x1 $x
if {$row_x1 > $core_urx} {
    error "macro row ends at $row_x1 um, beyond the core edge at $core_urx um"
}
