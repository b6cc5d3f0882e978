# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# LOOKUP PORTS (west)
set lookup_inputs [get_ports {lookup0_* lookup1_*}]
set_input_delay {*}$core_clock -max 400 $lookup_inputs
set_input_delay {*}$core_clock -min 0 $lookup_inputs

# RESULT PORTS (west)
set result_outputs [get_ports {result0_* result1_*}]
set_output_delay {*}$core_clock -max 450 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# UPDATE PORT (east)
set update_inputs [get_ports {update_valid update_table* update_way* update_row* update_key* update_action*}]
set_input_delay {*}$core_clock -max 550 $update_inputs
set_input_delay {*}$core_clock -min 0 $update_inputs
set_output_delay {*}$core_clock -max 450 [get_ports update_ready]
set_output_delay {*}$core_clock -min 0 [get_ports update_ready]

# HEADER BUS (south in, north out)
set header_inputs [get_ports {header_in_valid header_in_data*}]
set_input_delay {*}$core_clock -max 500 $header_inputs
set_input_delay {*}$core_clock -min 0 $header_inputs
set header_outputs [get_ports {header_out_valid header_out_data*}]
set_output_delay {*}$core_clock -max 500 $header_outputs
set_output_delay {*}$core_clock -min 0 $header_outputs

# REGISTER RING (east)
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data*}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data*}]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
