source /opt/signoff/sdc.tcl
set sdc_dir [file dirname [file normalize [info script]]]
# the flow reads a copy of this file from its results folder
if {![file exists $sdc_dir/common.sdc]} { set sdc_dir $::env(VU_FLOW) }
source $sdc_dir/common.sdc

# mode: the core runs on core_clk
set_case_analysis 0 [get_ports clk_sel]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]

# host_clk
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks host_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks host_clk]

# crossings between host_clk and core_clk
# every crossing passes a two-stage synchronizer, or holds its data stable
# until a synchronized handshake takes it, so only the delay is bounded
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks host_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks host_clk]
# hold across the crossings is left unchecked for the same reason
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

source $sdc_dir/ports.sdc
