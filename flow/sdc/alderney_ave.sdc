# Alderney-AVE constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
# Derate the SRAMs by 10%, since their views are typical only. Their setup and hold
# requirements both grow by 10%, so that 50 ps of hold counts as 55 ps.
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Scan enable
if {$scan_enable ne "free"} {
    # Hold scan_en at its mode's value: 0 in functional operation, 1 while the tester shifts.
    set_case_analysis $scan_enable [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Host request stream
set host_inputs [get_ports {s_req_tdata[*] s_req_tuser[*] s_req_tvalid s_req_tlast}]
set host_outside [at_mean_arrival host_clk]
set_input_delay -max $host_budget {*}$host_outside $host_inputs
set_input_delay -min 0 {*}$host_outside $host_inputs
set_output_delay -max $host_budget {*}$host_outside [get_ports s_req_tready]
set_output_delay -min 0 {*}$host_outside [get_ports s_req_tready]

# Packet, response and result links
set core_inputs [get_ports {m_pkt_ready s_rsp_data[*] s_rsp_tag[*] s_rsp_valid m_res_ready}]
set core_outputs [get_ports {m_pkt_data[*] m_pkt_keep[*] m_pkt_start[*] m_pkt_dest[*] m_pkt_tag[*]
    m_pkt_count[*] m_pkt_valid s_rsp_ready m_res_data[*] m_res_tag[*] m_res_line[*] m_res_last
    m_res_kind[*] m_res_valid}]
set core_outside [at_mean_arrival core_clk]
set_input_delay -max $link_budget {*}$core_outside $core_inputs
set_input_delay -min 0 {*}$core_outside $core_inputs
set_output_delay -max $link_budget {*}$core_outside $core_outputs
set_output_delay -min 0 {*}$core_outside $core_outputs

# Scan ports
# Chains 0 to 3 shift on host_clk and chains 4 to 39 on core_clk (flow/scripts/scan_stitch.tcl).
# In func mode the scan ports carry no traffic and get only a small budget, so that their paths
# stay bounded without repair chasing the wire from a chain's far end to the west edge.
set host_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set host_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_scan {}
set core_scan_out {}
for {set chain 4} {$chain < 40} {incr chain} {
    lappend core_scan [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay -max $scan_budget {*}$host_outside $host_scan
set_input_delay -min 0 {*}$host_outside $host_scan
set_output_delay -max $scan_budget {*}$host_outside $host_scan_out
set_output_delay -min 0 {*}$host_outside $host_scan_out
set_input_delay -max $scan_budget {*}$core_outside $core_scan
set_input_delay -min 0 {*}$core_outside $core_scan
set_output_delay -max $scan_budget {*}$core_outside $core_scan_out
set_output_delay -min 0 {*}$core_outside $core_scan_out

# Clock domain crossings
# Every path from host_clk to core_clk goes through the crossing FIFO (Gray write pointer into
# two-stage synchronizers, FIFO words read only once the synchronized pointer shows them written)
# or through the reset synchronizers. The bound keeps pointer bits within one core period of each other.
set_max_delay 900 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks: the synchronizers absorb any relation of the edges.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# The read pointer and the core reset state return to host_clk through synchronizers in the same way.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# No hold check between asynchronous clocks, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# Asynchronous resets
set reset_ports [get_ports {core_rst_n host_rst_n}]
# Each reset port is asynchronous to both clocks and feeds only the first stage of its reset
# synchronizers, so only the wire to that stage is bounded.
set_max_delay 900 -ignore_clock_latency -from $reset_ports
# A reset edge has no fixed relation to any clock edge, so it gets no hold check.
set_false_path -hold -from $reset_ports

if {$scan_enable eq "free"} {
    # Bound scan_en like a reset where no mode holds it, since the tester switches it between clock pulses.
    set_max_delay 900 -ignore_clock_latency -from [get_ports scan_en]
    # Switched between clock pulses, so scan_en has no hold relation to either clock.
    set_false_path -hold -from [get_ports scan_en]
}
