# Scan shift mode

# The tester drives both clock ports at 100 MHz.
set core_period 10000
set host_period 10000
# The functional ports stand still while the tester shifts; give them a tenth of the period.
set host_budget 1000
set scan_budget 1000
set link_budget 1000
set scan_enable 1
source [file join [file dirname [file normalize [info script]]] alderney_ave.sdc]
