source /opt/signoff/sdc.tcl
set sdc_dir [file dirname [file normalize [info script]]]
# the flow reads a copy of this file from its results folder
if {![file exists $sdc_dir/common.sdc]} { set sdc_dir $::env(VU_FLOW) }
source $sdc_dir/common.sdc

# mode: the core runs on host_clk through the clock mux
set_case_analysis 1 [get_ports clk_sel]

# host_clk
create_clock -name host_clk -period $host_period [get_ports host_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks host_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks host_clk]

# core_host_clk, which is host_clk after the clock mux
# a clock of its own keeps the core registers out of the host port budgets
create_generated_clock -name core_host_clk -source [get_ports host_clk] -combinational \
  [get_pins -of_objects [get_nets core_clock] -filter "direction == output"]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_host_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_host_clk]

# crossings between host_clk and core_host_clk
# the synchronizers and the handshake stay in place when both run on one
# clock, so the crossings keep the bound of the main mode and no hold check
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks host_clk] -to [get_clocks core_host_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_host_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_host_clk]
set_false_path -hold -from [get_clocks core_host_clk] -to [get_clocks host_clk]

source $sdc_dir/ports.sdc
