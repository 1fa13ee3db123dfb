# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]

# Strap sizes and track shares
# Every strap centre sits on its layer's track grid, because M5 to M7 allow right-way
# wires on grid only, and no M6 or M7 wire may be wider than 0.544 um. Counting the tracks
# that a strap covers or comes within spacing of, the grid takes 9.3% of M5, 9.9% of M6
# and 24.7% of M7 (tests/signoff/check_grid.py).
# M7 pitch 8 um divides the 40 um feed grid, so every fifth VDD and VSS strap carries feed points.
set m5_width 0.216
set m5_pitch 7.2
set m6_vdd_width 0.544
set m6_vss_width 0.416
set m6_pitch 13.312
set m7_width 0.544
set m7_pitch 8.0
set m7_flank 1.28

# Strap centres in die coordinates: VDD on M7 at 20.048 + 8k um, VSS 3.968 um east of it
set m7_vdd 20.048
set m7_gap 3.968
set m6_vdd 9.552
set m6_edge_vdd 4.176
set m5_vdd 3.612

# pdngen counts a strap's offset to its centre, from the core edge
proc first_offset {centre width pitch origin} {
    set offset [expr {$centre - $origin}]
    return [expr {$offset - floor($offset / $pitch) * $pitch}]
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2.0 - $m5_width}] \
    -offset [first_offset $m5_vdd $m5_width $m5_pitch $core_llx] -starts_with POWER

# Place M6 straps, VSS first at y 2.896 um so that VSS straps run along both core edges
# Three M6 pitches are 39.936 um, so a feed row on an M6 strap of its own net stays
# within 0.2 um of one for all four rows, and the feed current splits at once into M6 and M7.
# VDD straps are 0.544 um and VSS straps 0.416 um wide. At 0.544 um on both nets M6 would
# take 10.9% of its tracks.
add_pdn_stripe -grid core -layer M6 -width $m6_vss_width -pitch $m6_pitch \
    -offset [first_offset [expr {$m6_vdd - $m6_pitch / 2.0}] $m6_vss_width $m6_pitch $core_lly] \
    -nets VSS
add_pdn_stripe -grid core -layer M6 -width $m6_vdd_width -pitch $m6_pitch \
    -offset [expr {$m6_vdd + $m6_pitch - $core_lly}] -nets VDD

# Give the bottom rows a second VDD strap
# Without it the bottom rows reach VDD through 7 um of M5, and the dense logic at x 160 to
# 240 um reads its highest VDD drop along the bottom edge. The lowest 0.544 um VDD strap
# narrows to 0.288 um to pay for the tracks.
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $m6_pitch \
    -offset [expr {$m6_vdd - $core_lly}] -nets VDD -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.16 -pitch $m6_pitch \
    -offset [expr {$m6_edge_vdd - $core_lly}] -nets VDD -number_of_straps 1

add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
    -spacing [expr {$m7_gap - $m7_width}] \
    -offset [first_offset $m7_vdd $m7_width $m7_pitch $core_llx] -starts_with POWER

# Flank each fed M7 strap with one strap of its net on either side
# A flank 0.64 um from the fed strap is dropped by pdngen without a message, so they sit 1.28 um away.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch 40.0 \
    -spacing [expr {$m7_gap + 2 * $m7_flank - $m7_width}] \
    -offset [first_offset [expr {$m7_vdd - $m7_flank}] $m7_width 40.0 $core_llx] -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch 40.0 \
    -spacing [expr {$m7_gap - 2 * $m7_flank - $m7_width}] \
    -offset [first_offset [expr {$m7_vdd + $m7_flank}] $m7_width 40.0 $core_llx] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 46 nm apart: pdngen's default array puts them 34 nm apart, below the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM grids
# Each macro gets a grid of its own, so that its M5 straps continue the core M5 pattern and
# share its tracks.
set sram_index 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {fakeram_256x128 fakeram_256x64}} {
        continue
    }

    # Anchor and escape the name, since pdngen reads -instances as regular expressions
    set pattern ^[regsub -all {[][\\.^$*+?(){}|]} [$inst getName] {\\&}]\$
    define_pdn_grid -name sram$sram_index -voltage_domains CORE -macro -instances [list $pattern] \
        -halo {1.08 1.08 1.08 1.08}

    # Start at the first core M5 position inside the macro, whichever net it belongs to
    set inst_llx [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set half_pitch [expr {$m5_pitch / 2.0}]
    set offset [first_offset $m5_vdd $m5_width $half_pitch $inst_llx]
    set first [expr {round(($inst_llx + $offset - $m5_vdd) / $half_pitch) % 2 ? "GROUND" : "POWER"}]
    add_pdn_stripe -grid sram$sram_index -layer M5 -width $m5_width -pitch $m5_pitch \
        -spacing [expr {$half_pitch - $m5_width}] -offset $offset -starts_with $first
    add_pdn_connect -grid sram$sram_index -layers {M4 M5}
    add_pdn_connect -grid sram$sram_index -layers {M5 M6}
    incr sram_index
}
