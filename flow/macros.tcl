source [file join [file dirname [info script]] geometry.tcl]

set geometry [floorplan_geometry]
set block [ord::get_db_block]
set dbu [dict get $geometry dbu]

# SRAM MACROS BY BANK AND HALF
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::bank_macro_master} continue
    if {![regexp $::bank_macro_pattern [$inst getName] -> bank half]} {
        utl::error FLW 920 "macros: [$inst getName] names no bank and half"
    }
    if {[dict exists $found $bank $half]} {
        utl::error FLW 921 "macros: bank $bank $half is both [dict get $found $bank $half] and [$inst getName]"
    }
    dict set found $bank $half [$inst getName]
}
if {[dict size $found] != [dict size [dict get $geometry banks]]} {
    utl::error FLW 922 "macros: found banks [lsort -integer [dict keys $found]], the floorplan has [dict size [dict get $geometry banks]]"
}

# PLACEMENT
dict for {bank halves} $found {
    foreach half {hi lo} {
        if {![dict exists $halves $half]} { utl::error FLW 923 "macros: bank $bank has no $half macro" }
        lassign [dict get $geometry banks $bank $half] x y orientation
        set name [dict get $halves $half]
        place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -orientation $orientation -exact
        set inst [$block findInst $name]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation} {
            utl::error FLW 924 "macros: $name went to [$box xMin] [$box yMin] [$inst getOrient], not $x $y $orientation"
        }
    }
}

# KEEP-OUTS
# The channels hold the read registers, syndrome, corrector and comparator of their bank.
# The key register and address mux sit at the channel mouth in the spine, so the channel
# itself is held under 55% density.
dict for {bank halves} [dict get $geometry banks] {
    lassign [dict get $halves hi] x_hi y
    lassign [dict get $halves lo] x_lo
    set x1 [expr {$x_hi / double($dbu) + [dict get $geometry macro_width]}]
    set x2 [expr {$x_lo / double($dbu)}]
    set y1 [expr {$y / double($dbu)}]
    set y2 [expr {$y1 + [dict get $geometry macro_height]}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -max_density [setting TRE_CHANNEL_DENSITY 55]
}

# The spine's top and bottom edges, under the macro rows, carry the buses between the
# channel mouths. At full density the mouth logic packed along them and the global route
# overflowed there, so the strips are held under 35% density too.
set spine [dict get $geometry spine]
lassign [dict get $geometry core] core_llx core_lly core_urx core_ury
set edge_depth [setting TRE_SPINE_EDGE_DEPTH 6.0]
foreach {y1 y2} [list [lindex $spine 0] [expr {[lindex $spine 0] + $edge_depth}] \
                      [expr {[lindex $spine 1] - $edge_depth}] [lindex $spine 1]] {
    create_blockage -region [list $core_llx $y1 $core_urx $y2] -max_density [setting TRE_SPINE_EDGE_DENSITY 35]
}

utl::info FLW 925 "macros: [expr {2 * [dict size $found]}] placed, channels [format %.2f [dict get $geometry channel]] um,\
 spine [format %.2f [expr {[lindex [dict get $geometry spine] 1] - [lindex [dict get $geometry spine] 0]}]] um"
