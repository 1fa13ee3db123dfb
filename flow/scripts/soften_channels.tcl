# Channel blockages before legalization

# Make the channel blockages soft once global placement has used them. With partial blockages
# the detailed placer ran over 20 minutes without finishing; with soft ones it took 5 s.
foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
        $blockage setSoft
    }
}
