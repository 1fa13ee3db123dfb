# Faults planted in a placed database

# Read FAULT_IN and write FAULT_OUT with one fault for each check named in test_check_placed.py
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn one request bank upside down
foreach inst [$block getInsts] {
    if {[regexp {u_request_banks\W+g_bank\W+3\W.*u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] turned to R180"
    }
}

# Turn one return column to face west
foreach inst [$block getInsts] {
    if {[regexp {u_return_banks\W+g_bank\W+6\W.*u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        puts "fault: [$inst getName] turned to face west"
    }
}

# Move a request pin to the south edge
set term [$block findBTerm {s_req_tdata[0]}]
foreach bpin [$term getBPins] {
    set shape [lindex [$bpin getBoxes] 0]
    set layer [$shape getTechLayer]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $term]
    odb::dbBox_create $bpin $layer [expr {300 * $dbu}] 0 [expr {300 * $dbu + 24}] 100
    $bpin setPlacementStatus PLACED
    puts "fault: s_req_tdata\[0\] moved to the south edge"
    break
}

# Drop a cell into the halo of the element map
foreach inst [$block getInsts] {
    if {[regexp {u_element_map\W.*u_macro$} [$inst getName]]} {
        set box [$inst getBBox]
        set victim [lindex [lmap cell [$block getInsts] { expr {[string match *TIELO* [[$cell getMaster] getName]] ? $cell : [continue]} }] 0]
        $victim setLocation [expr {[$box xMin] - 540}] [expr {[$box yMin] + 2700}]
        puts "fault: [$victim getName] placed beside [$inst getName]"
    }
}

# Put one plain flop back
foreach inst [$block getInsts] {
    if {[string match SDFHx1* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        set location [$inst getLocation]
        set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
        odb::dbInst_destroy $inst
        set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
        foreach pin {CLK D QN} net $nets {
            [$plain findITerm $pin] connect $net
        }
        $plain setLocation {*}$location
        $plain setPlacementStatus PLACED
        puts "fault: $name is a plain flop again"
        break
    }
}

# Drive one scan_out port from a buffer instead of its gate on scan_en
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "fault: [$net getName] has no driver"
}
set port_net [[$block findBTerm {scan_out[1]}] getNet]
set port_driver [net_driver $port_net]
set gate [$port_driver getInst]
while {[string match BUF* [[$gate getMaster] getName]]} {
    set gate [[net_driver [[$gate findITerm A] getNet]] getInst]
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_fault_buffer]
[$buffer findITerm A] connect [[$gate findITerm A] getNet]
# The stitched port buffer is marked don't-touch against timing repair
[$port_driver getInst] setDoNotTouch 0
$port_driver disconnect
[$buffer findITerm Y] connect $port_net
$buffer setLocation {*}[$gate getLocation]
$buffer setPlacementStatus PLACED
puts "fault: scan_out\[1\] driven by a buffer, not by [$gate getName]"

# Remove the channel blockages
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
puts "fault: channel blockages removed"

# Thicken the M7 grid beyond its track share
set vdd [$block findNet VDD]
set swire [odb::dbSWire_create $vdd ROUTED]
set m7 [[[ord::get_db] getTech] findLayer M7]
set core [$block getCoreArea]
for {set x [expr {[$core xMin] + 1000}]} {$x < [$core xMax] - 1000} {incr x 2000} {
    odb::dbSBox_create $swire $m7 $x [$core yMin] [expr {$x + 544}] [$core yMax] STRIPE
}
puts "fault: extra M7 straps every 2 um"

write_db $::env(FAULT_OUT)
