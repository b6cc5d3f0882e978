# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every path between them starts at a register of the tre_handshake instance:
# the request and acknowledge toggles, and the address, data and read data that the handshake holds steady.
set ring_side [get_cells -filter "full_name =~ *u_handshake.*" [all_registers -clock ring_clk -cells]]
set core_side [get_cells -filter "full_name =~ *u_handshake.*" [all_registers -clock clk -cells]]

# Bounded to one functional core cycle without clock latency, so the held data settles before the synchronized request
set_max_delay $core_period -ignore_clock_latency -from $ring_side -to [get_clocks clk]
# No hold check between asynchronous clocks
set_false_path -hold -from $ring_side -to [get_clocks clk]

# The acknowledge and the held read data, bounded like the request
set_max_delay $core_period -ignore_clock_latency -from $core_side -to [get_clocks ring_clk]
# No hold check between asynchronous clocks
set_false_path -hold -from $core_side -to [get_clocks ring_clk]

# RESETS
# Each reset pin is sampled only by the two-flop tre_reset_sync of its domain, so it is bounded rather than timed.
# The input delays only mark the first synchronizer stages as constrained endpoints; the bound below replaces them.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to [get_cells *reset_sync*]
# No hold check on an asynchronous input
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
