# Port register clocks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc skew_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc skew_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc skew_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock arrival of the rising edge at a pin in ps, per corner, midway between early and late
proc skew_arrivals {iterm} {
    set vertex [lindex [[skew_pin $iterm] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
                dict lappend times $corner [$path arrival]
            }
        }
        $paths finish
    }
    return [dict map {corner values} $times {
        expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
    }]
}

# Walk a clock from its port through buffers and gates. Each net gets its driver, the gate it
# lies behind (or NULL) and its loads by kind: registers, gates and buffers.
proc skew_walk {clock} {
    set block [ord::get_db_block]
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return {}
    }
    set nets {}
    set queue [list [list [$port getNet] NULL NULL]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gate driver
        set queue [lrange $queue 1 end]
        set entry [dict create net $net gate $gate driver $driver registers {} gates {} buffers {}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                dict lappend entry buffers $iterm
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output $gate $inst]
                }
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                dict lappend entry gates $iterm
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output $inst $inst]
                }
            } elseif {[skew_register $inst] && $pin eq "CLK"} {
                dict lappend entry registers $iterm
            }
        }
        dict set nets [$net getName] $entry
    }
    return $nets
}

proc skew_kind {entry} {
    if {[llength [dict get $entry registers]]} {
        return registers
    }
    if {[llength [dict get $entry gates]]} {
        return gates
    }
    return buffers
}

# Positions of a net's loads, and the half perimeter around a set of positions
proc skew_points {entry} {
    set points {}
    foreach kind {registers gates buffers} {
        foreach iterm [dict get $entry $kind] {
            lappend points [skew_center [$iterm getInst]]
        }
    }
    return $points
}

proc skew_span {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Registers that an input port reaches through logic, or that reach an output port. Clock,
# scan enable and scan ports are left out, since the scan reorder after this step picks the
# flops at the chain ends.
proc skew_port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_en$|scan_in\[)} [get_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp {^scan_out\[} [get_name $port]]} {
            lappend outputs $port
        }
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[skew_register $inst]} {
            dict set found [$inst getName] 1
        }
    }
    return $found
}

# Measure every register of a clock, and report the port registers against the mean
proc skew_measure {clock nets ports label} {
    report_worst_slack -max
    set arrivals {}
    set sums {}
    set count 0
    dict for {name entry} $nets {
        foreach iterm [dict get $entry registers] {
            set times [skew_arrivals $iterm]
            dict set arrivals [[$iterm getInst] getName] $times
            dict for {corner time} $times {
                dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
            }
            incr count
        }
    }
    set means [dict map {corner sum} $sums {expr {$sum / $count}}]
    dict for {corner mean} $means {
        set offsets {}
        dict for {name times} $arrivals {
            if {[dict exists $ports $name]} {
                lappend offsets [expr {[dict get $times $corner] - $mean}]
            }
        }
        if {![llength $offsets]} {
            continue
        }
        set offsets [lsort -real $offsets]
        set beyond_budget [llength [lmap offset $offsets {if {abs($offset) > 45.45} {set offset} else continue}]]
        set beyond_target [llength [lmap offset $offsets {if {abs($offset) > 30} {set offset} else continue}]]
        puts [format "port_skew: %s %s, %s: %d port registers of %d, mean %.1f ps, %.1f to %.1f ps from it, %d beyond 30 ps, %d beyond 45.45 ps" \
            $clock $corner $label [llength $offsets] $count $mean [lindex $offsets 0] [lindex $offsets end] $beyond_target $beyond_budget]
    }
    return [list $arrivals $means]
}

# Worst offset over the corners after a shift of each corner's arrival. A shift without a
# corner's arrival comes from a pin that timing has not reached yet, such as the input of a
# buffer placed earlier in the same pass, and scores as no better than any other (run 23
# stopped on it with 'key "slow" not known in dictionary').
proc skew_score {offsets shift} {
    set worst 0.0
    foreach item $offsets {
        dict for {corner offset} $item {
            if {![dict exists $shift $corner]} {
                return 1e9
            }
            set worst [expr {max($worst, abs($offset + [dict get $shift $corner]))}]
        }
    }
    return $worst
}

proc skew_difference {late early} {
    return [dict map {corner time} $late {expr {$time - [dict get $early $corner]}}]
}

# Nearest pin of a net to a point, with its distance in um
proc skew_nearest {entry point} {
    lassign $point x y
    set best NULL
    set best_distance 0
    foreach kind {registers gates buffers} {
        foreach iterm [dict get $entry $kind] {
            lassign [skew_center [$iterm getInst]] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $iterm
                set best_distance $distance
            }
        }
    }
    return [list $best [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# One pass over a clock: group the port registers beyond the trigger by the clock pin that moves
# them (their own, or their gate's when every register behind the gate is a port register), then
# re-hang each group on a nearby net of the tree, give it a leaf of its own fed from a nearby net,
# or delay it.
proc skew_pass {clock ports limits settings pass} {
    dict with settings {}
    set block [ord::get_db_block]
    set nets [skew_walk $clock]
    if {![dict size $nets]} {
        return 0
    }
    lassign [skew_measure $clock $nets $ports "pass $pass"] arrivals means
    set cache {}

    # Group the port registers beyond the trigger. Those behind a buffer of an earlier pass
    # settle closer to the mean, since that buffer's input can move on its own.
    set zero [dict map {corner mean} $means {expr 0.0}]
    set groups {}
    dict for {name entry} $nets {
        foreach iterm [dict get $entry registers] {
            set register [[$iterm getInst] getName]
            if {![dict exists $ports $register]} {
                continue
            }
            set pin $iterm
            set members [list $register]
            set gate [dict get $entry gate]
            if {$gate ne "NULL"} {
                set members [lmap item [dict get $entry registers] {[$item getInst] getName}]
                if {[llength [lmap member $members {if {[dict exists $ports $member]} continue else {set member}}]] == 0} {
                    set pin [$gate findITerm CLK]
                } else {
                    set members [list $register]
                }
            }
            set net [$pin getNet]
            set driver [dict get $nets [$net getName] driver]
            set limit [expr {$driver ne "NULL" && [string match port_skew_* [$driver getName]] ? $settle : $trigger}]
            set offsets [skew_difference [dict get $arrivals $register] $means]
            if {[skew_score [list $offsets] $zero] <= $limit} {
                continue
            }
            set key [list [$net getName] [expr {[tcl::mathop::+ {*}[dict values $offsets]] > 0 ? "late" : "early"}]]
            dict set groups $key pins $pin 1
            foreach member $members {
                dict set groups $key members $member 1
            }
        }
    }

    set moved 0
    set index [llength [lmap inst [$block getInsts] {if {[string match port_skew_* [$inst getName]]} {set inst} else continue}]]
    dict for {key group} $groups {
        lassign $key net_name direction
        set entry [dict get $nets $net_name]
        set pins [dict keys [dict get $group pins]]
        set offsets [lmap member [dict keys [dict get $group members]] {skew_difference [dict get $arrivals $member] $means}]
        set now [skew_score $offsets $zero]
        set pin_kind [expr {[string match ICG* [[[[lindex $pins 0] getInst] getMaster] getName]] ? "gates" : "registers"}]

        # Arrival at the group's pins and the centre of the group
        set sums {}
        set xs {}
        set ys {}
        foreach iterm $pins {
            dict for {corner time} [skew_arrivals $iterm] {
                dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time / [llength $pins]}]
            }
            lassign [skew_center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set here [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        set feed NULL
        set driver [dict get $entry driver]
        if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
            set feed [skew_arrivals [$driver findITerm A]]
        }

        # A group that fills its net moves with the input of the net's buffer, so that no
        # buffer is left without loads
        set loads [expr {[llength [dict get $entry registers]] + [llength [dict get $entry gates]] + [llength [dict get $entry buffers]]}]
        set whole [expr {$feed ne "NULL" && [llength $pins] == $loads}]
        set own [expr {$whole && [string match port_skew_* [$driver getName]]}]
        if {$whole} {
            set source [skew_center $driver]
        }

        # Candidate nets: ungated, within reach, within the builder's fanout and span
        set best_score $now
        set best {}
        if {[dict get $entry gate] eq "NULL"} {
            dict for {name candidate} $nets {
                if {$name eq $net_name || [dict get $candidate gate] ne "NULL" || [dict get $candidate driver] eq "NULL"} {
                    continue
                }
                set kind [skew_kind $candidate]
                set loads [expr {[llength [dict get $candidate registers]] + [llength [dict get $candidate gates]] + [llength [dict get $candidate buffers]]}]
                if {!$loads} {
                    continue
                }
                set points [skew_points $candidate]
                set room [expr {[dict get $limits $kind fanout] - $loads}]
                if {$whole && $room >= 1} {
                    lassign [skew_nearest $candidate $source] nearest distance
                    if {$distance <= $reach && [skew_span [concat $points [list $source]]] <= [dict get $limits $kind span]} {
                        if {![dict exists $cache $nearest]} {
                            dict set cache $nearest [skew_arrivals $nearest]
                        }
                        set score [skew_score $offsets [skew_difference [dict get $cache $nearest] $feed]]
                        if {$score < $best_score - ($own ? 3.0 : 5.0)} {
                            set best_score $score
                            set best [list feed $name $score]
                        }
                    }
                }
                if {$whole} {
                    continue
                }
                lassign [skew_nearest $candidate $here] nearest distance
                if {$distance > $reach} {
                    continue
                }
                if {![dict exists $cache $nearest]} {
                    dict set cache $nearest [skew_arrivals $nearest]
                }
                set there [dict get $cache $nearest]
                if {$kind eq $pin_kind && $room >= [llength $pins]} {
                    set span [skew_span [concat $points [lmap iterm $pins {skew_center [$iterm getInst]}]]]
                    if {$span <= [dict get $limits $kind span]} {
                        set score [skew_score $offsets [skew_difference $there $sums]]
                        if {$score < $best_score - 1.0} {
                            set best_score $score
                            set best [list rehang $name $score]
                        }
                    }
                }
                if {$feed ne "NULL" && $room >= 1 && [skew_span [concat $points [list $here]]] <= [dict get $limits $kind span]} {
                    set score [skew_score $offsets [skew_difference $there $feed]]
                    if {$score < $best_score - 5.0} {
                        set best_score $score
                        set best [list leaf $name $score]
                    }
                }
            }
        }
        if {![llength $best] && $direction eq "early"} {
            set best [list delay $net_name {}]
        }
        if {![llength $best]} {
            puts [format "port_skew: %s: %d registers on %s stay %s (%.1f ps), no net within reach does better" \
                $clock [llength $offsets] $net_name $direction $now]
            continue
        }

        # Apply
        lassign $best action target score
        set target_net [$block findNet $target]
        if {$action eq "rehang"} {
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $target_net
            }
            dict set nets $target $pin_kind [concat [dict get $nets $target $pin_kind] $pins]
        } elseif {$action eq "feed"} {
            set input [$driver findITerm A]
            $input disconnect
            $input connect $target_net
            dict set nets $target buffers [concat [dict get $nets $target buffers] [list $input]]
        } else {
            if {$action eq "delay"} {
                set master $delay
            } else {
                set master [[[dict get $entry driver] getMaster] getName]
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "port_skew_${action}_$index"]
            set output [odb::dbNet_create $block "port_skew_${action}_$index"]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $target_net
            [$buffer findITerm Y] connect $output
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation {*}$here
            $buffer setPlacementStatus PLACED
            dict set nets $target buffers [concat [dict get $nets $target buffers] [list [$buffer findITerm A]]]
            incr index
        }
        set what [dict get {rehang "moved to" feed "buffer fed from" leaf "on a leaf of their own from" delay "behind a delay buffer on"} $action]
        set expected [expr {$score eq "" ? "" : [format ", expected within %.1f ps" $score]}]
        puts [format "port_skew: %s: %d registers (%d clock pins) on %s, %s %.1f ps, %s %s%s" \
            $clock [llength $offsets] [llength $pins] $net_name $direction $now $what $target $expected]
        incr moved
    }
    return $moved
}

# Builder's limits for each kind of net: the most loads on any net, and the span that nine in
# ten nets keep within (a few branch nets of the tree cross the strip)
proc skew_limits {clock} {
    set fanouts {}
    set spans {}
    dict for {name entry} [skew_walk $clock] {
        if {[dict get $entry gate] ne "NULL" || [dict get $entry driver] eq "NULL"} {
            continue
        }
        set loads [expr {[llength [dict get $entry registers]] + [llength [dict get $entry gates]] + [llength [dict get $entry buffers]]}]
        if {$loads} {
            dict lappend fanouts [skew_kind $entry] $loads
            dict lappend spans [skew_kind $entry] [skew_span [skew_points $entry]]
        }
    }
    set limits {}
    dict for {kind values} $spans {
        set values [lsort -integer $values]
        dict set limits $kind span [lindex $values [expr {[llength $values] * 9 / 10}]]
        dict set limits $kind fanout [tcl::mathfunc::max {*}[dict get $fanouts $kind]]
    }
    return $limits
}

# Settings
# Groups beyond 25 ps at SS or FF move, which leaves margin to the 30 ps aimed at with placement
# parasitics, and a group behind a buffer of this step moves again beyond 10 ps. A group moves at
# most 15 um to the nearest pin of its new net. Delay buffers are the smallest of the tree
# builder's buffers.
set cts_args $::env(CTS_ARGS)
set settings [dict create trigger 25.0 settle 10.0 reach 15.0 \
    delay [lindex [lindex $cts_args [expr {[lsearch $cts_args -buf_list] + 1}]] 0]]
set limits [skew_limits core_clk]
dict for {kind limit} $limits {
    puts [format "port_skew: nets of %s as built: at most %d loads, nine in ten within %.1f um" \
        $kind [dict get $limit fanout] [expr {[dict get $limit span] / double($dbu)}]]
}
set ports [skew_port_registers]
puts "port_skew: [dict size $ports] port registers"

# Move the core_clk groups. A new leaf's delay depends on its load, so a later pass feeds it again.
# host_clk is only reported, since its budget is 5% of its 1000 ps period.
set moved 0
foreach pass {1 2 3} {
    set moved [skew_pass core_clk $ports $limits $settings $pass]
    if {!$moved} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
if {$moved} {
    skew_measure core_clk [skew_walk core_clk] $ports "after the moves"
}
skew_measure host_clk [skew_walk host_clk] $ports "as built"
