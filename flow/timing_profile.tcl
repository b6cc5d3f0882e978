foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# CLASSES
# Endpoints by the unit that captures them; the first pattern that matches wins.
set classes {
    "lookup inputs (L0)"               {^u_lookup_in\.}
    "map read and bank select (L1)"    {^u_select\.}
    "key broadcast (L2)"               {^u_bcast\.}
    "channel mouth and SRAM pins (L3)" {^g_bank\[[0-9]+\]\.u_bank\.(mouth_|u_mouth_gate|u_sram)}
    "SRAM read (L4)"                   {^g_bank\[[0-9]+\]\.u_bank\.(read_|u_read_gate)}
    "decode and compare (L5)"          {^g_bank\[[0-9]+\]\.u_bank\.(l5_|u_result_gate)}
    "result merge (L6)"                {^u_merge\.}
    "result outputs"                   {^result[01]_}
    "update inputs (U0)"               {^u_update_skid\.}
    "update_ready output"              {^update_ready$}
    "update resolve and window"        {^u_update_(resolve|window)\.}
    "map and migration control"        {^(u_map|u_migrate|u_clear|u_regs|u_err_log)\.|^g_bank\[[0-9]+\]\.u_bank\.(clear_|cp_rd_)}
    "ring crossing"                    {^u_handshake\.|sync}
    "ring node and outputs"            {^u_ring_node\.|^ring_out_}
    "header bus"                       {^u_header\.|^header_out_}
    "scan outputs"                     {^scan_out}
}
set thresholds {0 -25 -50 -100}

# ENDPOINTS
# One line for the worst path to each endpoint, in each path group
with_output_to_variable text {
    report_checks -path_delay $::env(CHECK) -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 2
}
set endpoints {}
set group ""
foreach line [split $text "\n"] {
    if {[regexp {^(?:max_delay/setup|min_delay/hold) group (\S+)} $line -> group]} continue
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> pin required arrival slack]} {
        regsub {/[^/]+$} $pin "" name
        lappend endpoints [list $pin $name $group $slack]
    } elseif {[regexp {\((?:MET|VIOLATED)\)} $line]} {
        error "timing profile: line not read: $line"
    }
}
if {![llength $endpoints]} { error "timing profile: no endpoint read" }

proc class_of {name} {
    foreach {class pattern} $::classes {
        if {[regexp $pattern $name]} { return $class }
    }
    return "other"
}

# TABLES
proc count_row {label rows} {
    set worst inf
    set counts {}
    foreach threshold $::thresholds { dict set counts $threshold 0 }
    foreach row $rows {
        set slack [lindex $row 3]
        set worst [expr {min($worst, $slack)}]
        foreach threshold $::thresholds {
            if {$slack < $threshold} { dict incr counts $threshold }
        }
    }
    return [format "%-34s %7d %9.1f %7d %7d %7d %7d" $label [llength $rows] $worst {*}[dict values $counts]]
}

set report [open $::env(REPORT_FILE) w]
puts $report "$::env(PROFILE_LABEL)"
puts $report "[llength $endpoints] endpoints, worst path to each; slack in ps"
set header [format "%-34s %7s %9s %7s %7s %7s %7s" "" endpoints worst "< 0" "< -25" "< -50" "< -100"]

puts $report "\nBy path group\n$header"
set by_group [dict create]
foreach row $endpoints { dict lappend by_group [lindex $row 2] $row }
foreach group [lsort [dict keys $by_group]] { puts $report [count_row $group [dict get $by_group $group]] }

puts $report "\nBy class\n$header"
set by_class [dict create]
foreach row $endpoints { dict lappend by_class [class_of [lindex $row 1]] $row }
foreach {class pattern} [concat $classes {other {}}] {
    if {![dict exists $by_class $class]} continue
    puts $report [count_row $class [dict get $by_class $class]]
}
puts $report [count_row "all" $endpoints]
close $report

# WORST PATH OF EACH CLASS
set paths [open $::env(PATHS_FILE) w]
foreach class [dict keys $by_class] {
    set rows [lsort -real -index 3 [dict get $by_class $class]]
    set pin [lindex $rows 0 0]
    puts $paths "==== $class: [lindex $rows 0 3] ps at $pin"
    set target [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
    with_output_to_variable path {
        report_checks -path_delay $::env(CHECK) -to $target -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    puts $paths $path
}
close $paths
puts [exec cat $::env(REPORT_FILE)]

# PATH LENGTHS
# Only when LENGTHS_FILE is given, so the report and paths files above stay as they were
if {[info exists ::env(LENGTHS_FILE)]} {
    source [file join [file dirname [info script]] path_lengths.tcl]
}
