# Scan chain stitching

# Stitch the scan flops by location after global placement, with separate chains for each
# clock so that no lockup latch is needed. The chain list goes to scan_chains.txt for the
# shift simulation.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_limit 800
set row_pitch [expr {round(5.4 * $dbu)}]

proc scan_port_count {block} {
    set count 0
    while {[$block findBTerm "scan_in\[$count\]"] ne "NULL"} {
        incr count
    }
    return $count
}

# Walk back from a clock pin through buffers and clock gates to the clock port
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort by clock
set domains [dict create core_clk {} host_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', not core_clk or host_clk"
    }
    dict lappend domains $root $inst
}

# Share the ports between the clocks
set ports [scan_port_count $block]
set host_count [llength [dict get $domains host_clk]]
set core_count [llength [dict get $domains core_clk]]
# The first four ports carry the host_clk chains, as the constraints and the specification state
set host_chains 4
set core_chains [expr {$ports - $host_chains}]
if {($host_count + $host_chains - 1) / $host_chains > $chain_limit || ($core_count + $core_chains - 1) / $core_chains > $chain_limit} {
    error "scan_stitch: $ports scan ports cannot hold $core_count core_clk and $host_count host_clk flops in chains of at most $chain_limit"
}
puts "scan_stitch: $host_count host_clk flops in $host_chains chains, $core_count core_clk flops in $core_chains chains"

# Cut each domain into vertical stripes and snake through each stripe in rows
proc order_chains {flops chains row_pitch} {
    set placed {}
    foreach flop $flops {
        lassign [center $flop] x y
        lappend placed [list $flop $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set keyed {}
        foreach item [lrange $placed $first $last] {
            lassign $item flop x y
            set row [expr {$y / $row_pitch}]
            lappend keyed [list $flop $row [expr {$row % 2 ? -$x : $x}]]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        lappend result [lmap item $keyed { lindex $item 0 }]
    }
    return $result
}

# Keep a synchronizer's first stage off the end of a chain
proc first_stage {inst} {
    return [regexp {(^|\.)stage1(\[|\$)} [$inst getName]]
}

proc fix_tail {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} {
            set tail [lindex $chain $index]
            set chain [lreplace $chain $index $index]
            lappend chain $tail
            return $chain
        }
    }
    error "scan_stitch: a chain holds only synchronizer first stages"
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# The net behind a port's input buffer, or the port's own net
proc scan_source {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Drive each scan_out port from the chain's last flop through an AND with scan_en and a buffer,
# in place of the port's tie cell or output buffer. A chain can end on a flop without reset,
# and without the gate scan_out would stay unknown after reset in functional operation.
set ::scan_dead_nets {}
set ::scan_removed_cells 0
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
    error "scan_stitch: no cell AND2x2_ASAP7_75t_L"
}
set scan_enable_net [scan_source $block scan_en]
# Sign-off wants a buffer on every digital port. Run 21 left the 40 scan_out ports driven by
# their AND gates alone (electrical: port_buffers), since the flow buffers the ports before
# the chains are stitched.
set ::scan_port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$::scan_port_buffer_master eq "NULL"} {
    error "scan_stitch: no cell BUFx2_ASAP7_75t_L"
}

# Place a cell at a port's pin, inside the core
proc place_at_port {block cell bterm} {
    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set master [$cell getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# A port's buffer between two nets, placed at the port's pin
proc port_buffer {block bterm name input output} {
    set buffer [odb::dbInst_create $block $::scan_port_buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    # Tie the supply pins now: the flow's later global_connect passes over a don't-touch cell,
    # and run 23's sign-off grid check found the 40 scan_out buffers' 80 supply pins on no net.
    foreach supply {VDD VSS} {
        set supply_net [$block findNet $supply]
        if {$supply_net eq "NULL"} {
            error "scan_stitch: no supply net $supply"
        }
        [$buffer findITerm $supply] connect $supply_net
    }
    # Timing repair would otherwise take the buffer out again as redundant
    $buffer setDoNotTouch 1
    place_at_port $block $buffer $bterm
    return $buffer
}

proc drive_scan_out {block name source enable master index} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]

    # Free the port's net from its tie cell or output buffer, or take the port off a shared net
    if {$net ne "NULL"} {
        set drivers [$net getITerms]
        set driver_inst [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : "NULL"}]
        if {$driver_inst ne "NULL" && [[lindex $drivers 0] isOutputSignal]
                && [regexp {^(TIE|BUF)} [[$driver_inst getMaster] getName]]} {
            set input [$driver_inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                lappend ::scan_dead_nets [$input getNet]
            }
            odb::dbInst_destroy $driver_inst
            incr ::scan_removed_cells
        } else {
            lappend ::scan_dead_nets $net
            $bterm disconnect
            set net NULL
        }
    }
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out_port_${index}"]
        $bterm connect $net
    }

    # Place the gate and the port's output buffer at the port, inside the core. The gate
    # drives the port through a buffer of its own, as every other output port is driven.
    set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
    set gate_net [odb::dbNet_create $block "scan_out_gate_${index}_y"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $gate_net
    port_buffer $block $bterm "scan_out_buffer_$index" $gate_net $net
    place_at_port $block $gate $bterm
}

# Drive each chain's first flop from its scan_in port through a buffer of its own. The scan
# inputs are unconnected in the synthesized netlist, so the flow's port buffering passes over
# them; in run 23 most gained a hold or wire buffer by chance, and sign-off's port_buffers
# failed on scan_in[8], which reached its first flop's SI pin directly.
proc drive_scan_in {block index} {
    set name "scan_in\[$index\]"
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_port_${index}"]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set output [odb::dbNet_create $block "scan_in_buffer_${index}_y"]
    port_buffer $block $bterm "scan_in_buffer_$index" $net $output
    return $output
}

# Stitch
set chain_index 0
set chain_file [open $::env(WORK_HOME)/scan_chains.txt w]
puts $chain_file "# scan chains written by flow/scripts/scan_stitch.tcl: scan_in scan_out flops from scan_in to scan_out"
foreach domain {host_clk core_clk} chains [list $host_chains $core_chains] {
    foreach chain [order_chains [dict get $domains $domain] $chains $row_pitch] {
        set chain [fix_tail $chain]
        set source [drive_scan_in $block $chain_index]
        foreach flop $chain {
            set si [$flop findITerm SI]
            set old [$si getNet]
            if {$old ne "NULL"} {
                lappend ::scan_dead_nets $old
            }
            $si disconnect
            $si connect $source
            set source [output_net $block $flop]
        }
        drive_scan_out $block "scan_out\[$chain_index\]" $source $scan_enable_net $gate_master $chain_index
        puts $chain_file "scan_in\[$chain_index\] scan_out\[$chain_index\] [join [lmap flop $chain { $flop getName }]]"
        puts "scan_stitch: chain $chain_index on $domain, [llength $chain] flops"
        incr chain_index
    }
}
close $chain_file

# Remove the tie cells that held the scan inputs and outputs low
set removed 0
foreach net [lsort -unique $::scan_dead_nets] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] || [llength [$net getBTerms]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    odb::dbNet_destroy $net
}
puts "scan_stitch: $chain_index chains written to $::env(WORK_HOME)/scan_chains.txt, $::scan_removed_cells port drivers replaced by scan_out gates, $removed tie cells removed"
