set constraints [file dirname [info script]]
# The functional core period, which sets the port budgets and crossing bounds of every mode
if {![info exists core_period]} { set core_period 1000 }
set clk_period $core_period
set ring_clk_period 10000
source $constraints/tre_clocks.sdc
source $constraints/tre_ports.sdc
source $constraints/tre_scan.sdc
source $constraints/tre_crossings.sdc

# SCAN ENABLE
# scan_en is left free here, so that shift paths through the clock gates are timed and get hold repair. The
# sign-off modes hold it by case analysis. It is given a clock so that its loads count as constrained.
set_input_delay -clock clk 0 [get_ports scan_en]

# scan_en only changes between shift and capture, so it is bounded like the resets and still gets a buffer tree
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
# No hold check on a quasi-static input
set_false_path -hold -from [get_ports scan_en]
