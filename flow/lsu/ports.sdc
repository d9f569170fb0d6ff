set request_inputs [get_ports {req_valid* req_store* req_size* req_signed* req_base* req_index* req_scale* req_offset* req_wdata*}]
set response_outputs [get_ports {req_ready resp_valid* resp_data*}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $request_inputs
set_load 0.01 $response_outputs

# request and response ports, on clk; budgets count from the mean clock
# arrival at the registers
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.4 * $clock_period}] $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max [expr {0.4 * $clock_period}] $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# reset: asserted asynchronously, released through the two-stage synchronizer
set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
