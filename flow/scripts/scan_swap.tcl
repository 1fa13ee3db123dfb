# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: port scan_en drives no net"
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "scan_swap: no cell $name"
    }
    return $master
}

# Collect the plain flops; every one must have a scan twin
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $master -> edge drive vt]} {
        lappend flops [list $inst "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    } elseif {[string match DFF* $master]} {
        error "scan_swap: [$inst getName] is a $master, which has no scan twin"
    }
}
set flops [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
puts "scan_swap: [llength $flops] flops to swap"

# Tie scan inputs low in groups until the chains are stitched
set tie_master [find_master [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set group_size 32
set tie_net NULL
set count 0
set swapped {}

foreach flop $flops {
    lassign $flop inst new_name
    if {$count % $group_size == 0} {
        set index [expr {$count / $group_size}]
        set tie [odb::dbInst_create $block $tie_master "scan_tie_$index"]
        set tie_net [odb::dbNet_create $block "scan_tie_$index"]
        [$tie findITerm $tie_pin] connect $tie_net
    }

    # Rebuild the flop under its own name with the scan master
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [find_master $new_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $tie_net
    dict incr swapped $new_name
    incr count
}

dict for {master number} $swapped {
    puts "scan_swap: $number x $master"
}
puts "scan_swap: $count flops swapped, scan inputs tied low by [expr {($count + $group_size - 1) / $group_size}] cells"
