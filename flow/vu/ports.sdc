# host interface, on host_clk
set host_inputs [get_ports {host_req_valid host_req_cmd* host_req_addr* host_req_data* host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_status* host_rsp_data*}]
set static_inputs [get_ports {clk_sel core_rst_n host_rst_n}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk host_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $host_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $static_inputs
set_load 3 $host_outputs

# budgets count from the mean clock arrival at the registers
set host_side [at_mean_arrival host_clk]
set_input_delay {*}$host_side -max [expr {0.4 * $host_period}] $host_inputs
set_input_delay {*}$host_side -min 0 $host_inputs
set_output_delay {*}$host_side -max [expr {0.4 * $host_period}] $host_outputs
set_output_delay {*}$host_side -min 0 $host_outputs

# resets: asserted asynchronously, released through a synchronizer in their own domain
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_rst_n host_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]
