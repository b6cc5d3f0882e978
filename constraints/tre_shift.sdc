set constraints [file dirname [info script]]
# The functional core period, which sets the port budgets and crossing bounds of every mode
if {![info exists core_period]} { set core_period 1000 }
set clk_period 5000
set ring_clk_period 5000
source $constraints/tre_clocks.sdc

# Shift mode: scan_en is held high, so every scan flop takes its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]

source $constraints/tre_ports.sdc
source $constraints/tre_scan.sdc
source $constraints/tre_crossings.sdc
