source /opt/signoff/sdc.tcl
set sdc_dir [file dirname [file normalize [info script]]]
# the flow reads a copy of this file from its results folder
if {![file exists $sdc_dir/common.sdc]} { set sdc_dir $::env(LSU_FLOW) }
source $sdc_dir/common.sdc

# clk
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

source $sdc_dir/ports.sdc
