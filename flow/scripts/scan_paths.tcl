# Scan shift paths in the flow

# The flow times both modes at once, with scan_en free. A scan hop into SI is only ever captured
# while the tester shifts at 10 ns, which is 11 core periods, so its setup check moves to the
# eleventh edge and its hold check stays at the launching edge. Sign-off times the same hops in
# its shift mode at 10 ns, and its func mode holds scan_en at 0, where SI is never selected.
set_multicycle_path -setup 11 -to [get_pins */SI]
set_multicycle_path -hold 10 -to [get_pins */SI]

# A chain's last flop reaches its scan_out port through an AND with scan_en, so that path also
# carries data only while the tester shifts and gets the same edges. The bound from scan_en stays,
# since a path delay outranks a multicycle path.
set_multicycle_path -setup 11 -to [get_ports scan_out*]
set_multicycle_path -hold 10 -to [get_ports scan_out*]
