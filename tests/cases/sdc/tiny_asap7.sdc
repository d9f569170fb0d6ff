create_clock -name core_clock -period 300 [get_ports clk]
set_input_delay 60 -clock core_clock [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 60 -clock core_clock [all_outputs]
