# After global placement

# Stitch the scan chains, then buffer the nets of many loads
source [file join $::env(FLOW_DIR) scripts scan_stitch.tcl]
source [file join $::env(FLOW_DIR) scripts fanout_trees.tcl]
