set constraints [file dirname [info script]]
set clk_period 1000
set ring_clk_period 10000
source $constraints/tre_clocks.sdc

# Functional mode: scan_en is static and low, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source $constraints/tre_ports.sdc
source $constraints/tre_scan.sdc
source $constraints/tre_crossings.sdc
