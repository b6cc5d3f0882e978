# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on ring_clk. Each scan port leaves 40% of its clock period to the
# logic outside the block, so the budgets follow the shift period in sign-off and the functional one in the flow.
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max [expr {ceil(0.4 * $clk_period)}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max [expr {ceil(0.4 * $clk_period)}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

set_input_delay {*}$ring_clock -max [expr {ceil(0.4 * $ring_clk_period)}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max [expr {ceil(0.4 * $ring_clk_period)}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]
