# WORST SETUP PATHS BETWEEN UNITS
# On a placed or clock-tree database with placement estimates, for trials judged before
# routing: the worst setup slack of paths from the cells named by FROM_CELLS, of paths to
# those named by TO_CELLS, and of all paths, at the corner of LIB_FILES. One line each
# goes to REPORT_FILE; a set of cells that matches nothing, or a report that gives no
# slack, stops the script. Slack is in the constraints' time unit, ps here.
foreach variable {LIB_FILES ODB_FILE SDC_FILE RC_FILE REPORT_FILE FROM_CELLS TO_CELLS LABEL} {
    if {![info exists ::env($variable)]} { utl::error FLW 1300 "unit paths: $variable is not set" }
}
foreach file [list $::env(ODB_FILE) $::env(SDC_FILE) $::env(RC_FILE)] {
    if {![file isfile $file]} { utl::error FLW 1301 "unit paths: no file $file" }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
estimate_parasitics -placement

proc cells_of {pattern} {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} { utl::error FLW 1302 "unit paths: no cell matches $pattern" }
    return $cells
}

# Slack and endpoint of the worst path that the arguments select
proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { utl::error FLW 1303 "unit paths: no path for $args" }
    set path [lindex $paths 0]
    return [format "%8.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set lines {}
lappend lines "$::env(LABEL): $::env(ODB_FILE), placement estimates, setup"
lappend lines "from $::env(FROM_CELLS)  [worst -from [cells_of $::env(FROM_CELLS)]]"
lappend lines "to $::env(TO_CELLS)  [worst -to [cells_of $::env(TO_CELLS)]]"
lappend lines "all paths  [worst]"
set out [open $::env(REPORT_FILE) w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
