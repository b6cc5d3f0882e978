source [file join [file dirname [info script]] names.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# GATES OF A CLUSTER
# Every input of a NAND2 is tied high and every other input low, so that both tie
# cells of a cluster are loaded and an ECO finds either constant beside its gate.
set gates {
    inv   INVx2_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2  NOR2x1_ASAP7_75t_L
    ao21  AO21x1_ASAP7_75t_L
    ao22  AO22x1_ASAP7_75t_L
    oa21  OA21x2_ASAP7_75t_L
    oa22  OA22x2_ASAP7_75t_L
    xor2  XOR2x1_ASAP7_75t_L
}
set tied_high {nand2}
set ties {tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L}

# FLOP OF A CLUSTER
# The scan flop of the design's own flops, on the ungated root of the core clock, with D
# and SI on the cluster's low tie and SE on scan_en. Scan stitching takes it into the
# nearest chain, as any other flop of its domain; the flop is not dont_touch, since the
# tree builder stops on a dont_touch sink. The ring corner's cluster has a second one on
# ring_clk for the ring node.
set flop_master_name SDFHx1_ASAP7_75t_L
set flop_clocks {flop clk}
set ring_flop_clocks {flop clk ring_flop ring_clk}

if {![info exists ::env(DONT_USE_CELLS)]} { utl::error FLW 1000 "spares: DONT_USE_CELLS is not set" }
set masters {}
dict for {function name} [dict merge $gates $ties] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 1001 "spares: no master $name" }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} { utl::error FLW 1002 "spares: $name is barred by DONT_USE_CELLS pattern $pattern" }
    }
    dict set masters $function $master
}
# The scan flop is barred from synthesis and repair (SDF*) and taken in by the scan swap,
# so only its presence is checked.
set flop_master [[ord::get_db] findMaster $flop_master_name]
if {$flop_master eq "NULL"} { utl::error FLW 1011 "spares: no master $flop_master_name" }
foreach {function clock} $ring_flop_clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { utl::error FLW 1012 "spares: no net on the $clock port" }
    dict set clock_nets $clock [$port getNet]
}
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} { utl::error FLW 1013 "spares: no net on the scan_en port" }
set scan_enable [$scan_port getNet]

# MACRO ROWS AND BANK CHANNELS
set banks {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_macro_master} continue
    if {![regexp $::bank_macro_pattern [$inst getName] -> bank half]} {
        utl::error FLW 1003 "spares: [$inst getName] names no bank and half"
    }
    set box [$inst getBBox]
    dict set banks $bank $half [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_bottoms [lsort -unique -integer [lmap box $macro_boxes {lindex $box 1}]]
if {[llength $row_bottoms] != 2} { utl::error FLW 1004 "spares: macros stand at [llength $row_bottoms] heights, not in two rows" }
lassign $row_bottoms south_bottom north_bottom
set south_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {expr {[lindex $box 1] == $south_bottom ? [lindex $box 3] : 0}}]]
set north_top [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 3}]]

# REGIONS
# A row piece between the hi and lo macro of a bank, in x, belongs to that bank's channel,
# and to the bank of the two in that column that is nearer in y. A full row lies in the
# south strip, the spine or the north strip. Any other piece joins the pieces of the same
# span above and below it in a region of its own.
set regions {}
set others {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set region ""
    set nearest {}
    dict for {bank halves} $banks {
        if {![dict exists $halves hi] || ![dict exists $halves lo]} { utl::error FLW 1005 "spares: bank $bank lacks a macro" }
        lassign [dict get $halves hi] - y1 x1 y2
        set x2 [lindex [dict get $halves lo] 0]
        if {[$box xMin] < $x1 || [$box xMax] > $x2} continue
        set apart [expr {max(0, $y1 - $middle, $middle - $y2)}]
        if {$nearest eq "" || $apart < $nearest} {
            set region bank$bank
            set nearest $apart
        }
    }
    if {$region eq ""} {
        if {[$box yMax] <= $south_bottom} {
            set region south
        } elseif {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
            set region spine
        } elseif {[$box yMin] >= $north_top} {
            set region north
        } else {
            lappend others $row
            continue
        }
    }
    dict lappend regions $region $row
}

set count 0
foreach row [lsort -command {apply {{a b} {
    set first [$a getBBox]
    set second [$b getBBox]
    expr {[$first xMin] != [$second xMin] ? [$first xMin] - [$second xMin] : [$first yMin] - [$second yMin]}
}}} $others] {
    set box [$row getBBox]
    if {$count && [$box xMin] == $span_x1 && [$box xMax] == $span_x2 && [$box yMin] == $span_top} {
        dict lappend regions rows$count $row
    } else {
        incr count
        dict set regions rows$count [list $row]
        lassign [list [$box xMin] [$box xMax]] span_x1 span_x2
    }
    set span_top [$box yMax]
}

# Bounding box of a list of rows
proc rows_box {rows} {
    set boxes [lmap row $rows {$row getBBox}]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# CLUSTER PLACES
# A maximum distance of 25 um from any row point to a spare of every function keeps the
# wire of a fix through a spare, to it and back, under 50 um. At the slow corner that adds
# about 9 fF, some 45 ps on an x1 driver and spare, 5% of the 0.909 ns period. It also keeps
# every fix inside its own channel or strip, since each region has its own clusters.
# The grid of a region is the one with the fewest clusters in which every point lies
# within reach of a grid centre, in x plus y. Reach leaves 1.5 um for the spread of a
# cluster's cells around its centre.
set most_distance [expr {25.0 * $dbu}]
set reach [expr {$most_distance - 1.5 * $dbu}]

proc grid_centres {box reach} {
    lassign $box x1 y1 x2 y2
    set best {}
    for {set down 1} {$down <= 64} {incr down} {
        set half_height [expr {($y2 - $y1) / (2.0 * $down)}]
        if {$half_height >= $reach} continue
        set across [expr {max(1, int(ceil(($x2 - $x1) / (2.0 * ($reach - $half_height)))))}]
        if {$best eq "" || $across * $down < [lindex $best 0] * [lindex $best 1]} { set best [list $across $down] }
    }
    if {$best eq ""} { utl::error FLW 1006 "spares: no grid covers the region $box" }
    lassign $best across down
    set centres {}
    for {set j 0} {$j < $down} {incr j} {
        for {set i 0} {$i < $across} {incr i} {
            lappend centres [list [expr {$x1 + ($i + 0.5) * ($x2 - $x1) / $across}] [expr {$y1 + ($j + 0.5) * ($y2 - $y1) / $down}]]
        }
    }
    return $centres
}

# Clusters as region, name and centre. The spine's are named by its west, middle and
# east third.
set clusters {}
dict for {region rows} $regions {
    set box [rows_box $rows]
    lassign $box x1 - x2
    set third [expr {($x2 - $x1) / 3.0}]
    foreach centre [grid_centres $box $reach] {
        set name $region
        if {$region eq "spine"} {
            set name spine_[lindex {west middle east} [expr {min(2, int(([lindex $centre 0] - $x1) / $third))}]]
        }
        lappend clusters [list $region $name $centre]
    }
}

# RING CORNER
# The ring node, the crossing and the handshake sit at the east end of the spine under the
# ring_* pins, and get a cluster level with the pins, 2 um in from the row ends.
set pin_ys {}
foreach bterm [$block getBTerms] {
    if {[string match ring_* [$bterm getName]]} { lappend pin_ys [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0}] }
}
if {![llength $pin_ys] || ![dict exists $regions spine]} { utl::error FLW 1007 "spares: no ring_* pins or no spine rows" }
lassign [rows_box [dict get $regions spine]] - spine_y1 spine_x2 spine_y2
set inset [expr {2.0 * $dbu}]
set ring_y [expr {min(max(([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0, $spine_y1 + $inset), $spine_y2 - $inset)}]
lappend clusters [list spine ring [list [expr {$spine_x2 - $inset}] $ring_y]]

# Clusters of the regions that SPARE_DROP names are left out (tests/cases/spares).
if {[info exists ::env(SPARE_DROP)]} {
    set clusters [lmap cluster $clusters {
        set dropped 0
        foreach pattern $::env(SPARE_DROP) {
            if {[string match $pattern [lindex $cluster 1]]} { set dropped 1 }
        }
        if {$dropped} continue
        set cluster
    }]
}

# FREE SITES
# Occupied stretches of each row by its lower edge: taps, fixed registers and spares
set ::occupied {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    dict lappend ::occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Row and x of the free place for a cell of the width nearest the centre, in x plus y
proc nearest_free_place {rows width centre_x centre_y} {
    set best {}
    set best_distance Inf
    foreach row $rows {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
        if {$dy >= $best_distance} continue
        set site [[$row getSite] getWidth]
        set taken [expr {[dict exists $::occupied [$box yMin]] ? [dict get $::occupied [$box yMin]] : {}}]
        set last [expr {[$box xMax] - $width}]
        set start [expr {[$box xMin] + int(round(($centre_x - $width / 2.0 - [$box xMin]) / $site)) * $site}]
        set start [expr {min(max($start, [$box xMin]), [$box xMin] + ($last - [$box xMin]) / $site * $site)}]
        foreach step [list $site -$site] {
            for {set x $start} {$x >= [$box xMin] && $x <= $last} {incr x $step} {
                set distance [expr {abs($x + $width / 2.0 - $centre_x) + $dy}]
                if {$distance >= $best_distance} break
                set free 1
                foreach stretch $taken {
                    if {$x < [lindex $stretch 1] && [lindex $stretch 0] < $x + $width} { set free 0; break }
                }
                if {$free} {
                    set best [list $row $x]
                    set best_distance $distance
                    break
                }
            }
        }
    }
    return $best
}

proc place_spare {name master rows centre} {
    lassign $centre centre_x centre_y
    set place [nearest_free_place $rows [$master getWidth] $centre_x $centre_y]
    if {$place eq ""} { utl::error FLW 1008 "spares: no free site for $name" }
    lassign $place row x
    set y [[$row getBBox] yMin]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::occupied $y [list $x [expr {$x + [$master getWidth]}]]
    return $inst
}

# CLUSTERS
# Ties first, nearest the centre. Instances and tie nets are dont_touch once connected,
# so that repair, the tree builder and buffer removal leave them alone.
set spares {}
set counts {}
set flop_count 0
foreach cluster $clusters {
    lassign $cluster region name centre
    set prefix spare_${name}_[expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    dict incr counts $name
    set rows [dict get $regions $region]
    set nets {}
    set placed {}
    foreach {tie level} {tielo low tiehi high} {
        set inst [place_spare ${prefix}_$tie [dict get $masters $tie] $rows $centre]
        set net [odb::dbNet_create $block ${prefix}_$level]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        dict set nets $level $net
        lappend placed $inst
    }
    foreach function [dict keys $gates] {
        set inst [place_spare ${prefix}_$function [dict get $masters $function] $rows $centre]
        set net [dict get $nets [expr {$function in $tied_high ? "high" : "low"}]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
        lappend placed $inst
        lappend spares [list $inst $function $name]
    }
    # SI takes the flop's own QN until the chains are stitched, as in the scan swap. The
    # flops are connected before the tie nets become dont_touch.
    foreach {function clock} [expr {$name eq "ring" ? $ring_flop_clocks : $flop_clocks}] {
        set inst [place_spare ${prefix}_$function $flop_master $rows $centre]
        set output [odb::dbNet_create $block ${prefix}_${function}_qn]
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        [$inst findITerm D] connect [dict get $nets low]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
        lappend spares [list $inst $function $name]
        incr flop_count
    }
    foreach inst $placed { $inst setDoNotTouch 1 }
    dict for {level net} $nets { $net setDoNotTouch 1 }
}
global_connect

# DISTANCE CHECK
# Each row piece is sampled along its centre line every 0.5 um and at both ends. A point
# between samples lies at most a quarter micron farther along the row and half a row
# off the line, and the check adds that before comparing with the maximum distance.
set step [expr {int(0.5 * $dbu)}]
set slack [expr {$step / 2.0 + [[[lindex [$block getRows] 0] getBBox] dy] / 2.0}]

# Distances from samples of a row to the nearest of the places, as two sweeps over the
# samples, each seeded with the exact distance at the samples either side of a place
proc row_distances {x1 x2 y step places} {
    set count [expr {($x2 - $x1 + $step - 1) / $step + 1}]
    set xs {}
    for {set k 0} {$k < $count} {incr k} { lappend xs [expr {min($x1 + $k * $step, $x2)}] }
    set values [lrepeat $count Inf]
    foreach place $places {
        lassign $place px py
        set dy [expr {abs($py - $y)}]
        set after [expr {min($count - 1, max(0, int(ceil(($px - $x1) / double($step)))))}]
        foreach k [list [expr {max(0, $after - 1)}] $after] {
            set value [expr {abs([lindex $xs $k] - $px) + $dy}]
            if {$value < [lindex $values $k]} { lset values $k $value }
        }
    }
    for {set k 1} {$k < $count} {incr k} {
        set value [expr {[lindex $values [expr {$k - 1}]] + [lindex $xs $k] - [lindex $xs [expr {$k - 1}]]}]
        if {$value < [lindex $values $k]} { lset values $k $value }
    }
    for {set k [expr {$count - 2}]} {$k >= 0} {incr k -1} {
        set value [expr {[lindex $values [expr {$k + 1}]] + [lindex $xs [expr {$k + 1}]] - [lindex $xs $k]}]
        if {$value < [lindex $values $k]} { lset values $k $value }
    }
    return [list $xs $values]
}

set places {}
foreach spare $spares {
    lassign $spare inst function
    set box [$inst getBBox]
    dict lappend places $function [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set worst [list 0 {} 0 0 {}]
dict for {region rows} $regions {
    foreach row $rows {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach function [concat [dict keys $gates] flop] {
            set function_places [expr {[dict exists $places $function] ? [dict get $places $function] : {}}]
            lassign [row_distances [$box xMin] [$box xMax] $y $step $function_places] xs values
            foreach x $xs value $values {
                if {$value > [lindex $worst 0]} { set worst [list $value $function $x $y $region] }
            }
        }
    }
}
lassign $worst worst_distance worst_function worst_x worst_y worst_region

# REPORTS
proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
set gate_count [expr {[llength $spares] - $flop_count}]
puts $report "spare cells: $gate_count gates and $flop_count flops in [llength $clusters] clusters, [dict size $gates] gate functions,\
 maximum distance [microns $most_distance] um"
puts $report "worst distance: [microns $worst_distance] um (within [microns [expr {$worst_distance + $slack}]] um between samples)\
 to a $worst_function spare from ([microns $worst_x], [microns $worst_y]) in $worst_region"
puts $report ""
puts $report [format "%-14s %8s %6s %6s" region clusters gates flops]
dict for {name number} $counts {
    puts $report [format "%-14s %8d %6d %6d" $name $number [expr {$number * [dict size $gates]}] \
        [expr {$number * [llength [expr {$name eq "ring" ? $ring_flop_clocks : $flop_clocks}]] / 2}]]
}
puts $report ""
puts $report [format "%-32s %-22s %10s %10s %s" instance master x y orientation]
set names [open $::env(REPORTS_DIR)/spare_names.txt w]
foreach spare $spares {
    set inst [lindex $spare 0]
    set box [$inst getBBox]
    puts $report [format "%-32s %-22s %10s %10s %s" [$inst getName] [[$inst getMaster] getName] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
    puts $names [$inst getName]
}
close $names
close $report

if {$worst_distance + $slack > $most_distance} {
    utl::error FLW 1009 "spares: ([microns $worst_x], [microns $worst_y]) in $worst_region is [microns $worst_distance] um from the nearest\
 $worst_function spare, over [microns $most_distance] um"
}
utl::info FLW 1010 "spares: $gate_count gates and $flop_count flops in [llength $clusters] clusters, worst distance [microns $worst_distance] um"
