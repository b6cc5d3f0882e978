source [file join [file dirname [info script]] geometry.tcl]

set geometry [floorplan_geometry]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [dict get $geometry dbu]
lassign [dict get $geometry die] die_llx die_lly die_urx die_ury
lassign [dict get $geometry core] core_llx core_lly core_urx core_ury
lassign [dict get $geometry spine] spine_lly spine_ury

# PORTS BY EDGE
set placed {}
set edge_lists {}
foreach {edge patterns} $::edge_ports {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0} {
                lappend matched $name
                lappend placed $name
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    dict set edge_lists $edge $names
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$bterm getName]] < 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { utl::error FLW 910 "pins: no edge for ports [lrange $unplaced 0 9]" }

# Tracks of a layer across the edge, in microns
proc edge_tracks {layer axis low high} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set tracks {}
    foreach value $coordinates {
        set micron [expr {$value / double($dbu)}]
        if {$micron >= $low && $micron <= $high} { lappend tracks $micron }
    }
    return $tracks
}

# Spreads the ports evenly over the tracks, in order, and centres the group in the span.
# Pins reach 0.2 um into the die from the edge at fixed.
proc place_edge {names layer axis low high fixed inward} {
    set tracks [edge_tracks $layer $axis $low $high]
    set count [llength $names]
    set step [expr {[llength $tracks] / $count}]
    if {$step < 2} { utl::error FLW 911 "pins: $count ports do not fit on $layer between $low and $high um" }
    set first [expr {([llength $tracks] - ($count - 1) * $step - 1) / 2}]
    set index 0
    foreach name $names {
        set position [lindex $tracks [expr {$first + $index * $step}]]
        set depth [expr {$fixed + $inward * 0.1}]
        if {$axis eq "x"} {
            place_pin -pin_name $name -layer $layer -location [list $position $depth] -pin_size {0.024 0.2}
        } else {
            place_pin -pin_name $name -layer $layer -location [list $depth $position] -pin_size {0.2 0.024}
        }
        incr index
    }
}

# WEST AND EAST
# Horizontal M4, within the spine, where the lookup front end and the update path sit
set margin 2.0
place_edge [dict get $edge_lists west] M4 y [expr {$spine_lly + $margin}] [expr {$spine_ury - $margin}] $die_llx 1
place_edge [dict get $edge_lists east] M4 y [expr {$spine_lly + $margin}] [expr {$spine_ury - $margin}] $die_urx -1

# SOUTH AND NORTH
# Vertical M5 over the whole width; bit i of the header bus enters and leaves at one x.
place_edge [dict get $edge_lists south] M5 x $core_llx $core_urx $die_lly 1
place_edge [dict get $edge_lists north] M5 x $core_llx $core_urx $die_ury -1

utl::info FLW 912 "pins: [llength [dict get $edge_lists west]] west, [llength [dict get $edge_lists east]] east,\
 [llength [dict get $edge_lists south]] south, [llength [dict get $edge_lists north]] north"
