# SETUP AT THE SLOW CORNER
# Derates and uncertainty come from the SDC; wires are estimated from the placement.
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end > $reports/3_place_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

set worst [worst_slack -max -corner slow]
set total [total_negative_slack -max -corner slow]
set failing 0
set ends [open $reports/3_place_setup_ends.rpt]
foreach line [split [read $ends] "\n"] {
    if {[regexp {\(VIOLATED\)} $line]} { incr failing }
}
close $ends
set summary [open $reports/3_place_timing.txt w]
puts $summary "placed timing, slow corner"
puts $summary "  setup WNS  [format %.1f $worst] ps"
puts $summary "  setup TNS  [format %.1f $total] ps"
puts $summary "  failing endpoints (first 200 listed) $failing"
puts $summary "  instances  [llength [[ord::get_db_block] getInsts]]"
close $summary

set ::stage_report_name 3_place
source [file join [file dirname [info script]] stage_report.tcl]
