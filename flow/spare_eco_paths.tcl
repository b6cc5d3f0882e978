# PATHS OF THE SPARE-CELL ECO
# A final layout with its extracted parasitics at one corner: the worst path through each
# net that the ECO made and through each existing net that it touched (NETS_FILE), for
# the check asked. On release 2.0's layout only the existing nets are found.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

set check $::env(CHECK)
set report [open $::env(REPORT_FILE) w]
puts $report "$::env(PATHS_LABEL): slack of the worst $check path through each net (ps)"
set names {}
foreach net [get_nets -quiet eco_*] { lappend names [get_full_name $net] }
set names [lsort $names]
set file [open $::env(NETS_FILE)]
lappend names {*}[split [string trim [read $file]] "\n"]
close $file
foreach name $names {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        puts $report [format "  %-18s %s" $name "no driver pin"]
        continue
    }
    set path ""
    foreach candidate [find_timing_paths -through $driver -path_delay $check] {
        if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$path eq ""} {
        puts $report [format "  %-18s %s" [get_full_name $net] unconstrained]
        continue
    }
    puts $report [format "  %-18s %8.1f  %s" [get_full_name $net] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay $check -format full_clock_expanded -fields {cap slew} -digits 1
