# Implementation constraints

set core_period 909
set host_period 1000
# Leave scan_en free in the flow, so that repair sees shift and capture paths together.
set host_budget 400
set scan_budget 100
set link_budget 450
set scan_enable free
# The flow copies this file into its results, so the shared part is found through the environment.
source [file join $::env(ALDERNEY_SDC_DIR) alderney_ave.sdc]
