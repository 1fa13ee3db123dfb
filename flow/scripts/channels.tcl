# Channel density

source [file join $::env(FLOW_DIR) scripts plan.tcl]

# Cap the placement density in the pin channels
# The register stages and hold buffers need under a fifth of each channel. Capping the rest
# at 50% keeps crossbar logic from filling the channels and leaves tracks for the signals
# that run from the macro pins to the logic band.
foreach channel $channels {
    lassign $channel x0 x1 y0 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity 50
    puts "channels: [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1] at 50%"
}
