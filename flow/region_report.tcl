source [file join [file dirname [info script]] names.tcl]

foreach variable {ODB_FILE REPORT_FILE} {
    if {![info exists ::env($variable)]} { utl::error FLW 1200 "region report: $variable is not set" }
}
if {![file isfile $::env(ODB_FILE)]} { utl::error FLW 1201 "region report: no database $::env(ODB_FILE)" }
read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# MACRO ROWS AND BANKS
set banks {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_macro_master} continue
    if {![regexp $::bank_macro_pattern [$inst getName] -> bank half]} {
        utl::error FLW 1202 "region report: [$inst getName] names no bank and half"
    }
    set box [$inst getBBox]
    dict set banks $bank $half [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macro_boxes]} { utl::error FLW 1203 "region report: no $::bank_macro_master instance in $::env(ODB_FILE)" }
set row_bottoms [lsort -unique -integer [lmap box $macro_boxes {lindex $box 1}]]
if {[llength $row_bottoms] != 2} { utl::error FLW 1204 "region report: macros stand at [llength $row_bottoms] heights, not in two rows" }
lassign $row_bottoms south_bottom north_bottom
set south_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[lindex $box 1] == $south_bottom ? [lindex $box 3] : 0}}]]
set north_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]

# Channel of each bank: x between its two macros, y within its macro row
set channels {}
foreach bank [lsort -integer [dict keys $banks]] {
    set halves [dict get $banks $bank]
    if {![dict exists $halves hi] || ![dict exists $halves lo]} { utl::error FLW 1205 "region report: bank $bank lacks a macro" }
    lassign [dict get $halves hi] hi_x1 hi_y1 hi_x2 hi_y2
    lassign [dict get $halves lo] lo_x1 lo_y1 lo_x2 lo_y2
    lappend channels bank$bank [list [expr {min($hi_x2, $lo_x2)}] [expr {min($hi_y1, $lo_y1)}] \
                                     [expr {max($hi_x1, $lo_x1)}] [expr {max($hi_y2, $lo_y2)}]]
}

# REGIONS OF ROW PIECES
# A piece within the x span of a channel belongs to the nearer bank of that column in y,
# since channel rows run on into the macro halos above and below the macro row. A full row
# lies in the south strip, the spine or the north strip.
proc region_of {box} {
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set region ""
    set nearest ""
    foreach {name channel} $::channels {
        lassign $channel x1 y1 x2 y2
        if {[$box xMin] < $x1 || [$box xMax] > $x2} continue
        set apart [expr {max(0, $y1 - $middle, $middle - $y2)}]
        if {$nearest eq "" || $apart < $nearest} {
            set region $name
            set nearest $apart
        }
    }
    if {$region ne ""} { return $region }
    if {[$box yMax] <= $::south_bottom} { return south }
    if {[$box yMin] >= $::north_top} { return north }
    if {[$box yMin] >= $::south_top && [$box yMax] <= $::north_bottom} { return spine }
    return other
}

# Spine rows are split into thirds of their x span, by the centre of a cell and by the
# length of a row.
set spine_rows {}
foreach row [$block getRows] {
    if {[region_of [$row getBBox]] eq "spine"} { lappend spine_rows $row }
}
if {![llength $spine_rows]} { utl::error FLW 1206 "region report: no full rows between the macro rows" }
set spine_x1 [tcl::mathfunc::min {*}[lmap row $spine_rows {[$row getBBox] xMin}]]
set spine_x2 [tcl::mathfunc::max {*}[lmap row $spine_rows {[$row getBBox] xMax}]]
set spine_y1 [tcl::mathfunc::min {*}[lmap row $spine_rows {[$row getBBox] yMin}]]
set spine_y2 [tcl::mathfunc::max {*}[lmap row $spine_rows {[$row getBBox] yMax}]]
set third [expr {($spine_x2 - $spine_x1) / 3.0}]
set thirds {spine_west spine_middle spine_east}

proc spine_third {x} {
    return [lindex $::thirds [expr {min(2, max(0, int(($x - $::spine_x1) / $::third)))}]]
}

set row_area {}
set rows_by_bottom {}
set other_spans {}
set channel_box {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set region [region_of $box]
    if {$region eq "other"} {
        set span [format "%s %7.2f-%7.2f" [expr {[$box yMin] < $south_top ? "south" : "north"}] \
                      [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
        dict incr other_spans $span [expr {[$box dx] * [$box dy]}]
    }
    if {[string match bank* $region]} {
        if {![dict exists $channel_box $region]} { dict set channel_box $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        lassign [dict get $channel_box $region] x1 y1 x2 y2
        dict set channel_box $region [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                           [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    if {$region eq "spine"} {
        foreach name $thirds index {0 1 2} {
            set x1 [expr {max([$box xMin], $spine_x1 + $index * $third)}]
            set x2 [expr {min([$box xMax], $spine_x1 + ($index + 1) * $third)}]
            if {$x2 > $x1} { dict incr row_area $name [expr {round(($x2 - $x1) * [$box dy])}] }
        }
    } else {
        dict incr row_area $region [expr {[$box dx] * [$box dy]}]
    }
    dict lappend rows_by_bottom [$box yMin] [list [$box xMin] [$box xMax] $region]
}

# CELLS BY REGION
# Fill and decap cells carry FILLER_ names and taps TAP_ names. Each cell counts in the
# row piece that holds its origin.
proc cell_kind {name} {
    if {[string match FILLER_* $name]} { return fill }
    if {[string match TAP_* $name]} { return tap }
    return logic
}

# Unit of a cell: its name up to the first dot, or the name with digits folded where the
# cell has no hierarchy (buffers and synthesized gates)
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    set dot [string first . $name]
    if {$dot >= 0} { return [string range $name 0 [expr {$dot - 1}]] }
    return [regsub -all {[0-9]+} $name #]
}

set area {}
set count {}
set spine_units {}
set spine_cells {}
set unrowed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set region ""
    if {[dict exists $rows_by_bottom [$box yMin]]} {
        foreach piece [dict get $rows_by_bottom [$box yMin]] {
            lassign $piece x1 x2 name
            if {[$box xMin] >= $x1 && [$box xMin] < $x2} { set region $name; break }
        }
    }
    if {$region eq ""} { incr unrowed; continue }
    if {$region eq "spine"} { set region [spine_third [expr {([$box xMin] + [$box xMax]) / 2.0}]] }
    set kind [cell_kind [$inst getName]]
    set cell_area [expr {[$master getWidth] * [$master getHeight]}]
    dict incr area "$region $kind" $cell_area
    dict incr count "$region $kind"
    if {$kind eq "logic" && [string match spine_* $region]} {
        set unit [unit_of [$inst getName]]
        dict incr spine_units "$unit $region" $cell_area
        dict incr spine_units "$unit count"
        lappend spine_cells [list $inst $region $cell_area]
    }
}
if {$unrowed} { utl::error FLW 1207 "region report: $unrowed placed cells stand in no row" }

# UNITS OF CELLS WITHOUT HIERARCHY
# Synthesized gates and the router's buffers have no unit in their names. Each takes the
# unit that most of its neighbours on signal nets of up to 16 pins belong to, over three
# passes so that chains of such cells are reached. This is an estimate.
set attributed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first . $name] >= 0} { dict set attributed $inst [unit_of $name] }
}
for {set pass 0} {$pass < 3} {incr pass} {
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $attributed $inst] || [cell_kind [$inst getName]] ne "logic"} continue
        if {[[$inst getMaster] getType] eq "BLOCK"} continue
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [dict exists $attributed $neighbour]} { dict incr votes [dict get $attributed $neighbour] }
            }
        }
        if {[dict size $votes]} {
            dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    set attributed [dict merge $attributed $found]
}
set spine_attributed {}
foreach cell $spine_cells {
    lassign $cell inst region cell_area
    set unit [expr {[dict exists $attributed $inst] ? [dict get $attributed $inst] : "(none found)"}]
    dict incr spine_attributed $unit $cell_area
}

# REPORT
proc um2 {value} { return [format %.1f [expr {$value / ($::dbu * $::dbu)}]] }
proc um {value} { return [format %.3f [expr {$value / $::dbu}]] }
proc get {table key} { return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}] }

set report [open $::env(REPORT_FILE) w]
puts $report "regions of $::env(ODB_FILE)"
puts $report "logic excludes the $::bank_macro_master macros, taps (TAP_*) and fill and decap cells (FILLER_*), which are listed apart"
puts $report "density is logic plus tap area over row area, fill is FILLER_* area over row area"
puts $report "macro rows: south [um $south_bottom]-[um $south_top] um, north [um $north_bottom]-[um $north_top] um"
puts $report "spine: [um [expr {$north_bottom - $south_top}]] um between the macro rows, full rows [um [expr {$spine_y2 - $spine_y1}]] um\
 (y [um $spine_y1]-[um $spine_y2], x [um $spine_x1]-[um $spine_x2]), thirds of [um $third] um"
foreach {name box} $channel_box {
    lassign $box x1 y1 x2 y2
    puts $report [format "%-5s channel rows x %7s-%7s y %7s-%7s" $name [um $x1] [um $x2] [um $y1] [um $y2]]
}
puts $report ""

set order [concat south [dict keys $channels] $thirds north other]
set header [format "%-13s %9s %6s %9s %7s %9s %8s %7s %6s" region "row um2" cells "logic um2" "tap um2" "fill um2" density fill sum]
puts $report $header
set totals {}
foreach region [concat $order spine] {
    if {$region eq "spine"} {
        puts $report [string repeat - [string length $header]]
        set parts $thirds
    } else {
        set parts [list $region]
    }
    set rows 0
    foreach kind {logic tap fill cells} { set $kind 0 }
    foreach part $parts {
        incr rows [get $row_area $part]
        foreach kind {logic tap fill} { incr $kind [get $area "$part $kind"] }
        incr cells [get $count "$part logic"]
    }
    if {$region ne "spine"} {
        foreach key {rows logic tap fill cells} { dict incr totals $key [set $key] }
    }
    if {!$rows} {
        if {$region ne "other"} { utl::error FLW 1208 "region report: region $region has no rows" }
        puts $report [format "%-13s %9s" $region "no rows"]
        continue
    }
    puts $report [format "%-13s %9s %6d %9s %7s %9s %7.1f%% %6.1f%% %5.1f%%" $region [um2 $rows] $cells [um2 $logic] [um2 $tap] \
        [um2 $fill] [expr {100.0 * ($logic + $tap) / $rows}] [expr {100.0 * $fill / $rows}] [expr {100.0 * ($logic + $tap + $fill) / $rows}]]
}
dict with totals {
    puts $report [format "%-13s %9s %6d %9s %7s %9s %7.1f%% %6.1f%% %5.1f%%" all [um2 $rows] $cells [um2 $logic] [um2 $tap] \
        [um2 $fill] [expr {100.0 * ($logic + $tap) / $rows}] [expr {100.0 * $fill / $rows}] [expr {100.0 * ($logic + $tap + $fill) / $rows}]]
}
foreach span [lsort [dict keys $other_spans]] {
    puts $report [format "other piece %s um  %s um2" $span [um2 [dict get $other_spans $span]]]
}

# Spine logic by unit, largest first. Units under 0.5% of the spine's logic are summed.
puts $report ""
puts $report "spine logic by unit: by name (up to the first dot, digits folded as # without one), and with cells"
puts $report "without a unit given the unit of most of their neighbours (estimate)"
puts $report "[format %-70s [format "%-18s %6s %8s %6s %8s %8s %8s" unit cells um2 share west middle east]]   [format "%-18s %8s %6s" unit um2 share]"
set spine_logic [expr {[get $area "spine_west logic"] + [get $area "spine_middle logic"] + [get $area "spine_east logic"]}]
set named {}
foreach unit [lsort -unique [lmap key [dict keys $spine_units] {lindex $key 0}]] {
    lappend named [list $unit [expr {[get $spine_units "$unit spine_west"] + [get $spine_units "$unit spine_middle"] + [get $spine_units "$unit spine_east"]}]]
}
set named [lsort -integer -decreasing -index 1 $named]
set guessed [lsort -integer -decreasing -index 1 [lmap {unit sum} $spine_attributed {list $unit $sum}]]
foreach list {named guessed} {
    set kept {}
    set rest 0
    set rest_count 0
    foreach pair [set $list] {
        if {[lindex $pair 1] < 0.005 * $spine_logic} {
            incr rest [lindex $pair 1]
            incr rest_count
        } else {
            lappend kept $pair
        }
    }
    if {$rest_count} { lappend kept [list "($rest_count smaller)" $rest] }
    set $list $kept
}
for {set k 0} {$k < max([llength $named], [llength $guessed])} {incr k} {
    set left [format %-70s ""]
    if {$k < [llength $named]} {
        lassign [lindex $named $k] unit sum
        set left [format "%-18s %6s %8s %5.1f%%" $unit [expr {[string match (* $unit] ? "" : [get $spine_units "$unit count"]}] \
            [um2 $sum] [expr {100.0 * $sum / $spine_logic}]]
        if {![string match (* $unit]} {
            append left [format " %8s %8s %8s" [um2 [get $spine_units "$unit spine_west"]] [um2 [get $spine_units "$unit spine_middle"]] \
                [um2 [get $spine_units "$unit spine_east"]]]
        }
        set left [format %-70s $left]
    }
    set right ""
    if {$k < [llength $guessed]} {
        lassign [lindex $guessed $k] unit sum
        set right [format "%-18s %8s %5.1f%%" $unit [um2 $sum] [expr {100.0 * $sum / $spine_logic}]]
    }
    puts $report "$left   $right"
}
close $report
utl::info FLW 1209 "region report: [llength $order] regions written to $::env(REPORT_FILE)"
