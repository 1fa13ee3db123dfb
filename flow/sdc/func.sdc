# Functional mode

set core_period 909
# Host clock at its unspread period; the down-spread only lengthens it.
set host_period 1000
set host_budget 400
set scan_budget 100
set link_budget 450
set scan_enable 0
source [file join [file dirname [file normalize [info script]]] alderney_ave.sdc]
