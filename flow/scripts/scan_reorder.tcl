# Scan chain order by clock arrival

# Chains are stitched by location before the tree exists, so neighbours in a chain often sit
# on different leaves, and a later capture clock turns the short QN-to-SI hop into a hold miss.
# Once the tree is built, each chain keeps its flops but visits them leaf by leaf, latest
# clock first, so that each hop either stays on one leaf or goes to an earlier clock.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_path $::env(WORK_HOME)/scan_chains.txt

proc reorder_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

# The net that a chain's first flop reads: behind the scan_in port's input buffer if it has one
proc reorder_source {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# The port that drives a net through buffers, or an empty name
proc reorder_port_root {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm ne ""} {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The data input of the scan_out gate, found back from the port through any buffers. Either
# input may carry scan_en, since setup repair swaps the inputs of an AND.
proc reorder_sink {block name} {
    set net [[$block findBTerm $name] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match AND2* $master]} {
            set data {}
            foreach pin {A B} {
                set input [$driver findITerm $pin]
                if {[reorder_port_root [$input getNet]] ne "scan_en"} {
                    lappend data $input
                }
            }
            if {[llength $data] == 1} {
                return [lindex $data 0]
            }
            break
        }
        if {![string match BUF* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    error "scan_reorder: $name is not driven by a gate on scan_en"
}

# Input loads on a net and on the buffers behind it, other than ports
proc reorder_fanout {net} {
    set loads {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# Remove buffers left without loads by the new order, walking back towards the flops
proc reorder_sweep {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[catch {$net getName}]} {
            continue
        }
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads || [llength [$net getBTerms]] || $driver eq "NULL"} {
            continue
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        lappend nets [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    return $removed
}

# Read the chains
set chains {}
set chain_file [open $chain_path]
while {[gets $chain_file line] >= 0} {
    if {[string match "#*" $line] || ![string length [string trim $line]]} {
        continue
    }
    lappend chains $line
}
close $chain_file
if {![llength $chains]} {
    error "scan_reorder: no chains in $chain_path"
}

# Order each chain by leaf, latest leaf first, and by rows within a leaf
set row_pitch [expr {round(5.4 * $dbu)}]
set ordered {}
set hops_before 0
set hops_after 0
foreach line $chains {
    # Split on spaces, since the names keep their backslashes
    set fields [split [string trim $line] " "]
    set scan_in [lindex $fields 0]
    set scan_out [lindex $fields 1]
    set flops {}
    foreach name [lrange $fields 2 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan_reorder: no flop $name"
        }
        lappend flops $inst
    }
    set leaves [dict create]
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$leaf ne $previous} {
            incr hops_before
        }
        set previous $leaf
        dict lappend leaves $leaf $flop
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set sum 0.0
        foreach flop $members {
            set sum [expr {$sum + [reorder_arrival $flop]}]
        }
        lappend keyed [list $leaf [expr {$sum / [llength $members]}] $members]
    }
    set chain {}
    foreach entry [lsort -real -decreasing -index 1 $keyed] {
        set rows {}
        foreach flop [lindex $entry 2] {
            lassign [reorder_center $flop] x y
            set row [expr {$y / $row_pitch}]
            lappend rows [list $flop $row [expr {$row % 2 ? -$x : $x}]]
        }
        set rows [lsort -integer -index 2 $rows]
        set rows [lsort -integer -index 1 $rows]
        lappend chain {*}[lmap item $rows { lindex $item 0 }]
        incr hops_after
    }
    # Keep a synchronizer's first stage off the end of the chain
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp {(^|\.)stage1(\[|\$)} [[lindex $chain $index] getName]]} {
            set tail [lindex $chain $index]
            set chain [concat [lreplace $chain $index $index] [list $tail]]
            break
        }
    }
    # Start the chain on its earliest clock. The scan_in port launches at the mean arrival, and in
    # run 17 a head on the latest leaf missed hold by 97 ps, which hold repair could not buffer
    # away. The hop from the new head to the next leaf is an ordinary register hop that it can.
    # The tail stays where the loop above put it.
    set head 0
    for {set index 1} {$index < [llength $chain] - 1} {incr index} {
        if {[reorder_arrival [lindex $chain $index]] < [reorder_arrival [lindex $chain $head]]} {
            set head $index
        }
    }
    set chain [concat [list [lindex $chain $head]] [lreplace $chain $head $head]]
    lappend ordered [list $scan_in $scan_out $chain]
}

# Stitch again in the new order
set dead {}
foreach entry $ordered {
    lassign $entry scan_in scan_out chain
    set source [reorder_source $block $scan_in]
    foreach flop $chain {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne "NULL" && $old ne $source} {
            lappend dead $old
        }
        $si disconnect
        $si connect $source
        set source [[$flop findITerm QN] getNet]
        if {$source eq "NULL"} {
            error "scan_reorder: [$flop getName] has no QN net"
        }
    }
    set sink [reorder_sink $block $scan_out]
    set old [$sink getNet]

    # Only the gate's data input moves to the new last flop. Logic that read the old last flop
    # through buffers ahead of the gate stays on those nets and keeps reading that flop, and the
    # sweep leaves a net with loads in place (run 12 lost 8 registers of u_cdc_fifo behind
    # scan_out[3] when such loads sat on the port's output buffer). The gate's output must
    # reach the port alone, since logic there would follow the new chain end in shift.
    set gated [reorder_fanout [[[$sink getInst] findITerm Y] getNet]]
    if {[llength $gated]} {
        error "scan_reorder: $scan_out: [llength $gated] loads besides the port read its gate, first [[[lindex $gated 0] getInst] getName]"
    }
    set kept 0
    if {$old ne "NULL" && $old ne $source} {
        set kept [expr {[llength [reorder_fanout $old]] - 1}]
        lappend dead $old
    }
    if {$kept > 0} {
        puts "scan_reorder: $scan_out: $kept loads keep reading the old chain end"
    }
    $sink disconnect
    $sink connect $source
}
set removed [reorder_sweep $dead]

# Write the chains in their new order
set chain_file [open $chain_path w]
puts $chain_file "# scan chains written by flow/scripts/scan_reorder.tcl after the clock tree: scan_in scan_out flops from scan_in to scan_out"
foreach entry $ordered {
    lassign $entry scan_in scan_out chain
    puts $chain_file "$scan_in $scan_out [join [lmap flop $chain { $flop getName }]]"
}
close $chain_file
puts "scan_reorder: [llength $ordered] chains, leaf changes along the chains from $hops_before to $hops_after, $removed buffers removed"
