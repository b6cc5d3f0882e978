# Each corner gets the extracted parasitics, which the stock report reads once.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef

set ::clock_report_stage 6_final
source [file join [file dirname [info script]] clock_report.tcl]
set ::stage_report_name 6_final
source [file join [file dirname [info script]] stage_report.tcl]

# ROUTING MARKERS
set markers 0
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $drc

# SUPPLY DROP
# Slow corner, default activity and the SRAMs' Liberty power, fed at the M9 pins
set summary [open $::env(REPORTS_DIR)/6_final_summary.txt a]
puts $summary [format "  route markers   %8d" $markers]
foreach net {VDD VSS} {
    set csv $::env(REPORTS_DIR)/6_final_${net}_voltage.csv
    analyze_power_grid -net $net -corner slow -voltage_file $csv
    set channel [open $csv]
    gets $channel
    set low inf
    set high -inf
    while {[gets $channel line] >= 0} {
        set volts [lindex [split $line ,] end]
        set low [expr {min($low, $volts)}]
        set high [expr {max($high, $volts)}]
    }
    close $channel
    set supply [dict get $::env(PWR_NETS_VOLTAGES) VDD]
    set drop [expr {$net eq "VDD" ? $supply - $low : $high}]
    puts $summary [format "  %s drop        %8.1f mV, %.2f %% of %.2f V" $net [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply]
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_final_summary.txt]

# WORST PATHS AND LIMITS
# Worst end of every path group, then the worst core-clock paths in full
set paths $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 1 > $paths
report_checks -path_delay min -corner fast -group_path_count 1 -format end -digits 1 >> $paths
report_checks -path_delay max -corner slow -path_group clk -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -corner fast -path_group clk -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
report_design_area > $::env(REPORTS_DIR)/6_final_area.rpt
