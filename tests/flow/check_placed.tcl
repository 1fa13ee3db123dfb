# Placed design against floorplan and scan targets

# openroad passes no script arguments, so the database comes in CHECK_DB
if {![info exists ::env(CHECK_DB)]} {
    puts "check: FAIL  CHECK_DB names no database"
    exit 2
}
set database $::env(CHECK_DB)
set tech_dir [expr {[info exists ::env(CHECK_TECH_DIR)] ? $::env(CHECK_TECH_DIR) : "build/tech/asap7_m7"}]
set failures 0

proc pass {what} {
    puts "check: ok    $what"
}

proc fail {what} {
    global failures
    puts "check: FAIL  $what"
    incr failures
}

proc expect {condition what} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $what
    } else {
        fail $what
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Targets
# The frozen outline holds the cells and macros of 8 builders at 43% after synthesis
set target_utilization {0.42 0.60}
set aspect_tolerance 0.02
set ingress_width 47.0
set removed_layers {V7 M8 V8 M9 V9 Pad}
set track_limits {M4 0.10 M5 0.10 M6 0.10 M7 0.25}
set feed_grid 40.0
set feed_vdd {20.048 22.864}
set feed_vss {24.016 16.208}
set chain_limit 800

if {![file exists $database]} {
    fail "database $database exists"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_llx core_lly core_urx core_ury
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts "check: $database, core [format {%.2f x %.2f} $core_width $core_height] um"

# Outline
set aspect [expr {$core_width / $core_height}]
expect {abs($aspect - 4.0) <= 4.0 * $aspect_tolerance} "core aspect [format %.3f $aspect] is 4:1, long edges north and south"

# Utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $target_utilization low high
expect {$utilization >= $low && $utilization <= $high} \
    "utilization [format %.1f [expr {100 * $utilization}]]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2) within [expr {100 * $low}] to [expr {100 * $high}]%"

# Macros: count, orientation, row and order
set found {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {u_request_banks\W+g_bank\W+(\d+)\W} $name -> bank]} {
        dict set found request $bank $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_return_banks\W+g_bank\W+(\d+)\W} $name -> bank]} {
        dict set found return $bank $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {u_element_map\W} $name]} {
        dict set found map 0 $inst
    } else {
        fail "macro $name ($master) is one of the 17 known banks"
    }
}
foreach {kind number} {request 8 map 1 return 8} {
    set count [expr {[dict exists $found $kind] ? [dict size [dict get $found $kind]] : 0}]
    expect {$count == $number} "$number $kind macros found ($count)"
}
if {[llength $macros] != 17} {
    puts "check: $failures failures"
    exit 1
}

proc box {inst} {
    set bbox [$inst getBBox]
    return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

set bad_orient {}
set off_row {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        lappend bad_orient "[$inst getName] $orient"
    }
    if {![$inst isFixed]} {
        lappend bad_orient "[$inst getName] not fixed"
    }
    lassign [box $inst] x0 y0 x1 y1
    # The row is 84 um tall, and a return column 0.48 um more for the gap between its banks
    if {$x0 < $core_llx || $x1 > $core_urx || $y0 < $core_ury - 84.7 || $y1 > $core_ury} {
        lappend off_row [$inst getName]
    }
}
expect {![llength $bad_orient]} "macros upright (R0 or MY) and fixed [join $bad_orient {, }]"
expect {![llength $off_row]} "macros in one row flush with the north core edge [join $off_row {, }]"

set tops {}
foreach kind {request map} {
    dict for {bank inst} [dict get $found $kind] {
        lappend tops [expr {$core_ury - [lindex [box $inst] 3]}]
    }
}
expect {[tcl::mathfunc::max {*}$tops] < 0.1} "tall macros within 0.1 um of the north edge"

# West to east: request banks 0 to 7, element map, return bank columns
set order {}
foreach bank {0 1 2 3 4 5 6 7} {
    lappend order [lindex [box [dict get $found request $bank]] 0]
}
lappend order [lindex [box [dict get $found map 0]] 0]
foreach bank {0 2 4 6} {
    lappend order [lindex [box [dict get $found return $bank]] 0]
}
expect {$order eq [lsort -real $order]} "macro order west to east follows the data flow"
expect {[lindex $order 0] - $core_llx >= $ingress_width} "[format %.1f [expr {[lindex $order 0] - $core_llx}]] um west of the macro row free for ingress"

# Request pairs face their shared channels: MY then R0. The element map and every return
# column face east (MY), each into its own channel.
set pairs {}
foreach {west east} {0 1 2 3 4 5 6 7} {
    lappend pairs [list [dict get $found request $west] [dict get $found request $east]]
}
set unpaired {}
foreach pair $pairs {
    lassign $pair west east
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend unpaired "[$west getName] [$west getOrient] / [$east getName] [$east getOrient]"
    }
}
expect {![llength $unpaired]} "request pairs face their shared channels [join $unpaired {; }]"
set west_facing {}
foreach inst [concat [dict values [dict get $found map]] [dict values [dict get $found return]]] {
    if {[$inst getOrient] ne "MY"} {
        lappend west_facing "[$inst getName] [$inst getOrient]"
    }
}
expect {![llength $west_facing]} "element map and return columns face east (MY) [join $west_facing {; }]"

foreach bank {0 2 4 6} {
    set upper [box [dict get $found return $bank]]
    set lower [box [dict get $found return [expr {$bank + 1}]]]
    set gap [expr {[lindex $upper 1] - [lindex $lower 3]}]
    set stacked [expr {abs([lindex $upper 0] - [lindex $lower 0]) < 0.001 && $gap > 0.4 && $gap < 1.0}]
    expect {$stacked && [[dict get $found return $bank] getOrient] eq [[dict get $found return [expr {$bank + 1}]] getOrient]} \
        "return banks $bank and [expr {$bank + 1}] stacked in one column, [format %.3f $gap] um apart"
}

# Halos and channel blockages
set no_halo {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [um [$halo xMin]] < 1.0 || [um [$halo xMax]] < 1.0 || [um [$halo yMin]] < 1.0} {
        lappend no_halo [$inst getName]
    }
}
expect {![llength $no_halo]} "every macro has a halo of 1 um or more [join $no_halo {, }]"

set intrusions 0
foreach inst $cells {
    if {![$inst isPlaced]} continue
    lassign [box $inst] cx0 cy0 cx1 cy1
    foreach macro $macros {
        lassign [box $macro] mx0 my0 mx1 my1
        if {$cx1 > $mx0 - 1.0 && $cx0 < $mx1 + 1.0 && $cy1 > $my0 - 1.0 && $cy0 < $my1 + 1.0} {
            incr intrusions
            break
        }
    }
}
expect {$intrusions == 0} "no standard cell within 1 um of a macro ($intrusions)"

set channel_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr channel_blockages
    }
}
expect {$channel_blockages >= 9} "partial placement blockages in the 9 pin channels ($channel_blockages)"

# Placement state
set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
expect {$unplaced == 0} "every standard cell placed ($unplaced unplaced)"

# Pins by prefix and edge
set request_x0 [lindex [box [dict get $found request 0]] 0]
set request_x1 [lindex [box [dict get $found request 7]] 2]
set map_x0 [lindex [box [dict get $found map 0]] 0]
set result_x0 [lindex [box [dict get $found return 4]] 0]
set die_llx [um [$die xMin]]
set die_lly [um [$die yMin]]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
set rules [list \
    {s_req_*} top [expr {$die_llx}] [expr {$core_llx + $ingress_width + 14.0}] {M5} \
    {m_pkt_*} bottom $request_x0 $request_x1 {M5} \
    {s_rsp_*} bottom $map_x0 $result_x0 {M5} \
    {m_res_*} bottom $result_x0 $die_urx {M5} \
    {*_clk} left $die_lly $die_ury {M4 M6} \
    {*_rst_n} left $die_lly $die_ury {M4 M6} \
    {scan_*} left $die_lly $die_ury {M4 M6}]
set misplaced {}
set counted 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set rule_found 0
    foreach {pattern edge from to layers} $rules {
        if {![string match $pattern $name]} continue
        set rule_found 1
        set pins [$term getBPins]
        if {![llength $pins]} {
            lappend misplaced "$name unplaced"
            break
        }
        foreach bpin $pins {
            foreach shape [$bpin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2.0}]
                set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2.0}]
                switch $edge {
                    top    { set ok [expr {abs([um [$shape yMax]] - $die_ury) < 0.01 && $x >= $from && $x <= $to}] }
                    bottom { set ok [expr {abs([um [$shape yMin]] - $die_lly) < 0.01 && $x >= $from && $x <= $to}] }
                    left   { set ok [expr {abs([um [$shape xMin]] - $die_llx) < 0.01 && $y >= $from && $y <= $to}] }
                }
                if {!$ok || $layer ni $layers} {
                    lappend misplaced "$name $layer [format {%.2f %.2f} $x $y]"
                }
            }
        }
        incr counted
        break
    }
    if {!$rule_found} {
        lappend misplaced "$name has no edge rule"
    }
}
expect {![llength $misplaced]} "$counted pins on their edges and layers by prefix [join [lrange $misplaced 0 9] {; }]"

# Layers: nothing above M7
set extra_layers {}
foreach name $removed_layers {
    if {[$tech findLayer $name] ne "NULL"} {
        lappend extra_layers $name
    }
}
expect {![llength $extra_layers]} "technology has no layer above M7 [join $extra_layers {, }]"
set top_routing ""
set top_level 0
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_routing [$layer getName]
    }
}
expect {$top_routing eq "M7"} "top routing layer is $top_routing"

set config [open [file join $tech_dir config.mk]]
set settings [read $config]
close $config
expect {[regexp {MAX_ROUTING_LAYER = M7\s} $settings] && [regexp {MIN_ROUTING_LAYER = M2\s} $settings] && [regexp {MIN_CLK_ROUTING_LAYER = M4\s} $settings]} \
    "flow routes signals on M2 to M7 and clocks from M4"
set fastroute [open [file join $tech_dir fastroute.tcl]]
set settings [read $fastroute]
close $fastroute
expect {[regexp {set_routing_layers -signal M2-M7} $settings] && [regexp {set_routing_layers -clock M4-M7} $settings]} \
    "global router limited to M2 to M7 for signals and M4 to M7 for clocks"

# Power grid track shares
set layer_tracks {}
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set name [$layer getName]
    if {[$layer getDirection] eq "VERTICAL"} {
        dict set layer_tracks $name [$grid getGridX]
    } else {
        dict set layer_tracks $name [$grid getGridY]
    }
}
set strap_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            dict lappend strap_boxes $layer [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
foreach {layer limit} $track_limits {
    set tech_layer [$tech findLayer $layer]
    set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    set width [$tech_layer getWidth]
    set tracks [lsort -integer -unique [dict get $layer_tracks $layer]]
    set core_lo [expr {$vertical ? [$core xMin] : [$core yMin]}]
    set core_hi [expr {$vertical ? [$core xMax] : [$core yMax]}]
    set span [expr {$vertical ? [$core dy] : [$core dx]}]
    set inside [lmap track $tracks { expr {$track >= $core_lo && $track <= $core_hi ? $track : [continue]} }]
    set blocked 0.0
    if {[dict exists $strap_boxes $layer]} {
        foreach shape [dict get $strap_boxes $layer] {
            lassign $shape net x0 y0 x1 y1
            set lo [expr {$vertical ? $x0 : $y0}]
            set hi [expr {$vertical ? $x1 : $y1}]
            set length [expr {$vertical ? $y1 - $y0 : $x1 - $x0}]
            set strap_width [expr {$hi - $lo}]
            # Only straps along the layer's direction take tracks; rails and via pads are left out.
            if {$length < $strap_width} continue
            set spacing [$tech_layer getSpacing $strap_width $length]
            set reach [expr {$spacing + $width / 2}]
            set hit 0
            foreach track $inside {
                if {$track > $lo - $reach && $track < $hi + $reach} {
                    incr hit
                }
            }
            set blocked [expr {$blocked + $hit * double($length)}]
        }
    }
    set share [expr {$blocked / ([llength $inside] * double($span))}]
    expect {$share <= $limit} "$layer supply straps take [format %.1f [expr {100 * $share}]]% of the tracks (limit [expr {100 * $limit}]%)"
}

# Feed points on M7
proc strap_at {shapes net x y} {
    global dbu
    foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1
        if {$name eq $net && $x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
            return 1
        }
    }
    return 0
}
set m7 [expr {[dict exists $strap_boxes M7] ? [dict get $strap_boxes M7] : {}}]
set missed {}
set points 0
foreach {net first} [list VDD $feed_vdd VSS $feed_vss] {
    lassign $first first_x first_y
    for {set x $first_x} {$x < $core_urx} {set x [expr {$x + $feed_grid}]} {
        if {$x < $core_llx} continue
        for {set y $first_y} {$y < $core_ury} {set y [expr {$y + $feed_grid}]} {
            incr points
            if {![strap_at $m7 $net $x $y]} {
                lappend missed "$net [format {%.3f %.3f} $x $y]"
            }
        }
    }
}
expect {$points > 0 && ![llength $missed]} "$points feed points on the 40 um grid land on M7 straps of their net [join [lrange $missed 0 5] {; }]"

# Wires above M7
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > 7 || [$layer getName] in $removed_layers} {
                incr high_wires
            }
        }
    }
}
expect {$high_wires == 0} "no supply wire above M7 ($high_wires)"

# Scan flops
set plain {}
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDF* $master]} {
        lappend scan_flops $inst
    }
}
expect {![llength $plain]} "no flop without scan ([llength $plain]) [join [lrange $plain 0 4] {, }]"
expect {[llength $scan_flops] > 0} "[llength $scan_flops] scan flops"

proc driver_root {net} {
    # Follow buffers and inverters back to the driving port or cell output
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return [list none ""]
        }
        set term [lindex [$net getBTerms] 0]
        if {$term ne ""} {
            return [list port [$term getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return [list cell $inst]
        }
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set net [$input getNet]
    }
    return [list none ""]
}

# An AND whose other input comes from scan_en, as stitched ahead of each scan_out port
proc scan_out_gate {inst iterm} {
    if {![string match AND2* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && $other ne $iterm && [lindex [driver_root [$other getNet]] 1] eq "scan_en"} {
            return 1
        }
    }
    return 0
}

# The scan flop or the ports that a flop's output reaches through buffers and scan_out gates
proc chain_successor {net} {
    set queue [list $net]
    set ports {}
    for {set depth 0} {$depth < 32 && [llength $queue]} {incr depth} {
        set next_queue {}
        foreach net $queue {
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list $inst $ports]
                }
                if {[regexp {^(BUF|HB)} $master] || [scan_out_gate $inst $iterm]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next_queue [$output getNet]
                        }
                    }
                }
            }
        }
        set queue $next_queue
    }
    return [list "" $ports]
}

set bad_enable 0
set tied 0
set chained 0
set chain_heads {}
foreach flop $scan_flops {
    set se [[$flop findITerm SE] getNet]
    if {$se eq "NULL" || [lindex [driver_root $se] 1] ne "scan_en"} {
        incr bad_enable
    }
    set si [[$flop findITerm SI] getNet]
    lassign [driver_root $si] kind source
    if {$kind eq "cell" && [string match TIELO* [[$source getMaster] getName]]} {
        incr tied
    } elseif {$kind eq "port" && [string match scan_in* $source]} {
        lappend chain_heads [list $source $flop]
    } elseif {$kind eq "cell" && [string match SDF* [[$source getMaster] getName]]} {
        incr chained
    }
}
expect {$bad_enable == 0} "scan enable of every scan flop comes from scan_en ($bad_enable not)"

if {![llength $chain_heads] && !$chained} {
    expect {$tied == [llength $scan_flops]} "chains not stitched yet: every scan input tied low ($tied of [llength $scan_flops])"
} else {
    # Trace each chain from its scan_in port to scan_out, through repair buffers
    set lengths {}
    set ends_ok 1
    foreach head $chain_heads {
        lassign $head port flop
        set length 0
        set seen {}
        while {$flop ne ""} {
            incr length
            dict set seen [$flop getName] 1
            lassign [chain_successor [[$flop findITerm QN] getNet]] next ports
            if {$next eq "" || [dict exists $seen [$next getName]]} {
                set ends_ok [expr {$ends_ok && [llength $ports] > 0}]
                break
            }
            set flop $next
        }
        lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    expect {$total + $tied == [llength $scan_flops]} "chains hold every scan flop ($total chained, $tied tied)"
    expect {[tcl::mathfunc::max {*}$lengths] <= $chain_limit} "longest chain [tcl::mathfunc::max {*}$lengths] of at most $chain_limit flops"
    expect {$ends_ok} "every chain ends on a scan_out port"

    # Gated scan outputs
    set ungated 0
    set scan_outs [lmap bterm [$block getBTerms] { expr {[string match scan_out* [$bterm getName]] ? $bterm : [continue]} }]
    foreach bterm $scan_outs {
        set gate ""
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate [$iterm getInst]
                }
            }
        }
        if {$gate ne "" && [regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
            lassign [driver_root [[$gate findITerm A] getNet]] kind gate
            if {$kind ne "cell"} {
                set gate ""
            }
        }
        if {$gate eq "" || ![scan_out_gate $gate ""]} {
            incr ungated
        }
    }
    expect {$ungated == 0} "every scan_out port is driven by an AND with scan_en ($ungated of [llength $scan_outs] not)"
}

puts "check: $failures failures"
exit [expr {$failures ? 1 : 0}]
