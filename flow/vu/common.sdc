# periods in ps; the reduced configuration sets its own through the environment
set core_period 1250
set host_period 1500
if {[info exists ::env(VU_CORE_PERIOD)]} { set core_period $::env(VU_CORE_PERIOD) }
if {[info exists ::env(VU_HOST_PERIOD)]} { set host_period $::env(VU_HOST_PERIOD) }

set setup_uncertainty 20
set hold_uncertainty 10
set crossing_bound [expr {min($core_period, $host_period)}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so it takes twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]
