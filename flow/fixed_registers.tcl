source [file join [file dirname [info script]] geometry.tcl]

set geometry [floorplan_geometry]
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]

# REGISTERS BY CONNECTION
proc is_register {inst} {
    return [string match {*DF*} [[$inst getMaster] getName]]
}

# Flops whose D pin the net drives
proc registers_on {net} {
    set flops {}
    if {$net eq "NULL"} { return $flops }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} { lappend flops $inst }
    }
    return $flops
}

# The flop behind a port, through at most two single-input cells (the QN inverter)
proc register_before_port {bterm} {
    set net [$bterm getNet]
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {[is_register $inst]} { return [list $inst] }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return {} }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Occupied stretches of each row, by its lower edge: taps, and the flops fixed so far
set ::occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fixes a flop in the row at the first free site from x, stepping east (1) or west (-1).
proc fix_in_row {flop row x direction} {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set width [[$flop getMaster] getWidth]
    set y [$row_box yMin]
    set x [expr {[$row_box xMin] + int(round(($x - [$row_box xMin]) / double($site))) * $site}]
    set taken [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
    while {$x >= [$row_box xMin] && $x + $width <= [$row_box xMax]} {
        set clear 1
        foreach stretch $taken {
            if {$x < [lindex $stretch 1] && [lindex $stretch 0] < $x + $width} { set clear 0; break }
        }
        if {$clear} {
            $flop setOrient [$row getOrient]
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            dict lappend ::occupied $y [list $x [expr {$x + $width}]]
            return 1
        }
        incr x [expr {$direction * $site}]
    }
    utl::error FLW 962 "registers: no room for [$flop getName] in the row at y [expr {$y / 1000.0}]"
}

set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
set core [$block getCoreArea]

# HEADER BUS STAGES
# The two stages of the header bus are fixed in the edge strips, each flop beside its
# pin: the south stage after header_in, the north stage before header_out. Left to the
# placer they gather in the spine, and the 513 wires cross it twice.
set south {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    if {[string match header_in_* $name]} {
        foreach flop [registers_on [$bterm getNet]] { lappend south [list $pin_x $flop] }
    } elseif {[string match header_out_* $name]} {
        foreach flop [register_before_port $bterm] { lappend north [list $pin_x $flop] }
    }
}
if {![llength $south] || ![llength $north]} {
    utl::error FLW 960 "registers: header stages not found ([llength $south] south, [llength $north] north)"
}

# Four full rows a stage, two rows in from the edge, which stay free for the port buffers.
set south_rows {}
set north_rows {}
foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] != [$core xMin] || [$box xMax] != [$core xMax]} continue
    if {[$box yMax] <= int([lindex [dict get $geometry south_strip] 1] * $dbu)} { lappend south_rows $row }
    if {[$box yMin] >= int([lindex [dict get $geometry north_strip] 0] * $dbu)} { lappend north_rows $row }
}
set south_rows [lrange $south_rows 2 5]
set north_rows [lrange [lreverse $north_rows] 2 5]
if {[llength $south_rows] < 4 || [llength $north_rows] < 4} { utl::error FLW 961 "registers: the edge strips hold too few full rows" }

foreach {stage stage_rows} [list $south $south_rows $north $north_rows] {
    set index 0
    foreach entry [lsort -integer -index 0 $stage] {
        lassign $entry pin_x flop
        set width [[$flop getMaster] getWidth]
        fix_in_row $flop [lindex $stage_rows [expr {$index % 4}]] [expr {$pin_x - $width / 2}] 1
        incr index
    }
}

# SRAM READ REGISTERS
# Each bit of read data is registered in the bank channel, in the row of its macro pin
# and next to the macro, so both halves of a row reach the decoder over a few microns.
set read_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_macro_master} continue
    set macro_box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set flops [registers_on [$iterm getNet]]
        if {[llength $flops] != 1} continue
        set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        set target {}
        foreach row $rows {
            set box [$row getBBox]
            if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} continue
            if {$pins_east && [$box xMin] >= [$macro_box xMax] && [$box xMin] - [$macro_box xMax] < 2 * $dbu} { set target $row }
            if {!$pins_east && [$box xMax] <= [$macro_box xMin] && [$macro_box xMin] - [$box xMax] < 2 * $dbu} { set target $row }
        }
        if {$target eq ""} { utl::error FLW 964 "registers: no channel row beside [$iterm getInst] pin [[$iterm getMTerm] getName]" }
        set flop [lindex $flops 0]
        if {$pins_east} {
            fix_in_row $flop $target [[$target getBBox] xMin] 1
        } else {
            fix_in_row $flop $target [expr {[[$target getBBox] xMax] - [[$flop getMaster] getWidth]}] -1
        }
        incr read_count
    }
}

utl::info FLW 963 "registers: [llength $south] south and [llength $north] north header flops, $read_count SRAM read flops fixed"
