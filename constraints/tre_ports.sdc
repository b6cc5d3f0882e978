# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# BUDGETS
# Each core port keeps its share of the functional core period, rounded up to whole ps, in
# every mode. The ring keeps 4 ns of its 10 ns clock.
set lookup_budget [expr {int(ceil(0.40 * $core_period))}]
set result_budget [expr {int(ceil(0.45 * $core_period))}]
set update_budget [expr {int(ceil(0.55 * $core_period))}]
set ready_budget [expr {int(ceil(0.45 * $core_period))}]
set header_budget [expr {int(ceil(0.50 * $core_period))}]
set ring_budget 4000

# LOOKUP PORTS (west)
set lookup_inputs [get_ports {lookup0_* lookup1_*}]
set_input_delay {*}$core_clock -max $lookup_budget $lookup_inputs
set_input_delay {*}$core_clock -min 0 $lookup_inputs

# RESULT PORTS (west)
set result_outputs [get_ports {result0_* result1_*}]
set_output_delay {*}$core_clock -max $result_budget $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# UPDATE PORT (east)
set update_inputs [get_ports {update_valid update_table* update_way* update_row* update_key* update_action*}]
set_input_delay {*}$core_clock -max $update_budget $update_inputs
set_input_delay {*}$core_clock -min 0 $update_inputs
set_output_delay {*}$core_clock -max $ready_budget [get_ports update_ready]
set_output_delay {*}$core_clock -min 0 [get_ports update_ready]

# HEADER BUS (south in, north out)
set header_inputs [get_ports {header_in_valid header_in_data*}]
set_input_delay {*}$core_clock -max $header_budget $header_inputs
set_input_delay {*}$core_clock -min 0 $header_inputs
set header_outputs [get_ports {header_out_valid header_out_data*}]
set_output_delay {*}$core_clock -max $header_budget $header_outputs
set_output_delay {*}$core_clock -min 0 $header_outputs

# REGISTER RING (east)
set ring_inputs [get_ports {ring_in_valid ring_in_start ring_in_data*}]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_start ring_out_data*}]
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
