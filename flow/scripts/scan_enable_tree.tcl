# Scan enable tree

# Build a clustered buffer tree for scan_en after global placement. Left to repair_design, its
# 29,000 loads became a chain of 55 BUFx24 (3.4 ns at SS) against the 900 ps bound.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# The net that the port's input buffer drives, or the port's own net
set port_net [[$block findBTerm scan_en] getNet]
set source_net $port_net
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]] && [llength [$port_net getITerms]] == 1} {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
                set source_net [$output getNet]
            }
        }
    }
}

proc item_location {item} {
    # An iterm's instance centre, or a buffer's
    set box [[$item getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the loads in tiles of the given size and drive each tile from one buffer at its centre
proc add_level {block source_net loads tile level dbu buffer_master} {
    set groups {}
    foreach load $loads {
        lassign [item_location $load] x y
        dict lappend groups "[expr {$x / round($tile * $dbu)}],[expr {$y / round($tile * $dbu)}]" $load
    }
    set inputs {}
    set index 0
    dict for {key members} $groups {
        set name "scan_en_l${level}_$index"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign [item_location $member] x y
            incr sum_x $x
            incr sum_y $y
            $member disconnect
            $member connect $net
        }
        set count [llength $members]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $source_net
                lappend inputs $iterm
            }
        }
        incr index
    }
    puts "scan_enable_tree: level $level, [llength $loads] loads in $index tiles of $tile um"
    return $inputs
}

# Build three levels: 10 um tiles at the flops, then 40 um and 160 um
set loads [lmap iterm [$source_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach tile {10 40 160} level {1 2 3} {
    set loads [add_level $block $source_net $loads $tile $level $dbu $buffer_master]
}
puts "scan_enable_tree: [llength $loads] buffers on [$source_net getName]"
