source [file join [file dirname [info script]] names.tcl]

# First row boundary from target, going up (1) or down (-1), at which a macro pin
# pin_center above the macro's lower edge lies on an M4 track. Reads the caller's grid variables.
proc snap_to_tracks {target direction pin_center} {
    upvar row_height row_height rows_from rows_from m4_origin m4_origin m4_pitch m4_pitch
    set y [expr {$rows_from + int(round(($target - $rows_from) / double($row_height))) * $row_height}]
    for {set step 0} {$step < 400} {incr step} {
        if {($y + $pin_center - $m4_origin) % $m4_pitch == 0} { return $y }
        incr y [expr {$direction * $row_height}]
    }
    error "floorplan: no row boundary puts the macro pins on M4 tracks"
}

# A flow setting, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Sizes and places of the floorplan, in microns, for the pin, macro and register scripts
proc floorplan_geometry {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set die [$block getDieArea]

    # SIZES
    set master [[ord::get_db] findMaster $::bank_macro_master]
    if {$master eq "NULL"} { error "floorplan: no master $::bank_macro_master" }
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
    set channel 17.0          ;# between the pin columns of one bank
    set back_gap 1.0          ;# between the backs of neighbouring banks
    set spine_target [setting TRE_SPINE_TARGET 55.0]   ;# between the two macro rows
    set strip_least [setting TRE_STRIP_LEAST 4.0]      ;# header stages along the south and north edges
    set banks_per_row 4

    set core_llx [expr {[$core xMin] / double($dbu)}]
    set core_lly [expr {[$core yMin] / double($dbu)}]
    set core_urx [expr {[$core xMax] / double($dbu)}]
    set core_ury [expr {[$core yMax] / double($dbu)}]
    set core_width [expr {$core_urx - $core_llx}]
    set core_height [expr {$core_ury - $core_lly}]

    # ROWS OF BANKS ACROSS THE WIDTH
    # A core narrower than the plan's narrows the channels, never the gaps.
    set row_width [expr {$banks_per_row * (2 * $macro_width + $channel) + ($banks_per_row - 1) * $back_gap}]
    if {$row_width > $core_width} {
        set channel [expr {($core_width - 2 * $banks_per_row * $macro_width - ($banks_per_row - 1) * $back_gap) / $banks_per_row}]
        utl::warn FLW 901 "floorplan: core is [format %.2f $core_width] um wide, bank channels narrowed to [format %.2f $channel] um"
        set row_width $core_width
    }
    set end_margin [expr {($core_width - $row_width) / 2.0}]

    # HEIGHTS
    # The spine keeps its planned height, and the header strips take what is left.
    set strip [expr {($core_height - 2 * $macro_height - $spine_target) / 2.0}]
    if {$strip < $strip_least} {
        set strip $strip_least
        utl::warn FLW 902 "floorplan: core is [format %.2f $core_height] um tall, spine cut to [format %.2f [expr {$core_height - 2 * $macro_height - 2 * $strip}]] um"
    }

    # Macro corners sit on a row boundary and put the macro pins on M4 tracks.
    set row_site [[lindex [$block getRows] 0] getSite]
    set site_width [$row_site getWidth]
    set row_height [$row_site getHeight]
    lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
    set pin_box [lindex [[lindex [[$master findMTerm "rd_out\[0\]"] getMPins] 0] getGeometry] 0]
    set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set rows_from [$core yMin]
    # The north row is flipped (MX, R180), so its pins lie at the mirrored height.
    set south_y [snap_to_tracks [expr {int(($core_lly + $strip) * $dbu)}] 1 $pin_center]
    set north_y [snap_to_tracks [expr {int(($core_ury - $strip - $macro_height) * $dbu)}] -1 \
        [expr {[$master getHeight] - $pin_center}]]

    # BANK POSITIONS
    # Bank b is column b % 4 of the south row (0 to 3) or the north row (4 to 7), west to east.
    # Macro hi has its pins east and macro lo its pins west. The address, enable and clock pins
    # sit at the top of the pin column in R0, so the north row is flipped to face them to the spine.
    set bank_width [expr {2 * $macro_width + $channel}]
    set banks {}
    for {set bank 0} {$bank < 2 * $banks_per_row} {incr bank} {
        set column [expr {$bank % $banks_per_row}]
        set y [expr {$bank < $banks_per_row ? $south_y : $north_y}]
        set x [expr {$core_llx + $end_margin + $column * ($bank_width + $back_gap)}]
        set x_hi [expr {[$core xMin] + int(round(($x - $core_llx) * $dbu / $site_width)) * $site_width}]
        set x_lo [expr {[$core xMin] + int(round(($x + $macro_width + $channel - $core_llx) * $dbu / $site_width)) * $site_width}]
        if {$bank < $banks_per_row} {
            dict set banks $bank [list hi [list $x_hi $y MY] lo [list $x_lo $y R0]]
        } else {
            dict set banks $bank [list hi [list $x_hi $y R180] lo [list $x_lo $y MX]]
        }
    }

    set spine_lly [expr {($south_y + [$master getHeight]) / double($dbu)}]
    set spine_ury [expr {$north_y / double($dbu)}]
    return [dict create \
        dbu $dbu macro_width $macro_width macro_height $macro_height channel $channel \
        core [list $core_llx $core_lly $core_urx $core_ury] \
        die [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
                  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
        spine [list $spine_lly $spine_ury] \
        south_strip [list $core_lly [expr {$south_y / double($dbu)}]] \
        north_strip [list [expr {($north_y + [$master getHeight]) / double($dbu)}] $core_ury] \
        banks $banks]
}
