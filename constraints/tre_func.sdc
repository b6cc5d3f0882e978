set constraints [file dirname [info script]]
# The functional core period, which sets the port budgets and crossing bounds of every mode
if {![info exists core_period]} { set core_period 1000 }
set clk_period $core_period
set ring_clk_period 10000
source $constraints/tre_clocks.sdc

# Functional mode: scan_en is static and low, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source $constraints/tre_ports.sdc
source $constraints/tre_scan.sdc
source $constraints/tre_crossings.sdc
