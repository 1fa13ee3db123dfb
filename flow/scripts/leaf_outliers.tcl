# Clock leaf outliers
#
# Sourced from post_cts.tcl once the tree is built. The tree builder can leave a sink far from
# its leaf buffer: in run 23 the leaf clknet_leaf_252_core_clk_root drove three clock gate
# copies at x = 207 um and a fourth at x = 91 um from a BUFx8 at x = 163 um, and sign-off read
# 108 ps of slew at TT on those gates' clock pins (limit 60 ps), with the scan hops behind them
# the worst shift hold misses. Each sink more than leaf_far um from its leaf buffer moves to the
# nearest leaf buffer of the same tree (the same root name, hence the same depth), if that one is
# at least leaf_gain um nearer and drives fewer than leaf_limit sinks.
set leaf_far 50.0
set leaf_gain 20.0
set leaf_limit 18

proc leaf_root_name {net} {
    regsub {^clknet_leaf_[0-9]+_} [$net getName] {} root
    return $root
}

set leaf_dbu [$block getDbUnitsPerMicron]
set leaf_drivers {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [instance_center $driver] x y
    lappend leaf_drivers [list $net [leaf_root_name $net] $x $y]
}

set leaf_moved 0
foreach entry $leaf_drivers {
    lassign $entry net root dx dy
    foreach load [net_loads $net] {
        lassign [instance_center [$load getInst]] x y
        set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($leaf_dbu)}]
        if {$distance <= $leaf_far} {
            continue
        }
        set best NULL
        set best_distance $distance
        foreach other $leaf_drivers {
            lassign $other other_net other_root ox oy
            if {$other_net eq $net || $other_root ne $root} {
                continue
            }
            set other_distance [expr {(abs($x - $ox) + abs($y - $oy)) / double($leaf_dbu)}]
            if {$other_distance < $best_distance - $leaf_gain
                    && [llength [net_loads $other_net]] < $leaf_limit} {
                set best $other_net
                set best_distance $other_distance
            }
        }
        if {$best eq "NULL"} {
            continue
        }
        $load disconnect
        $load connect $best
        incr leaf_moved
        puts [format "leaf_outliers: %s/%s from %s (%.1f um) to %s (%.1f um)" \
            [[$load getInst] getName] [[$load getMTerm] getName] [$net getName] $distance \
            [$best getName] $best_distance]
    }
}
puts "leaf_outliers: [llength $leaf_drivers] leaf nets, $leaf_moved sinks moved to a nearer leaf"
