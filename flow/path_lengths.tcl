set mode $::env(PROFILE_MODE)
set check $::env(CHECK)
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set register_cells [all_registers -cells]

proc registers {pattern} {
    set cells [lsearch -all -inline -regexp [lmap cell $::register_cells {get_full_name $cell}] $pattern]
    if {![llength $cells]} { error "timing profile: no register matches $pattern" }
    return [get_cells $cells]
}

# Data inputs of registers and macros without the scan pins, and the scan inputs alone.
# Case analysis on scan_en doesn't remove the scan-in checks, so both modes time both
# inputs of every scan flop, and the classes choose the pins.
proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
        if {[get_name $pin] in {SI SE} || [get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
        lappend pins $pin
    }
    if {![llength $pins]} { error "timing profile: no data input among [llength $cells] cells" }
    return $pins
}

proc scan_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction==input"] {
        if {[get_name $pin] eq "SI"} { lappend pins $pin }
    }
    if {![llength $pins]} { error "timing profile: no scan input among [llength $cells] cells" }
    return $pins
}

# Named paths: mode, checks, startpoints and endpoints, where an empty set is not restricted
set bank {^g_bank\[[0-9]+\]\.u_bank\.}
set named_paths [list \
    "all endpoints"                      {func shift} {max min} {} {} \
    "lookup inputs"                      func  {max min} {get_ports {lookup0_* lookup1_*}} {} \
    "map read and bank select (L1)"      func  {max min} {} {data_pins [registers {^u_select\.}]} \
    "key broadcast (L2 to L3)"           func  {max min} {registers {^u_bcast\.}} "data_pins \[registers {${bank}(mouth_|u_mouth_gate|u_sram)}\]" \
    "SRAM read (macro to L4)"            func  {max min} "registers {${bank}u_sram\\.}" "data_pins \[registers {${bank}(read_|u_read_gate)}\]" \
    "decode and compare (L4 to L5)"      func  {max min} "registers {${bank}(read_|u_read_gate)}" "data_pins \[registers {${bank}(l5_|u_result_gate)}\]" \
    "result merge (L5 to L6)"            func  {max min} "registers {${bank}}" {data_pins [registers {^u_merge\.}]} \
    "result outputs"                     func  {max min} {} {get_ports {result0_* result1_*}} \
    "update inputs"                      func  {max min} {get_ports {update_valid update_table* update_way* update_row* update_key* update_action*}} {} \
    "update_ready output"                func  {max min} {} {get_ports update_ready} \
    "ring crossing (ring to core)"       func  max {registers {^u_handshake\.}} {get_clocks clk} \
    "ring crossing (core to ring)"       func  max {registers {^u_handshake\.}} {get_clocks ring_clk} \
    "header bus inputs (to H0)"          func  {max min} {get_ports {header_in_valid header_in_data*}} {} \
    "header bus crossing (H0 to H1)"     func  {max min} {registers {^u_header\.(h0_|u_h0_gate)}} {data_pins [registers {^u_header\.(header_out_|u_h1_gate)}]} \
    "header bus outputs (from H1)"       func  {max min} {} {get_ports {header_out_valid header_out_data*}} \
    "scan shift (register to register)"  shift {max min} {registers .} {scan_pins [registers .]} \
    "scan inputs"                        shift {max min} {get_ports scan_in*} {} \
    "scan outputs"                       shift {max min} {} {get_ports scan_out*} \
]

proc pin_location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] placed x y
    if {!$placed} { error "timing profile: [get_full_name $pin] has no location" }
    return [list $x $y]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::microns)}]
}

# Pins of a path from the startpoint's clock pin or input port to the endpoint. A macro's
# path starts at its output pin, to leave out the distance between its own pins.
proc path_pins {path_end} {
    set pins [lmap point [$path_end points] {$point pin}]
    set first [lindex $pins 0]
    if {![$first is_top_level_port] && ![[[sta::sta_to_db_inst [$first instance]] getMaster] isBlock]} {
        set clock_pins [get_pins -quiet -of_objects [$first instance] -filter "is_register_clock==1"]
        if {[llength $clock_pins] == 1} { set pins [linsert $pins 0 [lindex $clock_pins 0]] }
    }
    return $pins
}

proc length_row {name failing path_end} {
    set pins [path_pins $path_end]
    set locations [lmap pin $pins {pin_location $pin}]
    set length 0.0
    foreach from [lrange $locations 0 end-1] to [lrange $locations 1 end] {
        set length [expr {$length + [distance $from $to]}]
    }
    set cells {}
    foreach pin $pins {
        if {![$pin is_top_level_port]} { lappend cells [get_full_name [$pin instance]] }
    }
    set cells [lsort -unique $cells]
    return [format "%-36s %-15s %8.1f %6d %8.1f %8.1f %5d  %s -> %s" $name $::env(PROFILE_RUN) \
        [expr {[$path_end slack] * 1e12}] $failing $length [distance [lindex $locations 0] [lindex $locations end]] \
        [llength $cells] [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
}

proc worst_path {options} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $::check -group_path_count 1 -endpoint_path_count 1 {*}$options] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    return $worst
}

set lengths [open $::env(LENGTHS_FILE) w]
puts $lengths "$::env(PROFILE_LABEL)"
puts $lengths "Worst path of each class: slack (ps), failing endpoints, path length and start-to-end distance (um), cells"
puts $lengths [format "%-36s %-15s %8s %6s %8s %8s %5s  %s" class run slack fail length distance cells "start -> end"]

puts $lengths "\nNamed paths"
foreach {name modes checks from to} $named_paths {
    if {$mode ni $modes || $check ni $checks} continue
    set options {}
    if {$from ne ""} { lappend options -from [eval $from] }
    if {$to ne ""} { lappend options -to [eval $to] }
    set worst [worst_path $options]
    if {$worst eq ""} { error "timing profile: no timed path for $name" }
    set failing {}
    foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$options] {
        if {[$path_end slack] < 0} { lappend failing [get_full_name [$path_end pin]] }
    }
    puts $lengths [length_row $name [llength [lsort -unique $failing]] $worst]
}

puts $lengths "\nBy capturing unit"
foreach {class pattern} [concat $classes {other {}}] {
    if {![dict exists $by_class $class]} continue
    set rows [lsort -real -index 3 [dict get $by_class $class]]
    set pin [lindex $rows 0 0]
    set target [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
    set failing 0
    foreach row $rows { if {[lindex $row 3] < 0} { incr failing } }
    puts $lengths [length_row $class $failing [worst_path [list -to $target]]]
}
close $lengths
puts [exec cat $::env(LENGTHS_FILE)]
